# Placement checks for CI

source flow/setup.tcl
read_db $build_dir/place_global.odb
set sdc $::env(CHECK_SDC)
set failures {}

# Read the constraints and catch names that match nothing
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    lappend failures "sdc: $line"
  }
}

# Find unconstrained endpoints
# Scan inputs of flops wait for the chains to be stitched and have no net yet,
# so they are counted apart.
set block [ord::get_db_block]
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unstitched 0
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoints*" $section]} {
      lappend failures "check_setup: $section"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoints*" $section]} continue
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  lappend failures "unconstrained endpoint: $name"
}
puts "ci_check: $unstitched unconnected scan inputs awaiting chain stitching"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "ci_check: [llength $macros] macros checked"

# Check every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a supply net"
    }
  }
}
puts "ci_check: $supply_pins supply pins checked"
# Cells are not on their rows before legalization, so the grid is checked
# for its own connectivity only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net: $message"
  }
}

# Report
foreach failure [lrange $failures 0 49] {
  puts "ci_check: FAIL $failure"
}
if {[llength $failures]} {
  puts "ci_check: [llength $failures] failures with [file tail $sdc]"
  exit 1
}
puts "ci_check: PASS with [file tail $sdc]"
