# Parasitics by corner

# Extract each corner with its own rules and read the SPEFs back
# The platform's rules hold one typical model and give the cuts no
# resistance, so each corner takes the PDK's OpenRCX deck for its RC (max at
# the slow corner, min at the fast) and the cuts their sky130 resistance, as
# sign-off extracts.
set rcx_decks {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_corners {prefix} {
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner rc} $::rcx_decks {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef ${prefix}_$corner.spef
  }
  read_corner_spefs $prefix
}

proc read_corner_spefs {prefix} {
  foreach {corner rc} $::rcx_decks {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
