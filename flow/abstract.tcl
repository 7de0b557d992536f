# Block abstract

source flow/settings.tcl
set_thread_count $thread_count
set views_dir $build_dir/views
set raw_lef $views_dir/run/${design}_abstract.lef

# Write pins and an obstruction over every occupied layer
puts "abstract: reading $build_dir/final.odb"
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $raw_lef

# Keep the obstructions on met1 to met4 only
# The tool also covers the wells, li1 and met5. met5 must stay open, because
# the chip's straps land on the supply pins there.
set obstruction_layers {met1 met2 met3 met4}
set source [open $raw_lef]
set target [open $views_dir/$design.lef w]
set in_obstructions 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
puts "abstract: wrote $views_dir/$design.lef"
