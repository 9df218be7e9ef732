// Round-robin pick: the lowest request at or above the pointer, else the lowest request
module quad_rr_pick #(
    parameter WIDTH = 4
) (
    input  wire [WIDTH-1:0] request,
    input  wire [WIDTH-1:0] pointer_mask,
    output wire [WIDTH-1:0] pick
);

    wire [WIDTH-1:0] upper;
    wire [WIDTH-1:0] candidate;
    wire [WIDTH-1:0] lower_found;

    assign upper = request & pointer_mask;
    assign candidate = (|upper) ? upper : request;

    // lowest candidate wins
    assign lower_found[0] = 1'b0;

    genvar i;
    generate
        for (i = 1; i < WIDTH; i = i + 1) begin : g_lower
            assign lower_found[i] = lower_found[i-1] | candidate[i-1];
        end
    endgenerate

    assign pick = candidate & ~lower_found;

endmodule
