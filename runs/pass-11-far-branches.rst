Pass 11: far branches of the reduced outline's clock trees
==========================================================

The reduced outline continues from the fourth repair pass of pass 10
(the ``eco4`` database, which the clean-checkout run of
runs/signoff-01-clean-checkout.rst rebuilt bit for bit) through the fifth
and last repair passes again, fill and GDS, at 6 threads, in a build
folder of its own. Timing and power that touch the SRAMs rest on their
typical-only Liberty and are estimates.

Cause
-----

check_clocks.py failed on the reduced outline of pass 10: ``clk``
registers 5.238 to 6.568 ns at ss (1.330 ns against the plan's 1.0 ns)
and 0.468 ns at ff (against 0.4 ns). The fifth pass had given up on eight
leaf buffers, 0.49 to 0.88 ns late, with "no buffer of its tree within
reach is early enough". Traced on the pass-10 databases
(``get_property arrival_max_rise`` on each stage, and the final DEF):

- bank 3's read gate (at 562, 1941 um) takes its clock from the top of
  the tree (``clkbuf_3_4_0_clk`` at 449, 2422 um) through a 490 um run
  back south, 0.567 ns after the arrival that its registers need, while
  the trunk's repeaters pass 530 um east of it. Below the gate, the leaf
  net ``clknet_2_3__leaf_u_bank[3].u_pipe.read_clk`` crosses north over
  440 um to the registers beyond the bank's SRAM and was routed around
  the macro on met1 and met2 (925 um below met3 at global route, the
  worst clock net of that stage's layer report); its wire alone takes
  0.55 ns at ss;
- bank 1's write gate (496, 711 um) reaches the SRAM address registers
  460 um north across the bank's SRAM; their two leaf buffers were 0.72
  and 0.65 ns late, and the nearest buffer of the gate's own tree that is
  early enough is the gate itself, 473 um away.

Every buffer early enough lay beyond the pass's 300 um reach
(``eco_port_reach``).

Fix
---

Commit 58f9c7c: where no buffer within ``eco_port_reach`` is early enough,
the branch may hang on one up to 600 um away (``eco_far_reach``) that
leads the wanted arrival by 0.3 ns (``eco_far_lead``), through a
clkbuf_16 placed beside that buffer to drive the long wire
(``eco_far_repeater``), with delay cells at the branch for the rest. The
full outline's fifth pass of pass 10 found a buffer within reach for
every branch, so this path is not taken there.

On the pass-10 ``eco4`` database, the pass's estimate (placement wires on
the changed nets, run in STA alone) gave ``clk`` registers -0.442 to 0.445
ns from the mean at ss, a spread of 0.886 ns, and 0.355 ns at ff.

Run at commit 58f9c7c
---------------------

Fifth pass 4,086 s and last pass 2,673 s (both stopped on DRT-1231 and
were routed again in full; run at the lowest priority beside the
clean-checkout run, so the times are long), finish 129 s, GDS 8 s::

  eco: u_bank\[3\].u_pipe.u_read_gate.u_cell/CLK 0.567 ns late, hung on clock_repeater_310210 535 um away through eco_far_repeater_013556 with 2 delay cells
  eco: clock_leaf_6110181/A 0.724 ns late, hung on u_bank\[1\].u_pipe.u_write_gate.u_cell 473 um away through eco_far_repeater_113564 with 0 delay cells
  eco: clock_leaf_6210182/A 0.652 ns late, hung on clock_leaf_6110181 79 um away with 0 delay cells
  eco: eco5 estimated, clk registers -0.442 to 0.445 ns from the mean at ss
  eco: eco5 port registers, 19 cells added, 0 moved, 0 resized, 41 nets changed

``signoff run signoff/mpc_narrow.toml --record`` on the result (in its own
worktree, so its rows of runs/signoff.csv were not committed)::

  SIGNOFF PASS mpc_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (reduced outline)
     - Pass 10
     - Pass 11 (58f9c7c)
   * - sign-off verdict
     - PASS, 30 passed
     - PASS, 30 passed
   * - ``clk`` registers at ss (check_clocks.py, limit 1.0 ns)
     - 5.238 to 6.568 ns (1.330 ns)
     - 5.252 to 6.375 ns (1.123 ns), fails
   * - ``clk`` registers at ff (limit 0.4 ns)
     - 0.468 ns
     - 1.953 to 2.339 ns (0.386 ns), passes
   * - ``aclk`` registers at ss / ff
     - 0.582 / 0.253 ns
     - 0.575 / 0.252 ns
   * - port registers from the mean at ss (sign-off, limit 0.5 ns)
     - 0.386 ns
     - 0.382 ns
   * - setup WNS ss / tt / ff (both modes)
     - +0.048 / +1.295 / +1.839 ns
     - +0.027 / +1.282 / +1.828 ns
   * - hold WNS ss / tt / ff (both modes)
     - +0.332 / +0.163 / +0.096 ns
     - +0.342 / +0.167 / +0.095 ns
   * - clock-pin slew at tt, worst
     - 133 ps
     - 133 ps
   * - power, IR drop, wire length
     - 139.9 mW, 0.05%, 3.07 m
     - 140.0 mW, 0.05%, 3.07 m

What the routes did
-------------------

One register alone now ends the spread: the write gate's second leaf
(``clock_leaf_6210182``, one SRAM address register) at 0.671 ns after the
mean. The pass hung it on the first leaf's output, whose arrival was then
an estimate of the new long wire. Routed, that wire and its driver were
0.66 ns later than the estimate (leaf input 6.002 ns against 5.338 ns):
the write gate is an sdlclkp_1, and with the repeater on its output its
slew at ss was 0.576 ns, so the clkbuf_16 took 0.55 ns, and the long net
came out at 0.169 pF of wire. Without that register the spread is
-0.452 to 0.449 ns. Bank 3's read gate, hung on the trunk, arrives at
3.981 ns against the 3.727 ns estimate, and its registers lie within the
0.45 ns band.

Pass 11b at commit 8bd802e
--------------------------

Commit 8bd802e takes both findings into the pass: a branch hung through a
far repeater is no hanging point for a later branch, and a clock gate
that drives a far repeater is sized up to sdlclkp_4 (``eco_far_gate``).
Its estimate on the same ``eco4`` database: the second leaf hangs on the
gate's first buffer through a repeater of its own, the first leaf gets a
delay cell, and the spread is again -0.442 to 0.445 ns::

  eco: clock_leaf_6110181/A 0.724 ns late, hung on u_bank\[1\].u_pipe.u_write_gate.u_cell 473 um away through eco_far_repeater_113564 with 1 delay cells
  eco: clock_leaf_6210182/A 0.652 ns late, hung on clkbuf_0_u_bank\[1\].u_pipe.u_write_gate.gclk 487 um away through eco_far_repeater_213566 with 0 delay cells
  eco: eco5 port registers, 21 cells added, 1 moved, 0 resized, 46 nets changed

Run from the same ``eco4`` database in a build folder of its own, at 6
threads and the lowest priority: fifth pass 4,087 s, last pass 2,146 s
(both routed again in full after DRT-1231), finish 128 s, GDS 10 s.
check_clocks.py on the fifth pass's extracted wires read ``clk`` 5.264 to
6.316 ns at ss (1.052 ns), and on the final database::

  check_clocks: FAIL clk skew at ss_100C_1v60: registers 5.269 to 6.375 ns, skew 1.106, limit 1.000
  check_clocks: PASS clk skew at ff_n40C_1v95: registers 1.959 to 2.324 ns, skew 0.365, limit 0.400

The second leaf is now inside the band; the first leaf's eight SRAM
address registers end the spread at 0.652 ns after the mean (the delay
cell that the estimate asked for is too much once routed). Both far
wires of bank 1 run round the bank's SRAM: the first one's routed wire
came out at 0.169 pF in pass 11, about twice what its 473 um Manhattan
length gives on met3, the layer that the estimate takes for clock nets.
The estimate from placement cannot see that detour, so it misjudges a far
branch by 0.25 ns (bank 3's gate, on the trunk) to 0.66 ns (bank 1's
leaf). Not tried: measuring the far branches on a global route of the changed
nets before their delay cells are chosen.

``signoff run signoff/mpc_narrow.toml --record`` on pass 11b (its own
worktree; rows not committed)::

  SIGNOFF FAIL mpc_narrow (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
  slack setup/func/ss_100C_1v60 fail -0.076902 ns (at least 0), scan_in[0] to u_fit.bin_word[810]$_DFF_P_/SCD; 1 of 16665 endpoints miss, by 0.0769 ns in all

This is the 3 mm path from ``scan_in[0]`` to the fit engine, whose input
budget counts from the mean clock arrival (5.723 ns at ss here, 5.705 ns
in pass 11): the last pass's full reroute after DRT-1231 took it below
zero, as in pass 9. Hold +0.097 ns at ff, port registers 0.394 ns from
the mean.

Outcome
-------

Pass 11b is worse than pass 11: it fails sign-off and its spread (1.106
ns) is no better. The flow keeps pass 11's rule: the commit that adds
this section takes 8bd802e's two rules out again, keeping the one search
procedure that the near and far hangs share. Its choices on the reduced
outline's ``eco4`` database, printed in STA alone, are line for line
those of pass 11's fifth pass, and on the full outline's those of pass
10's. The reduced outline's clock spread stays on the pending list with
pass 11's figures: three attempts (pass 10's spread moves, pass 11's far
branches, pass 11b's rules) have not brought it within 1.0 ns at ss.

The full outline
----------------

The full outline was not rerun. The procedures of the fifth pass (with
the far path and the helper that both searches now share), run in STA
alone on the full outline's pass-10 ``eco4`` database, print the same
choices line for line as the fifth pass of pass 10 did: no branch there
takes the far path. The later passes read only the fifth pass's result,
so the full outline's databases stay those of pass 10, which the
clean-checkout run rebuilt.
