Clean-checkout sign-off 3: ``make signoff`` at commit 7c3084f
=============================================================

One ``make signoff`` on a fresh clone of commit 7c3084f, with ``build/`` a
link to an empty cache folder, started at 06:37:32. Commit 7c3084f changes
two steps of the repair passes against pass 12's flow: a clock net inside
the tree (all of whose loads are tree buffers) over the slew target has
its driver sized up but gets no far-group buffer, and the fifth pass hangs
at most one new branch on a buffer and none on a clock gate. The make runs
the full outline at 8 threads and the reduced outline at 6, each from
synthesis through the six repair passes, fill and GDS, then ``signoff run
--record`` (8 cores) and ``make own-checks``, then compare_pins.py. Timing
and power that touch the SRAMs rest on their typical-only Liberty and are
estimates.

Same databases as before up to the repair passes
------------------------------------------------

The clock-stage DEFs of both outlines and the full outline's detailed-route
DEF are byte for byte those of pass 12 and of clean-checkout sign-off 2
(md5 of ``cts.def`` 5cc06ea1... full, 3558455d... reduced; ``droute.def``
1503844a...), and the full outline's first repair pass DEF is byte for
byte that of the run at the end of runs/trial-10-inner-clock-nets.rst
(inner nets sized up but given no far-group buffer, cda5d213...), which
ran the same flow from pass 12's detailed route.

Full outline
------------

Stage times (wall clock, two outlines side by side): synthesis 51 s,
floorplan 13 s, global placement 380 s, placement 31 s, scan 146 s, clock
trees 706 s, global route 530 s, detailed route 1,175 s, repair passes
2,586 s, 1,375 s, 1,194 s, 510 s, 1,132 s and 755 s, each routed
incrementally (no full reroute), extractions of 48 to 74 s, finish 141 s,
GDS 11 s: GDS at 09:43:02, 3 h 06 min after the start.

The first pass put 504 hold cells (883 in pass 12), the second 143, the
third 13 and the last 93, and the first pass's clock-net line reads::

  eco: 184 clock nets over 0.20 ns of slew, 155 of them inside the tree, 8 buffers added at far groups of clock pins, 40 drivers sized up

The fifth pass found, on the fourth pass's extracted wires::

  eco: eco5 extracted, clk port registers up to 0.702 ns from the mean at ss (u_bank\[3\].u_pipe.capture_address\[8\]$_DFF_P_/CLK)
  eco: eco5 extracted, clk registers -0.514 to 0.739 ns from the mean at ss
  eco: eco5 extracted, aclk registers -0.332 to 1.211 ns from the mean at ss

The late registers are bank 3's: its eleven clock gates hang below one
far-group buffer (eco_clock_split_112751) that the first pass put on the
net of clkbuf_3_4_0_clk, whose loads include those gates, and the 320
registers below it arrive 0.475 ns after the mean on average (0.042 to
0.739 ns). With one new branch per buffer, the pass hung two of bank 3's
gates, on a far repeater beside the trunk and on the far-group buffer
itself, and 29 of its 42 moves ended in "no buffer of its tree within
reach is early enough", eight of them bank 3's gates and 19 the leaves
below them. Its own estimate after the moves read the ``clk`` registers
from -0.422 to 0.736 ns of the mean.

``signoff run signoff/mpc.toml --record`` (part of the make)::

  SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make own-checks``::

  check_floorplan: PASS utilization: 42.7% of the core, 3.1373 mm2 (allowed 40.8% to 42.7%)
  check_clocks: FAIL clk skew at ss_100C_1v60: registers 5.063 to 6.280 ns, skew 1.217, limit 1.000
  check_clocks: FAIL clk skew at ff_n40C_1v95: registers 1.888 to 2.318 ns, skew 0.430, limit 0.400
  check_clocks: PASS aclk skew at ss_100C_1v60: registers 5.228 to 5.811 ns, skew 0.583, limit 1.000
  scan_shift: PASS (all eight chains)
  xcheck: PASS
  own-checks: 1 failed

Every other item of check_clocks.py passed (insertion, balance, SRAM
clocks against their registers).

.. list-table::
   :header-rows: 1

   * - Figure (full outline)
     - Pass 12 (e034c3b)
     - This run (7c3084f)
   * - setup WNS ss / tt / ff (sign-off)
     - +0.526 / +1.692 / +2.151 ns
     - +0.558 / +1.710 / +2.150 ns
   * - hold WNS ss / tt / ff (sign-off)
     - +0.294 / +0.134 / +0.052 ns
     - +0.290 / +0.150 / +0.096 ns
   * - ``clk`` register spread at ss / ff (check_clocks.py)
     - 0.888 / 0.334 ns
     - 1.217 / 0.430 ns
   * - port registers from the mean at ss (sign-off)
     - 0.338 ns
     - 0.370 ns
   * - standard cells, utilization (check_floorplan.py)
     - 0.5049 mm2, 3.1429 mm2 of 3.14
     - 0.4992 mm2, 3.1373 mm2 of 3.14
   * - power (workload, tt), wire length, DRC
     - 139.6 mW, 3.028 m, 0
     - 139.1 mW, 3.020 m, 0
   * - GDS sha256 (first 12 digits)
     -
     - 23de587b30ea

The change closes the utilization miss (3.1373 mm2 against the 3.14 mm2
ceiling) and improves hold at ff by 0.044 ns, but the full outline now
fails check_clocks.py on the ``clk`` spread, which pass 12 met: without
the far-group buffers inside the tree, the branches of banks 1 and 2 come
0.37 ns earlier, and bank 3, whose gates keep theirs, is the late
outlier. The full outline's part of the make ended with exit status 1 in
build/signoff/status/full. The step that moves a late subtree at its top
(runs/trial-11-late-subtrees.rst) was written for this.

Reduced outline (partial)
-------------------------

Stage times: floorplan 15 s, global placement 399 s, placement 34 s, scan
153 s, clock trees 738 s, global route 560 s, detailed route 1,564 s, first
repair pass 6,531 s, routed incrementally (net7049 and net6746 unrouted for
a cut end inside a pin); 558 hold cells (566 with c428e51). Second pass
5,513 s (101 hold cells), third 2,672 s, both routed incrementally. The
fifth pass is the first whose flow changed after 7c3084f (trial 11), so
the make was to be stopped once the fourth pass was saved. The watcher
that did it matched the full outline's line for the same extraction
instead and stopped the make at 11:47, during the reduced outline's
fourth pass, which was lost. The reduced outline of this run therefore
has no final layout, sign-off run or own checks, and the make has no exit
status. The fourth, fifth and last passes, the finish stage and the own
checks were started again at 11:58 with head's flow from the saved third
pass, in a folder of their own (6 threads, as the make runs the reduced
outline; the fourth pass's flow is the same in both); they had not ended
at the time of writing.

The reduced outline's repair passes are the slow part of the make: 1 h
49 min and 1 h 32 min for the first two at 6 threads, beside the full
outline's, against 43 and 23 min for the full outline at 8 threads.
