# MIRRORING IN A SESSION OF ITS OWN
# Inside a stage's session, optimize_mirroring gave one of several results on
# the same database: at the top's tree stage 9,851 cells in P14, 9,850 in P15
# and 9,852 in P16, at its placement 8,342 or 8,343, whatever the thread
# count and with address randomization off. In a fresh session that reads
# the saved database it gave the same result every time (12 of 12). So the
# stage saves its database, a fresh session mirrors it (mirror_session.tcl),
# and the stage takes back the orientation and origin of each cell that the
# session turned.
proc optimize_mirroring_apart {} {
  set block [ord::get_db_block]
  set stem [file join $::env(TMPDIR) mirror_[pid]_[clock clicks]]
  write_db $stem.odb
  set ::env(MIRROR_INPUT) $stem.odb
  set ::env(MIRROR_LIST) $stem.txt
  exec openroad -no_init -exit -threads 1 $::env(FLOW_SCRIPTS)/mirror_session.tcl >& $stem.log
  set stream [open $stem.log]
  set log [read $stream]
  close $stream
  if {![regexp {Mirrored (\d+) instances} $log -> mirrored]} {
    utl::error FLW 820 "The mirroring session printed no count; see $stem.log."
  }
  set stream [open $stem.txt]
  set turned 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 821 "The mirroring session turned $name, which this session lacks."
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr turned
  }
  close $stream
  if {$turned != $mirrored} {
    utl::error FLW 822 "The mirroring session mirrored $mirrored cells but listed $turned."
  }
  puts "Mirrored $turned instances in a session of their own"
  file delete $stem.odb $stem.txt $stem.log
}
