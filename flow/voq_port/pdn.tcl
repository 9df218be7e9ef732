# Partition power grid, M1 to M6, with the supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# M6 straps run across the whole partition and are its supply pins, so the top's M7
# straps can drop onto them anywhere. The partition takes 0.5% of the drop.
# A rail reaches M5 through a stack of single and double cuts of about 20 ohm, and
# its own M1 and M2 add about 28 ohm/um, so the drop gathers where clock leaf
# buffers stand at the end of a row segment beside a macro. At an M5 pitch of
# 5.4 um such a group drew its current over 2.2 um of rail (0.63% in the first
# sign-off run); at 2.7 um every cell has a stack within 1.35 um.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs and register files
# Their supply pins are M4 bars across the macro. M5 straps over each macro at a
# finer pitch pick them up and join the core grid's M6 straps. A register file
# draws about 8 mW from its view at 20% activity, twice an SRAM's on a tenth of the
# area, so its straps are 2.5 times as dense.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
