if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_SCRIPTS)/libraries.tcl
  source $::env(FLOW_SCRIPTS)/utilization.tcl
  source [file dirname [info script]]/macros.tcl
  source [file dirname [info script]]/utilization.tcl
  load_design
  estimate_parasitics -placement
}
set reports $::env(REPORTS)
set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]

# UTILIZATION
report_l_utilization $reports/place_utilization.txt

# SLACK SUMMARY
proc slack_line {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%s %s: worst %.1f ps, total %.1f ps" $side $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
set stream [open $reports/place_summary.txt w]
puts $stream [slack_line $setup_corner max]
foreach corner $::env(CORNERS) {
  puts $stream [slack_line $corner min]
}
close $stream

# SETUP
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/place_setup.txt

# WINDOW PICK LOOP
# The pending mask feeds its own next value through the select in one cycle.
set pending [get_cells -filter "ref_name =~ SDFH*" u_window_pick.pending*]
report_checks -path_delay max -scenes $setup_corner -from $pending -to $pending \
  -fields {slew cap fanout} > $reports/place_setup_pick_loop.txt

# SRAM OUTPUTS
# Cycle 1 runs from the activation buffers through the zero detector, cycle 4
# from the banks through the crossbar.
foreach {stage macros} {zero_detect u_abuf*.u_macro crossbar u_bank*.u_macro} {
  report_checks -path_delay max -scenes $setup_corner -through [get_pins $macros/rd_out*] \
    -group_path_count 3 -fields {slew cap fanout} > $reports/place_setup_$stage.txt
}

# HOLD
# Report only: hold is repaired once the clock tree is built.
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 > $reports/place_hold.txt
