# Scan chains

source flow/setup.tcl
load_stage $build_dir/place.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Name the port that clocks a pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: [$iterm getName] is clocked through $master"
    }
  }
  error "scan: [$iterm getName] has no clock port"
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centre of a pin in microns
proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Manhattan distance between points {x y}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order points {inst x y} in bands of scan_band_height, up or down
proc serpentine {points direction} {
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {int([lindex $point 2] / $::scan_band_height)}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach band $order {
    set members [lsort -real -index 1 [dict get $bands $band]]
    lappend path {*}[expr {$eastward ? $members : [lreverse $members]}]
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Sort the scan flops into clock domains
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  dict lappend domains $port [list $inst {*}[centre $inst]]
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] flops on $port"
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
  error "scan: clock domains [dict keys $domains], expected [dict keys $scan_chains]"
}

# Pair each synchronizer's first stage with its second
set sync_second [dict create]
set sync_first [dict create]
foreach first $first_stages {
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    error "scan: no second stage after [$first getName]"
  }
  dict set sync_second $first $second
  dict set sync_first $second $first
}

# Take the free flop nearest a pin from points, with its synchronizer partner
# A head is never a second stage and a tail never a first stage, so that a
# synchronizer at a chain end keeps its two stages in order.
proc take_end {points_name pin_name end} {
  upvar $points_name points
  set pin [pin_centre $pin_name]
  set best ""
  foreach point $points {
    set inst [lindex $point 0]
    if {[dict exists [expr {$end eq "head" ? $::sync_first : $::sync_second}] $inst]} continue
    set gap [distance $pin [lrange $point 1 2]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  set members [list $best]
  if {$end eq "head" && [dict exists $::sync_second $best]} {
    lappend members [dict get $::sync_second $best]
  } elseif {$end eq "tail" && [dict exists $::sync_first $best]} {
    set members [list [dict get $::sync_first $best] $best]
  }
  foreach inst $members {
    set index [lsearch -exact -index 0 $points $inst]
    set points [lreplace $points $index $index]
  }
  return $members
}

# Give each chain the flops nearest its pins as its ends
# Most flops are the fit engine's, in the north band, so a stripe's own walk
# can start 2 to 3 mm from the south pins, where the port budget leaves under
# 3 ns. The long runs are left to links between flops, which have a period.
set chain_flops [dict create]
dict for {port chains} $scan_chains {
  set flops [dict get $domains $port]
  set count [llength $chains]
  set total [llength $flops]
  set heads [dict create]
  set tails [dict create]
  foreach chain $chains {
    dict set heads $chain [take_end flops "scan_in\[$chain\]" head]
    dict set tails $chain [take_end flops "scan_out\[$chain\]" tail]
  }

  # Cut the rest into stripes by x and walk each up its west half and down its east half
  set flops [lsort -real -index 1 $flops]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    set ends [concat [dict get $heads $chain] [dict get $tails $chain]]
    set size [expr {($i + 1) * $total / $count - $i * $total / $count - [llength $ends]}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {[llength $stripe] / 2}]
    set path [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] up] \
                     [serpentine [lrange $stripe $half end] down]]
    dict set chain_flops $chain [concat [dict get $heads $chain] [lmap point $path {lindex $point 0}] \
                                        [dict get $tails $chain]]
  }
}

# Put each synchronizer's second stage right after its first
# The first stage then drives nothing but the second stage, in both modes.
dict for {first second} $sync_second {
  dict for {chain flops} $chain_flops {
    set flops [lsearch -all -inline -not -exact $flops $second]
    set position [lsearch -exact $flops $first]
    if {$position >= 0} {
      set flops [linsert $flops [expr {$position + 1}] $second]
    }
    dict set chain_flops $chain $flops
  }
  puts "scan: [$second getName] follows [$first getName]"
}

# Find the net that a port buffer drives
proc buffered_net {port_name} {
  foreach iterm [[[$::block findBTerm $port_name] getNet] getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  error "scan: $port_name has no port buffer"
}

# Give an output pin a net of its own if it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set stitched_length 0.0
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chain_flops] {
  set last [lindex $flops end]
  if {[lsearch -exact $first_stages $last] >= 0} {
    error "scan: chain $chain ends on [$last getName]"
  }

  # Buffer scan_in at its pin
  set input_name "scan_in\[$chain\]"
  set input_bterm [$block findBTerm $input_name]
  set pin_box [[lindex [$input_bterm getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 2.0}]
  [[lindex $flops 0] findITerm SCD] connect [$input_bterm getNet]
  insert_buffer -buffer_cell $scan_port_buffer -net [get_nets $input_name] \
    -location [list $pin_x $pin_y] -buffer_name scan_input_buffer_$chain

  # Link the flops through Q and SCD
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set net [output_net [[lindex $flops [expr {$i - 1}]] findITerm Q]]
    [[lindex $flops $i] findITerm SCD] connect $net
  }

  # Move the scan_out buffer from its tie cell to the last flop
  set output_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    set output_buffer [$iterm getInst]
  }
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [output_net [$last findITerm Q]]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Report the ends and the stitched length
  set points [lmap inst $flops {centre $inst}]
  set head_gap [distance [pin_centre $input_name] [lindex $points 0]]
  set tail_gap [distance [lindex $points end] [pin_centre "scan_out\[$chain\]"]]
  set length [expr {$head_gap + $tail_gap}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set length [expr {$length + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
  }
  set stitched_length [expr {$stitched_length + $length}]
  puts [format "scan: chain %d %d flops, %s %.0f um from %s, %s %.0f um to scan_out\[%d\], %.3f mm stitched" \
          $chain [llength $flops] [[lindex $flops 0] getName] $head_gap $input_name \
          [$last getName] $tail_gap $chain [expr {$length / 1000}]]
}
puts [format "scan: %.3f mm stitched in all, pin to pin" [expr {$stitched_length / 1000}]]

# Join every scan enable to scan_en
set enable_net [buffered_net scan_en]
set enables 0
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
    incr enables
  }
}
puts "scan: $enables scan enables on [$enable_net getName]"

# Buffer the chain ends and the enable tree
# The enable is freed so that its net is repaired, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
