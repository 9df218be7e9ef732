// Cell buffer of four banks.
// A bank holds 128 cells as 256 rows of three 128-bit SRAMs, row {slot, row
// bit}, and the cells' descriptors in one register file. A read starts with
// row 0 in the first cycle of a slot and takes row 1 in the second, and the
// writer never uses the bank being read. Read data and descriptor read data
// pass a bank mux whose select is registered with the read. The ECC syndrome
// of the read data is computed before the read data register, in parts that
// each stay within one slice.
module port_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         read_start,
    input  wire [8:0]   read_cell,
    output reg          read_row1_valid,
    output reg  [8:0]   read_row1_cell,
    output reg  [319:0] read_data,
    output wire [119:0] read_syndrome,

    input  wire [3:0]   write_enable,
    input  wire [31:0]  write_address,
    input  wire [359:0] write_data,

    input  wire         desc_write_enable,
    input  wire [8:0]   desc_write_cell,
    input  wire [63:0]  desc_write_data,
    input  wire [63:0]  desc_write_mask,
    input  wire         desc_read_enable,
    input  wire [8:0]   desc_read_cell,
    output wire [63:0]  desc_read_data
);

    wire [1535:0] bank_data;
    wire [255:0]  bank_desc;

    localparam GROUPS = 6;

    reg                  out_valid;
    reg  [4*GROUPS-1:0]  out_select;
    reg  [1:0]           desc_bank;
    wire [1:0]           next_bank;
    wire [359:0]         selected;
    wire                 read_clock;

    genvar k;
    genvar word;
    genvar slice;
    genvar i;

    // row 1 of a read
    always @(posedge clk) begin
        if (!rst_n) begin
            read_row1_valid <= 1'b0;
            read_row1_cell <= 9'd0;
        end else begin
            read_row1_valid <= read_start;
            if (read_start) begin
                read_row1_cell <= read_cell;
            end
        end
    end

    // banks
    generate
        for (k = 0; k < 4; k = k + 1) begin : bank
            wire       read_row0;
            wire       read_row1;
            wire       enable;
            wire [7:0] address;

            assign read_row0 = read_start & (read_cell[8:7] == k);
            assign read_row1 = read_row1_valid & (read_row1_cell[8:7] == k);
            assign enable = read_row0 | read_row1 | write_enable[k];
            assign address = read_row0 ? {read_cell[6:0], 1'b0} : read_row1 ? {read_row1_cell[6:0], 1'b1} : write_address[8*k +: 8];

            mem_256x128 u_slice0 (
                .clk        (clk),
                .enable     (enable),
                .write      (write_enable[k]),
                .address    (address),
                .write_data (write_data[127:0]),
                .read_data  (bank_data[384*k +: 128])
            );

            mem_256x128 u_slice1 (
                .clk        (clk),
                .enable     (enable),
                .write      (write_enable[k]),
                .address    (address),
                .write_data (write_data[255:128]),
                .read_data  (bank_data[384*k + 128 +: 128])
            );

            mem_256x128 u_slice2 (
                .clk        (clk),
                .enable     (enable),
                .write      (write_enable[k]),
                .address    (address),
                .write_data ({24'd0, write_data[359:256]}),
                .read_data  (bank_data[384*k + 256 +: 128])
            );

            mem_128x64 u_desc (
                .clk           (clk),
                .read_enable   (desc_read_enable & (desc_read_cell[8:7] == k)),
                .read_address  (desc_read_cell[6:0]),
                .read_data     (bank_desc[64*k +: 64]),
                .write_enable  (desc_write_enable & (desc_write_cell[8:7] == k)),
                .write_address (desc_write_cell[6:0]),
                .write_data    (desc_write_data),
                .write_mask    (desc_write_mask)
            );
        end
    endgenerate

    // Bank select, one-hot, with one copy for each 64 bits of the row. A single
    // select register drives 360 mux bits along the whole SRAM row, and repair
    // strings that net as a chain of buffers.
    assign next_bank = read_start ? read_cell[8:7] : read_row1_cell[8:7];

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_select <= {GROUPS{4'd1}};
        end else begin
            out_valid <= read_start | read_row1_valid;
            out_select <= {GROUPS{4'd1 << next_bank}};
        end
    end

    // bank mux
    generate
        for (k = 0; k < 360; k = k + 1) begin : bit_select
            wire [3:0] bank_bit = {bank_data[1152 + k], bank_data[768 + k], bank_data[384 + k], bank_data[k]};

            assign selected[k] = |(out_select[4*(k/64) +: 4] & bank_bit);
        end
    endgenerate

    // read data register
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .clk_gated   (read_clock)
    );

    // Only the data bits are held, since the check bits are used up in the syndrome.
    generate
        for (word = 0; word < 5; word = word + 1) begin : data_word
            always @(posedge read_clock) begin
                read_data[64 * word +: 64] <= selected[72 * word +: 64];
            end
        end
    endgenerate

    // Syndrome parts, 8 bits for each word and slice. A part covers the bits of
    // the word that the slice holds, with the others taken as zero, so the parts
    // of a word XOR to its syndrome. Words 1 and 3 span two slices.
    generate
        for (word = 0; word < 5; word = word + 1) begin : syndrome_word
            for (slice = 0; slice < 3; slice = slice + 1) begin : syndrome_slice
                localparam FIRST = (72 * word > 128 * slice) ? 72 * word : 128 * slice;
                localparam LAST = (72 * word + 71 < 128 * slice + 127) ? 72 * word + 71 : 128 * slice + 127;

                if (FIRST <= LAST) begin : part
                    wire [71:0] code;
                    wire [71:0] check;
                    reg  [7:0]  syndrome;

                    for (i = 0; i < 72; i = i + 1) begin : code_bit
                        if (72 * word + i >= FIRST && 72 * word + i <= LAST) begin : held
                            assign code[i] = selected[72 * word + i];
                        end else begin : other
                            assign code[i] = 1'b0;
                        end
                    end

                    ecc_enc u_check (
                        .data (code[63:0]),
                        .code (check)
                    );

                    always @(posedge read_clock) begin
                        syndrome <= check[71:64] ^ code[71:64];
                    end

                    assign read_syndrome[8 * (3 * word + slice) +: 8] = syndrome;
                end else begin : none
                    assign read_syndrome[8 * (3 * word + slice) +: 8] = 8'd0;
                end
            end
        end
    endgenerate

    // descriptor read data
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_bank <= 2'd0;
        end else if (desc_read_enable) begin
            desc_bank <= desc_read_cell[8:7];
        end
    end

    assign desc_read_data = bank_desc[64*desc_bank +: 64];

endmodule
