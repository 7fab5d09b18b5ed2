source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design

# CONSTRAINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode every gated register reads as unclocked. That mode is
# held to its names alone here; sign-off times it.
if {$::env(CHECK_SETUP)} {
  check_constraints $::env(OUTPUT)
}
