# Clock trees and timing repair

source flow/setup.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/clock_spread.tcl
load_stage $build_dir/scan.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Name a side by its direction from the main side's centre
proc side_direction {main members} {
  foreach {name group} [list main $main side $members] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x($name) [expr {double($sum_x) / [llength $group]}]
    set centre_y($name) [expr {double($sum_y) / [llength $group]}]
  }
  set dx [expr {$centre_x(side) - $centre_x(main)}]
  set dy [expr {$centre_y(side) - $centre_y(main)}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy > 0 ? "north" : "south"}]
  }
  return [expr {$dx > 0 ? "east" : "west"}]
}

# Clone each clock gate whose registers lie on several sides of a macro
# Bank 3's read gate of the reduced outline clocked registers on both sides
# of its SRAM, and its leaf net ran 440 um round the macro on met1 and met2,
# 0.55 ns at ss, which no later balance could see before routing. Each side
# with registers gets a gate of its own on the same enable, test enable and
# clock, named after the gate and the side's direction from the largest one.
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} continue
  set sides [load_sides [[$gate findITerm GCLK] getNet]]
  if {[llength $sides] < 2} continue
  set main [lindex $sides 0 1]
  set total [tcl::mathop::+ {*}[lmap side $sides {lindex $side 0}]]
  set gclk_net [[$gate findITerm GCLK] getNet]
  set used {}
  foreach side [lrange $sides 1 end] {
    set members [lindex $side 1]
    set direction [side_direction $main $members]
    set suffix $direction
    for {set k 2} {[dict exists $used $suffix]} {incr k} {
      set suffix ${direction}_$k
    }
    dict set used $suffix 1
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk_net getName]_$suffix"]
    $net setSigType [$gclk_net getSigType]
    [$clone findITerm GCLK] connect $net
    foreach point $members {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[lrange [lindex $members 0] 0 1]
    $clone setPlacementStatus PLACED
    puts "cts: [$clone getName] clones [$gate getName] for [llength $members] of $total registers ($direction)"
    incr clone_count
  }
}
puts "cts: $clone_count clock gates cloned for registers on another side of a macro"

# Place each clock gate on the register nearest its registers' centre
# The placer leaves gates where their enable logic is, up to 500 um from the
# registers that they clock, so each gated net would need a tree of its own.
# The centre itself can fall inside a macro when the registers lie on both
# sides of it, and legalization then moves the gate far away.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set locations {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set location [[$iterm getInst] getLocation]
    lassign $location x y
    incr sum_x $x
    incr sum_y $y
    lappend locations $location
  }
  set centre_x [expr {$sum_x / [llength $locations]}]
  set centre_y [expr {$sum_y / [llength $locations]}]
  set best_distance ""
  foreach location $locations {
    lassign $location x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $location
    }
  }
  $inst setLocation {*}$best
  incr gate_count
}
puts "cts: $gate_count clock gates placed at their registers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the bank registers, so they are left out and hung on the bank's
# part of the tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins detached"

# Build the trees
# Latency balancing is left off. It pads the trees with chains of delay
# buffers and, with some 200 clock gates, gave 3.7 ns of skew at the slow
# corner. Ungated registers and SRAMs are delayed below instead.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -no_insertion_delay -repair_clock_nets -apply_ndr none

# Size up the clock gates that drive registers directly
# A gate with a tree below it drives one root buffer and stays at size 1.
set gate_master [[ord::get_db] findMaster $clock_gate_driver]
set sized_gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 2} {
    $inst swapMaster $gate_master
    incr sized_gates
  }
}
puts "cts: $sized_gates clock gates sized to [$gate_master getName]"

# Move the roots of both trees to their pins on the south edge
# The tree builder puts the root some 600 um from the pin, where the port's
# own wire took 1.4 ns with a 1.8 ns slew at the slow corner.
foreach clock {clk aclk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [expr {[$pin_box yMax] + [ord::microns_to_dbu 3.0]}]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation $x $y
    puts "cts: $clock root [$root getName] moved to its pin"
    incr x [ord::microns_to_dbu 10.0]
  }
}

# Keep every leaf net short
# The global router keeps a clock net on the clock layers only while it
# clocks no register, clock gate or macro directly; a leaf net is routed
# like a signal. Bank read-clock leaves ran 450 to 650 um to the fit
# engine's load registers, mostly on met1 and met2, and reached 0.39 ns of
# slew at tt. So a tree net whose register or gate loads reach beyond
# clock_leaf_reach of its driver gives all of those loads, the near ones
# too, to buffers beside them, in groups within clock_leaf_group of the
# farthest load left. The net then drives buffers only and stays on the
# clock layers, the repeaters below shorten it, and each new leaf is short.
# Every register of the net gains the same stage, so the net stays
# balanced within itself. A net whose loads lie on several sides of a
# macro is split so too, each side on buffers of its own.
set reach [ord::microns_to_dbu $clock_leaf_reach]
set group_size [ord::microns_to_dbu $clock_leaf_group]
set long_leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  set is_gate [string match $clock_gate_pattern $master]
  if {!$is_gate && [lsearch $cts_buffers $master] < 0} continue
  lassign [[$driver findITerm [expr {$is_gate ? "GCLK" : "X"}]] getAvgXY] found driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![leaf_load $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend loads [list $distance $iterm $x $y]
  }
  set sides [load_sides $net]
  if {$farthest > $reach || [llength $sides] > 1} {
    set side_loads {}
    foreach side $sides {
      lappend side_loads [lmap point [lindex $side 1] {
        lassign $point x y iterm
        list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
      }]
    }
    lappend long_leaves [list $net $side_loads]
  }
}
set leaf_count 0
foreach entry $long_leaves {
  lassign $entry net side_loads
  set groups {}
  foreach loads $side_loads {
    lappend groups {*}[group_loads $loads $group_size]
  }
  foreach group $groups {
    insert_buffer -buffer_cell $clock_leaf_driver \
      -load_pins [lmap load $group {get_pins [[lindex $load 1] getName /]}] \
      -location [group_location $group] -buffer_name clock_leaf_$leaf_count -net_name clock_leaf_net_$leaf_count
    incr leaf_count
  }
}
puts "cts: [llength $long_leaves] leaf nets beyond [format %.0f $clock_leaf_reach] um or on several sides of a macro, $leaf_count leaf buffers added"

# Repeat long clock wires
# Wires of a millimetre or more, such as the root net after the move above,
# are routed partly on met1 and met2 at nearly six times the resistance of
# the met3 estimate. Each tree driver gets clock buffers at most
# clock_repeater_distance apart towards each of its far loads.
set repeater_count 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[lsearch $cts_buffers $master] < 0 && ![string match $clock_gate_pattern $master]} continue
  lassign [[$driver findITerm [expr {[string match $clock_gate_pattern $master] ? "GCLK" : "X"}]] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[lsearch $cts_buffers $load_master] < 0 && ![string match $clock_gate_pattern $load_master]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
    set count [expr {int(ceil($distance / $clock_repeater_distance)) - 1}]
    set load [get_pins [$iterm getName /]]
    for {set step $count} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set x [ord::dbu_to_microns [expr {round($driver_x + ($load_x - $driver_x) * $fraction)}]]
      set y [ord::dbu_to_microns [expr {round($driver_y + ($load_y - $driver_y) * $fraction)}]]
      insert_buffer -buffer_cell $clock_repeater -load_pins $load -location [list $x $y] \
        -buffer_name clock_repeater_$repeater_count -net_name clock_repeater_net_$repeater_count
      set repeater [net_driver [[sta::sta_to_db_pin $load] getNet]]
      set load [get_pins [$repeater getName]/A]
      incr repeater_count
    }
  }
}
puts "cts: $repeater_count clock repeaters on long wires"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set by_gate [balance_branches]

# Hang each SRAM clock pin beside its bank's gates
# A pin gets a driver of its own on the tree net that clocks the nearest
# gate of its module, and delay cells ahead of that driver until it reaches
# the mean of the gated registers.
set sram_drivers {}
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set macro [[$iterm getInst] getName]
  set module [string range $macro 0 [string first .u_sram $macro]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  dict for {gate entries} $by_gate {
    if {$gate eq "" || [string first $module $gate] != 0} continue
    lassign [[$block findInst $gate] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set net [[[$block findInst $best] findITerm CLK] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  $iterm connect $net
  estimate_parasitics -placement
  set pin_name [$iterm getName /]
  insert_buffer -buffer_cell $sram_clock_driver -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_driver_[llength $sram_drivers]
  set driver_input [[net_driver [$iterm getNet]] findITerm A]
  lappend sram_drivers [list $driver_input $pin_name]
  estimate_parasitics -placement
  puts "cts: $pin_name beside $best"
}
delay_sram_clocks $sram_drivers

delay_aclk 1

# Read the constraints again against the built trees
read_sdc constraints/mpc_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes $report_corner -digits 3

mark_clock_nets
estimate_parasitics -placement

# Repair slew and capacitance
# Clock gates moved to their registers leave long enable nets behind.
repair_design

# Repair setup, then hold with margin, at the slow and fast corners
# scan_en is freed so that the shift paths from Q to SCD get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring

# Route the trees and balance them again
# Long clock wires are slower once routed than the met3 estimate, so the
# branches, SRAM pins and aclk are balanced a second time on global-route
# parasitics with the same delay cells. The pass runs after repair and
# legalization, since either can move a routed branch by tenths of a
# nanosecond. The routes are dropped afterwards because the global route
# stage starts afresh.
set placed_cells {}
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set parasitics_source global_routing
set by_gate [balance_branches]
delay_sram_clocks $sram_drivers
delay_aclk 0
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene [list $report_corner $hold_corner] {
  report_clock_latency -scenes $scene -digits 3
}
report_clock_spread cts
set parasitics_source placement
foreach net [$block getNets] {
  $net clearGuides
}
mark_clock_nets

# Legalize the new delay cells around the fixed design
# Every cell placed before the routed pass is held FIRM, so that the
# legalizer leaves the balanced tree as it was measured.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

report_long_leaves "cts"
report_side_leaves "cts"
estimate_parasitics -placement
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
