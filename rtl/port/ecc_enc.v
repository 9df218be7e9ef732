// Hsiao (72,64) SEC-DED encoder, check bits in code[71:64]
module ecc_enc (
    input  wire [63:0] data,
    output wire [71:0] code
);

    // Data bit columns: the 56 weight-3 bytes in increasing order, then the
    // complements of the eight rotations of 8'b0000_0111. Every check bit
    // then covers 26 data bits.
    function [7:0] hsiao_column;
        input integer position;
        integer high;
        integer middle;
        integer low;
        integer found;
        begin
            hsiao_column = 8'd0;
            found = 0;
            if (position < 56) begin
                for (high = 2; high < 8; high = high + 1) begin
                    for (middle = 1; middle < high; middle = middle + 1) begin
                        for (low = 0; low < middle; low = low + 1) begin
                            if (found == position) begin
                                hsiao_column = (8'd1 << high) | (8'd1 << middle) | (8'd1 << low);
                            end
                            found = found + 1;
                        end
                    end
                end
            end else begin
                hsiao_column = ~((8'b0000_0111 << (position - 56)) | (8'b0000_0111 >> (64 - position)));
            end
        end
    endfunction

    // Data bits of check bit `row`
    function [63:0] hsiao_row;
        input [2:0] row;
        integer position;
        reg [7:0] column;
        begin
            for (position = 0; position < 64; position = position + 1) begin
                column = hsiao_column(position);
                hsiao_row[position] = column[row];
            end
        end
    endfunction

    assign code[63:0] = data;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_check
            localparam [63:0] ROW = hsiao_row(row);
            assign code[64+row] = ^(data & ROW);
        end
    endgenerate

endmodule
