# voq_quad, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
foreach clock {clk_core clk_reg} {
    set_clock_uncertainty -setup 21 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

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
# The route SRAM view is typical only, so it carries twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# Scan chains
# Chain 20 holds the clk_reg flops, all others clk_core flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_clock -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_clock -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[20]}]

# Functional pins, a fifth of the shift period
set core_inputs [get_ports -filter "direction == input" {rx* tx*}]
set core_outputs [get_ports -filter "direction == output" {rx* tx*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Register port crossing
# The same handshake as in the functional mode: synchronized levels, held data.
# Every path between the two clocks is bounded to one shift period, and hold
# has no meaning between unrelated clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer and
# may change at any time, so its wire is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
