Release 1.3 runs: both outlines after a clean-checkout ``make signoff``
======================================================================

``signoff run signoff/mpc.toml --release`` and ``signoff run
signoff/mpc_narrow.toml --release`` at commit 36dad0e, in the clone on
which ``make signoff`` had just rebuilt both outlines from a clean
checkout (runs/signoff-01-clean-checkout.rst). The ``--record`` runs of
that make wrote the same figures as the committed rows of
runs/signoff.csv, so the tree stayed clean and the release runs read the
committed rows.

Full outline
------------

Started at 08:36:50 on 6 cores, once the full outline's part of the make
had ended, beside the reduced outline's build; 28 min 23 s (drc 1,696 s,
lvs 965 s)::

  SIGNOFF PASS mpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check finds the 19 main figures within their tolerance of the
committed rows. The figures are those of the clean-checkout run.

Reduced outline
---------------

A first release run of the reduced outline, started at 11:02 beside the
make's own sign-off run of that outline and a sign-off run of pass 11b,
was stopped by the kernel's out-of-memory killer after 5 min 40 s (its
Python process held 9.4 GB); three sign-off runs at once do not fit in
the machine's 47 GB. It was run again at 11:30:46 on 8 cores, once the
make's run had ended; 23 min 53 s (drc 1,423 s, lvs 791 s)::

  SIGNOFF PASS mpc_narrow: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against the full outline's final database and the
record check (19 figures) are among the 31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full outline
     - Reduced outline
   * - setup / hold WNS (worst corner, both modes)
     - +0.160 ns (ss) / +0.087 ns (ff)
     - +0.048 ns (ss) / +0.096 ns (ff)
   * - port registers from the mean at ss
     - 0.366 ns
     - 0.386 ns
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
   * - GDS (sha256, first 12 digits)
     - 23045a07ff05
     - 375fd19dede9

The block is not signed off with this release: check_clocks.py fails on
the reduced outline's ``clk`` spread (1.330 ns at ss, 0.468 ns at ff), the
one item on the pending list. Every other own check passes on both
outlines (runs/signoff-01-clean-checkout.rst).
