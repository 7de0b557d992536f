Pass 7: repeaters on signal nets over the slew limit, both outlines
===================================================================

The databases of pass 6 (runs/pass-05-clock-slew.rst) taken through a new
last repair pass, then fill, GDS and a whole ``signoff run --record`` of
each outline. The full outline ran at 8 threads, the reduced outline at 6.
Timing and power that touch the SRAMs rest on their typical-only Liberty
and are estimates.

Cause
-----

Pass 6 left the electrical class open in both outlines::

  fail slew/func/ss_100C_1v60: 18 pins over; worst wire9852/A 1.351 ns (at most 1), _44486_/A 1.351 ns (at most 1)

Every pin over the limit in either outline sat on one of five nets, read
at every load on the third pass's extracted wires with ``scan_en`` and
``test_mode`` free:

.. list-table::
   :header-rows: 1

   * - Outline
     - Net
     - Worst load slew at ss
     - What it is
   * - full
     - ``net9849``
     - 1.351 ns
     - inverted ``test_mode``, buf_16 driver, loads 600 and 1,200 um away
   * - full
     - ``net13239``
     - 1.008 ns
     - ``scan_en`` to 25 clock gate SCE pins of bank 2
   * - reduced
     - ``net9581``
     - 1.113 ns
     - the same inverted ``test_mode`` net
   * - reduced
     - ``net13538``, ``net12617``
     - 0.964, 0.940 ns
     - ``scan_en`` to bank 1 and bank 3 SCE pins

The router laid ``net9849`` on met1 and met2 for most of its length
(three met2 runs of 430, 170 and 450 um and 330 um of met1), and its
placement estimate gave 0.443 ns of slew at ss against 1.351 ns
extracted. ``repair_design`` works on that estimate, so no pass repaired
the net. The ``scan_en`` net of bank 2 was rebuilt by the third pass's
slew repair and went from 0.975 ns on the second pass's wires to 1.008 ns,
for the same reason. The flow's own extraction gave exactly sign-off's
figure on these nets (1.351 and 1.008 ns), so the extracted wires are a
sound basis for the repair.

Fix
---

A fourth repair pass (commit fd15f05, ``ECO_NETS=1`` in flow/flow.mk)
reads the third pass's extracted wires and gives every signal net whose
slew at a load passes 0.9 ns at ss a buf_8 halfway to each group of loads
beyond 300 um of its driver. Each wire is then about half as long, and its
RC slew about a quarter. The pass repairs nothing else, because the nets
that it changes keep their old wires in the same session. The first three
passes run the same commands as before, so their databases were kept
(the third pass's output renamed from ``eco`` to ``eco3``) and their
stamps rewritten. A rebuild from a clean checkout was not run::

  eco: net9849 1.351 ns at ss
  eco: net13239 1.008 ns at ss
  eco: 2 signal nets over 0.90 ns of slew, 5 repeaters added
  eco: eco slow nets, 5 cells added, 0 moved, 0 resized, 7 nets changed
  eco: 0 router violations

The reduced outline took 5 repeaters on its three nets and two antenna
rounds. The pass took 281 s on the full outline. After the runs, the
grouping of far loads that the clock-net split and the new pass share was
moved into one procedure (commit 493746e). It issues the same commands in
the same order, so the stamps of both build folders were rewritten again
rather than the four passes rerun.

Results
-------

Pass 7 ran at commit fd15f05 on the databases of pass 6 (routes of commit
320bf01, RTL of commit 0e76e58). Each outline had a whole
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Pass 6, full
     - Pass 7, full
     - Pass 6, reduced
     - Pass 7, reduced
   * - verdict
     - OPEN, 27 passed, clocks and electrical open
     - OPEN, 28 passed, clocks open
     - OPEN, 28 passed, clocks and electrical open
     - OPEN, 29 passed, clocks open
   * - slew / capacitance items at ss
     - 18 / 0 (worst 1.351 ns)
     - 0 / 0 (worst 0.769 ns, an SRAM address pin)
     - 4 / 0 (worst 1.113 ns)
     - 0 / 0 (worst 0.812 ns, an SRAM mask pin)
   * - setup WNS func ss / tt / ff
     - +0.009 / +1.309 / +1.863 ns
     - +0.007 / +1.307 / +1.862 ns
     - +0.062 / +1.302 / +1.848 ns
     - +0.060 / +1.300 / +1.847 ns (``scan_out[4]`` budget +0.038 at ss)
   * - hold WNS ss / tt / ff
     - +0.224 / +0.095 / +0.040 ns
     - +0.210 / +0.086 / +0.034 ns
     - +0.094 / +0.038 / +0.005 ns
     - +0.094 / +0.038 / +0.005 ns
   * - port registers from the mean at ss
     - 0.521 ns on 6 (limit 0.5)
     - 0.518 ns on 6
     - passes (0.464 ns)
     - passes (0.465 ns)
   * - clock-pin slew at tt over 150 ps
     - 100 pins, worst 393 ps
     - 100 pins, worst 393 ps
     - 74 pins, worst 373 ps
     - 74 pins, worst 377 ps (``bank_load_data[76]``)
   * - power, IR drop, wire length
     - 137.7 mW, 0.05%, 3.018 m
     - 137.7 mW, 0.05% (0.91 mV), 3.018 m
     - 139.1 mW, 0.05%, 3.064 m
     - 139.1 mW, 0.05% (0.91 mV), 3.065 m
   * - antenna nets, DRC, LVS, router violations
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - utilization (check_floorplan.py)
     - 42.5%
     - 42.5% (allowed 40.8% to 42.7%)
     - 48.5%
     - 48.5% (allowed 46.4% to 48.8%)

The worst setup path is the same in both passes (``scan_in[4]`` to
``bank_clear_addr[7]``, ``SCD`` pin, +0.007 ns at ss), and so is the worst
hold path (``scan_in[2]`` to ``u_bank[0].u_pipe.sum_data[20]``, +0.034 ns
at ff). Setup and hold moved by up to 9 ps, which is the re-extraction of
the nets beside the new wires.

What is left
------------

The electrical class passes in both outlines, and its pending rows were
removed. The clocks class is unchanged by this pass: the clock-pin slew
items sit on bank read-clock leaves and branch nets that carry 0.2 to
0.3 pF of wire to a lone load or a split buffer 450 to 550 um away. On
``clknet_2_0__leaf_u_bank[3].u_pipe.read_clk`` a clkbuf_16 drives 216 fF
of wire, of which most runs to ``bank_load_data[108]`` 514 um away, and its
output slew of 242 ps at tt reaches every one of its 10 registers. The
port skew item in the full outline (0.518 ns against 0.5) is bank 3's
capture registers behind gates that hang 500 um from their branch buffer.
check_clocks.py still fails both outlines (full: ``clk`` spread 1.545 ns
at ss and 0.588 ns at ff, ``aclk`` 1.009 ns at ss and 0.301 ns after
``clk`` against 0.300).
