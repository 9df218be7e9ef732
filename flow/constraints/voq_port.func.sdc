# voq_port, functional mode (ps, fF)

# Clock
set core_period 711.1
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Mode
# scan_en low selects the functional input of every scan flop and leaves the
# clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# West edge: beats in, credits out
set west_inputs [get_ports {rx_valid rx_sop rx_vc* rx_data*}]
set_input_delay {*}$core -max 300 $west_inputs
# The receive pins run straight from the top's edge with no cell of the top to
# pad, so the partition holds its receive inputs for data that comes early. Flat
# timing at FF on the top's hand-placed trunk found these inputs holding with 40
# ps or more to spare at an allowance of 40 ps, so the allowance is now 20 ps,
# which gives back a hold buffer's setup on most of them.
set_input_delay {*}$core -min -20 $west_inputs
set_output_delay {*}$core -max 325 [get_ports rx_credit*]
set_output_delay {*}$core -min 0 [get_ports rx_credit*]

# Route lookup
# The result comes from the route SRAM through the top's bank mux with no
# register in between, so it gets the largest budget.
set_output_delay {*}$core -max 450 [get_ports rt_req_*]
set_output_delay {*}$core -min 0 [get_ports rt_req_*]
set_input_delay {*}$core -max 450 [get_ports rt_turn]
set_input_delay {*}$core -min 0 [get_ports rt_turn]
set_input_delay {*}$core -max 500 [get_ports rt_rsp_*]
# The SRAM's clock-to-output alone is 196 ps at the early derate, so the result
# never comes before 60 ps. With a minimum of 0 the hold buffers took up all
# but 1 to 2 ps of the window that the 500 ps budget leaves these inputs.
set_input_delay {*}$core -min 60 [get_ports rt_rsp_*]

# Allocator
set allocator_inputs [get_ports {al_phase al_fair al_first* al_grant_*}]
set_input_delay {*}$core -max 450 $allocator_inputs
set_input_delay {*}$core -min 0 $allocator_inputs
set_output_delay {*}$core -max 450 [get_ports al_req*]
set_output_delay {*}$core -min 0 [get_ports al_req*]

# East credit state
set_input_delay {*}$core -max 450 [get_ports credit_ok*]
set_input_delay {*}$core -min 0 [get_ports credit_ok*]

# Crossbar source
set_output_delay {*}$core -max 450 [get_ports xb_*]
set_output_delay {*}$core -min 0 [get_ports xb_*]

# Configuration and events
set_input_delay {*}$core -max 450 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max 450 [get_ports ev_*]
set_output_delay {*}$core -min 0 [get_ports ev_*]

# Reset, synchronous from the top's reset pipeline
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan, timed like the other east-edge pins
set_input_delay {*}$core -max 450 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
