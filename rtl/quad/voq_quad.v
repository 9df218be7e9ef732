// The ingress buffer quad: four voq_port partitions on the west side and the shared logic of the east strip.
// Each partition looks up its cells' destinations in its route table copy, queues them and requests east
// channels. The allocator matches ports to channels once per two-cycle slot against the east credit
// counters, and the granted cells reach the east pins through the crossbar five cycles after the grant.
module voq_quad (
    input  wire          clk_core,
    input  wire          clk_reg,
    input  wire          rst_core_n,
    input  wire          rst_reg_n,
    input  wire          scan_en,
    // Own chains are stitched after synthesis, so their inputs stay open here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [20:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [20:0]   scan_out,

    input  wire          rx0_valid,
    input  wire          rx0_sop,
    input  wire [1:0]    rx0_vc,
    input  wire [319:0]  rx0_data,
    output wire [3:0]    rx0_credit,

    input  wire          rx1_valid,
    input  wire          rx1_sop,
    input  wire [1:0]    rx1_vc,
    input  wire [319:0]  rx1_data,
    output wire [3:0]    rx1_credit,

    input  wire          rx2_valid,
    input  wire          rx2_sop,
    input  wire [1:0]    rx2_vc,
    input  wire [319:0]  rx2_data,
    output wire [3:0]    rx2_credit,

    input  wire          rx3_valid,
    input  wire          rx3_sop,
    input  wire [1:0]    rx3_vc,
    input  wire [319:0]  rx3_data,
    output wire [3:0]    rx3_credit,

    output wire          tx0_valid,
    output wire          tx0_sop,
    output wire [1:0]    tx0_vc,
    output wire [2:0]    tx0_port,
    output wire          tx0_poison,
    output wire [319:0]  tx0_data,
    input  wire          tx0_credit_valid,
    input  wire [1:0]    tx0_credit_vc,
    input  wire [2:0]    tx0_credit_port,

    output wire          tx1_valid,
    output wire          tx1_sop,
    output wire [1:0]    tx1_vc,
    output wire [2:0]    tx1_port,
    output wire          tx1_poison,
    output wire [319:0]  tx1_data,
    input  wire          tx1_credit_valid,
    input  wire [1:0]    tx1_credit_vc,
    input  wire [2:0]    tx1_credit_port,

    output wire          tx2_valid,
    output wire          tx2_sop,
    output wire [1:0]    tx2_vc,
    output wire [2:0]    tx2_port,
    output wire          tx2_poison,
    output wire [319:0]  tx2_data,
    input  wire          tx2_credit_valid,
    input  wire [1:0]    tx2_credit_vc,
    input  wire [2:0]    tx2_credit_port,

    output wire          tx3_valid,
    output wire          tx3_sop,
    output wire [1:0]    tx3_vc,
    output wire [2:0]    tx3_port,
    output wire          tx3_poison,
    output wire [319:0]  tx3_data,
    input  wire          tx3_credit_valid,
    input  wire [1:0]    tx3_credit_vc,
    input  wire [2:0]    tx3_credit_port,

    output wire          tx4_valid,
    output wire          tx4_sop,
    output wire [1:0]    tx4_vc,
    output wire [2:0]    tx4_port,
    output wire          tx4_poison,
    output wire [319:0]  tx4_data,
    input  wire          tx4_credit_valid,
    input  wire [1:0]    tx4_credit_vc,
    input  wire [2:0]    tx4_credit_port,

    output wire          tx5_valid,
    output wire          tx5_sop,
    output wire [1:0]    tx5_vc,
    output wire [2:0]    tx5_port,
    output wire          tx5_poison,
    output wire [319:0]  tx5_data,
    input  wire          tx5_credit_valid,
    input  wire [1:0]    tx5_credit_vc,
    input  wire [2:0]    tx5_credit_port,

    output wire          tx6_valid,
    output wire          tx6_sop,
    output wire [1:0]    tx6_vc,
    output wire [2:0]    tx6_port,
    output wire          tx6_poison,
    output wire [319:0]  tx6_data,
    input  wire          tx6_credit_valid,
    input  wire [1:0]    tx6_credit_vc,
    input  wire [2:0]    tx6_credit_port,

    output wire          tx7_valid,
    output wire          tx7_sop,
    output wire [1:0]    tx7_vc,
    output wire [2:0]    tx7_port,
    output wire          tx7_poison,
    output wire [319:0]  tx7_data,
    input  wire          tx7_credit_valid,
    input  wire [1:0]    tx7_credit_vc,
    input  wire [2:0]    tx7_credit_port,

    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire          reg_err,
    output wire [31:0]   reg_rdata
);

    // Resets and slot phase
    wire          core_rst_n;
    wire [3:0]    port_rst_n;
    wire          reg_rst_n;
    wire          slot_first;
    wire          slot_second;
    wire          fair_ahead;
    wire [11:0]   first_ahead;

    // Route lookups
    wire [3:0]    rt_req_valid;
    wire [39:0]   rt_req_dest;
    wire [5:0]    rsp_port_a;
    wire          rsp_valid_a;
    wire [5:0]    rsp_port_b;
    wire          rsp_valid_b;

    // Requests, grants and east credit
    wire [223:0]  al_req;
    wire [3:0]    al_grant_valid;
    wire [11:0]   al_grant_chan;
    wire [7:0]    channel_grant_valid;
    wire [15:0]   channel_grant_port;
    wire [23:0]   channel_grant_dest;
    wire [15:0]   channel_grant_vc;
    wire [255:0]  credit_ok;
    wire [255:0]  credit_two;
    wire [7:0]    return_valid;
    wire [23:0]   return_dest;
    wire [15:0]   return_vc;
    wire [7:0]    east_error;

    // Crossbar sources and channels
    wire [3:0]    xb_valid;
    wire [3:0]    xb_sop;
    wire [7:0]    xb_vc;
    wire [11:0]   xb_port;
    wire [3:0]    xb_poison;
    wire [1279:0] xb_data;
    wire [7:0]    tx_valid;
    wire [7:0]    tx_sop;
    wire [15:0]   tx_vc;
    wire [23:0]   tx_port;
    wire [7:0]    tx_poison;
    wire [2559:0] tx_data;

    // Configuration and events
    wire          route_req;
    wire          route_write;
    wire [9:0]    route_address;
    // A route entry takes the low 7 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]   route_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire          route_busy;
    wire          route_done;
    wire [31:0]   route_rdata;
    wire [143:0]  up_limit;
    wire [35:0]   threshold;
    wire [23:0]   east_limit;
    wire [3:0]    east_closed;
    wire [3:0]    inject_single;
    wire [3:0]    inject_double;
    wire [27:0]   port_event;

    // Route turn, even port in slot_first cycles
    assign slot_second = ~slot_first;

    // Own scan chains are stitched after synthesis
    assign scan_out[20:16] = 5'd0;

    quad_resets u_resets (
        .clk_core    (clk_core),
        .clk_reg     (clk_reg),
        .rst_core_n  (rst_core_n),
        .rst_reg_n   (rst_reg_n),
        .core_rst_n  (core_rst_n),
        .port_rst_n  (port_rst_n),
        .reg_rst_n   (reg_rst_n),
        .slot_first  (slot_first),
        .fair_ahead  (fair_ahead),
        .first_ahead (first_ahead)
    );

    voq_port u_port0 (
        .clk_core          (clk_core),
        .rst_n             (port_rst_n[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),

        .rx_valid          (rx0_valid),
        .rx_sop            (rx0_sop),
        .rx_vc             (rx0_vc),
        .rx_data           (rx0_data),
        .rx_credit         (rx0_credit),

        .rt_req_valid      (rt_req_valid[0]),
        .rt_req_dest       (rt_req_dest[9:0]),
        .rt_turn           (slot_first),
        .rt_rsp_port       (rsp_port_a),
        .rt_rsp_valid      (rsp_valid_a),

        .al_phase          (slot_first),
        .al_fair           (fair_ahead),
        .al_first          (first_ahead[2:0]),
        .al_req            (al_req[55:0]),
        .al_grant_valid    (al_grant_valid[0]),
        .al_grant_chan     (al_grant_chan[2:0]),
        .credit_ok         (credit_ok),

        .xb_valid          (xb_valid[0]),
        .xb_sop            (xb_sop[0]),
        .xb_vc             (xb_vc[1:0]),
        .xb_port           (xb_port[2:0]),
        .xb_poison         (xb_poison[0]),
        .xb_data           (xb_data[319:0]),

        .cfg_credit_limit  (up_limit[35:0]),
        .cfg_threshold     (threshold),
        .cfg_east_closed   (east_closed),
        .cfg_inject_single (inject_single[0]),
        .cfg_inject_double (inject_double[0]),

        .ev_crc            (port_event[0]),
        .ev_route          (port_event[1]),
        .ev_credit         (port_event[2]),
        .ev_nofree         (port_event[3]),
        .ev_ecc_corr       (port_event[4]),
        .ev_ecc_uncorr     (port_event[5]),
        .ev_frame          (port_event[6])
    );

    voq_port u_port1 (
        .clk_core          (clk_core),
        .rst_n             (port_rst_n[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),

        .rx_valid          (rx1_valid),
        .rx_sop            (rx1_sop),
        .rx_vc             (rx1_vc),
        .rx_data           (rx1_data),
        .rx_credit         (rx1_credit),

        .rt_req_valid      (rt_req_valid[1]),
        .rt_req_dest       (rt_req_dest[19:10]),
        .rt_turn           (slot_second),
        .rt_rsp_port       (rsp_port_a),
        .rt_rsp_valid      (rsp_valid_a),

        .al_phase          (slot_first),
        .al_fair           (fair_ahead),
        .al_first          (first_ahead[5:3]),
        .al_req            (al_req[111:56]),
        .al_grant_valid    (al_grant_valid[1]),
        .al_grant_chan     (al_grant_chan[5:3]),
        .credit_ok         (credit_ok),

        .xb_valid          (xb_valid[1]),
        .xb_sop            (xb_sop[1]),
        .xb_vc             (xb_vc[3:2]),
        .xb_port           (xb_port[5:3]),
        .xb_poison         (xb_poison[1]),
        .xb_data           (xb_data[639:320]),

        .cfg_credit_limit  (up_limit[71:36]),
        .cfg_threshold     (threshold),
        .cfg_east_closed   (east_closed),
        .cfg_inject_single (inject_single[1]),
        .cfg_inject_double (inject_double[1]),

        .ev_crc            (port_event[7]),
        .ev_route          (port_event[8]),
        .ev_credit         (port_event[9]),
        .ev_nofree         (port_event[10]),
        .ev_ecc_corr       (port_event[11]),
        .ev_ecc_uncorr     (port_event[12]),
        .ev_frame          (port_event[13])
    );

    voq_port u_port2 (
        .clk_core          (clk_core),
        .rst_n             (port_rst_n[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),

        .rx_valid          (rx2_valid),
        .rx_sop            (rx2_sop),
        .rx_vc             (rx2_vc),
        .rx_data           (rx2_data),
        .rx_credit         (rx2_credit),

        .rt_req_valid      (rt_req_valid[2]),
        .rt_req_dest       (rt_req_dest[29:20]),
        .rt_turn           (slot_first),
        .rt_rsp_port       (rsp_port_b),
        .rt_rsp_valid      (rsp_valid_b),

        .al_phase          (slot_first),
        .al_fair           (fair_ahead),
        .al_first          (first_ahead[8:6]),
        .al_req            (al_req[167:112]),
        .al_grant_valid    (al_grant_valid[2]),
        .al_grant_chan     (al_grant_chan[8:6]),
        .credit_ok         (credit_ok),

        .xb_valid          (xb_valid[2]),
        .xb_sop            (xb_sop[2]),
        .xb_vc             (xb_vc[5:4]),
        .xb_port           (xb_port[8:6]),
        .xb_poison         (xb_poison[2]),
        .xb_data           (xb_data[959:640]),

        .cfg_credit_limit  (up_limit[107:72]),
        .cfg_threshold     (threshold),
        .cfg_east_closed   (east_closed),
        .cfg_inject_single (inject_single[2]),
        .cfg_inject_double (inject_double[2]),

        .ev_crc            (port_event[14]),
        .ev_route          (port_event[15]),
        .ev_credit         (port_event[16]),
        .ev_nofree         (port_event[17]),
        .ev_ecc_corr       (port_event[18]),
        .ev_ecc_uncorr     (port_event[19]),
        .ev_frame          (port_event[20])
    );

    voq_port u_port3 (
        .clk_core          (clk_core),
        .rst_n             (port_rst_n[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),

        .rx_valid          (rx3_valid),
        .rx_sop            (rx3_sop),
        .rx_vc             (rx3_vc),
        .rx_data           (rx3_data),
        .rx_credit         (rx3_credit),

        .rt_req_valid      (rt_req_valid[3]),
        .rt_req_dest       (rt_req_dest[39:30]),
        .rt_turn           (slot_second),
        .rt_rsp_port       (rsp_port_b),
        .rt_rsp_valid      (rsp_valid_b),

        .al_phase          (slot_first),
        .al_fair           (fair_ahead),
        .al_first          (first_ahead[11:9]),
        .al_req            (al_req[223:168]),
        .al_grant_valid    (al_grant_valid[3]),
        .al_grant_chan     (al_grant_chan[11:9]),
        .credit_ok         (credit_ok),

        .xb_valid          (xb_valid[3]),
        .xb_sop            (xb_sop[3]),
        .xb_vc             (xb_vc[7:6]),
        .xb_port           (xb_port[11:9]),
        .xb_poison         (xb_poison[3]),
        .xb_data           (xb_data[1279:960]),

        .cfg_credit_limit  (up_limit[143:108]),
        .cfg_threshold     (threshold),
        .cfg_east_closed   (east_closed),
        .cfg_inject_single (inject_single[3]),
        .cfg_inject_double (inject_double[3]),

        .ev_crc            (port_event[21]),
        .ev_route          (port_event[22]),
        .ev_credit         (port_event[23]),
        .ev_nofree         (port_event[24]),
        .ev_ecc_corr       (port_event[25]),
        .ev_ecc_uncorr     (port_event[26]),
        .ev_frame          (port_event[27])
    );

    quad_route u_route (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .slot_first    (slot_first),
        .rt_req_valid  (rt_req_valid),
        .rt_req_dest   (rt_req_dest),
        .rsp_port_a    (rsp_port_a),
        .rsp_valid_a   (rsp_valid_a),
        .rsp_port_b    (rsp_port_b),
        .rsp_valid_b   (rsp_valid_b),
        .route_req     (route_req),
        .route_write   (route_write),
        .route_address (route_address),
        .route_wdata   (route_wdata[6:0]),
        .route_busy    (route_busy),
        .route_done    (route_done),
        .route_rdata   (route_rdata)
    );

    quad_alloc u_alloc (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .slot_first          (slot_first),
        .fair_ahead          (fair_ahead),
        .al_req              (al_req),
        .credit_ok           (credit_ok),
        .credit_two          (credit_two),
        .east_closed         (east_closed),
        .al_grant_valid      (al_grant_valid),
        .al_grant_chan       (al_grant_chan),
        .channel_grant_valid (channel_grant_valid),
        .channel_grant_port  (channel_grant_port),
        .channel_grant_dest  (channel_grant_dest),
        .channel_grant_vc    (channel_grant_vc)
    );

    quad_eastcredit u_eastcredit (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .grant_valid  (channel_grant_valid),
        .grant_dest   (channel_grant_dest),
        .grant_vc     (channel_grant_vc),
        .return_valid (return_valid),
        .return_dest  (return_dest),
        .return_vc    (return_vc),
        .east_limit   (east_limit),
        .credit_ok    (credit_ok),
        .credit_two   (credit_two),
        .return_error (east_error)
    );

    quad_xbar u_xbar (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .xb_valid    (xb_valid),
        .xb_sop      (xb_sop),
        .xb_vc       (xb_vc),
        .xb_port     (xb_port),
        .xb_poison   (xb_poison),
        .xb_data     (xb_data),
        .grant_valid (channel_grant_valid),
        .grant_port  (channel_grant_port),
        .tx_valid    (tx_valid),
        .tx_sop      (tx_sop),
        .tx_vc       (tx_vc),
        .tx_port     (tx_port),
        .tx_poison   (tx_poison),
        .tx_data     (tx_data)
    );

    quad_regs u_regs (
        .clk_core      (clk_core),
        .clk_reg       (clk_reg),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_err       (reg_err),
        .reg_rdata     (reg_rdata),
        .route_req     (route_req),
        .route_write   (route_write),
        .route_address (route_address),
        .route_wdata   (route_wdata),
        .route_busy    (route_busy),
        .route_done    (route_done),
        .route_rdata   (route_rdata),
        .up_limit      (up_limit),
        .threshold     (threshold),
        .east_limit    (east_limit),
        .east_closed   (east_closed),
        .inject_single (inject_single),
        .inject_double (inject_double),
        .port_event    (port_event),
        .east_error    (east_error)
    );

    // East edge, channel c in bits of c
    assign tx0_valid = tx_valid[0];
    assign tx0_sop = tx_sop[0];
    assign tx0_vc = tx_vc[1:0];
    assign tx0_port = tx_port[2:0];
    assign tx0_poison = tx_poison[0];
    assign tx0_data = tx_data[319:0];

    assign tx1_valid = tx_valid[1];
    assign tx1_sop = tx_sop[1];
    assign tx1_vc = tx_vc[3:2];
    assign tx1_port = tx_port[5:3];
    assign tx1_poison = tx_poison[1];
    assign tx1_data = tx_data[639:320];

    assign tx2_valid = tx_valid[2];
    assign tx2_sop = tx_sop[2];
    assign tx2_vc = tx_vc[5:4];
    assign tx2_port = tx_port[8:6];
    assign tx2_poison = tx_poison[2];
    assign tx2_data = tx_data[959:640];

    assign tx3_valid = tx_valid[3];
    assign tx3_sop = tx_sop[3];
    assign tx3_vc = tx_vc[7:6];
    assign tx3_port = tx_port[11:9];
    assign tx3_poison = tx_poison[3];
    assign tx3_data = tx_data[1279:960];

    assign tx4_valid = tx_valid[4];
    assign tx4_sop = tx_sop[4];
    assign tx4_vc = tx_vc[9:8];
    assign tx4_port = tx_port[14:12];
    assign tx4_poison = tx_poison[4];
    assign tx4_data = tx_data[1599:1280];

    assign tx5_valid = tx_valid[5];
    assign tx5_sop = tx_sop[5];
    assign tx5_vc = tx_vc[11:10];
    assign tx5_port = tx_port[17:15];
    assign tx5_poison = tx_poison[5];
    assign tx5_data = tx_data[1919:1600];

    assign tx6_valid = tx_valid[6];
    assign tx6_sop = tx_sop[6];
    assign tx6_vc = tx_vc[13:12];
    assign tx6_port = tx_port[20:18];
    assign tx6_poison = tx_poison[6];
    assign tx6_data = tx_data[2239:1920];

    assign tx7_valid = tx_valid[7];
    assign tx7_sop = tx_sop[7];
    assign tx7_vc = tx_vc[15:14];
    assign tx7_port = tx_port[23:21];
    assign tx7_poison = tx_poison[7];
    assign tx7_data = tx_data[2559:2240];

    assign return_valid = {tx7_credit_valid, tx6_credit_valid, tx5_credit_valid, tx4_credit_valid, tx3_credit_valid, tx2_credit_valid, tx1_credit_valid, tx0_credit_valid};
    assign return_dest = {tx7_credit_port, tx6_credit_port, tx5_credit_port, tx4_credit_port, tx3_credit_port, tx2_credit_port, tx1_credit_port, tx0_credit_port};
    assign return_vc = {tx7_credit_vc, tx6_credit_vc, tx5_credit_vc, tx4_credit_vc, tx3_credit_vc, tx2_credit_vc, tx1_credit_vc, tx0_credit_vc};

endmodule
