source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop but those of the reset synchronizers becomes its scan twin: the
# synchronizers stay off the chains.
set synchronizer_pattern *reset_sync.*
set swapped [replace_scan_flops scan_en $synchronizer_pattern]
set kept {}
foreach inst [$block getInsts] {
  if {[string match $synchronizer_pattern [$inst getName]]
      && [scan_equivalent [[$inst getMaster] getName]] ne ""} {
    lappend kept [$inst getName]
  }
}

# RECORD
set stream [open $::env(REPORTS)/scan_replace.txt w]
dict for {master count} $swapped {
  puts $stream "$master $count"
}
puts $stream "synchronizer flops kept off the chains [llength $kept]"
foreach name [lsort $kept] {
  puts $stream "  $name"
}
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {
  [$inst getMaster] getName
}] {^DFF}]]
puts $stream "other flops left without scan [expr {$left - [llength $kept]}]"

# LOCK-UP LATCHES
# The stitch must put a DLLx1 lock-up latch wherever a chain passes from a
# flop on the cfg_clk branch to one on the clk branch.
set cfg_flops [llength [all_registers -clock cfg_clk -edge_triggered -cells]]
puts $stream "registers on cfg_clk $cfg_flops"
close $stream

if {$left != [llength $kept]} {
  utl::error FLW 741 "[expr {$left - [llength $kept]}] flops have no scan equivalent."
}

# UTILIZATION
# The specification's figure: the scan-replaced netlist before placement
# buffers.
report_l_utilization $::env(REPORTS)/scan_utilization.txt

write_db $::env(OUTPUT)
