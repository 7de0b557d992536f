# Global placement

source flow/setup.tcl
load_stage $build_dir/floorplan.odb constraints/mpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Collect the fit engine's cells
# The netlist is flat, so only registers keep the fit engine's name. A
# logic cell joins them when every cell that drives it, or every cell that
# it drives, is already a member. Tie cells count for either side.
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  if {[string match $fit_region_pattern [$inst getName]]} {
    dict set members $inst 1
  }
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"
    && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

proc side_is_member {inst side} {
  set seen 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$side eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$side eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [string match *conb* [[$other_inst getMaster] getName]]} continue
      if {![dict exists $::members $other_inst]} {
        return 0
      }
      incr seen
    }
  }
  return [expr {$seen > 0}]
}

set work [dict keys $members]
while {[llength $work]} {
  set next {}
  foreach inst $work {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set candidate [$other getInst]
        if {[dict exists $members $candidate] || ![is_logic $candidate]} continue
        if {[side_is_member $candidate in] || [side_is_member $candidate out]} {
          dict set members $candidate 1
          lappend next $candidate
        }
      }
    }
  }
  set work $next
}

# Hold them to the north band for global placement only
# The placer keeps other cells out of a region, so the region is removed
# again before legalization and the later stages place freely.
set region [odb::dbRegion_create $block fit_engine]
$region setRegionType INCLUSIVE
lassign [lmap value $fit_region {ord::microns_to_dbu $value}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region fit_engine]
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts "place: [dict size $members] fit engine cells held to the north band"

# Place timing driven
# Routability is judged afterwards from global routing with the layer
# adjustments, so the placer does not inflate cells for it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
