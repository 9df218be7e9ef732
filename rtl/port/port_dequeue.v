// Grant to read conversion for one port.
// The grant pins are registered, and in that register's cycle the grant picks the oldest request
// of its channel, which names one queue. Each channel's head of that queue is registered one cycle
// ahead, so the read address is an 8:1 selection by the grant alone. The same request selects the
// queue whose count drops at the end of the grant's cycle and whose head is written one cycle later.
module port_dequeue #(
    parameter DESTS = 64
) (
    input  wire                clk_core,
    input  wire                rst_n,
    input  wire                al_grant_valid,
    input  wire [2:0]          al_grant_chan,
    input  wire [DESTS*4-1:0]  request_select,
    input  wire [DESTS*4-1:0]  request_next,
    input  wire [7:0]          request_valid,
    input  wire [15:0]         request_vc,
    input  wire [23:0]         request_port,
    input  wire [DESTS*36-1:0] queue_head,
    input  wire                head_write_valid,
    input  wire [8:0]          head_write_cell,
    output wire [7:0]          grant_channel,
    output wire [DESTS*4-1:0]  dequeue_select,
    output wire [DESTS*4-1:0]  head_write_select,
    output wire                dequeue_valid,
    output wire                read_start,
    output wire [8:0]          read_cell,
    output wire [1:0]          read_vc,
    output wire [5:0]          read_port,
    output wire                desc_read_enable,
    output wire [8:0]          desc_read_cell
);

    localparam PER_CHANNEL = DESTS / 2;

    reg [7:0] grant_now;
    reg [7:0] granted_last;

    // The grant register holds the channel one-hot, so the queue selects are a single gate from it.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            grant_now <= 8'd0;
        end else begin
            grant_now <= al_grant_valid ? (8'd1 << al_grant_chan) : 8'd0;
        end
    end

    // The request record only moves at the end of a slot, so it still names the granted queue
    // in the cycle after the grant, when the head is written.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            granted_last <= 8'd0;
        end else begin
            granted_last <= grant_now & request_valid;
        end
    end

    // head of the next oldest request, per channel
    reg [71:0] channel_head;

    genvar c;
    genvar j;
    genvar b;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_channel
            wire [PER_CHANNEL-1:0]   requested = request_select[PER_CHANNEL*c +: PER_CHANNEL];
            wire [PER_CHANNEL-1:0]   upcoming = request_next[PER_CHANNEL*c +: PER_CHANNEL];
            wire [9*PER_CHANNEL-1:0] heads = queue_head[9*PER_CHANNEL*c +: 9*PER_CHANNEL];
            wire [8:0]               upcoming_head;

            for (b = 0; b < 9; b = b + 1) begin : gen_bit
                wire [PER_CHANNEL-1:0] head_bit;

                for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                    assign head_bit[j] = heads[9*j+b];
                end

                assign upcoming_head[b] = |(upcoming & head_bit);
            end

            // A head written at this edge for the same queue, granted in the previous slot, is taken directly.
            wire same_queue = |(requested & upcoming);
            wire head_moves = head_write_valid & granted_last[c] & same_queue;

            always @(posedge clk_core) begin
                channel_head[9*c +: 9] <= head_moves ? head_write_cell : upcoming_head;
            end

            assign dequeue_select[PER_CHANNEL*c +: PER_CHANNEL] = grant_now[c] ? requested : {PER_CHANNEL{1'b0}};
            assign head_write_select[PER_CHANNEL*c +: PER_CHANNEL] = granted_last[c] ? requested : {PER_CHANNEL{1'b0}};
        end
    endgenerate

    // read outputs, selected by the grant alone
    wire [71:0] head_by_bit;
    wire [15:0] vc_by_bit;
    wire [23:0] port_by_bit;

    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_transpose
            for (b = 0; b < 9; b = b + 1) begin : gen_head
                assign head_by_bit[8*b+c] = channel_head[9*c+b];
            end

            for (b = 0; b < 2; b = b + 1) begin : gen_vc
                assign vc_by_bit[8*b+c] = request_vc[2*c+b];
            end

            for (b = 0; b < 3; b = b + 1) begin : gen_port
                assign port_by_bit[8*b+c] = request_port[3*c+b];
            end
        end

        for (b = 0; b < 9; b = b + 1) begin : gen_read_cell
            assign read_cell[b] = |(grant_now & head_by_bit[8*b +: 8]);
        end

        for (b = 0; b < 2; b = b + 1) begin : gen_read_vc
            assign read_vc[b] = |(grant_now & vc_by_bit[8*b +: 8]);
        end

        for (b = 0; b < 3; b = b + 1) begin : gen_read_port
            assign read_port[b] = |(grant_now & port_by_bit[8*b +: 8]);
        end
    endgenerate

    assign read_port[3] = |(grant_now & 8'haa);
    assign read_port[4] = |(grant_now & 8'hcc);
    assign read_port[5] = |(grant_now & 8'hf0);
    assign read_start = |(grant_now & request_valid);
    assign dequeue_valid = read_start;
    assign desc_read_enable = read_start;
    assign desc_read_cell = read_cell;
    assign grant_channel = grant_now;

endmodule
