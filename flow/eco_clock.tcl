# Clock leaf repair on the routed database

# Find the tree net above a leaf buffer where its registers would be on time
# A net is judged by the arrival at its driver's output, which leaves out the
# wire to the leaf, and may bring the leaf up to eco_leaf_overshoot early.
proc eco_higher_net {leaf_input late} {
  set wanted [expr {[arrival [$leaf_input getName /]] - $late - $::eco_leaf_overshoot}]
  set net [$leaf_input getNet]
  set best ""
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq "" || [string match $::clock_gate_pattern [[$upper getMaster] getName]]} break
    if {[arrival [$upper getName]/X] < $wanted} break
    set best $net
  }
  return $best
}

# Swap the delay cell above a late leaf for a shorter one
# A leaf behind a delay cell cannot be hung higher without losing the whole
# delay, so the cell gives up about the lateness instead.
proc shorten_delay {leaf net late} {
  set cell [net_driver [[$leaf findITerm A] getNet]]
  set master [expr {$cell eq "" ? "" : [[$cell getMaster] getName]}]
  if {![dict exists $::clock_delay_cells $master]} {
    puts "eco: [$net getName] [format %.3f $late] ns late, no net above fits"
    return
  }
  set wanted [expr {[dict get $::clock_delay_cells $master] - $late}]
  set best ""
  foreach {candidate delay} $::clock_delay_cells {
    if {$delay <= $wanted + $::clock_balance_tolerance} {
      set best $candidate
      break
    }
  }
  if {$best eq "" || $best eq $master} {
    puts "eco: [$net getName] [format %.3f $late] ns late, no shorter delay cell fits"
    return
  }
  replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$best] 0]
  puts "eco: [$net getName] [format %.3f $late] ns late, [$cell getName] now $best"
}

# Hang the leaves of late ungated registers higher in the tree
# Ungated port registers are held within 0.5 ns of the mean arrival, and the
# extracted wires show branches that the global route's estimate put on time.
proc hang_late_leaves {} {
  set mean [mean_clock_arrival clk $::report_corner]
  set groups {}
  dict for {gate entries} [gate_latencies] {
    if {$gate ne ""} continue
    foreach entry $entries {
      dict lappend groups [[lindex $entry 0] getNet] $entry
    }
  }
  dict for {net group} $groups {
    set late [expr {[mean_latency $group] - $mean}]
    if {$late < $::eco_late_leaf} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch $::cts_buffers [[$driver getMaster] getName]] < 0} continue
    set higher [eco_higher_net [$driver findITerm A] $late]
    if {$higher eq ""} {
      shorten_delay $driver $net $late
      continue
    }
    set input [get_pins [[$driver findITerm A] getName /]]
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [get_nets -of_objects [get_pins [[net_driver $higher] getName]/X]] $input
    puts "eco: [$net getName] [format %.3f $late] ns late, hung on [$higher getName]"
  }
}

# Delay the leaves of early ungated registers
# The third pass reads the routed arrivals of the clock edits before it. A
# leaf hung higher on a net that was split in the same pass came out 0.7 ns
# early, since that pass read the net's old wires. Each ungated leaf more
# than eco_late_leaf ahead of the mean gets the longest delay cell that
# does not make it late. insert_buffer estimates the new net, so the setup
# and hold repair that follow read the delay.
proc delay_early_leaves {} {
  set mean [mean_clock_arrival clk $::report_corner]
  set groups {}
  dict for {gate entries} [gate_latencies] {
    if {$gate ne ""} continue
    foreach entry $entries {
      dict lappend groups [[lindex $entry 0] getNet] $entry
    }
  }
  set count 0
  dict for {net group} $groups {
    set early [expr {$mean - [mean_latency $group]}]
    if {$early < $::eco_late_leaf} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch $::cts_buffers [[$driver getMaster] getName]] < 0} continue
    set best ""
    foreach {cell delay} $::clock_delay_cells {
      if {$delay <= $early} {
        set best $cell
        break
      }
    }
    if {$best eq ""} continue
    set input [$driver findITerm A]
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $best -load_pins [get_pins [$input getName /]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_leaf_delay_$count -net_name eco_leaf_delay_net_$count
    puts "eco: [$net getName] [format %.3f $early] ns early, $best added"
    incr count
  }
}

# Bring each leaf buffer to its registers
# The tree builder places a leaf buffer at a branch point of its tree, which
# left some 500 um from their registers, such as the fit engine's load
# registers on a bank's read clock, at 0.36 ns of slew at tt. A leaf whose
# registers all lie further than eco_leaf_reach from it, and within that
# distance of their centre, moves to the centre, so that its input wire
# takes the length instead. Only clock nets count, since an input buffer
# sized up to a clock buffer's master was once moved 800 um from its port.
proc gather_leaves {} {
  set reach [ord::microns_to_dbu $::eco_leaf_reach]
  set moved 0
  foreach leaf [$::block getInsts] {
    if {[lsearch $::cts_buffers [[$leaf getMaster] getName]] < 0} continue
    set leaf_net [[$leaf findITerm X] getNet]
    if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} continue
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set loads {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y]
      incr sum_x $x
      incr sum_y $y
    }
    if {![llength $loads]} continue
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [[$leaf findITerm X] getAvgXY] found driver_x driver_y
    set nearest ""
    set spread 0
    foreach load $loads {
      lassign $load x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$nearest <= $reach || $spread > $reach} continue
    $leaf setPlacementStatus PLACED
    $leaf setLocation $centre_x $centre_y
    incr moved
  }
  puts "eco: $moved leaf buffers moved to their registers"
}

# Delay the SRAM clock pins that lead their module's registers
# The clock stage balanced each pin to the mean on derated arrivals, which
# put some up to 0.3 ns ahead of their bank's earliest register. Each such
# pin's driver gets the shortest delay cell that covers the lead.
proc delay_early_srams {} {
  # Estimate and read the parasitics again
  # The edits above leave nets that a repair command refuses (EST-0104).
  # Nets that they changed keep their extracted wires until the next pass.
  estimate_parasitics -placement
  read_corner_spefs $::build_dir/$::eco_input

  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [string map {\\ {}} [[[sta::sta_to_db_pin $pin] getInst] getName]]
    lappend registers [list $name [expr {[dict get $corners $::report_corner] * 1e9}] [expr {[dict get $corners $::hold_corner] * 1e9}]]
  }
  set count 0
  foreach entry [sram_clock_entries] {
    lassign $entry driver_input pin_name
    set plain [string map {\\ {}} $pin_name]
    set owner [string range $plain 0 [string first .u_sram $plain]]
    set slow ""
    set fast ""
    foreach register $registers {
      lassign $register name slow_latency fast_latency
      if {[string first $owner $name] != 0} continue
      if {$slow eq "" || $slow_latency < $slow} {
        set slow $slow_latency
      }
      if {$fast eq "" || $fast_latency < $fast} {
        set fast $fast_latency
      }
    }
    if {$slow eq ""} {
      error "eco: no register of $owner for $pin_name"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    set slow_lead [expr {$slow - [dict get $arrivals clk $::report_corner] * 1e9 + $::eco_sram_margin}]
    set fast_lead [expr {($fast - [dict get $arrivals clk $::hold_corner] * 1e9) * $::eco_corner_ratio + $::eco_sram_margin}]
    set lead [expr {max($slow_lead, $fast_lead)}]
    if {$lead <= 0} continue
    set best ""
    foreach {cell delay} $::clock_delay_cells {
      if {$delay >= $lead} {
        set best $cell
      }
    }
    if {$best eq ""} {
      set best [lindex $::clock_delay_cells 0]
    }
    lassign [$driver_input getAvgXY] found x y
    insert_buffer -buffer_cell $best -load_pins [get_pins [$driver_input getName /]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_delay_$count -net_name eco_sram_delay_net_$count
    puts "eco: $pin_name [format %.3f $lead] ns ahead, $best added"
    incr count
  }
}

# Worst slow-corner slew at the loads of a net, in ns
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} continue
    set vertex [lindex [[get_pins [$iterm getName /]] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew $edge max] * 1e9)}]
    }
  }
  return $worst
}

# Group the loads of a net that lie beyond reach of its driver
# Loads are taken farthest first, and each group holds the loads within
# group_size of the farthest load left. Distances are in database units.
proc far_load_groups {net driver_x driver_y reach group_size} {
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  return [group_loads $far $group_size]
}

# Buffer the far groups of loads on clock nets over the slew target
# Leaves hung higher, read clocks that serve the fit engine's load registers
# and reset synchronizers far from their leaf left clock pins up to 0.52 ns
# at tt against 0.15. Each net over eco_clock_slew at the slow corner that
# drives clock pins of registers, clock gates or macros gets a buffer beside
# each group of at least eco_clock_group_loads loads that lie beyond
# eco_clock_reach, so that the group's own wires leave the driver, and a
# plain buffer driving it is sized up. A net inside the tree, whose loads
# are all buffers of the tree, is left as it is: sign-off holds
# the clock pins' slew, not the tree's own, and a buffer on a far group of
# tree buffers delays, a driver sized up hastens, every register below. On
# the full outline's detailed route of pass 12, 155 of the 184 nets over
# the target lay inside the tree; mending them too (20 buffers, 23 drivers
# sized up) took one bank's transport registers 0.6 ns later at ss and the
# hold endpoints under the hold margin from 285 to 900, and the first pass's
# hold repair put 883 delay cells on them. A changed net keeps its extracted
# wires until the next pass, so each pass mends a net once.
proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match $::clock_gate_pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc split_clock_nets {} {
  set reach [ord::microns_to_dbu $::eco_clock_reach]
  set group_size [ord::microns_to_dbu $::eco_clock_group]
  set count 0
  set tree_nets 0
  set sized 0
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![string match $::clock_gate_pattern $master] && [lsearch $::cts_buffers $master] < 0 && ![dict exists $::clock_delay_cells $master]} continue
    if {[load_slew $net] > $::eco_clock_slew} {
      lappend nets $net
    }
  }

  foreach net $nets {
    set driver [net_driver $net]
    set master [[$driver getMaster] getName]
    set is_gate [string match $::clock_gate_pattern $master]

    # Buffer each group of far loads on a net that drives clock pins
    set groups {}
    if {[drives_clock_pins $net]} {
      lassign [[$driver findITerm [expr {$is_gate ? "GCLK" : "X"}]] getAvgXY] found driver_x driver_y
      set groups [far_load_groups $net $driver_x $driver_y $reach $group_size]
    } else {
      incr tree_nets
    }
    foreach group $groups {
      if {[llength $group] < $::eco_clock_group_loads} continue
      set pins [lmap load $group {get_pins [[lindex $load 1] getName /]}]
      insert_buffer -buffer_cell $::eco_clock_buffer -load_pins $pins -location [group_location $group] \
        -buffer_name eco_clock_split_$count -net_name eco_clock_split_net_$count
      incr count
    }

    # Size up a plain buffer driver
    if {!$is_gate && [lsearch $::cts_buffers $master] >= 0 && $master ne $::eco_clock_driver} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$::eco_clock_driver] 0]
      incr sized
    }
  }
  puts "eco: [llength $nets] clock nets over [format %.2f $::eco_clock_slew] ns of slew, $tree_nets of them inside the tree, $count buffers added at far groups of clock pins, $sized drivers sized up"
}

# Registers that a data port reaches, or that reach an output port
# Combinational logic is followed from each port. Clocks, resets and test
# controls are left out, since their nets reach every register through the
# tree or the reset buffers. On pass 8 this finds the 201 clk and 101 aclk
# port registers that sign-off holds to the mean arrival.
proc port_registers {} {
  set skip {clk aclk rst_n aresetn scan_en test_mode}
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$::block getBTerms] {
    if {[lsearch $skip [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getIoType] [$bterm getNet]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "INPUT") == $output} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {[$other isOutputSignal] == $output || $other_net eq "NULL" || [$other_net isSpecial]} continue
        lappend queue [list $direction $other_net]
      }
    }
  }
  return $found
}

# Chain delay cells ahead of a clock input, longest first, to cover a need
set port_delay_count 0
proc chain_delays {input need} {
  lassign [$input getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set pin [get_pins [$input getName /]]
  set added {}

  # Estimate and read the parasitics again
  # A reconnected pin leaves a net that insert_buffer refuses (EST-0104).
  if {$need > $::clock_balance_tolerance} {
    estimate_parasitics -placement
    read_corner_spefs $::build_dir/$::eco_input
  }
  while {$need > $::clock_balance_tolerance} {
    set best ""
    foreach {cell delay} $::clock_delay_cells {
      if {$delay <= $need + $::clock_balance_tolerance} {
        set best $cell
        break
      }
    }
    if {$best eq ""} break
    insert_buffer -buffer_cell $best -load_pins $pin -location $location \
      -buffer_name eco_port_delay_$::port_delay_count -net_name eco_port_delay_net_$::port_delay_count
    set cell [net_driver [$input getNet]]
    [[$cell findITerm X] getNet] setSigType CLOCK
    [[$cell findITerm A] getNet] setSigType CLOCK
    set pin [get_pins [$cell getName]/A]
    set need [expr {$need - [dict get $::clock_delay_cells $best]}]
    lappend added $best
    incr ::port_delay_count
  }
  return $added
}

# Bring a late branch earlier by a lateness in ns
# Delay cells just above the branch go first. What is left hangs the branch
# on the nearest buffer of its tree that is early enough, within
# eco_port_reach and the balance tolerance, with delay cells to make up the
# difference. The reset
# synchronizers' aclk leaf ran 1.7 mm back south from the tree's top to
# reach them, 1.2 ns after the mean, beside the tree's own trunk.
#
# A buffer takes one new branch a pass, and a clock gate none. A pin hung
# on a net keeps that net's extracted wires of the pass before, which have
# no wire to the pin, so the pass does not see what a new branch costs the
# driver's other loads. In the full outline of the clean-checkout run of
# commit c428e51 the fifth pass hung four leaves of the fit engine's gate
# g_bin_word[21] on the gate itself, a sdlclkp_1, whose output then rose
# with 1.6 ns of slew at ss, and every register below it came 1.7 ns after
# the mean; four far branches hung on one repeater of the trunk as well.
set eco_hangs {}
proc hang_candidates {buffers} {
  return [lmap buffer $buffers {
    if {[string match $::clock_gate_pattern [[$buffer getMaster] getName]]
        || [lsearch -exact $::eco_hangs [$buffer getName]] >= 0} continue
    set buffer
  }]
}
proc advance_branch {input late buffers} {
  set name [$input getName /]
  set wanted [expr {[arrival $name] - $late}]
  set cells {}
  set net [$input getNet]
  while {[set driver [net_driver $net]] ne "" && [llength [$net getITerms]] == 2
         && [dict exists $::clock_delay_cells [[$driver getMaster] getName]]} {
    lappend cells [list $driver [dict get $::clock_delay_cells [[$driver getMaster] getName]]]
    set net [[$driver findITerm A] getNet]
  }
  set left $late
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    lassign $entry cell delay
    if {$delay > $left + $::clock_balance_tolerance} continue
    puts "eco: $name [format %.3f $left] ns late, [$cell getName] removed"
    remove_delay_cell $cell
    set left [expr {$left - $delay}]
  }
  if {$left <= $::clock_balance_tolerance} return

  set below [buffers_below $input]
  set buffers [hang_candidates $buffers]
  lassign [nearest_early_buffer $input $buffers $below $::eco_port_reach \
             [expr {$wanted + $::clock_balance_tolerance}]] best best_distance
  if {$best eq ""} {
    advance_branch_far $input $wanted $left $buffers $below
    return
  }
  lappend ::eco_hangs [$best getName]
  set need [expr {$wanted - [arrival [[clock_output $best] getName /]]}]
  set pin [get_pins $name]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets -of_objects [get_pins [[clock_output $best] getName /]]] $pin
  set added [chain_delays $input $need]
  puts "eco: $name [format %.3f $left] ns late, hung on [$best getName] [format %.0f [ord::dbu_to_microns $best_distance]] um away with [llength $added] delay cells"
}

# Hang a late branch on a far buffer through a repeater
# Where no buffer of its tree within eco_port_reach is early enough, the
# branch may hang on one up to eco_far_reach away that leads the wanted
# arrival by eco_far_lead, through a clock buffer placed beside that buffer
# to drive the long wire, with delay cells at the branch for the rest. In
# the reduced outline, bank 3's read gate took its clock 490 um back south
# from the top of the tree, 0.57 ns late, while the trunk passes 530 um
# east of it; the leaves of bank 1's write gate reach their registers 460
# um north across the bank's SRAM, 0.72 ns late, and its gate lies 470 um
# from them.
set far_repeater_count 0
proc advance_branch_far {input wanted left buffers below} {
  set name [$input getName /]
  lassign [nearest_early_buffer $input $buffers $below $::eco_far_reach \
             [expr {$wanted - $::eco_far_lead}]] best best_distance
  if {$best eq ""} {
    puts "eco: $name [format %.3f $left] ns late, no buffer of its tree within reach is early enough"
    return
  }
  lappend ::eco_hangs [$best getName]
  lassign [[clock_output $best] getAvgXY] found x y
  set best_location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set pin [get_pins $name]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets -of_objects [get_pins [[clock_output $best] getName /]]] $pin
  # A reconnected pin leaves a net that insert_buffer refuses (EST-0104).
  estimate_parasitics -placement
  read_corner_spefs $::build_dir/$::eco_input
  insert_buffer -buffer_cell $::eco_far_repeater -load_pins $pin -location $best_location \
    -buffer_name eco_far_repeater_$::far_repeater_count -net_name eco_far_repeater_net_$::far_repeater_count
  incr ::far_repeater_count
  set repeater [net_driver [$input getNet]]
  [[$repeater findITerm X] getNet] setSigType CLOCK
  [[$repeater findITerm A] getNet] setSigType CLOCK
  set need [expr {$wanted - [arrival $name]}]
  set added [chain_delays $input $need]
  puts "eco: $name [format %.3f $left] ns late, hung on [$best getName] [format %.0f [ord::dbu_to_microns $best_distance]] um away through [$repeater getName] with [llength $added] delay cells"
}

# Clock pins below a tree buffer, through buffers, delay cells and gates
proc pins_below {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    set output [clock_output $inst]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[lsearch $::cts_buffers $master] >= 0 || [dict exists $::clock_delay_cells $master]
          || ([string match $::clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend insts $load
      } else {
        lappend found [$iterm getName /]
      }
    }
  }
  return $found
}

# Bring a late subtree earlier at its top
# A far-group buffer that the first pass puts on a net driving clock gates
# delays those gates alone. In the full outline of the clean-checkout run of
# commit 7c3084f it left the 320 registers below bank 3's gates 0.475 ns
# after the mean at ss on average (0.04 to 0.74 ns), below one buffer, and
# the gate-level balance could hang only one gate on each early buffer of
# the trunk, so eight gates stayed late. Each tree buffer above the gates is
# judged by the registers below it: it would move by their average offset,
# but no further than leaves the earliest of them early_limit ahead of the
# mean. Where that move is more than late_limit, the buffer is a late
# subtree, and the topmost of each chain of them is moved, as one branch,
# before the gates and leaves below it.
proc advance_late_subtrees {late_limit early_limit} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk aclk} {
    set mean [mean_clock_arrival $clock $::report_corner]
    set offsets {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict set offsets [[sta::sta_to_db_pin $pin] getName /] \
        [expr {[dict get $corners $::report_corner] * 1e9 - $mean}]
    }
    set clock_buffers [tree_buffers [$::block findNet $clock]]
    set late {}
    foreach buffer $clock_buffers {
      set below [lmap pin [pins_below $buffer] {
        if {![dict exists $offsets $pin]} continue
        dict get $offsets $pin
      }]
      if {[llength $below] == 0} continue
      set average [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
      set earliest [tcl::mathfunc::min {*}$below]
      set move [expr {min($average, $earliest + $early_limit)}]
      if {$move > $late_limit} {
        dict set late [$buffer getName] [list $buffer $move $average $earliest [llength $below]]
      }
    }
    dict for {name entry} $late {
      lassign $entry buffer move average earliest count
      set top 1
      set input [$buffer findITerm A]
      while {[set driver [net_driver [$input getNet]]] ne ""} {
        if {[dict exists $late [$driver getName]]} {
          set top 0
          break
        }
        if {[set input [$driver findITerm A]] eq "NULL"} break
      }
      if {!$top} continue
      puts "eco: $name drives $count $clock registers [format %.3f $average] ns late on average\
        (earliest [format %.3f $earliest]), moved by [format %.3f $move] ns"
      advance_branch [$buffer findITerm A] $move [tree_buffers [$::block findNet $clock]]
    }
  }
}

# Group the port registers of a clock by the branch above them
# At the gate level a branch is the clock gate above a register, or its
# leaf buffer where it has none. At the leaf level it is the leaf buffer.
# Each entry holds the branch's clock input, the buffers that it may hang
# on, and the offsets of its port registers from the mean at ss, in ns.
proc port_groups {clock ports level} {
  set mean [mean_clock_arrival $clock $::report_corner]
  set clock_buffers [tree_buffers [$::block findNet $clock]]
  set groups {}
  set buffers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$ports ne "all" && ![dict exists $ports [[$iterm getInst] getName]]} continue
    set gate [gate_above $iterm]
    set driver [net_driver [$iterm getNet]]
    set leaf [expr {$driver ne "" && [lsearch $::cts_buffers [[$driver getMaster] getName]] >= 0}]
    if {$level eq "gate" && $gate ne ""} {
      set input [$gate findITerm CLK]
      dict set buffers $input $clock_buffers
    } elseif {$leaf && ($level eq "leaf" || $gate eq "")} {
      set input [$driver findITerm A]
      if {$gate eq ""} {
        dict set buffers $input $clock_buffers
      } else {
        dict set buffers $input [list $gate {*}[tree_buffers [[$gate findITerm GCLK] getNet]]]
      }
    } else {
      continue
    }
    dict lappend groups $input [expr {[dict get $corners $::report_corner] * 1e9 - $mean}]
  }
  return [dict map {input offsets} $groups {list [dict get $buffers $input] $offsets}]
}

# Bring some registers within a limit of their clock's mean
# The registers are those named in a dict, or all of them. The branch above
# each group of them that strays further than the limit is moved by the
# group's mean offset, first at the clock gates and then at the leaf
# buffers, since the registers below one gate spread by up to 0.7 ns.
proc balance_registers {registers limit} {
  foreach level {gate leaf} {
    foreach clock {clk aclk} {
      dict for {input entry} [port_groups $clock $registers $level] {
        lassign $entry buffers offsets
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {$worst <= $limit || abs($offset) <= $::clock_balance_tolerance} continue
        if {$offset > 0} {
          advance_branch $input $offset $buffers
        } else {
          set added [chain_delays $input [expr {-$offset}]]
          puts "eco: [$input getName /] [format %.3f [expr {-$offset}]] ns early, [llength $added] delay cells"
        }
      }
    }
  }
}

# Print the spread of every clock's registers around its mean at ss
proc report_register_spread {label} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk aclk} {
    set mean [mean_clock_arrival $clock $::report_corner]
    set offsets {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend offsets [expr {[dict get $corners $::report_corner] * 1e9 - $mean}]
    }
    puts "eco: $label, $clock registers [format %.3f [tcl::mathfunc::min {*}$offsets]] to\
      [format %.3f [tcl::mathfunc::max {*}$offsets]] ns from the mean at ss"
  }
}

# Print the port registers furthest from their clock's mean
proc report_port_registers {label} {
  set ports [port_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk aclk} {
    set mean [mean_clock_arrival $clock $::report_corner]
    set worst 0.0
    set worst_name ""
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $ports [[$iterm getInst] getName]]} continue
      set offset [expr {[dict get $corners $::report_corner] * 1e9 - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name [$iterm getName /]
      }
    }
    puts "eco: $label, $clock port registers up to [format %.3f $worst] ns from the mean at ss ($worst_name)"
  }
}
