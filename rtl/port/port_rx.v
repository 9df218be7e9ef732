// West input register and cell framing.
// Every beat is registered at the west pins. A cell opens on a beat with sop
// and closes good only if the next cycle carries a valid non-sop beat on the
// same VC. The cell's credit is checked as its first beat sits in the
// register, and any framing error or credit violation becomes an event pulse.
module port_rx (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rx_valid,
    input  wire         rx_sop,
    input  wire [1:0]   rx_vc,
    input  wire [319:0] rx_data,

    input  wire         credit_ok,

    output reg          beat_valid,
    output reg          beat_sop,
    output reg  [1:0]   beat_vc,
    output reg  [319:0] beat_data,

    output wire         cell_start,
    output wire         cell_accept,
    output wire [9:0]   cell_dest,
    output wire [6:0]   cell_length,
    output wire         cell_good,
    output wire         cell_bad,

    output reg          ev_credit,
    output reg          ev_frame
);

    reg       open;
    reg       open_accepted;
    reg [1:0] open_vc;

    wire close_good;
    wire stray;

    // input register
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sop <= 1'b0;
            beat_vc <= 2'd0;
        end else begin
            beat_valid <= rx_valid;
            beat_sop <= rx_sop;
            beat_vc <= rx_vc;
        end
    end

    always @(posedge clk) begin
        beat_data <= rx_data;
    end

    // header fields
    assign cell_start = beat_valid & beat_sop;
    assign cell_accept = cell_start & credit_ok;
    assign cell_dest = beat_data[9:0];
    assign cell_length = beat_data[16:10];

    // framing
    assign close_good = open & beat_valid & ~beat_sop & (beat_vc == open_vc);
    assign stray = ~open & beat_valid & ~beat_sop;
    assign cell_good = close_good & open_accepted;
    assign cell_bad = open & open_accepted & ~close_good;

    always @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_accepted <= 1'b0;
            open_vc <= 2'd0;
        end else begin
            open <= cell_start;
            open_accepted <= cell_accept;
            open_vc <= beat_vc;
        end
    end

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_credit <= 1'b0;
            ev_frame <= 1'b0;
        end else begin
            ev_credit <= cell_start & ~credit_ok;
            ev_frame <= (open & open_accepted & ~close_good) | stray;
        end
    end

endmodule
