source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/mirror.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design

# GLOBAL PLACEMENT
# The placer's sizing, the port buffers and the first repair stay in RVT;
# only setup repair may reach for LVT and SLVT where a path needs them.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
set cfg_flops [lmap cell [all_registers -clock cfg_clk -edge_triggered -cells] {[sta::sta_to_db_inst $cell] getName}]
stitch_top_chains scan_in scan_out $::env(CHAIN_COLUMN) $cfg_flops DLLx1_ASAP7_75t_R \
  $::env(REPORTS)/scan_chains.txt
global_connect

# TIE CELLS AND PORT BUFFERS
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
estimate_parasitics -placement
buffer_ports -inputs -outputs
global_connect

# REPAIR
repair_design
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
# In a fresh session, where it repeats (see mirror.tcl).
optimize_mirroring_apart
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUTPUT)
source [file dirname [info script]]/place_report.tcl
