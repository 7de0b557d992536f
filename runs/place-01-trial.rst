Placement 1: trial netlist at FIT_BINS 2
========================================

The first placed database of the whole design, from the RTL of commit
f158ffd with ``FIT_BINS`` = 2, scan flops swapped in but not stitched, and
no timing repair beyond repair_design. Timing is at ss_100C_1v60 with 5%
derates, 10% on the macros and 0.4 ns setup uncertainty, with ideal clocks.
All figures rest on the SRAM's typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (buffers)
     - 47,896 (4,644)
   * - cell area, taps apart
     - 0.418 mm2
   * - taps
     - 0.077 mm2
   * - utilization
     - 41.5%
   * - core
     - 2,378.20 x 3,092.64 um
   * - setup WNS / TNS, placement wire estimate
     - +0.072 ns / 0
   * - setup WNS / TNS, global-route wire estimate
     - -1.949 ns / -14.5 ns
   * - hold WNS at ff_n40C_1v95
     - +0.141 ns
   * - global-route overflow
     - 5 (met2 4, met4 1)

Worst setup paths with global-route wires::

  -1.949 clk fit_channel[2] -> u_scheduler.request_bin[2]
  -1.928 clk fit_channel[2] -> u_scheduler.request_bin[5]
  -0.630 clk res_ready -> u_regfile.record_count[14]
  -0.355 clk fit_channel[2] -> u_scheduler.phase[2]
  -0.232 clk u_fit.bin_index[1] -> u_fit.u_mac.g_multiply[0].factor_h[9]
  -0.205 clk u_fit.u_solve.factor_b[19] -> u_fit.u_solve.addend_product[43]
  -0.142 clk u_fit.u_mac.g_multiply[1].factor_r[7] -> u_fit.u_mac.g_compress[1].addend[40]

Cause
-----

The six worst paths are one loop. The scheduler in the north band drives a
request to a bank, the bank answers with a combinational taken signal (the
request is valid and its captured entry carries no update), and the
scheduler advances its bin counter on it while the bank's transport
register takes the address, all in one cycle over about seven nets of 2 mm
(depth 21, 8 of them buffers). The ``res_ready`` path spends its 6.0 ns
input budget and then a 16-bit increment of ``RECORD_COUNT``. The last
three are the h array's read multiplexer into the multiply-accumulate
operands and the two Booth multipliers, each a full multiplier with its
final adder in one stage.

Fix
---

The RTL is changed, while that is cheap: a two-entry request queue in each
bank, fed from registered scheduler outputs and answered by a registered
taken pulse, with two credits in the scheduler so that loads can still
enter on consecutive cycles; the record-accepted and saturation events are
registered before the counter and the interrupt bit; the h read and the
multipliers get a pipeline stage each. ``FIT_BINS`` goes to 1 (see the
synthesis record), which also removes two of the three read multiplexers.

The placement picture, which placement 2 left much the same, shows the fit engine's h array
spread down the central channel to the second bank row, which is meant for
the transport registers and the load chains, and the east strip unused.

Checks on bad input
-------------------

The flow's own checks were each run once on a damaged input and failed as
they should: ``make ci-place`` on an SDC naming ``smp_date*`` (``port
'smp_date*' not found``), on a database with a bank macro moved onto its
neighbour (status PLACED and an overlap with ``u_bank[0]``), and on a stub
netlist without ``global_connect`` (unconnected supply pins);
scripts/check_floorplan.py on a copy of the DEF with ``res_data[40]`` moved
to the east edge (``FAIL east edge: 1 pins`` and ``FAIL west edge
order``).
