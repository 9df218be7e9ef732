// Reset synchronizers, the reset pipelines to the partitions and the slot phase.
// Each reset pin passes a two-flop synchronizer in its own clock domain. The
// core reset then runs through two more flops per partition and for the quad's
// own logic, so every copy leaves reset in the same cycle and each pipeline can
// be placed next to its load. The slot phase, the slot count of the fair
// windows and each port's first channel in them start from the quad's copy.
module quad_resets (
    input  wire       clk_core,
    input  wire       clk_reg,
    input  wire       rst_core_n,
    input  wire       rst_reg_n,
    output reg        core_rst_n,
    output reg  [3:0] port_rst_n,
    output wire       reg_rst_n,
    output reg        slot_first,
    output reg        fair_ahead,
    output reg [11:0] first_ahead
);

    // Synchronizers
    wire core_sync_n;

    sync_2ff u_core_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (core_sync_n)
    );

    sync_2ff u_reg_sync (
        .clk (clk_reg),
        .d   (rst_reg_n),
        .q   (reg_rst_n)
    );

    // Core reset pipelines
    reg       core_stage_n;
    reg [3:0] port_stage_n;

    always @(posedge clk_core) begin
        core_stage_n <= core_sync_n;
        core_rst_n <= core_stage_n;
        port_stage_n <= {4{core_sync_n}};
        port_rst_n <= port_stage_n;
    end

    // Slot phase and fair windows
    // The count names the current quad slot, and slots 0 to 3 of every sixteen
    // form a fair window. fair_ahead looks two slots ahead, because the partition
    // registers it and requests one slot before the allocator serves them, so it
    // is high while the count is 14, 15, 0 or 1.
    reg [3:0] slot_count;
    wire [3:0] next_count;
    wire fair_next;

    assign next_count = slot_first ? slot_count : slot_count + 4'd1;
    assign fair_next = (next_count[3:1] == 3'b111) | (next_count[3:1] == 3'b000);

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            slot_first <= 1'b1;
            slot_count <= 4'd0;
            fair_ahead <= 1'b0;
        end else begin
            slot_first <= ~slot_first;
            slot_count <= next_count;
            fair_ahead <= fair_next;
        end
    end

    // First channel of each port in the window that fair_ahead names
    // Port p and channel (p + m) mod 8 rank each other first in window m, which the
    // allocator counts from the same reset. Each port's channel steps on as the window ends.
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            first_ahead <= {3'd3, 3'd2, 3'd1, 3'd0};
        end else if (fair_ahead && !fair_next) begin
            first_ahead <= {first_ahead[11:9] + 3'd1, first_ahead[8:6] + 3'd1, first_ahead[5:3] + 3'd1, first_ahead[2:0] + 3'd1};
        end
    end

endmodule
