# voq_quad, functional mode (ps, fF)

# Clocks
set core_period 711.1
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
foreach clock {clk_core clk_reg} {
    set_clock_uncertainty -setup 21 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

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
# The route SRAM view is typical only, so it carries twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# West edge: beats in, credits out
set west_inputs [get_ports -filter "direction == input" rx*]
set_input_delay {*}$core -max 250 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports -filter "direction == output" rx*]
set_output_delay {*}$core -max 285 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East edge: channels out, credits in
set east_inputs [get_ports -filter "direction == input" tx*]
set east_outputs [get_ports -filter "direction == output" tx*]
set_input_delay {*}$core -max 355 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 355 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North edge: register port on clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Register port crossing
# The request level enters clk_core and the done and core ready levels enter
# clk_reg through two-flop synchronizers. Address, write flag, write data, read
# data and error are held by the handshake and are sampled two or more cycles
# after they settle. Every path between the two clocks is bounded to one core
# period, so the held data is stable long before the synchronized level
# qualifies it. Hold has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer and
# may change at any time. The wire to that stage is bounded to one core period
# so that the pin reaches it within a cycle of either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Scan
# The scan pins get the shift mode's delays on the clock of their chain, so
# that no pin is left without one: chains 0 to 19 shift on clk_core and chain
# 20 on clk_reg. With scan_en low every scan flop takes its functional input,
# so nothing samples scan_in, and scan_out only shows the last flop of a
# chain, which nothing outside reads in this mode. Their paths are cut here
# and timed in the shift mode.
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
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
