Placement 2: request queue, split multipliers, FIT_BINS 1
=========================================================

The RTL of commit 0e76e58: bank requests through a four-entry queue with
registered answers, events registered before the counters, the h and r
reads in two levels, the products split into narrower ones, and
``FIT_BINS`` = 1. Floorplan, outline and flow settings are those of
placement 1. Timing is at ss_100C_1v60 with 5% derates, 10% on the macros
and 0.4 ns setup uncertainty, with ideal clocks, and rests on the SRAM's
typical-only Liberty, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - synthesized cells
     - 45,408
     - 36,933
   * - placed cells (buffers)
     - 47,896 (4,644)
     - 39,360 (3,850)
   * - cell area, taps apart
     - 0.418 mm2
     - 0.389 mm2
   * - utilization
     - 41.5%
     - 41.2%
   * - setup WNS, placement wires
     - +0.072 ns
     - +1.668 ns
   * - setup WNS / TNS, global-route wires
     - -1.949 ns / -14.5 ns
     - +0.661 ns / 0
   * - hold WNS at ff_n40C_1v95
     - +0.141 ns
     - +0.135 ns
   * - global-route overflow
     - 5
     - 5

Worst setup paths with global-route wires::

  0.661 clk u_fit.u_mac.g_multiply[0].factor_high[3] -> u_fit.u_mac.addend[98]
  0.723 clk u_fit.u_solve.factor_middle[1] -> u_fit.u_solve.join_middle[38]
  0.849 clk u_fit.u_mac.g_multiply[0].factor_high[3] -> u_fit.u_mac.addend[102]

The scheduler loop and the ``res_ready`` path are gone from the list. The
worst paths are now the narrower multipliers of the multiply-accumulate and
the solve, with 0.66 ns to spare, which meets the trial target of no worse
than -0.67 ns with margin.

The five overflow cells all sit on the top edges of macros, where the read
data pins of port 1 (``port1_data``) and two shape memory outputs leave the
macro on met2 beside a met4 strap. They are left for the first global
route with layer adjustments, which will show whether the 0.8 um offset of
the macro top edges from the 6.9 um grid needs changing.

Not run: clock tree, global and detailed routing, hold repair. Scan flops
are in place but not stitched.
