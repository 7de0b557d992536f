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

The picture is the routed full outline of pass 10 in
[runs/pass-10-clock-spread.rst](runs/pass-10-clock-spread.rst), drawn on
met2 (red), met3 (green) and met4 (blue) with the SRAM macros in red. The
fit engine fills the band at the top left, west of the shape memory, and
the met4 supply straps give the even vertical lines. It is made by
`make picture-routed`, and `make picture` draws the placement by unit
(doc/images/mpc_place.png).

## Status

Release 1.3 (commit 36dad0e) is the release. One `make signoff` from a
clean checkout of that commit rebuilt both outlines from synthesis to GDS;
the full outline ended in SIGNOFF PASS (29 checks passed) with every own
check passing, and the reduced outline passed the sign-off command
(SIGNOFF PASS, 30 passed) and compare_pins.py, but check_clocks.py failed
on its `clk` register spread (1.330 ns at ss against the plan's 1.0 ns,
0.468 ns at ff against 0.4), so the make ended in an error
([runs/signoff-01-clean-checkout.rst](runs/signoff-01-clean-checkout.rst),
[runs/release-1.3.rst](runs/release-1.3.rst)). The block is not signed
off.

Head's flow (commit e20e351) differs from the release in these ways:

- the clock stage clones a clock gate for each side of a macro that its
  registers lie on, splits any tree net whose loads lie on two sides, and
  hangs a late branch on the nearest buffer of its tree within 250 um that
  fits, instead of the top of its own tree; check_clocks.py runs on the
  estimated wires of the clock and global-route stages (pass 12,
  [runs/pass-12-clock-sides.rst](runs/pass-12-clock-sides.rst));
- each scan chain starts and ends on the flops nearest its pins (618 to
  815 um away), so no scan port path crosses the die (pass 12);
- the repair passes unroute, before each route, the nets whose wire the
  router cut on a gcell line inside one of their own pins, the cause of
  the DRT-1231 stops, and route incrementally (pass 12);
- the repair passes size up the drivers of clock nets inside the tree but
  give them no far-group buffer, and the fifth pass hangs at most one new
  branch on a buffer and none on a clock gate (commit 7c3084f,
  [runs/trial-10-inner-clock-nets.rst](runs/trial-10-inner-clock-nets.rst));
- the fifth pass moves a late subtree at its top before the gates and
  leaves below it, and balances every register group beyond 0.40 ns of the
  mean instead of 0.45 (commits 6c924b7 and e20e351,
  [runs/trial-11-late-subtrees.rst](runs/trial-11-late-subtrees.rst)).

A clean-checkout `make signoff` of commit 4167984, whose flow is head's,
was started at 12:54 as the build that release 1.4 is to be made from
([runs/signoff-04-clean-checkout.rst](runs/signoff-04-clean-checkout.rst)).
Its full outline reached GDS in 3 h 04 min, every repair pass routed
incrementally, and its part ended with exit status 0: SIGNOFF PASS (29
passed), check_floorplan.py passing (utilization 3.1375 mm2 of the 3.14
mm2 ceiling), check_clocks.py passing (`clk` spread 0.957 ns at ss and
0.335 ns at ff), scan_shift.py and reset_xcheck.py passing; setup +0.537
ns at ss, hold +0.019 ns at ff. Its databases are byte for byte those of
trial 11 ([runs/trial-11-late-subtrees.rst](runs/trial-11-late-subtrees.rst)).
The reduced outline's part ended at 20:09 (its repair passes take 1 to
1.6 hours each at 6 threads, so the make took 7 h 15 min) and the make
with an error: the reduced outline failed the sign-off command on its
antenna and electrical classes and check_clocks.py, and compare_pins.py
passed. A rerun of its last two passes and finish stage
from the same fourth-pass database, with the same flow and thread count
(the make's first four passes matched the rerun's byte for byte), ends
with the `clk` registers 1.096 ns apart at ss (the plan's limit is 1.0
ns; release 1.3 gave 1.330) and 0.335 ns at ff (met), and the shape
memory's clk0 pin 0.026 ns before its module's earliest register, so
check_clocks.py fails there on two items (signoff/pending);
check_floorplan.py passes (3.1295 mm2). A sign-off run of that rerun's
final layout fails on two more classes that release 1.3 passed: electrical
(12 pins over the 1.0 ns slew limit at ss, worst 1.339 ns, below the fit
engine's gate `g_bin_word[36]`, an sdlclkp_1 that the clock stage gave
three clkbuf_16 loads and that no repair pass sizes up since commit
7c3084f) and antenna (one clock leaf net at a ratio of 420.57 against
400). Release 1.4 therefore cannot be made from commit 4167984, and
release 1.3 stays the release; head's full-outline figures are better
than release 1.3's (setup +0.537 ns against +0.160), its hold margin at
ff thinner (+0.019 ns against +0.087), and its reduced outline worse on
those two classes.

Closed:

- specification, reference model (33 tests), case files and two Murphi
  models, each model shown to catch every planted fault;
- the self-checking bench: all 12 runs pass under sign-off, coverage over
  90% of lines and branches, and 28 of 30 mutants caught (20 of 20 in
  control logic); the two survivors are proved to change no port under
  the specification's reset rule (`make formal`, abc pdr, with controls
  that must fail; the proofs cover the blocks around each mutant with every
  other input free and `scan_en` at 0, not the whole netlist);
- both outlines: every class of the sign-off command, among them slack
  (setup and hold at every corner in both modes), clocks (clock-pin slew,
  port registers within 0.386 ns of the mean for `clk` and 0.315 ns for
  `aclk`), electrical, antenna, drc, lvs, ir, goals and, for the reduced
  outline, frozen;
- the clock tree: leaf nets kept within 250 um of their driver at the
  clock stage (pass 8), the clock branches of port registers and of every
  register group more than 0.45 ns from the mean moved on the routed
  database (passes 9 and 10), the `clk` registers of the full outline
  within 0.978 ns at ss and 0.361 ns at ff;
- the port budgets are read on extracted wires in the last repair passes:
  the SDC picks the register nearest the mean arrival as it is read, and
  the earlier passes read it before their SPEFs (pass 9);
- in shift mode the resets are held high by case analysis, as the scan
  shift does, so the path from `rst_n` to the AXI readies is not timed
  against the port budget;
- compare_pins.py finds every west, north and south pin of the two
  outlines identical and no east pin (pass 10);
- the flow repeats: a clean-checkout `make signoff` (both outlines side by
  side, 8 and 6 threads) rebuilt pass 10's databases byte for byte;
- release 1.3 on those databases: both outlines pass the release bars;
- at head, the clock stage clones a gate per side of a macro and leaves
  no tree net with loads on two sides of one (0 on both outlines at the
  clock and global-route stages of pass 12);
- at head, each scan chain starts and ends on the flops nearest its pins,
  618 to 815 um away, which check_floorplan.py holds within 1,000 um, and
  the stage summaries give the worst path of each port group (pass 12);
- at head, the DRT-1231 stops are traced to wire ends that the router cut
  on a gcell line inside a pin; every repair pass of both outlines in the
  clean-checkout run of 7c3084f routed incrementally;
- the full outline's utilization: 3.1373 mm2 in the clean-checkout run of
  7c3084f and 3.1375 mm2 with head's flow (trial 11), under the 3.14 mm2
  ceiling that pass 12 missed, once the first repair pass no longer puts
  far-group buffers on clock nets inside the tree;
- the full outline's `clk` spread with head's flow: 0.957 ns at ss and
  0.335 ns at ff on the final layout of trial 11;
- the interface document and the plan give the `irq` latency, the edges
  at which the refit reads a channel's enable, shape select and lock, when
  a register write takes effect, when a shape-memory access counts as
  waiting, that a read leaves an RC register unchanged, that a boundary at
  the edge at which `REFIT_BUSY` falls is an overrun, when `REFIT_BUSY`
  rises, and when a transfer presented during a core reset is accepted
  (commit 01fb05a). They were read from the RTL and checked in a scratch
  simulation that is not in the repository; the bench was not extended
  for them. The RTL did not
  change for them, and the reset synchronizer's comment now matches the
  RTL (commit ea59c56, comment only).

Open:

- check_clocks.py on the reduced outline (signoff/pending): its `clk`
  registers spread 1.096 ns at ss on the final layout of head's flow
  (1.330 ns in release 1.3; the plan's limit is 1.0 ns), and the shape
  memory's clk0 pin comes 0.026 ns before its module's earliest register.
  The fifth repair pass finds no tree buffer within reach early enough
  for one late subtree and for the branches below the fit engine's gate
  `g_bin_word[36]`; head's clock stage (gates cloned per side of a macro,
  branches fed from the nearest tree buffer) gave 0.918 ns at global
  route but 1.274 ns on the extracted detailed route;
- release 1.4 has not been made: the clean-checkout `make signoff` of
  commit 4167984 passed the full outline (every own check and the release
  bars included), but its reduced outline, rebuilt by a rerun of the same
  last passes, fails sign-off's electrical class (clock slew 1.339 ns
  below the gate `g_bin_word[36]`) and antenna class (one net at 420.57
  against 400), both on the pending list; the repair passes need to size
  up a clock gate whose net inside the tree is over the slew target, and
  the last pass's antenna rounds, which end after five rounds without
  checking that every net meets the rule, to stop on a net left over it,
  before another clean-checkout run;
- the fifth repair pass still times a branch that it hangs by the old
  extracted wires of the net it joins, which hold no wire to the new pin;
  head limits the harm (one new branch per buffer, none on a clock gate,
  a late subtree moved once at its top), and its estimate missed the
  final spread by 0.08 ns at each end in trial 11;
- the full outline's hold margin with head's flow is +0.019 ns at ff in
  trial 11 (sign-off and the flow's extraction agree), thinner than the
  +0.096 ns of the 7c3084f run;
- the repair passes route incrementally now, but each incremental route
  sweeps the whole die and starts from thousands of router violations
  even for a few dozen changed nets (4,631 in the reduced outline's fifth
  pass, 42 nets), and each antenna round routes again: the reduced
  outline's passes take 1 to 1.6 hours at 6 threads, and a clean-checkout
  `make signoff` about 7.5 hours, against the four-hour aim;
- the four-state simulation runs on netlists only, because Icarus 13
  cannot elaborate rtl/mpc_fit_engine.sv (an unpacked array assigned by
  generate index and read in another generate block);
- no chip-level timing has been run with the hand-off views.

The block is flat, so there is no hierarchy to time flat. The SDCs set no
slew limit on clock paths, so no clock-slew script is needed; sign-off's
clocks check reads the clock-pin slew at tt, and its electrical check the
1.0 ns limit on every pin.

## Targets

Layout figures are sign-off's on the routed databases of pass 10 in
runs/pass-10-clock-spread.rst (RTL of commit 0e76e58), which the
clean-checkout `make signoff` of commit 36dad0e rebuilt byte for byte
(runs/signoff-01-clean-checkout.rst); they are the databases of release
1.3. The full outline's figures with head's flow (commit e20e351) are
in the Status section above and in
[runs/trial-11-late-subtrees.rst](runs/trial-11-late-subtrees.rst). Paths and
power that touch the SRAMs rest on their typical-only Liberty and are
estimates.

| Target (statement of work) | Full outline | Reduced outline |
|---|---|---|
| core clock 75 MHz, 0.4 ns setup uncertainty, ss 1.60 V 100 C with OCV | met: +0.160 ns at ss, +1.485 at tt, +1.991 at ff, both modes | met: +0.048 ns at ss (`scan_in[0]` to `u_fit.bin_word[810]` SCD), +1.295 at tt, +1.839 at ff, both modes |
| hold, 50 ps uncertainty, at every corner | met: +0.313 ss, +0.171 tt, +0.087 ff, both modes | met: +0.332 ss, +0.163 tt, +0.096 ff, both modes |
| AXI4-Lite clock 37.5 MHz, synchronous | timed as synchronous; `aclk` mean 107 ps before `clk` at ss | timed as synchronous; `aclk` mean 105 ps before `clk` at ss |
| modes func and scan shift at 25 MHz | two SDCs; sdc, constrained and exceptions pass | the same SDCs; the same checks pass |
| full scan, clock gating throughout | 7,581 scan flops in eight chains, flushed by scan_shift.py; 217 clock gates | the same, flushed by scan_shift.py |
| sample bus input 5.3 ns, result stream output 6.0 ns, AXI 13.3 ns | budgets met; port registers 0.366 ns (`clk`) and 0.315 ns (`aclk`) from the mean at ss | budgets met; port registers 0.386 ns (`clk`) and 0.309 ns (`aclk`) from the mean at ss |
| clock-pin slew 150 ps at tt | met: worst 122 ps | met: worst 133 ps |
| outline rectangle, height 1.3 times width, 42% utilization | core 2,378.20 x 3,092.64 um, 42.6%, die 7,469,702 um2 (goal 7,448,000 to 7,598,000) | core 2,081.04 x 3,092.64 um, 48.5%, die 6,544,226 um2 (goal 6,525,000 to 6,657,000) |
| west, north, south pin rules, no east pins; same pins in both outlines | check_floorplan.py passes | check_floorplan.py and compare_pins.py pass |
| signal routing met1 to met4, met5 for supply | 3.02 m, DRC 0, LVS clean, no antenna net, no pin over the 1.0 ns slew limit (worst 0.776 ns) | 3.07 m, DRC 0, LVS clean, no antenna net, no pin over the slew limit (worst 0.820 ns) |
| static IR drop 3% per rail, 6 mW per SRAM | 0.05% (0.91 mV) at 138.9 mW | 0.05% (0.91 mV) at 139.9 mW |
| eight bin updates per cycle | 8.00 (bench_bin_updates_per_cycle) | same netlist |
| one channel's fit at most 1,200 cycles at one bin per cycle | 1,044 cycles (bench_fit_cycles), `FIT_BINS` = 1 | same netlist |
| all 32 channels refitted in each 1 ms epoch (75,000 cycles) | 33,412 cycles (bench_refit_cycles) | same netlist |
| about 38,000 cells | 36,933 synthesized, 35,457 cells at sign-off without buffers and ties | 36,933 synthesized |
| clock spread (plan: 1.0 ns at ss, 0.4 ns at ff) | met: 0.978 and 0.361 ns (check_clocks.py) | missed: 1.330 and 0.468 ns (check_clocks.py, on the pending list; pass 11 at head's flow: 1.123 and 0.386 ns) |
| sign-off | SIGNOFF PASS (29 passed) from a clean-checkout `make signoff`, every own check passes, release run passes | SIGNOFF PASS (30 passed) from the same `make signoff`, release run passes; check_clocks.py fails |

## Release

Release 1.3 is at commit 36dad0e, on the databases that a clean-checkout
`make signoff` of that commit rebuilt
([runs/release-1.3.rst](runs/release-1.3.rst)). `signoff run --release`
ends in SIGNOFF PASS on both outlines: 30 checks passed on the full one
and 31 on the reduced one (frozen and record among them).
Nothing is open in either configuration, and the record check finds the
main figures at their committed rows. The block is still not signed off,
since check_clocks.py fails on the reduced outline's `clk` spread (on the
pending list with its cause and best figure). Release 1.2
([runs/release-1.2.rst](runs/release-1.2.rst)) was run on the same
databases built stage by stage; releases 1.1 and 1.0
([runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-1.0.rst](runs/release-1.0.rst)) were made with the clocks
class open.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks, which `.ci/run` calls: model tests, sign-off's lock, design, bench and mutants, the flow to global placement with its checks, and the early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/mpc/` and rerun only when its inputs' content changes |
| `make OUTLINE=narrow floorplan` (or any later stage) | the same stages for the reduced outline under `build/mpc_narrow/`, laid out from the full outline's netlist (`build/mpc/synth.v`) |
| `make bench` | sign-off's bench check alone |
| `make early` | sign-off's early check of the constraints and taps on the placed database |
| `make cts`, `make groute`, `make droute`, `make final` | the later stages: clock trees, global route with the trees balanced again, repair and antennas, detailed route, fill with the final database, DEF, netlist, SPEF, area sums and GDS; the clock and global-route stages also run check_clocks.py on their estimated wires, which only reports there |
| `make views` | the views for the parent, made from the final database into `build/mpc/views/` (`build/mpc_narrow/views/` with `OUTLINE=narrow`): GDS, abstract LEF, netlist, a Liberty model and SPEF at each corner and the SDC of each mode, then their checks (check_views.py) |
| `make eco` | repair on the routed database in six passes, each on its own extraction of the pass before: in the first two the clock trees mended (late leaves, far leaf buffers, early SRAM clock pins, clock nets over the slew target), then slew, capacitance, setup and hold, the changed nets rerouted in capped rounds, and antennas; the third repairs only; the fourth puts repeaters on signal nets whose extracted slew is over the target; the fifth moves each late subtree at its top and then the clock branches of port registers and of any register group more than 0.40 ns from its clock's mean, a branch with no early enough buffer within 300 um hanging on one up to 600 um away through a clkbuf_16 beside it, at most one new branch on a buffer and none on a clock gate; the last reads the port budgets again on the extracted wires and repairs once more, with delay cells at the hold endpoints that the repair leaves; before each route a pass unroutes the nets whose wire the router cut on a gcell line inside one of their own pins, which stopped the incremental route with DRT-1231, and a pass that still stops so runs again with every net routed from its guides (flow/eco_pass.sh); each pass prints how it was routed; `make final` builds from it |
| `make signoff` | both outlines side by side (a make of two jobs: the full outline at `THREADS`=8, the reduced one at `NARROW_THREADS`=6), each from synthesis to GDS, the whole `signoff run --record` (`SIGNOFF_CORES`=8) and `make own-checks`, then compare_pins.py on the two final DEFs; each outline's exit status is kept in build/signoff/status and the make fails where one fails; about three hours for the full outline and six for the reduced one on this machine in release 1.3, when the repair passes were routed again in full; at c428e51, with every pass routed incrementally, the full outline reached GDS in 2 h 49 min and its sign-off and own checks in 3 h 24 min |
| `make signoff-narrow` | the flow to GDS, `signoff run signoff/mpc_narrow.toml` and the own checks for the reduced outline alone; the run's frozen check reads the full outline's final database |
| `make own-checks` | the project's own checks on the final layout (of the reduced outline with `OUTLINE=narrow`): floorplan, pins and chains (check_floorplan.py), clock skew, insertion and SRAM clock balance (check_clocks.py), the scan shift simulation through every chain (scan_shift.py) and the four-state Icarus simulation after reset (reset_xcheck.py) |
| `make model` | the two Murphi models, outside CI (needs the Debian package rumur) |
| `make formal` | the proofs that the two surviving mutants change no port, with their controls, outside CI |
| `make picture`, `make picture-routed` | the placement picture and the routed picture above |

`build/` may be a link to a cache folder. Nothing in it is committed, and
every result is rebuilt from the committed files.

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, rumur for
`make model`, SymbiYosys with ABC for `make formal`, and the sky130A PDK with its SRAM macros and the
OpenROAD-flow-scripts sky130hd platform files, which the flow reads in
place.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets,
  clocking, floorplan and the derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, records, fit
  arithmetic and resets, as the bench verifies them, apart from the rules
  of commit 01fb05a, for which the bench was not extended.
- [doc/integration.rst](doc/integration.rst): outlines, pins, budgets,
  clocks, resets, scan, power and views, for the chip team.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the run that covers each.
- [runs/index.rst](runs/index.rst): the table of runs and a record of each.
