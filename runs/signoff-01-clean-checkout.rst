Clean-checkout sign-off 1: ``make signoff`` at commit 36dad0e
=============================================================

One ``make signoff`` on a fresh clone of commit 36dad0e, with ``build/`` a
link to an empty cache folder, started at 05:37:31. The make runs two
jobs: the full outline at 8 threads and the reduced outline at 6, each
from synthesis (the reduced outline from the full outline's netlist)
through the six repair passes, fill and GDS, then ``signoff run --record``
(8 cores) and ``make own-checks`` for each, then compare_pins.py. Timing
and power that touch the SRAMs rest on their typical-only Liberty and are
estimates.

Same databases as pass 10
-------------------------

Every stage's DEF of the full outline, from the floorplan to the final
database, and the final netlist are byte for byte those of pass 10
(runs/pass-10-clock-spread.rst), which had been built stage by stage with
stamps rewritten where a commit kept a stage's commands. The reduced
outline's DEFs through the third repair pass are also identical to pass
10's. Only the GDS differs in its bytes (its header carries the time of
writing). Sign-off's figures of the full outline are therefore pass 10's,
and its ``--record`` run left runs/signoff.csv unchanged.

Full outline
------------

Stage times (wall clock, two outlines side by side): synthesis 34 s,
floorplan about 15 s, global placement 281 s, placement 26 s, scan 78 s,
clock trees 480 s, global route 275 s, detailed route 1,021 s, repair passes
2,283 s, 2,139 s, 627 s, 245 s, 489 s and 535 s (the first two stopped on
DRT-1231 and were routed again in full), six extractions of about 55 s,
finish 119 s, GDS 10 s: GDS at 08:07:16, 2 h 30 min after the start.

``signoff run signoff/mpc.toml --record`` (part of the make, about 26
min)::

  SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make own-checks``, 0 failed::

  check_floorplan: PASS outline: full outline, core 2378.20 x 3092.64 um, frozen at 2378.20 x 3092.64 um
  check_floorplan: PASS utilization: 42.6% of the core, 3.1319 mm2 (allowed 40.8% to 42.7%)
  check_clocks: PASS clk skew at ss_100C_1v60: registers 5.190 to 6.168 ns, skew 0.978, limit 1.000
  check_clocks: PASS clk skew at ff_n40C_1v95: registers 1.933 to 2.294 ns, skew 0.361, limit 0.400
  scan_shift: PASS (all eight chains)
  xcheck: at edge R+752: 1571 samples, 0 unknown, 0 not 0 in reset, 0 AXI errors

The full outline's part of the run ended at 08:38, 3 h 01 min after the
start.

.. list-table::
   :header-rows: 1

   * - Figure (full outline, sign-off)
     - Value
   * - setup WNS ss / tt / ff, both modes
     - +0.160 / +1.485 / +1.991 ns (func); shift +14.24 ns at ss
   * - hold WNS ss / tt / ff, both modes
     - +0.313 / +0.171 / +0.087 ns
   * - ``clk`` mean arrival at ss / ff, ``aclk`` at ss
     - 5.565 / 2.071 ns, 5.458 ns
   * - register spread (sign-off) / port registers from the mean
     - 0.978 ns / 0.366 ns
   * - clock-pin slew at tt, worst
     - 122 ps
   * - power (workload, tt), IR drop
     - 138.9 mW, 0.051% (0.91 mV)
   * - wire length, router violations, DRC
     - 3.018 m, 0, 0
   * - die area, utilization
     - 7,469,702 um2, 42.58%
   * - GDS (sha256, first 12 digits)
     - 23045a07ff05

Reduced outline
---------------

Stage times: floorplan about 15 s, global placement 247 s, placement
25 s, scan 87 s, clock trees 450 s, global route 334 s, detailed route
1,275 s, repair passes 3,024 s, 3,074 s, 2,742 s, 2,776 s, 2,834 s and
2,096 s, finish 120 s, GDS 7 s: GDS at 11:02:35, 5 h 25 min after the
start. Every repair pass stopped on DRT-1231 and was routed again in full
(flow/eco_pass.sh), which is most of the difference from the full
outline. Every DEF, the final one among them, is byte for byte that of
pass 10.

``signoff run signoff/mpc_narrow.toml --record`` (about 24 min)::

  SIGNOFF PASS mpc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

``make OUTLINE=narrow own-checks``, 1 failed::

  check_floorplan: PASS outline: reduced outline, core 2081.04 x 3092.64 um, frozen at 2081.04 x 3092.64 um
  check_floorplan: PASS utilization: 48.5% of the core, 3.1217 mm2 (allowed 46.4% to 48.8%)
  check_clocks: FAIL clk skew at ss_100C_1v60: registers 5.238 to 6.568 ns, skew 1.330, limit 1.000
  check_clocks: FAIL clk skew at ff_n40C_1v95: registers 1.947 to 2.415 ns, skew 0.468, limit 0.400
  scan_shift: PASS (all eight chains)
  xcheck: at edge R+752: 1571 samples, 0 unknown, 0 not 0 in reset, 0 AXI errors

compare_pins.py on the two final DEFs passes (165 west, 107 north and 22
south pins identical in layer, shape and place, no east pin, die widths
297.160 um apart against one eighth of the core, 297.275 um).

.. list-table::
   :header-rows: 1

   * - Figure (reduced outline, sign-off)
     - Value
   * - setup WNS ss / tt / ff, both modes
     - +0.048 / +1.295 / +1.839 ns (func); shift +13.50 ns at ss
   * - hold WNS ss / tt / ff, both modes
     - +0.332 / +0.163 / +0.096 ns
   * - register spread (sign-off) / port registers from the mean
     - 1.330 ns / 0.386 ns
   * - clock-pin slew at tt, worst
     - 133 ps
   * - power (workload, tt), IR drop
     - 139.9 mW, 0.051%
   * - wire length, router violations, DRC
     - 3.068 m, 0, 0
   * - die area, utilization
     - 6,544,226 um2, 48.50%
   * - GDS (sha256, first 12 digits)
     - 375fd19dede9

Verdict of the make
-------------------

::

  signoff: full outline exit 0
  signoff: narrow outline exit 1
  compare_pins: PASS
  make: *** [Makefile:57: signoff] Error 1

The make ends with an error, on the reduced outline's check_clocks.py
alone, after 352 min (5 h 52 min). Both runs of the sign-off command wrote
the figures already in runs/signoff.csv, so the clone stayed clean.
