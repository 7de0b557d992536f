# Timing model and parasitics at one corner

# Extraction decks by corner
# The platform's rules hold a single typical model, so each corner takes the
# PDK's OpenRCX deck for its own RC (max at the slow corner, min at the fast).
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_decks {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
# The technology LEF gives the cuts no resistance, so the sky130 values per
# cut are set before extraction, in ohms.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
set deck $rcx_dir/rules.openrcx.sky130A.[dict get $rcx_decks $corner].calibre

# Read this corner's libraries only
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the parent.
puts "views: $corner, reading the libraries and $build_dir/final.odb"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $build_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_db $build_dir/final.odb

# Extract and load the corner's parasitics
puts "views: $corner, extracting with $deck"
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $deck
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $views_dir/run/${design}_func_model.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

# Write the model
puts "views: $corner, writing $views_dir/${design}_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib

# List the ports whose paths reach an SRAM
# Arcs through these ports rest on the macro's typical-only Liberty.
set sram_ports {}
foreach port [all_inputs -no_clocks] {
  foreach cell [get_fanout -from $port -only_cells -flat] {
    if {[get_property $cell ref_name] eq $sram_master} {
      lappend sram_ports [get_name $port]
      break
    }
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -only_cells -flat] {
    if {[get_property $cell ref_name] eq $sram_master} {
      lappend sram_ports [get_name $port]
      break
    }
  }
}
puts "views: $corner, ports timed through an SRAM: [llength $sram_ports] $sram_ports"
