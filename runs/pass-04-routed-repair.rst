Pass 4: the routed-database repair mended, both outlines
========================================================

The detailed routes of runs/pass-03-both-outlines.rst (clock tree, global
and detailed route unchanged, flow of commit 320bf01) repaired again by a
reworked repair stage, then fill, GDS and a whole ``signoff run --record``
of each outline. The full outline ran at 8 threads, the reduced outline at
6. Timing and power that touch the SRAMs rest on their typical-only
Liberty and are estimates.

Causes found in the pass-3 layouts
----------------------------------

- The repair read the extracted SPEFs with no parasitics source set, so
  every net that ``repair_design`` made or split fell back on wire-load
  models and got no wire at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

  It put clkbuf_1 cells on 600 um wires (``load_slew11962`` drove
  248 fF), and the antenna rounds then hung diodes on them: 4.54 ns of
  slew, and the reduced outline's -2.036 ns from ``scan_in[2]``.
- ``scan_en`` stood under case analysis during ``repair_design``, so its
  own nets carried no slew in the flow. Sign-off found 1.67 ns on clock
  gate SCE pins behind one buf_16 that spans 700 um of the central
  channel.
- The flow's balance of the SRAM clock pins compared derated arrivals
  (5% late) with the registers' mean without derate, which put the pins
  about 0.3 ns ahead of their bank's registers.
- The late leaf of ``bank_clear_addr[*]`` was placed on time by the global
  route's estimate and came out 0.45 ns later once routed.
- Read-clock leaf buffers of the banks drive the bank's read registers
  and, 500 um away in the channel, the fit engine's load registers
  (``bank_load_data[*]``); those pins reached 0.36 ns of slew at tt
  (open, see below).
- One SRAM output (``u_bank[3]`` ``dout1[24]``) loads 37 fF against its
  27.6 fF limit through a detour to a register 35 um away, and
  ``repair_design`` does not repair macro outputs (open, see below).

The repair stage now
--------------------

flow/eco.tcl estimates every net from placement before it reads the
SPEFs, so that new nets get a Steiner estimate, and repairs with
``scan_en`` free. It runs twice (``eco1``, then ``eco``), each pass on the
SPEFs that a session of its own extracted from the pass before, with up to
five antenna rounds. Before the timing repair each pass mends the clock
leaves on the extracted wires (flow/eco_clock.tcl): late ungated leaves
are hung higher or their delay cell is shortened, leaf buffers whose
registers all lie more than 200 um away move to them, and SRAM clock pins
ahead of their bank's earliest register at ss get a delay cell::

  eco: clknet_leaf_12_clk 0.987 ns late, hung on clknet_3_4_0_clk
  eco: clock_delay_driver_net_610456 0.366 ns late, clock_delay_610461 now sky130_fd_sc_hd__clkdlybuf4s25_1
  eco: 17 leaf buffers moved to their registers
  eco: u_bank[1].u_pipe.u_sram.u_macro/clk1 0.345 ns ahead, sky130_fd_sc_hd__clkdlybuf4s18_1 added
  eco: eco1 repair, 331 cells added, 179 moved, 301 resized, 1707 nets changed
  eco: eco repair, 68 cells added, 26 moved, 37 resized, 269 nets changed
  eco: 0 router violations

The parasitics source was judged first, alone, on the pass-3 databases:
the full outline's slew items fell from 363 to 151 and its capacitance
items from 42 to 1, and the reduced outline's setup went from -2.036 to
+0.151 ns (``--only slack,electrical,antenna,clocks``). A second slew
repair in the same session after the antenna rounds found nothing to do,
because the rerouted nets still held their old parasitics, so the second
pass reads a fresh extraction::

  eco: second slew repair, 0 cells added, 0 moved, 0 resized, 0 nets changed

Results
-------

Flow of commit 04ccb40 (the same stage inputs as commit eef427f without
its last three items, see below), routes of commit 320bf01, RTL of commit
0e76e58. Whole ``signoff run --record`` of each outline.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Pass 3, full
     - Pass 4, full
     - Pass 3, reduced
     - Pass 4, reduced
   * - setup WNS func ss / tt / ff
     - -0.203 / +1.267 / +1.885 ns
     - +0.339 / +1.513 / +1.983 ns (scan_out[4] budget +0.553 at ss)
     - -2.036 / +0.300 / +1.326 ns
     - +0.108 / +1.275 / +1.837 ns
   * - hold WNS func ss / tt / ff
     - +0.316 / +0.106 / +0.033 ns
     - +0.300 / +0.111 / +0.034 ns
     - +0.386 / +0.160 / +0.071 ns
     - +0.345 / +0.158 / +0.096 ns
   * - port registers from the mean at ss
     - 0.992 ns on 16 (``bank_clear_addr``, limit 0.5)
     - 0.826 ns on 14 (bank 3 ``capture_sample``)
     - passes
     - passes
   * - clock-pin slew at tt over 150 ps
     - 310 pins, worst 519 ps
     - 203 pins, worst 519 ps
     - 320 pins, worst 553 ps
     - 210 pins, worst 553 ps
   * - slew / capacitance items at ss
     - 363 / 42
     - 68 / 1 (worst 1.388 ns; SRAM ``dout1[24]`` 36.8 fF)
     - 567 / 38
     - 59 / 1 (worst 1.200 ns; SRAM ``dout1[28]`` 72.2 fF)
   * - antenna nets
     - 0
     - 0
     - 1
     - 0
   * - ``clk`` registers at ss / ff (flow, final)
     - 5.28 to 6.65 / 1.94 to 2.37 ns
     - 5.27 to 6.66 / 1.95 to 2.39 ns
     - 5.51 to 6.48 / 2.04 to 2.36 ns
     - 5.52 to 6.52 / 2.04 to 2.37 ns
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - power, IR drop
     - 136.0 mW, 0.05%
     - 136.2 mW, 0.05% (0.91 mV)
     - 137.5 mW, 0.05%
     - 137.7 mW, 0.05% (0.91 mV)
   * - placed cells, utilization
     - 48,537, 42.2%
     - 48,572, 42.3%
     - 49,408, 48.1%
     - 49,487, 48.2%
   * - wire length, vias
     - 2.99 m, 351,093
     - 2.99 m, 351,416
     - 3.04 m, 356,522
     - 3.04 m, 357,067

Sign-off verdicts: both outlines passed 26 checks, among them slack,
antenna, drc, lvs, routing, ir, power, equiv, gatesim, crossings and
goals; the reduced outline passed frozen as well. Clocks and electrical are
open in both. Both runs ended FAIL only on pending rows that no longer
applied (slack, and antenna on the reduced outline), which are now
removed. runs/signoff.csv holds both runs' figures.

Worst paths by mode and corner
------------------------------

.. list-table::
   :header-rows: 1

   * - Outline, mode, corner
     - Worst setup (start, end, slack)
     - Worst hold (start, end, slack)
   * - full, func, ss
     - ``scan_in[4]`` to ``bank_clear_addr[7]`` SCD, +0.339 ns
     - ``fit_rd1_addr[0]`` to shape memory ``addr1[0]``, +0.300 ns
   * - full, func, tt
     - the same path, +1.513 ns
     - ``scan_in[5]`` to ``bank_req_addr[3]`` SCD, +0.111 ns
   * - full, func, ff
     - the same path, +1.983 ns
     - the same path, +0.034 ns
   * - full, shift, ss / tt / ff
     - shape memory ``dout1[9]`` to ``g_shape_word[31].stored[9]``, +14.465 / +16.689 / +17.583 ns
     - as in func, +0.300 / +0.111 / +0.034 ns
   * - reduced, func, ss
     - ``scan_in[4]`` to ``g_shape_word[26].stored[11]`` SCD, +0.108 ns
     - ``u_bank[6]`` ``din0[20]`` register to its macro pin, +0.345 ns
   * - reduced, func, tt
     - the same path, +1.275 ns
     - ``u_bank[3]`` ``macro_address[7]`` to ``read_address[8]`` SCD, +0.158 ns
   * - reduced, func, ff
     - the same path, +1.837 ns
     - the same path, +0.096 ns
   * - reduced, shift, ss / tt / ff
     - shape memory ``dout1`` to the fit engine's shape words, +13.877 / +16.345 / +17.356 ns
     - as in func, +0.345 / +0.158 / +0.096 ns

What is still open, and why
---------------------------

- With the late ``bank_clear_addr`` leaf hung on its branch net, bank 3
  is the latest part of the full outline's tree: its clock gates hang
  500 um south of their branch buffer ``clkbuf_3_4_0_clk`` (0.65 ns of
  slew at ss at the gates' clock pins), and its capture registers are port
  registers. The same bank sets the ``clk`` spread of 1.387 ns at ss.
- The clock-pin slew items are read-clock leaves that drive both the
  bank's read registers and, 500 um away in the channel, the fit engine's
  load registers, which a leaf move cannot serve, and the reset
  synchronizers of an ``aclk`` leaf 1.7 mm away.
- The slew items are repair buffers whose routed nets detour around the
  macros, partly on met1, beyond the 20% margin (``wire9852``, 1.39 ns,
  on a 1.2 mm ``scan_en`` net in the central channel).
- One SRAM output in each outline drives a detoured route to a register
  35 um away, and ``repair_design`` does not repair macro outputs.
- Three SRAM clock pins in each outline are up to 0.028 ns ahead of their
  bank's earliest register at ff; the repair checks the lead at ss only.

Tried in the repair stage and taken out
---------------------------------------

A further pass added three items to the stage (commit eef427f): a copy of
a tree buffer at the centre of every far group of its loads, fed from the
buffer's input (65 copies), a buffer at every SRAM output over its
capacitance limit (6), and repair margins of 40%. The first pass changed
5,969 nets, and its extracted wires read setup -1.863 ns and hold
-0.329 ns at the flow's corners, with the mean ``clk`` insertion up from
5.68 to 6.06 ns and ``aclk``'s at 6.59 ns; the second pass then stopped on
the copies' names, which the first had already used. The items were taken
out again (commit 04ccb40), and the databases above are those of the
flow without them.

Tried at the clock stage and not taken
--------------------------------------

Three changes to the clock stage were judged by its balance on placement
parasitics, against clock tree 3's ``clk`` registers at 5.341 to 6.156 ns
after its rounds, and none was taken to routing:

- a clock buffer at the centre of every far load group of every tree net:
  5.581 to 6.673 ns, mean insertion 6.22 ns at ss against 5.77, since
  every such branch grew a level;
- moves judged at the nearest load's arrival, with a fanout cap and up to
  0.3 ns of overshoot: 5.437 to 7.920 ns, because moves piled loads on a
  few branch nets (``clkbuf_3_5_0_clk`` reached 86 loads);
- 0.2 ns of overshoot alone, and with leaf buffers moved to their
  registers: 5.450 to 6.270 ns in both.

Not run
-------

DRC density. The own checks and the release runs are in
runs/release-1.0.rst.
