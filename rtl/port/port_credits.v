// Upstream credits of one port, per VC.
// For each VC we count the credits outstanding and the credits in use (cells
// held plus credits outstanding), and keep the room left under the port's cap
// of 383 cells. A VC gets a pulse while its use is below its limit and the room
// exceeds the pulses already given to lower VCs in the same cycle, so the cap
// holds whatever the limits add up to.
module port_credits (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [35:0] limit,
    input  wire        arrive_valid,
    input  wire [1:0]  arrive_vc,
    output wire        arrive_ok,
    input  wire [2:0]  free_valid,
    input  wire [5:0]  free_vc,
    output reg  [3:0]  rx_credit
);

    localparam [8:0] CAP = 9'd383;

    // Limit register at the partition edge
    reg [35:0] limit_held;

    always @(posedge clk) begin
        limit_held <= limit;
    end

    // Counters
    reg [8:0] outstanding [0:3];
    reg [8:0] in_use [0:3];
    reg [8:0] room;

    assign arrive_ok = (outstanding[arrive_vc] != 9'd0);

    // Frees per VC
    reg [1:0] free_count [0:3];
    reg [1:0] free_total;
    integer v;
    integer i;
    integer w;

    always @(*) begin
        for (v = 0; v < 4; v = v + 1) begin
            free_count[v] = 2'd0;
        end
        free_total = 2'd0;
        for (i = 0; i < 3; i = i + 1) begin
            if (free_valid[i]) begin
                free_count[free_vc[2*i +: 2]] = free_count[free_vc[2*i +: 2]] + 2'd1;
                free_total = free_total + 2'd1;
            end
        end
    end

    // Pulses in VC order under the cap
    reg [3:0] pulse;
    reg [2:0] pulse_total;

    always @(*) begin
        pulse_total = 3'd0;
        for (w = 0; w < 4; w = w + 1) begin
            pulse[w] = (in_use[w] < limit_held[9*w +: 9]) && (room > {6'd0, pulse_total});
            pulse_total = pulse_total + {2'd0, pulse[w]};
        end
    end

    // Arrival on a VC with a credit
    wire [3:0] arrive;

    genvar vc;
    generate
        for (vc = 0; vc < 4; vc = vc + 1) begin : g_vc
            assign arrive[vc] = arrive_valid && arrive_ok && (arrive_vc == vc);

            always @(posedge clk) begin
                if (!rst_n) begin
                    outstanding[vc] <= 9'd0;
                    in_use[vc] <= 9'd0;
                end else begin
                    outstanding[vc] <= outstanding[vc] + {8'd0, pulse[vc]} - {8'd0, arrive[vc]};
                    in_use[vc] <= in_use[vc] + {8'd0, pulse[vc]} - {7'd0, free_count[vc]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            room <= CAP;
            rx_credit <= 4'd0;
        end else begin
            room <= room - {6'd0, pulse_total} + {7'd0, free_total};
            rx_credit <= pulse;
        end
    end

endmodule
