// Request selection for the eight east channels of one port.
// In the second cycle of every partition slot each channel picks one eligible queue from registered
// state: the high class first, round-robin within each class. In the slots of a fair window the
// channel asks first for its turn, a queue with cells and east credit recorded before the window,
// and otherwise for its window target, a queue with cells recorded whatever its credit, which it asks
// for with or without credit and marks in the class bit. The pick loads the request register behind
// al_req and then ages through two more registers, so that the grant of a request, five cycles after
// it was loaded, names its queue.
module port_select #(
    parameter DESTS = 64
) (
    input  wire                clk_core,
    input  wire                rst_n,
    input  wire                al_phase,
    input  wire                al_fair,
    input  wire [2:0]          al_first,
    input  wire [3:0]          east_closed,
    input  wire [255:0]        credit_ok,
    input  wire [DESTS*36-1:0] queue_count,
    input  wire [DESTS*4-1:0]  queue_high,
    input  wire [DESTS*12-1:0] queue_port,
    input  wire [7:0]          grant_channel,
    output wire [55:0]         al_req,
    output wire [DESTS*4-1:0]  request_select,
    output wire [DESTS*4-1:0]  request_next,
    output wire [7:0]          request_valid,
    output wire [15:0]         request_vc,
    output wire [23:0]         request_port
);

    localparam PER_CHANNEL = DESTS / 2;
    localparam INDEX_BITS = $clog2(PER_CHANNEL);
    localparam GROUP_BITS = $clog2(64 / DESTS);
    localparam [INDEX_BITS-1:0] LAST_INDEX = {INDEX_BITS{1'b1}};
    localparam integer LOW_PORT = (1 << GROUP_BITS) - 1;

    reg         phase;
    reg         fair;
    reg [2:0]   first;
    reg [3:0]   closed;
    reg [255:0] credit;

    // input registers
    always @(posedge clk_core) begin
        if (!rst_n) begin
            phase <= 1'b0;
            fair <= 1'b0;
            first <= 3'd0;
        end else begin
            phase <= al_phase;
            fair <= al_fair;
            first <= al_first;
        end
    end

    always @(posedge clk_core) begin
        credit <= credit_ok;
        closed <= east_closed;
    end

    // The registered phase is high in the first cycle of a slot, so requests load at the end of the second.
    // The grant of the oldest request comes in the first cycle.
    wire load = !phase;
    wire answer = phase;

    genvar c;
    genvar j;
    genvar b;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_channel
            localparam [2:0] CHANNEL = c;

            reg                   recent_valid;
            reg                   recent_window;
            reg                   recent_first;
            reg                   recent_turn;
            reg                   recent_fair;
            reg                   recent_high;
            reg [1:0]             recent_vc;
            reg [2:0]             recent_port;
            reg [PER_CHANNEL-1:0] recent_queue;
            reg                   older_valid;
            reg                   older_first;
            reg                   older_turn;
            reg                   older_fair;
            reg                   older_high;
            reg [1:0]             older_vc;
            reg [2:0]             older_port;
            reg [PER_CHANNEL-1:0] older_queue;
            reg                   oldest_valid;
            reg                   oldest_first;
            reg                   oldest_turn;
            reg                   oldest_fair;
            reg                   oldest_high;
            reg [1:0]             oldest_vc;
            reg [2:0]             oldest_port;
            reg [PER_CHANNEL-1:0] oldest_queue;
            reg [INDEX_BITS-1:0]  last_high;
            reg [INDEX_BITS-1:0]  last_low;
            reg [INDEX_BITS-1:0]  last_fair;
            reg [INDEX_BITS-1:0]  last_turn;
            reg [PER_CHANNEL-1:0] target;
            reg [INDEX_BITS-1:0]  target_index;
            reg [PER_CHANNEL-1:0] turn;
            reg [INDEX_BITS-1:0]  turn_index;
            reg                   turn_asked_first;

            wire [INDEX_BITS-1:0] oldest_index = {oldest_port[2:GROUP_BITS], oldest_vc};

            wire [PER_CHANNEL-1:0]   high = queue_high[PER_CHANNEL*c +: PER_CHANNEL];
            wire [PER_CHANNEL-1:0]   has_credit;
            wire [PER_CHANNEL-1:0]   has_cells;
            wire [PER_CHANNEL-1:0]   open_cells;
            wire [PER_CHANNEL-1:0]   ready;
            wire [PER_CHANNEL-1:0]   unblocked;
            wire [PER_CHANNEL-1:0]   eligible;
            wire [2*PER_CHANNEL-1:0] queue_vc;
            wire [3*PER_CHANNEL-1:0] port_bits;

            // queue state
            for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                localparam QUEUE = c * PER_CHANNEL + j;
                localparam integer VC = j % 4;
                localparam integer GROUP_PORT = (j / 4) << GROUP_BITS;

                wire [8:0] count = queue_count[9*QUEUE +: 9];
                wire [2:0] port = queue_port[3*QUEUE +: 3];

                assign has_credit[j] = credit[{CHANNEL, GROUP_PORT[2:0] | (port & LOW_PORT[2:0]), VC[1:0]}];
                assign has_cells[j] = (count != 9'd0);
                assign open_cells[j] = has_cells[j] & ~closed[VC];
                assign ready[j] = open_cells[j] & has_credit[j];
                assign queue_vc[j] = VC[0];
                assign queue_vc[PER_CHANNEL+j] = VC[1];
                assign port_bits[j] = port[0];
                assign port_bits[PER_CHANNEL+j] = port[1];
                assign port_bits[2*PER_CHANNEL+j] = port[2];
            end

            // eligibility
            if (GROUP_BITS == 0) begin : gen_unshared
                // Up to three requests per queue: the two still in flight and the one being picked.
                for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                    localparam QUEUE = c * PER_CHANNEL + j;

                    wire [8:0] count = queue_count[9*QUEUE +: 9];
                    wire       two_cells = (count > 9'd1);
                    wire       three_cells = (count > 9'd2);
                    wire       enough = (recent_queue[j] & older_queue[j]) ? three_cells : (recent_queue[j] | older_queue[j]) ? two_cells : has_cells[j];

                    assign unblocked[j] = enough;
                    assign eligible[j] = has_credit[j] & enough;
                end
            end else begin : gen_shared
                // A shared queue holds its only request until the edge that writes its new head destination.
                reg oldest_granted;

                always @(posedge clk_core) begin
                    if (!rst_n) begin
                        oldest_granted <= 1'b0;
                    end else begin
                        oldest_granted <= grant_channel[c] & oldest_valid;
                    end
                end

                for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                    wire busy = recent_queue[j] | older_queue[j] | (oldest_granted & oldest_queue[j]);

                    assign unblocked[j] = has_cells[j] & !busy;
                    assign eligible[j] = has_credit[j] & has_cells[j] & !busy;
                end
            end

            // round-robin picks
            wire [PER_CHANNEL-1:0] pick_high;
            wire [PER_CHANNEL-1:0] pick_low;
            wire [PER_CHANNEL-1:0] pick_target;

            port_rr_pick #(
                .WIDTH(PER_CHANNEL),
                .INDEX_BITS(INDEX_BITS)
            ) u_pick_high (
                .request(eligible & high),
                .last(last_high),
                .grant(pick_high)
            );

            port_rr_pick #(
                .WIDTH(PER_CHANNEL),
                .INDEX_BITS(INDEX_BITS)
            ) u_pick_low (
                .request(eligible & ~high),
                .last(last_low),
                .grant(pick_low)
            );

            // The window target ignores requests in flight and east credit, so that a queue blocked by
            // its own unanswered requests, or whose credit other ports take, keeps its turn. It is
            // recorded in normal slots only.
            port_rr_pick #(
                .WIDTH(PER_CHANNEL),
                .INDEX_BITS(INDEX_BITS)
            ) u_pick_target (
                .request(has_cells),
                .last(last_fair),
                .grant(pick_target)
            );

            // The turn is recorded from queues with cells and east credit, in normal slots only.
            wire [PER_CHANNEL-1:0] pick_turn;

            port_rr_pick #(
                .WIDTH(PER_CHANNEL),
                .INDEX_BITS(INDEX_BITS)
            ) u_pick_turn (
                .request(ready),
                .last(last_turn),
                .grant(pick_turn)
            );

            wire [INDEX_BITS-1:0] pick_target_index;
            wire [INDEX_BITS-1:0] pick_turn_index;

            for (b = 0; b < INDEX_BITS; b = b + 1) begin : gen_target_index
                wire [PER_CHANNEL-1:0] with_bit;
                wire [PER_CHANNEL-1:0] turn_bit;

                for (j = 0; j < PER_CHANNEL; j = j + 1) begin : gen_queue
                    assign with_bit[j] = ((j >> b) % 2 == 1) ? pick_target[j] : 1'b0;
                    assign turn_bit[j] = ((j >> b) % 2 == 1) ? pick_turn[j] : 1'b0;
                end

                assign pick_target_index[b] = |with_bit;
                assign pick_turn_index[b] = |turn_bit;
            end

            // window requests
            // The turn goes first and is skipped once it has no credit. In the window in which the port
            // and this channel rank each other first it goes first only until it has been asked once,
            // so that the target gets a slot of that window too. A target of a VC whose east limit is 0
            // could never be granted, so it is skipped as one without cells is.
            wire first_window = fair & (first == CHANNEL);
            wire turn_unblocked = |(turn & unblocked & ready);
            wire turn_lost = (|turn) & ~(|(turn & ready));
            wire target_unblocked = |(target & unblocked & open_cells);
            wire target_lost = (|target) & ~(|(target & open_cells));
            wire turn_yields = first_window & turn_asked_first & target_unblocked;
            wire turn_request = fair & turn_unblocked & !turn_yields;
            wire fair_request = fair & target_unblocked & !turn_request;

            // A queue that is both the turn and the target is asked for as both, so that its request
            // carries the target's mark and can make its port's wish, and a grant or a refusal
            // counts for the turn too. A turn dropped at this evaluation is no longer the turn.
            wire both = |(turn & target) & !turn_lost;
            wire turn_tag = turn_request | (fair_request & both);
            wire target_tag = fair_request | (turn_request & both);
            wire skip = load & fair & target_lost;

            wire any_eligible = |eligible;
            wire any_high = |(eligible & high);
            wire [PER_CHANNEL-1:0] pick = turn_request ? turn : fair_request ? target : any_high ? pick_high : pick_low;
            wire pick_class = fair_request ? |(target & high) : any_high;
            wire [1:0] pick_vc;
            wire [2:0] pick_port;

            for (b = 0; b < 2; b = b + 1) begin : gen_pick_vc
                assign pick_vc[b] = |(pick & queue_vc[b*PER_CHANNEL +: PER_CHANNEL]);
            end

            for (b = 0; b < 3; b = b + 1) begin : gen_pick_port
                assign pick_port[b] = |(pick & port_bits[b*PER_CHANNEL +: PER_CHANNEL]);
            end

            // request record
            always @(posedge clk_core) begin
                if (!rst_n) begin
                    recent_valid <= 1'b0;
                    older_valid <= 1'b0;
                    oldest_valid <= 1'b0;
                    recent_queue <= {PER_CHANNEL{1'b0}};
                    older_queue <= {PER_CHANNEL{1'b0}};
                    oldest_queue <= {PER_CHANNEL{1'b0}};
                end else if (load) begin
                    recent_valid <= any_eligible | fair_request;
                    older_valid <= recent_valid;
                    oldest_valid <= older_valid;
                    recent_queue <= pick;
                    older_queue <= recent_queue;
                    oldest_queue <= older_queue;
                end
            end

            always @(posedge clk_core) begin
                if (load) begin
                    recent_window <= fair;
                    recent_first <= first_window;
                    recent_turn <= turn_tag;
                    recent_fair <= target_tag;
                    recent_high <= pick_class;
                    recent_vc <= pick_vc;
                    recent_port <= pick_port;
                    older_first <= recent_first;
                    older_turn <= recent_turn;
                    older_fair <= recent_fair;
                    older_high <= recent_high;
                    older_vc <= recent_vc;
                    older_port <= recent_port;
                    oldest_first <= older_first;
                    oldest_turn <= older_turn;
                    oldest_fair <= older_fair;
                    oldest_high <= older_high;
                    oldest_vc <= older_vc;
                    oldest_port <= older_port;
                end
            end

            wire granted = grant_channel[c] & oldest_valid;

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    turn_asked_first <= 1'b0;
                end else if (load) begin
                    turn_asked_first <= first_window & (turn_asked_first | turn_request);
                end
            end

            // window target
            // A target stands until its request is granted, or it has lost its cells or its VC is
            // closed at a window evaluation, so queues that fill up between the fair pointer and the
            // target do not pass it. A grant that arrives after a new target was recorded clears that
            // one too, and the next normal evaluation records it again from the moved pointer.
            always @(posedge clk_core) begin
                if (!rst_n) begin
                    target <= {PER_CHANNEL{1'b0}};
                    target_index <= LAST_INDEX;
                end else if ((granted && oldest_fair) || skip) begin
                    target <= {PER_CHANNEL{1'b0}};
                end else if (load && !fair && !(|target)) begin
                    target <= pick_target;
                    target_index <= pick_target_index;
                end
            end

            // turn
            // The turn stands until a request made for it as the turn is granted, until a window
            // evaluation finds it without cells or credit, or until its request is refused in the
            // window in which its port and this channel rank each other first, which only a want of
            // credit can do. Either way the turn pointer moves to it, so a queue whose credit is
            // there is never passed and one whose credit is not holds up the others for one such
            // window at most.
            wire refused = answer & oldest_valid & oldest_turn & oldest_first & !grant_channel[c] & (|(oldest_queue & turn));
            wire turn_skip = (load & fair & turn_lost) | refused;

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    turn <= {PER_CHANNEL{1'b0}};
                    turn_index <= LAST_INDEX;
                end else if ((granted && oldest_turn) || turn_skip) begin
                    turn <= {PER_CHANNEL{1'b0}};
                end else if (load && !fair && !(|turn)) begin
                    turn <= pick_turn;
                    turn_index <= pick_turn_index;
                end
            end

            // pointers move on grants, and the fair and turn pointers also on a skip

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    last_high <= LAST_INDEX;
                    last_low <= LAST_INDEX;
                end else if (granted && !oldest_fair && !oldest_turn) begin
                    if (oldest_high) begin
                        last_high <= oldest_index;
                    end else begin
                        last_low <= oldest_index;
                    end
                end
            end

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    last_fair <= LAST_INDEX;
                end else if (granted && oldest_fair) begin
                    last_fair <= oldest_index;
                end else if (skip) begin
                    last_fair <= target_index;
                end
            end

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    last_turn <= LAST_INDEX;
                end else if (granted && oldest_turn) begin
                    last_turn <= oldest_index;
                end else if (turn_skip) begin
                    last_turn <= turn_index;
                end
            end

            // In a window slot the class bit tells the allocator which request is the target.
            wire request_class = recent_window ? recent_fair : recent_high;

            assign al_req[7*c +: 7] = {recent_valid, request_class, recent_vc, recent_port};
            assign request_select[PER_CHANNEL*c +: PER_CHANNEL] = oldest_queue;
            assign request_next[PER_CHANNEL*c +: PER_CHANNEL] = older_queue;
            assign request_valid[c] = oldest_valid;
            assign request_vc[2*c +: 2] = oldest_vc;
            assign request_port[3*c +: 3] = oldest_port;
        end
    endgenerate

endmodule
