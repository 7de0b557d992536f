Release 1.1 runs: both outlines from the pass-7 databases
=========================================================

``signoff run signoff/mpc.toml --release`` and ``signoff run
signoff/mpc_narrow.toml --release`` at commit a8b9201, side by side on 7
cores each, on the final databases of runs/pass-07-slow-nets.rst. Neither
outline passes the release bars, because the clocks class is open in both.
The clock tree has had eight attempts (runs cts-01 to cts-03, passes 3, 4
and 6, trials 8 and 9), so the release goes on from these databases, and
the block is not signed off. Release 1.0 (runs/release-1.0.rst) was made
on the pass-4 databases, with the electrical class also open.

How the databases were built
----------------------------

Synthesis through detailed routing come from the flow of commit 320bf01,
the first two repair passes from the flow of commit 725112a and the third
from commit 3d02497 (runs/pass-05-clock-slew.rst), and the fourth repair
pass, fill and GDS from the flow of commit fd15f05, each
stage rerun only when the content of its inputs changed. The flow at
commit a8b9201 issues the same commands in every stage, and every stage's
inputs hash to the stamps of these databases, so ``make`` at that commit
keeps them. Routes repeat only at a fixed thread count: 8 for the full
outline and 6 for the reduced one. A single ``make signoff`` from a clean
checkout was not run: it rebuilds both outlines from synthesis, some four
hours on this machine.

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
     - 29, among them slack, electrical, antenna, drc, lvs, routing, ir,
       power, equiv, gatesim, crossings, record and goals
     - clocks
     - 25 min (1,500 s, 877 s)
   * - reduced
     - SIGNOFF FAIL
     - 30, the same and frozen
     - clocks
     - 25 min (1,368 s, 848 s)

::

  SIGNOFF FAIL mpc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL mpc_narrow (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, faults

The record check passed on both, so every main figure lies within 2% of
the pass-7 rows of runs/signoff.csv.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Full outline
     - Reduced outline
   * - setup / hold WNS (worst corner, both modes)
     - +0.007 ns (ss) / +0.034 ns (ff)
     - +0.038 ns (ss, ``scan_out[4]`` budget) / +0.005 ns (ff)
   * - die area, utilization
     - 7,469,702 um2, 42.5%
     - 6,544,226 um2, 48.5%
   * - power (workload, tt), IR drop
     - 137.7 mW, 0.05%
     - 139.1 mW, 0.05%
   * - wire length
     - 3.02 m
     - 3.07 m
   * - slew over 1.0 ns / capacitance at ss
     - 0 / 0 (worst 0.769 ns)
     - 0 / 0 (worst 0.812 ns)
   * - open: port registers from the mean at ss
     - 0.518 ns on 6 (limit 0.5)
     - passes
   * - open: clock-pin slew at tt over 150 ps
     - 100 pins, worst 393 ps
     - 74 pins, worst 377 ps
   * - GDS (sha256, first 12 digits)
     - 5c831bdacc1f
     - 7dffd9cf847c

Own checks on the same databases
--------------------------------

``make own-checks`` on each outline (runs/pass-07-slow-nets.rst):
check_floorplan.py, scan_shift.py through all eight chains and
reset_xcheck.py pass, and check_clocks.py fails on both. compare_pins.py
passes on the two final DEFs. The hand-off views of both outlines are in
runs/views-04-pass-07.rst.
