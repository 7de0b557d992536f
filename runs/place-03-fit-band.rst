Placement 3: the fit engine in its band, the trees balanced on each route
=========================================================================

The frozen netlist (RTL of commit 0e76e58) placed again with the fit
engine held to the north band, then the reworked clock and global-route
stages (flow of commit 14d2763), judged at global route before detailed
routing. Timing that touches the SRAMs rests on their typical-only
Liberty and is an estimate.

Cause
-----

On clock tree 3 the clock-pin slew of 872 ``bin_word`` registers reached
1,699 ps at tt. The leaf nets had clkbuf_16 drivers and nine loads, yet
0.62 pF: their routes were up to 3.4 mm long for a 95 by 380 um box, a
third of it on met1. The gated roots above them had the same detours, and
the guide of one (``clknet_0_u_fit.g_bin_word[41]``) ran on met1 from the
central channel west around column A to x = 150 um. The placer had packed
the fit engine's 64-word bin array into the 240 um central channel between
bank rows 2 and 3 (doc/images/mpc_place.png of that run), where the bank
transport and load routes already use most of met2 to met4, so the global
router detoured every net of the array. A global route of the clock tree 3
database with ``-clock met3-met4`` showed 171 of 838 non-leaf tree nets
with guides on met1 and met2 after the first route, so the router does not
keep the clock layer range where met3 and met4 are full.

The same detours explain most of the 1,043 slew items (the ``load_word``
broadcast into the array) and the late ``bin_word`` leaves that the hold
misses came from.

Fix
---

- The fit engine's cells are held to the north band west of the shape
  memory (250 to 1,160 um by 2,430 to 3,000 um) during global placement
  only. Its registers are found by name and its logic by connectivity (a
  cell joins when all its drivers or all its loads are members), 25,433
  cells and 0.232 mm2.
- Delay cells no longer drive register pins: a clkbuf_8 drives the
  registers behind each one. Late leaves are hung higher in the tree, as
  late gates were.
- The global-route stage balances the trees again on its own routes
  before repair, because the clock stage's global route is not repeated.
- Each global route reports the tree nets that run below met3.

::

  place: 25433 fit engine cells held to the north band
  route: first route, 62 of 827 tree nets run below met3
  route:   clknet_leaf_40_clk 773 um
  route: after repair and antennas, 78 of 868 tree nets run below met3
  route:   clock_repeater_net_1410392 1083 um
  cts: global_routing parasitics, clk registers 5.169 to 6.204 ns
  cts: round 4, 1 changes, clk registers 5.233 to 6.204 ns

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 3
     - Placement 3
   * - tree nets with runs below met3 after repair (longest)
     - 120 of 1,007 (3.5 mm)
     - 78 of 868 (1.1 mm)
   * - ``clk`` registers at ss, global-route estimate
     - 5.70 to 6.73 ns
     - 5.23 to 6.20 ns
   * - setup WNS at ss / hold WNS at ff (flow estimate)
     - -0.057 / -0.647 ns
     - -0.238 / +0.048 ns
   * - antenna violations left by repair at global route
     - 47
     - 77
   * - global route usage met1 / met2 / met3 / met4
     - 15.3 / 19.0 / 12.8 / 9.0%
     - 15.9 / 19.4 / 12.3 / 8.6%
   * - stage run times: clock, global route, detailed route (8 threads)
     - 826, 970, 1,193 s
     - 632, 420, 1,360 s

The remaining setup miss at global route is the functional-mode budget of
``scan_out[4]`` from ``bank_clear_addr[5]``, whose leaf is still 1.0 ns
later than the mean: its branch buffer stands above row 3 at x = 438 um
and reaches the leaf in the central channel through two repeaters.

Not settled
-----------

The router still puts some tree nets on met1 and met2; the longest run
fell from 3.5 mm to 1.1 mm but did not go. No per-net layer range is
offered by the global router of this installation.
