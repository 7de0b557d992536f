# Instance boxes for the layout picture

source flow/settings.tcl
set odb_file $::env(PICTURE_ODB)
set box_file $::env(PICTURE_BOXES)

read_db $odb_file
set block [ord::get_db_block]
set out [open $box_file w]

# write the die, then every placed instance and pin
set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*tap*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$inst getName]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin,[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$term getName]"
  }
}
close $out
puts "picture: boxes in $box_file"
