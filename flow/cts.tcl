# Clock trees and timing repair

source flow/setup.tcl
source flow/stage_report.tcl
load_stage $build_dir/scan.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the bank registers, so they are left out and hung on the register
# tree afterwards.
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -repair_clock_nets -apply_ndr none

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

# Collect the nets of a tree below a net that drive registers, through buffers only
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clkbuf_} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        lappend registers [$inst getName]
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its own bank's registers
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [[$iterm getInst] getName]
  set module [string range $macro 0 [expr {[string first .u_sram $macro] - 1}]]
  set leaves [register_leaves $root]
  set own {}
  foreach leaf $leaves {
    foreach name [lindex $leaf 1] {
      if {[string first $module. $name] == 0} {
        lappend own $leaf
        break
      }
    }
  }
  if {![llength $own]} {
    set own $leaves
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $own {
    set net [lindex $leaf 0]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "cts: $macro/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.0f [ord::dbu_to_microns $best_distance]] um away"
}

# Propagate the clocks
# The SDC is read again only once the trees are final, because an input delay
# with a reference pin cannot be replaced later in the session.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay aclk to the mean clk insertion
# Paths between the two clocks are timed as synchronous, so their means are
# kept within aclk_balance_limit at the slow corner.
for {set step 1} {$step <= $aclk_delay_steps} {incr step} {
  set gap [expr {[mean_clock_arrival clk $report_corner] - [mean_clock_arrival aclk $report_corner]}]
  puts "cts: aclk [format %.3f $gap] ns ahead of clk"
  if {$gap < $aclk_balance_target} break
  set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $aclk_delay_buffer -net [get_nets aclk] \
    -location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 5.0 * $step}]] \
    -buffer_name aclk_delay_$step
  estimate_parasitics -placement
}
if {abs($gap) > $aclk_balance_limit} {
  error "cts: aclk is [format %.3f $gap] ns from the mean clk insertion"
}

# Read the constraints again against the built trees
read_sdc constraints/mpc_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes $report_corner -digits 3

# Repair setup, then hold with margin, at the slow and fast corners
# scan_en is freed so that the shift paths from Q to SCD get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
