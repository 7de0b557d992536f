Pass 12: clock gates per side of a macro, nearest tree points, chain ends at the pins
======================================================================================

Both outlines were built from synthesis, since the build cache was
empty, stage by stage: synthesis to placement with the unchanged scripts
of commit 8fcbe04, the scan, clock, global-route and detailed-route stages
at commit 8ced1fe, the full outline at 8 threads and the reduced outline
at 6. Timing and power that touch the SRAMs rest on their
typical-only Liberty and are estimates.

Cause
-----

In release 1.3 the reduced outline's ``clk`` registers spread 1.330 ns at
ss against the plan's 1.0 ns. runs/pass-11-far-branches.rst traced the
late leaves to what the clock stage builds: bank 3's read gate clocked
registers on both sides of its SRAM, and the balance fed it from the top
of the tree, 490 um back south, because a late branch could only walk up
its own tree. The repair passes then moved branches on the routed
database, where a long wire round a macro is slower than any estimate.

The worst functional setup path of every record since pass 3 was a scan
input, a wire of about 3 mm from a south pin to a chain head in the north
band. The domain was cut into equal-count stripes, and 4,454 of its 7,430
``clk`` flops belong to the fit engine, so some west half-stripes held no
south flop (reduced outline, chain 0: head 3,193 um from ``scan_in[0]``).

Fix
---

Commit 8ced1fe changes the clock stage (doc/plan.rst, Clock trees):

- the register pins of each clock gate are sorted into sides of the
  macros, and a gate with registers on several sides gets a clone per
  extra side on the same clock, enable and test enable, placed with its
  registers;
- any tree net whose register loads still lie on several sides gets a
  leaf buffer per side;
- a late branch hangs on the nearest buffer of its own tree within 250 um
  whose output leads its wanted arrival by at most 0.3 ns, never across a
  macro, one new branch per buffer and round, and walks up its tree only
  where none fits;
- the clock and global-route stages write the register spread on their
  estimated wires, and make runs check_clocks.py on it.

Commit 4984dec stitches each scan chain from the free flop of its domain
nearest ``scan_in[k]`` to the one nearest ``scan_out[k]``, and adds the
worst path of each port group to every stage summary.

Clock stage
-----------

From the clock stage's log::

  cts: 7 clock gates cloned for registers on another side of a macro          (reduced outline)
  cts: u_bank\[1\].u_pipe.u_write_gate.u_cell_north clones u_bank\[1\].u_pipe.u_write_gate.u_cell for 9 of 41 registers (north)
  cts: u_bank\[3\].u_pipe.u_read_gate.u_cell_south clones u_bank\[3\].u_pipe.u_read_gate.u_cell for 19 of 51 registers (south)
  clock: cts, 0 tree nets with loads on several sides of a macro
  clock: groute, 0 tree nets with loads on several sides of a macro

The full outline cloned six gates: the read gates of banks 2, 3, 5, 6 and
7 and bank 1's sum gate. The reduced outline cloned the same six and bank
1's write gate, the two branches that pass 11 traced.

check_clocks.py on the estimated wires (global-route parasitics), and on
the detailed route's extracted wires before any repair pass, run in a
session of its own (flow extraction, rules of each corner). The last
column is the reduced outline at commit 8fcbe04, built to detailed route
in a folder of its own at 8 threads:

.. list-table::
   :header-rows: 1

   * - ``clk`` register spread, ss / ff (limit 1.0 / 0.4 ns)
     - Full outline
     - Reduced outline
     - Reduced outline, 8fcbe04
   * - clock stage, global-route estimate
     - 1.168 / 0.433 ns
     - 0.858 / 0.344 ns
     - not written
   * - global route stage, its own routes
     - 0.681 / 0.288 ns
     - 0.918 / 0.371 ns
     - not written
   * - detailed route, extracted
     - 1.237 / 0.399 ns
     - 1.274 / 0.407 ns
     - 6.526 / 2.219 ns

At 8fcbe04 the balance rounds of the clock stage diverged on the reduced
outline (placement estimate: 3.215 to 7.028 ns, then 5.005 to 9.351 ns
after six rounds), and the repair passes had to bring a 6.5 ns spread in.
At 8ced1fe the same rounds end at 5.463 to 6.321 ns. ``aclk`` is balanced
as a whole at this stage, not branch by branch, and spreads about 1.5 ns
at ss on every estimate (1.509 and 1.562 ns at global route). Some SRAM
clock pins lead their bank's earliest register by up to 0.37 ns. Both are
left to the repair passes, as before.

Scan chains
-----------

At the scan stage every chain end stands 618 to 815 um from its pin, in
the central channel above banks 0 and 4, where the nearest flops are. The
stitched length rose by 1.4% (full) and 0.7% (reduced). scan_shift.py
flushed all eight chains on netlists written from both scan databases.
On the full outline's routed database the scan ports are no longer the
worst paths:

.. list-table::
   :header-rows: 1

   * - Worst setup at ss, full outline (flow extraction)
     - droute
     - eco2 routed
   * - all paths
     - -0.046 ns
     - +0.698 ns
   * - register to register
     - +0.722 ns
     - +0.698 ns
   * - sample bus
     - -0.046 ns (``smp_valid`` to bank 0's capture gate)
     - +1.330 ns
   * - result stream
     - +4.447 ns
     - +3.530 ns
   * - AXI4-Lite
     - +6.397 ns
     - +6.486 ns
   * - scan
     - +0.470 ns
     - +0.942 ns

Repair passes
-------------

The reduced outline's first repair pass, run with the repair pass of
8fcbe04, stopped in its incremental route at 70% of the first iteration::

  [ERROR DRT-1231] Pin s_axi_rdata\[22\]$_DFFE_PN0P_/RESET_B does not have access point

and its full reroute had run for 87 minutes, beside the full outline's
passes, when it was stopped to give the full outline the cores. The
reduced outline's repair passes were not run further.

The full outline's first pass, with the same repair pass, routed
incrementally without a stop: the router went from 23,162 violations in
its first round to none within its 20 rounds, and five antenna rounds
followed. Its later passes ran with the change to
flow/eco.tcl described in the next section, and each routed
incrementally:

.. list-table::
   :header-rows: 1

   * - Pass (full outline)
     - Changes
     - Route
     - Time
   * - eco1
     - 1,359 cells added, 711 moved, 924 resized, 6,383 nets
     - incremental, five antenna rounds
     - 2,811 s
   * - eco2
     - 293 added, 118 moved, 150 resized, 1,276 nets
     - incremental
     - 1,837 s
   * - eco3
     - 42 added, 18 moved, 28 resized, 208 nets
     - incremental
     - 1,433 s
   * - eco4
     - 3 repeaters, 5 nets
     - incremental
     - 302 s
   * - eco5
     - 20 added, 43 nets (branch moves)
     - incremental
     - 1,200 s
   * - eco (last)
     - 182 added, 5 moved, 3 resized, 389 nets
     - incremental
     - 792 s

No pass of the full outline was routed again in full. The six passes
took 2 h 20 min together, on a machine that also ran the reduced
outline's passes and the DRT-1231 runs below (up to 22 threads on 15
cores), against 1 h 45 min in release 1.3, whose first two passes were
routed again in full. The first pass is the long one: it repairs a fresh
detailed route (6,383 nets changed), and each of its five antenna rounds
is a whole detailed route with pin access. Every pass changed something
on the full outline, so none leaves the chain.

The first pass ran with the repair pass of 8fcbe04 and the later ones
with the change of the next section, before its comments were reworded,
so make now takes the full outline's repair passes as out of date. A
``make own-checks`` started after that commit began to run them again and
was stopped, which overwrote the first pass's logs; its figures above
were read before. The first pass was then run again with the committed
flow (commit e034c3b) from the same detailed route: the same repair
(1,359 cells added, 6,383 nets changed), no net with a cut end inside a
pin, routed incrementally to 0 violations in 2,053 s on a lighter load.
The later passes were not run again. The reduced outline's first pass was
started the same way and stopped in its first route when the session
ended its runs.

DRT-1231
--------

The stop is the router's own. It cuts its wires at the edges of its
routing tiles, which lie on gcell lines, and saves a cut end with no
extension, as it saves a wire end at a pin. Read back in a later session,
such an end inside a pin of the same net puts the pin into the tile on the
far side of the line, and if none of the pin's access points lies in that
tile the route stops. The smallest case is the reduced outline's
detailed-route database of this pass, read as flow/droute.tcl reads it,
with ``detailed_route -droute_end_iter 1`` and no edit at all (185 s)::

  [ERROR DRT-1231] Pin s_axi_rdata\[22\]$_DFFE_PN0P_/RESET_B does not have access point

The pin is the met1 reset bar of an sdfrbp_1 from x = 1,107.2 to
1,111.0 um. Its net ``net7049`` has a met1 wire cut at x = 1,110.9 um, a
gcell line and a tile edge of the first round, with all the pin's access
points west of the line. A scan of every wire of that database found one
such cut end inside a pin of its own net, this one. An older database of
the same outline had one on ``s_axi_rdata[6]`` at a line that is no tile
edge in the first rounds, and its first pass did not stop, so whether a
pass stops depends on where such a cut falls.

Commit e034c3b unroutes, before every route of a pass, each net with a
wire end on a gcell line inside one of its own pins, and prints them::

  eco: 1 nets with a cut end inside a pin unrouted (net7049)

With it, the no-edit route of that database ends with 0 violations, and
the reduced outline's first pass, which had stopped on the same pin,
routed incrementally to 0 router violations (8 threads, 89 min on the
loaded machine; two nets were still over the antenna rule after its five
antenna rounds). Its second pass, run from that database at 6 threads,
routed incrementally too (170 cells added, 123 moved, 153 resized, 1,011
nets changed, antenna repair in two rounds, 0 router violations). The full reroute stays in flow/eco_pass.sh for
any other stop, and every pass prints "routed incrementally", "routed in
full from its guides" or "routed again in full after DRT-1231".

Full outline, final layout
--------------------------

Finish 107 s and GDS 9 s. ``signoff run signoff/mpc.toml`` on the result
(without ``--record``, so runs/signoff.csv keeps release 1.3's rows)::

  PASS  equiv        6 of 6 items passed, 28 s
  PASS  slack        42 of 42 items passed, 307 s
  PASS  clocks       16 of 16 items passed, 378 s
  PASS  drc          3 of 3 items passed, 1544 s
  FAIL  record       17 of 19 items passed, 0 s
          fail cell_area_um2: 5.049e+05, recorded as 4.9386e+05 (within 9.88e+03)
          fail setup_slack_ns: 0.52575, recorded as 0.15988 (within 0.267)
  SIGNOFF FAIL mpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed, the equivalence check with the six
cloned gates among them. Only the record check failed, because two main
figures left the rows that release 1.3 recorded: the setup slack rose by
0.366 ns and the cell area by 2.2%.

The project's own checks on the same layout (run one by one, since make
took the repair passes as out of date)::

  check_floorplan: FAIL utilization: 42.7% of the core, 3.1429 mm2 (allowed 40.8% to 42.7%)
  check_floorplan: PASS chain 0 reach: first flop 726 um from scan_in[0], last 657 um from scan_out[0] (limit 1000 um)
  check_clocks: PASS clk skew at ss_100C_1v60: registers 5.114 to 6.002 ns, skew 0.888, limit 1.000
  check_clocks: PASS clk skew at ff_n40C_1v95: registers 1.896 to 2.230 ns, skew 0.334, limit 0.400
  check_clocks: PASS aclk skew at ss_100C_1v60: registers 5.251 to 5.809 ns, skew 0.558, limit 1.000
  scan_shift: PASS (all eight chains)
  xcheck: PASS

.. list-table::
   :header-rows: 1

   * - Full outline (sign-off unless marked)
     - Release 1.3 (pass 10)
     - Pass 12
   * - setup WNS ss / tt / ff, func
     - +0.160 / +1.485 / +1.991 ns
     - +0.526 / +1.692 / +2.151 ns
   * - worst setup path
     - ``scan_in[4]`` to ``bank_clear_addr[7]`` SCD
     - ``scan_in[3]`` to chain 3's head SCD, 715 um from the pin
   * - worst register-to-register setup (flow extraction)
     - not reported
     - +0.717 ns
   * - hold WNS ss / tt / ff
     - +0.313 / +0.171 / +0.087 ns
     - +0.294 / +0.134 / +0.052 ns (``scan_in[2]`` to chain 2's head)
   * - ``clk`` spread ss / ff (check_clocks.py)
     - 0.978 / 0.361 ns
     - 0.888 / 0.334 ns
   * - port registers from the mean, ``clk`` / ``aclk``
     - 0.366 / 0.315 ns
     - 0.338 / 0.313 ns
   * - clock-pin slew at tt, worst
     - 122 ps
     - 124 ps
   * - power, IR drop
     - 138.9 mW, 0.05%
     - 139.6 mW, 0.05%
   * - wire length, DRC
     - 3.018 m, 0
     - 3.028 m, 0
   * - standard cells, utilization
     - 0.4939 mm2, 42.58%
     - 0.5049 mm2, 42.73% (own ceiling 42.7%)

The worst functional margins, from the finish stage's extraction at ss
and ff: register to register +0.717 / +0.081 ns, sample bus +1.389 /
+0.113 ns, result stream +3.627 / +0.296 ns, AXI4-Lite +7.463 / +0.114 ns,
scan +0.522 / +0.050 ns. With the chain heads 700 um from their pins the
scan inputs now lose hold rather than setup: the last pass padded seven
chain heads' SCD pins with a dlygate4sd1 (for example
``u_bank[4].u_pipe.capture_address[5]`` from -0.058 to +0.141 ns).

The standard cells grew by 0.011 mm2 over release 1.3 and pass the 3.14
mm2 ceiling of check_floorplan.py by 0.003 mm2. The detailed route held
0.4721 mm2 and the first repair pass took it to 0.4970 mm2 (buffers
+0.0072, hold delay cells +0.0087, clock buffers +0.0042, diodes +0.0020
mm2). The same figures of release 1.3's passes were not kept, so the
cause of the rise is not traced; it stays on the pending list.

Not run
-------

- The reduced outline's repair passes beyond the second (run in a folder
  of its own from the first), its final layout, sign-off, own checks and
  compare_pins.py. Its clock spread on the final layout, the figure that
  this pass set out to close, is therefore not measured, and the
  pending row keeps pass 11's figure.
- The full outline's repair passes with the committed flow/eco.tcl (the
  first pass ran without the DRT-1231 change), and a clean-checkout
  ``make signoff`` of either outline; release 1.4 was not made.
- The views of either outline.

Outcome
-------

The clock stage change brings the reduced outline's ``clk`` spread within
the plan on the clock and global-route estimates (0.858 and 0.918 ns at
ss), and to 1.274 ns on the extracted detailed route before any repair
pass, against 6.526 ns with the release's flow. On the full outline's
final layout it is 0.888 ns, where release 1.3 had 0.978 ns. The scan ports no longer set the functional
setup margin: the worst setup path at sign-off rose from +0.160 to +0.526
ns. The repair passes routed incrementally on both outlines once the cut
pins are unrouted. The full outline misses its own utilization ceiling by
0.003 mm2, and the reduced outline's final layout is the next run.
