source $::env(FLOW_SCRIPTS)/report_design.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
report_stage $::env(STAGE)

# SETUP PATHS
# Every standard cell on the data part of each path under the target at the
# corner goes one threshold down (RVT to LVT, LVT to SLVT). The port budgets
# follow the clock arrivals, so the SDC is read again once the clocks are
# propagated, as the sign-off's SDC helper reads it.
#
# A swap keeps the cell's footprint and pins, so the routed parasitics still
# hold once it is made. The swaps of a pass are therefore made in this
# session, the paths are timed again, and the next pass takes the paths
# still under the target, up to SETUP_LIST_PASSES passes or until no path
# is under it or no cell on them can go lower. One ECO round then carries
# a cell two thresholds down where one was not enough (run E1 of P13 left
# -21.6 ps after a single pass, and its second round took 260 cells from
# LVT on to SLVT).
set corner [lindex $::env(CORNERS) 0]
set target $::env(SETUP_LIST_TARGET)
set passes [expr {[info exists ::env(SETUP_LIST_PASSES)] ? $::env(SETUP_LIST_PASSES) : 1}]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set lower [dict create R L L SL]
set swaps [dict create]
set summary {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set endpoints 0
  set worst ""
  set round [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    incr endpoints
    set slack [format "%.1f" [sta::time_sta_ui [$path_end slack]]]
    if {$worst eq ""} {
      set worst $slack
    }
    set endpoint [get_full_name [$path_end pin]]
    # The path's pins run from the endpoint back to the launch, then on into
    # the clock tree: stop at the launching register, macro or port.
    foreach ref [lrange [[$path_end path] pins] 1 end] {
      set pin [sta::sta_to_db_pin $ref]
      if {$pin eq "NULL"} {
        break
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] || ![dict exists $lower $flavour]} {
        continue
      }
      set name [$inst getName]
      if {![dict exists $round $name]} {
        dict set round $name [list $stem [dict get $lower $flavour] $slack $endpoint]
      }
    }
  }
  lappend summary "pass $pass: $endpoints endpoints under $target ps, worst [expr {$worst eq "" ? "none" : "$worst ps"}], [dict size $round] cells one threshold down"
  utl::info FLW 786 [lindex $summary end]
  if {![dict size $round]} {
    break
  }
  # The swaps of this pass, made after the paths are read.
  dict for {name swap} $round {
    lassign $swap stem flavour slack endpoint
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 787 "$name can't take $stem$flavour."
    }
    if {[dict exists $swaps $name]} {
      # The first pass's slack and endpoint say why the cell was taken.
      lassign [dict get $swaps $name] - slack endpoint
    }
    dict set swaps $name [list $flavour $slack $endpoint]
  }
}
# The paths left after the last pass's swaps.
set left 0
set worst "none"
foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
  if {!$left} {
    set worst "[format "%.1f" [sta::time_sta_ui [$path_end slack]]] ps"
  }
  incr left
}
lappend summary "after the swaps: $left endpoints under $target ps, worst $worst"
utl::info FLW 788 [lindex $summary end]

set stream [open $::env(OUTPUT) w]
puts $stream "# setup paths under $target ps at $corner, $parasitics"
foreach line $summary {
  puts $stream "# $line"
}
dict for {name swap} $swaps {
  lassign $swap flavour slack endpoint
  puts $stream "swap_vt $name $flavour  # $slack ps to $endpoint"
}
close $stream
utl::info FLW 799 "[dict size $swaps] cells swapped on setup paths under $target ps at $corner, listed in $::env(OUTPUT)."
