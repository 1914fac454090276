# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2 and straps on M5 and M6 serve the cells of the
# spine, the channel and the strips. The M7 straps cross the whole core and are
# the grid's pins. They stop at the core's edge: run to the die's edge, they
# left 32 violations in detailed routing between the north and south ports'
# M7 pins and the strap ends beside them.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default M6 to M7 via arrays put their cuts closer than the V6 spacing
# rule allows, hence the cut pitch here and in the lane grid.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# each lane's M6 straps join the M7 straps above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rtu_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins are M4 bars, reached by the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
