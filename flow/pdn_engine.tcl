source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/rail_feeds.tcl
read_db $out/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# the lower grid repeats the lane's in the top region and the channels. Each
# rail's M8 and M9 straps repeat at a fifth of the 35 um bump pitch, and the
# offset puts the first VSS strap under the first VSS bump at 8.34 um, so
# every bump lies on a crossing of its own rail
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.5 -pitch 7.0 -offset 7.8
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.5 -pitch 7.0 -offset 7.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants wider V6 and V8 spacing than pdngen's default via arrays give
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes, joined at their M6 pins by M7 pairs
# the top's analysis draws a lane's current at the middle of each M6 pin, so
# one VSS and VDD pair stands on that line
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_box [[lindex [[[[ord::get_db] findMaster dq_lane] findMTerm VDD] getMPins] 0] getBBox]
set lane_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pair_offset [format %.3f [expr {fmod($lane_middle - (0.544 + 0.072) / 2, 10.8)}]]
define_pdn_grid -name lane -voltage_domains CORE -macro -cells dq_lane -grid_over_boundary
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $pair_offset
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# srams, their M4 bars under the top's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
# no stretch of a rail farther from a via stack to M5 than the strap pitch
check_rail_feeds {VDD VSS} 5.4
finish_checks $out/pdn_checks.rpt
write_db $out/3_pdn.odb
