// One iSLIP iteration: each channel grants one requesting port, high class first, and each port accepts one granting channel
module quad_alloc_match (
    input  wire [31:0] eligible,
    input  wire [31:0] high,
    input  wire [31:0] grant_mask,
    input  wire [31:0] accept_mask,
    output wire [31:0] accepted
);

    // Bit 8p+c of the 32-bit vectors belongs to port p and channel c.
    wire [31:0] granted;

    genvar p;
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            wire [3:0] request;
            wire [3:0] ranked;
            wire [3:0] candidate;
            wire [3:0] pick;

            for (p = 0; p < 4; p = p + 1) begin : g_port
                assign request[p] = eligible[8*p+c];
                assign ranked[p] = eligible[8*p+c] & high[8*p+c];
                assign granted[8*p+c] = pick[p];
            end

            // high class first
            assign candidate = (|ranked) ? ranked : request;

            quad_rr_pick #(
                .WIDTH (4)
            ) u_grant (
                .request      (candidate),
                .pointer_mask (grant_mask[4*c+3:4*c]),
                .pick         (pick)
            );
        end

        for (p = 0; p < 4; p = p + 1) begin : g_accept
            quad_rr_pick #(
                .WIDTH (8)
            ) u_accept (
                .request      (granted[8*p+7:8*p]),
                .pointer_mask (accept_mask[8*p+7:8*p]),
                .pick         (accepted[8*p+7:8*p])
            );
        end
    endgenerate

endmodule
