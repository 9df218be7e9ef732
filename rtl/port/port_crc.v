// CRC-32 check of a two-beat cell, one beat per cycle.
// The CRC is linear, so the first beat's share of the final value (with the
// second beat taken as zeros) is computed while that beat sits in the rx
// register, and is folded with the received field into the value that the
// second beat's share must equal. The comparison is registered a cycle later.
module port_crc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    input  wire         beat_sop,
    input  wire [319:0] beat_data,
    output reg          crc_valid,
    output reg          crc_good
);

    localparam [31:0] POLY = 32'h04C11DB7;
    localparam integer FIRST_BITS = 288;
    localparam integer SECOND_BITS = 320;
    localparam integer MESSAGE_BITS = FIRST_BITS + SECOND_BITS;
    localparam integer MASK_WIDTH = 32 + MESSAGE_BITS;

    // Inputs of register bit `target` after the whole message.
    // Mask bits [31:0] stand for the starting register and bit 32+k for message
    // bit k, fed in increasing k. The shift is linear, so the mask is found by
    // running its transpose backwards from the target bit.
    function [MASK_WIDTH-1:0] crc_mask;
        input integer target;
        reg [31:0] weight;
        reg        feedback;
        integer k;
        begin
            crc_mask = {MASK_WIDTH{1'b0}};
            weight = 32'd1 << target;
            for (k = MESSAGE_BITS - 1; k >= 0; k = k - 1) begin
                feedback = ^(weight & POLY);
                crc_mask[32+k] = feedback;
                weight = {feedback, weight[31:1]};
            end
            crc_mask[31:0] = weight;
        end
    endfunction

    // First beat message bits in feeding order
    wire [FIRST_BITS-1:0] first_message;
    assign first_message = {beat_data[319:128], beat_data[95:0]};

    // Shares of the two beats
    wire [31:0] first_share;
    wire [31:0] second_share;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_share
            localparam [MASK_WIDTH-1:0] MASK = crc_mask(bit_index);
            localparam START = ^MASK[31:0];
            assign first_share[bit_index] = START ^ (^(first_message & MASK[32 +: FIRST_BITS]));
            assign second_share[bit_index] = ^(beat_data & MASK[32+FIRST_BITS +: SECOND_BITS]);
        end
    endgenerate

    // First beat, the stored field is the inverted register
    reg        first_seen;
    reg [31:0] expected;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_seen <= 1'b0;
        end else begin
            first_seen <= beat_valid & beat_sop;
        end
    end

    always @(posedge clk) begin
        expected <= first_share ^ ~beat_data[127:96];
    end

    // Second beat
    always @(posedge clk) begin
        if (!rst_n) begin
            crc_valid <= 1'b0;
            crc_good <= 1'b0;
        end else begin
            crc_valid <= first_seen & beat_valid & ~beat_sop;
            crc_good <= (second_share == expected);
        end
    end

endmodule
