if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_SCRIPTS)/libraries.tcl
  source $::env(FLOW_SCRIPTS)/utilization.tcl
  load_design
  estimate_parasitics -placement
}
set reports $::env(REPORTS)
set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]

# UTILIZATION
report_utilization $reports/place_utilization.txt

# VT MIX
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set stream [open $reports/place_vt.txt w]
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $stream [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $stream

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
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/place_setup.txt

# PIPELINE STAGES
set stages [dict create \
  cycle7_input {*act_q* *weight_q* input_*} \
  cycle8_product {*u_dot/low_q* *u_dot/high_q*} \
  cycle9_lane_sum {*u_dot/dot*} \
  cycle10_accumulator {*accumulator*} \
  cycle10_result {*entry* res_data*}]
set stream [open $reports/place_summary.txt a]
dict for {stage patterns} $stages {
  set registers [get_cells -filter "ref_name =~ SDFH*" $patterns]
  report_checks -path_delay max -scenes $setup_corner -to $registers -group_path_count 3 \
    -fields {slew cap fanout} > $reports/place_setup_$stage.txt
  set worst [lindex [find_timing_paths -path_delay max -scenes $setup_corner -to $registers] 0]
  puts $stream [format "setup %s to %d registers: worst %.1f ps" $stage [llength $registers] \
    [get_property $worst slack]]
}
close $stream

# HOLD
# Report only: hold is repaired once the clock tree is built.
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 > $reports/place_hold.txt
