# mpc

mpc is the multipath estimator of a geodetic GNSS receiver. It accumulates
an edge histogram for each of 32 tracking channels from the correlator's
eight-lane sample bus, at eight bin updates per cycle, and once in every
1 ms epoch fits each histogram with a direct and a reflected copy of a
reference edge shape by least squares over 16 reflection delays. Each fit
leaves as a 64-bit record on a valid/ready stream, and an AXI4-Lite slave
carries configuration and status. The block is flat in sky130hd at 75 MHz,
around nine 512x32 SRAM macros (eight histogram banks and one shape
memory).

![Routed mpc](doc/images/mpc_routed.png)

The picture is the routed block of
[runs/cts-03-repeated-tree.rst](runs/cts-03-repeated-tree.rst), drawn on
met2 (red), met3 (green) and met4 (blue) with the SRAM macros in red. The
met4 supply straps give the even vertical lines. It is made by
`make picture-routed`, and `make picture` draws the placement by unit
(doc/images/mpc_place.png).

## Status

The design is not signed off. The full outline has been taken twice to a
routed GDS and judged by a whole `signoff run` in both modes at every
corner. Layout figures come from the flow of commit a68e0af on the RTL of
commit 0e76e58, in [runs/cts-03-repeated-tree.rst](runs/cts-03-repeated-tree.rst);
the first pass is [runs/pass-01-full-outline.rst](runs/pass-01-full-outline.rst).

**RTL freeze** is declared at commit 0e76e58 (`FIT_BINS` = 1). Both passes
ran from its netlist, and neither called for an RTL change. From here on,
an RTL change needs a reason from a report, a review or a failing test,
written in its commit message. Coverage (90% of lines and branches) and the
mutants run in CI beside the bench.

Closed:

- specification, reference model (33 tests), case files and two Murphi
  models, each model shown to catch every planted fault;
- RTL of every unit, frozen as above;
- the self-checking bench: all 12 runs pass under sign-off (23 s of
  simulation), coverage 99.5% of lines and 98.9% of branches, and 28 of 30
  mutants caught (20 of 20 in control logic);
- on the routed block, sign-off passes design, size, structure, sdc,
  equiv, rtl, gatesim, crossings, placement, macros, grid, routing (0
  router violations), power (137.4 mW), ir (0.05%), drc (0 violations),
  lvs, corners, parasitics, constrained, exceptions and goals;
- setup at every corner in the functional mode (+0.161 ns at
  ss_100C_1v60) and port skew;
- own checks on the final layout: floorplan, pins and chains
  (check_floorplan.py), the scan shift through all eight chains
  (scan_shift.py) and the four-state simulation after reset
  (reset_xcheck.py);
- the outline derived from the measured areas (doc/plan.rst, Outline): the
  current core holds 42.3%, and the reduced outline would hold 48.3%.

Open (each in signoff/pending):

- hold on scan-shift paths inside the fit engine, -1.623 ns at ss and
  -0.625 ns at ff: the gated `bin_word` trees arrive late, and the repair
  stage on the routed database (flow/eco.tcl) is written but not in the
  chain, because its reroute did not converge in time;
- in shift mode, the path from `rst_n` to the AXI readies through the
  test-mode reset bypass misses by 5.908 ns at ss, where the reset's
  maximum delay meets the port's output budget; it needs a constraint
  decision;
- clock-pin slew at tt (1,699 ps against 150), 1,043 slew and 9
  capacitance items, and 84 antenna nets (no antenna repair after detailed
  routing yet);
- check_clocks.py: `clk` registers spread 2.03 ns at ss and 1.12 ns at ff
  against 1.0 and 0.4;
- runs/signoff.csv holds the figures of the first pass;
- the reduced outline has not been built;
- the four-state simulation runs on netlists only, because Icarus 13
  cannot elaborate rtl/mpc_fit_engine.sv (an unpacked array assigned by
  generate index and read in another generate block);
- two mutants survive: the record event register of the register file left
  without reset, and the scheduler's start condition without the held
  record term. Both look equivalent at the ports, which has not been
  proved.

The block is flat, so there is no hierarchy to time flat. The SDCs set no
slew limit on clock paths, so no clock-slew script is needed; sign-off's
clocks check reads the clock-pin slew at tt, and its electrical check the
1.0 ns limit on every pin.

## Targets

Layout figures are sign-off's on the routed block of
runs/cts-03-repeated-tree.rst (flow of commit a68e0af, RTL of commit
0e76e58). Paths that touch the SRAMs rest on their typical-only Liberty.

| Target (statement of work) | Measured | Where |
|---|---|---|
| core clock 75 MHz, 0.4 ns setup uncertainty, ss 1.60 V 100 C with OCV | setup WNS +0.161 ns at ss, +1.456 at tt, +1.965 at ff (func) | runs/cts-03-repeated-tree.rst |
| hold, 50 ps uncertainty, at every corner | missed: -1.623 ns at ss, -0.999 at tt, -0.625 at ff, on scan-shift paths | runs/cts-03-repeated-tree.rst |
| AXI4-Lite clock 37.5 MHz, synchronous | timed as synchronous with `clk`; `aclk` mean 0.27 ns after `clk` at ss | runs/cts-03-repeated-tree.rst |
| modes func and scan shift at 25 MHz | two SDCs, sdc and constrained checks pass; shift-mode `rst_n` to AXI readies misses by 5.908 ns | runs/cts-03-repeated-tree.rst |
| full scan, clock gating throughout | 7,581 scan flops in eight chains, flushed by scan_shift.py on the final netlist; 217 clock gates | runs/cts-03-repeated-tree.rst |
| sample bus input 5.3 ns, result stream output 6.0 ns, AXI 13.3 ns | set by at_mean_arrival; port skew 0.743 ns passes | runs/cts-03-repeated-tree.rst |
| outline rectangle, height 1.3 times width, 42% utilization | core 2,378.20 x 3,092.64 um (1.300), 42.3% | doc/plan.rst, Outline |
| west, north, south pin rules, no east pins | check_floorplan.py passes on final.def | runs/cts-03-repeated-tree.rst |
| signal routing met1 to met4, met5 for supply | 2.96 m on met1 to met4, 0 router violations, DRC 0, LVS clean | runs/cts-03-repeated-tree.rst |
| static IR drop 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) with supplies at the met5 pins; power 137.4 mW, SRAMs 91.6 mW | runs/cts-03-repeated-tree.rst |
| eight bin updates per cycle | 8.00 (bench_bin_updates_per_cycle) | sign-off bench, test=workload |
| one channel's fit at most 1,200 cycles at one bin per cycle | 1,044 cycles (fit_cycles), `FIT_BINS` = 1 | sign-off bench, test=workload |
| all 32 channels refitted in each 1 ms epoch (75,000 cycles) | 33,412 cycles (bench_refit_cycles) | sign-off bench, test=workload |
| about 38,000 cells | 36,933 synthesized, 35,457 logic cells, 47,527 placed with taps and diodes | runs/cts-03-repeated-tree.rst |
| reduced outline at 48%, same pins | derived (48.3% of the current core), not built | doc/plan.rst, Outline |
| sign-off | not signed off: SIGNOFF FAIL in the run, whose pending list still held rows from before routing; every failing item is now in signoff/pending | signoff/pending |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks, which `.ci/run` calls: model tests, sign-off's lock, design, bench and mutants, the flow to global placement with its checks, and the early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/mpc/` and rerun only when its inputs' content changes |
| `make OUTLINE=narrow floorplan` (or any later stage) | the same stages for the reduced outline under `build/mpc_narrow/`, laid out from the full outline's netlist (`build/mpc/synth.v`) |
| `make bench` | sign-off's bench check alone |
| `make early` | sign-off's early check of the constraints and taps on the placed database |
| `make cts`, `make groute`, `make droute`, `make final` | the later stages: clock trees, global route with the trees balanced again, repair and antennas, detailed route, fill with the final database, DEF, netlist, SPEF, area sums and GDS |
| `make views` | the views for the parent, made from the final database into `build/mpc/views/` (`build/mpc_narrow/views/` with `OUTLINE=narrow`): GDS, abstract LEF, netlist, a Liberty model and SPEF at each corner and the SDC of each mode, then their checks (check_views.py) |
| `make eco` | repair on the routed database: slew, capacitance, setup and hold, the changed nets rerouted in capped rounds, then antennas; `make final` builds from it |
| `make signoff` | for each outline the flow to GDS from a clean checkout, the whole `signoff run` and `make own-checks`, then compare_pins.py on the two final DEFs; fails where one fails |
| `make signoff-narrow` | the flow to GDS, `signoff run signoff/mpc_narrow.toml` and the own checks for the reduced outline alone; the run's frozen check reads the full outline's final database |
| `make own-checks` | the project's own checks on the final layout (of the reduced outline with `OUTLINE=narrow`): floorplan, pins and chains (check_floorplan.py), clock skew, insertion and SRAM clock balance (check_clocks.py), the scan shift simulation through every chain (scan_shift.py) and the four-state Icarus simulation after reset (reset_xcheck.py) |
| `make model` | the two Murphi models, outside CI (needs the Debian package rumur) |
| `make picture`, `make picture-routed` | the placement picture and the routed picture above |

`build/` may be a link to a cache folder. Nothing in it is committed, and
every result is rebuilt from the committed files.

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, rumur for
`make model`, and the sky130A PDK with its SRAM macros and the
OpenROAD-flow-scripts sky130hd platform files, which the flow reads in
place.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets,
  clocking, floorplan and the derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, records, fit
  arithmetic and resets, as the bench verifies them.
- [doc/integration.rst](doc/integration.rst): outlines, pins, budgets,
  clocks, resets, scan, power and views, for the chip team.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the run that covers each.
- [runs/index.rst](runs/index.rst): the table of runs and a record of each.
