// Simulation model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];

`ifdef BENCH_UPSETS
    // Bit errors planted by the testbench, in every row at one edge
    integer upsets_seen = 0;
    integer row;
`endif

    // A write leaves the read data unchanged
    always @(posedge clk) begin
`ifdef BENCH_UPSETS
        if (upsets_seen != voq_upset_pkg::upsets) begin
            upsets_seen <= voq_upset_pkg::upsets;
            for (row = 0; row < 256; row = row + 1) begin
                mem[row] <= mem[row] ^ voq_upset_pkg::flip[row % 2];
            end
        end
`endif
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
