# The fresh session of optimize_mirroring_apart (mirror.tcl): mirrors the
# saved database and lists each cell whose orientation changed, with its new
# orientation and origin.
read_db $::env(MIRROR_INPUT)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set stream [open $::env(MIRROR_LIST) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $stream [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
close $stream
