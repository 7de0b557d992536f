# Fill and final views

source flow/setup.tcl
source flow/parasitics.tcl
source flow/stage_report.tcl
source flow/clock_spread.tcl
set ::clock_tree_built 1
load_stage $build_dir/eco.odb constraints/mpc_func.sdc

# Fill the rows and connect every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose

# Sum the cell areas by kind for the outline derivation
set areas [dict create macros 0 taps 0 fill 0 cells 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name eq $tap_cell} {
    set kind taps
  } elseif {[$master isFiller] || [string match *decap* $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set area_file [open $build_dir/reports/final_area.txt w]
dict for {kind area} $areas {
  puts $area_file [format "%s_um2 %.0f" $kind $area]
}
close $area_file

# Write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_corners $build_dir/final

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, and it was read before any parasitics.
read_sdc constraints/mpc_func.sdc
report_stage final
report_clock_spread final
