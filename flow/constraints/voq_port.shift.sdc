# voq_port, scan shift mode (ps, fF)

# Clock
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Mode
# scan_en high shifts every chain and holds every clock gate open through its
# test enable.
set_case_analysis 1 [get_ports scan_en]

# Boundary environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file views are typical only, so they carry twice the
# derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional pins, a fifth of the shift period
set functional_inputs [get_ports {rst_n rx_valid rx_sop rx_vc* rx_data* rt_turn rt_rsp_* al_phase al_fair al_first* al_grant_* credit_ok* cfg_*}]
set functional_outputs [get_ports {rx_credit* rt_req_* al_req* xb_* ev_*}]
set_input_delay {*}$core -max 2000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
# The route SRAM is clocked in shift too, so its response keeps the 60 ps of
# the functional mode.
set_input_delay {*}$core -min 60 [get_ports rt_rsp_*]
set_output_delay {*}$core -max 2000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
