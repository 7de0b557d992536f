Trial 8: clock repeaters halfway to far groups, full outline (dropped)
=====================================================================

A seventh attempt at the clock-pin slew items, tried on the full outline
from the detailed routes of commit 320bf01 in a build folder of its own,
at 8 threads, with the four-pass repair of commit fd15f05 and one change to
the clock-net split. It was stopped in the third pass and is not in the
flow. The reduced outline was started beside it and stopped in its first
pass once the full outline had failed.

Idea
----

Pass 7 showed that the clock-pin slew items sit on nets whose driver
carries 0.2 to 0.3 pF of wire to a lone load or a split buffer 450 to
550 um away (runs/pass-07-slow-nets.rst). The split of passes 1 and 2
puts its clkbuf_8 beside a far group of three or more loads, so the driver
still sees the whole wire, and lone loads get nothing. In the trial every
far group, lone loads too, got its clkbuf_8 halfway between the driver and
the group, so that the driver and the repeater each see about half the
wire::

  eco: 172 clock nets over 0.20 ns of slew, 203 buffers added at far groups
  eco: 132 clock nets over 0.20 ns of slew, 69 buffers added at far groups

Pass 6 had added 36 and 8 buffers at the same points.

Result
------

The clock-pin slew improved as intended. Read at every register and
macro clock pin on the second pass's extracted wires at tt:

.. list-table::
   :header-rows: 1

   * - After the second pass (flow's extraction, tt)
     - Pass 6
     - Trial 8
   * - register clock pins over 150 ps
     - 98
     - 50
   * - worst register clock pin
     - 394 ps
     - 263 ps
   * - tree pins over 150 ps (buffers, gates and registers)
     - 469
     - 369

The balance did not hold. Every far group gained a stage, so the mean
``clk`` insertion at ss rose from 5.382 to 6.645 ns, above the plan's
6.0 ns limit, and the near loads, whose drivers lost half their wire,
came out up to 1.27 ns ahead of the mean. The second pass's extracted
wires read::

  stage eco2_routed            pass 6     trial 8
  setup_wns_ns                 -0.891     -0.152
  hold_wns_ns                  +0.036     -0.333
  hold_tns_ns                   0.000     -8.233
  clk_mean_insertion_ss_100C_1v60_ns   5.382   6.645

The third pass then gave 22 ungated leaves a delay cell each (19 of them
clkdlybuf4s50_1, for leaves 0.84 to 1.27 ns early), and its detailed
route stopped on a pin that the legalized cells left without an access
point::

  eco: clock_delay_driver_net_4010516 1.269 ns early, sky130_fd_sc_hd__clkdlybuf4s50_1 added
  eco: eco3 repair, 177 cells added, 28 moved, 37 resized, 517 nets changed
  [ERROR DRT-1231] Pin res_data\[40\]$_DFF_PN0_/RESET_B does not have access point

Decision
--------

Dropped. Halving the wires halves the slew items, but a repeater on each
far branch at the repair stage unbalances a tree that the clock stage
built on the old loads, and the delay cells that would restore the
balance cost more than the slew items gained. The fix belongs in the
clock stage, where the far loads of each leaf can be clustered and
balanced before routing. That needs the clock tree, global and detailed
routes rebuilt for both outlines, some six hours of runs, and was not
started. The router's access-point error was not investigated further,
since the trial was dropped before it.
