// One ingress port of the quad, hardened as a partition.
// Cells enter on the west edge, are checked, ECC-encoded and stored in a
// four-bank buffer, and are linked into virtual output queues once their route
// and CRC results are in. Granted cells are read, corrected and registered for
// the crossbar on the east edge, and their cells and credits are freed.
module voq_port #(
    parameter DESTS = 64
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         rx_valid,
    input  wire         rx_sop,
    input  wire [1:0]   rx_vc,
    input  wire [319:0] rx_data,
    output wire [3:0]   rx_credit,

    output wire         rt_req_valid,
    output wire [9:0]   rt_req_dest,
    input  wire         rt_turn,
    input  wire [5:0]   rt_rsp_port,
    input  wire         rt_rsp_valid,

    input  wire         al_phase,
    input  wire         al_fair,
    input  wire [2:0]   al_first,
    output wire [55:0]  al_req,
    input  wire         al_grant_valid,
    input  wire [2:0]   al_grant_chan,
    input  wire [255:0] credit_ok,

    output reg          xb_valid,
    output reg          xb_sop,
    output reg  [1:0]   xb_vc,
    output reg  [2:0]   xb_port,
    output reg          xb_poison,
    output reg  [319:0] xb_data,

    input  wire [35:0]  cfg_credit_limit,
    input  wire [35:0]  cfg_threshold,
    input  wire [3:0]   cfg_east_closed,
    input  wire         cfg_inject_single,
    input  wire         cfg_inject_double,

    output wire         ev_crc,
    output wire         ev_route,
    output wire         ev_credit,
    output wire         ev_nofree,
    output reg          ev_ecc_corr,
    output reg          ev_ecc_uncorr,
    output wire         ev_frame
);

    reg                 reset_n;

    // receive
    wire                beat_valid;
    wire                beat_sop;
    wire [1:0]          beat_vc;
    wire [319:0]        beat_data;
    wire [359:0]        beat_code;
    wire                cell_start;
    wire                cell_accept;
    wire [9:0]          cell_dest;
    wire [6:0]          cell_length;
    wire                cell_good;
    wire                cell_bad;
    wire                arrive_ok;
    wire                crc_valid;
    wire                crc_good;

    // write and free
    wire [3:0]          alloc;
    wire [27:0]         lowest;
    wire [31:0]         count;
    wire [3:0]          write_enable;
    wire [31:0]         write_address;
    wire [359:0]        write_data;
    wire                result_valid;
    wire                result_stored;
    wire [8:0]          result_cell;
    wire                writer_drop_valid;
    wire [1:0]          writer_drop_vc;
    wire                pending_drop_valid;
    wire [8:0]          pending_drop_cell;
    wire [1:0]          pending_drop_vc;
    wire                free_read_valid;
    reg  [8:0]          free_read_cell;

    // queues
    wire                link_valid;
    wire [8:0]          link_cell;
    wire [5:0]          link_dest;
    wire [1:0]          link_vc;
    wire [6:0]          link_len;
    wire                desc_write_enable;
    wire [8:0]          desc_write_cell;
    wire [63:0]         desc_write_data;
    wire [63:0]         desc_write_mask;
    wire                desc_read_enable;
    wire [8:0]          desc_read_cell;
    wire [63:0]         desc_read_data;
    wire [DESTS*36-1:0] queue_count;
    wire [DESTS*36-1:0] queue_head;
    wire [DESTS*12-1:0] queue_port;
    wire [DESTS*4-1:0]  queue_high;
    wire [DESTS*4-1:0]  request_select;
    wire [DESTS*4-1:0]  request_next;
    wire [7:0]          request_valid;
    wire [15:0]         request_vc;
    wire [23:0]         request_port;
    wire [7:0]          grant_channel;
    wire [DESTS*4-1:0]  dequeue_select;
    wire [DESTS*4-1:0]  head_write_select;
    wire                head_write_valid;
    wire [8:0]          head_write_cell;
    wire                dequeue_valid;

    // read
    wire                read_start;
    wire [8:0]          read_cell;
    wire [1:0]          read_vc;
    wire [5:0]          read_port;
    wire                read_row1_valid;
    wire [8:0]          read_row1_cell;
    wire [319:0]        read_data;
    wire [119:0]        read_syndrome;
    reg  [1:0]          read_vc_held;
    reg  [2:0]          read_port_held;
    reg                 out_valid;
    reg                 out_sop;
    reg  [1:0]          out_vc;
    reg  [2:0]          out_port;
    wire [319:0]        corrected;
    wire [4:0]          single_error;
    wire [4:0]          double_error;
    wire                xb_clock;

    genvar word;

    assign scan_out = 4'd0;

    // The reset from the top's pipeline is registered once more here, so that
    // its fan-out to every control flop of the partition gets a whole cycle.
    always @(posedge clk_core) begin
        reset_n <= rst_n;
    end

    // receive and check
    port_rx u_rx (
        .clk         (clk_core),
        .rst_n       (reset_n),
        .rx_valid    (rx_valid),
        .rx_sop      (rx_sop),
        .rx_vc       (rx_vc),
        .rx_data     (rx_data),
        .credit_ok   (arrive_ok),
        .beat_valid  (beat_valid),
        .beat_sop    (beat_sop),
        .beat_vc     (beat_vc),
        .beat_data   (beat_data),
        .cell_start  (cell_start),
        .cell_accept (cell_accept),
        .cell_dest   (cell_dest),
        .cell_length (cell_length),
        .cell_good   (cell_good),
        .cell_bad    (cell_bad),
        .ev_credit   (ev_credit),
        .ev_frame    (ev_frame)
    );

    port_crc u_crc (
        .clk        (clk_core),
        .rst_n      (reset_n),
        .beat_valid (beat_valid),
        .beat_sop   (beat_sop),
        .beat_data  (beat_data),
        .crc_valid  (crc_valid),
        .crc_good   (crc_good)
    );

    generate
        for (word = 0; word < 5; word = word + 1) begin : u_ecc_enc
            ecc_enc u_word (
                .data (beat_data[64*word +: 64]),
                .code (beat_code[72*word +: 72])
            );
        end
    endgenerate

    // store
    port_writer u_writer (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .al_phase      (al_phase),
        .beat_valid    (beat_valid),
        .beat_code     (beat_code),
        .cell_accept   (cell_accept),
        .cell_vc       (beat_vc),
        .cell_good     (cell_good),
        .cell_bad      (cell_bad),
        .read_start    (read_start),
        .read_bank     (read_cell[8:7]),
        .lowest        (lowest),
        .count         (count),
        .alloc         (alloc),
        .inject_single (cfg_inject_single),
        .inject_double (cfg_inject_double),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .result_valid  (result_valid),
        .result_stored (result_stored),
        .result_cell   (result_cell),
        .drop_valid    (writer_drop_valid),
        .drop_vc       (writer_drop_vc),
        .ev_nofree     (ev_nofree)
    );

    port_freelist u_freelist (
        .clk             (clk_core),
        .rst_n           (reset_n),
        .alloc           (alloc),
        .free_read_valid (free_read_valid),
        .free_read_cell  (free_read_cell),
        .free_drop_valid (pending_drop_valid),
        .free_drop_cell  (pending_drop_cell),
        .lowest          (lowest),
        .count           (count)
    );

    // route and link
    port_pending u_pending (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .cell_accept   (cell_accept),
        .cell_vc       (beat_vc),
        .cell_length   (cell_length),
        .cell_dest     (cell_dest),
        .cell_good     (cell_good),
        .crc_valid     (crc_valid),
        .crc_good      (crc_good),
        .result_valid  (result_valid),
        .result_stored (result_stored),
        .result_cell   (result_cell),
        .rt_req_valid  (rt_req_valid),
        .rt_req_dest   (rt_req_dest),
        .rt_turn       (rt_turn),
        .rt_rsp_port   (rt_rsp_port),
        .rt_rsp_valid  (rt_rsp_valid),
        .link_valid    (link_valid),
        .link_cell     (link_cell),
        .link_dest     (link_dest),
        .link_vc       (link_vc),
        .link_len      (link_len),
        .drop_valid    (pending_drop_valid),
        .drop_cell     (pending_drop_cell),
        .drop_vc       (pending_drop_vc),
        .ev_crc        (ev_crc),
        .ev_route      (ev_route)
    );

    // queues, requests and grants
    port_queues #(
        .DESTS (DESTS)
    ) u_queues (
        .clk_core          (clk_core),
        .rst_n             (reset_n),
        .link_valid        (link_valid),
        .link_cell         (link_cell),
        .link_dest         (link_dest),
        .link_vc           (link_vc),
        .link_len          (link_len),
        .desc_write_enable (desc_write_enable),
        .desc_write_cell   (desc_write_cell),
        .desc_write_data   (desc_write_data),
        .desc_write_mask   (desc_write_mask),
        .desc_read_data    (desc_read_data),
        .cfg_threshold     (cfg_threshold),
        .dequeue_select    (dequeue_select),
        .head_write_select (head_write_select),
        .dequeue_valid     (dequeue_valid),
        .read_cell         (read_cell),
        .head_write_valid  (head_write_valid),
        .head_write_cell   (head_write_cell),
        .queue_count       (queue_count),
        .queue_head        (queue_head),
        .queue_high        (queue_high),
        .queue_port        (queue_port)
    );

    port_select #(
        .DESTS (DESTS)
    ) u_select (
        .clk_core       (clk_core),
        .rst_n          (reset_n),
        .al_phase       (al_phase),
        .al_fair        (al_fair),
        .al_first       (al_first),
        .east_closed    (cfg_east_closed),
        .credit_ok      (credit_ok),
        .queue_count    (queue_count),
        .queue_high     (queue_high),
        .queue_port     (queue_port),
        .grant_channel  (grant_channel),
        .al_req         (al_req),
        .request_select (request_select),
        .request_next   (request_next),
        .request_valid  (request_valid),
        .request_vc     (request_vc),
        .request_port   (request_port)
    );

    port_dequeue #(
        .DESTS (DESTS)
    ) u_dequeue (
        .clk_core          (clk_core),
        .rst_n             (reset_n),
        .al_grant_valid    (al_grant_valid),
        .al_grant_chan     (al_grant_chan),
        .request_select    (request_select),
        .request_next      (request_next),
        .request_valid     (request_valid),
        .request_vc        (request_vc),
        .request_port      (request_port),
        .queue_head        (queue_head),
        .head_write_valid  (head_write_valid),
        .head_write_cell   (head_write_cell),
        .grant_channel     (grant_channel),
        .dequeue_select    (dequeue_select),
        .head_write_select (head_write_select),
        .dequeue_valid     (dequeue_valid),
        .read_start        (read_start),
        .read_cell         (read_cell),
        .read_vc           (read_vc),
        .read_port         (read_port),
        .desc_read_enable  (desc_read_enable),
        .desc_read_cell    (desc_read_cell)
    );

    // upstream credits
    port_credits u_credits (
        .clk          (clk_core),
        .rst_n        (reset_n),
        .limit        (cfg_credit_limit),
        .arrive_valid (cell_start),
        .arrive_vc    (beat_vc),
        .arrive_ok    (arrive_ok),
        .free_valid   ({writer_drop_valid, pending_drop_valid, free_read_valid}),
        .free_vc      ({writer_drop_vc, pending_drop_vc, out_vc}),
        .rx_credit    (rx_credit)
    );

    // buffer
    port_buffer u_buffer (
        .clk               (clk_core),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .read_start        (read_start),
        .read_cell         (read_cell),
        .read_row1_valid   (read_row1_valid),
        .read_row1_cell    (read_row1_cell),
        .read_data         (read_data),
        .read_syndrome     (read_syndrome),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .desc_write_enable (desc_write_enable),
        .desc_write_cell   (desc_write_cell),
        .desc_write_data   (desc_write_data),
        .desc_write_mask   (desc_write_mask),
        .desc_read_enable  (desc_read_enable),
        .desc_read_cell    (desc_read_cell),
        .desc_read_data    (desc_read_data)
    );

    // read beats: row 0 leaves the buffer register in cycle 12, row 1 in 13
    always @(posedge clk_core) begin
        if (!reset_n) begin
            read_vc_held <= 2'd0;
            read_port_held <= 3'd0;
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            out_vc <= 2'd0;
            out_port <= 3'd0;
        end else begin
            if (read_start) begin
                read_vc_held <= read_vc;
                read_port_held <= read_port[2:0];
            end
            out_valid <= read_row1_valid | (out_valid & out_sop);
            out_sop <= read_row1_valid;
            if (read_row1_valid) begin
                out_vc <= read_vc_held;
                out_port <= read_port_held;
            end
        end
    end

    // free after the row 1 read
    assign free_read_valid = out_valid & out_sop;

    always @(posedge clk_core) begin
        free_read_cell <= read_row1_cell;
    end

    // error correction
    generate
        for (word = 0; word < 5; word = word + 1) begin : u_ecc_dec
            wire [7:0] syndrome;

            assign syndrome = read_syndrome[24*word +: 8] ^ read_syndrome[24*word + 8 +: 8] ^ read_syndrome[24*word + 16 +: 8];

            ecc_dec u_word (
                .received     (read_data[64*word +: 64]),
                .syndrome     (syndrome),
                .data         (corrected[64*word +: 64]),
                .single_error (single_error[word]),
                .double_error (double_error[word])
            );
        end
    endgenerate

    // crossbar source register
    always @(posedge clk_core) begin
        if (!reset_n) begin
            xb_valid <= 1'b0;
            xb_sop <= 1'b0;
            xb_vc <= 2'd0;
            xb_port <= 3'd0;
            xb_poison <= 1'b0;
            ev_ecc_corr <= 1'b0;
            ev_ecc_uncorr <= 1'b0;
        end else begin
            xb_valid <= out_valid;
            xb_sop <= out_sop;
            xb_vc <= out_vc;
            xb_port <= out_port;
            xb_poison <= out_valid & |double_error;
            ev_ecc_corr <= out_valid & |single_error & ~|double_error;
            ev_ecc_uncorr <= out_valid & |double_error;
        end
    end

    clock_gate u_xb_gate (
        .clk         (clk_core),
        .enable      (out_valid),
        .test_enable (scan_en),
        .clk_gated   (xb_clock)
    );

    always @(posedge xb_clock) begin
        xb_data <= corrected;
    end

endmodule
