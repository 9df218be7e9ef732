// Wishes and last-credit reservations of the allocator, checked every slot against a model of their rules,
// and each partition's registered al_first against the allocator's window number in every fair slot
`timescale 1ns/1ps

// The partition's copy of al_first as select registers it, bound into select.
// RTL from before the turn has neither the pin nor the register, and the
// connections then make one-bit nets of their own. The widths tell the watch
// which is the case, so the same bench builds on both.
module voq_first_tap #(
  parameter int FIRST_BITS = 0,
  parameter int PIN_BITS = 0
) (
  input logic [2:0] first,
  input logic [2:0] al_first
);
  localparam bit REGISTERED = FIRST_BITS == 3;
  localparam bit PIN = PIN_BITS == 3;
  bit registered;
  bit pin;
  initial begin
    registered = REGISTERED;
    pin = PIN;
  end
endmodule

bind port_select voq_first_tap #(.FIRST_BITS($bits(first)), .PIN_BITS($bits(al_first))) u_first_tap (
  .first    (first),
  .al_first (al_first)
);

module voq_alloc_watch (
  input logic        clk,
  input logic        reset_n,
  input logic        slot_first,
  input logic        fair_slot,
  input logic [2:0]  window,
  input logic [3:0]  east_closed,
  input logic [31:0] request_valid,
  input logic [31:0] request_high,
  input logic [63:0] request_vc,
  input logic [95:0] request_dest,
  input logic [31:0] request_ok,
  input logic [31:0] request_two,
  input logic [31:0] first_eligible,
  input logic [7:0]  grant_valid,
  input logic [15:0] grant_port,
  input logic [23:0] grant_dest,
  input logic [15:0] grant_vc,
  input logic [31:0] wish_valid,
  input logic [95:0] wish_dest,
  input logic [63:0] wish_vc,
  input logic [7:0]  reserve_valid,
  input logic [15:0] reserve_port,
  input logic [23:0] reserve_dest,
  input logic [15:0] reserve_vc
);

  import voq_model_pkg::*;


  // The counts live in the harness, so that it also builds without this
  // module, as in the sign-off bench. watch_bound tells it they are live.
  initial begin
    voq_quad_tb.harness.watch_bound = 1;
  end

  // Requests are numbered 8p + c for port p and channel c, as in the allocator.
  longint now;
  bit     saved;
  bit     saved_target [32];
  bit     saved_fewer [32];
  int     saved_dest [32];
  int     saved_vc [32];
  bit     saved_zero [VCS];

  // slots left in which a port's requests on a channel make no wish, after a granted target request
  int     stale [32];

  // model state
  bit     wished [32];
  int     wish_to [32];
  int     wish_on [32];
  bit     held [CHANNELS];
  int     holder [CHANNELS];
  int     pointer [CHANNELS];       // -1 until the first pass, since no reset value is specified
  longint held_since [CHANNELS];

  function automatic int field(logic [95:0] bits, int width, int index);
    return int'((bits >> (width * index)) & ((1 << width) - 1));
  endfunction

  function automatic string where(int channel);
    return $sformatf("allocator watch, cycle %0d, channel %0d", voq_quad_tb.harness.cycle, channel);
  endfunction

  function automatic void clear();
    for (int r = 0; r < 32; r++) begin
      wished[r] = 0;
      stale[r] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      held[c] = 0;
      pointer[c] = -1;
    end
    saved = 0;
  endfunction

  // fewer than two free credits for request r in this slot's first cycle
  function automatic bit fewer_free(int r);
    int c = r % 8;
    bit pending = grant_valid[c] && field(96'(grant_dest), 3, c) == field(96'(request_dest), 3, r)
                  && field(96'(grant_vc), 2, c) == field(96'(request_vc), 2, r);
    return !request_two[r] || pending;
  endfunction

  function automatic bit credit_passes(int r);
    int c = r % 8;
    bit pending = grant_valid[c] && field(96'(grant_dest), 3, c) == field(96'(request_dest), 3, r)
                  && field(96'(grant_vc), 2, c) == field(96'(request_vc), 2, r);
    return pending ? request_two[r] : request_ok[r];
  endfunction

  // The slot just ended, with its grants now in the grant register
  function automatic void decide();
    bit next_wished [32];
    bit made [32];
    bit moved [32];
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int r = 8 * p + c;
        bit granted = grant_valid[c] && field(96'(grant_port), 2, c) == p;
        bit refused = saved_target[r] && saved_fewer[r] && !granted && !saved_zero[saved_vc[r]] && stale[r] == 0;
        bit same = wish_to[r] == saved_dest[r] && wish_on[r] == saved_vc[r];
        bit served = wished[r] && granted && (same || saved_target[r]);
        bit dropped = wished[r] && saved_zero[wish_on[r]];
        made[r] = refused;
        if (saved_target[r] && saved_fewer[r] && !granted && !saved_zero[saved_vc[r]] && stale[r] > 0) begin
          voq_quad_tb.harness.watch_left_out[c]++;
        end
        stale[r] = saved_target[r] && granted ? 2 : stale[r] > 0 ? stale[r] - 1 : 0;
        moved[r] = refused && wished[r] && !same;
        next_wished[r] = refused || (wished[r] && !served && !dropped);
        if (refused && !(wished[r] && same)) begin
          voq_quad_tb.harness.watch_wishes[c]++;
          if (wished[r] && !dropped) begin
            voq_quad_tb.harness.watch_overwritten[c]++;
          end
        end
        if (served) begin
          if (same) begin
            voq_quad_tb.harness.watch_served[c]++;
          end else begin
            voq_quad_tb.harness.watch_moved_on[c]++;
          end
        end
        if (dropped && !refused) begin
          voq_quad_tb.harness.watch_dropped[c]++;
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      bit stays = held[c] && next_wished[8 * holder[c] + c] && !moved[8 * holder[c] + c];
      int wishing = 0;
      int pick = -1;
      for (int p = 0; p < PORTS; p++) begin
        wishing += next_wished[8 * p + c];
      end
      if (stays) begin
        continue;
      end
      if (held[c]) begin
        int length = int'(now - held_since[c]);
        if (length > voq_quad_tb.harness.watch_longest) begin
          voq_quad_tb.harness.watch_longest = length;
        end
      end
      held[c] = 0;
      if (wishing == 0) begin
        continue;
      end
      if (pointer[c] >= 0) begin
        for (int k = 0; k < PORTS && pick < 0; k++) begin
          if (next_wished[8 * ((pointer[c] + k) % PORTS) + c]) begin
            pick = (pointer[c] + k) % PORTS;
          end
        end
        if (wishing > 1) begin
          voq_quad_tb.harness.watch_choices[c]++;
        end
      end else if (reserve_valid[c] && next_wished[8 * field(96'(reserve_port), 2, c) + c]) begin
        pick = field(96'(reserve_port), 2, c);
      end else begin
        mismatch($sformatf("%s: %0d wishes, but the reservation went to no port that has one", where(c), wishing));
        continue;
      end
      held[c] = 1;
      holder[c] = pick;
      pointer[c] = (pick + 1) % PORTS;
      held_since[c] = now;
      voq_quad_tb.harness.watch_passes[c]++;
    end

    for (int r = 0; r < 32; r++) begin
      if (made[r]) begin
        wish_to[r] = saved_dest[r];
        wish_on[r] = saved_vc[r];
      end
      wished[r] = next_wished[r];
    end
  endfunction

  // The registers that the slot's end wrote against the model
  function automatic void compare();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int r = 8 * p + c;
        if (wish_valid[r] != wished[r]) begin
          mismatch($sformatf("%s: port %0d %s a wish, the rules give %s", where(c), p,
                             wish_valid[r] ? string'("holds") : string'("holds no"), wished[r] ? $sformatf("one for destination %0d VC %0d",
                             8 * c + wish_to[r], wish_on[r]) : string'("none")));
          return;
        end
        if (wished[r] && (field(96'(wish_dest), 3, r) != wish_to[r] || field(96'(wish_vc), 2, r) != wish_on[r])) begin
          mismatch($sformatf("%s: port %0d wishes for destination %0d VC %0d, the rules give destination %0d VC %0d", where(c),
                             p, 8 * c + field(96'(wish_dest), 3, r), field(96'(wish_vc), 2, r), 8 * c + wish_to[r], wish_on[r]));
          return;
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (reserve_valid[c] != held[c]) begin
        mismatch($sformatf("%s: the reservation %s, the rules give %s", where(c),
                           reserve_valid[c] ? $sformatf("stands for port %0d", field(96'(reserve_port), 2, c)) : string'("is free"),
                           held[c] ? $sformatf("port %0d", holder[c]) : string'("none")));
        return;
      end
      if (held[c] && (field(96'(reserve_port), 2, c) != holder[c] || field(96'(reserve_dest), 3, c) != wish_to[8 * holder[c] + c]
                      || field(96'(reserve_vc), 2, c) != wish_on[8 * holder[c] + c])) begin
        mismatch($sformatf("%s: the reservation stands for port %0d, destination %0d VC %0d, the rules give port %0d, destination %0d VC %0d",
                           where(c), field(96'(reserve_port), 2, c), 8 * c + field(96'(reserve_dest), 3, c), field(96'(reserve_vc), 2, c),
                           holder[c], 8 * c + wish_to[8 * holder[c] + c], wish_on[8 * holder[c] + c]));
        return;
      end
    end
  endfunction

  // Iteration 1 of the slot that starts now, against the credit rule and the reservation
  function automatic void check_eligible();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int r = 8 * p + c;
        bit away = held[c] && holder[c] != p && field(96'(request_dest), 3, r) == wish_to[8 * holder[c] + c]
                   && field(96'(request_vc), 2, r) == wish_on[8 * holder[c] + c];
        bit passes = request_valid[r] && credit_passes(r);
        bit expected = passes && !(away && fewer_free(r));
        if (first_eligible[r] != expected) begin
          mismatch($sformatf("%s: port %0d's request for destination %0d VC %0d is %seligible, the rules make it %seligible (credit %0d%0d, %s)",
                             where(c), p, 8 * c + field(96'(request_dest), 3, r), field(96'(request_vc), 2, r),
                             first_eligible[r] ? string'("") : string'("not "), expected ? string'("") : string'("not "), request_ok[r], request_two[r],
                             away ? $sformatf("reserved for port %0d", holder[c]) : string'("not reserved for another port")));
          return;
        end
        if (passes && away) begin
          if (fewer_free(r)) begin
            voq_quad_tb.harness.watch_refused[c]++;
          end else begin
            voq_quad_tb.harness.watch_spared[c]++;
          end
        end
      end
    end
  endfunction

  function automatic void save();
    for (int r = 0; r < 32; r++) begin
      saved_target[r] = request_valid[r] && request_high[r] && fair_slot;
      saved_fewer[r] = fewer_free(r);
      saved_dest[r] = field(96'(request_dest), 3, r);
      saved_vc[r] = field(96'(request_vc), 2, r);
    end
    saved = 1;
  endfunction

  // Each slot is judged in the first cycle of the next, when its grant is
  // in the grant register and its updates in the wish and reservation
  // registers. The closed VCs count in the slot's second cycle, when the
  // wishes are updated.
  always @(posedge clk) begin
    now++;
    if (!reset_n) begin
      clear();
    end else if (slot_first) begin
      if (saved) begin
        decide();
        compare();
        voq_quad_tb.harness.watch_slots++;
      end
      check_eligible();
      save();
    end else begin
      for (int v = 0; v < VCS; v++) begin
        saved_zero[v] = east_closed[v];
      end
    end
  end

  // al_first
  // select evaluates a request two cycles before the slot in which the
  // allocator's request register holds it, and tags it with the channel
  // that its registered al_first names in that cycle. In a fair slot that
  // must be the channel that the allocator ranks first for the port,
  // (p + window) mod 8 in window number window.
  logic [2:0] first_now [PORTS];
  bit         first_registered [PORTS];
  bit         first_pin [PORTS];
  logic [2:0] first_seen [PORTS][3];   // in this cycle and the two before
  bit         first_failed;

  assign first_now[0] = voq_quad_tb.dut.u_port0.u_select.u_first_tap.first;
  assign first_now[1] = voq_quad_tb.dut.u_port1.u_select.u_first_tap.first;
  assign first_now[2] = voq_quad_tb.dut.u_port2.u_select.u_first_tap.first;
  assign first_now[3] = voq_quad_tb.dut.u_port3.u_select.u_first_tap.first;
  assign first_registered[0] = voq_quad_tb.dut.u_port0.u_select.u_first_tap.registered;
  assign first_registered[1] = voq_quad_tb.dut.u_port1.u_select.u_first_tap.registered;
  assign first_registered[2] = voq_quad_tb.dut.u_port2.u_select.u_first_tap.registered;
  assign first_registered[3] = voq_quad_tb.dut.u_port3.u_select.u_first_tap.registered;
  assign first_pin[0] = voq_quad_tb.dut.u_port0.u_select.u_first_tap.pin;
  assign first_pin[1] = voq_quad_tb.dut.u_port1.u_select.u_first_tap.pin;
  assign first_pin[2] = voq_quad_tb.dut.u_port2.u_select.u_first_tap.pin;
  assign first_pin[3] = voq_quad_tb.dut.u_port3.u_select.u_first_tap.pin;

  initial begin
    first_failed = 0;
    #1;
    voq_quad_tb.harness.watch_first_live = first_registered[0];
    for (int p = 0; p < PORTS; p++) begin
      if (first_registered[p] != first_registered[0] || (first_pin[p] && !first_registered[p])) begin
        first_failed = 1;
        mismatch($sformatf("allocator watch: partition %0d %s al_first but the watch finds %s register of it in select", p,
                           first_pin[p] ? string'("takes") : string'("does not take"),
                           first_registered[p] ? string'("a") : string'("no")));
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      first_seen[p][2] = first_seen[p][1];
      first_seen[p][1] = first_seen[p][0];
      first_seen[p][0] = first_now[p];
    end
    if (reset_n && slot_first && fair_slot && first_registered[0] && !first_failed) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [2:0] expected;
        expected = 3'(p + int'(window));
        if (first_seen[p][2] !== expected) begin
          first_failed = 1;
          mismatch($sformatf("allocator watch, cycle %0d: in the fair slot of window %0d the allocator ranks channel %0d first for port %0d, but the partition's registered al_first named channel %0d when select evaluated the request",
                             voq_quad_tb.harness.cycle, window, expected, p, first_seen[p][2]));
        end
      end
      voq_quad_tb.harness.watch_first_checks++;
    end
  end

endmodule

bind quad_alloc voq_alloc_watch u_watch (
  .clk            (clk),
  .reset_n        (reset_n),
  .slot_first     (slot_first),
  .fair_slot      (fair_slot),
  .window         (window),
  .east_closed    (east_closed),
  .request_valid  (request_valid),
  .request_high   (request_high),
  .request_vc     (request_vc),
  .request_dest   (request_dest),
  .request_ok     (request_ok),
  .request_two    (request_two),
  .first_eligible (first_eligible),
  .grant_valid    (channel_grant_valid),
  .grant_port     (channel_grant_port),
  .grant_dest     (channel_grant_dest),
  .grant_vc       (channel_grant_vc),
  .wish_valid     (wish_valid),
  .wish_dest      (wish_dest),
  .wish_vc        (wish_vc),
  .reserve_valid  (reserve_valid),
  .reserve_port   (reserve_port),
  .reserve_dest   (reserve_dest),
  .reserve_vc     (reserve_vc)
);
