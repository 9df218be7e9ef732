// Grant to read conversion for one port.
// The grant pins are registered, and in that register's cycle the grant is matched to the oldest
// request of its channel, which names one queue. The head of that queue becomes the read address
// of the data and descriptor reads, and the same queue select drives the count decrement at the end
// of that cycle and the head write at the end of the next one.
module port_dequeue #(
    parameter DESTS = 64
) (
    input  wire                clk_core,
    input  wire                rst_n,
    input  wire                al_grant_valid,
    input  wire [2:0]          al_grant_chan,
    input  wire [DESTS*4-1:0]  request_select,
    input  wire [7:0]          request_valid,
    input  wire [15:0]         request_vc,
    input  wire [23:0]         request_port,
    input  wire [DESTS*36-1:0] queue_head,
    output wire                grant_valid,
    output wire [7:0]          grant_channel,
    output wire [DESTS*4-1:0]  queue_select,
    output wire                dequeue_valid,
    output wire                read_start,
    output wire [8:0]          read_cell,
    output wire [1:0]          read_vc,
    output wire [5:0]          read_port,
    output wire                desc_read_enable,
    output wire [8:0]          desc_read_cell
);

    localparam PER_CHANNEL = DESTS / 2;

    reg       grant_valid_reg;
    reg [2:0] grant_chan_reg;
    reg [7:0] granted_last;

    // grant register
    always @(posedge clk_core) begin
        if (!rst_n) begin
            grant_valid_reg <= 1'b0;
        end else begin
            grant_valid_reg <= al_grant_valid;
        end
    end

    always @(posedge clk_core) begin
        grant_chan_reg <= al_grant_chan;
    end

    wire [7:0] grant_decoded = 8'd1 << grant_chan_reg;
    wire [7:0] grant_now = grant_valid_reg ? grant_decoded : 8'd0;

    // The request record only moves at the end of a slot, so it still names the granted queue
    // in the cycle after the grant, when the head is written.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            granted_last <= 8'd0;
        end else begin
            granted_last <= grant_now & request_valid;
        end
    end

    wire [7:0] channel_select = grant_now | granted_last;

    // per-channel head of the requested queue
    wire [71:0] channel_head;

    genvar c;
    genvar j;
    genvar b;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_channel
            wire [PER_CHANNEL-1:0] requested = request_select[PER_CHANNEL*c +: PER_CHANNEL];
            wire [9*PER_CHANNEL-1:0] heads = queue_head[9*PER_CHANNEL*c +: 9*PER_CHANNEL];

            for (b = 0; b < 9; b = b + 1) begin : gen_bit
                wire [PER_CHANNEL-1:0] head_bit;

                for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                    assign head_bit[j] = heads[9*j+b];
                end

                assign channel_head[9*c+b] = |(requested & head_bit);
            end

            assign queue_select[PER_CHANNEL*c +: PER_CHANNEL] = channel_select[c] ? requested : {PER_CHANNEL{1'b0}};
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
            assign read_cell[b] = |(grant_decoded & head_by_bit[8*b +: 8]);
        end

        for (b = 0; b < 2; b = b + 1) begin : gen_read_vc
            assign read_vc[b] = |(grant_decoded & vc_by_bit[8*b +: 8]);
        end

        for (b = 0; b < 3; b = b + 1) begin : gen_read_port
            assign read_port[b] = |(grant_decoded & port_by_bit[8*b +: 8]);
        end
    endgenerate

    assign read_port[5:3] = grant_chan_reg;
    assign read_start = |(grant_now & request_valid);
    assign dequeue_valid = read_start;
    assign desc_read_enable = read_start;
    assign desc_read_cell = read_cell;
    assign grant_valid = grant_valid_reg;
    assign grant_channel = grant_decoded;

endmodule
