// Two-iteration iSLIP allocator that matches the four ports to the eight east channels once per quad slot.
// The partitions' requests are registered with their east credit bits in the cycle before the slot.
// Iteration 1 runs in the slot's first cycle and iteration 2, on the ports and channels still free, in
// its second, and the grant register pulses in the first cycle of the next slot. Only iteration-1
// accepts move the pointers. The slots of a fair window ignore class and use a fixed priority
// order that turns from one window to the next, so that every port and channel meet first once in
// eight windows. A window target that is refused or loses for want of east credit records a wish,
// and each channel holds the last credit of one wish's destination and VC until that wish is served.
module quad_alloc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         slot_first,
    input  wire         fair_ahead,
    input  wire [223:0] al_req,
    input  wire [255:0] credit_ok,
    input  wire [255:0] credit_two,
    input  wire [3:0]   east_closed,
    output reg  [3:0]   al_grant_valid,
    output reg  [11:0]  al_grant_chan,
    output reg  [7:0]   channel_grant_valid,
    output reg  [15:0]  channel_grant_port,
    output reg  [23:0]  channel_grant_dest,
    output reg  [15:0]  channel_grant_vc
);

    // Per-request vectors use bit 8p+c for port p and channel c.

    reg         reset_n;

    reg  [31:0] request_valid;
    reg  [31:0] request_high;
    reg  [63:0] request_vc;
    reg  [95:0] request_dest;
    reg  [31:0] request_ok;
    reg  [31:0] request_two;

    reg  [3:0]  fair_delay;
    wire        fair_slot;

    reg  [2:0]  window;
    reg  [31:0] grant_mask;
    wire [31:0] window_grant_mask;
    reg  [31:0] accept_mask;
    wire [31:0] window_accept_mask;
    wire [31:0] active_grant_mask;
    wire [31:0] active_accept_mask;

    wire [31:0] first_eligible;
    wire [31:0] first_high;
    wire [31:0] first_accepted;

    reg  [31:0] held_match;
    reg  [31:0] held_eligible;
    reg  [31:0] held_high;
    reg  [31:0] held_grant_mask;
    reg  [31:0] held_accept_mask;

    wire [31:0] candidate;
    reg  [31:0] held_candidate;
    wire [31:0] target_request;
    wire [31:0] target_granted;
    reg  [31:0] target_granted_one;
    reg  [31:0] target_granted_two;

    reg  [31:0] wish_valid;
    reg  [95:0] wish_dest;
    reg  [63:0] wish_vc;
    wire [31:0] wish_set;
    wire [31:0] wish_moved;
    wire [31:0] wish_valid_next;
    wire [95:0] wish_dest_next;
    wire [63:0] wish_vc_next;

    reg  [7:0]  reserve_valid;
    reg  [15:0] reserve_port;
    reg  [23:0] reserve_dest;
    reg  [15:0] reserve_vc;
    reg  [31:0] reserve_mask;

    wire [3:0]  port_taken;
    wire [7:0]  channel_taken;
    wire [31:0] second_eligible;
    wire [31:0] second_accepted;
    wire [31:0] final_match;

    wire [31:0] grant_mask_next;
    wire [7:0]  channel_accepted;
    wire [31:0] accept_mask_next;
    wire [3:0]  port_accepted;

    // Index of a one-hot vector, bit 0 giving zero
    function automatic [2:0] encode8;
        input [7:1] onehot;
        begin
            encode8[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
            encode8[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
            encode8[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
        end
    endfunction

    function automatic [1:0] encode4;
        input [3:1] onehot;
        begin
            encode4[0] = onehot[1] | onehot[3];
            encode4[1] = onehot[2] | onehot[3];
        end
    endfunction

    // Local reset, one cycle behind the reset pipeline
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Fair window of the current slot
    // fair_ahead names the slot two ahead, so it is four cycles early here.
    always @(posedge clk) begin
        if (!reset_n) begin
            fair_delay <= 4'b0000;
        end else begin
            fair_delay <= {fair_delay[2:0], fair_ahead};
        end
    end

    assign fair_slot = fair_delay[3];

    // Window number, advanced in the last cycle of each window
    always @(posedge clk) begin
        if (!reset_n) begin
            window <= 3'd0;
        end else if (fair_delay[3] && !fair_delay[2]) begin
            window <= window + 3'd1;
        end
    end

    // Request register with credit bits
    // It loads in the last cycle of the previous slot and holds through both iterations. Every
    // field is reset, because the grant logic selects on them and must not turn unknown after reset.
    genvar p;
    genvar c;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_request_port
            for (c = 0; c < 8; c = c + 1) begin : g_request_channel
                wire [6:0]  field;
                wire [31:0] channel_ok;
                wire [31:0] channel_two;
                wire [4:0]  credit_index;

                assign field = al_req[56*p+7*c+6:56*p+7*c];
                assign channel_ok = credit_ok[32*c+31:32*c];
                assign channel_two = credit_two[32*c+31:32*c];
                assign credit_index = {field[2:0], field[4:3]};

                always @(posedge clk) begin
                    if (!reset_n) begin
                        request_valid[8*p+c] <= 1'b0;
                        request_high[8*p+c] <= 1'b0;
                        request_vc[2*(8*p+c)+1:2*(8*p+c)] <= 2'd0;
                        request_dest[3*(8*p+c)+2:3*(8*p+c)] <= 3'd0;
                        request_ok[8*p+c] <= 1'b0;
                        request_two[8*p+c] <= 1'b0;
                    end else if (!slot_first) begin
                        request_valid[8*p+c] <= field[6];
                        request_high[8*p+c] <= field[5];
                        request_vc[2*(8*p+c)+1:2*(8*p+c)] <= field[4:3];
                        request_dest[3*(8*p+c)+2:3*(8*p+c)] <= field[2:0];
                        request_ok[8*p+c] <= channel_ok[credit_index];
                        request_two[8*p+c] <= channel_two[credit_index];
                    end
                end

                // Credit correction for the grant now in the grant register
                // credit_ok does not count that grant yet, so the same destination and VC needs room for two.
                wire same_as_granted;

                assign same_as_granted = channel_grant_valid[c]
                                       & (channel_grant_dest[3*c+2:3*c] == request_dest[3*(8*p+c)+2:3*(8*p+c)])
                                       & (channel_grant_vc[2*c+1:2*c] == request_vc[2*(8*p+c)+1:2*(8*p+c)]);
                // The last credit held for another port's wish is not offered to this one. A grant of
                // the same destination and VC in the grant register counts as taking a credit.
                wire reserved_away;
                wire credit_pass;
                wire ample;

                assign reserved_away = reserve_valid[c]
                                     & (reserve_port[2*c+1:2*c] != p)
                                     & (reserve_dest[3*c+2:3*c] == request_dest[3*(8*p+c)+2:3*(8*p+c)])
                                     & (reserve_vc[2*c+1:2*c] == request_vc[2*(8*p+c)+1:2*(8*p+c)]);
                assign credit_pass = same_as_granted ? request_two[8*p+c] : request_ok[8*p+c];
                assign first_eligible[8*p+c] = request_valid[8*p+c] & credit_pass
                                             & ~(reserved_away & (same_as_granted | ~request_two[8*p+c]));

                // In a fair slot the class bit marks the channel's window target. A target that is not
                // granted while fewer than two credits are free becomes a wish of its port.
                // The two requests that a port sent after a granted target request of the channel,
                // before its select saw the grant, still carry the target mark but name a dropped target.
                assign ample = request_two[8*p+c] & ~same_as_granted;
                assign candidate[8*p+c] = request_valid[8*p+c] & request_high[8*p+c] & fair_slot & ~ample
                                        & ~target_granted_one[8*p+c] & ~target_granted_two[8*p+c];
                assign first_high[8*p+c] = request_high[8*p+c] & ~fair_slot;
            end
        end
    endgenerate

    // Window priority
    // In window m, channel c puts port (c - m) mod 4 first and port p puts channel (p + m) mod 8
    // first, so port p and channel (p + m) mod 8 rank each other first.
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_window_grant
            localparam [2:0] CHANNEL = c;

            wire [1:0] first_port;

            assign first_port = CHANNEL[1:0] - window[1:0];
            assign window_grant_mask[4*c+3:4*c] = 4'b1111 << first_port;
        end

        for (p = 0; p < 4; p = p + 1) begin : g_window_accept
            localparam [2:0] PORT = p;

            wire [2:0] first_channel;

            assign first_channel = PORT + window;
            assign window_accept_mask[8*p+7:8*p] = 8'hFF << first_channel;
        end
    endgenerate

    // Pointer sets
    assign active_grant_mask = fair_slot ? window_grant_mask : grant_mask;
    assign active_accept_mask = fair_slot ? window_accept_mask : accept_mask;

    // Iteration 1
    quad_alloc_match u_first (
        .eligible    (first_eligible),
        .high        (first_high),
        .grant_mask  (active_grant_mask),
        .accept_mask (active_accept_mask),
        .accepted    (first_accepted)
    );

    // Iteration 1 result register
    // Iteration 2 gets its eligible requests already cleared of the ports and channels matched here.
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port_taken
            assign port_taken[p] = |first_accepted[8*p+7:8*p];
        end

        for (c = 0; c < 8; c = c + 1) begin : g_channel_taken
            assign channel_taken[c] = first_accepted[c] | first_accepted[8+c] | first_accepted[16+c] | first_accepted[24+c];
        end

        for (p = 0; p < 4; p = p + 1) begin : g_second_port
            for (c = 0; c < 8; c = c + 1) begin : g_second_channel
                assign second_eligible[8*p+c] = first_eligible[8*p+c] & ~port_taken[p] & ~channel_taken[c];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            held_match <= 32'd0;
            held_eligible <= 32'd0;
            held_high <= 32'd0;
            held_candidate <= 32'd0;
            held_grant_mask <= 32'hFFFFFFFF;
            held_accept_mask <= 32'hFFFFFFFF;
        end else begin
            held_match <= first_accepted;
            held_eligible <= second_eligible;
            held_high <= first_high;
            held_candidate <= candidate;
            held_grant_mask <= active_grant_mask;
            held_accept_mask <= active_accept_mask;
        end
    end

    // Pointer update on iteration-1 accepts
    // The pointers move at the end of the slot's second cycle, from the registered iteration-1 result.
    // Iteration 2 sees the old values, which are the same for the ports and channels it can still
    // match. A pointer moves to one past the accepted port or channel, and the port that accepted a
    // channel is the one the channel granted.
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_grant_pointer
            wire [3:0] picked;

            assign picked = {held_match[24+c], held_match[16+c], held_match[8+c], held_match[c]};
            assign channel_accepted[c] = |picked;
            assign grant_mask_next[4*c] = 1'b0;
            assign grant_mask_next[4*c+1] = picked[0];
            assign grant_mask_next[4*c+2] = picked[0] | picked[1];
            assign grant_mask_next[4*c+3] = picked[0] | picked[1] | picked[2];

            always @(posedge clk) begin
                if (!reset_n) begin
                    grant_mask[4*c+3:4*c] <= 4'b1111;
                end else if (!slot_first && !fair_slot && channel_accepted[c]) begin
                    grant_mask[4*c+3:4*c] <= grant_mask_next[4*c+3:4*c];
                end
            end
        end

        for (p = 0; p < 4; p = p + 1) begin : g_accept_pointer
            wire [7:0] picked;
            wire [7:0] above;

            assign picked = held_match[8*p+7:8*p];
            assign port_accepted[p] = |picked;
            assign above[0] = 1'b0;

            for (c = 1; c < 8; c = c + 1) begin : g_above
                assign above[c] = above[c-1] | picked[c-1];
            end

            assign accept_mask_next[8*p+7:8*p] = above;

            always @(posedge clk) begin
                if (!reset_n) begin
                    accept_mask[8*p+7:8*p] <= 8'hFF;
                end else if (!slot_first && !fair_slot && port_accepted[p]) begin
                    accept_mask[8*p+7:8*p] <= accept_mask_next[8*p+7:8*p];
                end
            end
        end
    endgenerate

    // Iteration 2 on the free ports and channels
    // The pointer sets do not change within a slot, so iteration 2 takes the ones that
    // iteration 1 used from a register, which keeps the fair-slot select off the path
    // from the match into the reservation registers.
    quad_alloc_match u_second (
        .eligible    (held_eligible),
        .high        (held_high),
        .grant_mask  (held_grant_mask),
        .accept_mask (held_accept_mask),
        .accepted    (second_accepted)
    );

    assign final_match = held_match | second_accepted;

    // Granted target requests of the last two slots
    // In a fair slot the class bit marks the window target's request.
    assign target_request = request_high & {32{fair_slot}};
    assign target_granted = final_match & target_request;

    always @(posedge clk) begin
        if (!reset_n) begin
            target_granted_one <= 32'd0;
            target_granted_two <= 32'd0;
        end else if (!slot_first) begin
            target_granted_one <= target_granted;
            target_granted_two <= target_granted_one;
        end
    end

    // Wishes
    // Each port keeps one wish per channel, the destination and VC of its last window target that
    // went without credit. The wish ends when the port is granted that destination and VC, or any
    // window target on the channel, since its target has then moved on and will be wished again
    // when it comes back without credit. No wish is kept for a VC whose east limit is 0.
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_wish_port
            for (c = 0; c < 8; c = c + 1) begin : g_wish_channel
                localparam integer R = 8 * p + c;

                wire same;
                wire served;
                wire dropped;

                assign same = (request_dest[3*R+:3] == wish_dest[3*R+:3]) & (request_vc[2*R+:2] == wish_vc[2*R+:2]);
                assign wish_set[R] = held_candidate[R] & ~final_match[R] & ~east_closed[request_vc[2*R+:2]];
                assign wish_moved[R] = wish_set[R] & ~same;
                assign served = final_match[R] & (same | target_request[R]);
                assign dropped = east_closed[wish_vc[2*R+:2]];
                assign wish_valid_next[R] = wish_set[R] | (wish_valid[R] & ~served & ~dropped);
                assign wish_dest_next[3*R+:3] = wish_set[R] ? request_dest[3*R+:3] : wish_dest[3*R+:3];
                assign wish_vc_next[2*R+:2] = wish_set[R] ? request_vc[2*R+:2] : wish_vc[2*R+:2];

                always @(posedge clk) begin
                    if (!reset_n) begin
                        wish_valid[R] <= 1'b0;
                        wish_dest[3*R+:3] <= 3'd0;
                        wish_vc[2*R+:2] <= 2'd0;
                    end else if (!slot_first) begin
                        wish_valid[R] <= wish_valid_next[R];
                        wish_dest[3*R+:3] <= wish_dest_next[3*R+:3];
                        wish_vc[2*R+:2] <= wish_vc_next[2*R+:2];
                    end
                end
            end
        end
    endgenerate

    // Last-credit reservation
    // Each channel reserves the last credit of one wish's destination and VC, until that wish ends
    // or moves to another destination or VC. The wishes take the reservation in turn, by a pointer
    // per channel, so a wish waits for at most three others.
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_reserve
            wire [3:0] wishing;
            wire [3:0] moved;
            wire [3:0] chosen;
            wire [1:0] holder;
            wire [1:0] next_holder;
            wire       holder_stays;

            assign wishing = {wish_valid_next[24+c], wish_valid_next[16+c], wish_valid_next[8+c], wish_valid_next[c]};

            quad_rr_pick #(
                .WIDTH (4)
            ) u_pick_reserve (
                .request      (wishing),
                .pointer_mask (reserve_mask[4*c+3:4*c]),
                .pick         (chosen)
            );

            assign moved = {wish_moved[24+c], wish_moved[16+c], wish_moved[8+c], wish_moved[c]};
            assign holder = reserve_port[2*c+1:2*c];
            assign holder_stays = reserve_valid[c] & wishing[holder] & ~moved[holder];
            assign next_holder = holder_stays ? holder : encode4(chosen[3:1]);

            always @(posedge clk) begin
                if (!reset_n) begin
                    reserve_valid[c] <= 1'b0;
                    reserve_port[2*c+1:2*c] <= 2'd0;
                    reserve_dest[3*c+2:3*c] <= 3'd0;
                    reserve_vc[2*c+1:2*c] <= 2'd0;
                    reserve_mask[4*c+3:4*c] <= 4'b1111;
                end else if (!slot_first) begin
                    reserve_valid[c] <= |wishing;
                    reserve_port[2*c+1:2*c] <= next_holder;
                    reserve_dest[3*c+2:3*c] <= wish_dest_next[3*(8*next_holder+c)+:3];
                    reserve_vc[2*c+1:2*c] <= wish_vc_next[2*(8*next_holder+c)+:2];
                    if (!holder_stays && |wishing) begin
                        reserve_mask[4*c+3:4*c] <= {chosen[2] | chosen[1] | chosen[0], chosen[1] | chosen[0], chosen[0], 1'b0};
                    end
                end
            end
        end
    endgenerate

    // Grant register, one-cycle pulse in the next slot's first cycle
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port_grant
            always @(posedge clk) begin
                if (!reset_n) begin
                    al_grant_valid[p] <= 1'b0;
                    al_grant_chan[3*p+2:3*p] <= 3'd0;
                end else begin
                    al_grant_valid[p] <= ~slot_first & (|final_match[8*p+7:8*p]);
                    if (!slot_first) begin
                        al_grant_chan[3*p+2:3*p] <= encode8(final_match[8*p+7:8*p+1]);
                    end
                end
            end
        end

        for (c = 0; c < 8; c = c + 1) begin : g_channel_grant
            wire [3:0] picked;
            wire [2:0] dest;
            wire [1:0] vc;

            assign picked = {final_match[24+c], final_match[16+c], final_match[8+c], final_match[c]};
            assign dest = ({3{picked[0]}} & request_dest[3*c+2:3*c])
                        | ({3{picked[1]}} & request_dest[3*(8+c)+2:3*(8+c)])
                        | ({3{picked[2]}} & request_dest[3*(16+c)+2:3*(16+c)])
                        | ({3{picked[3]}} & request_dest[3*(24+c)+2:3*(24+c)]);
            assign vc = ({2{picked[0]}} & request_vc[2*c+1:2*c])
                      | ({2{picked[1]}} & request_vc[2*(8+c)+1:2*(8+c)])
                      | ({2{picked[2]}} & request_vc[2*(16+c)+1:2*(16+c)])
                      | ({2{picked[3]}} & request_vc[2*(24+c)+1:2*(24+c)]);

            // The grant fields are reset too, so the partitions and the crossbar never see an unknown channel or port.
            always @(posedge clk) begin
                if (!reset_n) begin
                    channel_grant_valid[c] <= 1'b0;
                    channel_grant_port[2*c+1:2*c] <= 2'd0;
                    channel_grant_dest[3*c+2:3*c] <= 3'd0;
                    channel_grant_vc[2*c+1:2*c] <= 2'd0;
                end else begin
                    channel_grant_valid[c] <= ~slot_first & (|picked);
                    if (!slot_first) begin
                        channel_grant_port[2*c+1:2*c] <= encode4(picked[3:1]);
                        channel_grant_dest[3*c+2:3*c] <= dest;
                        channel_grant_vc[2*c+1:2*c] <= vc;
                    end
                end
            end
        end
    endgenerate

endmodule
