// Scan shift of the top's chains on its netlist, the partitions as wires
`timescale 1ns/1ps

module tb;

    logic        clk;
    logic        clk_core;
    logic        clk_reg;
    logic        rst_core_n;
    logic        rst_reg_n;
    logic        scan_en;
    logic [20:0] scan_in;
    wire  [20:0] scan_out;

    logic        rx0_valid, rx1_valid, rx2_valid, rx3_valid;
    logic        rx0_sop, rx1_sop, rx2_sop, rx3_sop;
    logic [1:0]  rx0_vc, rx1_vc, rx2_vc, rx3_vc;
    logic [319:0] rx0_data, rx1_data, rx2_data, rx3_data;
    wire  [3:0]  rx0_credit, rx1_credit, rx2_credit, rx3_credit;

    wire         tx0_valid, tx1_valid, tx2_valid, tx3_valid, tx4_valid, tx5_valid, tx6_valid, tx7_valid;
    wire         tx0_sop, tx1_sop, tx2_sop, tx3_sop, tx4_sop, tx5_sop, tx6_sop, tx7_sop;
    wire  [1:0]  tx0_vc, tx1_vc, tx2_vc, tx3_vc, tx4_vc, tx5_vc, tx6_vc, tx7_vc;
    wire  [2:0]  tx0_port, tx1_port, tx2_port, tx3_port, tx4_port, tx5_port, tx6_port, tx7_port;
    wire         tx0_poison, tx1_poison, tx2_poison, tx3_poison, tx4_poison, tx5_poison, tx6_poison, tx7_poison;
    wire  [319:0] tx0_data, tx1_data, tx2_data, tx3_data, tx4_data, tx5_data, tx6_data, tx7_data;
    logic        tx0_credit_valid, tx1_credit_valid, tx2_credit_valid, tx3_credit_valid;
    logic        tx4_credit_valid, tx5_credit_valid, tx6_credit_valid, tx7_credit_valid;
    logic [1:0]  tx0_credit_vc, tx1_credit_vc, tx2_credit_vc, tx3_credit_vc;
    logic [1:0]  tx4_credit_vc, tx5_credit_vc, tx6_credit_vc, tx7_credit_vc;
    logic [2:0]  tx0_credit_port, tx1_credit_port, tx2_credit_port, tx3_credit_port;
    logic [2:0]  tx4_credit_port, tx5_credit_port, tx6_credit_port, tx7_credit_port;

    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire         reg_err;
    wire  [31:0] reg_rdata;

    scan_shift #(.CHAINS(21)) u_shift (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode: both clocks at the shift period, scan_en high, functional
    // inputs held at 0 and out of reset
    assign clk_core = clk;
    assign clk_reg = clk;

    initial begin
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        scan_en = 1'b1;
        {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
        {rx0_sop, rx1_sop, rx2_sop, rx3_sop} = '0;
        {rx0_vc, rx1_vc, rx2_vc, rx3_vc} = '0;
        {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
        {tx0_credit_valid, tx1_credit_valid, tx2_credit_valid, tx3_credit_valid} = '0;
        {tx4_credit_valid, tx5_credit_valid, tx6_credit_valid, tx7_credit_valid} = '0;
        {tx0_credit_vc, tx1_credit_vc, tx2_credit_vc, tx3_credit_vc} = '0;
        {tx4_credit_vc, tx5_credit_vc, tx6_credit_vc, tx7_credit_vc} = '0;
        {tx0_credit_port, tx1_credit_port, tx2_credit_port, tx3_credit_port} = '0;
        {tx4_credit_port, tx5_credit_port, tx6_credit_port, tx7_credit_port} = '0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    end

    voq_quad u_quad (.*);

endmodule
