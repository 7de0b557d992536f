# Signal net repair on the extracted wires

# Repeat the signal nets that the extracted wires show over the slew target
# repair_design judges a net by its placement estimate. A 1.2 mm net of the
# inverted test_mode came out at 0.44 ns of slew at ss there, but routed
# mostly on met1 and met2 it gave 1.35 ns at sign-off, and the scan_en net
# that the last repair rebuilt went from 0.97 to 1.01 ns. Each net over
# eco_net_slew at a load gets a repeater halfway along the way to every
# group of loads beyond eco_net_reach, so that each wire left is about half
# as long and its RC slew about a quarter. Clock nets are left to the clock
# edits, and nets driven by a port to their input buffers.
proc split_slow_nets {} {
  set reach [ord::microns_to_dbu $::eco_net_reach]
  set group_size [ord::microns_to_dbu $::eco_net_group]
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[net_driver $net] eq ""} continue
    set slew [load_slew $net]
    if {$slew > $::eco_net_slew} {
      lappend nets $net
      puts "eco: [$net getName] [format %.3f $slew] ns at ss"
    }
  }

  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }

    # Repeat each group of far loads halfway
    foreach group [far_load_groups $net $driver_x $driver_y $reach $group_size] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set half_x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
      set half_y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
      set pins [lmap load $group {get_pins [[lindex $load 1] getName /]}]
      insert_buffer -buffer_cell $::eco_net_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $half_x] [ord::dbu_to_microns $half_y]] \
        -buffer_name eco_net_repeater_$count -net_name eco_net_repeater_net_$count
      incr count
    }
  }
  puts "eco: [llength $nets] signal nets over [format %.2f $::eco_net_slew] ns of slew, $count repeaters added"
}

# Disconnect antenna diodes left far from every gate of their net
# A repeater inserted on a long net takes the far gates with it, and the
# diodes that protected them stay on the driver's net, which then keeps its
# full length. One such diode 1.2 mm from its driver reached 1.47 ns of
# slew at ss. The antenna rounds add diodes again where the new wires need
# them. The cells stay in place until the routes are done, since
# repair_antennas crashed on removed cells (in setDiodeLoc, a segmentation
# fault) once the incremental global route had started.
set loose_diodes {}
proc drop_far_diodes {} {
  set reach [ord::microns_to_dbu $::eco_diode_reach]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::diode_cell} continue
    set diode [$inst findITerm DIODE]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [$diode getAvgXY] found diode_x diode_y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest <= $reach} continue
    $diode disconnect
    lappend ::loose_diodes $inst
  }
  puts "eco: [llength $::loose_diodes] antenna diodes further than [format %.0f $::eco_diode_reach] um from every gate of their net disconnected"

  # Estimate and read the parasitics again
  # The changed nets are refused by the repair commands otherwise (EST-0104).
  estimate_parasitics -placement
  read_corner_spefs $::build_dir/$::eco_input
}

# Remove the disconnected diodes once the routes are done
proc remove_loose_diodes {} {
  foreach inst $::loose_diodes {
    odb::dbInst_destroy $inst
  }
  puts "eco: [llength $::loose_diodes] disconnected antenna diodes removed"
}

# Pad the hold paths that repair_timing leaves
# repair_timing put one buffer on the path from scan_in[2] to u_bank[0]'s
# sum register and left it 0.033 ns short at ff (RSZ-0064). Each endpoint
# still under the hold margin at the fast corner gets a delay cell at its
# pin, the shortest of eco_hold_cells that meets the margin there, unless
# that costs the endpoint its setup margin at the slow corner.
proc pad_hold_endpoints {} {
  set count 0
  # Take the names first, since an edit frees the paths found
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [$path_end pin]]
  }
  foreach name $names {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    if {$before >= $::hold_margin} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $::eco_hold_cells 0] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_pad_$count -net_name eco_hold_pad_net_$count
    set cell [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    set kept [lindex $::eco_hold_cells 0]
    foreach master [lrange $::eco_hold_cells 1 end] {
      if {[get_property $pin slack_min] >= $::hold_margin} break
      replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
      if {[get_property $pin slack_max] < $::setup_margin} {
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$kept] 0]
        break
      }
      set kept $master
    }
    puts "eco: $name hold [format %.3f $before] to [format %.3f [get_property $pin slack_min]] ns with $kept, setup [format %.3f [get_property $pin slack_max]] ns"
    incr count
  }
  puts "eco: $count hold endpoints padded"
}
