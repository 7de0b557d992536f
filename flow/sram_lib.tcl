# SRAM run-time Liberty

# The kit's view of sky130_sram_2kbyte_1rw1r_32x512_8 limits the slew on
# addr0, addr1 and wmask0 to 0.04 ns, which no cell can drive at the slow
# corner, so repair_design stops (RSZ-0090). Write a copy without those
# limits; the SDC's max transition then holds the pins. Its timing tables are
# flat in the input slew, so the setup and hold figures do not change.
lassign $argv source_lib target_lib

set input [open $source_lib r]
set text [read $input]
close $input

# Drop the bus-level limits
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$removed != 3} {
  puts stderr "sram_lib: expected 3 pin limits of 0.04 ns, found $removed"
  exit 1
}

file mkdir [file dirname $target_lib]
set output [open $target_lib w]
puts -nonewline $output $text
close $output
puts "sram_lib: removed $removed max_transition limits, wrote $target_lib"
