source $::env(FLOW_SCRIPTS)/libraries.tcl
if {[info exists ::env(MACROS)]} {
  source $::env(MACROS)
}
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
load_design
set reports $::env(REPORTS)

# LAYERS
# Signal and clock layer ranges, and the capacity that global routing leaves
# to the detailed router on each layer.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Electrical repair, then setup and hold on the global routes. The cells that
# move are routed again incrementally. A repeater that repair puts on a long
# net over a macro can land beyond the legalizer's default reach (500 sites,
# 100 rows) from a free site; MAX_DISPLACEMENT (um in x and y) widens it.
set legalize_args {}
if {[info exists ::env(MAX_DISPLACEMENT)] && $::env(MAX_DISPLACEMENT) ne ""} {
  set legalize_args [list -max_displacement $::env(MAX_DISPLACEMENT)]
}
repair_design
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# A level whose hold is repaired in sessions of its own skips it here.
if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
}
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt

# FILL
# Decaps and fillers take every free site before detailed routing, which then
# routes around them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $::env(OUTPUT)
report_stage groute
