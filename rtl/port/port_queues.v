// VOQ table of one port, held in flops.
// Each queue keeps its cell count, head, tail and, where destination ports share the queue, the low
// bits of its head cell's destination port. A link updates count and head at the end of its cycle,
// looks up the old tail and writes that cell's next field in the next cycle, and writes the new
// cell's own fields in the cycle after. A grant decrements the count, and one cycle later the next field of the
// old head becomes the new head, taken from the link register when the read came too early to see it.
module port_queues #(
    parameter DESTS = 64
) (
    input  wire                clk_core,
    input  wire                rst_n,
    input  wire                link_valid,
    input  wire [8:0]          link_cell,
    input  wire [5:0]          link_dest,
    input  wire [1:0]          link_vc,
    input  wire [6:0]          link_len,
    output wire                desc_write_enable,
    output wire [8:0]          desc_write_cell,
    output wire [63:0]         desc_write_data,
    output wire [63:0]         desc_write_mask,
    input  wire [63:0]         desc_read_data,
    input  wire [35:0]         cfg_threshold,
    input  wire [DESTS*4-1:0]  dequeue_select,
    input  wire [DESTS*4-1:0]  head_write_select,
    input  wire                dequeue_valid,
    input  wire [8:0]          read_cell,
    output wire                head_write_valid,
    output wire [8:0]          head_write_cell,
    output wire [DESTS*36-1:0] queue_count,
    output wire [DESTS*36-1:0] queue_head,
    output wire [DESTS*4-1:0]  queue_high,
    output wire [DESTS*12-1:0] queue_port
);

    localparam QUEUES = DESTS * 4;
    localparam QUEUE_BITS = $clog2(QUEUES);
    localparam GROUP_BITS = $clog2(64 / DESTS);
    localparam [63:0] NEXT_MASK = {34'd0, 15'h7fff, 15'd0};
    localparam [63:0] OWN_MASK = {{34{1'b1}}, 15'd0, 15'h7fff};

    reg                  next_write;
    reg                  own_write;
    reg [QUEUE_BITS-1:0] linked_queue;
    reg [8:0]            linked_cell;
    reg [5:0]            linked_dest;
    reg [1:0]            linked_vc;
    reg [6:0]            linked_len;
    reg                  head_writing;
    reg                  head_forward;
    reg [35:0]           threshold;

    // link decode, in the link's cycle and in the next
    wire [QUEUE_BITS-1:0] link_queue = {link_dest[5:GROUP_BITS], link_vc};
    wire [QUEUES-1:0]     queue_one = {{(QUEUES-1){1'b0}}, 1'b1};
    wire [QUEUES-1:0]     link_hit = link_valid ? (queue_one << link_queue) : {QUEUES{1'b0}};
    wire [QUEUES-1:0]     linked_hit = next_write ? (queue_one << linked_queue) : {QUEUES{1'b0}};

    // new head after a grant
    assign head_write_valid = head_writing;
    assign head_write_cell = head_forward ? linked_cell : desc_read_data[23:15];

    wire [QUEUES-1:0]   several;
    wire [QUEUES-1:0]   dequeue_last;
    wire [9*QUEUES-1:0] tail_by_bit;

    genvar q;
    genvar b;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : gen_queue
            localparam [QUEUE_BITS-1:0] QUEUE = q;
            localparam integer VC = q % 4;

            reg [8:0] count;
            reg [8:0] head;
            reg [8:0] tail;
            reg       high;

            wire dequeue_hit = dequeue_select[q];
            wire head_write_hit = head_writing & head_write_select[q];
            wire empty = (count == 9'd0);
            wire single = (count == 9'd1);

            // A link that meets the dequeue of the last cell starts the queue afresh.
            wire link_first = link_hit[q] & (empty | (single & dequeue_hit));

            // The count steps by toggling bits, so the late link and grant selects sit just before the flops.
            wire [8:0] carry_up;
            wire [8:0] borrow_down;

            assign carry_up[0] = 1'b1;
            assign borrow_down[0] = 1'b1;

            for (b = 1; b < 9; b = b + 1) begin : gen_step
                assign carry_up[b] = carry_up[b-1] & count[b-1];
                assign borrow_down[b] = borrow_down[b-1] & !count[b-1];
            end

            wire count_up = link_hit[q] & !dequeue_hit;
            wire count_down = dequeue_hit & !link_hit[q];
            wire [8:0] count_toggle = ({9{count_up}} & carry_up) | ({9{count_down}} & borrow_down);

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    count <= 9'd0;
                end else begin
                    count <= count ^ count_toggle;
                end
            end

            // The class bit follows the count one cycle late, so selection reads a flop
            // and the compare stays off the path from the late link and grant selects.
            always @(posedge clk_core) begin
                if (!rst_n) begin
                    high <= 1'b0;
                end else begin
                    high <= (count > threshold[9*VC +: 9]);
                end
            end

            always @(posedge clk_core) begin
                if (link_first) begin
                    head <= link_cell;
                end else if (head_write_hit) begin
                    head <= head_write_cell;
                end
            end

            always @(posedge clk_core) begin
                if (linked_hit[q]) begin
                    tail <= linked_cell;
                end
            end

            // port of the head cell within its channel
            if (GROUP_BITS == 0) begin : gen_fixed_port
                assign queue_port[3*q +: 3] = QUEUE[4:2];
            end else begin : gen_shared_port
                reg [GROUP_BITS-1:0] head_low;

                always @(posedge clk_core) begin
                    if (link_first) begin
                        head_low <= link_dest[GROUP_BITS-1:0];
                    end else if (head_write_hit & head_forward) begin
                        head_low <= linked_dest[GROUP_BITS-1:0];
                    end else if (head_write_hit) begin
                        head_low <= desc_read_data[24 +: GROUP_BITS];
                    end
                end

                assign queue_port[3*q +: 3] = {QUEUE[4-GROUP_BITS:2], head_low};
            end

            assign several[q] = !empty & !single;
            assign dequeue_last[q] = dequeue_hit & single;

            for (b = 0; b < 9; b = b + 1) begin : gen_tail_bit
                assign tail_by_bit[QUEUES*b+q] = tail[b];
            end

            assign queue_count[9*q +: 9] = count;
            assign queue_head[9*q +: 9] = head;
            assign queue_high[q] = high;
        end
    endgenerate

    // Predecessor of the linked cell, looked up in the cycle after the link while the tail is still
    // the old one. The link appended when its queue now holds more than one cell.
    wire [8:0] linked_pred;
    wire       linked_append = |(linked_hit & several);

    generate
        for (b = 0; b < 9; b = b + 1) begin : gen_pred
            assign linked_pred[b] = |(linked_hit & tail_by_bit[QUEUES*b +: QUEUES]);
        end
    endgenerate

    always @(posedge clk_core) begin
        threshold <= cfg_threshold;
    end

    // descriptor write sequence
    always @(posedge clk_core) begin
        if (!rst_n) begin
            next_write <= 1'b0;
            own_write <= 1'b0;
            head_writing <= 1'b0;
        end else begin
            next_write <= link_valid;
            own_write <= next_write;
            head_writing <= dequeue_valid & !(|dequeue_last);
        end
    end

    always @(posedge clk_core) begin
        if (link_valid) begin
            linked_queue <= link_queue;
            linked_cell <= link_cell;
            linked_dest <= link_dest;
            linked_vc <= link_vc;
            linked_len <= link_len;
        end
    end

    // The register file returns old data when a row is read and written at the same edge, so a
    // next field written in the grant's cycle is taken from the link register instead.
    always @(posedge clk_core) begin
        head_forward <= next_write & linked_append & (linked_pred == read_cell);
    end

    assign desc_write_enable = (next_write & linked_append) | own_write;
    assign desc_write_cell = next_write ? linked_pred : linked_cell;
    assign desc_write_data = {34'd0, linked_dest, linked_cell, linked_dest, linked_vc, linked_len};
    assign desc_write_mask = next_write ? NEXT_MASK : OWN_MASK;

endmodule
