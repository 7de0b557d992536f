Pass 3: both outlines through the routed-database repair to GDS
================================================================

The placement of runs/place-03-fit-band.rst taken through detailed
routing, the new repair stage on the routed database (flow/eco.tcl), fill
and GDS, in the full outline (8 threads) and in the reduced outline (6
threads), each from the frozen netlist of commit 0e76e58, then a whole
``signoff run --record`` of each and the own checks. Flow of commit
320bf01. Timing and power that touch the SRAMs rest on their typical-only
Liberty and are estimates.

The repair stage
----------------

The stage reads a SPEF for each corner, extracted in a session of its own
with the PDK's OpenRCX decks (maximum RC at ss, minimum at ff), because the
platform's rules have one typical model and no cut resistance. With them
the flow's timing matched sign-off's (the views sessions gave the sign-off
slacks of clock tree 3 to the picosecond). It then repairs slew and
capacitance with a 20% margin, setup with 0.1 ns and hold with 0.1 ns with
``scan_en`` free, legalizes with the unchanged cells locked, reroutes the
changed nets among the kept wires in at most 20 rounds, repairs antennas
on the detailed wires in up to three rounds and stops on any router
violation.

The first try stalled at 16 to 40 shorts after 20 rounds, the same markers
in every round (27 between ``_24476_`` and ``_24645_`` at one place on
met1). Cells resized in place had stayed locked while the new cells were
legalized, so a wider master overlapped its neighbour. Routing the nets of
the markers afresh only raised the count to 94. With the resized cells
freed for legalization the patch converged in five rounds::

  eco: 310 cells added, 173 moved, 326 resized, 1658 nets changed
  eco: antenna round 1, 120 nets over the rule
  eco: antenna round 2, 13 nets over the rule
  eco: antenna round 3, 1 nets over the rule
  eco: 0 router violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - Clock tree 3, full
     - Pass 3, full
     - Pass 3, reduced
   * - setup WNS func ss / tt / ff
     - +0.161 / +1.456 / +1.965 ns
     - -0.203 / +1.267 / +1.885 ns (scan_out[4] budget; register paths +0.224 at ss)
     - -2.036 / +0.300 / +1.326 ns (scan_in[2] to a bank 0 register)
   * - hold WNS func ss / tt / ff
     - -1.623 / -0.999 / -0.625 ns
     - +0.316 / +0.106 / +0.033 ns
     - +0.386 / +0.160 / +0.071 ns
   * - shift mode, rst_n to AXI readies
     - -5.908 ns
     - held by case analysis
     - held by case analysis
   * - clock-pin slew at tt
     - 1,699 ps on 872 pins
     - 519 ps on 310 pins
     - 553 ps on 320 pins
   * - port registers from the mean at ss
     - 0.743 ns, passes
     - 0.992 ns on 16 (limit 0.5)
     - passes
   * - ``clk`` registers at ss / ff (flow, final)
     - 5.41 to 7.45 / 2.10 to 3.21 ns
     - 5.28 to 6.65 / 1.94 to 2.37 ns
     - 5.51 to 6.48 / 2.04 to 2.36 ns
   * - mean ``clk`` insertion at ss / ff (flow, final)
     - 5.84 / 2.28 ns
     - 5.66 / 2.08 ns
     - 5.94 / 2.18 ns
   * - slew items / capacitance items at ss
     - 1,043 / 9
     - 363 / 42
     - 567 / 38
   * - antenna nets
     - 84
     - 0
     - 1
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - power, IR drop
     - 137.4 mW, 0.05%
     - 136.0 mW, 0.05% (0.91 mV)
     - 137.5 mW, 0.05% (0.91 mV)
   * - wire length
     - 2.96 m
     - 2.99 m, 351,093 vias
     - 3.04 m, 356,522 vias
   * - run times: repair stage, detailed route
     - not in the chain, 1,193 s
     - 1,224 s, 1,360 s
     - 1,549 s, 1,417 s

Worst paths by mode and corner
------------------------------

The worst setup and hold path of each mode and corner, as sign-off
reports them (setup includes the port budgets; in shift mode the worst
setup paths are macro read data at 40 ns).

.. list-table::
   :header-rows: 1

   * - Outline, mode, corner
     - Worst setup (start, end, slack)
     - Worst hold (start, end, slack)
   * - full, func, ss
     - ``bank_clear_addr[5]`` to ``scan_out[4]``, -0.203 ns
     - ``scan_in[5]`` to ``bank_req_addr[3]`` SCD, +0.316 ns
   * - full, func, tt
     - ``scan_in[4]`` to ``bank_clear_addr[7]`` SCD, +1.400 ns
     - ``scan_in[5]`` to ``bank_req_addr[3]`` SCD, +0.106 ns
   * - full, func, ff
     - ``scan_in[4]`` to ``bank_clear_addr[7]`` SCD, +1.901 ns
     - ``scan_in[5]`` to ``bank_req_addr[3]`` SCD, +0.033 ns
   * - full, shift, ss / tt / ff
     - shape memory ``dout1[9]`` to ``g_shape_word[31].stored[9]``, +14.810 / +16.874 / +17.707 ns
     - ``scan_in[5]`` to ``bank_req_addr[3]`` SCD, +0.316 / +0.106 / +0.033 ns
   * - reduced, func, ss
     - ``scan_in[2]`` to ``u_bank[0]`` ``din0[20]`` SCD, -2.036 ns
     - ``smp_data[42]`` to ``u_bank[3]`` ``capture_address[2]``, +0.386 ns
   * - reduced, func, tt
     - the same path, +0.300 ns
     - ``u_bank[6]`` ``din0[30]`` to ``history1_data[30]``, +0.160 ns
   * - reduced, func, ff
     - the same path, +1.326 ns
     - the same path, +0.071 ns
   * - reduced, shift, ss / tt / ff
     - shape memory ``dout1[1]`` to ``g_shape_word[23].stored[1]``, +14.319 / +16.571 / +17.504 ns
     - as in func, +0.386 / +0.160 / +0.071 ns

Sign-off verdicts: the full outline passed 25 checks, among them drc,
lvs, routing, antenna, ir, power, gatesim, equiv, crossings, goals (the
die-area goal at 7,469,702 um2) and hold in both modes; slack, clocks and
electrical are open, and antenna and record failed only on rows of the
pending list that no longer applied. The reduced outline passed 26, among
them frozen (ports, pins and pin order against the full outline's final
database), drc, lvs, routing and goals (6,544,226 um2, 48.1%); slack,
clocks, electrical and antenna failed, since it had no pending rows yet.
runs/signoff.csv now holds both runs' figures.

Own checks
----------

Both outlines pass check_floorplan.py (the full outline at 42.2% against
40.8 to 42.7%), scan_shift.py through all eight chains and
reset_xcheck.py. compare_pins.py passes on the two final DEFs: 165 west,
107 north and 22 south pins on the same layer, shape and place, no east
pins, equal die heights and widths 646 sites (297.16 um) apart.
check_clocks.py fails on both: the full outline's ``clk`` registers spread
1.378 ns at ss and 0.428 ns at ff (limits 1.0 and 0.4), the reduced one's
0.977 and 0.322 ns, which pass, and in both most SRAM clock pins arrive up
to 0.3 ns before the earliest register of their bank.

Causes of what is open
----------------------

- The full outline's port registers ``bank_clear_addr[*]`` share a leaf
  whose branch buffer stands above row 3 at x = 438 um and reaches the
  central channel through two repeaters, 1.0 ns after the mean. The same
  leaf misses the functional ``scan_out[4]`` budget by 0.203 ns. Hanging
  the leaf higher in the tree took it from 7.17 to 6.65 ns, not further.
- Most of the slew and capacitance items, and the reduced outline's setup
  miss from ``scan_in[2]`` (a clkbuf_1 wire buffer driving 13 diodes), are
  nets that the antenna rounds loaded with diodes after the stage's own
  slew repair. The next pass repairs slew again after the antenna rounds
  and reroutes the nets that changes.
- The SRAM clock pins are balanced to the mean of the gated registers, not
  to the earliest register of their own bank.
- The clock-pin slew above 150 ps is on leaves of the reset synchronizers
  and others not yet traced.

Not run
-------

DRC density, and a flow change after the records above (every figure here
comes from the flow of commit 320bf01).
