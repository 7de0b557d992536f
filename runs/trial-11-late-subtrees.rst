Trial 11: late subtrees moved at their top in the fifth repair pass
==================================================================

The full outline of the clean-checkout run of commit 7c3084f
(runs/signoff-03-clean-checkout.rst) passed the sign-off command and the
utilization ceiling but failed check_clocks.py on the ``clk`` spread
(1.217 ns at ss, 0.430 ns at ff). This trial finds why and reruns the
fifth and last repair passes, the finish stage and the own checks from
that run's fourth-pass database (``eco4.odb`` and its extraction), full
outline, 8 threads, in folders of their own. Timing and power that touch
the SRAMs rest on their typical-only Liberty and are estimates.

Cause
-----

A walk up the clock paths of bank gates on the fourth pass's extracted
wires (same database, a scratch script that prints each driver's output
arrival at ss), against pass 12's fourth pass:

============================  ===============  ===============
bank gate's driver chain      pass 12          7c3084f
============================  ===============  ===============
bank 3: clkbuf_3_4_0_clk out  4.267 ns         4.244 ns
bank 3: far-group buffer out  4.800 ns         4.804 ns
bank 3: gate's CLK driver     5.169 ns         5.173 ns
bank 1: clkbuf_3_1_0_clk out  2.940 ns         2.907 ns
bank 1: far-group buffer out  3.361 ns         (none)
bank 1: last delay cell out   5.107 ns         4.734 ns
============================  ===============  ===============

Bank 3's gates are the longest branch of the tree and hang below a
far-group buffer (eco_clock_split_112751) that the first pass puts on the
net of clkbuf_3_4_0_clk, which drives them directly; 7c3084f keeps that
buffer, since the net drives clock pins. In pass 12 the first pass also
put far-group buffers on the inner nets above banks 1 and 2, which
delayed them by the same 0.37 ns; 7c3084f sizes those nets' drivers
instead, so banks 1 and 2 come earlier and bank 3 is the late outlier.
Below eco_clock_split_112751 the 320 registers are 0.475 ns after the
mean on average (0.042 to 0.739 ns). The fifth pass moves branches only
at clock gates and leaf buffers, one new branch per buffer, so it moved
two of bank 3's eleven gates and reported "no buffer of its tree within
reach is early enough" for the other eight and for the 19 leaves below
them.

Change
------

flow/eco_clock.tcl, ``advance_late_subtrees``, called by the fifth pass
before its gate and leaf moves: every tree buffer above the gates would
move by the average offset of the registers below it, but no further than
leaves the earliest of them eco_spread_late ahead of the mean; where that
move is over eco_subtree_late (0.3 ns), the topmost such buffer of each
chain is moved as one branch by advance_branch. A first form, which
required every register below to stay within the limit of the average,
did not take eco_clock_split_112751 (its spread below is 0.7 ns) and moved
its six child buffers instead, three of which found no free early buffer;
that run was stopped in its fifth pass.

Run v16 (commit 6c924b7's flow)
-------------------------------

The fifth pass (1,415 s, routed incrementally)::

  eco: eco_clock_split_112751 drives 320 clk registers 0.475 ns late on average (earliest 0.042), moved by 0.475 ns
  eco: eco_clock_split_112751/A 0.475 ns late, hung on clock_repeater_010444 582 um away through eco_far_repeater_013972 with 2 delay cells
  eco: eco_clock_split_012750 drives 96 clk registers 0.400 ns late on average (earliest 0.250), moved by 0.400 ns
  eco: eco_clock_split_712757 drives 64 clk registers 0.332 ns late on average (earliest 0.284), moved by 0.332 ns
  eco: clkbuf_4_4_0_aclk drives 6 aclk registers 0.957 ns late on average (earliest 0.449), moved by 0.899 ns
  eco: clkbuf_4_4_0_aclk/A 0.899 ns late, no buffer of its tree within reach is early enough
  eco: eco5 estimated, clk registers -0.467 to 0.438 ns from the mean at ss

Sixteen moves in all, against 42 in the clean-checkout run, and the only
one left without a buffer is the ``aclk`` subtree, whose two leaves the
leaf level then moved as before. The last pass (1,005 s, incremental) put
83 hold cells. Final layout, own checks::

  check_clocks: FAIL clk skew at ss_100C_1v60: registers 4.882 to 5.923 ns, skew 1.041, limit 1.000
  check_clocks: PASS clk skew at ff_n40C_1v95: registers 1.831 to 2.194 ns, skew 0.363, limit 0.400
  check_clocks: PASS aclk skew at ss_100C_1v60: registers 5.225 to 5.811 ns, skew 0.586, limit 1.000
  check_floorplan: PASS utilization: 42.7% of the core, 3.1372 mm2 (allowed 40.8% to 42.7%)

and every other item of both scripts passes. The flow's final summary:
setup +0.589 ns, hold +0.097 ns (register to register +0.097, sample bus
+0.100, scan +0.105).

On the final extraction (a scratch script that groups the registers more
than 0.4 ns from the mean by their driver and gate), the early end is an
ungated leaf (clock_delay_driver_010525, 16 registers at -0.548 ns) and
bank 7's sum gate (-0.50 ns), the late end the fit engine's gates
``g_bin_word[56]`` (+0.49 ns) and ``[21]`` (+0.45 ns). The pass's
estimate after its moves (-0.467 to +0.438 ns) missed the final figures
by 0.08 and 0.06 ns, and its balance of every register group acts only
beyond 0.45 ns of the mean, so 2 x 0.45 ns left 0.1 ns for that error
against the plan's 1.0 ns.

Sign-off of v16's final layout, in a clone of commit 6c924b7 whose full
outline folder holds the clean-checkout run's databases up to the fourth
pass and v16's after it (GDS written by flow/gds.py), ``signoff run
signoff/mpc.toml -j 8`` without ``--record``::

  FAIL  record       18 of 19 items passed, 0 s
        fail setup_slack_ns: 0.59084, recorded as 0.15988 (within 0.267)
  SIGNOFF FAIL mpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every layout class passed; the record check compares with release 1.3's
committed rows, and the setup slack is 0.43 ns better than they hold.
Sign-off's figures: setup +0.591 / +1.729 / +2.162 ns (ss / tt / ff),
hold +0.290 / +0.150 / +0.097 ns, port skew 0.398 ns, clock skew 1.041
ns, clock-pin slew 123 ps, 139.0 mW, 3.019 m, 0.4991 mm2 of cells.

Run v17: balance limit 0.40 ns (commit e20e351's flow)
------------------------------------------------------

The same two passes and finish from the same fourth-pass database, with
eco_spread_late at 0.40 ns instead of 0.45, so that the balance of every
register group, and the early limit of the subtree move, leave 0.2 ns of
the plan's 1.0 ns for the estimate's error. The fifth pass (1,606 s,
incremental) moved eco_clock_split_112751 by 0.442 ns (its earliest
register 0.40 ns ahead of the mean), the same two other ``clk`` subtrees,
and 28 branches in all, among them bank 7's sum gate (0.439 ns early) and
the fit engine's gates ``g_bin_word[21]`` and ``[56]``; it estimated the
``clk`` registers from -0.464 to +0.373 ns. The last pass (948 s,
incremental) put 105 hold cells and padded one endpoint. Final layout,
own checks::

  check_clocks: PASS clk skew at ss_100C_1v60: registers 4.966 to 5.923 ns, skew 0.957, limit 1.000
  check_clocks: PASS clk skew at ff_n40C_1v95: registers 1.862 to 2.197 ns, skew 0.335, limit 0.400
  check_clocks: PASS aclk skew at ss_100C_1v60: registers 5.232 to 5.811 ns, skew 0.579, limit 1.000
  check_clocks: PASS aclk skew at ff_n40C_1v95: registers 1.957 to 2.208 ns, skew 0.251, limit 0.400
  check_floorplan: PASS utilization: 42.7% of the core, 3.1375 mm2 (allowed 40.8% to 42.7%)

with every other item of both scripts passing (SRAM clocks at or after
their bank's earliest register at both corners). The flow's final
summary: setup +0.540 ns (scan), register to register +0.731 ns; hold
+0.019 ns (register to register; sample bus +0.111, result stream +0.359,
AXI4-Lite +0.116, scan +0.128). The hold margin is thin: the last pass's
padding keeps a delay cell only where the endpoint keeps its setup
margin, and one endpoint stays at +0.019 ns in the flow's extraction.

Sign-off of v17's final layout, in a clone of commit e20e351 set up as
for v16, ``signoff run signoff/mpc.toml -j 8`` without ``--record``::

  FAIL  record       18 of 19 items passed, 0 s
        fail setup_slack_ns: 0.53717, recorded as 0.15988 (within 0.267)
  SIGNOFF FAIL mpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every layout class passed again, slack, clocks and electrical among them;
only the record check against release 1.3's rows fails, on a setup slack
0.38 ns better. Sign-off's figures: setup +0.537 / +1.700 / +2.145 ns (ss
/ tt / ff), hold +0.290 / +0.130 / +0.019 ns, port skew 0.352 ns, clock
skew 0.958 ns, clock-pin slew 123 ps, 139.1 mW, 3.019 m, 0.4995 mm2 of
cells, GDS sha256 ff3ac3749b78 (first 12 digits). The hold margin at ff
is thin: +0.096 ns in the 7c3084f run, +0.052 ns in pass 12, +0.087 ns in
release 1.3.

These figures are those of one outline built from a clean-checkout run's
fourth pass and two reruns, not of a clean-checkout build of head.
