source $::env(FLOW_SCRIPTS)/report_design.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl

# SWAPS OF THE SAME ROUND
# The setup list's threshold swaps speed up the paths through their cells,
# hold paths too, and keep the routed parasitics. With SWAP_LIST they are
# made here first, so that the hold cells cover the database that the ECO
# will make.
if {[info exists ::env(SWAP_LIST)] && $::env(SWAP_LIST) ne ""} {
  set swapped 0
  set stream [open $::env(SWAP_LIST)]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
      continue
    }
    if {[lindex $words 0] ne "swap_vt" || [llength $words] != 3} {
      utl::error FLW 789 "$::env(SWAP_LIST): a swap list holds only swap_vt INST R|L|SL, not: $line"
    }
    lassign $words - name flavour
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem]} {
      utl::error FLW 790 "$::env(SWAP_LIST): $name is not a cell with a Vt flavour."
    }
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 785 "$::env(SWAP_LIST): $name can't take $stem$flavour."
    }
    incr swapped
  }
  close $stream
  append parasitics ", after the $swapped swaps of $::env(SWAP_LIST)"
}
report_stage $::env(STAGE)

# HOLD ENDPOINTS
# Delay cells before every register pin whose hold slack is under the
# margin, worst first: one, or with HOLD_CELL_DELAY as many as the shortfall
# needs. Ports are listed as comments, since a port's own budget is fixed at
# the level above.
set corner [lindex $::env(CORNERS) 0]
set margin $::env(HOLD_LIST_MARGIN)
set cell_delay [expr {[info exists ::env(HOLD_CELL_DELAY)] ? $::env(HOLD_CELL_DELAY) : 0}]
set stream [open $::env(OUTPUT) w]
puts $stream "# hold endpoints under $margin ps at $corner, $parasitics"
set count 0
foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  set pin [$path_end pin]
  set slack [format "%.1f" [sta::time_sta_ui [$path_end slack]]]
  if {[$pin is_top_level_port]} {
    puts $stream "# port [get_full_name $pin]  $slack ps"
  } else {
    set cells [expr {$cell_delay > 0 ? int(ceil(($margin - $slack) / $cell_delay)) : 1}]
    for {set cell 0} {$cell < max(1, $cells)} {incr cell} {
      puts $stream "hold [get_full_name $pin] $::env(HOLD_CELL)  # $slack ps"
    }
  }
  incr count
}
close $stream
utl::info FLW 797 "$count hold endpoints under $margin ps at $corner, listed in $::env(OUTPUT)."
