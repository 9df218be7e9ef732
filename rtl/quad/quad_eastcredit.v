// East credit counters, one per destination port and VC, counting cells granted and not yet returned.
// A grant from the allocator's register adds one and a registered return from the east edge takes one
// away. A return that finds its counter at zero is a protocol error: the counter stays where the grant
// alone would leave it and the channel's error bit pulses. credit_ok and credit_two compare the updated
// count against the VC's east limit, with room for one and for two more cells.
module quad_eastcredit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   grant_valid,
    input  wire [23:0]  grant_dest,
    input  wire [15:0]  grant_vc,
    input  wire [7:0]   return_valid,
    input  wire [23:0]  return_dest,
    input  wire [15:0]  return_vc,
    input  wire [23:0]  east_limit,
    output reg  [255:0] credit_ok,
    output reg  [255:0] credit_two,
    output reg  [7:0]   return_error
);

    // Counter index is 32c + 4k + v for destination port 8c + k and VC v.

    reg  [7:0]   return_valid_in;
    reg  [23:0]  return_dest_in;
    reg  [15:0]  return_vc_in;
    reg  [23:0]  limit;
    reg  [23:0]  limit_less;
    wire [255:0] floor_hit;

    // East edge input register
    always @(posedge clk) begin
        return_dest_in <= return_dest;
        return_vc_in <= return_vc;
    end

    // Limits and limits less one
    // A limit of zero keeps both at zero, so neither compare can pass.
    genvar c;
    genvar k;
    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_limit
            always @(posedge clk) begin
                limit[6*v+5:6*v] <= east_limit[6*v+5:6*v];
                limit_less[6*v+5:6*v] <= (east_limit[6*v+5:6*v] == 6'd0) ? 6'd0 : east_limit[6*v+5:6*v] - 6'd1;
            end
        end
    endgenerate

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            reg         reset_n;
            wire [31:0] add;
            wire [31:0] take;

            // Local reset of the channel, one cycle behind the reset pipeline
            always @(posedge clk) begin
                reset_n <= rst_n;
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    return_valid_in[c] <= 1'b0;
                end else begin
                    return_valid_in[c] <= return_valid[c];
                end
            end

            // Grant and return decode of the channel
            for (k = 0; k < 8; k = k + 1) begin : g_decode
                for (v = 0; v < 4; v = v + 1) begin : g_decode_vc
                    assign add[4*k+v] = grant_valid[c] & (grant_dest[3*c+2:3*c] == k) & (grant_vc[2*c+1:2*c] == v);
                    assign take[4*k+v] = return_valid_in[c] & (return_dest_in[3*c+2:3*c] == k) & (return_vc_in[2*c+1:2*c] == v);
                end
            end

            for (k = 0; k < 8; k = k + 1) begin : g_dest
                for (v = 0; v < 4; v = v + 1) begin : g_vc
                    reg  [5:0] count;
                    wire [5:0] count_next;
                    wire       empty;
                    wire       count_up;
                    wire       count_down;
                    wire       below_limit;

                    assign empty = (count == 6'd0);
                    assign floor_hit[32*c+4*k+v] = take[4*k+v] & empty;
                    assign count_up = add[4*k+v] & ~(take[4*k+v] & ~empty);
                    assign count_down = take[4*k+v] & ~empty & ~add[4*k+v];
                    // One adder for plus one, minus one or nothing
                    assign count_next = count + {{5{count_down}}, count_up | count_down};
                    assign below_limit = (count_next < limit[6*v+5:6*v]);

                    always @(posedge clk) begin
                        if (!reset_n) begin
                            count <= 6'd0;
                            credit_ok[32*c+4*k+v] <= 1'b0;
                            credit_two[32*c+4*k+v] <= 1'b0;
                        end else begin
                            count <= count_next;
                            credit_ok[32*c+4*k+v] <= below_limit;
                            credit_two[32*c+4*k+v] <= (count_next < limit_less[6*v+5:6*v]);
                        end
                    end
                end
            end

            // Error event of the channel
            // A channel returns at most one credit a cycle, so one bit per channel counts every error.
            always @(posedge clk) begin
                if (!reset_n) begin
                    return_error[c] <= 1'b0;
                end else begin
                    return_error[c] <= |floor_hit[32*c+31:32*c];
                end
            end
        end
    endgenerate

endmodule
