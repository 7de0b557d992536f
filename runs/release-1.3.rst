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

At the commit that adds this record the reduced outline was still being
built by the same ``make signoff``.
