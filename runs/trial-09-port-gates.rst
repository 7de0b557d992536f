Trial 9: sizing the clock gates of late port registers, both outlines (dropped)
==============================================================================

Three placements of one change to the repair on the routed database,
each run from the databases of pass 7 (runs/pass-07-slow-nets.rst) in
build folders of their own, the full outline at 8 threads and the reduced
outline at 6. None is in the flow: commit 6ab3d97 reverts them, and the
delivered databases are those of pass 7.

Cause
-----

The port-skew item of the full outline is six capture registers of bank 3
at 0.518 ns from the mean clock arrival at ss, against 0.5. Bank 3's clock
gates hang on a branch whose clkbuf_16 drives 0.34 pF at 0.53 ns of slew
at ss, so every register of the bank arrives 0.42 to 0.68 ns after the
mean. The clock path of ``u_bank[3].u_pipe.capture_sample[1]`` at ss
(load, slew and delay)::

  clkbuf_3_4_0_clk/X (sky130_fd_sc_hd__clkbuf_16)                            0.344 pF  0.530  0.668
  eco_clock_split_511919/X (sky130_fd_sc_hd__clkbuf_16)                      0.138 pF  0.234  0.528
  u_bank[3].u_pipe.u_capture_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)  0.010 pF  0.175  0.355

A swap of that gate on the extracted pass-7 wires, with nothing else
changed, moved the register's clock 22 ps earlier with an sdlclkp_2 and
38 ps with an sdlclkp_4. The other paths of bank 3's capture registers
kept at least 0.17 ns of hold at ff and 7 ns of setup at ss.

Placements
----------

1. Every gate whose registers arrive more than 0.3 ns after the mean on
   average, sized up to sdlclkp_4 in the third pass after its first slew
   repair. A swap before that repair stopped the pass with
   ``[ERROR EST-0104] inconsistent parasitics state``; a scratch session
   showed the same error from the first insertion after any swap made
   before the session's first insertion or repair. 17 gates were sized in
   the full outline, 12 of them on bank 3's branch, and their larger clock
   pins loaded it. Sign-off (``--only slack,clocks,electrical``): port
   registers 0.515 ns, setup +0.011 ns, hold +0.034 ns, ``clk`` spread
   1.514 ns at ss and 0.564 ns at ff in the flow's final report.
2. Only a gate above a port register more than 0.45 ns after the mean, in
   the third pass. No gate qualified in the full outline: bank 3's capture
   registers read 0.574 ns late on the second pass's wires and 0.521 ns on
   the third pass's, but under 0.45 ns within the third pass after its
   delay cells and slew repair, whose new nets are estimated. Stopped.
3. The same rule in the last pass, on the third pass's extracted wires,
   after the slow-net repeaters::

     eco: u_bank\[3\].u_pipe.u_capture_gate.u_cell port register 0.521 ns late, now sky130_fd_sc_hd__sdlclkp_4
     eco: 1 clock gates of late port registers sized up

   The reduced outline sized bank 0's capture gate (0.464 ns).

Result of the third placement
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Pass 7, full
     - Trial 9, full
     - Pass 7, reduced
     - Trial 9, reduced
   * - port registers from the mean at ss
     - 0.518 ns on 6
     - 0.502 ns on 6
     - 0.465 ns, passes
     - 0.524 ns on 5 (``u_bank[0].u_pipe.capture_address[3]``), fails
   * - setup WNS at ss
     - +0.007 ns
     - +0.007 ns
     - +0.060 ns
     - +0.061 ns
   * - hold WNS at ff
     - +0.034 ns
     - +0.034 ns
     - +0.005 ns
     - +0.005 ns

The wider gate overlapped its neighbours, so legalization moved it (by
20.7 um in the full outline and 13.6 um in the reduced one) and its nets
were routed again. The full outline kept 16 of the 38 ps, and the reduced
outline's bank 0 capture registers came out 59 ps later instead of
earlier. The reduced outline's whole ``signoff run --record`` ended OPEN
with 29 passed and the port-skew item failing again. The full outline's
whole run was stopped, since the change was dropped. Where the 59 ps came
from was not traced.

Decision
--------

Dropped. A swap on the routed database moves the cell and reroutes its
nets, so its effect at sign-off is not the effect of the swap, and it can
go either way. The port-skew item stays open on the full outline at
0.518 ns. Its cause is bank 3's branch, which belongs to the clock stage
with the clock-pin slew items (runs/trial-08-clock-repeaters.rst).
