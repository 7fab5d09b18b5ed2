source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design
set block [ord::get_db_block]
set reports $::env(REPORTS)
set setup_corner [lindex $::env(CORNERS) 0]
source [file dirname [info script]]/clock_balance.tcl

set held [held_instances]
set offsets [held_offsets $held $setup_corner]

# BALANCE AFTER HOLD REPAIR
# The chains are measured again once hold repair and legalization have
# moved cells, on placement parasitics, and the edited nets are routed
# incrementally. No allowance is made for each group's routing: once P18
# was routed, the groups' mean arrivals at SS lay from 59 ps before to 34 ps
# after the tree stage's estimate of them. Measured on global routes,
# in run P9, two groups read 130 and 200 ps slower than they then routed
# (the east register tree and the second pair gate's subtree), and the
# chains set on that reading left them 215 and 144 ps early once routed.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
balance_held $held $reports/balance.txt {
  detailed_placement
  estimate_parasitics -placement
}
global_route -end_incremental -congestion_report_file $reports/balance_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
estimate_parasitics -global_routing
report_stage balance
