# UTILIZATION ON THE L
# Cells, taps and macros over the area of the L-shaped core, by the shoelace
# formula on the core polygon. The sign-off figure divides by the bounding box.
proc core_polygon_area {} {
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

proc report_l_utilization {file} {
  set measure [design_utilization]
  set l_area [core_polygon_area]
  set used 0.0
  set stream [open $file w]
  puts $stream [format "L core area %.1f um2 (bounding box of the core %.1f um2)" \
    $l_area [dict get $measure core_area]]
  foreach kind {cells taps macros} {
    set area [dict get $measure area $kind]
    set used [expr {$used + $area}]
    puts $stream [format "%-7s %7d instances %10.1f um2" $kind [dict get $measure counts $kind] $area]
  }
  set utilization [expr {$used / $l_area}]
  puts $stream [format "utilization on the L %.2f%%" [expr {100.0 * $utilization}]]
  close $stream
  return $utilization
}
