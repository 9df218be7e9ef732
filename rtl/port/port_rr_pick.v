// Round-robin pick of one request, searching upward from the entry after the last one granted
module port_rr_pick #(
    parameter WIDTH = 32,
    parameter INDEX_BITS = 5
) (
    input  wire [WIDTH-1:0]      request,
    input  wire [INDEX_BITS-1:0] last,
    output wire [WIDTH-1:0]      grant
);

    localparam SPAN = 2 * WIDTH;
    localparam LEVELS = $clog2(SPAN);

    wire [WIDTH-1:0] after_last;
    wire [SPAN-1:0] candidate;
    wire [SPAN-1:0] prefix [0:LEVELS];
    wire [SPAN-1:0] first;

    genvar j;
    genvar k;

    // entries above the pointer
    generate
        assign after_last[0] = 1'b0;

        for (j = 1; j < WIDTH; j = j + 1) begin : gen_after
            localparam [INDEX_BITS-1:0] POSITION = j;

            assign after_last[j] = (last < POSITION);
        end
    endgenerate

    // Requests above the pointer sit in the low half, so they win over the wrapped search in the high half.
    assign candidate = {request, request & after_last};

    // log-depth prefix OR
    assign prefix[0] = candidate;
    generate
        for (k = 0; k < LEVELS; k = k + 1) begin : gen_prefix
            assign prefix[k+1] = prefix[k] | (prefix[k] << (1 << k));
        end
    endgenerate

    assign first = candidate & ~(prefix[LEVELS] << 1);
    assign grant = first[WIDTH-1:0] | first[SPAN-1:WIDTH];

endmodule
