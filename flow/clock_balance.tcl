# Clock tree balance

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the clock gate above a clock pin, if there is one
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Macro boxes with their halo, in database units
proc macro_boxes {} {
  if {[info exists ::macro_boxes]} {
    return $::macro_boxes
  }
  set ::macro_boxes {}
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $::macro_boxes
}

# Find a macro that overlaps the box of two points, if any
proc macro_between {x1 y1 x2 y2} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box [macro_boxes] {
    lassign $box name box_low_x box_low_y box_high_x box_high_y
    if {$high_x > $box_low_x && $low_x < $box_high_x && $high_y > $box_low_y && $low_y < $box_high_y} {
      return $name
    }
  }
  return ""
}

# Find a macro that blocks both L-shaped wires between two points, if any
proc macro_detour {x1 y1 x2 y2} {
  set blocked {}
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner corner_x corner_y
    set name [macro_between $x1 $y1 $corner_x $corner_y]
    if {$name eq ""} {
      set name [macro_between $corner_x $corner_y $x2 $y2]
    }
    if {$name eq ""} {
      return ""
    }
    lappend blocked $name
  }
  return [lindex $blocked 0]
}

# Find the root of a point's set, halving the path
proc side_root {parents_name i} {
  upvar 1 $parents_name parents
  while {$parents($i) != $i} {
    set parents($i) $parents($parents($i))
    set i $parents($i)
  }
  return $i
}

# Sort the register and gate clock pins of a net into sides of the macros
# Pins group when a chain of pins joins them, each within clock_side_link
# of the next with no macro between the two, and groups that no macro parts
# are one side. The sides come largest first, each as {count {{x y iterm} ...}}.
proc load_sides {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![leaf_load $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set link [ord::microns_to_dbu $::clock_side_link]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] x2 y2
      if {$x2 - $x1 > $link} break
      if {abs($y2 - $y1) + $x2 - $x1 > $link} continue
      set root_i [side_root parent $i]
      set root_j [side_root parent $j]
      if {$root_i == $root_j || [macro_between $x1 $y1 $x2 $y2] ne ""} continue
      set parent($root_j) $root_i
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [side_root parent $i] [lindex $points $i]
  }

  # Join groups that only distance parts
  # Groups join when the nearest two pins of the two have an L-shaped wire
  # between them that passes no macro.
  set groups [dict values $groups]
  set group_count [llength $groups]
  for {set i 0} {$i < $group_count} {incr i} {
    set owner($i) $i
  }
  for {set i 0} {$i < $group_count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $group_count} {incr j} {
      set root_i [side_root owner $i]
      set root_j [side_root owner $j]
      if {$root_i != $root_j && [groups_meet [lindex $groups $i] [lindex $groups $j]]} {
        set owner($root_j) $root_i
      }
    }
  }
  set sides {}
  for {set i 0} {$i < $group_count} {incr i} {
    dict lappend sides [side_root owner $i] {*}[lindex $groups $i]
  }
  set sides [dict values $sides]
  return [lsort -integer -decreasing -index 0 [lmap members $sides {list [llength $members] $members}]]
}

# Tell whether the nearest pins of two groups see each other past the macros
proc groups_meet {first second} {
  set best ""
  foreach point $first {
    lassign $point x1 y1
    foreach other $second {
      lassign $other x2 y2
      set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set pair [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return [expr {[macro_detour {*}$pair] eq ""}]
}

# Tell a register or clock gate clock pin
proc leaf_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [string match $::clock_gate_pattern [$master getName]]}]
}

# Count the tree nets whose register and gate loads lie on several sides of a macro
proc report_side_leaves {label} {
  set split {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sides [load_sides $net]
    if {[llength $sides] > 1} {
      lappend split [list [$net getName] [lmap side $sides {lindex $side 0}]]
    }
  }
  puts "clock: $label, [llength $split] tree nets with loads on several sides of a macro"
  foreach entry [lrange $split 0 9] {
    puts "clock:   [lindex $entry 0] loads by side [join [lindex $entry 1] {, }]"
  }
}

# Slow-corner arrival of a pin in ns
proc arrival {pin_name} {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise]}]
}

# Sort the clk register latencies by the gate above each register
# Latencies are those of signoff's mean clock arrival, at the slow corner.
proc gate_latencies {} {
  set by_gate {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_above $iterm]
    set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend by_gate $gate_name [list $iterm [expr {[dict get $corners $::report_corner] * 1e9}]]
  }
  return $by_gate
}

proc mean_latency {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}

# Mean latency of the gated registers, the target of every other branch
proc gated_mean {by_gate} {
  set all {}
  dict for {gate entries} $by_gate {
    if {$gate ne ""} {
      lappend all {*}$entries
    }
  }
  return [mean_latency $all]
}

# Insert a delay cell ahead of some clock pins, at their centre
# The cell is the longest of the list that does not overshoot the need.
set delay_index 0
proc insert_delay {iterms need} {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$iterm getName /]]
  }
  set count [llength $iterms]
  set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
  set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
  foreach {cell delay} $::clock_delay_cells {
    if {$delay <= $need + $::clock_balance_tolerance} break
  }

  # Give register pins a clock buffer of their own behind the delay cell
  # The delay cells are size 1 and reach 0.4 ns of slew at tt on a dozen
  # register pins, against the 150 ps limit.
  if {$count > 1} {
    insert_buffer -buffer_cell $::clock_leaf_driver -load_pins $pins \
      -location [list $x $y] -buffer_name clock_delay_driver_$::delay_index \
      -net_name clock_delay_driver_net_$::delay_index
    set leaf_driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    set pins [get_pins [$leaf_driver getName]/A]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list $x $y] -buffer_name clock_delay_$::delay_index \
    -net_name clock_delay_net_$::delay_index
  incr ::delay_index
}

# Clock buffers below a tree net, down to the gates and registers
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[lsearch $::cts_buffers $master] < 0 && ![dict exists $::clock_delay_cells $master]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      if {[lsearch $::cts_buffers $master] >= 0} {
        lappend found $inst
      }
      lappend nets $output
    }
  }
  return $found
}

# Output pin of a tree buffer or clock gate
proc clock_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

# Buffers at and below a clock input, which a branch must not hang on
proc buffers_below {input} {
  set found {}
  set inst [$input getInst]
  if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
    return $found
  }
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    dict set found [$inst getName] 1
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[lsearch $::cts_buffers $master] >= 0 || [dict exists $::clock_delay_cells $master]} {
        lappend insts $load
      }
    }
  }
  return $found
}

# Tell whether a macro parts a point from a register or gate load of a net
proc leaf_across {output x y} {
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![leaf_load $iterm]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {[macro_detour $x $y $load_x $load_y] ne ""} {
      return 1
    }
  }
  return 0
}

# The nearest buffer whose output is within a reach in um of a clock input
# and arrives between two times in ns, with its distance in dbu
# Buffers below the input are left out, and so are those that a macro
# parts from it or from a register of their net, since the wire round the
# macro is longer than the estimate (twice its Manhattan length round bank
# 1's SRAM in the reduced outline).
proc nearest_early_buffer {input buffers below reach latest {earliest ""}} {
  lassign [$input getAvgXY] found input_x input_y
  set reach [ord::microns_to_dbu $reach]
  set best ""
  set best_distance 0
  foreach buffer $buffers {
    if {[dict exists $below [$buffer getName]]} continue
    lassign [[clock_output $buffer] getAvgXY] found x y
    set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
    if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} continue
    if {[macro_detour $x $y $input_x $input_y] ne "" || [leaf_across [clock_output $buffer] $input_x $input_y]} continue
    set output_arrival [arrival [[clock_output $buffer] getName /]]
    if {$output_arrival > $latest || ($earliest ne "" && $output_arrival < $earliest)} continue
    set best $buffer
    set best_distance $distance
  }
  return [list $best $best_distance]
}

# Find the tree net nearest a clock input where its registers would reach the target
# The input is a gate's CLK or a leaf buffer's A pin. It may hang on any
# buffer of its own tree, the trunk for a gate or an ungated leaf and the
# gate's tree for a gated leaf, but its own driver and those below it. The
# nearest buffer whose output leads the wanted arrival by no more than
# clock_branch_overshoot wins. Walking up the branch's own tree instead fed
# bank 3's read gate of the reduced outline from the top of the tree, 490 um
# back south, while the trunk passed 530 um east of it. The walk is kept
# for a branch that no buffer within reach fits, and there takes the lowest
# buffer above the branch that is early enough. A buffer takes one new
# branch a round, since every branch hung on it slows the rest of its loads.
set round_hangs {}
proc higher_net {clock_input late} {
  set wanted [expr {[arrival [$clock_input getName /]] - $late}]
  set gate [gate_above $clock_input]
  if {$gate eq ""} {
    set buffers [tree_buffers [$::block findNet clk]]
  } else {
    set buffers [list $gate {*}[tree_buffers [[$gate findITerm GCLK] getNet]]]
  }
  set below [buffers_below $clock_input]
  set driver [net_driver [$clock_input getNet]]
  if {$driver ne ""} {
    dict set below [$driver getName] 1
  }
  foreach name $::round_hangs {
    dict set below $name 1
  }
  lassign [nearest_early_buffer $clock_input $buffers $below $::clock_branch_reach \
             [expr {$wanted + $::clock_balance_tolerance}] [expr {$wanted - $::clock_branch_overshoot}]] best distance
  if {$best ne ""} {
    lappend ::round_hangs [$best getName]
    puts "clock: [$clock_input getName /] [format %.3f $late] ns late, to [$best getName]\
      [format %.0f [ord::dbu_to_microns $distance]] um away"
    return [[clock_output $best] getNet]
  }

  # Walk up the branch's own tree
  set net [$clock_input getNet]
  set best $net
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {[net_driver $net] eq ""} break
    if {[arrival [$driver getName]/X] < $wanted} break
    set best [[$driver findITerm X] getNet]
  }
  if {$best eq [$clock_input getNet]} {
    return ""
  }
  return $best
}

# Update parasitics after a change to the trees
# On global-route parasitics the changed nets are routed incrementally first.
# Changes are made on placement parasitics, since every buffer inserted on
# global-route parasitics reroutes its nets at once, and that took minutes
# per round.
set parasitics_source placement
proc update_parasitics {} {
  if {$::parasitics_source eq "global_routing"} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -$::parasitics_source
}

proc prepare_changes {} {
  if {$::parasitics_source eq "global_routing"} {
    estimate_parasitics -placement
  }
}

# Print the clk register spread
proc report_spread {label by_gate} {
  set spread {}
  dict for {gate entries} $by_gate {
    foreach entry $entries {
      lappend spread [lindex $entry 1]
    }
  }
  puts "cts: $label, clk registers\
    [format %.3f [tcl::mathfunc::min {*}$spread]] to [format %.3f [tcl::mathfunc::max {*}$spread]] ns"
}

# Delays for the early leaves among some registers
# A leaf buffer that clocks nothing but these registers is delayed at its
# input, where the delay cell sees one light load. Other leaves are delayed
# at the register pins.
proc leaf_delays {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [[lindex $entry 0] getNet] $entry
  }
  set delays {}
  dict for {net group} $groups {
    set need [expr {$::target - [mean_latency $group]}]
    if {$need < $::clock_balance_tolerance} continue
    set driver [net_driver $net]
    if {$driver ne "" && [lsearch $::cts_buffers [[$driver getMaster] getName]] >= 0
        && [llength [$net getITerms]] == [llength $group] + 1} {
      lappend delays [list [list [$driver findITerm A]] $need]
      continue
    }
    set iterms {}
    foreach entry $group {
      lappend iterms [lindex $entry 0]
    }
    lappend delays [list $iterms $need]
  }
  return $delays
}

# Moves for the late leaves among some registers
# A leaf buffer whose registers are late is hung higher in the tree, as a
# late gate is.
proc leaf_moves {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [[lindex $entry 0] getNet] $entry
  }
  set moves {}
  dict for {net group} $groups {
    set late [expr {[mean_latency $group] - $::target}]
    if {$late < $::clock_balance_tolerance} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch $::cts_buffers [[$driver getMaster] getName]] < 0} continue
    set higher [higher_net [$driver findITerm A] $late]
    if {$higher ne ""} {
      lappend moves [list [$driver findITerm A] $higher]
    }
  }
  return $moves
}

# Balance every branch of clk to the mean of the gated registers
# A gate or a leaf whose registers are late is hung higher in the tree. A gate
# whose registers are early gets a delay cell at its clock pin. Early
# leaves get delay cells too, among the ungated registers and under any
# gate that is on target as a whole, because the tree below a large gate
# spreads by up to a nanosecond.
proc balance_branches {} {
  set by_gate [gate_latencies]
  set ::target [gated_mean $by_gate]
  puts "cts: gated clk registers at [format %.3f $::target] ns mean"
  report_spread "$::parasitics_source parasitics" $by_gate
  for {set round 1} {$round <= $::clock_delay_rounds} {incr round} {
    set delays {}
    set moves {}
    set ::round_hangs {}
    dict for {gate entries} $by_gate {
      set offset [expr {[mean_latency $entries] - $::target}]
      if {$gate eq "" || abs($offset) <= $::clock_balance_tolerance} {
        lappend delays {*}[leaf_delays $entries]
        lappend moves {*}[leaf_moves $entries]
      } elseif {$offset > $::clock_balance_tolerance} {
        set net [higher_net [[$::block findInst $gate] findITerm CLK] $offset]
        if {$net ne ""} {
          lappend moves [list [[$::block findInst $gate] findITerm CLK] $net]
        }
      } elseif {$offset < -$::clock_balance_tolerance} {
        lappend delays [list [list [[$::block findInst $gate] findITerm CLK]] [expr {-$offset}]]
      }
    }
    set changes [expr {[llength $delays] + [llength $moves]}]
    if {!$changes} break
    prepare_changes
    foreach delay $delays {
      insert_delay {*}$delay
    }
    foreach move $moves {
      lassign $move gate_clock net
      $gate_clock disconnect
      $gate_clock connect $net
    }
    update_parasitics
    set by_gate [gate_latencies]
    report_spread "round $round, $changes changes" $by_gate
  }
  return $by_gate
}

# Delay the SRAM clock pins to the mean of the gated registers
proc delay_sram_clocks {entries} {
  for {set round 1} {$round <= $::clock_delay_rounds} {incr round} {
    set delays {}
    foreach entry $entries {
      lassign $entry driver_input pin_name
      set need [expr {$::target - [arrival $pin_name]}]
      if {$need > $::clock_balance_tolerance} {
        lappend delays [list [list $driver_input] $need]
      }
    }
    if {![llength $delays]} break
    prepare_changes
    foreach delay $delays {
      insert_delay {*}$delay
    }
    update_parasitics
  }
  foreach entry $entries {
    set pin_name [lindex $entry 1]
    puts "cts: $pin_name at [format %.3f [arrival $pin_name]] ns"
  }
}

# Remove a delay cell and join its output net to its input net
proc remove_delay_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Remove the aclk delay cell that best fits a lateness, if any fits
proc remove_aclk_delay {late} {
  set best ""
  set best_delay 0.0
  foreach inst [$::block getInsts] {
    if {![string match aclk_delay_* [$inst getName]]} continue
    set delay [dict get $::clock_delay_cells [[$inst getMaster] getName]]
    if {$delay <= $late + $::clock_balance_tolerance && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    return 0
  }
  puts "cts: [$best getName] removed"
  remove_delay_cell $best
  return 1
}

# Delay aclk to the mean clk insertion
# Paths between the two clocks are timed as synchronous, so their means are
# kept within aclk_balance_limit at the slow corner. Delay cells at the pin
# take the place of a chain of clock buffers. The routed pass finds aclk
# later than the placement estimate did, so cells are removed as well as
# added.
set aclk_delay_count 0
proc delay_aclk {strict} {
  set port_box [[lindex [[$::block findBTerm aclk] getBPins] 0] getBBox]
  for {set step 1} {$step <= $::aclk_delay_steps} {incr step} {
    set gap [expr {[mean_clock_arrival clk $::report_corner] - [mean_clock_arrival aclk $::report_corner]}]
    puts "cts: aclk [format %.3f $gap] ns ahead of clk"
    if {$gap < -$::aclk_balance_target} {
      prepare_changes
      if {![remove_aclk_delay [expr {-$gap}]]} break
      update_parasitics
      continue
    }
    if {$gap < $::aclk_balance_target} break
    foreach {cell delay} $::clock_delay_cells {
      if {$delay <= $gap + $::clock_balance_tolerance} break
    }
    incr ::aclk_delay_count
    prepare_changes
    insert_buffer -buffer_cell $cell -net [get_nets aclk] \
      -location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 5.0 * $::aclk_delay_count}]] \
      -buffer_name aclk_delay_$::aclk_delay_count
    update_parasitics
  }
  if {abs($gap) > $::aclk_balance_limit} {
    set message "cts: aclk is [format %.3f $gap] ns from the mean clk insertion"
    if {$strict} {
      error $message
    }
    puts $message
  }
}

# Mark every tree net as a clock
# Buffers inserted by the steps above leave signal nets in the trees, and
# the router keeps only clock nets on the clock layers.
proc mark_clock_nets {} {
  set marked 0
  foreach net [$::block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} continue
    set name [$driver getName]
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]
        || [regexp {^(clock_delay|clock_delay_driver|clock_repeater|clock_leaf|sram_clock_driver|aclk_delay)_} $name]} {
      $net setSigType CLOCK
      incr marked
    }
  }
  puts "cts: $marked tree nets marked as clocks"
}

# The SRAM clock pins with the input of the driver that each hangs on
proc sram_clock_entries {} {
  set entries {}
  foreach pin [get_pins *u_macro/clk*] {
    set pin_name [get_full_name $pin]
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || ![string match sram_clock_driver_* [$driver getName]]} {
      error "clock: $pin_name is not driven by its own SRAM clock driver"
    }
    lappend entries [list [$driver findITerm A] $pin_name]
  }
  return $entries
}

# Count the leaf nets that reach beyond clock_leaf_reach of their driver
# Such a net is routed like a signal, on met1 and met2 as well.
proc report_long_leaves {label} {
  set reach [ord::microns_to_dbu $::clock_leaf_reach]
  set long {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set output [expr {[string match $::clock_gate_pattern [[$driver getMaster] getName]] ? "GCLK" : "X"}]
    set driver_iterm [$driver findITerm $output]
    if {$driver_iterm eq "NULL"} continue
    lassign [$driver_iterm getAvgXY] found driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock] && ![string match $::clock_gate_pattern [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest > $reach} {
      lappend long [list [$net getName] [ord::dbu_to_microns $farthest]]
    }
  }
  puts "clock: $label, [llength $long] leaf nets beyond [format %.0f $::clock_leaf_reach] um"
  foreach entry [lrange [lsort -real -decreasing -index 1 $long] 0 9] {
    puts "clock:   [lindex $entry 0] [format %.0f [lindex $entry 1]] um"
  }
}

# Group loads, farthest first
# Each load is {distance iterm x y}, in database units. A group holds the
# loads within group_size of the farthest load left.
proc group_loads {loads group_size} {
  set loads [lsort -integer -decreasing -index 0 $loads]
  set groups {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] distance seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load distance iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_size} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    lappend groups $group
  }
  return $groups
}

# Place for the buffer of a group of loads, in um
# The buffer goes on the load nearest the group's centre.
proc group_location {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set best ""
  foreach load $group {
    lassign $load distance iterm x y
    set offset [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $offset < $best} {
      set best $offset
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $location
}
