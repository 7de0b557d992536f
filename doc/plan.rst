mpc plan
========

mpc is the multipath estimator of a geodetic GNSS receiver. It builds an
edge histogram for each of 32 tracking channels from the correlator's
sample bus, and once in every 1 ms epoch it fits each channel's histogram
with a direct and a reflected copy of a reference edge shape. The fitted
reflection delay and the two amplitudes leave the block as one 64-bit
record per channel. The block is built flat in sky130hd around nine
512x32 SRAM macros, at 75 MHz, in a full outline and in a reduced outline
from the same frozen netlist.

The ports, registers, record format and fit arithmetic are specified in
the interface document (doc/interface.rst). This page gives the structure
that produces them, the clocking and reset scheme, the floorplan, and the
sizes and margins behind each choice.

Data flow
---------

The correlator drives eight 12-bit lanes, a valid bit and a 2-bit slot
index in every cycle. Lane k feeds bank k, and channel ``4k + slot`` is
served by bank k. A bank word is addressed as ``{slot, half, bin}``, so one
512-word macro holds both halves of the four channels of its lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - bank pipeline (8)
     - ``mpc_bank``
     - ``clk``
     - capture, read-modify-write of one bin per cycle, fit loads and clears
   * - scheduler
     - ``mpc_scheduler``
     - ``clk``
     - post-reset clear, epoch counter, half toggle, channel order
   * - fit engine
     - ``mpc_fit_engine`` and its units
     - ``clk``
     - loads, correlations, solve, best delay, record
   * - result stream
     - ``mpc_result``
     - ``clk``
     - record register with valid/ready
   * - register file
     - ``mpc_regfile``
     - ``clk``
     - registers, events, shape memory access
   * - shape port
     - ``mpc_shape_port``
     - ``clk``
     - shape memory and its port arbitration
   * - AXI slave
     - ``mpc_axi_slave``
     - ``aclk``
     - AXI4-Lite protocol and the request to the core
   * - wrappers
     - ``mpc_sram``, ``mpc_clock_gate``, ``mpc_reset_sync``
     -
     - SRAM macro, clock gate cell, reset synchronizer

Bank update pipeline
--------------------

Every lane is accepted in every cycle, so the block sustains eight bin
updates per cycle whatever the edge density. Each stage is one register
stage on ``clk``. Edges count from the capture edge E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Placed at
     - Action
   * - E0
     - capture
     - west edge, beside the pins
     - register the lane, valid and slot, compare with the four entries ahead
   * - E1
     - transport
     - bank k, read-address side
     - form the address and increment, bind the half, drive port 1
   * - E2
     - (macro)
     -
     - port 1 registers the address, data appears after the falling edge
   * - E3
     - read data
     - bank k, read-data edge
     - register the macro's read data
   * - E4
     - add
     - bank k, read-data edge
     - forwarding select and saturating 32-bit add into the sum register
   * - E5
     - write
     - bank k, write-port edge
     - register address, data and enable for port 0
   * - E6
     - (macro)
     -
     - port 0 registers the write, the array is written after the falling edge

Capture to write is six cycles, the most that the requirements allow.

Forwarding
~~~~~~~~~~

A read registered at edge E is stale if an earlier update of the same word
is written at E or later. An update captured at t reads at t+2, and an
update captured at t-j writes at t-j+6, so the four updates captured at
t-1 to t-4 can be stale. When the update reaches its add stage these four
sums are held in the sum register (t-1), the write register (t-2) and two
history registers (t-3, t-4), each with its address. The newest matching
entry wins.

The address compare is made at the capture stage, where the four entries
ahead are in the transport, macro, read-data and sum stages, and the match
bits travel down the pipeline with the update. The pipeline never stalls,
so an entry keeps its distance to the entries around it and the match bits
stay valid. The add cycle holds only the five-way select and the saturating
add. The add is a Kogge-Stone adder, because a ripple carry over 32 bits
takes about 38 ns at the slow corner against a 13.333 ns period.

An update whose read data is replaced by a forwarded sum does not read the
macro. Port 1 stays deselected for it, so the macro never reads a word on
the edge at which port 0 writes it. Without this, every pair of updates to
one word four cycles apart would use the macro's undefined read-during-write
case.

Operation codes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Port 1
     - Port 0
     - Use
   * - none
     - idle
     - idle
     - bubble
   * - update
     - read, unless forwarded
     - write the new sum
     - a lane with a rising or falling edge
   * - load
     - read
     - write zero
     - the fit engine reads a frozen word and clears it
   * - clear
     - idle
     - write zero
     - post-reset clear, and the frozen half of a disabled channel

A load or clear enters the transport stage in a cycle whose captured entry
carries no update, in place of the bubble. A load's data leaves the
read-data register towards the fit engine, and its own write slot writes
zero to the word four cycles later. A frozen word is therefore cleared
exactly when the fit engine has read it, and the clear never needs a port
slot of its own. Loads address only the frozen half and updates only the
accumulating half, so the two never meet on one word.

Requests reach a bank through a four-entry queue beside its transport
stage. The scheduler writes the queue from registers and holds four
credits for the active bank, and the bank returns a registered pulse for
each request that it takes. A request and its answer therefore each have a
whole cycle to cross the 2 to 3 mm between the north band and the bank
rows. Four entries are needed because a credit comes back four edges after
the request that used it is taken, and with fewer the queue misses free
slots under heavy traffic. The post-reset clear does not use the queue. It
is broadcast to all banks and enters the transport stage directly.

Reset clear
~~~~~~~~~~~

After the core reset is released, the scheduler issues a clear of words 0
to 511 to all eight banks, one per cycle, from the first edge after the
release. The last clear is written six edges after it is issued, and the
sample bus is taken from the next edge. With the release at edge R, clears
are issued at edges R+1 to R+512, the last is written at edge R+517, and
the first sample is taken at edge R+518. The epoch counter starts at that
edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
   * - ``u_bank[0..7].u_pipe.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - update writes, clears
     - update reads, fit loads
   * - ``u_shape_port.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - AXI reads and writes, fit reads of the inverse entries
     - fit reads of the shape samples

All nine macros are instantiated through ``mpc_sram``, which also
deselects both ports in test mode. The macro registers its inputs at the
rising edge and gives read data after the falling edge, so every read is
registered at the next rising edge.

The shape memory is owned by the fit engine from the start of a channel's
fit to the channel's last solve read, and by AXI otherwise. An AXI access
is granted in any cycle in which the fit engine does not own it, which
includes the wait to emit a record, and the scheduler starts no channel
while an access waits. An access waits, for this rule, from when the slave
passes it to the core, after the response of the access before it has been
accepted and the acknowledge is low. An access therefore waits at most one
channel's fit, and AXI and the fit engine never meet on one word.

Fit engine and scheduler
------------------------

Epochs
~~~~~~

The scheduler counts ``EPOCH_CYCLES`` (reset value 75,000, which is 1 ms).
At the boundary it toggles the half bit, waits seven cycles for the updates
of the old half to be written (capture to write is six), then visits
channels 0 to 31. It reads a channel's enable bit, shape select and lock
bit at one edge, as they stand after the edge before it. With the toggle at
edge T, the hold of 4 loaded at the toggle runs out at edge T + 4, and
channel 0's are read at edge T + 5. A channel ends at the edge after its
record is transferred or, when it gives no record, at the edge after its
last credit comes back, which is the edge after its bank takes its last
clear. The next channel's are read at the edge after that: the second edge
after the previous channel's record is transferred, or the third edge after
the previous channel's last clear is taken. While a shape-memory access
waits, and at the edge at which a write that sets a ``SHAPE_LOCK`` bit is
carried out, the read moves to the first later edge free of both. If a
boundary comes during a refit (the interface document, Histogram halves and
epochs, gives the edges), the toggle waits, ``OVERRUN_COUNT`` increments,
and the epoch restarts at the toggle.

One channel
~~~~~~~~~~~

For one channel the engine first reads the shape's 32 sample words from
shape memory port 1 into a 64x16 register array, and at the same time
issues the 64 loads of the frozen half to the channel's bank. The sums
arrive in bin order into a 64x32 register array, and the direct correlation
c0, the sum H of the magnitudes and the saturation flag are formed on the
way in. At the end of the load the shift s is fixed from H and the shape's
largest sample R. It bounds every correlation of every delay, so it is
known before the first solve.

For each delay d of 1 to 16 bins the engine forms c1(d) over the 64 - d
bins where the delayed shape is defined, with ``FIT_BINS`` products per
cycle. The h array has ``FIT_BINS`` read ports, addressed by a bin counter
that restarts at d for each delay, and the r array likewise from 0. Each
read is made in two levels, a quarter of the array and then the word, with
a register between. Each 32 by 16 product is formed as two narrower
products (by the signed high byte and the unsigned low byte of r), which
enter the carry-save accumulator without being added. A delay tag steers
the products to their accumulator, so the pipeline never drains between
delays. A solve unit works on the previous delay meanwhile. It reads the
three inverse entries of the delay from shape memory port 0 and forms a, b
and the energy in twelve steps on one multiplier, which splits each 24x24
product into three 24x8 products joined in the next stage, and it keeps
the best delay.

``FIT_BINS`` is 1. The first synthesis gave 34,153 cells at 1, 45,408 at 2
and 53,899 at 3, and 1 comes nearest the planned 38,000 (runs/).

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``FIT_BINS``
     - Load
     - Products
     - Drain, solve, emit
     - Channel
     - Limit
   * - 1
     - 136
     - 888
     - 40
     - 1,064
     - 1,200
   * - 2
     - 136
     - 448
     - 40
     - 624
     - 700
   * - 3
     - 136
     - 301
     - 40
     - 477
     - 500

The load takes at most 128 cycles, because an edge comes on at most every
other sample of a lane and so a load slot comes at least every other cycle,
plus 8 cycles of load latency. The product column is the sum over d of
ceil((64 - d) / ``FIT_BINS``). A full refit of 32 channels at
``FIT_BINS`` = 1 takes 34,048 cycles, under half of the 75,000-cycle epoch.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Width
   * - h[n]
     - 2^31
     - 32
   * - r[m]
     - 2^15
     - 16
   * - c0, c1(d)
     - 64 x 2^31 x 2^15 = 2^52
     - 56 kept
   * - H
     - 64 x 2^31 = 2^37
     - 38
   * - s
     - 38 + 16 - 23 = 31
     - 5
   * - x0, x1, p, q, t, a, b
     -
     - 24
   * - a_full, b_full, E
     - 2 x 2^46
     - 49

The engine holds one finished record and waits for the result stream only
between channels. Every load that it has issued is received, because the
bank writes zero to a loaded word four cycles after the load whatever the
engine does next.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period func
     - Period shift
     - Domain
   * - ``clk``
     - ``clk``
     - 13.333 ns
     - 40 ns
     - banks, fit engine, scheduler, registers, result stream
   * - ``aclk``
     - ``aclk``
     - 26.666 ns
     - 40 ns
     - AXI4-Lite slave, ``irq``

The two clocks come from one source, and every rising edge of ``aclk``
coincides with a rising edge of ``clk``. Paths between them are timed as
synchronous, at one ``clk`` period, with no synchronizer. A request crosses
from the AXI slave to the register file as a level that the slave holds
until the register file acknowledges, and the acknowledge is held until the
request falls. The ``aclk`` tree is balanced to the mean ``clk`` insertion
delay within 300 ps.

Each reset has one two-stage synchronizer on ``aclk``: the first stage
samples the reset pin and the second samples the first. Its output both
asserts and releases at an ``aclk`` edge, which is also a ``clk`` edge, and
it resets every flop of its domain that has a reset. Every change of a
reset flop is therefore timed, and no flop that crosses to the other domain
or drives a macro select can see logic that was reset at another moment.
The core reset is taken from ``aclk`` rather than ``clk`` so that it acts
only at edges where the AXI slave can see it: the slave's ready outputs are
gated by it, and no transfer is accepted after the edge at which the core
enters reset. Data flops without a reset hold values that nothing uses
until their valid bit is set.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 4 ``aclk`` periods
     - core registers, pipelines, histograms (by the following clear)
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` periods
     - AXI slave state and ``irq``

The minimum covers two edges for the synchronizer to assert, and then at
least two further ``aclk`` edges (four ``clk`` edges) in reset, which clears
the slave's channel state and lets the core see the request fall. A core
access already granted when the request falls completes in at most three
``clk`` cycles, inside that time, and raises no acknowledge. The slave
raises no new request until the acknowledge is low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 75 MHz, ``aclk`` 37.5 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz, in phase

Every flop is a scan flop. There are eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, and each holds one clock domain only. Chain 7 holds the
``aclk`` domain. In test mode the reset synchronizers are bypassed and the
macros are deselected. Clock gates are sky130_fd_sc_hd__sdlclkp cells
behind ``mpc_clock_gate``, with the scan enable on SCE. They gate the bank
stages by their valid bits, the fit engine while it is idle, and the
register file by its write enables.

Clock trees
~~~~~~~~~~~

Both clock pins are on the south edge, under the central channel, while
the fit engine's registers fill the north band about 3 mm away. Each tree
therefore starts with a trunk of clkbuf_8 repeaters on met3 and met4, at
most 400 um apart, which take about 0.2 ns a stage at tt and 0.34 ns at
ss. A tree balanced by its structure brings every register the same wire
length from the pin, about 1.55 mm up to the middle of the die and then
up to 2.75 mm out to a corner, so some 11 repeater stages, 3.7 ns at ss.
Below the trunk come the branch buffers, a clock gate where there is one,
the gated tree and the leaf buffer, about six levels of 0.3 ns. The mean
``clk`` insertion that the tree should reach is therefore about 5.5 ns at
ss_100C_1v60. The fast corner is 2.6 times faster for these cells
(measured on the routed tree of the first passes), so about 2.1 ns at
ff_n40C_1v95.

The spread comes from the levels that differ between branches. A gated
register sees the gate and one or two more buffer levels than a free one,
0.4 to 0.8 ns at ss, so the free branches and the SRAM clock pins are
delayed by one delay cell (0.36 to 0.8 ns at ss), chosen to within 0.15
ns. With 0.3 ns of leaf-level spread inside a gated tree, the registers of
``clk`` should lie within 1.0 ns at ss and, scaled by the corner ratio,
0.4 ns at ff. ``aclk`` has some 150 registers near the north edge and
no gates, so its tree is shorter. It is delayed at its pin until its mean
insertion is within 0.3 ns of the ``clk`` mean at ss. Each SRAM clock pin
hangs on the branch of its own bank's gates and must not arrive before the
earliest register of its bank, so that a bank's read address is never
taken by the macro ahead of the register that sends it.

Every net of a tree, gated or not, is a buffered tree whose leaves meet the
150 ps clock-pin slew limit at tt: a gate that drives registers directly
is sized to sdlclkp_4, and every delay cell that serves more than one
register pin drives them through a clkbuf_8 of its own. Tree nets are
routed on met3 and met4. The global router does not keep that layer range
where the two layers are full, so the flow reports, after each global
route, every tree net that runs on met1 or met2 and how far.
scripts/check_clocks.py holds the final layout to the spread and balance
figures above, and to these insertion limits at the two corners.

The global router holds the clock layers only for a tree net that clocks
no register, clock gate or macro directly; a leaf net, one that does, is
routed like a signal, on met1 and met2 as well. Up to pass 7 the tree
builder left leaves that reached 450 to 650 um, such as the bank read
clocks out to the fit engine's load registers and ``aclk`` out to the reset
synchronizers, and those leaves set the worst clock-pin slews (0.39 ns at
tt on the routed database of pass 7, on 0.2 to 0.3 pF of wire that ran
mostly on met1 and met2). The clock stage therefore keeps every leaf
within 250 um of its driver: a tree net whose register or gate loads reach
further gives all of them, the near ones too, to clkbuf_8 buffers beside
them, in groups within 100 um of the farthest load left. The net itself
then drives buffers only, so it keeps to the clock layers and gets the
repeaters of the trunk, and every register of the net gains the same
stage. The remaining long leaves are clock gates that the balance hangs
higher in the tree; a gate's clock pin is not a register clock pin, so its
slew is not held to the 150 ps limit, and the flow prints every leaf net
beyond the reach after the clock and global-route stages.

No leaf net may have loads on two sides of a macro, because the router
takes such a net round the macro on met1 and met2 at about twice its
Manhattan length, which no placement estimate sees. In the reduced outline
of release 1.3 bank 3's read gate clocked registers on both sides of its
SRAM, and its leaf net came out 0.55 ns slow at ss. The clock stage
therefore sorts the register pins of every clock gate into sides: pins
within 150 um of each other with no macro between them are on one side,
and groups whose nearest pins see each other past every macro are one
side too. A gate with registers on several sides is cloned for each side
but the largest, on the same enable, test enable and clock, and each clone
is placed with its own registers and named after the gate and the side's
direction (for example ``u_bank[3].u_pipe.u_read_gate.u_cell_south``).
Any tree net whose register loads still lie on several sides after the
tree builder gets a leaf buffer per side, as a long leaf does.

A branch whose registers arrive late is hung on the nearest buffer of its
own tree, within 250 um, that leads its wanted arrival by no more than
0.3 ns, and never on one that a macro parts from it or from a register of
the buffer's net. Walking up the branch's own tree, as the flow did up to
release 1.3, fed bank 3's read gate of the reduced outline from the top of
the tree, 490 um back south, while the trunk passed 530 um east of it. A
branch that no buffer within reach fits still takes the lowest buffer
above it that is early enough, and a buffer takes one new branch per
balance round. The clock and global-route stages write the register
spread of both clocks on their estimated wires and run
scripts/check_clocks.py on it, so that a tree that misses the plan is seen
before detailed routing. There the check only reports, and it binds on the
final layout.

The trees are balanced on estimated wires, and detailed routing moves some
branches by up to 0.5 ns. The repair on the routed database therefore mends
the trees on the extracted wires before it repairs timing. An ungated leaf
whose registers arrive more than 0.3 ns after the mean at ss is hung higher
in the tree, or the delay cell above it is swapped for a shorter one. A
leaf buffer on a clock net whose registers all lie more than 200 um from it
is moved to their centre, so that the long wire feeds one buffer pin
instead of the register pins. An SRAM clock pin that arrives before the
earliest register of its bank, at ss or at ff (scaled by the corner
ratio), gets the shortest delay cell that covers the lead. A clock net
whose loads see more than 0.2 ns of slew at ss, which is 0.12 ns at tt
against the 150 ps limit, gets a clkbuf_8 beside each group of three or
more loads beyond 120 um of its driver, and a plain buffer driver is sized
up to clkbuf_16. A net inside the tree, whose loads are all tree buffers,
is only sized up: sign-off holds the slew at the clock pins, and a buffer
on a far group of tree buffers delays every register below it. On the
full outline's detailed route of pass 12, 155 of the 184 nets over the
target lay inside the tree, and their far-group buffers alone took the
hold endpoints under the 0.1 ns margin from 285 to 895, each padded by
the first pass's hold repair (runs/trial-10-inner-clock-nets.rst).

The repair runs six times, each time on the wires that the pass before
it extracted. The first two passes mend the trees as above and then
repair. A net changed by a clock edit keeps its old wires until the next
extraction, so the setup repair of the same pass reads clock arrivals that
are not the routed ones. The third pass therefore leaves the trees alone,
except that an ungated leaf more than 0.3 ns ahead of the mean gets the
longest delay cell that does not make it late, and then repairs slew,
capacitance, setup and hold.

Each pass routes the nets that it changed among the kept wires. The
router cuts its wires at the edges of its routing tiles, which lie on
gcell lines, and saves a cut end without extension, as it saves a wire
end at a pin. Read back in a later session, such an end inside a pin of
the same net puts the pin into the tile beyond the line, and where none of
the pin's access points lies in that tile the route stops with DRT-1231, a
pin without an access point, on a pin that no edit touched. The long met1
reset pins of the registers are where this happens: the reduced outline's
detailed route stage database of pass 12 stops so with no edit at all, on
the reset pin of ``s_axi_rdata[22]``, after one cut end on x = 1,110.9 um.
Before each route of a pass the flow therefore unroutes every net with a
wire end on a gcell line inside one of its own pins, so that it is routed
again from its guides, and prints how many. Should a route still stop on
DRT-1231, flow/eco_pass.sh runs the pass again in a new session where,
once the changed nets have their global route, every net loses its wires
and is routed afresh from its guides. Each pass prints whether it was
routed incrementally or in full.

The slew repair judges a net by its placement estimate, which does not see
a long net that the router put on met1 and met2. A 1.2 mm net of the
inverted ``test_mode`` was estimated at 0.44 ns of slew at ss and measured
1.35 ns at sign-off, against the 1.0 ns limit. The fourth pass reads the
third pass's extracted wires and gives every signal net whose slew at a
load passes 0.9 ns a repeater (buf_8) halfway to each group of loads
beyond 300 um of its driver, which leaves each wire about half as long and
its RC slew about a quarter. The flow's extraction and sign-off's gave the
same slew on the nets over the limit, so the 10% margin covers only the
fill and the router's patches. The fourth pass repairs nothing else, since
the nets that it changes would keep their old wires in the same session.

Sign-off holds the port registers, those that a data port reaches through
combinational logic or that reach an output port, to 0.5 ns of the mean
arrival of their clock (0.8 ns for ``aclk``). The fifth pass finds them as
sign-off does, with the clocks, resets and test controls left out of the
search, and moves the branch above every group of them that strays more
than 0.4 ns from the mean, first at the clock gates and then at the leaf
buffers. Before them it moves late subtrees at their top: each tree buffer
above the gates would move by the average offset of the registers below
it, but no further than leaves the earliest of them 0.40 ns ahead of the
mean, and where that move is over 0.3 ns the topmost such buffer of each
chain is moved as one branch. A far-group buffer of the first pass on a
net that drives clock gates delays those gates alone; in the full
outline's clean-checkout run of commit 7c3084f it left the 320 registers
below bank 3's eleven gates 0.475 ns late on average, and one new branch
per buffer let the gate-level balance move only two of the gates
(runs/signoff-03-clean-checkout.rst, runs/trial-11-late-subtrees.rst). A late branch loses the delay cells above it first. What is left
hangs it on the nearest buffer of its own tree, within 300 um, that is
early enough, with delay cells to make up the rest. A buffer takes one new
branch a pass and a clock gate none: a pin hung on a net keeps the net's
extracted wires of the pass before, which hold no wire to the new pin, so
the pass cannot see what a second branch costs the driver's other loads.
Without the rule, the clean-checkout run of c428e51 hung four leaves on
one sdlclkp_1 gate and eight gates on one buffer of the full outline
(runs/signoff-02-clean-checkout.rst). This is what brings
the reset synchronizers' ``aclk`` leaf back: the tree builder fed them from
the top of the ``aclk`` tree, 1.7 mm away, although its trunk passes 84 um
from them. The same moves then bring every other branch whose registers
stray more than 0.40 ns from the mean back towards it, so that the
register spread stays within 0.8 ns at ss against the 1.0 ns derived
under Clock trees, and any SRAM clock pin that the moves leave ahead of its
bank's earliest register gets a delay cell. The pass times its moves on
the old extracted wires, and its estimate missed the final layout's
spread by 0.08 ns at each end in runs/trial-11-late-subtrees.rst; with
0.45 ns the full outline ended at 1.041 ns, with 0.40 ns at 0.957 ns.

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks as it is read. The first four passes read the SDC
before their SPEFs, so the register was picked without parasitics, and in
pass 8 it stood 0.166 ns late at ff (runs/pass-09-port-registers.rst). The
fifth and last passes read the SDC again after the SPEFs, as the finish
stage does after its extraction. The last pass then repairs slew,
capacitance, setup and hold once more on the fifth pass's wires, setup to
a margin of 0.25 ns rather than 0.1 ns, since a stop on DRT-1231 reroutes
every net and moved a 3 mm port path by 0.17 ns. Any hold
endpoint that ``repair_timing`` leaves under the 0.1 ns margin gets the
shortest of three dlygate cells at its pin that meets the margin, kept
only while the endpoint keeps its setup margin. Antenna diodes that stand
more than 50 um from every gate of their net, left behind when a repeater
took the gates that they protected, are disconnected before the repair and
removed after the routes, and the antenna rounds add diodes again where
the new wires need them.

Floorplan
---------

Outline
~~~~~~~

The outline is set from the placed cell area, taps included, since
utilization counts them, and 2.561 mm2 of macros (nine of 683.1 um by
416.54 um). 42% utilization needs a core of (A_std + 2.561) / 0.42, with
height 1.3 times width. The first outline was derived from the plan's
estimate of 0.50 mm2 of standard cells and the trial netlist at
``FIT_BINS`` 2, which gave a core of 2,378.20 um by 3,092.64 um.

The frozen netlist, taken to a routed layout in the first full pass
(runs/pass-01-full-outline.rst), measures as follows. Fill cells are not
counted.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (mm2)
   * - standard cells after scan, clock trees, repair and antenna diodes
     - 0.4725
   * - tap cells
     - 0.0772
   * - SRAM macros
     - 2.5608
   * - total
     - 3.1106

At 42% this needs a core of 7.406 mm2, so W = sqrt(7.406 / 1.3) = 2.387 mm
and H = 3.103 mm. Rounded to the 0.46 um site and the 2.72 um row, the
full core is 2,386.94 um by 3,103.52 um (5,189 sites by 1,141 rows, height
1.300 times width), and the die adds the 10.12 um and 10.88 um margins on
each side, 2,407.18 um by 3,125.28 um. The current outline holds the same
cells at 42.3%, and its die of 2,398.44 um by 3,114.40 um (7.470 mm2) is
inside the die-area goal, so it is kept for the full outline.

The reduced outline gives up an east strip of one eighth of the width and
keeps the height. Of the derived core that leaves 2,088.40 um (4,540
sites) by 3,103.52 um, which the same cells fill to 48.0%. Of the current
core, with the strip rounded down to 646 whole sites (297.16 um), it
leaves 2,081.04 um (4,524 sites) at 48.3%, and a die of 2,101.28 um by
3,114.40 um (6.544 mm2) inside its own goal. It is built from the full
outline's netlist with ``make OUTLINE=narrow``.

scripts/check_floorplan.py holds each outline, told apart by its die
width, to its core and to a utilization band that leaves room for the
cells that closure adds. The band starts at the frozen netlist alone with
its scan flops, ties and taps (40.8% of the full core, 46.4% of the
reduced one, whose shorter rows take 0.015 mm2 fewer taps) and ends at
3.14 mm2 of cells, taps and macros, where the outline derived at 42% or
48% would leave its die-area goal (42.7% and 48.8%). The routed full
outline stands at 42.3%, so closure can still add about 0.03 mm2.

Macros
~~~~~~

The eight banks stand in two columns of four, west of 7/8 of the full core
width, so that no macro lies in the strip that the reduced outline gives
up. Port 0 of the macro has its pins on the south and west edges and port 1
on the north and east edges. Column A (banks 0 to 3) is in R0 orientation
and column B (banks 4 to 7) is mirrored about the y axis, so that both
columns' port 1 select and the address pins of the east side face a central
channel, where the transport registers and the load chains are placed. Each
channel between two rows holds the read-data and add stages of the bank
below (its port 1 data on the north edge) and the write stage of the bank
above (its port 0 pins on the south edge). The shape memory and the fit
engine fill a north band beside the AXI pins and at the north end of the
west edge, where the result pins are. Capture registers stand in a column
along the west edge. Channel mouths get soft placement blockages so that
the placer keeps them for routing. The fit engine is held to its band,
west of the shape memory and below a strip kept for the AXI slave and the
register file, during global placement only: left free, the placer packed
its bin array into the central channel between rows 2 and 3, where its
clock and load nets crossed the bank traffic. The reduced outline keeps every macro
and pin in place and shrinks only the region east of column B.

Pins
~~~~

The west edge holds, from north to south, ``res_ready``, ``res_valid``,
``res_data[63:0]``, ``smp_valid``, ``smp_slot[1:0]`` and then the sample
bus bit-major with lanes interleaved, pin i of the bus being
``smp_data[12*(i%8) + i/8]``. The north edge holds the AXI4-Lite ports and
``irq``, the south edge the clocks, resets and scan ports. North and south
pins stay west of 7/12 of the full core width, which is two thirds of the
reduced width, so that they keep their place and their rule in both
outlines. The east edge has no pins.

Power grid
~~~~~~~~~~

The grid is met1 rails, met4 straps and met5 straps, and the met5 straps
are the block's supply pins, on which the chip's straps land. The straps
are laid at their pitch from the core's south-west corner, so the reduced
outline has the full outline's straps and supply pins up to its own east
edge. The macros' supply pins join the grid from met4 and met5. Signals route on met1 to
met4. The static drop limit is 3% of 1.8 V, 54 mV, at the typical corner.
Sign-off adds the 6 mW estimate of each macro to its Liberty power (about
4 mW at 75 MHz), so the grid is sized for about 130 mW, 72 mA per rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside
   * - sample bus in
     - ``clk``
     - 5.3 ns
     - 8.0 ns less uncertainty, to the capture registers
   * - result stream out and ``res_ready`` in
     - ``clk``
     - 6.0 ns
     - 7.3 ns less uncertainty
   * - AXI4-Lite in and out, ``irq``
     - ``aclk``
     - 13.3 ns
     - 13.4 ns less uncertainty
   * - scan in and out, shift mode
     - both
     - 10 ns
     - 30 ns

Budgets count from the mean clock arrival at the registers. The macros have
a typical Liberty view only, so sign-off derates them by 10% and every macro
path keeps margin at the slow corner.

Verification
------------

The Python reference model (model/mpc_model.py) is bit-exact to the
interface document, and generates the expected records of the bench's case
files. Two Murphi models check the half ownership between the scheduler,
the bank pipelines and the fit engine, and the bank pipeline cycle by cycle
with its forwarding. The self-checking testbench (tb/mpc_tb.sv) is written
from the interface document. Its runs, and the review findings that each
covers, are listed in the design review document (doc/design_review.rst).

Model checking
~~~~~~~~~~~~~~

``make model`` runs both Murphi models with rumur, outside CI, in about a
minute. ``make -C model/murphi faults`` runs each model with one planted
fault at a time and fails if any of them passes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - What it checks
   * - mpc_halves
     - 146,672
     - messages between scheduler, bank and fit engine (reset clear, dump,
       drain, load, clear, record, done, overrun), an unexpected message
       being an error. No update writes the frozen half after the refit
       starts, no request goes to the accumulating half, a half is cleared
       before it accumulates again, loaded sums equal their epoch's
       updates, loads return in order, no deadlock, and a refit can always
       finish.
   * - mpc_bank_pipeline
     - 2,743,499
     - the bank pipeline edge by edge from capture to the macro write, with
       the forwarding registers, operation codes, request insertion and the
       macro's falling-edge read and write. Every update sees the sum of
       all updates ahead of it, every load returns its word's sum, the
       macro ends equal to the in-order reference, and no edge reads and
       writes one word.

Both models work on one bank with two channels and two bins. The pipeline
model keeps exact addresses and data for one word and lumps the other three
together, because with all four explicit it passed 72 million states in ten
minutes without finishing. Its sums count 0 to 2 with saturation and rising
edges only, so falling edges, negative saturation and the 32-bit width are
left to the bench and the reference model. Neither model covers clock
gating, test mode, reset in mid-run, the shape memory or AXI.

The models settled these rules, which the RTL follows:

- The capture-stage match covers every entry that writes port 0 (update,
  load and clear), and loads and clears forward zero. Matching updates
  alone fails when a toggle comes within four edges of the last clear of a
  disabled channel: an update of that word then reads the old sum before
  the zero is written.
- The first load or clear of a refit enters the pipeline at least seven
  edges after the toggle. Five is the least that works: four gives a
  same-edge read and write, three a stale read.
- Loads are not forwarded. The drain and the rule of one load per word in a
  refit keep every write of a loaded word out of flight.
- A refit is done when every request has been taken, every load received
  and the last record accepted, and it finishes seven edges after that. A
  boundary during that time is an overrun, counted once for each delayed
  toggle.

The counterexamples and the rules each have a case in ``test=pipeline``.
