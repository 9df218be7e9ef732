// Cell writer of the partition buffer.
// Encoded beats pass through two registers, and a cell is written from the
// first or the second of them so that its two rows fall into the two cycles
// of one partition slot. In the slot's first cycle the writer takes the bank
// with the most free cells, or the runner-up when the first is being read in
// that slot, and drops the cell when neither has a free cell.
module port_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         al_phase,

    input  wire         beat_valid,
    input  wire [359:0] beat_code,
    input  wire         cell_accept,
    input  wire [1:0]   cell_vc,
    input  wire         cell_good,
    input  wire         cell_bad,

    input  wire         read_start,
    input  wire [1:0]   read_bank,

    input  wire [27:0]  lowest,
    input  wire [31:0]  count,
    output wire [3:0]   alloc,

    input  wire         inject_single,
    input  wire         inject_double,

    output wire [3:0]   write_enable,
    output reg  [31:0]  write_address,
    output wire [359:0] write_data,

    output reg          result_valid,
    output wire         result_stored,
    output wire [8:0]   result_cell,

    output reg          drop_valid,
    output reg  [1:0]   drop_vc,
    output reg          ev_nofree
);

    reg          slot_first;
    reg          delayed;
    reg          second_valid;
    reg  [1:0]   open_vc;

    reg  [359:0] first_beat;
    reg  [359:0] second_beat;
    wire         first_clock;
    wire         second_clock;

    reg  [3:0]   first_bank;
    reg  [3:0]   second_bank;
    reg  [3:0]   next_first_bank;
    reg  [3:0]   next_second_bank;
    reg  [7:0]   wins;
    reg  [5:0]   above;
    wire [3:0]   nonzero;

    reg  [8:0]   first_cell;
    reg  [8:0]   second_cell;
    wire [3:0]   read_onehot;
    wire         conflict;
    wire [3:0]   choice;
    wire         have;
    wire [8:0]   chosen_cell;
    wire         row1_write;

    reg  [3:0]   row1_enable;
    reg  [8:0]   row1_cell;
    reg          row1_delayed;

    reg          inject_single_armed;
    reg          inject_double_armed;
    reg          single_armed_before;
    reg          double_armed_before;
    wire         flip_bit0;
    wire         flip_bit1;
    wire [359:0] selected_beat;

    integer i;
    integer index;
    integer bank;

    // slot phase
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_first <= 1'b0;
        end else begin
            slot_first <= al_phase;
        end
    end

    // beat registers
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .clk_gated   (first_clock)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_valid),
        .test_enable (scan_en),
        .clk_gated   (second_clock)
    );

    always @(posedge first_clock) begin
        first_beat <= beat_code;
    end

    always @(posedge second_clock) begin
        second_beat <= first_beat;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
            open_vc <= 2'd0;
        end else begin
            second_valid <= beat_valid;
            if (cell_accept) begin
                open_vc <= cell_vc;
            end
        end
    end

    // bank ranking by free count, ties to the lower bank
    assign nonzero[0] = |count[7:0];
    assign nonzero[1] = |count[15:8];
    assign nonzero[2] = |count[23:16];
    assign nonzero[3] = |count[31:24];

    always @(*) begin
        above[0] = count[7:0] >= count[15:8];
        above[1] = count[7:0] >= count[23:16];
        above[2] = count[7:0] >= count[31:24];
        above[3] = count[15:8] >= count[23:16];
        above[4] = count[15:8] >= count[31:24];
        above[5] = count[23:16] >= count[31:24];
        wins[1:0] = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};
        wins[3:2] = {1'b0, ~above[0]} + {1'b0, above[3]} + {1'b0, above[4]};
        wins[5:4] = {1'b0, ~above[1]} + {1'b0, ~above[3]} + {1'b0, above[5]};
        wins[7:6] = {1'b0, ~above[2]} + {1'b0, ~above[4]} + {1'b0, ~above[5]};
        for (i = 0; i < 4; i = i + 1) begin
            next_first_bank[i] = nonzero[i] & (wins[2*i +: 2] == 2'd3);
            next_second_bank[i] = nonzero[i] & (wins[2*i +: 2] == 2'd2);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_bank <= 4'd0;
            second_bank <= 4'd0;
        end else begin
            first_bank <= next_first_bank;
            second_bank <= next_second_bank;
        end
    end

    always @(*) begin
        first_cell = 9'd0;
        second_cell = 9'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (first_bank[index]) begin
                first_cell = first_cell | {index[1:0], lowest[7*index +: 7]};
            end
            if (second_bank[index]) begin
                second_cell = second_cell | {index[1:0], lowest[7*index +: 7]};
            end
        end
    end

    // bank choice in the slot's first cycle
    // A cell whose first beat reaches the first register in a slot's second
    // cycle is delayed by one cycle and written from the second register.
    assign read_onehot = read_start ? (4'd1 << read_bank) : 4'd0;
    assign conflict = |(read_onehot & first_bank);
    assign choice = conflict ? second_bank : first_bank;
    assign have = slot_first & (cell_good | delayed);
    assign alloc = have ? choice : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            delayed <= 1'b0;
            row1_enable <= 4'd0;
            row1_delayed <= 1'b0;
        end else begin
            delayed <= ~slot_first & cell_good;
            row1_enable <= alloc;
            row1_delayed <= delayed;
        end
    end

    assign chosen_cell = conflict ? second_cell : first_cell;
    assign row1_write = |row1_enable;

    always @(posedge clk) begin
        row1_cell <= chosen_cell;
    end

    // write port, row 0 then row 1
    assign write_enable = alloc | row1_enable;
    assign selected_beat = (delayed | row1_delayed) ? second_beat : first_beat;
    assign write_data = {selected_beat[359:2], selected_beat[1] ^ flip_bit1, selected_beat[0] ^ flip_bit0};

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (row1_enable[bank]) begin
                write_address[8*bank +: 8] = {row1_cell[6:0], 1'b1};
            end else begin
                write_address[8*bank +: 8] = {lowest[7*bank +: 7], 1'b0};
            end
        end
    end

    // error injection on the next beat written
    // The flags clear in the row 1 cycle, from registered state, because the
    // row 0 write itself is decided late in its cycle. A flag clears only
    // if it was armed during that row 0 write.
    assign flip_bit0 = (inject_single_armed | inject_double_armed) & ~row1_write;
    assign flip_bit1 = inject_double_armed & ~row1_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_single_armed <= 1'b0;
            inject_double_armed <= 1'b0;
            single_armed_before <= 1'b0;
            double_armed_before <= 1'b0;
        end else begin
            inject_single_armed <= inject_single | (inject_single_armed & ~(row1_write & single_armed_before));
            inject_double_armed <= inject_double | (inject_double_armed & ~(row1_write & double_armed_before));
            single_armed_before <= inject_single_armed;
            double_armed_before <= inject_double_armed;
        end
    end

    // outcome of each accepted cell, registered
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= have | cell_bad;
        end
    end

    assign result_stored = row1_write;
    assign result_cell = row1_cell;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_vc <= 2'd0;
            ev_nofree <= 1'b0;
        end else begin
            drop_valid <= cell_bad | (have & ~|choice);
            drop_vc <= open_vc;
            ev_nofree <= have & ~|choice;
        end
    end

endmodule
