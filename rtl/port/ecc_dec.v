// Hsiao (72,64) SEC-DED decoder.
// The syndrome is the received check bits against those recomputed from the
// received data, and comes in from the read path, which computes it a cycle
// earlier. A syndrome equal to one column of the matrix is a single error and
// is corrected (a check bit error leaves the data alone). Any other nonzero
// syndrome, which covers every double error, is reported as uncorrectable.
module ecc_dec (
    input  wire [63:0] received,
    input  wire [7:0]  syndrome,
    output wire [63:0] data,
    output wire        single_error,
    output wire        double_error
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

    // Data bit correction
    wire [63:0] data_hit;

    genvar index;

    generate
        for (index = 0; index < 64; index = index + 1) begin : g_correct
            localparam [7:0] COLUMN = hsiao_column(index);
            assign data_hit[index] = (syndrome == COLUMN);
            assign data[index] = received[index] ^ data_hit[index];
        end
    endgenerate

    // Check bit errors have weight-one syndromes
    wire check_hit;
    assign check_hit = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

    assign single_error = (|data_hit) | check_hit;
    assign double_error = (syndrome != 8'd0) & ~single_error;

endmodule
