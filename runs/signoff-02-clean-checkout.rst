Clean-checkout sign-off 2: ``make signoff`` at commit c428e51
=============================================================

One ``make signoff`` on a fresh clone of commit c428e51 (the repair passes
leave clock nets inside the tree alone, runs/trial-10-inner-clock-nets.rst),
with ``build/`` a link to an empty cache folder, started at 01:31. The make
runs the full outline at 8 threads and the reduced outline at 6, each from
synthesis through the six repair passes, fill and GDS, then
``signoff run --record`` (8 cores) and ``make own-checks``, then
compare_pins.py. It was meant as the run of release 1.4. Timing and power
that touch the SRAMs rest on their typical-only Liberty and are estimates.

Same databases as pass 12 up to global route
--------------------------------------------

The clock-stage DEFs and the global-route databases of both outlines are
byte for byte those of pass 12 (runs/pass-12-clock-sides.rst), whose
stages had the same scripts; the repair passes are the first stage that
differs.

Full outline
------------

Stage times (wall clock, two outlines side by side): synthesis 32 s,
floorplan 13 s, global placement 325 s, placement 31 s, scan 116 s, clock
trees 571 s, global route 419 s, detailed route 848 s, repair passes
2,226 s, 795 s, 895 s, 435 s, 2,048 s and 876 s, each routed
incrementally (no full reroute), six extractions of about 50 s, finish
134 s, GDS 9 s: GDS at 04:20, 2 h 49 min after the start.

The change did what trial 10 found on the first pass::

  eco: 184 clock nets over 0.20 ns of slew, 155 of them inside the tree, 8 buffers added at far groups of clock pins, 17 drivers sized up
  [INFO RSZ-0046] Found 459 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 449 hold buffers.
  eco: eco1 repair, 905 cells added, 698 moved, 914 resized, 5502 nets changed

against 927 endpoints, 883 hold buffers and 1,359 cells added in pass 12.
The standard cells after the first pass came to 0.4921 mm2 against
0.4970 mm2. The second pass's line::

  eco: 180 clock nets over 0.20 ns of slew, 161 of them inside the tree, 0 buffers added at far groups of clock pins, 4 drivers sized up

The fifth pass, which moves the branches of port registers and of every
register group far from the mean, then found a tree that the first two
passes had not mended, with registers from -0.522 to +0.790 ns of the mean
at ss and the ``aclk`` reset synchronizers 1.180 ns late, and moved far
more than in pass 12: 66 cells added and 125 nets changed, against 20 and
43. Among its moves it hung four leaves of the fit engine's gated clock
``g_bin_word[21]`` on the gate itself, four of ``g_bin_word[56]``, three
of ``g_bin_word[43]``, eight clock gates of banks 2 and 3 on one far-group
buffer (eco_clock_split_112751), and four gates of bank 3 through
repeaters on one repeater of the trunk (clock_repeater_010444)::

  eco: clkbuf_2_1__f_u_fit.g_bin_word\[21\].u_gate.gclk/A 0.481 ns late, hung on u_fit.g_bin_word\[21\].u_gate.u_cell 94 um away with 0 delay cells
  eco: eco5 estimated, clk registers -0.528 to 0.643 ns from the mean at ss

The pass times a pin hung on a net by that net's extracted wires of the
pass before, which hold no wire to the new pin, so it saw nothing of what
each new branch cost the driver's other loads. On the extracted wires of
the final database the gates' outputs (sdlclkp_1) carry up to 138.5 fF and
2.08 ns of slew at ss, and the registers below them arrive up to 7.620 ns
at ss, 1.73 ns after the mean. The last pass then added 440 cells
(883 nets), most of them hold cells for the new skew.

``signoff run signoff/mpc.toml --record`` (part of the make, 32 min)::

  FAIL  electrical   13 of 19 items passed, 362 s
  FAIL  slack        36 of 42 items passed, 367 s
  FAIL  clocks       15 of 16 items passed, 466 s
  SIGNOFF FAIL mpc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

with these failing items::

  hold/func/ss_100C_1v60 -0.35089 ns (at least 0), u_fit.load_word[22]$_DFF_P_/Q to u_fit.bin_word[246]$_DFF_P_/D; 3 of 16667 endpoints miss, by 0.7307 ns in all
  hold/func/ff_n40C_1v95 -0.088297 ns (at least 0), u_fit.load_word[22]$_DFF_P_/Q to u_fit.bin_word[246]$_DFF_P_/D; 3 of 16667 endpoints miss, by 0.2102 ns in all
  port_skew/func/ss_100C_1v60/clk 0.54209 ns (at most 0.5), u_bank[4].u_pipe.g_queue_entry[1].stored_addr[5]$_DFF_P_/CLK at 5.352, mean 5.894; 23 of 199 port registers over
  slew/func/ss_100C_1v60 23 pins over; worst clkbuf_2_1__f_u_fit.g_bin_word[56].u_gate.gclk/A 2.077 ns (at most 1)
  capacitance/func/ss_100C_1v60 3 pins over; worst u_fit.g_bin_word[56].u_gate.u_cell/GCLK 138.5 fF (at most 98.89)

and the same hold, slew and capacitance items in shift mode and at tt.
The run wrote its figures to the clone's runs/signoff.csv, which was not
brought back. ``make own-checks``::

  check_floorplan: FAIL utilization: 42.7% of the core, 3.1409 mm2 (allowed 40.8% to 42.7%)
  check_clocks: FAIL clk skew at ss_100C_1v60: registers 5.219 to 7.620 ns, skew 2.401, limit 1.000
  check_clocks: FAIL clk skew at ff_n40C_1v95: registers 1.934 to 2.710 ns, skew 0.776, limit 0.400
  scan_shift: PASS (all eight chains)
  xcheck: at edge R+752: 1571 samples, 0 unknown, 0 not 0 in reset, 0 AXI errors
  own-checks: 2 failed

The full outline's part of the make ended at 04:55:58, 3 h 24 min after
the start, with exit status 1 in build/signoff/status/full.

.. list-table::
   :header-rows: 1

   * - Figure (full outline)
     - Pass 12 (e034c3b)
     - This run (c428e51)
   * - setup WNS ss / tt / ff (sign-off)
     - +0.526 / +1.692 / +2.151 ns
     - +0.605 / +1.736 / +2.175 ns
   * - hold WNS ss / tt / ff (sign-off)
     - +0.294 / +0.134 / +0.052 ns
     - -0.351 / -0.192 / -0.088 ns
   * - ``clk`` register spread at ss / ff (check_clocks.py)
     - 0.888 / 0.334 ns
     - 2.401 / 0.776 ns
   * - port registers from the mean at ss, ``clk``
     - 0.338 ns
     - 0.542 ns
   * - standard cells, utilization (check_floorplan.py)
     - 0.5049 mm2, 3.1429 mm2 of 3.14
     - 0.5029 mm2, 3.1409 mm2 of 3.14
   * - wire length, router violations, DRC
     - 3.028 m, 0, 0
     - 3.025 m, 0, 0

The change took 0.0049 mm2 off the first pass but only 0.0020 mm2 off the
final layout, since the last pass spent the rest on the skew that the
fifth pass made, and it left the fifth pass a tree it mended badly. The
full outline is worse than in pass 12 on hold, clock spread, port skew
and electrical, and still over the utilization ceiling.

Reduced outline (partial)
-------------------------

Stage times: floorplan 10 s, global placement 302 s, placement 29 s, scan
129 s, clock trees 593 s, global route 442 s, detailed route 1,108 s,
repair passes 5,381 s, 4,127 s, 1,835 s and 667 s, each routed
incrementally (the first and second unrouted one net with a cut end inside
a pin each, net7049 and net6746), extractions of 46 to 76 s. The first
pass put 566 hold cells (760 endpoints). Its fifth pass, from 05:55, found
the ``clk`` registers -0.512 to +0.969 ns from the mean at ss and the
``aclk`` reset synchronizers 1.320 ns late on the fourth pass's extracted
wires, and made 68 hangs: 15 clock gates of the fit engine on one
far-group buffer (eco_clock_split_113033), 8 on one tree buffer
(clkbuf_3_4_0_clk), and four leaves each on the gates of
``g_bin_word[9]``, ``[23]`` and ``[28]``::

  eco: u_fit.g_bin_word\[18\].u_gate.u_cell/CLK 0.839 ns late, hung on eco_clock_split_113033 185 um away with 0 delay cells
  eco: eco5 estimated, clk registers -0.395 to 0.757 ns from the mean at ss
  eco: eco5 port registers, 45 cells added, 0 moved, 0 resized, 104 nets changed

This is the same blind hanging as on the full outline, on a larger scale.
The reduced outline's fifth pass was still routing, and its last pass,
GDS, sign-off run and own checks had not run, when this record was written
at 06:25; the make was left to end on its own, and its later figures are
not recorded here. Since the change was taken back, none of this run's
databases is a release candidate.
