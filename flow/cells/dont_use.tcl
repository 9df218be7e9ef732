# Cells that no stage may use: synthesis, placement repair, clock tree and route repair

set dont_use_cells {}

# Flops without a scan twin
# DFFHQx4 has a Q output and no scan version, so the scan swap could not replace it.
# Every register must map to DFFHQN, which the swap turns into SDFH.
lappend dont_use_cells DFFHQx4_ASAP7_75t_*

# Falling-edge flops and latches
# Every register is clocked on the rising edge, and the scan chains need no lockup
# latches because no chain mixes the two clock domains.
lappend dont_use_cells DFFLQN*_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# Asynchronous set and reset flop
# No scan flop of the library has an asynchronous pin, and the design resets synchronously.
lappend dont_use_cells DFFASRHQNx1_ASAP7_75t_*

# Scan flops
# Only the scan swap after the floorplan places SDFH. Synthesis and repair must not
# bring in scan flops of their own, which the chain stitching would not expect.
lappend dont_use_cells SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*

# Flops and clock gates other than LVT
# LVT is the base flavour for every sequential cell, so clock-to-output and the
# clock pins' load stay alike across the die and the tree is balanced once.
lappend dont_use_cells DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Clock gates with the DC suffix
# The clock gate wrapper and the tree use the plain LVT ICG sizes only.
lappend dont_use_cells ICGx*DC_ASAP7_75t_*

# Fractional-drive logic cells (xp and x1p sizes)
# Their drive is weak, and their pins crowd the access from M1 to M2, which is why
# the platform bars them. Our partitions route only up to M6 between
# 16 macros, so we keep that bar. The HB delay cells are not in it (see below).
lappend dont_use_cells *x1p*_ASAP7_75t_* INVxp*_ASAP7_75t_*
lappend dont_use_cells NAND2xp*_ASAP7_75t_* NAND3xp*_ASAP7_75t_* NAND4xp*_ASAP7_75t_* NAND5xp*_ASAP7_75t_*
lappend dont_use_cells NOR2xp*_ASAP7_75t_* NOR3xp*_ASAP7_75t_* NOR4xp*_ASAP7_75t_* NOR5xp*_ASAP7_75t_*
lappend dont_use_cells AOI*xp*_ASAP7_75t_* OAI*xp*_ASAP7_75t_* A2O1A1*xp*_ASAP7_75t_* O2A1O1*xp*_ASAP7_75t_*
lappend dont_use_cells XOR2xp*_ASAP7_75t_* XNOR2xp*_ASAP7_75t_* MAJIxp*_ASAP7_75t_* HAxp*_ASAP7_75t_*

# HB delay cells (HB1xp67 to HB4xp67) stay usable.
# Every fakeram and fakeregfile input needs about 50 ps of hold at each corner, and
# hold repair with delay cells takes about half the buffers that plain buffers take.
