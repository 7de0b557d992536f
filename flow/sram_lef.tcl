# SRAM run-time LEF

# The kit's LEF of sky130_sram_2kbyte_1rw1r_32x512_8 gives its pins no antenna
# values, so check_antennas passes nets into the macro that break the rule in
# the GDS. Write a copy in which every input pin has a gate area, so that the
# antenna repair protects them too.
lassign $argv source_lef target_lef
set gate_area 0.06
set input_count 59

set input [open $source_lef r]
set text [read $input]
close $input

# Add the gate area after each input's direction
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text "&\n\\1ANTENNAGATEAREA $gate_area ;" text]
if {$added != $input_count} {
  puts stderr "sram_lef: expected $input_count input pins, found $added"
  exit 1
}

file mkdir [file dirname $target_lef]
set output [open $target_lef w]
puts -nonewline $output $text
close $output
puts "sram_lef: gave $added input pins a gate area of $gate_area um2, wrote $target_lef"
