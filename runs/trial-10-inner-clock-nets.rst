Trial 10: hold endpoints made by the first repair pass's clock edits
===================================================================

Pass 12's full outline ended 0.0029 mm2 over the utilization ceiling of
scripts/check_floorplan.py (42.73% against 42.7%), and its first repair
pass had taken the standard cells from 0.4721 to 0.4970 mm2. Its log
gives the hold repair's share::

  [INFO RSZ-0046] Found 927 endpoints with hold violations.
  ...
  [INFO RSZ-0032] Inserted 883 hold buffers.

while the stage summary that the same pass wrote on reading the detailed
route gave a worst hold of -0.087 ns. This trial finds which step of the
pass made the other endpoints.

Method
------

A copy of flow/eco.tcl, run on the full outline's detailed-route database
and SPEFs of pass 12 (commit e034c3b) with the first pass's settings,
counts the hold endpoints under the 0.1 ns hold margin (all corners, both
edges, one path an endpoint) after each of the pass's clock edits and
stops before the repair. Each count is one ``find_timing_paths -path_delay
min -slack_max 0.1``; the endpoint's pin name tells the scan input (SCD)
from the data input (D). The copy was run four times, 4 or 8 threads, with
the clock-net step as committed, with its far-group buffers alone, with
its driver sizing alone, and with the change below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - After
     - Endpoints under 0.1 ns
     - Worst
   * - reading the detailed route
     - 282 (188 SCD, 94 D)
     - -0.087 ns, u_bank[7] read_select[3] SCD
   * - late leaf hung higher, leaves gathered
     - 282
     - -0.087 ns
   * - SRAM clock pins delayed (13 delay cells)
     - 285
     - -0.087 ns
   * - clock nets over 0.2 ns of slew mended as committed (28 far-group
       buffers, 40 drivers sized up)
     - 900 (645 SCD, 254 D)
     - -0.639 ns, u_bank[7] transport_select[4] SCD
   * - far-group buffers alone
     - 895
     - -0.530 ns
   * - driver sizing alone
     - 366
     - -0.087 ns
   * - nets that drive clock pins only (8 buffers, 17 drivers sized up)
     - 442 (382 SCD, 60 D)
     - -0.121 ns
   * - the committed step, then slew repair (1,591 resized, 434 buffers)
     - 927
     - -0.639 ns

The step's own line, with the change::

  eco: 184 clock nets over 0.20 ns of slew, 155 of them inside the tree, 8 buffers added at far groups of clock pins, 17 drivers sized up

Diagnosis
---------

The clock-net step mends every clock net whose loads see more than 0.2 ns
of slew at ss. Of the 184 such nets, 155 drive only buffers of the tree,
mostly tree nets that the clock stage's branches were hung on (up to 16
loads) and clock gates' outputs into their subtree roots. A clkbuf_8 on a
far group of such a net puts one stage more above every register below
the group. The worst path shows it: bank 7's transport gate sits under two
of them (eco_clock_split_1012760 and eco_clock_split_2712777), and its registers
arrive at 5.958 ns at ss against 4.385 ns for the sum registers that feed
their scan inputs::

  u_bank[7].u_pipe.sum_address[3]$_DFF_P_/CLK   4.385 (ss)
  eco_clock_split_1012760/X                      4.152
  eco_clock_split_2712777/X                      4.768
  u_bank[7].u_pipe.transport_select[4]$_SDFF_PN0_/CLK   5.958
  slack (VIOLATED)                              -0.639

Sign-off holds the slew of clock pins (150 ps at tt), not that of the
tree's inner nets, so those edits bought nothing that sign-off judges and
cost about 600 hold endpoints, each of which the pass's hold repair pads
with a delay cell. The fit engine's scan hops (u_fit.bin_word) are most
of them: they already sat between 0.05 and 0.1 ns at the detailed route,
and any skew between two leaves pushes them under the margin.

Fix, and why it was taken back
------------------------------

Commit c428e51 made the step leave a clock net that drives no clock pin
of a register, clock gate or macro as it is (no far-group buffer, no
driver sized up), and mend only the nets that drive clock pins. On the same
database it leaves 442 endpoints under the margin instead of 900, the worst
-0.121 ns. The clean-checkout run of that commit
(runs/signoff-02-clean-checkout.rst) confirmed it on the first pass (459
endpoints, 449 hold cells against 883, 0.4921 mm2 of standard cells
against 0.4970), but the fifth pass then met a tree whose inner nets had
not been sized up, with bank 3's gates 0.5 to 0.7 ns late at ss, and mended
it badly; the final layout failed hold, clock spread, port skew and
electrical, and was still 0.0009 mm2 over the utilization ceiling. Commit
45fe3fa took the change back, so head's repair passes are pass 12's.

What the two runs suggest, and what was tried next:

- the far-group buffers on inner nets make most of the hold endpoints
  (895 of 900 alone), the driver sizing few (366 alone); pass 12, which
  also sized the inner nets' drivers, did not leave bank 3 late, though
  whether the sizing is the reason was not tested;
- the fifth pass times a pin hung on a net by that net's extracted wires
  of the pass before, which hold no wire to the new pin, so it hung up to
  four branches on one clock gate (sdlclkp_1) and eight on one buffer
  without seeing their cost.

A run from the same detailed route with inner nets sized up but given no
far-group buffer, and with the fifth pass hanging at most one new branch
on a buffer and none on a clock gate, was started at 05:01 in a folder of
its own (six passes at 8 threads, with the reduced outline's part of the
clean-checkout make beside it). Its first two passes::

  eco: 184 clock nets over 0.20 ns of slew, 155 of them inside the tree, 8 buffers added at far groups of clock pins, 40 drivers sized up
  [INFO RSZ-0032] Inserted 504 hold buffers.
  eco: eco1 repair, 960 cells added, 708 moved, 927 resized, 5631 nets changed
  eco: eco1 routed incrementally
  eco: 159 clock nets over 0.20 ns of slew, 143 of them inside the tree, 0 buffers added at far groups of clock pins, 5 drivers sized up
  [INFO RSZ-0032] Inserted 143 hold buffers.

(2,586 s and 1,256 s). It was in its third pass when this record was
written, so whether its fifth pass keeps the tree within the plan's spread
and its final layout under the ceiling is not known. The session's end
stopped it in its third pass. Its two changes were committed as 7c3084f,
whose clean-checkout run (runs/signoff-03-clean-checkout.rst) rebuilt its
first pass byte for byte and took the full outline to the end: under the
utilization ceiling (3.1373 mm2), but over the plan's clock spread.

Not done: the slew repair's sizing (1,591 instances at a 40% slew margin)
also moves hold a little (900 to 927 endpoints) and was left as it is, as
were the fit engine's scan hops, which a chain order by clock leaf would
shorten.
