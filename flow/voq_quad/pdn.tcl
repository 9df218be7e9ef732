# Top power grid, M1 to M9, fed from bumps on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strip grid and upper straps
# Rails and the M5 and M6 straps serve the strip's own cells. M7 straps cross the
# whole die and drop onto the partitions' M6 supply pins. M8 and M9 carry power only
# and take the bumps. The top takes 1.5% of the drop while the partitions draw
# about 0.65 W through it, so M8 and M9 are as wide as the kit allows (2 um) at a
# 6 um pitch, which puts two or three straps of each rail under every bump pad.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing of V6 and V8 in this kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -name partitions -macro -cells voq_port -grid_over_boundary -halo {4.32 6.0 4.32 6.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Route SRAMs
# Their supply pins are M4 bars across the macro. Each draws several mW on 8.4 um of
# width, so the M5 straps over it are as dense as over the partition's register files.
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
