Pass 9: port registers, port budgets read on extracted wires, and a last repair pass
====================================================================================

Both outlines continue from the pass-8 databases (runs/pass-08-short-leaves.rst)
through two new repair passes, fill, GDS and a whole ``signoff run --record``.
The clock stage, routes and the first four repair passes are those of pass 8;
the fourth pass's output, called ``eco`` in pass 8, is ``eco4`` now. The full
outline ran at 8 threads, the reduced outline at 6. Timing and power that
touch the SRAMs rest on their typical-only Liberty and are estimates.

Causes
------

Pass 8 left four single failures and the port skew of both outlines.

Port budgets counted from the wrong register. The SDC counts every port
budget from the register that lies nearest the mean clock arrival
(``at_mean_arrival``), and it picks that register as it is read. Every
repair pass read the SDC before its SPEFs, so the register was picked
without parasitics. In the full outline it was ``res_data[52]``, whose
early arrival at ff is 2.132 ns, against 1.966 ns for the register that
the extracted wires put nearest the mean. The repair therefore took the
hold path from ``scan_in[2]`` to ``u_bank[0].u_pipe.sum_data[20]`` as met
by 0.134 ns, where sign-off found -0.031 ns. The flow's own timing with
the SDC read again after the SPEFs gave -0.034 ns, and for the reduced
outline's ``scan_in[0]`` setup path -0.071 ns against sign-off's
-0.069 ns.

Port registers far from the mean. A search through the combinational
logic from every data port (the clocks, resets and test controls left
out) finds the same port registers as sign-off: 201 ``clk`` and 101
``aclk`` registers in the full outline, 200 and 100 in the reduced one.
The late ones sit below a few branches: bank 4's (full) and bank 0's
(reduced) capture gates, each behind delay cells that the clock stage
added on placement estimates, and the ``aclk`` leaf of the reset
synchronizers. That leaf ran from the top of the ``aclk`` tree 1.7 mm back
south, through four repeaters, to registers that lie 84 um from the tree's
own trunk.

A stale antenna diode. The fourth pass split ``net9847`` with two
repeaters, but the antenna diodes that had protected the far gates stayed
on the driver's net, 1.2 mm from the driver, so the net kept its length and
its 1.47 ns of slew at ss.

Fix
---

Two repair passes follow the fourth (commits 734f92e to 581f0da).

The fifth pass (``ECO_PORTS=1``) reads the SDC again after the SPEFs and
moves the clock branch above every group of port registers that strays
more than 0.4 ns (``eco_port_late``) from its clock's mean at ss, first at
the clock gates and then at the leaf buffers. A late branch loses the
delay cells just above it first; what is left hangs it on the nearest
buffer of its own tree within 300 um that is early enough, with delay
cells for the rest. From the full outline's log::

  eco: eco5 extracted, clk port registers up to 0.511 ns from the mean at ss (u_bank\[4\].u_pipe.capture_address\[3\]$_DFF_P_/CLK)
  eco: eco5 extracted, aclk port registers up to 1.234 ns from the mean at ss (u_core_reset.stage2_n$_DFF_P_/CLK)
  eco: u_result.u_record_gate.u_cell/CLK 0.175 ns late, hung on clkbuf_leaf_24_clk 175 um away with 0 delay cells
  eco: u_bank\[3\].u_pipe.u_capture_gate.u_cell/CLK 0.384 ns late, hung on eco_clock_split_612157 129 um away with 0 delay cells
  eco: u_bank\[4\].u_pipe.u_capture_gate.u_cell/CLK 0.506 ns late, clock_delay_32111494 removed
  eco: clock_leaf_7310455/A 0.497 ns late, hung on clock_leaf_7610458 66 um away with 0 delay cells
  eco: clock_leaf_7210454/A 1.234 ns late, hung on clock_repeater_9110563 84 um away with 4 delay cells
  eco: clock_leaf_1810400/A 0.410 ns late, hung on clock_leaf_1710399 104 um away with 0 delay cells
  eco: eco5 estimated, clk port registers up to 0.387 ns from the mean at ss (u_bank\[4\].u_pipe.capture_update$_DFF_PN0_/CLK)
  eco: eco5 estimated, aclk port registers up to 0.234 ns from the mean at ss (u_core_reset.stage2_n$_DFF_P_/CLK)

The reduced outline removed the delay cell above bank 0's capture gate,
hung bank 0's transport gate on a leaf buffer 8 um away with one delay
cell, and hung the synchronizers' leaf on the trunk 78 um away with four
delay cells.

The last pass (``ECO_CLOCKS=0 ECO_LAST=1``) reads the SDC again after the
SPEFs, disconnects the antenna diodes that stand more than 50 um from
every gate of their net (67 in the full outline, 37 in the reduced), and
repairs slew, capacitance, setup and hold. ``repair_timing`` left the
full outline's ``scan_in[2]`` path at -0.033 ns at ff (RSZ-0064), so every
hold endpoint still under the 0.1 ns margin gets the shortest of three
dlygate cells at its pin that meets the margin, kept only while the
endpoint keeps its 0.1 ns setup margin::

  eco: u_bank[0].u_pipe.sum_data[20]$_DFF_P_/SCD hold -0.033 to 0.210 ns with sky130_fd_sc_hd__dlygate4sd3_1, setup 0.437 ns
  eco: 5 hold endpoints padded

The disconnected diodes are removed once the routes are done. Removed
before the antenna rounds, they crashed ``repair_antennas`` (segmentation
fault in ``setDiodeLoc``); removed before the incremental global route,
they left a changed net without guides (DRT-0222). Both failed runs
stopped before writing a database.

The finish stage also reads the SDC again after its extraction, so that
its reports count the budgets as sign-off does. Its setup report on the
full outline went from -0.014 ns (the ``scan_in[2]`` path with its hold
cell, against the register picked without parasitics) to +0.142 ns.

Runs
----

The fifth and last passes of the full outline ran from commits 734f92e
to a8f6ee5 and the finish stage at commit 581f0da, each stage with the
code that its stamp now records. The first two attempts of the fifth pass
stopped on faults of the new script (a buffer looked up by the name given
to insert_buffer, which the command had made unique, and EST-0104 before
the parasitics were read again ahead of the delay cells), and the first
two attempts of the last pass on the diode faults above; none wrote a
database. Stage times, full outline at 8 threads:
fifth pass 332 s (incremental route), last pass 180 s to the route and
about 11 minutes in all, finish 120 s. The reduced outline's fifth pass
stopped on DRT-1231 in its incremental route and was run by hand with the
full route (2,232 s, the same commands with ``ECO_FULL_ROUTE=1``); its last
pass stopped on DRT-1231 too and ran again with the full route through
flow/eco_pass.sh.

``signoff run signoff/mpc.toml --record`` ran twice on the full outline.
The first run (commit 581f0da) failed only on the pending row
``mpc:clocks``, under which nothing failed any more; the row was removed
(commit 5116ea8) and the second run passed, in 1,451 s::

  SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Results, full outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Pass 8, full
     - Pass 9, full
   * - verdict
     - FAIL, 26 passed: slack and electrical failed, clocks open
     - PASS, 29 passed
   * - port registers from the mean at ss
     - ``clk`` 0.511 ns on 7 of 201; ``aclk`` 1.234 ns (``u_core_reset.stage2_n``)
     - ``clk`` 0.372 ns (``u_bank[0].u_pipe.sum_data[20]``); ``aclk``
       0.326 ns (``u_core_reset.stage2_n``); none over
   * - clock-pin slew at tt
     - worst 122 ps
     - worst 122 ps
   * - setup WNS func ss / tt / ff
     - +0.490 / +1.597 / +2.060 ns
     - +0.142 / +1.472 / +1.982 ns (``scan_in[2]`` to
       ``u_bank[0].u_pipe.sum_data[20]`` ``SCD``, through its hold cell)
   * - hold WNS ss / tt / ff
     - +0.015 / -0.004 / -0.031 ns
     - +0.307 / +0.178 / +0.085 ns (``smp_data[3]`` to
       ``u_bank[0].u_pipe.capture_sample[3]``)
   * - slew items at ss
     - 7 pins over 1.0 ns (worst 1.471 ns)
     - none, worst 0.776 ns (an SRAM address pin)
   * - mean ``clk`` / ``aclk`` insertion at ss
     - 5.565 / 5.474 ns
     - 5.560 / 5.458 ns
   * - power, IR drop, wire length
     - 138.9 mW, 0.05%, 3.021 m
     - 138.8 mW, 0.05% (0.91 mV), 3.017 m
   * - antenna nets, DRC, LVS, router violations
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - utilization (check_floorplan.py), cell area
     - 42.6%, 0.4928 mm2
     - 42.6%, 0.4930 mm2

Own checks on the pass-9 full outline: check_floorplan.py, scan_shift.py
(eight chains) and reset_xcheck.py pass. check_clocks.py still fails on
the ``clk`` spread: registers 4.962 to 6.144 ns at ss (1.182 ns, limit 1.0)
and 0.444 ns at ff (limit 0.4), the early end bank 6's read-gate leaves
(0.6 ns before the mean) and the late end bank 3's queue entries (0.58 ns
after it). The ``aclk`` spread now passes (0.563 ns at ss, 0.240 ns at
ff), as do the ``aclk`` balance, the insertion limits and every SRAM clock
pin.

Reduced outline
---------------

The reduced outline's last pass repaired setup on ``scan_in[0]`` to
``u_fit.bin_word[810]`` from -0.094 to +0.113 ns and hold everywhere to
0.1 ns or more (three endpoints padded) on the fifth pass's wires, but its
incremental route stopped on DRT-1231, and the full reroute that followed
left that path at -0.057 ns in the finish stage's own timing (the only
endpoint below zero; hold +0.092 ns at ff). Sign-off was not run on it.
The next pass repairs setup in the last pass to 0.25 ns instead of 0.1 ns.

What is left
------------

- check_clocks.py fails on the ``clk`` spread in the full outline (see
  above); the repair passes move only the branches of port registers and
  of ungated leaves.
- The reduced outline is not signed off in this pass.
- The repair of a pass is judged on the wires of the pass before, and a
  full reroute after a DRT-1231 stop moves every net; the margins (0.1 ns
  of hold, 0.1 ns of setup) are what covers it.
