Integration notes
=================

mpc is the multipath estimator of the receiver. It takes the correlator's
eight-lane sample bus and a slot index in every ``clk`` cycle, keeps an
edge histogram for each of 32 tracking channels, and once in every 1 ms
epoch sends one 64-bit fit record per enabled channel on a valid/ready
stream. Firmware configures it and loads its reference shapes over an
AXI4-Lite slave on ``aclk``. The block is flat in sky130hd, runs at 75 MHz
and holds nine 512x32 SRAM macros. What each port and register does is
given in the interface document, and how the block is built in the plan.

Figures that depend on a layout run are kept in tables with a Run column.
Pass 10, recorded in "Pass 10: every clock branch within 0.45 ns of the
mean" (both outlines, RTL of commit 0e76e58, clock stage and routes of
pass 8, repair passes of commit e04a25e), is the latest layout of the
block. Refresh those
tables when a later run is recorded.

Outlines
--------

The block comes in two outlines of the same height, and you place one of
them. The full outline is the one that has been routed and judged by
sign-off. The reduced outline gives up an east strip of one eighth of the
full core width, rounded down to whole 0.46 um sites (646 sites,
297.16 um). It is laid out again from the floorplan on, from the full
outline's frozen netlist, with every macro in the same place and every
west, north and south pin on the same layer, with the same shape and at
the same coordinates. Neither outline has a pin on its east edge.

.. list-table::
   :header-rows: 1

   * -
     - Full outline
     - Reduced outline
   * - core
     - 2,378.20 x 3,092.64 um
     - 2,081.04 x 3,092.64 um
   * - core to die edge
     - 10.12 um east and west, 10.88 um north and south
     - the same
   * - die
     - 2,398.44 x 3,114.40 um (7.470 mm2)
     - 2,101.28 x 3,114.40 um (6.544 mm2)
   * - utilization (cells, taps and macros over the core)
     - 42.3%, measured on the routed layout
     - 48.3%, derived from the same cells
   * - views
     - ``make views``, into ``build/mpc/views/``
     - ``make OUTLINE=narrow views``, into ``build/mpc_narrow/views/``

The sizes and their derivation are in the plan (Floorplan, Outline), and
the settings in flow/settings.tcl (Outline). The die's south-west corner is
the origin of every coordinate on this page, and the core starts at
(10.12, 10.88) um in both outlines.

Each outline has its own placement, clock trees and routing, so its timing
models, parasitics, clock arrivals and power are its own. Use the views of
the outline that you place. Both outlines name the cell ``mpc``, so never
load the views of both in one session. Sign-off of the reduced outline
holds its ports, pins and pin order to the full outline's final database,
and scripts/compare_pins.py compares the two final DEFs pin by pin.

Pins
----

The west edge carries the result stream and the sample bus on met3, the
north edge the AXI4-Lite slave and ``irq`` on met2, and the south edge the
clocks, resets and scan ports on met2. All north and south pins lie west of
7/12 of the full core width, so they are inside both outlines. In the
tables below, order 1 is the northmost pin of the west edge and the
westmost pin of the north and south edges.

.. list-table:: West edge, north to south
   :header-rows: 1

   * - Order
     - Port
     - Direction
     - Layer
   * - 1
     - ``res_ready``
     - in
     - met3
   * - 2
     - ``res_valid``
     - out
     - met3
   * - 3 to 66
     - ``res_data[63]`` down to ``res_data[0]``
     - out
     - met3
   * - 67
     - ``smp_valid``
     - in
     - met3
   * - 68, 69
     - ``smp_slot[1]``, ``smp_slot[0]``
     - in
     - met3
   * - 70 to 165
     - sample bus pin i (0 to 95) is ``smp_data[12*(i%8) + i/8]``
     - in
     - met3

The sample bus is in the correlator's order, bit-major with the lanes
interleaved. It starts with bit 0 of lanes 0 to 7 (``smp_data[0]``,
``[12]``, ``[24]`` up to ``[84]``), then bit 1 of each lane
(``smp_data[1]``, ``[13]`` and so on), and ends with ``smp_data[95]``.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Order
     - Port
     - Direction
     - Layer
   * - 1 to 12
     - ``s_axi_awaddr[0]`` to ``s_axi_awaddr[11]``
     - in
     - met2
   * - 13
     - ``s_axi_awvalid``
     - in
     - met2
   * - 14
     - ``s_axi_awready``
     - out
     - met2
   * - 15 to 46
     - ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``
     - in
     - met2
   * - 47 to 50
     - ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``
     - in
     - met2
   * - 51
     - ``s_axi_wvalid``
     - in
     - met2
   * - 52
     - ``s_axi_wready``
     - out
     - met2
   * - 53, 54
     - ``s_axi_bresp[0]``, ``s_axi_bresp[1]``
     - out
     - met2
   * - 55
     - ``s_axi_bvalid``
     - out
     - met2
   * - 56
     - ``s_axi_bready``
     - in
     - met2
   * - 57 to 68
     - ``s_axi_araddr[0]`` to ``s_axi_araddr[11]``
     - in
     - met2
   * - 69
     - ``s_axi_arvalid``
     - in
     - met2
   * - 70
     - ``s_axi_arready``
     - out
     - met2
   * - 71 to 102
     - ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``
     - out
     - met2
   * - 103, 104
     - ``s_axi_rresp[0]``, ``s_axi_rresp[1]``
     - out
     - met2
   * - 105
     - ``s_axi_rvalid``
     - out
     - met2
   * - 106
     - ``s_axi_rready``
     - in
     - met2
   * - 107
     - ``irq``
     - out
     - met2

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Order
     - Port
     - Direction
     - Layer
   * - 1
     - ``clk``
     - in
     - met2
   * - 2
     - ``aclk``
     - in
     - met2
   * - 3
     - ``rst_n``
     - in
     - met2
   * - 4
     - ``aresetn``
     - in
     - met2
   * - 5
     - ``scan_en``
     - in
     - met2
   * - 6
     - ``test_mode``
     - in
     - met2
   * - 7 to 14
     - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - met2
   * - 15 to 22
     - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - met2

Each pin is a rectangle 1.0 um deep from the die edge and as wide as the
minimum width of its layer. The floorplan script (flow/floorplan.tcl, with
flow/settings.tcl, Pins) places the pins of a group at a fixed pitch from a
first pin, which it puts on the layer's track grid. The result stream
starts 20.4 um below the core's top edge, on the met3 grid of 0.34 um plus
a multiple of 0.68 um. The sample group starts 40.8 um below the last
result pin, on the same grid. The north pins start at x = 255.30 um, moved
to the met2 grid of 0.23 um plus a multiple of 0.46 um. The south pins are
centred on the central channel between the two bank columns, on the same
met2 grid.

This gives the pin centres below, the same in both outlines. The k-th pin
of a group lies k - 1 pitches from the group's first pin.

.. list-table::
   :header-rows: 1

   * - Group
     - First pin, centre
     - Pitch
     - Last pin, centre
   * - west 1 to 66
     - ``res_ready``, y = 3,083.46 um
     - 6.80 um southward
     - ``res_data[0]``, y = 2,641.46 um
   * - west 67 to 165
     - ``smp_valid``, y = 2,600.66 um
     - 25.84 um southward
     - ``smp_data[95]``, y = 68.34 um
   * - north 1 to 107
     - ``s_axi_awaddr[0]``, x = 255.53 um
     - 9.20 um eastward
     - ``irq``, x = 1,230.73 um
   * - south 1 to 22
     - ``clk``, x = 956.11 um
     - 9.20 um eastward
     - ``scan_out[7]``, x = 1,149.31 um

The LEF abstract (``mpc.lef`` among the views) gives the exact rectangle of
every pin, in the same coordinates. Read the pins from there when you place
the block, and use this table to plan the routes to it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock edge at the pin. The SDCs set each delay with
``at_mean_arrival``, which names as reference the register clock pin whose
arrival is nearest its clock's mean at every corner. That register is
picked when the SDC is read, so read the SDC after the parasitics: read
before them, it picked a register whose arrival at ff was 0.17 ns from the
one that the extracted wires give. An input delay is the
time after that arrival at which the input settles at the pin. An output
delay is the time that the chip needs after the pin, ahead of the next such
arrival. The minimum delays are all 0.0 ns, so an input must stay stable
until that arrival, and an output holds only until it.

.. list-table:: Port budgets (constraints/mpc_func.sdc, constraints/mpc_shift.sdc)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay max / min
     - Output delay max / min
     - Modes
   * - sample bus
     - ``smp_valid``, ``smp_slot``, ``smp_data``
     - ``clk``
     - 5.3 / 0.0 ns
     -
     - func, shift
   * - result stream
     - ``res_ready`` in, ``res_valid`` and ``res_data`` out
     - ``clk``
     - 6.0 / 0.0 ns
     - 6.0 / 0.0 ns
     - func, shift
   * - AXI4-Lite and interrupt
     - ``s_axi_*``, ``irq``
     - ``aclk``
     - 13.3 / 0.0 ns
     - 13.3 / 0.0 ns
     - func, shift
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 10.0 / 0.0 ns
     - 10.0 / 0.0 ns
     - shift, func
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 10.0 / 0.0 ns
     - 10.0 / 0.0 ns
     - shift, func
   * - resets
     - ``rst_n``, ``aresetn``
     - ``clk``, ``aclk``
     - asynchronous, see Resets
     -
     - func

The functional ports keep their budgets in shift mode, and the scan ports
keep theirs in functional mode, only so that every port is constrained in
both SDCs. The budgets that matter are the functional ones for the
functional ports and the shift ones for the scan ports. ``scan_en`` and
``test_mode`` are constants in each mode and have no budget.

The block was closed with a 0.4 ns setup and 0.05 ns hold uncertainty on
both clocks, 5% on-chip variation on cells and wires, a
sky130_fd_sc_hd__buf_4 driving every input, 10 fF on every port, and a
1.0 ns slew limit on every pin.

The mean arrivals move with each layout and differ between the outlines.
The latest are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Full outline
     - Reduced outline
     - Run
   * - mean ``clk`` arrival at the registers, ss (sign-off)
     - 5.565 ns
     - 5.693 ns
     - Pass 10
   * - mean ``aclk`` arrival at the registers, ss (sign-off)
     - 5.458 ns
     - 5.588 ns
     - Pass 10
   * - mean ``clk`` arrival at the registers, ff (sign-off)
     - 2.071 ns
     - 2.116 ns
     - Pass 10
   * - ``clk`` register arrivals, ss (flow's final report)
     - 5.190 to 6.168 ns
     - 5.238 to 6.568 ns
     - Pass 10
   * - ``clk`` register arrivals, ff (flow's final report)
     - 1.933 to 2.294 ns
     - 1.947 to 2.415 ns
     - Pass 10

Because the budgets count from an arrival some 6 ns after the pin at ss,
the chip registers that drive and take these ports should be clocked at
about the same arrival. Otherwise you must move the difference into the
budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Domain
   * - ``clk``
     - 13.333 ns (75 MHz)
     - 40 ns
     - banks, fit engine, scheduler, register file, result stream, scan chains 0 to 6
   * - ``aclk``
     - 26.666 ns (37.5 MHz)
     - 40 ns
     - AXI4-Lite slave, ``irq``, scan chain 7

``aclk`` must be ``clk`` divided by two from the same source, in phase, so
that every rising edge of ``aclk`` falls on a rising edge of ``clk``. The
block has no synchronizer between the two domains. A request crosses from
the AXI slave to the register file as a level that is held until it is
acknowledged, and every path between the domains is timed as synchronous,
at one ``clk`` period. In shift mode both clocks run at 25 MHz, in phase.

Inside the block, the ``aclk`` tree is delayed at its pin until its mean
arrival is within 300 ps of the mean ``clk`` arrival at ss (the plan,
Clocks, resets and modes). The SDCs define both clocks at their pins with
no source latency, so the crossings were timed with the two pins switching
together. Bring ``clk`` and ``aclk`` to the block with matched delay, and
count any skew between the two pins against the crossing paths.

Resets
------

Both resets are asynchronous and active low. Each acts through a two-stage
synchronizer on ``aclk``, and both its assertion and its release take
effect at the second rising edge of ``aclk`` after the pin changes, which
is also a ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 4 ``aclk`` periods (8 ``clk`` periods)
     - core registers and pipelines, then the histograms by a clear after
       release
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` periods (8 ``clk`` periods)
     - AXI slave state and ``irq``

If the core reset is released at ``clk`` edge R, the block clears its
histograms for 512 cycles and takes its first sample at edge R + 518, from
which ``STATUS.RUNNING`` reads 1. Registers and the shape memory can be
accessed during the clear, and the shape memory keeps its contents through
a core reset. While the core reset acts, ``res_valid`` and the AXI ready
outputs are 0. After ``aresetn`` is released, the first transfer can be
presented at the next ``aclk`` edge and is accepted within 4 ``aclk``
edges of it (the interface document, Resets).

You need not time either reset pin to a clock. The functional SDC bounds
the path from each reset pin to its synchronizer's first stage to 10.0 ns
inside the block, and checks no hold on it. In shift mode both resets must
be held high.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``aresetn``
     - Clocks
     - SDC
   * - ``func``
     - 0
     - 0
     - in use
     - ``clk`` 75 MHz, ``aclk`` 37.5 MHz
     - mpc_func.sdc
   * - ``shift``
     - 1
     - 1
     - held at 1
     - both 25 MHz, in phase
     - mpc_shift.sdc

Every flop is a scan flop. The flops are stitched after placement into
eight chains from ``scan_in[k]`` to ``scan_out[k]``, each holding one
clock domain. In test mode the reset synchronizers are bypassed and the
SRAM macros are deselected, so scan does not reach the macro contents.
``scan_en`` drives the SCE input of every clock gate, which opens the gates
during shift. A clock gate whose registers lie on two sides of an SRAM is
cloned at the clock stage, one gate per side on the same enable, test
enable and clock, so the layout holds a few more gate cells than the RTL
(223 for 217 in the full outline of pass 12). A clone is named after its
gate and side, for example ``u_bank[3].u_pipe.u_read_gate.u_cell_south``.

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``rst_n`` and
``aresetn`` high, run both clocks at 25 MHz in phase, and shift all eight
chains together for at least as many cycles as the longest chain.
scripts/scan_shift.py does this in simulation on a netlist. It traces every
chain before it simulates and prints a line
``scan_shift: PASS chain k: N flops, scan_in[k] to scan_out[k]`` for each,
so you can read the lengths from the netlist that you receive with
``python3 scripts/scan_shift.py build/mpc/views/mpc.v``.

Each chain starts and ends on the free flops of its domain nearest its
pins. The rest of the domain is cut by x into one stripe for each chain,
chains 0 to 6 west to east in the order of their pins, and each stripe is
walked north up its west half and back south down its east half. No flop is
placed south of banks 0 and 4, so the chain ends stand in the central
channel above them, 620 to 820 um from the pins. The runs between the ends
and a stripe are links from flop to flop, which have a whole clock period,
and the port paths keep to the south of the die. A reset synchronizer's
second stage always follows its first, and no chain ends on a first stage.

The scan stage (flow/scan.tcl) stitched the full outline's chains as shown
below, with each distance taken from the cell centre to the pin. The
reduced outline's chains have the same lengths, and their ends are bank 4
flops too.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop, from ``scan_in[k]``
     - Last flop, to ``scan_out[k]``
   * - 0
     - ``clk``
     - 1,061
     - ``u_bank[4].u_pipe.queue_valid[1]$_DFF_PN0_``, 734 um
     - ``u_bank[4].u_pipe.capture_update$_DFF_PN0_``, 665 um
   * - 1
     - ``clk``
     - 1,061
     - ``u_bank[4].u_pipe.queue_valid[0]$_DFF_PN0_``, 736 um
     - ``u_bank[4].u_pipe.queue_valid[2]$_DFF_PN0_``, 664 um
   * - 2
     - ``clk``
     - 1,062
     - ``u_bank[4].u_pipe.capture_address[5]$_DFF_P_``, 730 um
     - ``u_bank[4].u_pipe.queue_write[1]$_DFFE_PN0P_``, 657 um
   * - 3
     - ``clk``
     - 1,061
     - ``u_bank[4].u_pipe.queue_write[0]$_DFFE_PN0P_``, 722 um
     - ``u_bank[4].u_pipe.queue_read[1]$_DFFE_PN0P_``, 654 um
   * - 4
     - ``clk``
     - 1,062
     - ``u_bank[4].u_pipe.load_valid$_DFF_PN0_``, 718 um
     - ``u_bank[4].u_pipe.queue_read[0]$_DFFE_PN0P_``, 645 um
   * - 5
     - ``clk``
     - 1,061
     - ``u_bank[4].u_pipe.queue_valid[3]$_DFF_PN0_``, 712 um
     - ``u_bank[4].u_pipe.macro_op[1]$_DFF_PN0_``, 646 um
   * - 6
     - ``clk``
     - 1,062
     - ``u_bank[4].u_pipe.g_queue_entry[1].stored_addr[5]$_DFF_P_``, 712 um
     - ``u_bank[4].u_pipe.transport_read_n$_DFF_PN1_``, 640 um
   * - 7
     - ``aclk``
     - 151
     - ``u_axi_reset.stage1_n$_DFF_P_``, 717 um
     - ``u_core_reset.stage2_n$_DFF_P_``, 805 um

scan_shift.py passed on the final netlists of both outlines of pass 10,
whose chains had the same lengths but ends up to 3.5 mm from their pins,
and on netlists written from both outlines' scan databases with the
stitching above.

Supplies
--------

The supply pins are the met5 straps of the block's grid, ``VDD`` (power)
and ``VSS`` (ground). They run east-west over the whole core width, 1.60 um
wide, with one ``VDD`` and one ``VSS`` strap in every 27.20 um of height,
the first 13.60 um above the core's south edge (flow/settings.tcl, Power
grid). The chip's met5 straps land on them. Under them the block has met1
rails and met4 straps, and the SRAM supply rings join the grid from met4
and met5. The reduced outline has the same straps as the full outline up to
its own east edge, because the straps are laid out from the core's
south-west corner. The LEF abstract gives the rectangle of every strap.

Power and IR drop
-----------------

The static drop limit is 3% of 1.8 V (54 mV) per rail at the typical
corner, for all levels together (the plan, Power grid). The block's own
drop is measured from its met5 pins, with the supply held ideal there, so
the chip's grid down to those pins can take the rest of the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power, functional mode, bench workload, typical corner
     - 138.9 mW (full), 139.9 mW (reduced)
     - Pass 10
   * - static IR drop, supplies ideal at the met5 pins
     - 0.05%, 0.91 mV (full), 0.05%, 0.91 mV (reduced)
     - Pass 10

The power is sign-off's, from the bench's workload run
(``test=workload``) on the final netlist with extracted parasitics.
Sign-off adds an estimate of 6 mW for each of the nine macros to their
Liberty power (the plan, Power grid). At 1.8 V, 140 mW is about 78 mA per
rail.

Hand-off views
--------------

``make views`` builds the views of the full outline into
``build/mpc/views/``, and ``make OUTLINE=narrow views`` those of the
reduced outline into ``build/mpc_narrow/views/``. Either runs the flow to
the final layout first where it is out of date, and ends with
scripts/check_views.py.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``mpc.gds``
     - layout, with the standard-cell and SRAM layouts merged in
   * - ``mpc.lef``
     - abstract (``CLASS BLOCK``): signal pins on the die edges,
       obstructions on met1 to met4 over the block, ``VDD`` and ``VSS``
       pins on met5
   * - ``mpc.v``
     - final netlist
   * - ``mpc_ss_100C_1v60.lib``, ``mpc_tt_025C_1v80.lib``,
       ``mpc_ff_n40C_1v95.lib``
     - timing models, library ``mpc_<corner>``, cell ``mpc``
   * - ``mpc_ss_100C_1v60.spef``, ``mpc_tt_025C_1v80.spef``,
       ``mpc_ff_n40C_1v95.spef``
     - parasitics of the final routing at each corner
   * - ``mpc_func.sdc``, ``mpc_shift.sdc``
     - constraints of each mode, as in constraints/

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Extraction deck
   * - ss_100C_1v60
     - sky130_fd_sc_hd__ss_100C_1v60
     - typical (TT, 1.8 V, 25 C), derated by 10%
     - max
   * - tt_025C_1v80
     - sky130_fd_sc_hd__tt_025C_1v80
     - typical, derated by 10%
     - nom
   * - ff_n40C_1v95
     - sky130_fd_sc_hd__ff_n40C_1v95
     - typical, derated by 10%
     - min

The extraction decks are the PDK's OpenRCX rules, with the sky130 via
resistances set for each cut.

Each timing model is written in a session that loads its own corner's
libraries only. With several corners loaded, the model writer gives every
model the slow corner's clock-to-output, which would hide hold misses at
the chip. The models are written from the functional SDC on the built
clock trees, without its ``set_driving_cell`` line, because your own
drivers are timed into the ports at the chip and a driving cell in the
block's constraints would count that delay twice. The models therefore
hold functional-mode timing only, and their arcs count from the clock pins
with the block's trees included.

The abstract keeps obstructions on met1 to met4 only, and leaves met5 open
for the chip's straps. check_views.py checks that every view is there and
not empty, that the supply pins lie on met5 alone and the obstructions on
met1 to met4, that every signal pin is on a die edge, that each model
parses in OpenSTA with the abstract's pins, and that ``res_data[0]``
leaves ``clk`` faster at ff than at ss at every load.

The two SDCs source sign-off's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, and turn on propagated clocks only where
``::clock_tree_built`` is 1. To time the block's netlist with its SPEF, set
that variable before ``read_sdc``, as flow/views.tcl does. Without it the clocks are ideal and the budgets
count from the clock pins. For the SRAMs in such a run, use the flow's copy
of their Liberty in ``build/mpc/lib/``, which leaves out the macro's own
0.04 ns slew limit on ``addr0``, ``addr1`` and ``wmask0`` that no cell
meets. The SDC's 1.0 ns limit holds those pins instead.

Estimates
---------

The SRAM macro has a typical Liberty view only. It is read at every
corner, and the SDCs derate its cells by 10% on top of the 5% on-chip
variation. These figures rest on it and are therefore estimates:

- every timing arc of the models whose path passes through a macro pin,
  and every such path when you time the netlist with its SPEF
- the block's own setup and hold figures on paths that touch the macros
- the power, which takes the macros' typical Liberty power and the 6 mW
  estimate added for each

The views session lists the ports whose paths reach an SRAM in
``views/run/views_<corner>.log``, in the line that begins
``views: <corner>, ports timed through an SRAM``. Check it for the corner
that you time.

Sign-off status
---------------

Release 1.3 is built by one ``make signoff`` from a clean checkout (run
record "Clean-checkout sign-off 1"), which rebuilt the pass-10 databases
of both outlines byte for byte. Both outlines pass the sign-off command
and its release bars (SIGNOFF PASS), and compare_pins.py passes. Every
own check passes on the full outline. On the reduced outline every own
check passes but the ``clk`` register spread, so the block as a whole is
not signed off. The table gives the main figures of these databases, the
ones of the hand-off views. No later release has been made: the
clean-checkout run meant for release 1.4 (run record "Clean-checkout
sign-off 2") failed sign-off on the full outline, and its flow change was
taken back. A later one (run record "Clean-checkout sign-off 3") passed
the sign-off command on the full outline but failed its clock spread
check, and the flow has changed again since (run record "Trial 11"), so
these views stay the ones to use.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - setup WNS, func, ss / tt / ff
     - full +0.160 / +1.485 / +1.991 ns, reduced +0.048 / +1.295 / +1.839 ns
     - Pass 10
   * - hold WNS, ss / tt / ff, both modes
     - full +0.313 / +0.171 / +0.087 ns, reduced +0.332 / +0.163 / +0.096 ns
     - Pass 10
   * - port registers from the mean clock arrival at ss (limits 0.5 and 0.8 ns)
     - full ``clk`` 0.366 ns, ``aclk`` 0.315 ns; reduced ``clk`` 0.386 ns, ``aclk`` 0.309 ns
     - Pass 10
   * - clock-pin slew at tt (limit 150 ps)
     - full 122 ps, reduced 133 ps
     - Pass 10
   * - pins over the 1.0 ns slew limit at ss
     - none in the full outline (worst 0.776 ns), reduced none (worst 0.820 ns)
     - Pass 10
   * - nets over the antenna rule
     - 0 in the full outline, reduced 0
     - Pass 10
   * - ``clk`` register spread (scripts/check_clocks.py, limits 1.0 ns at ss
       and 0.4 ns at ff)
     - full 0.978 and 0.361 ns; reduced 1.330 and 0.468 ns (missed, on the pending list)
     - Pass 10

What was not run
----------------

- No chip-level timing was run with these views, and the block has not been
  timed flat inside a chip.
- The views of both pass-10 outlines were built and read back in the run
  record "Views 6: hand-off views of both pass-10 outlines"; nothing more was
  done with them.
- Density DRC was not checked, and LVS treats the SRAMs as black boxes.
- Only static IR drop was analysed, with the supply ideal at the met5 pins.
  No chip grid and no dynamic drop were analysed.
- Only the two modes are constrained. No SDC covers a capture cycle with
  ``test_mode`` at 1 and ``scan_en`` at 0.
