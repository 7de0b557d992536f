# Synthesis

yosys -import
source flow/settings.tcl

set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $build_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Read cells and the SRAM as black boxes
# This gives sky130_fd_sc_hd__sdlclkp_1 and the macro their ports.
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# Read the RTL
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Run the coarse and fine steps
# Multipliers become Booth arrays, and every carry chain a Kogge-Stone tree.
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt_clean -purge

# Name each flop after its register bit
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Map flops and logic at the slow corner
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set constraints [open $constraint_file w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints

# ABC's own script with a delay target took 17 minutes on this netlist. This one
# maps for delay in a single pass, then buffers and sizes against the target.
set abc_script $build_dir/abc_delay.script
set script [open $abc_script w]
puts $script "strash; dch; map -B 0.9 {D}; topo; stime -c; buffer -c; upsize -c {D}; dnsize -c {D}"
close $script
abc -D $abc_delay_ps -script $abc_script -liberty $slow_lib -constr $constraint_file {*}$dont_use_args

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# Check and count
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

set cells 0
set buffers 0
set macros 0
set report [open $build_dir/reports/synth_stat.txt r]
foreach line [split [read $report] "\n"] {
  regexp {Chip area for module .*: ([0-9.]+)} $line -> chip_area
  if {![regexp {^\s+(\d+)\s+\S+\s+(sky130\S+)$} $line -> count cell]} continue
  if {$cell eq $sram_master} {
    incr macros $count
    continue
  }
  incr cells $count
  if {[regexp {__(buf|clkbuf)_} $cell]} {
    incr buffers $count
  }
}
close $report

# The SRAM's Liberty area equals its LEF outline, 683.1 x 416.54 um.
set logic_area [expr {$chip_area - $macros * 683.1 * 416.54}]
set summary [open $build_dir/reports/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "cell_area_um2 [format %.0f $logic_area]"
close $summary
puts "synth: $cells cells, $buffers buffers, [format %.0f $logic_area] um2 of cells"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
