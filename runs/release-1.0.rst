Release 1.0 runs: both outlines from the pass-4 databases
=========================================================

``signoff run signoff/mpc.toml --release`` and ``signoff run
signoff/mpc_narrow.toml --release`` at commit 04ccb40, side by side on 7
and 6 cores, on the final databases of runs/pass-04-routed-repair.rst.
Neither outline passes the release bars, because the clocks and electrical
classes are open in both. The clock tree has had five attempts (runs
cts-01 to cts-03, pass 3 and pass 4), so the release goes on from these
databases, and the block is not signed off.

How the databases were built
----------------------------

Synthesis through detailed routing come from the flow of commit 320bf01
and the repair, fill and GDS from the flow of commit 04ccb40, each stage
rerun only when the content of its inputs changed. Every stage's inputs at
04ccb40 hash to the stamps that built these databases, so ``make`` at that
commit rebuilds them, at 8 threads for the full outline and 6 for the
reduced one (routes repeat exactly only at a fixed thread count). A single
``make signoff`` from a clean checkout was not run in this session: it
rebuilds both outlines from synthesis, some four hours on this machine.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Outline
     - Verdict
     - Passed
     - Failed
     - Wall time (drc, lvs)
   * - full
     - SIGNOFF FAIL
     - 28, among them slack, antenna, drc, lvs, routing, ir, power, equiv,
       gatesim, crossings, record and goals
     - clocks, electrical
     - 28 min (1,440 s, 780 s)
   * - reduced
     - SIGNOFF FAIL
     - 29, the same and frozen
     - clocks, electrical
     - 28 min (1,324 s, 832 s)

::

  SIGNOFF FAIL mpc (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL mpc_narrow (not signed off): 29 passed; failed: clocks, electrical; not applicable: rebuilt, levels, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Full outline
     - Reduced outline
   * - setup / hold WNS (worst corner, both modes)
     - +0.339 ns (ss) / +0.034 ns (ff)
     - +0.108 ns (ss) / +0.096 ns (ff)
   * - die area, utilization
     - 7,469,702 um2, 42.3%
     - 6,544,226 um2, 48.2%
   * - power (workload, tt), IR drop
     - 136.2 mW, 0.05%
     - 137.7 mW, 0.05%
   * - wire length
     - 2.99 m
     - 3.04 m
   * - open: port registers from the mean at ss
     - 0.826 ns on 14 (limit 0.5)
     - passes
   * - open: clock-pin slew at tt over 150 ps
     - 203 pins, worst 519 ps
     - 210 pins, worst 553 ps
   * - open: slew over 1.0 ns / capacitance at ss
     - 68 pins / 1 SRAM output
     - 59 pins / 1 SRAM output
   * - GDS (sha256, first 12 digits)
     - 8277e5e57130
     - d94d374351b0

Own checks on the same databases
--------------------------------

``make own-checks`` on each outline: check_floorplan.py passes (42.3%
against 40.8 to 42.7%, 48.2% against 46.4 to 48.8%), scan_shift.py passes
through all eight chains, reset_xcheck.py passes, and check_clocks.py
fails on both (the full outline's ``clk`` spread of 1.387 ns at ss and
0.433 ns at ff, and in both three SRAM clock pins up to 0.028 ns ahead of
their bank at ff). compare_pins.py passes on the two final DEFs. The
hand-off views of both outlines are in runs/views-02-pass-04.rst.
