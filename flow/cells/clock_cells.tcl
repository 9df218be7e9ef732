# Cells of the clock network, all LVT

# Tree buffers
# Plain non-inverting buffers keep both edges alike through the tree. BUFx2 and BUFx3
# are left out to keep the tree shallow.
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Root buffer
# The strongest buffer drives the trunk from the clock pin to the middle of the die.
set clock_root_buffer BUFx24_ASAP7_75t_L

# Clock gates
# The clock gate wrapper instantiates ICGx1, and repair may size it up to ICGx5 where
# its fan-out asks for it. The test enable is scan_en.
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Clock inverters (CKINVDC) are not used: an inverting tree needs pairs and gives the
# builder nothing that the buffers above do not.
