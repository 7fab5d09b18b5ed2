source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/mirror.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design
set block [ord::get_db_block]
set reports $::env(REPORTS)
set setup_corner [lindex $::env(CORNERS) 0]
set clock_port_net [[$block findBTerm clk] getNet]

# HELD CLOCK PINS
# The tiles, the SRAMs and the clock gates on the port net (the cfg_clk
# divider, distribution, crossbar, loader and detector gates) are held off
# the register trees. Each joins the trunk early by its offset: a tile by its
# own insertion delay, an SRAM by SRAM_EARLY for its hold, and a gate by the
# delay from its clock pin to its registers. The register-file gates stay in
# the cfg_clk tree.
set held_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst findITerm clk] eq "NULL" || [[$inst findITerm clk] getNet] ne $clock_port_net} {
      utl::error FLW 761 "Macro [$inst getName] has no clock pin on the clk net."
    }
    lappend held_macros $inst
  }
}
set held_gates {}
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    lappend held_gates [$iterm getInst]
  }
}
set held [concat $held_gates $held_macros]

source [file dirname [info script]]/clock_balance.tcl

# PORT NET
# Everything leaves the port net, which then drives the trunk alone.
proc add_buffer {master name x y input output} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}
# Nets take their driver's name and _net: a net and an instance of one name
# stop the netlist's readers.
proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

lassign [centre [$block findBTerm clk]] port_x port_y
set port_x [expr {[ord::dbu_to_microns $port_x] + 3.0}]
set port_y [ord::dbu_to_microns $port_y]
set ungated {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {[$iterm getInst] ni $held} {
      lappend ungated $iterm
    }
    $iterm disconnect
  }
}

# TRUNK
# Lines of BUFx12f every trunk_step um run from the clk pin along the channels
# of the floorplan to four hubs: east along the channel between the bend and
# the north arm, down the bank channel (bend hub), down the activation buffer
# channel (south hub), into the north arm's channel from its west end (north
# hub), and past the bank column into the east arm's channel (east hub).
# Each held pin takes a BUFx4 beside it from the nearest hub.
set trunk_step $::env(TRUNK_STEP)
set line_buffer BUFx12f_ASAP7_75t_L
set hub_buffer BUFx16f_ASAP7_75t_L
set join_buffer BUFx4_ASAP7_75t_L

proc box {names} {
  set boxes [lmap name $names {[$::block findInst $name] getBBox}]
  return [list \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]]
}
lassign [box {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro}] bank_x0 bank_y0 bank_x1 bank_y1
lassign [box {u_bank0.u_macro}] - - bank_left_x1 -
lassign [box {u_bank1.u_macro}] bank_right_x0 - - -
lassign [box {u_abuf0.u_macro}] - buffer_y0 buffer_left_x1 buffer_y1
lassign [box {u_abuf1.u_macro}] buffer_right_x0 - - -
lassign [box {u_tile4 u_tile5 u_tile6 u_tile7}] north_x0 - north_x1 -
lassign [box {u_tile6}] - - - north_lower_y1
lassign [box {u_tile7}] - north_upper_y0 - -
lassign [box {u_tile0 u_tile1 u_tile2 u_tile3}] east_x0 - east_x1 -
lassign [box {u_tile0}] - - - east_lower_y1
lassign [box {u_tile1}] - east_upper_y0 - -

# The spine passes just above the bank column, below the notch's corner.
set spine_y [expr {$bank_y1 + 3.0}]
set bank_channel_x [expr {($bank_left_x1 + $bank_right_x0) / 2.0}]
set buffer_channel_x [expr {($buffer_left_x1 + $buffer_right_x0) / 2.0}]
set north_channel_y [expr {($north_lower_y1 + $north_upper_y0) / 2.0}]
set east_channel_y [expr {($east_lower_y1 + $east_upper_y0) / 2.0}]
set east_gap_x [expr {($bank_x1 + $east_x0) / 2.0}]
set routes [dict create \
  bend [list $bank_channel_x $spine_y $bank_channel_x [expr {($bank_y0 + $bank_y1) / 2.0}]] \
  south [list $buffer_channel_x $spine_y $buffer_channel_x [expr {($buffer_y0 + $buffer_y1) / 2.0}]] \
  north [list [expr {$north_x0 - 5.0}] $spine_y [expr {$north_x0 - 5.0}] $north_channel_y \
    [expr {($north_x0 + $north_x1) / 2.0}] $north_channel_y] \
  east [list $east_gap_x $spine_y $east_gap_x $east_channel_y [expr {($east_x0 + $east_x1) / 2.0}] $east_channel_y]]

# Points every trunk_step um or less along a path of corners, after its start.
proc points_along {corners} {
  set points {}
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $::trunk_step)))}]
    for {set index 1} {$index <= $pieces} {incr index} {
      lappend points [expr {$x0 + ($x1 - $x0) * $index / $pieces}] [expr {$y0 + ($y1 - $y0) * $index / $pieces}]
    }
  }
  return $points
}

# A line of buffers from a net through the points; the last is of the given
# master. Returns the last buffer's output net.
proc add_line {net points name last_master} {
  set index 0
  foreach {x y} $points {
    set output [add_clock_net ${name}_${index}_net]
    set master [expr {$index == [llength $points] / 2 - 1 ? $last_master : $::line_buffer}]
    add_buffer $master ${name}_$index $x $y $net $output
    set net $output
    incr index
  }
  return $net
}

set spine_net [add_clock_net clk_trunk]
add_buffer $line_buffer clkroot_trunk $port_x $port_y $clock_port_net $spine_net
set spine_points [list $port_x $spine_y]
set spine_nets [list $port_x $spine_net]
set spine_x $port_x
foreach x [lsort -real [lmap {name corners} $routes {lindex $corners 0}]] {
  set points [points_along [list $spine_x $spine_y $x $spine_y]]
  set spine_net [add_line $spine_net $points clktrunk_spine_[llength $spine_nets] $line_buffer]
  lappend spine_nets $x $spine_net
  set spine_x $x
}
set hub_nets {}
dict for {hub corners} $routes {
  lassign $corners turn_x
  set start [dict get $spine_nets $turn_x]
  set points [points_along $corners]
  dict set hub_nets $hub [add_line $start $points clktrunk_$hub $hub_buffer]
  dict set hub_places $hub [lrange $corners end-1 end]
}

# REGISTER TREES
# The ungated registers take the tree of their nearest hub's region, each
# from a root buffer at its registers' centre, which joins the hub and is
# balanced like a gate. One tree over the whole L left 76 ps between two
# registers of the collector.
proc nearest_hub {x y} {
  set nearest {}
  dict for {hub place} $::hub_places {
    lassign $place hub_x hub_y
    set distance [expr {abs($hub_x - $x) + abs($hub_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $hub $distance]
    }
  }
  return $nearest
}

set regions [dict create]
foreach iterm $ungated {
  lassign [centre [$iterm getInst]] x y
  dict lappend regions [lindex [nearest_hub [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] 0] $iterm
}
set register_nets {}
dict for {hub iterms} $regions {
  set net [add_clock_net clk_registers_$hub]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    $iterm connect $net
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
  set y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
  set root [add_buffer BUFx16f_ASAP7_75t_L clkroot_registers_$hub $x $y $clock_port_net $net]
  [$root findITerm A] disconnect
  lappend held $root
  lappend register_nets [$net getName]
}

set stream [open $reports/cts_trunk.txt w]
dict for {hub corners} $routes {
  puts $stream [format "%-6s %s" $hub [lmap value $corners {format %.1f $value}]]
}
dict for {hub iterms} $regions {
  puts $stream [format "registers of the %s region: %d" $hub [llength $iterms]]
}
foreach inst $held {
  set pin [held_pin $inst]
  lassign [centre $pin] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set nearest [nearest_hub $x $y]
  set name clkjoin_[$inst getName]
  set net [add_clock_net ${name}_net]
  add_buffer $join_buffer $name $x $y [dict get $hub_nets [lindex $nearest 0]] $net
  $pin connect $net
  puts $stream [format "%-40s from the %s hub, %.1f um" [$inst getName] {*}$nearest]
}
close $stream

# TREES
# With every net listed, the tree builder makes each tree from its own
# driver: the register trees and one tree below each gate, of LVT buffers:
# across the L an RVT tree reached 540 ps at SS, so that the derates alone
# took 50 ps of every long path. It is run once, since a second run in the
# session fails its characterization (CTS-0065).
set tree_nets $register_nets
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
repair_clock_inverters
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -clk_nets [join $tree_nets " "]
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# LEAF PLACES
# The tree builder places a level's buffers at the branch points of its
# H-tree, and where the last level drives the registers, a buffer of the
# north register tree stood 75 um from its nine registers: 137 ps of clock
# pin slew in run P9, against the 60 ps limit. A buffer whose net reaches
# only registers, and lies more than 20 um from their centre, moves
# to that centre with the tree builder's dummy loads on its net.
set leaf_reach 20.0
set moved 0
set stream [open $reports/cts_leaves.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq {} || ![string match clkbuf_* [$driver getName]] || [llength $sinks] < 2} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  lassign [centre $driver] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$distance <= $leaf_reach} {
    continue
  }
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
  }
  incr moved
  puts $stream [format "%-50s %3d registers, moved %.1f um" [$driver getName] [llength $sinks] $distance]
}
puts $stream "leaf buffers moved: $moved"
close $stream

# JOIN PLACES
# The tree builder moves each gate and register root to the centre of its
# subtree, up to 100 um from where its join buffer was placed (the second
# pair gate in run P11), and the BUFx4 then drove that wire: 240 ps against
# 70 ps beside the pin. Each join buffer follows its held pin.
foreach inst $held {
  lassign [centre [held_pin $inst]] x y
  [$block findInst clkjoin_[$inst getName]] setLocation $x $y
}

# The trunk and join buffers are legalized, and long tree wires buffered,
# before any arrival is measured: done after the balance, both moved the
# arrivals by up to 60 ps.
detailed_placement
repair_clock_nets
estimate_parasitics -placement

# BALANCE
set offsets [held_offsets $held $setup_corner]
balance_held $held $reports/cts_balance.txt {
  detailed_placement
  estimate_parasitics -placement
}

# The port budgets take their reference register only now, with the tree
# balanced and each group timed as it will route.
annotate_allowance $held $setup_corner
read_tree_constraints
estimate_parasitics -placement

# REPAIR
# The platform bars every cell with xp in its name, the hold buffers among
# them. One of them gives the delay of three or four buffers, so hold repair
# at the top may use them.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Flops' QN pins and small buffers were left driving 100 um issue and
# crossbar nets, which read under the slew limit on global routes and reached
# 766 ps routed, so the tree stage repairs with a margin. Splitting every net
# at 60 um as well put 3,574 buffers on long paths and cost 60 ps of setup.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_after_tree $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
# In a fresh session, where it repeats (see mirror.tcl).
optimize_mirroring_apart
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUTPUT)
report_stage cts
