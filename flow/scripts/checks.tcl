# CONSTRAINTS
# Any line of check_setup fails the check.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    utl::error FLW 741 "check_setup is not clean, see $report."
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      utl::error FLW 742 "Macro [$macro getName] is not placed."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 743 "Macro [$macro getName] lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 744 "Macro [$macro getName] is off the manufacturing grid."
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 745 "Macros [$macro getName] and [$other getName] overlap."
      }
    }
  }
  return [llength $macros]
}

# SUPPLIES
proc check_supplies {nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        utl::error FLW 746 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net."
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net -floorplanning
  }
}
