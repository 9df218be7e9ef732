// Register port front end in the clk_reg domain.
// An access (a one-cycle reg_req) is captured and held, then offered to the
// core by a request level once the core's done level is low. The core's done
// level, synchronized here, returns the access as a one-cycle reg_ack with the
// core's held read data and error. While the core is in reset every access is
// answered at once with reg_err and has no effect.
module quad_reg_front (
    input  wire        clk_reg,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [8:0]  reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg  [15:0] reg_rdata,
    output reg         request,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [8:0]  request_wdata,
    input  wire        done,
    input  wire        done_err,
    input  wire [15:0] done_rdata,
    input  wire        core_ready
);

    // Levels from the core
    wire done_sync;
    wire ready_sync;

    sync_2ff u_done_sync (
        .clk (clk_reg),
        .d   (done),
        .q   (done_sync)
    );

    sync_2ff u_ready_sync (
        .clk (clk_reg),
        .d   (core_ready),
        .q   (ready_sync)
    );

    // Access state
    // pending: captured, request not yet raised. An access is open from its
    // reg_req up to and including its reg_ack, and reg_req is ignored then.
    reg  pending;
    wire idle;
    wire refuse;
    wire answer;

    assign idle = ~pending & ~request & ~reg_ack;
    assign refuse = (pending | request) & ~ready_sync;
    assign answer = request & ready_sync & done_sync;

    always @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            pending <= 1'b0;
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
        end else begin
            pending <= (idle & reg_req) | (pending & ready_sync & done_sync);
            request <= (pending & ready_sync & ~done_sync) | (request & ready_sync & ~done_sync);
            reg_ack <= refuse | answer;
            reg_err <= refuse | (answer & done_err);
        end
    end

    // Captured access, held for the core
    always @(posedge clk_reg) begin
        if (idle & reg_req) begin
            request_write <= reg_write;
            request_address <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // Read data, zero outside the acknowledge
    // The load is qualified with the reset, because the acknowledge is reset while answer can
    // still see the request of an access that the reset cuts.
    always @(posedge clk_reg) begin
        reg_rdata <= (reg_rst_n & answer) ? done_rdata : 16'd0;
    end

endmodule
