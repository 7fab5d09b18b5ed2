# CLOCK TREE QUERIES
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Rising clk arrival at a pin, in ps at the setup corner.
proc clock_latency_at {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock {clk cfg_clk} {
    if {[dict exists $times $clock $::setup_corner]} {
      return [sta::time_sta_ui [dict get $times $clock $::setup_corner]]
    }
  }
  utl::error FLW 762 "No clock arrival at [get_full_name $pin]."
}

proc iterm_latency {iterm} {
  return [clock_latency_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Register and latch clock pins below a net, through repeaters and, unless
# told otherwise, clock gates.
proc sinks_below {net {through_gates 1}} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $inst] || ($through_gates && [regexp {^ICG} $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_latency $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc held_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [expr {[regexp {^BUF} $master] ? [$inst findITerm A] : [$inst findITerm CLK]}]
}

# Inserts count cells of a master ahead of a pin, beside it.
proc insert_chain {pin master count name} {
  lassign [centre $pin] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set load [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  for {set index 0} {$index < $count} {incr index} {
    # The cell that drives a macro's clock pin is a BUFx4: in run P9 a BUFx2
    # gave the SRAMs' pins 80 ps of slew at TT, against the 60 ps limit.
    set cell $master
    if {$index == $count - 1 && [[[$pin getInst] getMaster] isBlock]} {
      set cell BUFx4_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $cell -load_pins $load -location $location \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
  }
}

proc chain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

# Takes count cells off the delay chain of a held pin or of the register
# tree, nearest the pin first.
proc remove_chain_cells {name count} {
  set cells [lsort -dictionary -decreasing [lmap inst [$::block getInsts] {
    expr {[string match "clkdelay_${name}_*" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  foreach cell [lrange $cells 0 [expr {$count - 1}]] {
    set inst [$::block findInst $cell]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Arrival that sets a held instance against the others: the registers' mean
# below a gate or a register root, a macro's clock pin plus its offset.
proc held_arrival {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [expr {[iterm_latency [held_pin $inst]] + [dict get $::offsets [$inst getName]]}]
  }
  set output [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? "Y" : "GCLK"}]
  return [expr {[mean_latency [sinks_below [[$inst findITerm $output] getNet]]] + [dict get $::offsets [$inst getName]]}]
}

# HELD CLOCK PINS
# Each instance whose clock pin the trunk joins by a clkjoin buffer.
proc held_instances {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clkjoin_(.*)$} [$inst getName] -> name]} {
      set held_inst [$::block findInst $name]
      if {$held_inst eq "NULL"} {
        utl::error FLW 771 "Join buffer [$inst getName] has no held instance."
      }
      lappend held $held_inst
    }
  }
  return $held
}

# ROUTING ALLOWANCE
# CLOCK_ALLOWANCE names a file (flow/top/clock_allowance.txt, written by
# make top-clock-allowance) with what routing adds to each held pin's group
# over the placement estimate, measured on a routed build, in ps at SS and FF.
# Without it every allowance is 0 and the dict is empty.
proc read_allowance {held corner} {
  set allowance [dict create]
  if {![info exists ::env(CLOCK_ALLOWANCE)] || $::env(CLOCK_ALLOWANCE) eq ""} {
    return $allowance
  }
  set table [dict create]
  set stream [open $::env(CLOCK_ALLOWANCE)]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> name ss ff]} {
      utl::error FLW 766 "Unreadable line in $::env(CLOCK_ALLOWANCE): $line"
    }
    dict set table $name [dict create ss $ss ff $ff]
  }
  close $stream
  foreach inst $held {
    set name [$inst getName]
    if {![dict exists $table $name $corner]} {
      utl::error FLW 763 "No routing allowance at $corner for $name in $::env(CLOCK_ALLOWANCE)."
    }
    dict set allowance $name [dict get $table $name $corner]
  }
  return $allowance
}

# SKEW TARGETS
# CLOCK_SKEW names a file (flow/top/clock_skew.txt) of held pins, by glob
# pattern, that the chains set later than the others by a number of ps at SS
# (earlier where negative), each with its reason. A pattern that matches no
# held pin stops the stage. Without it the dict is empty.
proc read_skew {held} {
  set skew [dict create]
  if {![info exists ::env(CLOCK_SKEW)] || $::env(CLOCK_SKEW) eq ""} {
    return $skew
  }
  set stream [open $::env(CLOCK_SKEW)]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> pattern ps]} {
      utl::error FLW 769 "Unreadable line in $::env(CLOCK_SKEW): $line"
    }
    set matched 0
    foreach inst $held {
      if {[string match $pattern [$inst getName]]} {
        dict set skew [$inst getName] $ps
        incr matched
      }
    }
    if {!$matched} {
      utl::error FLW 770 "Skew target $pattern in $::env(CLOCK_SKEW) matches no held pin."
    }
  }
  close $stream
  return $skew
}

# The placement estimate's sessions of repair time each group as it will
# route: the wire into each held pin takes its allowance on top of its
# estimated delay, at the session's corner. An annotated wire keeps its delay
# through later estimates, so a session annotates once, after its chains are
# set, and then reads the SDC again for the port budgets' reference register.
proc annotate_allowance {held corner} {
  set allowance [read_allowance $held $corner]
  if {![dict size $allowance]} {
    return
  }
  sta::worst_slack_cmd max
  set count 0
  foreach inst $held {
    set pin [sta::find_pin [get_full_name [get_pins [$inst getName]/[[[held_pin $inst] getMTerm] getName]]]]
    set extra [sta::time_ui_sta [dict get $allowance [$inst getName]]]
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        lassign [$edge arc_delays $arc] early late
        sta::set_arc_delay $edge $arc [sta::cmd_scene] min [expr {$early + $extra}]
        sta::set_arc_delay $edge $arc [sta::cmd_scene] max [expr {$late + $extra}]
      }
      incr count
    }
    $edges finish
  }
  if {$count != [llength $held]} {
    utl::error FLW 767 "Routing allowance on $count wires for [llength $held] held pins."
  }
  utl::info FLW 768 "Routing allowance at $corner on the wires into [llength $held] held pins."
}

# OFFSETS
# How early each held pin joins: a tile by its own insertion delay at the
# corner, an SRAM by SRAM_EARLY scaled by the corner's tile delay, and a gate
# or a register root not at all.
proc held_offsets {held corner} {
  set tile_latency [dict create]
  set stream [open $::env(TILE_CLOCK_ARRIVAL)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line clock line_corner latency
    dict set tile_latency $clock $line_corner $latency
  }
  close $stream
  set scale [expr {[dict get $tile_latency clk $corner] / [dict get $tile_latency clk ss]}]
  set offsets [dict create]
  foreach inst $held {
    if {[[$inst getMaster] getName] eq "jg_tile"} {
      dict set offsets [$inst getName] [dict get $tile_latency clk $corner]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set offsets [$inst getName] [expr {$::env(SRAM_EARLY) * $scale}]
    } else {
      dict set offsets [$inst getName] 0.0
    }
  }
  set allowance [read_allowance $held $corner]
  dict for {name value} $allowance {
    dict set offsets $name [expr {[dict get $offsets $name] + $value}]
  }
  dict for {name value} [read_skew $held] {
    dict set offsets $name [expr {[dict get $offsets $name] - $value}]
  }
  return $offsets
}

# Delay cells already ahead of each held pin.
proc chain_counts {held} {
  set counts [dict create]
  foreach inst $held {
    dict set counts [$inst getName] 0
  }
  foreach cell [$::block getInsts] {
    if {[string match clkdelay_* [$cell getName]]} {
      foreach inst $held {
        if {[string match "clkdelay_[chain_name [$inst getName]]_*" [$cell getName]]} {
          dict incr counts [$inst getName]
        }
      }
    }
  }
  return $counts
}

# BALANCE
# Every held instance is delayed to a common target by a chain of BUFx2
# cells beside its pin, and cells come off where a chain is too long. The
# target is the latest arrival that every instance can reach with its chain.
# Each round measures the arrivals again, with the delay a cell gave in the
# last round, and refresh brings the parasitics up to date after the edits.
proc balance_held {held report refresh} {
  set delay_buffer BUFx2_ASAP7_75t_L
  set cell_delay 19.0
  set stream [open $report w]
  set chains [chain_counts $held]
  set previous {}
  set added {}
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals [dict create]
    foreach inst $held {
      dict set arrivals [$inst getName] [held_arrival $inst]
    }
    if {$round > 1} {
      set gained 0.0
      set cells 0
      dict for {name count} $added {
        set gained [expr {$gained + abs([dict get $arrivals $name] - [dict get $previous $name])}]
        incr cells [expr {abs($count)}]
      }
      set cell_delay [expr {max(10.0, $gained / $cells)}]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals {
        expr {$arrival - [dict get $chains $name] * $cell_delay}
      }]]
    }
    puts $stream [format "round %d: target %.1f ps at %s, %.1f ps a delay cell" $round $target $::setup_corner $cell_delay]
    set previous $arrivals
    set added {}
    dict for {name arrival} $arrivals {
      set count [expr {int(round(($target - $arrival) / $cell_delay))}]
      set count [expr {max($count, -[dict get $chains $name])}]
      puts $stream [format "  %-40s %6.1f ps, %2d cells, %+d" $name $arrival [dict get $chains $name] $count]
      if {$count == 0} {
        continue
      }
      dict incr chains $name $count
      dict set added $name $count
    }

    # Cells come off the chains first: the resizer's insertion needs the
    # parasitics estimated after the odb edits.
    dict for {name count} $added {
      if {$count < 0} {
        remove_chain_cells [chain_name $name] [expr {-$count}]
      }
    }
    estimate_parasitics -placement
    dict for {name count} $added {
      if {$count > 0} {
        insert_chain [held_pin [$::block findInst $name]] $delay_buffer $count clkdelay_[chain_name $name]_$round
      }
    }
    eval $refresh
    if {![dict size $added]} {
      break
    }
  }
  close $stream
}
