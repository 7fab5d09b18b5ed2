source $::env(FLOW_SCRIPTS)/report_design.tcl
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set setup_corner [lindex $::env(CORNERS) 0]
source [file dirname [info script]]/clock_balance.tcl

# ROUTED ARRIVALS
# The chains were set on global routes, which read some joins up to 200 ps
# slower than they route. On the routed database each held pin gets delay
# cells up to the latest arrival; the change list adds them as hold cells
# ahead of the pin, so the ECO stage places and routes them.
set held [held_instances]
set offsets [held_offsets $held $setup_corner]
set arrivals [dict create]
foreach inst $held {
  dict set arrivals [$inst getName] [held_arrival $inst]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set cell_delay $::env(CELL_DELAY)

set stream [open $::env(OUTPUT) w]
puts $stream "# Written by flow/top/eco_balance_list.tcl from the routed database at SS:"
puts $stream [format "# target %.1f ps, %.1f ps a BUFx2 delay cell." $target $cell_delay]
dict for {name arrival} $arrivals {
  set count [expr {int(round(($target - $arrival) / $cell_delay))}]
  set inst [$block findInst $name]
  set pin [get_full_name [get_pins [$inst getName]/[[[held_pin $inst] getMTerm] getName]]]
  puts $stream [format "# %s at %.1f ps: %d cells" $pin $arrival $count]
  for {set index 0} {$index < $count} {incr index} {
    puts $stream "hold $pin BUFx2_ASAP7_75t_L"
  }
}
close $stream
