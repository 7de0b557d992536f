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

Commit 8bd802e takes both findings into the pass: a branch hung through a
far repeater is no hanging point for a later branch, and a clock gate
that drives a far repeater is sized up to sdlclkp_4 (``eco_far_gate``).
Its estimate on the same ``eco4`` database: the second leaf hangs on the
gate's first buffer through a repeater of its own, the first leaf gets a
delay cell, and the spread is again -0.442 to 0.445 ns.

The full outline
----------------

The full outline was not rerun. The procedures of the fifth pass (with
the far path and the helper that both searches now share), run in STA
alone on the full outline's pass-10 ``eco4`` database, print the same
choices line for line as the fifth pass of pass 10 did: no branch there
takes the far path. The later passes read only the fifth pass's result,
so the full outline's databases stay those of pass 10, which the
clean-checkout run rebuilt.
