source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
load_design

# SCAN FLOPS
set swapped [replace_scan_flops scan_en]
set stream [open $::env(REPORTS)/scan_replace.txt w]
dict for {master count} $swapped {
  puts $stream "$master $count"
}
set left [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {
  [$inst getMaster] getName
}] {^DFF}]]
puts $stream "flops left without scan $left"
close $stream
if {$left > 0} {
  utl::error FLW 731 "$left flops have no scan equivalent."
}

write_db $::env(OUTPUT)
