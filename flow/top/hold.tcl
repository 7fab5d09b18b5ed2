source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design
set block [ord::get_db_block]
set reports $::env(REPORTS)
set stage $::env(STAGE)
set setup_corner [lindex $::env(CORNERS) 0]
source [file dirname [info script]]/clock_balance.tcl

# Each group timed as it will route: the routing allowance is measured
# against the placement estimate, so with it the repair reads that estimate
# on the global-route stage too.
set allowance [expr {[info exists ::env(CLOCK_ALLOWANCE)] && $::env(CLOCK_ALLOWANCE) ne ""}]
proc time_as_routed {} {
  if {!$::allowance} {
    return
  }
  annotate_allowance [held_instances] $::setup_corner
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
}

# HOLD AT THE FAST CORNER
# In a session of the fast corner alone: with the slow one loaded too,
# cfg_clk takes the slow latency up to its gate at the fast corner, and hold
# repair would pad paths that hold anyway. After global routing the repair
# reads the global routes, and its buffers are routed incrementally.
remove_fillers
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {$::env(REROUTE)} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics [expr {$allowance ? "-placement" : "-global_routing"}]
  global_route -start_incremental
  time_as_routed
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  filler_placement $::env(FILL_CELLS)
} else {
  estimate_parasitics -placement
  time_as_routed
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
}
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
if {$::env(REROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_stage $stage
