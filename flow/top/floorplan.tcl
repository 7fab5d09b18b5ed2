source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/utilization.tcl
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc database_units {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# SYNTHESIS BUFFERS
# ABC's buffers go now; placement buffers again with real wires.
remove_buffers

# AREA TO PLACE
# Cells count as they will stand after the scan swap.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [expr {[scan_replaced_area] - $macro_area}]

# PLAN
set utilization 0.52
set site_width 0.054
# Quadrant sides are whole rows, which are also whole sites.
set quadrant_grid 0.27
# The core keeps this far from the die edge and from the notch.
set core_margin 2.16
# Rows stop this far from a macro.
set macro_halo 2.0
# The power grid's M5 strap pitch.
set strap_pitch $::env(STRAP_PITCH)
# Between facing SRAM pin edges: the bank address registers, the crossbar,
# the buffer read mux and room for about five hold buffers at each input.
# The buffer channel takes what the bend leaves west of the bank column, and
# no less than this.
set bank_channel 20.0
# Between the two bank rows. Abutted, the upper bank's lowest pin
# (read_data[0], 0.048 um above its edge) met the lower bank's M4
# obstruction: two M4 spacing markers that detailed routing kept after 64
# passes (runs P8 to P11). Two rows clear it; the SRAMs' highest pin stands
# 0.264 um below their top edge and routes clean there.
set bank_row_gap 0.54
set least_buffer_channel 10.0
# Between the two tile rows of an arm: the issue registers of each pair.
set tile_channel 10.0
# Between the bank column and the inner corner, and between the corner and
# the arms: the bend register and the issue buses turning into the arms.
set bend_gap 8.0
set arm_gap 6.0
# Below the activation buffers: the load registers behind the a_ pins.
set load_strip 10.0

set banks [macros u_bank*]
set buffers [macros u_abuf*]
set tiles [macros u_tile*]
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
lassign [master_size [lindex $tiles 0]] tile_width tile_height

# The L is the core square less the notch, which is the north-east quarter of
# the die: (S - 2m)^2 - (S/2)^2 = area.
proc side_for_area {area} {
  set m $::core_margin
  set side [expr {(4.0 * $m + sqrt(4.0 * $m * $m + 3.0 * $area)) / 1.5}]
  return [expr {2.0 * [snap [expr {$side / 2.0}] $::quadrant_grid]}]
}

# FLOORPLAN FOR ONE SIDE
proc lay_out {side} {
  global core_margin macro_halo bank_channel tile_channel bend_gap arm_gap
  global load_strip banks buffers tiles bank_width bank_height buffer_width buffer_height bank_row_gap
  global tile_width tile_height
  set quadrant [expr {$side / 2.0}]
  set m $core_margin
  set inner [expr {$quadrant - $m}]
  set outer [expr {$side - $m}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $side 0 $side $side 0 $side] \
    -core_area [list $m $m $outer $m $outer $inner $inner $inner $inner $outer $m $outer]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  foreach inst [concat $banks $buffers $tiles] {
    $inst setPlacementStatus UNPLACED
  }

  # Banks: a column of two mirrored pairs at the north-east corner of the
  # bend, each left bank mirrored so both pin edges face the central channel.
  set right_x [expr {$quadrant - $bend_gap - $bank_width}]
  set left_x [expr {$right_x - $bank_channel - $bank_width}]
  set top_y [expr {$quadrant - $bend_gap - $bank_height}]
  foreach {left right} $banks row {0 1} {
    set y [expr {$top_y - $row * ($bank_height + $bank_row_gap)}]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  }
  dict set ::plan bank_column [list $left_x [expr {$top_y - $bank_height - $bank_row_gap}] \
    [expr {$right_x + $bank_width}] [expr {$top_y + $bank_height}]]

  # Activation buffers: a facing pair above the load strip by the a_ pins,
  # from the west edge of the core to the bank column less two halos.
  set buffer_x $m
  set pair_width [expr {$left_x - 2 * $macro_halo - $buffer_x}]
  set buffer_channel [expr {[snap [expr {$pair_width - 2 * $buffer_width}] $::site_width] - $::site_width}]
  if {$buffer_channel < $::least_buffer_channel} {
    utl::error FLW 751 [format "The bend leaves %.1f um between the activation buffers." $buffer_channel]
  }
  set pair_width [expr {2 * $buffer_width + $buffer_channel}]
  dict set ::plan buffer_channel $buffer_channel
  set buffer_y [expr {$m + $load_strip}]
  lassign $buffers left right
  place_macro -macro_name [$left getName] -location [list $buffer_x $buffer_y] -orientation MY
  place_macro -macro_name [$right getName] \
    -location [list [expr {$buffer_x + $buffer_width + $buffer_channel}] $buffer_y] -orientation R0
  dict set ::plan buffer_pair [list $buffer_x $buffer_y [expr {$buffer_x + $pair_width}] \
    [expr {$buffer_y + $buffer_height}]]

  # Tiles: each arm holds two pairs, a pair being a column of a lower tile
  # mirrored MX and an upper one in R0 whose pins face the channel between.
  # Columns stand on the quadrant grid, so macro snapping can't make them overlap.
  set column_pitch [expr {ceil($tile_width / $::quadrant_grid) * $::quadrant_grid}]
  set cluster_width [expr {$column_pitch + $tile_width}]
  set cluster_height [expr {2 * $tile_height + $tile_channel}]
  set east_x [expr {$quadrant + $arm_gap}]
  set east_y [expr {$inner - $cluster_height}]
  set north_x [expr {$inner - $cluster_width}]
  set north_y [expr {$quadrant + $arm_gap}]
  # pair columns, nearest the bend first
  set columns [list \
    $east_x $east_y [expr {$east_x + $column_pitch}] $east_y \
    [expr {$north_x + $column_pitch}] $north_y $north_x $north_y]
  foreach {lower upper} $tiles {x y} $columns {
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
    place_macro -macro_name [$upper getName] \
      -location [list $x [expr {$y + $tile_height + $tile_channel}]] -orientation R0
  }
  dict set ::plan east_arm [list $east_x $east_y [expr {$east_x + $cluster_width}] $inner]
  dict set ::plan north_arm [list $north_x $north_y $inner [expr {$north_y + $cluster_height}]]

  # A row piece narrower than the M5 strap pitch could miss a strap of one
  # net, so none is kept.
  tapcell -distance 25 -row_min_width $::strap_pitch \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# SIZE
# The taps' share follows from a first layout at the size without them.
set plan {}
set side [side_for_area [expr {($cell_area + $macro_area) / $utilization}]]
lay_out $side
set taps [dict get [design_utilization] area taps]
set side [side_for_area [expr {($cell_area + $macro_area + $taps) / $utilization}]]
tapcell_ripup
lay_out $side
set taps [dict get [design_utilization] area taps]
set quadrant [expr {$side / 2.0}]

# NOTCH
# Left to the NPU's DMA engine: no cell, wire, pin or strap.
set notch [list [database_units $quadrant] [database_units $quadrant] \
  [database_units $side] [database_units $side]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# PINS
# Each group of ports is spread evenly over a span of one edge, in the order
# listed; the load and result buses lie under the macros they feed.
# South pins stand on M5 and west pins on M4, whose tracks share a 48 nm
# pitch from 12 nm.
proc spread_pins {ports edge low high} {
  set layer [expr {$edge eq "south" ? "M5" : "M4"}]
  set track 0.048
  set offset 0.012
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {[snap [expr {$low + ($index + 0.5) * $step - $offset}] $track] + $offset}]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name} {
  return [lmap bterm [bus_bits $::block $name] {$bterm getName}]
}

lassign [dict get $plan buffer_pair] low - high -
spread_pins [list a_valid a_ready {*}[bus a_data]] south $low $high
lassign [dict get $plan bank_column] low - high -
spread_pins [list w_valid w_ready {*}[bus w_data]] south $low $high
lassign [dict get $plan east_arm] low - high -
spread_pins [list r_valid r_ready r_last {*}[bus r_data]] south $low $high

set axi_ports {}
foreach port [get_ports s_axil_*] {
  lappend axi_ports [get_full_name $port]
}
lassign [dict get $plan buffer_pair] - - - buffer_top
spread_pins [list {*}[lsort -dictionary $axi_ports] irq] west $buffer_top [expr {$quadrant - 20.0}]
spread_pins {test_mode scan_en rst_n clk cfg_rst_n cfg_phase} west \
  [expr {$quadrant - 15.0}] [expr {$quadrant + 15.0}]
spread_pins [list {*}[bus scan_in] {*}[bus scan_out]] west \
  [expr {$quadrant + 20.0}] [expr {$side - $core_margin - 20.0}]

# RECORD
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $side $side]
puts $report [format "quadrant       %.3f um" $quadrant]
puts $report [format "core margin    %.3f um" $core_margin]
puts $report [format "L core area    %.1f um2" [core_polygon_area]]
puts $report [format "cells          %.1f um2 (flops at scan twin area)" $cell_area]
puts $report [format "taps           %.1f um2" $taps]
puts $report [format "macros         %.1f um2" $macro_area]
puts $report [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $taps + $macro_area) / [core_polygon_area]}]]
puts $report [format "bank channel   %.3f um" $bank_channel]
puts $report [format "buffer channel %.3f um" [dict get $plan buffer_channel]]
puts $report [format "tile channel   %.3f um" $tile_channel]
foreach inst [concat $banks $buffers $tiles] {
  set box [$inst getBBox]
  puts $report [format "%-10s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $::env(OUTPUT)
