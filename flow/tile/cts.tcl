source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/mirror.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
load_design
set reports $::env(REPORTS)

# CLOCK TREE
# RVT buffers on M4 and M5, whose resistance load_design gives the clock
# wires. The clock gates are sinks of the tree's first level.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUDGETS
# The budgets now count from the tree's mean arrival at the registers.
read_tree_constraints
estimate_parasitics -placement
detailed_placement

# REPAIR
repair_timing_after_tree $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
# In a fresh session, where it repeats (see mirror.tcl).
optimize_mirroring_apart
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUTPUT)
report_stage cts
