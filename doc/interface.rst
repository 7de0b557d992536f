Interface
=========

This page gives what you see at the ports and registers of mpc, fully
enough to write a testbench from. The internal structure is in the plan.
Cycle numbers count rising edges of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 37.5 MHz, every rising edge on a rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - sample bus valid
   * - ``smp_slot``
     - in
     - 2
     - ``clk``
     - slot index of the eight lanes
   * - ``smp_data``
     - in
     - 96
     - ``clk``
     - eight 12-bit lanes
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result record valid
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result record
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result record accepted
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs, chain 7 on ``aclk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The AXI4-Lite slave has no ``awprot`` or ``arprot`` inputs, because the
block makes no use of protection. ``scan_out`` is driven by the scan
chains that are stitched after synthesis, and is 0 in the RTL.

Sample bus
----------

Lane k is ``smp_data[12k+11:12k]``:

.. list-table::
   :header-rows: 1

   * - Bits of the lane
     - Field
     - Meaning
   * - 11:10
     - edge
     - 00 none, 01 rising, 10 falling, 11 reserved
   * - 9:4
     - bin
     - chip-phase bin, 0 to 63
   * - 3:0
     - sample
     - signed in-phase sample, -8 to 7

A lane is an update when ``smp_valid`` is 1 and its edge code is 01 or 10.
Lane k updates channel ``4k + smp_slot``. A rising edge adds the sample to
the bin and a falling edge subtracts it, so one update changes a bin by -8
to +8. Edge codes 00 and 11 change nothing, and each lane with code 11 and
``smp_valid`` 1 increments ``RESERVED_COUNT``.

The bus has no back-pressure. It is taken at every edge at which the block
is in operation, and every other value is ignored. Any slot sequence and
any edge density is accumulated correctly, up to eight updates in every
cycle. The rule that a lane carries an edge on at most every other sample
only bounds the refit time.

Sums are 32-bit two's complement and saturate at -2^31 and 2^31-1 instead
of wrapping.

Histogram halves and epochs
---------------------------

Each channel has two halves of 64 bins. One half accumulates while the
other is fitted and cleared. The accumulating half is the same for all 32
channels, and half 0 accumulates first after a core reset.

Take edge A as the first edge at which the sample bus is taken after a core
reset (see Resets). The epoch counter starts at A. An epoch boundary comes
when the counter has counted ``EPOCH_CYCLES`` edges, so, with no overrun
and no write to ``EPOCH_CYCLES``, the samples taken at edges A + n belong to
epoch floor(n / ``EPOCH_CYCLES``). At a boundary the accumulating half
toggles. Samples taken at the boundary's edge and later go to the new half,
and earlier samples finish in the old one.

The refit starts 7 edges after the toggle and visits channels 0 to 31 in
order. For an enabled channel whose shape is not locked, it fits the frozen
half and emits one record. For any other channel it emits nothing. In both
cases the frozen half of the channel is cleared to zero, so the half starts
the next epoch empty.

A channel's enable bit, shape select and lock bit are read at one edge, as
they stand after the edge before it. With the toggle at edge T, channel 0's
are read at edge T + 5. A later channel's are read at the second edge after
the previous channel's record is transferred or, when the previous channel
gives no record, at the third edge after that channel's last clear is taken.
A clear of a channel of lane k is taken only at an edge at which the sample
taken at the edge before is not an update in lane k. While a shape-memory
access waits, and at the edge at which a write that sets a ``SHAPE_LOCK``
bit is carried out, no channel is read, and the read moves to the first
later edge free of both.

If a boundary comes before the previous refit has finished, including its
clears and the acceptance of its last record, it is an overrun:
``OVERRUN_COUNT`` increments once, ``IRQ_STATUS.OVERRUN`` is set, and the
toggle waits until the refit has finished. The refit finishes 7 edges after
its last channel is done, so that the last clears are written, and
``STATUS.REFIT_BUSY`` falls then. The delayed toggle comes at the next
edge, and the epoch counter restarts there. When channel 31 gives a
record that is transferred at edge e, ``STATUS.REFIT_BUSY`` falls at edge
e + 8, and a delayed toggle comes at edge e + 9, so samples taken at edge
e + 9 and later go to the new half. A boundary at the edge at which
``STATUS.REFIT_BUSY`` falls is still an overrun.

``EPOCH_CYCLES`` is compared with the counter in every cycle. A boundary
comes at the first edge at which the counter, counting from 0 at the start
of the epoch, has reached ``EPOCH_CYCLES`` - 1 or more. Lowering the value
below the count therefore ends the epoch at the next edge, and values 0 and
1 both give an epoch of one cycle.

Result records
--------------

Records leave on ``res_data`` with a valid/ready handshake. A record is
transferred at an edge at which ``res_valid`` and ``res_ready`` are both 1.
While ``res_valid`` is 1 and ``res_ready`` is 0, ``res_data`` holds.
``res_valid`` can rise while ``res_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - channel
     - channel 0 to 31
   * - 58:55
     - delay
     - winning delay minus one, so 0 is a delay of 1 bin
   * - 54:50
     - shift
     - the channel's shift s
   * - 49:26
     - a
     - direct amplitude, signed
   * - 25:2
     - b
     - reflected amplitude, signed
   * - 1
     - sat
     - a bin of the fitted half was at -2^31 or 2^31-1
   * - 0
     - clip
     - a or b of the winning delay was clipped to 24 bits

The fit engine holds one finished record. It starts the next channel only
after the record has been accepted, so a stalled stream stops the refit
between channels and never inside one.

Fit arithmetic
--------------

For one channel, h[n] (n = 0 to 63) is the frozen half, as signed 32-bit
sums, and r[m] (m = 0 to 63) is the selected shape's samples, as signed
16-bit values. All arithmetic is exact two's complement unless a step says
otherwise. ``>>>`` is an arithmetic right shift, which rounds toward minus
infinity.

1. c0 = sum over n of h[n] * r[n].
2. For each delay d of 1 to 16, c1(d) = sum over n of d to 63 of
   h[n] * r[n - d]. The sums need at most 55 bits, and the engine keeps 56.
3. H = sum over n of |h[n]|, and R = max over m of |r[m]|, both as unsigned
   numbers. Let bits(x) be the number of bits of x without leading zeros,
   with bits(0) = 0. The shift is s = max(0, bits(H) + bits(R) - 23). Every
   correlation then lies below 2^(bits(H) + bits(R)) in size, so its
   shifted value fits 24 bits.
4. x0 = c0 >>> s and x1 = c1(d) >>> s, each as a signed 24-bit number.
5. For delay d, the shape memory gives three signed 24-bit entries p, q
   and t of the inverse normal matrix [[p, q], [q, t]].
   a_full = p * x0 + q * x1 and b_full = q * x0 + t * x1.
6. a = (a_full + 2^22) >>> 23, and b likewise. A value above 2^23 - 1 is
   clipped to 2^23 - 1, and one below -2^23 to -2^23, and the clip flag of
   the delay is then set.
7. The energy is E = a * x0 + b * x1, from the clipped a and b, as a
   signed number.
8. The delay with the largest E wins. Among equal energies the lowest delay
   wins.

The record carries the winner's delay, a, b and clip flag, with s and the
sat flag of the channel. The sat flag is set when any h[n] equals -2^31 or
2^31-1. To recover the amplitudes, firmware multiplies a and b by
2^(s + 23 - F), where F is the fixed-point position that it chose for the
shape's inverse entries.

Shape memory
------------

The shape memory holds four shapes of 128 words. Shape k starts at word
128k.

.. list-table::
   :header-rows: 1

   * - Word within the shape
     - Contents
   * - 0 to 31
     - samples, r[2i] in bits 15:0 and r[2i+1] in bits 31:16 of word i
   * - 32 + 3(d - 1)
     - p for delay d, in bits 23:0
   * - 33 + 3(d - 1)
     - q for delay d, in bits 23:0
   * - 34 + 3(d - 1)
     - t for delay d, in bits 23:0
   * - 80 to 127
     - unused, readable and writable

Bits 31:24 of the inverse words are ignored by the fit engine.

Registers
---------

The registers lie at byte addresses 0x000 to 0x02C, and the shape memory at
0x800 to 0xFFF, word i of the memory at 0x800 + 4i. Address bits 1:0 are
ignored. Every register is 32 bits wide, and unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D504301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUNNING``: the sample bus is taken. bit 1 ``REFIT_BUSY``:
       set at the toggle, cleared when the refit finishes. bits 31:16
       ``EPOCH_COUNT``: toggles since the core reset, wrapping
   * - 0x008
     - ``CHANNEL_ENABLE``
     - RW
     - 0
     - bit c enables channel c
   * - 0x00C
     - ``SHAPE_LOCK``
     - RW
     - 0
     - bits 3:0, bit k locks shape k
   * - 0x010
     - ``SHAPE_SELECT_LO``
     - RW
     - 0
     - bits 2c+1:2c select the shape of channel c, for c of 0 to 15
   * - 0x014
     - ``SHAPE_SELECT_HI``
     - RW
     - 0
     - bits 2(c-16)+1:2(c-16) select the shape of channel c, for c of 16 to 31
   * - 0x018
     - ``EPOCH_CYCLES``
     - RW
     - 75000
     - bits 19:0, the epoch length in cycles
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 3:0, as ``IRQ_STATUS``
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``REFIT_DONE``, bit 1 ``OVERRUN``, bit 2 ``RESERVED``, bit 3
       ``SATURATED``
   * - 0x024
     - ``OVERRUN_COUNT``
     - RC
     - 0
     - bits 15:0, overruns, saturating at 0xFFFF
   * - 0x028
     - ``RESERVED_COUNT``
     - RC
     - 0
     - bits 15:0, lanes with edge code 11, saturating at 0xFFFF
   * - 0x02C
     - ``RECORD_COUNT``
     - RC
     - 0
     - bits 15:0, records accepted on the stream, wrapping

RW registers take each byte whose strobe is 1. A write to an RO register is
ignored and answered OKAY. A write with any strobe to an RC register clears
it. A read leaves it unchanged. A 1 written to an ``IRQ_STATUS`` bit, in a
byte whose strobe is 1, clears that bit. ``IRQ_STATUS`` bits are set by
these events:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``REFIT_DONE``
     - a refit finishes, clears included
   * - ``OVERRUN``
     - an epoch boundary comes during a refit
   * - ``RESERVED``
     - a lane with edge code 11 is taken
   * - ``SATURATED``
     - a record with the sat flag is accepted

A counter or ``IRQ_STATUS`` bit is updated one edge after its event, which
is the edge that transfers a record, the epoch boundary, or the edge at
which ``STATUS.REFIT_BUSY`` falls. A lane with edge code 11 is counted two
edges after it is taken. A clear at the edge that sets a bit leaves the bit
set, and a clear at the edge that counts events leaves the count of
those events. ``irq`` is 1 while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, registered on ``clk`` and then on ``aclk``, so ``irq``
after an ``aclk`` edge j shows them as they stood after edge j - 2.

A shape memory write takes each byte whose strobe is 1. A read or write at
an address from 0x030 to 0x7FF is answered SLVERR, reads with data 0, and
writes change nothing. Every other access is answered OKAY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one bank word in flight, at any distance
     - Both are applied. Each update sees the sums of all earlier updates.
   * - Two or more lanes of one cycle
     - Different banks, so independent.
   * - A fit load beside live updates
     - Loads read only the frozen half and updates write only the
       accumulating half, so neither sees the other.
   * - An AXI access to the shape memory during a refit
     - Carried out in the first cycle in which the fit engine is not
       reading the shape memory. The engine reads it from the start of a
       channel's fit to the channel's last solve, so the access waits at
       most one channel's fit, and the engine starts no channel while an
       access waits. An access waits, for this rule, from when the slave
       passes it to the core, after the response of the access before it
       has been accepted.
   * - A write to ``SHAPE_LOCK`` that sets the bit of a shape that a fit is
       using
     - The write is carried out, and answered, only once that fit has made
       its last read of the shape memory. Later channels of the shape are
       then treated as disabled, so no record uses a shape that firmware
       rewrites under its lock.
   * - AXI read and write presented together
     - One access at a time, the write first when both are waiting. The
       read is answered after the write.
   * - A write to a register that the core is using
     - Takes effect at a ``clk`` edge after its AW and W handshakes and
       before ``bvalid`` rises. ``CHANNEL_ENABLE``, the shape selects and
       ``SHAPE_LOCK`` are read at the edges that Histogram halves and epochs
       gives. ``EPOCH_CYCLES`` is compared in every cycle.
   * - Edge code 11
     - No bin changes. ``RESERVED_COUNT`` and ``IRQ_STATUS.RESERVED``
       count it.
   * - An AXI write and an event on one ``IRQ_STATUS`` bit
     - The bit stays set.
   * - Record stream stalled
     - The refit stops after the current channel. AXI accesses, the shape
       memory included, go on, and accumulation goes on.

Resets
------

Each reset is asserted by holding its port low, and acts through a
two-stage synchronizer on ``aclk``. Both assertion and release take effect
at the second rising edge of ``aclk`` after the port changes, which is
also a ``clk`` edge. Each reset must be held low for at least 4 ``aclk``
periods (8 ``clk`` periods), which lets the synchronizer assert and clear
every pipeline and handshake of its domain.

``rst_n`` resets the core. While it acts, ``res_valid`` is 0, the sample
bus is ignored, and the AXI slave accepts no transfer. Register values
return to their reset values, and the histograms are lost. The shape
memory keeps its contents. After release, the core clears all histogram
words, which takes 512 cycles, and then takes the sample bus. If the core
reset is released at edge R (the second ``aclk`` edge after ``rst_n``
rises), the first sample taken is the one at edge R + 518 (edge A), and
``STATUS.RUNNING`` reads 1 from then on. Registers, including the shape
memory, can be read and written during the clear. The AXI ready outputs
are 0 from the edge at which the core reset takes effect to the edge at which
it is released, and a transfer that was accepted before is carried out
after the release and answered then. A transfer presented while the core
reset acts is accepted at the first ``aclk`` edge after the release, unless
the slave still holds one accepted before the reset on that channel.

``aresetn`` resets the AXI slave. While it acts, ``irq`` is 0, no channel
accepts a transfer, and ``bvalid`` and ``rvalid`` are 0. A transfer in
progress is dropped without a response. If it had not yet reached a
register or the shape memory, it is not carried out. If it had, it
completes. The core keeps running and keeps its configuration. The first
transfer after release can be presented at the first ``aclk`` edge after
release, and is accepted no later than 4 ``aclk`` edges after that.

Modes
-----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1, both clocks run at 25 MHz in phase, and the eight scan chains shift.
In test mode the reset synchronizers are bypassed and the SRAMs are
deselected.
