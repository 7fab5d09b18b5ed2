read_db $::env(INPUT)
set block [ord::get_db_block]

# SHAPES
# Kind, name, master, box
set stream [open $::env(OUTPUT) w]
set die [$block getDieArea]
puts $stream "die [$block getDbUnitsPerMicron] - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream "cell [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::env(STRAP_LAYER)} {
        puts $stream "strap [$net getName] - [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $stream "pin [$bterm getName] - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $stream
