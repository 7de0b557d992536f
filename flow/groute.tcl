# Global route, timing repair on its parasitics, and antenna repair

source flow/setup.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/clock_spread.tcl
set ::clock_tree_built 1

load_stage $build_dir/cts.odb constraints/mpc_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Give the SRAM inputs the gate areas of the run-time LEF
set sram_lef [open $build_dir/lef/$sram_master.lef r]
set gate_areas [regexp -all -inline {PIN (\S+)\s+DIRECTION INPUT ;\s+ANTENNAGATEAREA ([\d.]+) ;} [read $sram_lef]]
close $sram_lef
set sram [[ord::get_db] findMaster $sram_master]
foreach {match pin area} $gate_areas {
  set mterm [$sram findMTerm $pin]
  if {![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $area
  }
}
puts "route: [expr {[llength $gate_areas] / 3}] SRAM inputs given a gate area"

# Route with the congestion map's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $build_dir/reports/groute_congestion.rpt

# Count the tree nets that leave the clock layers
# A guide box on a layer below min_clock_layer that holds none of the net's
# pins is a run of wire there, not a pin access.
proc report_clock_layers {label} {
  set low_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::min_clock_layer] getRoutingLevel]} {
      lappend low_layers [$layer getName]
    }
  }
  set tree_nets 0
  set leaving {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    set leaf 0
    foreach iterm [$net getITerms] {
      lappend pins [lrange [$iterm getAvgXY] 1 2]
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {clkbuf|clkdlybuf|__buf_|sdlclkp|diode} $master]} {
        set leaf 1
      }
    }
    if {$leaf} continue
    incr tree_nets
    set run 0.0
    foreach guide [$net getGuides] {
      if {[lsearch $low_layers [[$guide getLayer] getName]] < 0} continue
      set box [$guide getBox]
      set holds_pin 0
      foreach pin $pins {
        lassign $pin x y
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set holds_pin 1
          break
        }
      }
      if {!$holds_pin} {
        set run [expr {$run + max([$box dx], [$box dy]) / 1000.0}]
      }
    }
    if {$run > 0} {
      lappend leaving [list [$net getName] $run]
    }
  }
  puts "route: $label, [llength $leaving] of $tree_nets tree nets run below $::min_clock_layer"
  foreach entry [lrange [lsort -real -decreasing -index 1 $leaving] 0 9] {
    puts "route:   [lindex $entry 0] [format %.0f [lindex $entry 1]] um"
  }
}
report_clock_layers "first route"

# Repair timing on the routed wires
# Global-route parasitics are the first to see the detours around the
# macros, so slew, setup and hold are repaired again and the changed nets
# routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental

# Balance the trees again on this stage's own routes
# The clock stage balanced them on a global route of its own, which the
# router does not repeat here. Branches routed longer this time, on met1
# and met2 above all, put up to 0.7 ns on some leaves.
set parasitics_source global_routing
balance_branches
delay_sram_clocks [sram_clock_entries]
delay_aclk 0
mark_clock_nets
estimate_parasitics -global_routing

repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_repair.rpt

# Repair antennas, with a margin for the wires that detailed routing adds
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
tee -file $build_dir/reports/groute_antennas.rpt -quiet {check_antennas -verbose}

report_clock_layers "after repair and antennas"
report_long_leaves "groute"
report_side_leaves "groute"
estimate_parasitics -global_routing
report_stage groute
report_clock_spread groute
write_db $build_dir/groute.odb
