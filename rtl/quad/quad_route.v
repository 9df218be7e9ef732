// Route table in two copies of four 256x32 SRAMs, copy A for ports 0 and 1 and copy B for ports 2 and 3.
// Each copy is time-shared by slot phase, the even port looking up in slot_first cycles and the odd port
// in the others, and its bank mux drives both ports of the pair. A register access waits for a cycle in
// which the port whose turn it is leaves the target SRAM idle, writes go to both copies and reads to copy A,
// and once one copy is written the other is always completed, even if the request is withdrawn.
module quad_route (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot_first,
    input  wire [3:0]  rt_req_valid,
    input  wire [39:0] rt_req_dest,
    output wire [5:0]  rsp_port_a,
    output wire        rsp_valid_a,
    output wire [5:0]  rsp_port_b,
    output wire        rsp_valid_b,
    input  wire        route_req,
    input  wire        route_write,
    input  wire [9:0]  route_address,
    input  wire [6:0]  route_wdata,
    output wire        route_busy,
    output wire        route_done,
    output wire [31:0] route_rdata
);

    reg        reset_n;

    // Register access state
    reg        need_a;
    reg        need_b;
    reg        read_wait;
    reg        finished;
    reg        abandoned;
    reg        done_pulse;
    reg        access_write;
    reg  [1:0] access_bank;
    reg  [7:0] access_row;
    reg  [6:0] access_data;
    reg  [6:0] read_entry;

    wire       start;
    wire       partial;
    wire       keep_going;
    wire       free_a;
    wire       free_b;
    wire       issue_a;
    wire       issue_b;
    wire       write_last;
    wire       finish;

    wire [31:0] access_word;
    wire [6:0]  read_entry_a;
    wire [6:0]  unused_read_entry_b;

    // Local reset, one cycle behind the reset pipeline
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign route_busy = need_a | need_b | read_wait | finished;
    assign start = route_req & ~route_busy;
    assign access_word = {25'd0, access_data};

    // A withdrawn request cancels the access unless one copy is already written.
    assign partial = access_write & (need_a ^ need_b);
    assign keep_going = route_req | partial;
    assign issue_a = need_a & keep_going & free_a;
    assign issue_b = need_b & keep_going & free_b;
    assign write_last = access_write & (need_a | need_b) & (~need_a | issue_a) & (~need_b | issue_b);
    assign finish = route_req & ~abandoned & (write_last | read_wait);

    always @(posedge clk) begin
        if (!reset_n) begin
            need_a <= 1'b0;
            need_b <= 1'b0;
            read_wait <= 1'b0;
            finished <= 1'b0;
            abandoned <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            if (start) begin
                need_a <= 1'b1;
                need_b <= route_write;
            end else begin
                need_a <= need_a & keep_going & ~issue_a;
                need_b <= need_b & keep_going & ~issue_b;
            end
            read_wait <= issue_a & ~access_write;
            finished <= finish | (finished & route_req);
            abandoned <= ~start & (abandoned | ~route_req);
            done_pulse <= finish;
        end
    end

    // The pulse is dropped if the request falls in the same cycle, so a withdrawn access is never answered.
    assign route_done = done_pulse & route_req;

    always @(posedge clk) begin
        if (start) begin
            access_write <= route_write;
            access_bank <= route_address[9:8];
            access_row <= route_address[7:0];
            access_data <= route_wdata;
        end
    end

    // Read data, bits 31 to 7 read as zero
    always @(posedge clk) begin
        if (read_wait) begin
            read_entry <= read_entry_a;
        end
    end

    assign route_rdata = {25'd0, read_entry};

    // Copy A, ports 0 and 1
    quad_route_copy u_copy_a (
        .clk           (clk),
        .slot_first    (slot_first),
        .even_valid    (rt_req_valid[0]),
        .even_dest     (rt_req_dest[9:0]),
        .odd_valid     (rt_req_valid[1]),
        .odd_dest      (rt_req_dest[19:10]),
        .access_bank   (access_bank),
        .access_row    (access_row),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_issue  (issue_a),
        .access_free   (free_a),
        .access_rdata  (read_entry_a),
        .rsp_port      (rsp_port_a),
        .rsp_valid     (rsp_valid_a)
    );

    // Copy B, ports 2 and 3
    quad_route_copy u_copy_b (
        .clk           (clk),
        .slot_first    (slot_first),
        .even_valid    (rt_req_valid[2]),
        .even_dest     (rt_req_dest[29:20]),
        .odd_valid     (rt_req_valid[3]),
        .odd_dest      (rt_req_dest[39:30]),
        .access_bank   (access_bank),
        .access_row    (access_row),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_issue  (issue_b),
        .access_free   (free_b),
        .access_rdata  (unused_read_entry_b),
        .rsp_port      (rsp_port_b),
        .rsp_valid     (rsp_valid_b)
    );

endmodule
