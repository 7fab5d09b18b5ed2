source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design
set reports $::env(REPORTS)

# GLOBAL PLACEMENT
# Wirelength-driven only, for speed; the stitch follows as in the flow.
global_placement -density $::env(PLACE_DENSITY)
stitch_scan_chains scan_in scan_out $::env(CHAIN_COLUMN) $reports/ci_scan_chains.txt
write_db $::env(OUTPUT)

# CHECKS
check_constraints $reports/ci_check_setup_flow.txt
check_macros
check_supplies {VDD VSS}
