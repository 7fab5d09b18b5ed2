source $::env(FLOW_SCRIPTS)/report_design.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
report_stage $::env(STAGE)

# SLEW DRIVERS
# The driver of every net whose slowest pin is over the target at the
# corner. A cell with a stronger size of its own function and flavour takes
# the next one up; any other driver (a hold cell, or a cell at its largest
# size) gets a buffer on its net.
set corner [lindex $::env(CORNERS) 0]
set target $::env(SLEW_TARGET)
set buffer_cell $::env(SLEW_BUFFER)
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || [$pin net] eq "NULL"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $target} {
    continue
  }
  set net [$pin net]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set name [get_full_name $driver]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
}

proc stronger {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fraction suffix flavour]} {
    return ""
  }
  set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[llength [lmap pattern $::env(DONT_USE_CELLS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    if {![regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_$flavour\$" $name -> size]} {
      continue
    }
    if {$size > $current && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# LONG NETS
# A net whose loads' centre lies 60 um or more from its driver (REPEATER_DISTANCE)
# gets a repeater part way along instead of a stronger driver, since a resize
# strengthens only the start of the wire. In P14's second round the driver
# of u_result_collect.arm_data[89] went from BUFx6f to BUFx10 and its load's
# slew only from 495 ps to 484 ps, 330 um away from a driver whose own
# output switched in 27 ps. The repeater takes every load and stands on the
# first free point, nearest half way, of either L from the driver to the
# loads' centre: outside the hardened blocks and SRAMs with a 2 um halo,
# outside the placement blockages and inside the core. A net without such
# a point is resized or buffered as above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_point {x y} {
  if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 0
    }
  }
  return 1
}

# The point at a fraction of the way along an L from one point to another,
# across first (x) or up first (y).
proc along {from to fraction first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  set up [expr {abs($y1 - $y0)}]
  set distance [expr {$fraction * ($across + $up)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "x"} {
    if {$distance <= $across} {
      return [list [expr {$x0 + $sx * $distance}] $y0]
    }
    return [list $x1 [expr {$y0 + $sy * ($distance - $across)}]]
  }
  if {$distance <= $up} {
    return [list $x0 [expr {$y0 + $sy * $distance}]]
  }
  return [list [expr {$x0 + $sx * ($distance - $up)}] $y1]
}

proc repeater_point {driver} {
  set driver_term [sta::sta_to_db_pin $driver]
  set from [centre $driver_term]
  set x 0
  set y 0
  set count 0
  foreach iterm [[$driver_term getNet] getITerms] {
    if {$iterm ne $driver_term} {
      lassign [centre $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  set to [list [expr {$x / $count}] [expr {$y / $count}]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  if {$length < $::env(REPEATER_DISTANCE) * $::dbu} {
    return ""
  }
  foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
    foreach first {x y} {
      set point [along $from $to $fraction $first]
      if {[free_point {*}$point]} {
        return [lmap value $point {format %.2f [expr {double($value) / $::dbu}]}]
      }
    }
  }
  return ""
}

set stream [open $::env(OUTPUT) w]
puts $stream "# slew drivers over $::env(SLEW_TARGET) ps at $corner, $parasitics"
set count 0
foreach name [dict keys $drivers] {
  set pin [get_pins $name]
  set slew [format "%.1f" [dict get $drivers $name]]
  if {[$pin is_top_level_port]} {
    puts $stream "# port [get_full_name $pin]  $slew ps"
    continue
  }
  set inst [$pin instance]
  set master [get_name [$inst liberty_cell]]
  set bigger [stronger $master]
  set point [repeater_point $pin]
  if {$point ne ""} {
    set own [format "%.1f" [get_property $pin slew_max]]
    puts $stream "repeater [get_full_name [$pin net]] $buffer_cell $point  # $slew ps, $master, its own output $own ps"
  } elseif {$bigger ne ""} {
    puts $stream "resize [get_full_name $inst] $bigger  # $slew ps, $master"
  } else {
    puts $stream "buffer [get_full_name [$pin net]] $buffer_cell  # $slew ps, $master"
  }
  incr count
}
close $stream
utl::info FLW 798 "$count slew drivers over $::env(SLEW_TARGET) ps at $corner, listed in $::env(OUTPUT)."
