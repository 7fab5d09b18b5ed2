# TOP CHAINS
# Each top chain runs from its scan input through one tile chain, then
# through a band of the top's own flops to its scan output. The bands are cut
# by height as in stitch_scan_chains, and each tile output takes the nearest
# free band. Within a band the cfg_clk flops come first and the clk flops
# last, behind one DLLx1 lock-up latch clocked with the last cfg_clk flop, so
# that the chain passes from the cfg_clk branch to the clk branch once and
# keeps half a cycle of hold there.
proc band_snakes {flops count column_width} {
  set block [ord::get_db_block]
  set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  set core_left [[$block getCoreArea] xMin]
  set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
  set total [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set snake {}
    foreach flop [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
      lassign $flop x y inst
      set index [expr {($x - $core_left) / $column}]
      lappend snake [list $index [expr {$index % 2 ? -$y : $y}] $x $inst]
    }
    lappend bands [lmap step [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $snake]]] {
      lindex $step 3
    }]
  }
  return $bands
}

# The tile chain that a scan input reaches, through the buffers that timing
# driven placement may have put on its wire.
proc tile_chain_output {block port} {
  set front [list [$port getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [scan $name {scan_in[%d]} index] == 1} {
        return [list $inst $index [$inst findITerm "scan_out\[$index\]"]]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  utl::error FLW 713 "Scan input [$port getName] reaches no tile chain."
}

# CLOCK GROUPS
# A flop's group is the driver of its clock net before the tree: a clock gate,
# or the port for the ungated flops. A hop between two groups shares only
# the trunk, and the derates on the rest of both trees ask it for about 30 ps
# of hold at FF (run R5: 1,807 of the 2,546 hold misses after the tree). Each
# band therefore takes its groups one after the other, in the order in which
# the band's walk first meets them, and walks each group in that order. The
# group of the walk's last flop goes last, so that the chain still ends next
# to its scan output, whose budget is that of a result port.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc group_by_clock {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_group $inst] $inst
  }
  if {[llength $insts]} {
    set last [clock_group [lindex $insts end]]
    set tail [dict get $groups $last]
    dict unset groups $last
    dict set groups $last $tail
  }
  return [concat {*}[dict values $groups]]
}

proc stitch_top_chains {in_bus out_bus column_width cfg_flops latch_master report} {
  set block [ord::get_db_block]
  set inputs [bus_bits $block $in_bus]
  set outputs [bus_bits $block $out_bus]
  set count [llength $inputs]
  if {$count == 0 || $count != [llength $outputs]} {
    utl::error FLW 711 "Scan ports $in_bus and $out_bus do not pair up."
  }
  set latch [[ord::get_db] findMaster $latch_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      if {![$inst isPlaced]} {
        utl::error FLW 712 "Scan flop [$inst getName] is not placed."
      }
      lappend flops [list {*}[inst_centre $inst] $inst]
    }
  }
  set bands [band_snakes $flops $count $column_width]

  # Each tile chain output takes the free band whose first flop is nearest.
  set pairs {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [tile_chain_output $block [lindex $inputs $chain]] tile index iterm
    set origin [inst_centre $tile]
    for {set band 0} {$band < $count} {incr band} {
      set here [inst_centre [lindex $bands $band 0]]
      set distance [expr {abs([lindex $here 0] - [lindex $origin 0]) + abs([lindex $here 1] - [lindex $origin 1])}]
      lappend pairs [list $distance $chain $band]
    }
    dict set tile_chains $chain [list $tile $index $iterm]
  }
  set chosen {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain band
    if {![dict exists $chosen $chain] && $band ni $taken} {
      dict set chosen $chain $band
      lappend taken $band
    }
  }

  set stream [open $report w]
  puts $stream "chains $count, top scan flops [llength $flops], column width $column_width um"
  set orders {}
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [dict get $tile_chains $chain] tile index iterm
    set core_flops {}
    set cfg_band {}
    foreach inst [lindex $bands [dict get $chosen $chain]] {
      if {[$inst getName] in $cfg_flops} {
        lappend cfg_band $inst
      } else {
        lappend core_flops $inst
      }
    }
    # The cfg_clk flops come first, straight after the tile chain, and the
    # band's clk flops follow behind the lock-up latch, so that every chain
    # ends on a clk flop. The latch opens half a cycle after the cfg_clk
    # flops launch, so the clk flops start at the end nearest them; without
    # cfg_clk flops they start at whichever end makes the shorter hops from
    # the tile and to the scan output.
    set start [box_centre [$iterm getBBox]]
    set finish [box_centre [[lindex $outputs $chain] getBBox]]
    if {[llength $cfg_band]} {
      set start [inst_centre [lindex $cfg_band end]]
      set finish $start
    }
    # With cfg_clk flops at the west edge, the clk flops go east along the
    # lower half of the band and back west along the upper half, so that
    # the chain ends near its scan output too.
    if {[llength $cfg_band] && [llength $core_flops] > 1} {
      set placed [lmap inst $core_flops {list {*}[inst_centre $inst] $inst}]
      set heights [lsort -integer [lmap entry $placed {lindex $entry 1}]]
      set middle [lindex $heights [expr {[llength $heights] / 2}]]
      set lower {}
      set upper {}
      foreach entry $placed {
        if {[lindex $entry 1] < $middle} {
          lappend lower $entry
        } else {
          lappend upper $entry
        }
      }
      set core_flops [concat \
        [lmap entry [lsort -integer -index 0 $lower] {lindex $entry 2}] \
        [lmap entry [lsort -integer -decreasing -index 0 $upper] {lindex $entry 2}]]
    }
    if {[llength $core_flops] > 1} {
      set forward [expr {[distance $start [inst_centre [lindex $core_flops 0]]]
                         + [distance [inst_centre [lindex $core_flops end]] $finish]}]
      set backward [expr {[distance $start [inst_centre [lindex $core_flops end]]]
                          + [distance [inst_centre [lindex $core_flops 0]] $finish]}]
      if {[llength $cfg_band]} {
        set forward [distance $start [inst_centre [lindex $core_flops 0]]]
        set backward [distance $start [inst_centre [lindex $core_flops end]]]
      }
      if {$backward < $forward} {
        set core_flops [lreverse $core_flops]
      }
    }
    set cfg_band [group_by_clock $cfg_band]
    set core_flops [group_by_clock $core_flops]
    set net [output_net $block $iterm]
    set order {}
    set length 0
    set previous [box_centre [$iterm getBBox]]
    set chain_latches 0
    foreach inst [concat $cfg_band $core_flops] {
      if {$inst eq [lindex $core_flops 0] && [llength $cfg_band] > 0} {
        set launch [lindex $cfg_band end]
        set name scan_lockup_$chain
        set lockup [odb::dbInst_create $block $latch $name]
        lassign [inst_centre $launch] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $net
        [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_chain_$name]
        [$lockup findITerm Q] connect $net
        lappend order $name
        incr chain_latches
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block [$inst findITerm QN]]
      set here [inst_centre $inst]
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                                + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
      lappend order [$inst getName]
    }
    drive_port $block [lindex $outputs $chain] $net
    incr latches $chain_latches
    set microns [expr {double($length) / [$block getDbUnitsPerMicron]}]
    puts $stream [format "chain %d: %s -> %s chain %d, then %d flops and %d lock-up latches -> %s, %.0f um between flops" \
      $chain [[lindex $inputs $chain] getName] [$tile getName] $index \
      [expr {[llength $core_flops] + [llength $cfg_band]}] $chain_latches \
      [[lindex $outputs $chain] getName] $microns]
    lappend orders $chain $order
  }
  foreach {chain names} $orders {
    puts $stream "\nchain $chain order"
    foreach name $names {
      puts $stream "  $name"
    }
  }
  close $stream
  return $latches
}
