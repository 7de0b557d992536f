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

![Placement of mpc](doc/images/mpc_place.png)

The picture is the placed database of the run in
[runs/place-01-trial.rst](runs/place-01-trial.rst): SRAM macros dark, bank
pipeline registers blue, fit engine registers orange, scheduler purple,
register file and AXI slave green, combinational cells grey, pins red. It
is made by `make picture`.

## Status

FIGURES_STATUS

## Targets

TARGETS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks, which `.ci/run` calls: model tests, sign-off's lock, design, bench and mutants, the flow to global placement with its checks, and the early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/mpc/` and rerun only when its inputs' content changes |
| `make bench` | sign-off's bench check alone |
| `make early` | sign-off's early check of the constraints and taps on the placed database |
| `make model` | the two Murphi models, outside CI (needs the Debian package rumur) |
| `make picture` | the placement picture above |

`build/` may be a link to a cache folder. Nothing in it is committed, and
every result is rebuilt from the committed files.

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, KLayout's Python module, Python 3 with pytest, rumur for
`make model`, and the sky130A PDK with its SRAM macros and the
OpenROAD-flow-scripts sky130hd platform files, which the flow reads in
place.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, budgets,
  clocking, floorplan and the derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, records, fit
  arithmetic and resets, as the bench verifies them.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the run that covers each.
- [runs/index.rst](runs/index.rst): the table of runs and a record of each.
