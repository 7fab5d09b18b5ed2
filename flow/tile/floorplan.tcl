source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
load_design
set block [ord::get_db_block]
set reports $::env(REPORTS)

# OUTLINE
# The core is square, sized so that the scan-replaced cells and the taps fill
# UTILIZATION of it. The taps follow from the core, so a first pass measures
# their share and the second sizes the core with it.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set target $::env(UTILIZATION)
set cell_area [scan_replaced_area]
# The platform's tap script takes its settings from the environment.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
set tap_area 0.0
foreach pass {measure final} {
  set side [expr {sqrt(($cell_area + $tap_area) / $target)}]
  set core_width [expr {round($side / $site_width) * $site_width}]
  set core_height [expr {round($side / $row_height) * $row_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # TAPS
  source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
  set tap_area [dict get [design_utilization] area taps]
  if {$pass eq "measure"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
      }
    }
  }
}
# FLOORPLAN REPORT
set measure [design_utilization]
set utilization [expr {($cell_area + [dict get $measure area taps]) / [dict get $measure core_area]}]
set stream [open $reports/floorplan.txt w]
puts $stream [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $stream [format "cells after scan replacement %.1f um2, taps %.1f um2 (%d)" $cell_area \
  [dict get $measure area taps] [dict get $measure counts taps]]
puts $stream [format "utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
close $stream

# PINS
# Every pin is on the south edge, on tracks spread evenly across the core:
# scan inputs and control at the west, then the issue bus slot by slot, each
# slot's activations before its weights in channel order, the clock, and the
# result port with the scan outputs at the east.
set act [bus_bits $block iss_act]
set weight [bus_bits $block iss_weight]
set slots 4
set act_per_slot [expr {[llength $act] / $slots}]
set weight_per_slot [expr {[llength $weight] / $slots}]
set order [concat [bus_bits $block scan_in] [lmap name {scan_en rst_n iss_valid iss_first iss_last} {
  $block findBTerm $name
}]]
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend order {*}[lrange $act [expr {$slot * $act_per_slot}] [expr {($slot + 1) * $act_per_slot - 1}]]
  lappend order {*}[lrange $weight [expr {$slot * $weight_per_slot}] \
                      [expr {($slot + 1) * $weight_per_slot - 1}]]
}
lappend order [$block findBTerm clk] [$block findBTerm res_shift]
lappend order {*}[bus_bits $block res_data] {*}[bus_bits $block scan_out]
if {[llength [lsort -unique $order]] != [llength [$block getBTerms]]} {
  utl::error FLW 721 "Pin order lists [llength [lsort -unique $order]] of [llength [$block getBTerms]] ports."
}

set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set core [$block getCoreArea]
set tracks [lmap x [[$block findTrackGrid $layer] getGridX] {
  expr {$x > [$core xMin] && $x < [$core xMax] ? $x : [continue]}
}]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set pin_length 0.192
set pin_count [llength $order]
set step [expr {double([llength $tracks] - 1) / ($pin_count - 1)}]
for {set index 0} {$index < $pin_count} {incr index} {
  set x [ord::dbu_to_microns [lindex $tracks [expr {round($index * $step)}]]]
  place_pin -pin_name [[lindex $order $index] getName] -layer $::env(PIN_LAYER) \
    -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
}

write_db $::env(OUTPUT)
