// One route table copy: four 256x32 SRAMs shared by an even and an odd port, with register accesses in idle SRAM cycles
module quad_route_copy (
    input  wire        clk,
    input  wire        slot_first,
    input  wire        even_valid,
    input  wire [9:0]  even_dest,
    input  wire        odd_valid,
    input  wire [9:0]  odd_dest,
    input  wire [1:0]  access_bank,
    input  wire [7:0]  access_row,
    input  wire        access_write,
    input  wire [31:0] access_word,
    input  wire        access_issue,
    output wire        access_free,
    output wire [6:0]  access_rdata,
    output wire [5:0]  rsp_port,
    output wire        rsp_valid
);

    wire        turn_valid;
    wire [9:0]  turn_dest;
    wire [3:0]  lookup;
    wire [3:0]  access;
    wire [127:0] read_word;
    wire [6:0]  lookup_entry;
    reg  [1:0]  lookup_bank;

    // Port whose turn it is
    assign turn_valid = slot_first ? even_valid : odd_valid;
    assign turn_dest = slot_first ? even_dest : odd_dest;

    // A lookup always gets its SRAM, and an access waits for a cycle that leaves it idle.
    assign access_free = ~(turn_valid & (turn_dest[9:8] == access_bank));

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            assign lookup[k] = turn_valid & (turn_dest[9:8] == k);
            assign access[k] = access_issue & (access_bank == k);

            mem_256x32 u_ram (
                .clk        (clk),
                .enable     (lookup[k] | access[k]),
                .write      (access[k] & access_write),
                .address    (lookup[k] ? turn_dest[7:0] : access_row),
                .write_data (access_word),
                .read_data  (read_word[32*k+31:32*k])
            );
        end
    endgenerate

    // Bank mux to both ports of the pair
    always @(posedge clk) begin
        lookup_bank <= turn_dest[9:8];
    end

    assign lookup_entry = read_word[32*lookup_bank+:7];
    assign rsp_port = lookup_entry[5:0];
    assign rsp_valid = lookup_entry[6];

    // Register read data, the access address is held through the access
    assign access_rdata = read_word[32*access_bank+:7];

endmodule
