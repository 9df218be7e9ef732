// Scan shift of the partition's chains on its netlist
`timescale 1ns/1ps

module tb;

    logic       clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    scan_shift #(.CHAINS(4)) u_shift (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode: scan_en high, functional inputs held at 0 and out of reset
    voq_port u_port (
        .clk_core          (clk),
        .rst_n             (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .rx_valid          (1'b0),
        .rx_sop            (1'b0),
        .rx_vc             (2'd0),
        .rx_data           (320'd0),
        .rx_credit         (),
        .rt_req_valid      (),
        .rt_req_dest       (),
        .rt_turn           (1'b0),
        .rt_rsp_port       (6'd0),
        .rt_rsp_valid      (1'b0),
        .al_phase          (1'b0),
        .al_fair           (1'b0),
        .al_first          (3'd0),
        .al_req            (),
        .al_grant_valid    (1'b0),
        .al_grant_chan     (3'd0),
        .credit_ok         (256'd0),
        .xb_valid          (),
        .xb_sop            (),
        .xb_vc             (),
        .xb_port           (),
        .xb_poison         (),
        .xb_data           (),
        .cfg_credit_limit  (36'd0),
        .cfg_threshold     (36'd0),
        .cfg_east_closed   (4'd0),
        .cfg_inject_single (1'b0),
        .cfg_inject_double (1'b0),
        .ev_crc            (),
        .ev_route          (),
        .ev_credit         (),
        .ev_nofree         (),
        .ev_ecc_corr       (),
        .ev_ecc_uncorr     (),
        .ev_frame          ()
    );

endmodule
