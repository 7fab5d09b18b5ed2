# HELD ARRIVALS
# Each held instance's arrival at the session's corner, as the balance reads
# it (flow/top/clock_balance.tcl: the registers' mean below a gate or a
# register root, a macro's clock pin plus its offset), on the routed SPEF
# when SPEF is set and on the placement estimate when not. No routing
# allowance enters: make top-clock-allowance writes the allowance from two of
# these files, one on each kind of parasitics.
source $::env(FLOW_SCRIPTS)/report_design.tcl
set block [ord::get_db_block]
set setup_corner [lindex $::env(CORNERS) 0]
unset -nocomplain ::env(CLOCK_ALLOWANCE)
source [file dirname [info script]]/clock_balance.tcl

set held [held_instances]
set offsets [held_offsets $held $setup_corner]
set stream [open $::env(OUTPUT) w]
puts $stream "# [file tail $::env(INPUT)] at $setup_corner, $parasitics"
foreach inst $held {
  puts $stream [format "%s %.2f" [$inst getName] [held_arrival $inst]]
}
close $stream
