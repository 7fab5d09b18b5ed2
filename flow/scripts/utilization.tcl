# UTILIZATION
# Cells, taps and macros over the core, without fill or decap. Sign-off's
# figure counts the bounding box instead.
proc design_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP}} {
      set kind taps
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    } else {
      set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind]
                               + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  return [dict create area $area counts $counts core_area $core_area \
            utilization [expr {$used / $core_area}]]
}

proc report_utilization {file} {
  set measure [design_utilization]
  set stream [open $file w]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $stream [format "core %.3f x %.3f um, %.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [dict get $measure core_area]]
  foreach kind {cells taps macros} {
    puts $stream [format "%-7s %7d instances %10.1f um2" $kind \
      [dict get $measure counts $kind] [dict get $measure area $kind]]
  }
  puts $stream [format "utilization %.2f%%" [expr {100 * [dict get $measure utilization]}]]
  close $stream
  return $measure
}
