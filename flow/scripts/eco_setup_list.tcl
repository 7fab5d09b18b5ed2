source $::env(FLOW_SCRIPTS)/report_design.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
report_stage $::env(STAGE)

# SETUP PATHS
# Every standard cell on the data part of each path under the target at the
# corner goes one threshold down (RVT to LVT, LVT to SLVT). The port budgets
# follow the clock arrivals, so the SDC is read again once the clocks are
# propagated, as the sign-off's SDC helper reads it.
set corner [lindex $::env(CORNERS) 0]
set target $::env(SETUP_LIST_TARGET)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set lower [dict create R L L SL]
set swaps [dict create]
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
  incr endpoints
  set slack [format "%.1f" [sta::time_sta_ui [$path_end slack]]]
  set endpoint [get_full_name [$path_end pin]]
  # The path's pins run from the endpoint back to the launch, then on into
  # the clock tree: stop at the launching register, macro or port.
  foreach ref [lrange [[$path_end path] pins] 1 end] {
    set pin [sta::sta_to_db_pin $ref]
    if {$pin eq "NULL"} {
      break
    }
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      break
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] || ![dict exists $lower $flavour]} {
      continue
    }
    set name [[$pin getInst] getName]
    if {![dict exists $swaps $name]} {
      dict set swaps $name [list [dict get $lower $flavour] $slack $endpoint]
    }
  }
}

set stream [open $::env(OUTPUT) w]
puts $stream "# setup paths under $target ps at $corner, $parasitics: $endpoints endpoints"
dict for {name swap} $swaps {
  lassign $swap flavour slack endpoint
  puts $stream "swap_vt $name $flavour  # $slack ps to $endpoint"
}
close $stream
utl::info FLW 799 "[dict size $swaps] cells on $endpoints setup endpoints under $target ps at $corner, listed in $::env(OUTPUT)."
