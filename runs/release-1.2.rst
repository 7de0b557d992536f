Release 1.2 runs: both outlines from the pass-10 databases
=========================================================

``signoff run signoff/mpc.toml --release`` and ``signoff run
signoff/mpc_narrow.toml --release`` at commit 3adff5c, side by side on 7
cores each, on the final databases of runs/pass-10-clock-spread.rst.
Both outlines pass the release bars: nothing is open in either, and the
record check finds every main figure within its tolerance of the pass-10
rows of runs/signoff.csv. The block is still not signed off, since a
single ``make signoff`` from a clean checkout has not been run and
check_clocks.py fails on the reduced outline (below).

How the databases were built
----------------------------

Synthesis through detailed routing and the first four repair passes come
from the flow of pass 8 (runs/pass-08-short-leaves.rst), and the fifth and
last repair passes, fill and GDS from the flow of commit e04a25e, each
stage rerun only when the content of its inputs changed. The flow at
commit 3adff5c issues the same commands in every stage, and every stage's
inputs hash to the stamps of these databases, so ``make`` at that commit
keeps them. Routes repeat only at a fixed thread count: 8 for the full
outline and 6 for the reduced one. A single ``make signoff`` from a clean
checkout was not run: it rebuilds both outlines from synthesis, some five
hours on this machine.

Verdicts
--------

::

  SIGNOFF PASS mpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mpc_narrow: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Outline
     - Verdict
     - Wall time (drc, lvs)
   * - full
     - SIGNOFF PASS, 30 passed (record among them)
     - 24 min (1,425 s, 798 s)
   * - reduced
     - SIGNOFF PASS, 31 passed (record and frozen among them)
     - 21 min (1,269 s, 759 s)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Full outline
     - Reduced outline
   * - setup / hold WNS (worst corner, both modes)
     - +0.160 ns (ss) / +0.087 ns (ff)
     - +0.048 ns (ss) / +0.096 ns (ff)
   * - port registers from the mean at ss, ``clk`` / ``aclk``
     - 0.366 / 0.315 ns
     - 0.386 / 0.309 ns
   * - clock-pin slew at tt, worst
     - 122 ps
     - 133 ps
   * - die area, utilization
     - 7,469,702 um2, 42.6%
     - 6,544,226 um2, 48.5%
   * - power (workload, tt), IR drop
     - 138.9 mW, 0.05%
     - 139.9 mW, 0.05%
   * - wire length
     - 3.02 m
     - 3.07 m
   * - slew over 1.0 ns / capacitance at ss
     - 0 / 0 (worst 0.776 ns)
     - 0 / 0 (worst 0.820 ns)
   * - GDS (sha256, first 12 digits)
     - 4b182c3b2a85
     - 44397fe6f50b

Own checks on the same databases
--------------------------------

check_floorplan.py, scan_shift.py through all eight chains and
reset_xcheck.py pass on both outlines, check_clocks.py passes on the full
outline and fails on the reduced outline's ``clk`` spread (1.330 ns at ss),
and compare_pins.py passes on the two final DEFs
(runs/pass-10-clock-spread.rst). The hand-off views of both outlines are
in runs/views-06-pass-10.rst.
