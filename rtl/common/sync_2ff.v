// Two-flop synchronizer for a level from another clock domain
module sync_2ff (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg meta;

    always @(posedge clk) begin
        meta <= d;
        q <= meta;
    end

endmodule
