// Configuration registers, error counters and the core side of the register port.
// The core takes an access on the rising edge of the synchronized request level,
// copies its address and data, and performs it: a register in the next cycle, a
// route entry through the route unit once it is free. It then raises done with
// the read data held until the request level falls. A request that falls before
// done (a register port reset) cancels a route access that is still waiting.
module quad_regs (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         clk_reg,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    // Registers are at most 16 bits wide and take their low bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         reg_ack,
    output wire         reg_err,
    output wire [31:0]  reg_rdata,
    output reg          route_req,
    output wire         route_write,
    output wire [9:0]   route_address,
    output wire [31:0]  route_wdata,
    input  wire         route_busy,
    input  wire         route_done,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  route_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [143:0] up_limit,
    output reg  [35:0]  threshold,
    output reg  [23:0]  east_limit,
    output reg  [3:0]   east_closed,
    output reg  [3:0]   inject_single,
    output reg  [3:0]   inject_double,
    input  wire [27:0]  port_event,
    input  wire [7:0]   east_error
);

    // Front end and crossing
    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [8:0]  request_wdata;
    reg         done;
    reg         result_err;
    reg  [15:0] result_rdata;
    reg         core_ready;
    wire [15:0] front_rdata;

    quad_reg_front u_front (
        .clk_reg         (clk_reg),
        .reg_rst_n       (reg_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata[8:0]),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (front_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .done            (done),
        .done_err        (result_err),
        .done_rdata      (result_rdata),
        .core_ready      (core_ready)
    );

    assign reg_rdata = {16'd0, front_rdata};

    wire request_sync;

    sync_2ff u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_sync)
    );

    // Access state
    // seen starts high, so a request level left high across a core reset is
    // never taken and the front end refuses it instead.
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] EXECUTE = 2'd1;
    localparam [1:0] ROUTE = 2'd2;
    localparam [1:0] DONE = 2'd3;

    reg  [1:0] state;
    reg        seen;
    wire       take;

    assign take = (state == IDLE) & request_sync & ~seen;

    // Copy of the access
    reg        access_write;
    reg [15:0] access_address;
    reg [8:0]  access_wdata;

    always @(posedge clk_core) begin
        if (take) begin
            access_write <= request_write;
            access_address <= request_address;
            access_wdata <= request_wdata;
        end
    end

    assign route_write = access_write;
    assign route_address = access_address[9:0];
    assign route_wdata = {25'd0, access_wdata[6:0]};

    // Address decode
    wire is_route;
    wire is_up_limit;
    wire is_east_limit;
    wire is_threshold;
    wire is_inject;
    wire is_status;
    wire is_port_error;
    wire is_east_error;
    wire mapped;

    assign is_route = (access_address[15:10] == 6'h00);
    assign is_up_limit = (access_address[15:4] == 12'h040);
    assign is_east_limit = (access_address[15:2] == 14'h0104);
    assign is_threshold = (access_address[15:2] == 14'h0105);
    assign is_inject = (access_address == 16'h0418);
    assign is_status = (access_address == 16'h0419);
    assign is_port_error = (access_address[15:5] == 11'h021) & (access_address[2:0] != 3'd7);
    assign is_east_error = (access_address == 16'h0440);
    assign mapped = is_up_limit | is_east_limit | is_threshold | is_inject | is_status | is_port_error | is_east_error;

    wire register_write;
    assign register_write = (state == EXECUTE) & access_write & ~is_route;

    // Error counters
    reg  [27:0] port_event_held;
    reg  [7:0]  east_error_held;
    reg  [15:0] port_count [0:27];
    reg  [15:0] east_count;
    wire [4:0]  port_count_index;

    assign port_count_index = {2'd0, access_address[2:0]} + 5'd7 * {3'd0, access_address[4:3]};

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            port_event_held <= 28'd0;
            east_error_held <= 8'd0;
        end else begin
            port_event_held <= port_event;
            east_error_held <= east_error;
        end
    end

    genvar counter;
    generate
        for (counter = 0; counter < 28; counter = counter + 1) begin : g_port_count
            wire clear;
            assign clear = register_write & is_port_error & (port_count_index == counter);

            always @(posedge clk_core) begin
                if (!core_rst_n) begin
                    port_count[counter] <= 16'd0;
                end else if (clear) begin
                    port_count[counter] <= 16'd0;
                end else if (port_event_held[counter] && (port_count[counter] != 16'hFFFF)) begin
                    port_count[counter] <= port_count[counter] + 16'd1;
                end
            end
        end
    endgenerate

    // Up to eight east errors a cycle
    reg [3:0] east_error_total;
    integer channel;

    always @(*) begin
        east_error_total = 4'd0;
        for (channel = 0; channel < 8; channel = channel + 1) begin
            east_error_total = east_error_total + {3'd0, east_error_held[channel]};
        end
    end

    wire [16:0] east_sum;
    assign east_sum = {1'b0, east_count} + {13'd0, east_error_total};

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            east_count <= 16'd0;
        end else if (register_write & is_east_error) begin
            east_count <= 16'd0;
        end else begin
            east_count <= east_sum[16] ? 16'hFFFF : east_sum[15:0];
        end
    end

    // Configuration registers
    // Every field is written through a constant slice under an address compare.
    // Yosys turns a write at a variable offset into a shift of the data past
    // its width, and a simulation of its netlist fills those bits at random.
    integer field;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            up_limit <= 144'd0;
            east_limit <= 24'd0;
            threshold <= {4{9'h1FF}};
        end else begin
            for (field = 0; field < 16; field = field + 1) begin
                if (register_write & is_up_limit & (access_address[3:0] == field[3:0])) begin
                    up_limit[9*field +: 9] <= access_wdata[8:0];
                end
            end
            for (field = 0; field < 4; field = field + 1) begin
                if (register_write & is_east_limit & (access_address[1:0] == field[1:0])) begin
                    east_limit[6*field +: 6] <= access_wdata[5:0];
                end
                if (register_write & is_threshold & (access_address[1:0] == field[1:0])) begin
                    threshold[9*field +: 9] <= access_wdata[8:0];
                end
            end
        end
    end

    // VCs whose east limit is 0
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            east_closed <= 4'hF;
        end else begin
            for (field = 0; field < 4; field = field + 1) begin
                east_closed[field] <= (east_limit[6*field +: 6] == 6'd0);
            end
        end
    end

    // Error injection pulses
    wire [3:0] inject_port;
    assign inject_port = 4'd1 << access_wdata[1:0];

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            inject_single <= 4'd0;
            inject_double <= 4'd0;
        end else begin
            inject_single <= (register_write & is_inject & access_wdata[2]) ? inject_port : 4'd0;
            inject_double <= (register_write & is_inject & access_wdata[3]) ? inject_port : 4'd0;
        end
    end

    // Read data
    reg [15:0] read_data;

    always @(*) begin
        read_data = 16'd0;
        if (is_up_limit) begin
            read_data[8:0] = up_limit[9*access_address[3:0] +: 9];
        end
        if (is_east_limit) begin
            read_data[5:0] = east_limit[6*access_address[1:0] +: 6];
        end
        if (is_threshold) begin
            read_data[8:0] = threshold[9*access_address[1:0] +: 9];
        end
        if (is_status) begin
            read_data[0] = 1'b1;
        end
        if (is_port_error) begin
            read_data[15:0] = port_count[port_count_index];
        end
        if (is_east_error) begin
            read_data[15:0] = east_count;
        end
    end

    // Access sequence
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            state <= IDLE;
            seen <= 1'b1;
            done <= 1'b0;
            route_req <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            seen <= request_sync;
            core_ready <= 1'b1;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (is_route) begin
                        state <= ROUTE;
                    end else begin
                        state <= DONE;
                        done <= 1'b1;
                    end
                end
                ROUTE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        route_req <= 1'b0;
                    end else if (route_req && route_done) begin
                        state <= DONE;
                        route_req <= 1'b0;
                        done <= 1'b1;
                    end else if (!route_req && !route_busy) begin
                        route_req <= 1'b1;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        done <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Result, held while done is high
    always @(posedge clk_core) begin
        if (state == EXECUTE) begin
            result_err <= ~is_route & ~mapped;
            result_rdata <= access_write ? 16'd0 : read_data;
        end else if ((state == ROUTE) && route_req && route_done) begin
            result_err <= 1'b0;
            result_rdata <= access_write ? 16'd0 : {9'd0, route_rdata[6:0]};
        end
    end

endmodule
