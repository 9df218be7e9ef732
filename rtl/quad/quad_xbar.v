// Crossbar from the four partitions to the eight east channels. Each port's beat is registered next to
// its partition (cycle 14), then each channel's 4:1 mux and output register at its pins (cycle 15)
// take the beat from the port that the allocator granted five cycles earlier. The select holds for both
// beats of the cell, and tx_valid is set only for a selected valid beat.
module quad_xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [3:0]    xb_valid,
    input  wire [3:0]    xb_sop,
    input  wire [7:0]    xb_vc,
    input  wire [11:0]   xb_port,
    input  wire [3:0]    xb_poison,
    input  wire [1279:0] xb_data,
    input  wire [7:0]    grant_valid,
    input  wire [15:0]   grant_port,
    output reg  [7:0]    tx_valid,
    output wire [7:0]    tx_sop,
    output wire [15:0]   tx_vc,
    output wire [23:0]   tx_port,
    output wire [7:0]    tx_poison,
    output wire [2559:0] tx_data
);

    // A beat apart from its valid bit is 327 bits: {sop, vc, port, poison, data}.

    reg  [3:0]    source_valid;
    wire [1307:0] source_beat;

    // Source registers
    genvar p;
    genvar c;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_source
            reg          reset_n;
            wire         source_clk;
            reg  [326:0] beat;

            // Local reset beside the partition, one cycle behind the reset pipeline
            always @(posedge clk) begin
                reset_n <= rst_n;
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    source_valid[p] <= 1'b0;
                end else begin
                    source_valid[p] <= xb_valid[p];
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (xb_valid[p]),
                .test_enable (scan_en),
                .clk_gated   (source_clk)
            );

            always @(posedge source_clk) begin
                beat <= {xb_sop[p], xb_vc[2*p+1:2*p], xb_port[3*p+2:3*p], xb_poison[p], xb_data[320*p+319:320*p]};
            end

            assign source_beat[327*p+326:327*p] = beat;
        end
    endgenerate

    // Channels
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            reg          reset_n;
            reg  [4:0]   delay_valid;
            reg  [9:0]   delay_port;
            reg  [3:0]   select;
            wire [3:0]   select_next;
            wire [326:0] mux_beat;
            wire         output_clk;
            reg  [326:0] beat;

            // Local reset at the channel's pins, one cycle behind the reset pipeline
            always @(posedge clk) begin
                reset_n <= rst_n;
            end

            // Grant delayed to the data
            // Beat 0 is muxed five cycles after the grant pulse and beat 1 six cycles after it.
            always @(posedge clk) begin
                if (!reset_n) begin
                    delay_valid <= 5'd0;
                end else begin
                    delay_valid <= {delay_valid[3:0], grant_valid[c]};
                end
            end

            always @(posedge clk) begin
                delay_port <= {delay_port[7:0], grant_port[2*c+1:2*c]};
            end

            assign select_next[0] = (delay_valid[3] & (delay_port[7:6] == 2'd0)) | (delay_valid[4] & (delay_port[9:8] == 2'd0));
            assign select_next[1] = (delay_valid[3] & (delay_port[7:6] == 2'd1)) | (delay_valid[4] & (delay_port[9:8] == 2'd1));
            assign select_next[2] = (delay_valid[3] & (delay_port[7:6] == 2'd2)) | (delay_valid[4] & (delay_port[9:8] == 2'd2));
            assign select_next[3] = (delay_valid[3] & (delay_port[7:6] == 2'd3)) | (delay_valid[4] & (delay_port[9:8] == 2'd3));

            always @(posedge clk) begin
                if (!reset_n) begin
                    select <= 4'd0;
                end else begin
                    select <= select_next;
                end
            end

            // 4:1 mux and output register
            assign mux_beat = ({327{select[0]}} & source_beat[326:0])
                            | ({327{select[1]}} & source_beat[653:327])
                            | ({327{select[2]}} & source_beat[980:654])
                            | ({327{select[3]}} & source_beat[1307:981]);

            always @(posedge clk) begin
                if (!reset_n) begin
                    tx_valid[c] <= 1'b0;
                end else begin
                    tx_valid[c] <= |(select & source_valid);
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (|select),
                .test_enable (scan_en),
                .clk_gated   (output_clk)
            );

            always @(posedge output_clk) begin
                beat <= mux_beat;
            end

            assign tx_sop[c] = beat[326];
            assign tx_vc[2*c+1:2*c] = beat[325:324];
            assign tx_port[3*c+2:3*c] = beat[323:321];
            assign tx_poison[c] = beat[320];
            assign tx_data[320*c+319:320*c] = beat[319:0];
        end
    endgenerate

endmodule
