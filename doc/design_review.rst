Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below has its
failing case, its severity, the fix that the plan now carries or the reason
for none, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``) in design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-way shift ring for h shows each bin once per turn, so each new
       delay waits d + 1 cycles for its first product. A channel then took
       1,211 cycles at one bin per cycle against 1,200, and about 530 at
       three against 500.
     - serious
     - h is held in a 64-word register array with ``FIT_BINS`` read ports,
       addressed by a bin counter that restarts at d for each delay. The
       budget is 1,064, 624 and 477 cycles.
     - ``test=workload`` prints ``fit_cycles`` under the densest legal
       edges
   * - R2
     - Channel 0 with edges at bin 12 on two consecutive samples (captured
       at t and t+4): port 0 registers the first write and port 1 the
       second read at t+6, both acting after the same falling edge.
     - serious
     - An update whose read is replaced by forwarding leaves port 1
       deselected.
     - the bench's macro model fails any same-edge read and write of one
       word, in every run. ``test=slots`` drives same-bin updates at
       distances 1 to 5
   * - R3
     - A shift taken from c0 alone fails for a shape nonzero only on bins 0
       to 5 with h[n] = 1000 r[n-8]: c0 = 0, so s = 0, and c1(8) of about
       2^42 overflows 24 bits.
     - serious
     - s is fixed at the end of the load from bits(H) + bits(R), which
       bounds every correlation of every delay.
     - model tests ``test_shift_keeps_x1_in_24_bits_with_c0_zero`` and ``test_shift_bound_reached_at_full_scale``, bench case
       ``fit_full_scale`` in ``test=cases``
   * - R4
     - ``aresetn`` falling 0.3 ns before a ``clk`` edge with a register
       write in flight clears request, address and data flops at different
       moments, so the register file can take a partly cleared write.
       ``rst_n`` alone clears the acknowledge between ``aclk`` edges.
     - serious
     - Each domain has one synchronizer whose output asserts and releases
       on its clock and resets every reset flop of the domain. A request
       accepted before a core reset is held and carried out after release.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both`` (each
       reset in each cycle of a transfer), and the same runs on the
       netlists in sign-off's gate simulation
   * - R5
     - With ``res_ready`` low while channel 5's record waits, a shape
       memory access waited for the fit engine to be between channels,
       which never came, and every later AXI access queued behind it.
     - serious
     - A shape access is granted in any cycle in which the fit engine does
       not own the shape memory, which includes the wait to emit.
     - ``test=backpressure``
   * - R6
     - Freezing the fit engine mid-load loses the bins whose loads were
       issued, because each load clears its word four cycles later.
     - minor
     - The engine waits for the stream only between channels, and every
       issued load is received.
     - ``test=backpressure`` checks the next epoch's histograms
   * - R7
     - Channel 9 starting between AXI writes 40 and 41 of shape 2 used a
       half-written shape.
     - minor
     - ``SHAPE_LOCK`` makes the scheduler treat channels of a locked shape
       as disabled.
     - ``test=shape_lock``
   * - R8
     - A bin gaining 8 in every cycle wraps after 2^28 cycles (3.6 s) of a
       long epoch or a stalled stream.
     - minor
     - Sums saturate, and the record carries a saturation flag.
     - model tests ``test_accumulator_saturates_at_both_limits`` and ``test_sat_flag``. The bench cannot reach 2^31 in its
       time budget, so saturation is not simulated at the top level
   * - R9
     - Clears issued in the last cycles before the sample bus is taken are
       written after the first update's read.
     - minor
     - The bus is taken from the edge after the last clear is written
       (edge R + 518, R being the release).
     - ``test=reset_core`` updates the last-cleared words at the first edge of operation
   * - R10
     - At two bins per cycle, 33 rows of partial products and a 56-bit add
       take about 15 ns at the slow corner against 13.333 ns.
     - minor
     - The multiply-accumulate is pipelined in carry-save form with a
       delay tag, so it never drains between delays.
     - placed timing at ss_100C_1v60 (runs/)
   * - R11
     - Choosing ``FIT_BINS`` by cell count may land on 3, where the margin
       is thinnest.
     - minor
     - No change. The requirements accept 1 to 3, and the budget holds at
       all three. The first synthesis chose 1 (34,153 cells, against
       45,408 at 2 and 53,899 at 3), where the margin is widest.
     - ``test=workload`` ``fit_cycles`` at the chosen value (1,044 against
       1,200)
   * - R12
     - Sixteen stored delays of 1 would give 1,008 products, 524 cycles at
       three bins per cycle.
     - minor
     - The delays are fixed at 1 to 16 in hardware, and the shape memory
       holds only the inverse entries.
     - interface document, shape memory table, and the model
   * - R13
     - Four rows at 607 um and a 690 um north band need about 3,118 um
       against 3,078 um, and a smaller placed area breaks a fixed 1,381 um
       pin bound.
     - minor
     - Channel heights and the pin bound (7/12 of the full core width) are
       derived from the final outline.
     - scripts/check_floorplan.py on the placed database
   * - R14
     - The grid was sized for 90 mW, but sign-off adds 6 mW to each macro's
       own power.
     - minor
     - The grid is sized for about 130 mW.
     - sign-off's ir check
   * - R15
     - Taps add up to 0.08 mm2, and the strip has two readings (192 um and
       45.7%, or one eighth of the core area and 48%).
     - minor
     - Taps are counted when the core is sized, and the strip is one eighth
       of the core width.
     - scripts/check_floorplan.py utilization

Second review
-------------

A second reading of the plan against the requirements gave three cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Channel 5 uses shape 0 and is loading. Firmware sets
       ``SHAPE_LOCK[0]`` and rewrites shape 0 in the load's free cycles, so
       c0 mixes old and new samples and the record is wrong but looks
       normal.
     - serious
     - A ``SHAPE_LOCK`` write that sets a bit is answered only after every
       fit using that shape has made its last shape memory read. The fit
       engine also owns the shape memory for the whole channel, so no AXI
       write lands during a fit.
     - ``test=shape_lock``
   * - S2
     - ``rst_n`` falling just before a ``clk`` edge clears ordinary flops at
       once while crossing and macro-select flops are reset a synchronizer
       delay later, so a waiting shape write could be granted from cleared
       logic.
     - serious
     - Every reset flop of a domain is reset by the one synchronized reset,
       which asserts on the clock.
     - ``test=reset_core``, ``test=reset_both``
   * - S3
     - ``aresetn`` at its minimum of 4 ``aclk`` periods while a shape write
       waits up to a channel's fit: the request falls and rises again for a
       status read, and a core that does not watch the level answers the
       old write as the read.
     - serious
     - A falling request cancels an ungranted access, a granted access
       completes without a later acknowledge, and the slave raises no
       request until the acknowledge is low.
     - ``test=reset_axi``
