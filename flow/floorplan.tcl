# Floorplan

source flow/setup.tcl
read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/mpc_func.sdc

# Size the die around the core
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl
puts "floorplan: $outline outline, core $core_width x $core_height um"

set block [ord::get_db_block]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Round to a grid with an offset
proc snap {value pitch offset {mode round}} {
  set steps [tcl::mathfunc::$mode [expr {($value - $offset) / $pitch + 1e-9}]]
  return [format %.3f [expr {$steps * $pitch + $offset}]]
}

# Lower edge of a macro whose top would be at top
proc sram_bottom {top} {
  set top [snap $top $::sram_top_pitch $::sram_top_offset floor]
  return [format %.3f [expr {$top - $::sram_height}]]
}

# Make a gap flush when its rows would be too short for taps
# Rows under 14 um get no tap, so such a gap is closed instead.
proc clear_or_flush {gap} {
  return [expr {$gap < $::min_row_length + $::macro_halo ? 0.0 : $gap}]
}

# Place the bank macros
# Bank k is in column k / 4 and row k % 4, row 0 at the south edge.
set column_x(0) [expr {$core_llx + [clear_or_flush $west_strip]}]
set column_x(1) [expr {$column_x(0) + $sram_width + $central_channel}]
set column_orient(0) $bank_orient_a
set column_orient(1) $bank_orient_b
set bottom_gap [clear_or_flush $bottom_channel]
for {set row 0} {$row < 4} {incr row} {
  set nominal_top [expr {$core_lly + $bottom_gap + $row * $row_pitch + $sram_height}]
  set row_y($row) [sram_bottom $nominal_top]
}
if {$bottom_gap == 0.0} {
  set row_y(0) $core_lly
}

set shape_macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {u_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    lappend shape_macro $inst
    continue
  }
  set column [expr {$bank / 4}]
  set row [expr {$bank % 4}]
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
    -orientation $column_orient($column) -exact
  puts "floorplan: bank $bank at $column_x($column) $row_y($row) $column_orient($column)"
}

# Place the shape memory above column B
if {[llength $shape_macro] != 1} {
  error "floorplan: expected one shape memory macro, found [llength $shape_macro]"
}
set top_gap [clear_or_flush $shape_top_gap]
set shape_y [sram_bottom [expr {$core_ury - $top_gap}]]
if {$top_gap == 0.0} {
  set shape_y [expr {$core_ury - $sram_height}]
}
place_macro -macro_name [$shape_macro getName] -location [list $column_x(1) $shape_y] \
  -orientation $shape_orient -exact
puts "floorplan: shape memory at $column_x(1) $shape_y $shape_orient"

# Collect the bits of a bus, highest first
proc bus_bits {base {order decreasing}} {
  if {[$::block findBTerm $base] ne "NULL"} {
    return $base
  }
  set bits {}
  foreach port [get_ports "${base}\[*\]"] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -$order -index 0 $bits] {lindex $bit 1}]
}

# Pin a list of ports along an edge at a fixed pitch
proc place_edge {ports layer edge start pitch} {
  set position $start
  foreach port $ports {
    if {$edge eq "west"} {
      set location [list [expr {$::pin_length / 2}] $position]
      set size [list $::pin_length [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]]
    } else {
      set y [expr {$edge eq "north" ? $::die_ury - $::pin_length / 2 : $::pin_length / 2}]
      set location [list $position $y]
      set size [list [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]] $::pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$edge eq "west" ? $position - $pitch : $position + $pitch}]
  }
}

# Pin the result stream and the sample bus on the west edge
# The sample bus is in the correlator's order: pin i is smp_data[12*(i%8) + i/8].
set result_pins [concat res_ready res_valid [bus_bits res_data]]
set sample_pins [concat smp_valid [bus_bits smp_slot]]
for {set i 0} {$i < 96} {incr i} {
  lappend sample_pins "smp_data\[[expr {12 * ($i % 8) + $i / 8}]\]"
}
set result_top [snap [expr {$core_ury - $west_top_gap}] 0.68 0.34]
place_edge $result_pins $west_layer west $result_top $result_pin_pitch
set sample_top [snap [expr {$result_top - ([llength $result_pins] - 1) * $result_pin_pitch - $sample_pin_gap}] 0.68 0.34]
place_edge $sample_pins $west_layer west $sample_top $sample_pin_pitch

# Pin AXI4-Lite and the interrupt on the north edge
set north_pins {}
foreach base {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
              s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
              s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready irq} {
  lappend north_pins {*}[bus_bits $base increasing]
}
place_edge $north_pins $north_layer north [snap $north_first_x 0.46 0.23] $north_pin_pitch

# Pin clocks, resets and scan on the south edge, centred on the central channel
set south_pins [concat clk aclk rst_n aresetn scan_en test_mode [bus_bits scan_in increasing] [bus_bits scan_out increasing]]
set channel_centre [expr {$column_x(0) + $sram_width + $central_channel / 2}]
set south_first [snap [expr {$channel_centre - ([llength $south_pins] - 1) * $south_pin_pitch / 2}] 0.46 0.23]
place_edge $south_pins $south_layer south $south_first $south_pin_pitch

# Check that every port has a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [get_full_name $port] has no pin position"
  }
}

# Replace flops by scan flops
# The chains are stitched after placement.
set_dft_config -clock_mixing no_mix
scan_replace

# Give every tied input its own tie cell
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Insert taps and cut rows inside the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Keep the channel mouths free for routing
# Soft blockages stop global placement only, so repair buffers may still go in.
foreach column {0 1} {
  set left [expr {$column_x($column)}]
  set right [expr {$left + $sram_width}]
  for {set row 0} {$row < 4} {incr row} {
    set top [expr {$row_y($row) - $macro_halo}]
    set bottom [expr {$row == 0 ? $core_lly : $row_y([expr {$row - 1}]) + $sram_height + $macro_halo}]
    foreach x [list $left [expr {$right - $mouth_blockage_width}]] {
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu [expr {$x + $mouth_blockage_width}]] [ord::microns_to_dbu $top]]
      $blockage setSoft
    }
  }
}

# Report and save
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
