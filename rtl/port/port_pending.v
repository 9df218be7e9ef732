// Cells between arrival and the queue table.
// Each accepted cell takes an entry in a four-deep in-order FIFO and sends one
// route request in this port's turn of the route table. A cell still waiting
// for its turn when the next first beat is accepted is a partial cell, so the
// new cell takes over its entry and its request. The writer's outcome
// and the CRC result fill the entry, and the route result, which returns in
// order, completes the head entry. A good cell is registered as the link, and
// a stored cell with a CRC error or an invalid route as a drop that frees it
// and returns its credit.
module port_pending (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cell_accept,
    input  wire [1:0]  cell_vc,
    input  wire [6:0]  cell_length,
    input  wire [9:0]  cell_dest,
    input  wire        cell_good,

    input  wire        crc_valid,
    input  wire        crc_good,

    input  wire        result_valid,
    input  wire        result_stored,
    input  wire [8:0]  result_cell,

    output reg         rt_req_valid,
    output reg  [9:0]  rt_req_dest,
    input  wire        rt_turn,
    input  wire [5:0]  rt_rsp_port,
    input  wire        rt_rsp_valid,

    output reg         link_valid,
    output reg  [8:0]  link_cell,
    output reg  [5:0]  link_dest,
    output reg  [1:0]  link_vc,
    output reg  [6:0]  link_len,

    output reg         drop_valid,
    output wire [8:0]  drop_cell,
    output wire [1:0]  drop_vc,
    output reg         ev_crc,
    output reg         ev_route
);

    reg  [7:0]  entry_vc;
    reg  [27:0] entry_length;
    reg  [3:0]  entry_stored;
    reg  [35:0] entry_cell;
    reg  [3:0]  entry_crc;

    reg  [1:0]  accept_pointer;
    wire [1:0]  accept_entry;
    reg  [1:0]  result_pointer;
    reg  [1:0]  crc_entry;
    reg  [1:0]  head_pointer;

    reg         crc_expect;
    reg         waiting;
    wire        replace;
    reg         replaced;
    wire        result_take;
    reg         response_due;
    reg         route_held;
    reg         route_held_ok;
    reg  [5:0]  route_held_port;

    wire        head_result;
    wire        head_ready;
    wire        head_stored;
    wire [8:0]  head_cell;
    wire        resolve;
    wire        resolve_ok;
    wire        head_crc;
    wire        complete;

    // partial cell replaced before its turn
    // The writer still reports the partial cell as not stored, one cycle after
    // the replacement, and that report is skipped.
    assign replace = waiting & cell_accept;
    assign accept_entry = waiting ? accept_pointer - 2'd1 : accept_pointer;
    assign result_take = result_valid & ~replaced;

    always @(posedge clk) begin
        if (!rst_n) begin
            replaced <= 1'b0;
        end else begin
            replaced <= replace;
        end
    end

    // entry fields, each written in cell order
    // Every entry is written through constant slices under a pointer compare.
    // Yosys turns a write at a variable offset into a shift of the data past
    // its width, and a simulation of its netlist fills those bits at random.
    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (cell_accept && (accept_entry == entry[1:0])) begin
                entry_vc[2*entry +: 2] <= cell_vc;
                entry_length[7*entry +: 7] <= cell_length;
            end
            if (result_take && (result_pointer == entry[1:0])) begin
                entry_stored[entry] <= result_stored;
                entry_cell[9*entry +: 9] <= result_cell;
            end
            if (crc_expect && (crc_entry == entry[1:0])) begin
                entry_crc[entry] <= crc_valid & crc_good;
            end
        end
    end

    // the CRC result follows a good second beat by one cycle
    always @(posedge clk) begin
        if (cell_good) begin
            crc_entry <= accept_pointer - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_pointer <= 2'd0;
            result_pointer <= 2'd0;
            head_pointer <= 2'd0;
            crc_expect <= 1'b0;
        end else begin
            if (cell_accept & ~replace) begin
                accept_pointer <= accept_pointer + 2'd1;
            end
            if (result_take) begin
                result_pointer <= result_pointer + 2'd1;
            end
            if (resolve) begin
                head_pointer <= head_pointer + 2'd1;
            end
            crc_expect <= cell_good;
        end
    end

    // route request in this port's turn
    always @(posedge clk) begin
        if (!rst_n) begin
            rt_req_valid <= 1'b0;
            rt_req_dest <= 10'd0;
            waiting <= 1'b0;
            response_due <= 1'b0;
        end else begin
            rt_req_valid <= (cell_accept | waiting) & ~rt_turn;
            waiting <= (cell_accept | waiting) & rt_turn;
            response_due <= rt_req_valid;
            if (cell_accept) begin
                rt_req_dest <= cell_dest;
            end
        end
    end

    // head entry completes with the route result
    // The writer reports a cell in the cycle after its bank choice. When that
    // is later than the route result, the result is held for one cycle and the
    // link follows a cycle later, which still lands in time for the same
    // request slot.
    assign head_result = result_take & (result_pointer == head_pointer);
    assign head_ready = (result_pointer != head_pointer) | head_result;
    assign head_stored = head_result ? result_stored : entry_stored[head_pointer];
    assign head_cell = head_result ? result_cell : entry_cell[9*head_pointer +: 9];
    assign resolve = (response_due & head_ready) | route_held;
    assign resolve_ok = route_held ? route_held_ok : rt_rsp_valid;
    assign head_crc = (crc_expect & (crc_entry == head_pointer)) ? (crc_valid & crc_good) : entry_crc[head_pointer];
    assign complete = resolve & head_stored;

    always @(posedge clk) begin
        if (!rst_n) begin
            route_held <= 1'b0;
        end else begin
            route_held <= response_due & ~head_ready;
        end
    end

    always @(posedge clk) begin
        route_held_ok <= rt_rsp_valid;
        route_held_port <= rt_rsp_port;
    end

    // link and drop registers
    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            drop_valid <= 1'b0;
            ev_crc <= 1'b0;
            ev_route <= 1'b0;
        end else begin
            link_valid <= complete & head_crc & resolve_ok;
            drop_valid <= complete & ~(head_crc & resolve_ok);
            ev_crc <= complete & ~head_crc;
            ev_route <= complete & head_crc & ~resolve_ok;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            link_cell <= 9'd0;
            link_dest <= 6'd0;
            link_vc <= 2'd0;
            link_len <= 7'd0;
        end else if (resolve) begin
            link_cell <= head_cell;
            link_dest <= route_held ? route_held_port : rt_rsp_port;
            link_vc <= entry_vc[2*head_pointer +: 2];
            link_len <= entry_length[7*head_pointer +: 7];
        end
    end

    assign drop_cell = link_cell;
    assign drop_vc = link_vc;

endmodule
