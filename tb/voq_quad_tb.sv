// Top of the quad's testbench: the design and its harness
`timescale 1ns/1ps

module voq_quad_tb;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic [3:0] rx_valid;
  logic [3:0] rx_sop;
  logic [3:0][1:0] rx_vc;
  logic [3:0][319:0] rx_data;
  logic [3:0][3:0] rx_credit;
  logic [7:0] tx_valid;
  logic [7:0] tx_sop;
  logic [7:0][1:0] tx_vc;
  logic [7:0][2:0] tx_port;
  logic [7:0] tx_poison;
  logic [7:0][319:0] tx_data;
  logic [7:0] tx_credit_valid;
  logic [7:0][1:0] tx_credit_vc;
  logic [7:0][2:0] tx_credit_port;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;

  voq_quad dut (
    .rx0_valid         (rx_valid[0]),
    .rx0_sop           (rx_sop[0]),
    .rx0_vc            (rx_vc[0]),
    .rx0_data          (rx_data[0]),
    .rx0_credit        (rx_credit[0]),
    .rx1_valid         (rx_valid[1]),
    .rx1_sop           (rx_sop[1]),
    .rx1_vc            (rx_vc[1]),
    .rx1_data          (rx_data[1]),
    .rx1_credit        (rx_credit[1]),
    .rx2_valid         (rx_valid[2]),
    .rx2_sop           (rx_sop[2]),
    .rx2_vc            (rx_vc[2]),
    .rx2_data          (rx_data[2]),
    .rx2_credit        (rx_credit[2]),
    .rx3_valid         (rx_valid[3]),
    .rx3_sop           (rx_sop[3]),
    .rx3_vc            (rx_vc[3]),
    .rx3_data          (rx_data[3]),
    .rx3_credit        (rx_credit[3]),
    .tx0_valid         (tx_valid[0]),
    .tx0_sop           (tx_sop[0]),
    .tx0_vc            (tx_vc[0]),
    .tx0_port          (tx_port[0]),
    .tx0_poison        (tx_poison[0]),
    .tx0_data          (tx_data[0]),
    .tx0_credit_valid  (tx_credit_valid[0]),
    .tx0_credit_vc     (tx_credit_vc[0]),
    .tx0_credit_port   (tx_credit_port[0]),
    .tx1_valid         (tx_valid[1]),
    .tx1_sop           (tx_sop[1]),
    .tx1_vc            (tx_vc[1]),
    .tx1_port          (tx_port[1]),
    .tx1_poison        (tx_poison[1]),
    .tx1_data          (tx_data[1]),
    .tx1_credit_valid  (tx_credit_valid[1]),
    .tx1_credit_vc     (tx_credit_vc[1]),
    .tx1_credit_port   (tx_credit_port[1]),
    .tx2_valid         (tx_valid[2]),
    .tx2_sop           (tx_sop[2]),
    .tx2_vc            (tx_vc[2]),
    .tx2_port          (tx_port[2]),
    .tx2_poison        (tx_poison[2]),
    .tx2_data          (tx_data[2]),
    .tx2_credit_valid  (tx_credit_valid[2]),
    .tx2_credit_vc     (tx_credit_vc[2]),
    .tx2_credit_port   (tx_credit_port[2]),
    .tx3_valid         (tx_valid[3]),
    .tx3_sop           (tx_sop[3]),
    .tx3_vc            (tx_vc[3]),
    .tx3_port          (tx_port[3]),
    .tx3_poison        (tx_poison[3]),
    .tx3_data          (tx_data[3]),
    .tx3_credit_valid  (tx_credit_valid[3]),
    .tx3_credit_vc     (tx_credit_vc[3]),
    .tx3_credit_port   (tx_credit_port[3]),
    .tx4_valid         (tx_valid[4]),
    .tx4_sop           (tx_sop[4]),
    .tx4_vc            (tx_vc[4]),
    .tx4_port          (tx_port[4]),
    .tx4_poison        (tx_poison[4]),
    .tx4_data          (tx_data[4]),
    .tx4_credit_valid  (tx_credit_valid[4]),
    .tx4_credit_vc     (tx_credit_vc[4]),
    .tx4_credit_port   (tx_credit_port[4]),
    .tx5_valid         (tx_valid[5]),
    .tx5_sop           (tx_sop[5]),
    .tx5_vc            (tx_vc[5]),
    .tx5_port          (tx_port[5]),
    .tx5_poison        (tx_poison[5]),
    .tx5_data          (tx_data[5]),
    .tx5_credit_valid  (tx_credit_valid[5]),
    .tx5_credit_vc     (tx_credit_vc[5]),
    .tx5_credit_port   (tx_credit_port[5]),
    .tx6_valid         (tx_valid[6]),
    .tx6_sop           (tx_sop[6]),
    .tx6_vc            (tx_vc[6]),
    .tx6_port          (tx_port[6]),
    .tx6_poison        (tx_poison[6]),
    .tx6_data          (tx_data[6]),
    .tx6_credit_valid  (tx_credit_valid[6]),
    .tx6_credit_vc     (tx_credit_vc[6]),
    .tx6_credit_port   (tx_credit_port[6]),
    .tx7_valid         (tx_valid[7]),
    .tx7_sop           (tx_sop[7]),
    .tx7_vc            (tx_vc[7]),
    .tx7_port          (tx_port[7]),
    .tx7_poison        (tx_poison[7]),
    .tx7_data          (tx_data[7]),
    .tx7_credit_valid  (tx_credit_valid[7]),
    .tx7_credit_vc     (tx_credit_vc[7]),
    .tx7_credit_port   (tx_credit_port[7]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_err            (reg_err),
    .reg_rdata          (reg_rdata),
    .clk_core           (clk_core),
    .clk_reg            (clk_reg),
    .rst_core_n         (rst_core_n),
    .rst_reg_n          (rst_reg_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  voq_quad_harness harness (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_valid        (rx_valid),
    .rx_sop          (rx_sop),
    .rx_vc           (rx_vc),
    .rx_data         (rx_data),
    .rx_credit       (rx_credit),
    .tx_valid        (tx_valid),
    .tx_sop          (tx_sop),
    .tx_vc           (tx_vc),
    .tx_port         (tx_port),
    .tx_poison       (tx_poison),
    .tx_data         (tx_data),
    .tx_credit_valid (tx_credit_valid),
    .tx_credit_vc    (tx_credit_vc),
    .tx_credit_port  (tx_credit_port),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata)
  );

endmodule
