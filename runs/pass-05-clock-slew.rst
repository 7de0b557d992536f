Passes 5 and 6: repair margins, SRAM outputs and clock-net slew, both outlines
=============================================================================

The detailed routes of runs/pass-03-both-outlines.rst (clock tree, global
and detailed route unchanged, flow of commit 320bf01) repaired again by the
repair stage as it changed in two steps, then fill, GDS and a whole
``signoff run --record`` of each outline. The full outline ran at 8
threads, the reduced outline at 6. Timing and power that touch the SRAMs
rest on their typical-only Liberty and are estimates.

Pass 5
------

Pass 5 (commit 14408e6) took in the three items of
runs/trial-05-repair-margin.rst: repair margins of 40%, a buf_4 at each
SRAM output over its capacitance limit, and the SRAM clock lead checked at
both corners. After the hold repair, slew and capacitance are repaired
once more, because trial 5 had left a hold delay cell driving a 1.1 mm
wire.

The hold cell's wire was still there at sign-off::

  fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold11731/X 174.9 fF (at most 100.7)
  fail slew/func/ss_100C_1v60: 8 pins over; worst input9727/A 2.627 ns (at most 1), hold11731/X 2.6 ns (at most 1)

The cause was not the hold repair. In the first pass the input buffer of
``smp_data[5]`` (``input9727``, sized up to clkbuf_8 by the repair) stood
beside its port with the hold cell. The second pass's leaf gathering, which
moves a clock leaf buffer to its registers when they all lie more than
200 um away, took it for a leaf, since it matched a clock buffer's master
and drove one register, and moved it 800 um to ``u_bank[0]``'s capture
register. The hold cell at the port then drove the whole wire. Seven of the
17 "leaf buffers" moved in each first pass were such data buffers. Leaf
gathering now takes only nets marked as clock.

Pass 6
------

Pass 6 (commits 725112a and 4114222) adds the leaf-gathering fix and two
changes aimed at the clock classes.

Clock-net slew. The clock-pin slew items were read at every pin of the
tree on the pass-4 database: 215 register and gate clock pins over
0.245 ns at ss (0.15 ns at tt, times 1.63, the ratio read on this tree).
Their nets are leaves and branches whose drivers already run at 0.2 to
0.24 ns of output slew, with loads 450 to 950 um away (the bank read-clock
leaves that also clock ``bank_load_data[*]`` near the fit engine, the
branch of bank 3's gates, and the ``aclk`` leaf of the reset
synchronizers). A branch repeater (``clock_repeater_1410396``, clkbuf_8)
drove 307 fF at 0.84 ns. Each pass that mends the clocks now puts a
clkbuf_8 beside every group of three or more loads beyond 120 um of their
driver, on each clock net over 0.2 ns at ss, and sizes a plain buffer
driver up to clkbuf_16. On the pass-4 database, before routing, this took
the pins over 0.245 ns from 215 to 112 and the ``clk`` registers from
5.27 to 6.66 ns to 5.04 to 6.01 ns at ss::

  eco: 172 clock nets over 0.20 ns of slew, 36 buffers added at far groups
  eco: 148 clock nets over 0.20 ns of slew, 8 buffers added at far groups

A second repair round in one session was tried and dropped. Nets that a
buffer splits keep their extracted wires until the next extraction, so the
same nets read as over the target again, and six rounds stacked 614
buffers on them.

Three passes. The two-pass repair of pass 6 (full outline) ended with one
setup miss at sign-off::

  fail setup/func/ss_100C_1v60: -0.34744 ns (at least 0), scan_in[4] to bank_clear_addr[7]$_DFFE_PN0N_/SCD

The second pass had hung the late ``bank_clear_addr`` leaf's delay cells on
a net that the first pass split, and its own setup repair read that net's
old wires. The capture register of that path arrived 0.71 ns before the
mean at sign-off. The repair now runs three passes: two that mend the
clocks and repair, and a last one that repairs only, on a fresh
extraction, after giving a delay cell to each ungated leaf that the clock
edits left more than 0.3 ns early::

  eco: clknet_leaf_12_clk 0.468 ns early, sky130_fd_sc_hd__clkdlybuf4s18_1 added

The first two passes of pass 6 ran from a copy of the flow of commit
725112a in build folders of their own, and the last pass at commit 3d02497
on the second pass's database (written as ``eco`` by the two-pass flow and
renamed ``eco2``). The first two passes of commit 3d02497 run the same
code.

Results
-------

Pass 5 ran at commit 14408e6 and pass 6 at commit 3d02497, both on the
routes of commit 320bf01 and the RTL of commit 0e76e58. Each outline had a
whole ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Pass 5, full
     - Pass 6, full
     - Pass 5, reduced
     - Pass 6, reduced
   * - setup WNS func ss / tt / ff
     - +0.112 / +1.388 / +1.907 ns
     - +0.009 / +1.309 / +1.863 ns
     - +0.153 / +1.342 / +1.869 ns
     - +0.062 / +1.302 / +1.848 ns (``scan_out[4]`` budget +0.038 at ss)
   * - hold WNS func ss / tt / ff
     - +0.324 / +0.124 / +0.042 ns
     - +0.224 / +0.095 / +0.040 ns
     - +0.344 / +0.165 / +0.082 ns
     - +0.094 / +0.038 / +0.005 ns
   * - port registers from the mean at ss
     - 0.673 ns on 15 (bank 3 ``capture_sample``, limit 0.5)
     - 0.521 ns on 6 (the same registers)
     - passes
     - passes (0.464 ns)
   * - clock-pin slew at tt over 150 ps
     - 202 pins, worst 525 ps
     - 100 pins, worst 393 ps (``bank_load_data[110]``)
     - 210 pins, worst 544 ps
     - 74 pins, worst 373 ps (``bank_load_data[76]``)
   * - slew / capacitance items at ss
     - 8 / 1 (``hold11731``, 2.63 ns, 175 fF)
     - 18 / 0 (worst 1.351 ns at ``wire9852/A``)
     - 21 / 0 (worst 1.140 ns at ``wire9584/A``)
     - 4 / 0 (worst 1.113 ns at ``wire9584/A``)
   * - mean ``clk`` / ``aclk`` arrival at ss
     - 5.759 / 5.727 ns
     - 5.390 / 5.683 ns
     - 5.943 / 5.977 ns
     - 5.644 / 5.787 ns
   * - ``clk`` registers at ss / ff (flow, final)
     - 5.230 to 6.599 / 1.928 to 2.381 ns
     - 4.972 to 6.507 / 1.848 to 2.432 ns
     - 5.509 to 6.590 / 2.037 to 2.396 ns
     - 5.202 to 6.766 / 1.942 to 2.504 ns
   * - antenna nets, DRC, LVS, router violations
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - power, IR drop
     - 137.0 mW, 0.05%
     - 137.7 mW, 0.05% (0.91 mV)
     - 138.4 mW, 0.05%
     - 139.1 mW, 0.05% (0.91 mV)
   * - utilization (check_floorplan.py)
     - 42.4%
     - 42.5% (allowed 40.8% to 42.7%)
     - 48.2%
     - 48.5% (allowed 46.4% to 48.8%)

Sign-off verdicts: pass 6 of the full outline passed 27 checks, among them
slack, antenna, drc, lvs, routing, ir, power and goals, with clocks and
electrical open. The reduced outline passed 28, frozen among them, with
the same two open. The pass-5 runs had the same verdicts (27 and 28
passed). runs/signoff.csv holds the pass-6 figures of both outlines.

Own checks on pass 6: check_floorplan.py, scan_shift.py (all eight chains)
and reset_xcheck.py pass on both outlines, compare_pins.py passes, and
check_clocks.py fails (below).

Worst paths by mode and corner, pass 6
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Outline, mode, corner
     - Worst setup (start, end, slack)
     - Worst hold (start, end, slack)
   * - full, func, ss
     - ``scan_in[4]`` to ``bank_clear_addr[7]`` SCD, +0.009 ns
     - ``scan_in[2]`` to ``u_bank[0]`` ``sum_data[20]`` SCD, +0.224 ns
   * - full, func, tt
     - the same path, +1.309 ns
     - the same path, +0.095 ns
   * - full, func, ff
     - the same path, +1.863 ns
     - the same path, +0.040 ns
   * - full, shift, ss / tt / ff
     - shape memory ``dout0[14]`` to ``u_fit.entry_p[0][14]``, +14.195 / +16.597 / +17.521 ns
     - as in func, +0.224 / +0.095 / +0.040 ns
   * - reduced, func, ss
     - ``scan_in[0]`` to ``u_fit.bin_word[810]`` SCD, +0.062 ns
     - ``scan_in[2]`` to ``u_bank[0]`` ``din0[20]`` register SCD, +0.094 ns
   * - reduced, func, tt
     - the same path, +1.302 ns
     - the same path, +0.038 ns
   * - reduced, func, ff
     - the same path, +1.848 ns
     - the same path, +0.005 ns
   * - reduced, shift, ss / tt / ff
     - shape memory ``dout1[1]`` to ``g_shape_word[23].stored[1]``, +13.567 / +16.164 / +17.226 ns
     - as in func, +0.094 / +0.038 / +0.005 ns


What is still open, and why
---------------------------

- Clocks, full outline: six capture registers of bank 3 stand 0.521 ns
  after the mean at ss (limit 0.5), against 0.673 ns on 15 in pass 5.
  Bank 3's gates still hang on ``clkbuf_3_4_0_clk``, 500 um north of them.
- Clock-pin slew, both outlines: the pins left over 150 ps at tt are the
  loads that the split does not reach, groups of fewer than three loads
  far from their driver (the reset synchronizers on their ``aclk`` leaf)
  and long rows of registers such as ``bank_load_data[96..110]``, 170 um
  long, beyond the read-clock leaf of bank 3. A buffer on a lone far load
  would only add a stage to it, since its wire stays on the driver. Those
  need repeaters along the trunk or a leaf of their own at the clock stage.
- Electrical, full outline: a repair buffer (``wire9852``, 1.351 ns) at
  the end of a 1.2 mm net in the central channel that carries the inverted
  ``test_mode`` (from ``test_mode`` through its input buffer, an inverter
  and two buffers), and 15 clock gate SCE pins of banks 1 and 2, on the
  ``scan_en`` distribution, at 1.000 to 1.008 ns. The pass-4 record named
  the first net a ``scan_en`` net; tracing it back to its port shows
  ``test_mode``. The flow's own reports read 1.27 to 1.35 ns on that
  buffer at the start of every pass, yet ``repair_design`` leaves it. Read
  on the final database, the net's placement estimate gives 0.443 ns at
  ss, under the repair's 0.6 ns target, while the extracted net carries
  0.38 pF of wire and 1.351 ns, so the repair, which sizes and buffers on
  its own estimate, sees nothing to do. The reduced outline has four pins
  over the limit, on the matching net (``wire9584``, 1.113 ns).
- check_clocks.py: the split sized up every plain driver of the nets over
  the target, the earliest ``clk`` register now arrives 0.26 ns earlier,
  and the ``clk`` spread at ss grew from 1.369 to 1.535 ns on the full
  outline (0.584 ns at ff), with ``aclk`` at 1.009 ns against 1.0. One SRAM
  clock pin (``u_bank[3]`` ``clk1``) is 0.026 ns ahead of its bank's
  earliest register at ss, since the last pass does not mend SRAM pins.
  The reduced outline spreads 1.564 ns at ss and 0.562 ns at ff, with
  ``aclk`` at 1.056 ns; its SRAM pins pass.

Not run
-------

DRC density. The release runs were not repeated on the pass-6 databases,
and no ``make signoff`` from a clean checkout was run.
