# Repair on the routed database

source flow/setup.tcl
source flow/parasitics.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/eco_clock.tcl
source flow/eco_nets.tcl
set ::clock_tree_built 1
# Each pass reads the database and SPEFs of the stage before it
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "droute"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
load_stage $build_dir/$eco_input.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Start an incremental global route from the saved guides
# Repair then leaves every unchanged net with its extracted parasitics.
# estimate_parasitics -global_routing is not used, because the saved guides
# miss pins on some reset nets (RSZ-0074).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_route -start_incremental

# Estimate every net from placement, then read the extracted parasitics
# Without the estimate, nets that the repair makes or splits fall back on
# wire-load models (EST-0027), which give them no wire at all, and the
# repair hung 600 um wires on clkbuf_1 cells. The SPEFs then replace the
# estimate on every routed net.
estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_input

# Choose the pass
# The first two passes mend the clock leaves and repair, the third repairs
# only, and the fourth repeats slow signal nets on the third's extracted
# wires. The fifth brings the port registers to their clock's mean, and the
# last repairs again on the fifth's wires.
set eco_clocks [expr {[info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : 1}]
set eco_nets [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : 0}]
set eco_ports [expr {[info exists ::env(ECO_PORTS)] ? $::env(ECO_PORTS) : 0}]
set eco_last [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : 0}]

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, above before any parasitics. There it
# picked a register 0.166 ns later at ff than the extracted wires give, so
# hold repair took scan_in[2] to u_bank[0] as met by 0.134 ns where sign-off
# found it 0.031 ns short. The first four passes keep the earlier choice.
if {$eco_ports || $eco_last} {
  read_sdc constraints/mpc_func.sdc
}
report_stage ${eco_input}_routed

# Record every cell and net, and lock the placed cells
# Only new and resized cells may then move in legalization.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
proc record_design {} {
  set ::cells {}
  foreach inst [$::block getInsts] {
    dict set ::cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set ::nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::nets [$net getName] [net_pins $net]
  }
}

# Unroute the nets whose wires end inside their own pin on a gcell line
# The router cuts its wires at the edges of its routing tiles, which lie on
# gcell lines, and saves a cut end without extension, as it saves a wire end
# at a pin. Read back, such an end inside a pin puts the pin in the tile
# beyond the cut, and if none of the pin's access points lies in that tile
# the route stops with DRT-1231, even on a database that no edit touched
# (met1 reset pins of registers). These nets are routed again from their
# guides.
proc unroute_cut_pins {} {
  set grid [$::block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]
  set decoder [odb::dbWireDecoder]
  set unrouted {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue

    # Collect the cut ends on gcell lines
    set ends {}
    set points {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set points {}
        continue
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lappend points [list {*}[$decoder getPoint] -1]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [$decoder getPoint_ext]
      } else {
        continue
      }
      if {[llength $points] < 2} continue
      lassign $points first second
      set horizontal [expr {[lindex $first 1] == [lindex $second 1]}]
      set lines [expr {$horizontal ? $lines_x : $lines_y}]
      foreach point $points {
        lassign $point x y extension
        if {$extension == 0 && [lsearch -sorted -integer -exact $lines [expr {$horizontal ? $x : $y}]] >= 0} {
          lappend ends [list $x $y]
        }
      }
      set points [list $second]
    }

    # Unroute the net if one of them lies inside one of its pins
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set inside 0
    foreach end $ends {
      lassign $end x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
    }
    if {$inside} {
      odb::dbWire_destroy $wire
      lappend unrouted [$net getName]
    }
  }
  puts "eco: [llength $unrouted] nets with a cut end inside a pin unrouted[expr {[llength $unrouted] ? " ([join $unrouted {, }])" : ""}]"
}

# Route the changed nets
# With ECO_FULL_ROUTE=1 every net loses its wires and is routed again from
# its guides. flow/eco_pass.sh runs a pass so when its incremental route
# stopped on a pin without an access point (DRT-1231): the router's state
# after that stop cannot be routed again in the same session.
set eco_full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] ? $::env(ECO_FULL_ROUTE) : 0}]
proc eco_detailed_route {} {
  unroute_cut_pins
  detailed_route -output_drc $::build_dir/reports/${::eco_output}_drc.rpt \
    -droute_end_iter $::eco_droute_iterations -verbose 1
}

# Legalize a repair and route the nets that it changed among the kept wires
# A cell resized in place to a wider master overlaps its neighbour, and the
# router then meets the two cells' pins as shorts that no round removes, so
# resized cells are freed for legalization. Only the nets whose pins changed
# or moved lose their wires. The rounds are capped, so a patch that does not
# converge ends the stage with its violations in the report.
proc route_changes {label} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $::cells [$inst getName]] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose

  set added_cells 0
  set moved_cells 0
  set resized_cells 0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {![dict exists $::cells $name]} {
      incr added_cells
    } else {
      lassign [dict get $::cells $name] location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
      incr [expr {$location eq [$inst getLocation] ? "resized_cells" : "moved_cells"}]
    }
  }

  set changed_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::nets $name] || [dict get $::nets $name] ne [net_pins $net]} {
      lappend changed_nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $::cells [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed_nets $net
        break
      }
    }
  }
  puts "eco: $label, $added_cells cells added, $moved_cells moved, $resized_cells resized, [llength $changed_nets] nets changed"
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  # Unroute the rest for a full route, once the changed nets have guides
  # Unrouted before the incremental global route, every net was taken as
  # changed and the global route stopped on congestion (GRT-0232).
  if {$::eco_full_route} {
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $label, every net routed again from its guides"
  }
  eco_detailed_route
}

# Repair antennas on the detailed wires
# Each round adds diodes to the nets over the rule and routes them again.
proc antenna_rounds {label} {
  for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
    set antenna_nets [check_antennas]
    puts "eco: $label, antenna round $round, $antenna_nets nets over the rule"
    if {!$antenna_nets} break
    repair_antennas $::diode_cell -ratio_margin $::antenna_ratio_margin
    global_connect
    eco_detailed_route
  }
}

# Record the routed design
record_design

if {$eco_nets} {
  # Repeat the slow signal nets, with the test controls free
  # Under case analysis the nets of scan_en and test_mode carry no slew,
  # but sign-off measures them.
  unset_case_analysis [get_ports {scan_en test_mode}]
  split_slow_nets
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  route_changes "$eco_output slow nets"
  antenna_rounds "$eco_output slow nets"
} elseif {$eco_ports} {
  # Bring the port registers to their clock's mean
  # The new nets are estimated from placement, the rest keep their wires.
  report_port_registers "$eco_output extracted"
  report_register_spread "$eco_output extracted"
  advance_late_subtrees $eco_subtree_late $eco_spread_late
  balance_registers [port_registers] $eco_port_late

  # Bring every register within eco_spread_late of the mean
  # The trees spread by up to 1.18 ns at ss after the first four passes,
  # from a bank's read-gate leaves 0.6 ns early to queue entries 0.58 ns
  # late, against the 1.0 ns that the plan allows.
  balance_registers all $eco_spread_late

  # Delay the SRAM clock pins that now lead their bank's registers
  # A bank's read gate delayed for the spread left its SRAM's clk1 pin
  # 0.162 ns ahead of the bank's earliest register at ss.
  delay_early_srams
  estimate_parasitics -placement
  read_corner_spefs $build_dir/$eco_input
  report_port_registers "$eco_output estimated"
  report_register_spread "$eco_output estimated"
  route_changes "$eco_output port registers"
  antenna_rounds "$eco_output port registers"
} else {
  # Mend the clock leaves on the extracted wires
  # Detailed routing left one ungated leaf 1.0 ns after the mean at sign-off,
  # 0.45 ns more than the global route's estimate, SRAM clock pins up to
  # 0.3 ns ahead of their bank's registers, and clock pins over the slew limit.
  if {$eco_clocks} {
    hang_late_leaves
    gather_leaves
    delay_early_srams
    split_clock_nets
  } elseif {!$eco_last} {
    delay_early_leaves
  }
  if {$eco_last} {
    drop_far_diodes
  }

  # Buffer the SRAM outputs over their capacitance limit
  # A bank's read register 35 um from its macro still loaded the output with
  # 37 fF against its limit of 27.6 fF where the route detoured, and
  # repair_design leaves macro outputs alone. Each SRAM output over the limit
  # gets a buffer at its pin.
  set report $build_dir/reports/${eco_output}_sram_caps.rpt
  tee -file $report -quiet {report_check_types -max_capacitance -violators}
  set report_file [open $report r]
  set sram_pins [regexp -all -inline -line {^\S+u_macro/dout\S+} [read $report_file]]
  close $report_file
  set sram_buffers 0
  foreach pin_name [lsort -unique $sram_pins] {
    lassign [split $pin_name /] inst_name mterm_name
    set iterm [[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $mterm_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $eco_sram_output_buffer -net [get_nets -of_objects [get_pins [$iterm getName /]]] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name eco_sram_output_$sram_buffers -net_name eco_sram_output_net_$sram_buffers
    incr sram_buffers
  }
  puts "eco: $sram_buffers SRAM outputs buffered at their pins"

  # Repair slew and capacitance, then setup, then hold, with the scan enable free
  # The slew margin covers the step from the flow's nominal extraction to the
  # slow corner's maximum RC at sign-off. Under case analysis the scan enable's
  # own nets carry no slew, and sign-off found 1.7 ns on them.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin [expr {$eco_last ? $eco_last_setup_margin : $setup_margin}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  if {$eco_last} {
    pad_hold_endpoints
  }

  # Repair slew and capacitance again after hold
  # A hold delay cell placed at a port drove the port's input buffer 1.1 mm
  # away, 175 fF against its limit of 101 fF.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports scan_en]
  route_changes "$eco_output repair"
  antenna_rounds "$eco_output repair"
}

# Route the nets of the last violations afresh
# A few shorts at the pins of new cells outlast the router's own rounds.
# Both nets of each marker lose their wires and are routed again.
proc violation_nets {} {
  set drc_file [open $::build_dir/reports/${::eco_output}_drc.rpt r]
  set text [read $drc_file]
  close $drc_file
  set names {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
for {set round 1} {$round <= $eco_cleanup_rounds} {incr round} {
  set names [violation_nets]
  puts "eco: cleanup round $round, [llength $names] nets in router violations"
  if {![llength $names]} break
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_detailed_route
}
tee -file $build_dir/reports/${eco_output}_antennas.rpt -quiet {check_antennas -verbose}

# Stop on router violations
set drc_file [open $build_dir/reports/${eco_output}_drc.rpt r]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "eco: $violations router violations"

# Save before extraction, which drops the router's patches
if {$eco_last} {
  remove_loose_diodes
}
write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def
if {$violations} {
  error "eco: $violations router violations left after $eco_droute_iterations rounds"
}
puts "eco: $eco_output routed [expr {$eco_full_route ? "in full from its guides" : "incrementally"}]"
