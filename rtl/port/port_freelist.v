// Free cells of the four buffer banks.
// Each bank keeps a bitmap of its 128 cells (1 = free), a count of free cells
// and the index of its lowest free cell, both registered for the writer, which
// always takes the lowest free cell of the bank it picks. The allocation is
// decided late in its cycle, so the count takes it at once but the bitmap bit
// is cleared one cycle later, from a registered copy; the search for the
// lowest free cell masks that bit out in between. Frees come from reads and
// from dropped cells.
module port_freelist (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   alloc,

    input  wire         free_read_valid,
    input  wire [8:0]   free_read_cell,
    input  wire         free_drop_valid,
    input  wire [8:0]   free_drop_cell,

    output reg  [27:0]  lowest,
    output reg  [31:0]  count
);

    reg  [511:0] bitmap;
    reg  [3:0]   taken_bank;
    reg  [63:0]  taken_group;
    reg  [31:0]  taken_bit;
    reg  [511:0] taken;
    reg  [511:0] available;

    reg  [511:0] next_bitmap;
    reg  [31:0]  next_count;
    reg  [7:0]   returned;
    reg  [31:0]  kept_count;
    reg  [31:0]  used_count;
    reg  [27:0]  first_free;

    reg  [15:0]  group_any;
    reg  [47:0]  group_low;
    reg  [3:0]   group_first;

    integer index;
    integer k;
    integer bank;
    integer b;
    integer group;
    integer bit_index;

    // cell taken in the previous cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            taken_bank <= 4'd0;
        end else begin
            taken_bank <= alloc;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            taken_group[16*k +: 16] <= 16'd1 << lowest[7*k + 3 +: 4];
            taken_bit[8*k +: 8] <= 8'd1 << lowest[7*k +: 3];
        end
    end

    // bitmap and count update
    always @(*) begin
        for (index = 0; index < 512; index = index + 1) begin
            taken[index] = taken_bank[index / 128] & taken_group[index / 8] & taken_bit[8 * (index / 128) + index % 8];
            available[index] = bitmap[index] & ~taken[index];
        end
        next_bitmap = available;
        if (free_read_valid) begin
            next_bitmap[free_read_cell] = 1'b1;
        end
        if (free_drop_valid) begin
            next_bitmap[free_drop_cell] = 1'b1;
        end
    end

    // The allocation arrives late, so it only picks between two finished sums.
    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            returned[2*bank +: 2] = {1'b0, free_read_valid && free_read_cell[8:7] == bank[1:0]} + {1'b0, free_drop_valid && free_drop_cell[8:7] == bank[1:0]};
            kept_count[8*bank +: 8] = count[8*bank +: 8] + {6'd0, returned[2*bank +: 2]};
            used_count[8*bank +: 8] = kept_count[8*bank +: 8] - 8'd1;
            next_count[8*bank +: 8] = alloc[bank] ? used_count[8*bank +: 8] : kept_count[8*bank +: 8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bitmap <= {512{1'b1}};
            count <= {4{8'd128}};
        end else begin
            bitmap <= next_bitmap;
            count <= next_count;
        end
    end

    // lowest free cell, in groups of eight
    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (group = 0; group < 16; group = group + 1) begin
                group_any[group] = |available[128*b + 8*group +: 8];
                group_low[3*group +: 3] = 3'd0;
                for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                    if (available[128*b + 8*group + bit_index]) begin
                        group_low[3*group +: 3] = bit_index[2:0];
                    end
                end
            end
            group_first = 4'd0;
            for (group = 15; group >= 0; group = group - 1) begin
                if (group_any[group]) begin
                    group_first = group[3:0];
                end
            end
            first_free[7*b +: 7] = {group_first, group_low[3*group_first +: 3]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lowest <= 28'd0;
        end else begin
            lowest <= first_free;
        end
    end

endmodule
