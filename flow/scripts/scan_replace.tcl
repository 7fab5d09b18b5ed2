# SCAN EQUIVALENTS
# scan_replace fails on ASAP7, so flops are swapped here. DFFHQNxN becomes
# SDFHxN of the same flavour; both have only QN, so the function is kept.
proc scan_equivalent {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return ""
  }
  return SDFH${drive}_ASAP7_75t_$flavour
}

# Scan-replaced area
proc scan_replaced_area {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_equivalent [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# SWAP
# SI stays open until the chains are stitched after global placement. Flops
# whose names match skip_pattern keep their plain master.
proc replace_scan_flops {enable_port {skip_pattern ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findBTerm $enable_port]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    utl::error FLW 701 "Scan enable port $enable_port is missing or unconnected."
  }
  set enable_net [$enable getNet]

  set swapped {}
  foreach inst [$block getInsts] {
    set scan_name [scan_equivalent [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 702 "No scan master $scan_name for [$inst getName]."
    }
    set name [$inst getName]
    if {$skip_pattern ne "" && [string match $skip_pattern $name]} {
      continue
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    dict incr swapped $scan_name
  }
  global_connect
  return $swapped
}
