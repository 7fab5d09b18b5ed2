source $::env(FLOW_SCRIPTS)/libraries.tcl
source [file dirname [info script]]/macros.tcl
load_design
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# HOLD BEFORE REPAIR
# The tree stage's own hold buffers are taken out again, so that the report
# shows what the tree and the scan stitch ask of hold repair.
set buffers [lmap inst [$block getInsts] {
  expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
estimate_parasitics -placement

# CLOCK GROUPS
# A register's group is its leaf clock net less the tree builder's prefix:
# the tree of one gate, or of one region's ungated registers.
proc clock_group {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {![llength $clock_pin]} {
    return [get_full_name [$pin instance]]
  }
  return [regsub {^clknet_[0-9_]*(leaf_[0-9_]*)?} [get_full_name [get_nets -of_objects $clock_pin]] {}]
}

set ends [find_timing_paths -path_delay min -slack_max $::env(HOLD_LIMIT) -group_path_count 100000 -endpoint_path_count 1]
set classes [dict create]
set pairs [dict create]
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set pin_name [expr {[$finish is_top_level_port] ? "port" : [get_property $finish lib_pin_name]}]
  set pin_kind [expr {$pin_name in {SI D} ? $pin_name : "other"}]
  set launch [clock_group $start]
  set capture [clock_group $finish]
  if {$launch eq "port"} {
    set class "from a port"
  } elseif {$launch eq $capture} {
    set class "within a group"
  } else {
    set class "between groups"
    dict incr pairs "$launch -> $capture"
  }
  dict incr classes "$pin_kind pins, $class"
}

set stream [open $::env(REPORTS)/hold_groups_$corner.txt w]
puts $stream "[file tail $::env(INPUT)] at $corner, placement parasitics, [llength $buffers] hold buffers taken out"
puts $stream "endpoints under $::env(HOLD_LIMIT) ps of hold slack: [llength $ends]"
dict for {class count} $classes {
  puts $stream [format "%6d  %s" $count $class]
}
puts $stream "\ngroup pairs, most first"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 39] {
  puts $stream [format "%6d  %s" $count $pair]
}
close $stream
