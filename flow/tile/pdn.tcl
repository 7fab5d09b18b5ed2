source $::env(FLOW_SCRIPTS)/libraries.tcl
load_design
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The straps are the tile's supply pins, fed from above along their length,
# so the drop inside is that of the rails between straps. A pair every
# 2.976 um (62 M5 tracks) kept the placed tile to 1.5 mV at TT with 0.2
# activity everywhere, against its share of 3.5 mV; twice that pitch gave
# 3.1 mV at the port buffers of the bottom rows. Global routing used under
# 4% of M5 either way.
set width $::env(STRAP_WIDTH)
set spacing $::env(STRAP_SPACING)
set pitch $::env(STRAP_PITCH)
# The first pair stands half a pitch in, centred on an M5 track.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
set origin [ord::dbu_to_microns $origin]
set step [ord::dbu_to_microns $step]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_track [expr {$origin + ceil(($core_left + $pitch / 2 - $origin) / $step) * $step}]

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$first_track - $core_left}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
