# Flow settings by stage

# Design and run
set design mpc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mpc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Cells
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Synthesis
# ABC maps for delay at the slow corner. The target leaves room for clock-to-Q,
# setup, 0.4 ns of uncertainty, the 5% derate and about 1.5 ns of wire inside
# the 13.333 ns period.
set abc_delay_ps 10000
set abc_driver_cell sky130_fd_sc_hd__buf_4
set abc_load_ff 10

# Outline
# The core was sized on the trial netlist for 42% utilization at a height of
# 1.3 times the width. The frozen netlist fills it to 42.3% with its taps and
# 2.561 mm2 of macros, so it was kept at freeze. The width is a whole number of
# 0.46 um sites and the height of 2.72 um rows.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "full"}]
set full_core_width 2378.20
set core_height 3092.64
set core_margin_x 10.12
set core_margin_y 10.88
set site_width 0.46
# The reduced outline gives up an east strip of one eighth of the full width,
# rounded down to whole sites (646 sites, 297.16 um), and keeps the height.
# North and south pins stay west of 7/12 of the full width, so both rules hold
# in both outlines.
set east_strip_fraction [expr {1.0 / 8}]
set pin_bound_fraction [expr {7.0 / 12}]
switch $outline {
  full {
    set core_width $full_core_width
  }
  narrow {
    set strip_sites [expr {int(floor($east_strip_fraction * $full_core_width / $site_width))}]
    set core_width [format %.2f [expr {$full_core_width - $strip_sites * $site_width}]]
  }
  default {
    error "settings: outline $outline is neither full nor narrow"
  }
}

# Bank columns
# Column A (banks 0-3) is in R0, column B (banks 4-7) is mirrored about the
# y axis, so the port 1 pins of both face the central channel.
set west_strip 239.20
set central_channel 240.12
set bank_orient_a R0
set bank_orient_b MY

# Bank rows
# The lowest channel holds only the write stage of banks 0 and 4. The others
# hold the read-data and add stages of the bank below and the write stage of
# the bank above.
set bottom_channel 120.0
set row_pitch 607.0

# Shape memory
# It stands above column B, turned R180 so that its port 1 pins face the fit
# engine to the south and west. The gap above it takes the port 0 wiring, and
# is what the height leaves: 3092.64 - (120 + 3 x 607 + 416.54) - 190.46 -
# 416.54 = 128 um, the 190.46 um below it being the read channel of row 3.
set shape_top_gap 128.0
set shape_orient R180
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, the global-routing
# cell, in die coordinates. At other offsets the cells along the macro's upper
# pins lose most of their capacity and overflow.
set sram_top_pitch 6.9
set sram_top_offset 0.8

# Keep-outs
set macro_halo 8.0
set min_row_length 14.0
set mouth_blockage_width 30.0

# Pins
# West edge, north to south: result stream at a dense pitch beside the fit
# engine, then the sample bus spread over the height of the bank rows.
set west_layer met3
set west_top_gap 20.4
set result_pin_pitch 6.80
set sample_pin_gap 40.8
set sample_pin_pitch 25.84
set north_layer met2
set north_first_x 255.30
set north_pin_pitch 9.20
set south_layer met2
set south_pin_pitch 9.20
set pin_length 1.0

# Power grid
# At 130 mW the block draws 72 mA from 1.8 V. The met5 straps are the block
# pins, so current reaches the cells over at most one met4 half-pitch and one
# met1 half-pitch. At 27 um pitches that is under 1 mV of drop per rail for a
# cell density of 15 mA/mm2, and the via stacks, two per strap crossing, add
# less again. The pitch is kept at the platform's so that the met4 straps
# leave 94% of met4 to the signals in the channels.
set rail_width 0.48
set met4_strap_width 1.60
set met4_strap_pitch 27.14
set met4_strap_offset 13.57
set met5_strap_width 1.60
set met5_strap_pitch 27.20
set met5_strap_offset 13.60
set sram_grid_halo 2.0

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.55
# The fit engine is held to the north band west of the shape memory during
# global placement. Left free, the placer packed the 64-word bin array into
# the central channel between bank rows 2 and 3, where the transport and load
# routes already crowd met2 to met4 and the array's clock and load nets
# detoured by up to 3 mm. The band holds the engine's 0.23 mm2 of cells at
# about 45%. It starts above the read-data stages of row 3 and leaves a strip
# under the north pins for the AXI slave and the register file, and it is the
# same in both outlines.
set fit_region_pattern u_fit.*
set fit_region {250.0 2430.0 1160.0 3000.0}
set conb_padding 1
set min_routing_layer met1
set max_routing_layer met4

# Scan
# Chain 7 holds the aclk domain, chains 0 to 6 the clk domain, west to east as
# their pins are. Chains are stitched along bands of this height, about the
# best for some 500 flops in a half stripe of 170 by 3000 um.
set scan_chains {clk {0 1 2 3 4 5 6} aclk {7}}
set scan_band_height 50.0
set scan_port_buffer sky130_fd_sc_hd__buf_4
set sync_first_stages {u_core_reset.stage1* u_axi_reset.stage1*}
# Each chain starts and ends on the free flops nearest its pins, and
# check_floorplan.py holds both ends within this distance of them, in um. No
# flop stands south of banks 0 and 4, so the nearest are 620 to 810 um away.
set scan_end_reach 1000

# Clock tree
# Both trees start at their pins on the south edge. The SRAM clock pins are
# left out of the build and joined to the leaf that clocks their own bank's
# registers. aclk has about 150 registers against 7,400 on clk, most of them
# behind clock gates, so its tree is some 3.6 ns shorter at the slow corner.
# Delay cells at its pin delay it until its mean insertion is within the
# target of clk's.
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 20
set cts_cluster_diameter 60
set sram_clock_pins {clk0 clk1}
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp*
set clock_gate_driver sky130_fd_sc_hd__sdlclkp_4
# A clock gate's registers are on one side of the macros when a chain of
# them joins, each within this distance of the next with no macro between,
# in um. A bank SRAM with its halo is 432 um tall, and each channel holds
# its stages at a few um apart.
set clock_side_link 150
# Clock gates are clustered like registers, about one bank stage apart.
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 150
# Branches are balanced to the mean of the gated registers with delay
# cells, listed with their delays at the slow corner under a light load.
set clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.36
  sky130_fd_sc_hd__clkbuf_2 0.18
}
set clock_balance_tolerance 0.15
# A late branch hangs on the nearest buffer of its tree within this reach,
# in um, that leads its wanted arrival by no more than the overshoot, in
# ns, about one buffer level at ss. The reach is that of a leaf net, since
# a gate's clock pin is routed like a register's: bank 3's capture gate,
# hung on a leaf buffer 689 um away, came out 1.7 ns late on the global
# route.
set clock_branch_reach 250
set clock_branch_overshoot 0.3
# Tree drivers get repeaters towards loads further than this, in um.
set clock_repeater sky130_fd_sc_hd__clkbuf_8
set clock_repeater_distance 400
set sram_clock_driver sky130_fd_sc_hd__clkbuf_4
set clock_leaf_driver sky130_fd_sc_hd__clkbuf_8
# A leaf net, one that reaches a register or clock gate, may reach this far
# from its driver, in um. The global router keeps only the other tree nets
# on the clock layers, and leaves routed on met1 and met2 over 450 to 650 um
# reached 0.39 ns of slew at tt. The fit engine's leaves, up to 230 um on
# met1 and met2, stayed near 0.12 ns.
set clock_leaf_reach 250
# Loads of a leaf net that breaks the reach are gathered in groups within
# this distance of the farthest load left, in um, each with its own buffer.
set clock_leaf_group 100
set clock_delay_rounds 6
set aclk_delay_steps 6
set aclk_balance_target 0.15
set aclk_balance_limit 0.30

# Timing repair
# The setup margin covers the step from the flow's last estimate to the
# sign-off timing. On clock tree 3 the flow's extracted setup was 0.03 ns
# worse than sign-off's and its global-route estimate 0.22 ns worse, while
# sign-off reads maximum RC at the slow corner where the flow extracts with
# nominal rules.
set setup_margin 0.1
set hold_margin 0.1

# Global route
# Clock nets stay off met1 and met2, where the cells' pins crowd them.
set min_clock_layer met3
set congestion_iterations 50

# Antennas
# Repair aims 10% under the limit, since detailed routing lengthens wires.
# A margin of 30 took five rounds and over 7,500 diodes, each round a new
# global route, and had not finished after 38 minutes.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 3
set antenna_ratio_margin 10

# Detailed route
set droute_iterations 64

# Repair on the routed database
# Slew and capacitance are repaired under the limits by these percentages,
# because the slow corner's maximum RC still moves from the flow's
# extraction to sign-off's. At 20% sign-off found 68 slew items, at 40% 11. A patch among kept wires converges in a few
# rounds or not at all, and the nets of any violation left are then routed
# afresh in a few more.
set eco_slew_margin 40
set eco_cap_margin 40
set eco_droute_iterations 20
set eco_cleanup_rounds 3
# Diodes lengthen some routes, so a net can break the rule again in the
# next round. Three rounds left one net on the reduced outline.
set eco_antenna_rounds 5
# Ungated leaves later than this after the mean clk arrival, in ns, are hung
# higher, and in the third pass those earlier by as much get a delay cell.
# Port registers may stand 0.5 ns from it.
set eco_late_leaf 0.3
# Leaf buffers whose registers all lie further than this, in um, move to
# them. A clkbuf_16 reached 165 ps of slew at tt on registers 360 um away.
set eco_leaf_reach 200
# A late leaf may be hung this far early, in ns.
set eco_leaf_overshoot 0.2
# SRAM clock pins are delayed to this much after their module's earliest
# register, in ns, since routing of the new cell moves them a little.
set eco_sram_margin 0.05
# The lead at ff is scaled by this ratio of a delay cell's delay at ss to ff,
# since the cells that cover it are chosen by their delay at ss.
set eco_corner_ratio 2.6
# Clock nets are mended where a load's slew at ss passes eco_clock_slew, in
# ns. Sign-off holds clock pins to 0.15 ns at tt, and the slew at ss is 1.63
# times that at tt on this tree, so 0.245 ns at ss, less a margin for the
# step from the flow's extraction to sign-off's.
set eco_clock_slew 0.2
# Loads further than eco_clock_reach from their driver, in um, get a
# buffer for each group of loads within eco_clock_group of the farthest.
# A lone far load would only gain a stage, since its wire stays.
set eco_clock_reach 120
set eco_clock_group 150
set eco_clock_group_loads 3
set eco_clock_buffer sky130_fd_sc_hd__clkbuf_8
set eco_clock_driver sky130_fd_sc_hd__clkbuf_16
# SRAM outputs over their capacitance limit get this buffer at the pin.
set eco_sram_output_buffer sky130_fd_sc_hd__buf_4
# The last pass repeats signal nets whose extracted slew at ss passes
# eco_net_slew, in ns, against sign-off's limit of 1.0. The flow's
# extraction gave the same slew as sign-off's on the nets over the limit
# (1.351 ns on both), and the margin covers the fill and the router's
# patches. Loads further than eco_net_reach from their driver, in um, get a
# repeater for each group of loads within eco_net_group of the farthest.
set eco_net_slew 0.9
set eco_net_reach 300
set eco_net_group 150
set eco_net_buffer sky130_fd_sc_hd__buf_8
# Port registers further than eco_port_late from their clock's mean, in ns,
# have their branch moved, against sign-off's 0.5 ns for clk. A late branch
# may hang on a tree buffer up to eco_port_reach away, in um.
set eco_port_late 0.4
set eco_port_reach 300
# Every other branch whose registers stray further than eco_spread_late, in
# ns, is moved too, so that the spread stays within 2 x 0.40 ns at ss
# against the plan's 1.0 ns. The pass times its moves on the old extracted
# wires: on the full outline of the run in runs/trial-11-late-subtrees.rst
# it estimated -0.467 to +0.438 ns after its moves and the final layout
# measured -0.548 to +0.493 ns, so 2 x 0.45 ns left too little for that
# error.
set eco_spread_late 0.40
# A tree buffer above the gates whose registers are on average after the
# mean at ss moves by that average, but no further than leaves the earliest
# of them eco_spread_late ahead of the mean; where the move is more than
# eco_subtree_late, in ns, the buffer's subtree is moved as one branch before
# the gates and leaves below it. On the full outline's fourth pass of the
# clean-checkout run of commit 7c3084f this finds the buffer above bank 3's
# gates (0.475 ns late on average), two more clk buffers and one aclk buffer.
set eco_subtree_late 0.3
# A late branch with no early enough buffer within eco_port_reach may hang
# on one up to eco_far_reach away, in um, that leads its wanted arrival by
# eco_far_lead, in ns, through an eco_far_repeater beside that buffer; the
# lead covers the repeater and the long wire after it.
set eco_far_reach 600
set eco_far_lead 0.3
set eco_far_repeater sky130_fd_sc_hd__clkbuf_16
# The last pass removes antenna diodes further than this from every gate of
# their net, in um. Repair places them beside the gate that they protect.
set eco_diode_reach 50
# The last pass repairs setup to this margin, in ns. Its repair read
# +0.113 ns on the reduced outline's 3 mm path from scan_in[0] to the fit
# engine, which the full reroute after a DRT-1231 stop left at -0.057 ns.
set eco_last_setup_margin 0.25
# Hold endpoints that repair_timing leaves get the shortest of these delay
# cells that meets the hold margin.
set eco_hold_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}

# Finish
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Reports
set report_corner ss_100C_1v60
set hold_corner ff_n40C_1v95
set path_count 20
# Global-route layer adjustments for the overflow estimate
set layer_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.15}

# Clock checks
# The skew limits bound the register latency spread of each clock. At the
# slow corner 1.0 ns is 7.5% of the clk period and leaves the setup paths
# inside a bank stage their placed margin. At the fast corner the limit
# follows the ratio of the mean insertions (1.75 to 4.39 ns).
set skew_limit_ss_100C_1v60 1.0
set skew_limit_ff_n40C_1v95 0.4
# The mean clk insertion that a tree balanced by structure reaches, with
# about 10% above the derived 5.5 ns and 2.1 ns for placement.
set insertion_limit_ss_100C_1v60 6.0
set insertion_limit_ff_n40C_1v95 2.4
