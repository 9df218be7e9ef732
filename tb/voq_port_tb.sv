// Partition testbench: one voq_port, its request register checked slot by slot
`timescale 1ns/1ps

module voq_port_tb;

  import voq_model_pkg::*;

  localparam int QUEUES = 256;
  localparam int PER_CHANNEL = 32;
  localparam int ROUNDS = 4;
  localparam int TURN_ROUNDS = 4;
  localparam int UP_LIMIT = 95;

  // Fair windows: quad slots 0 to 3 of every 16
  localparam int WINDOW_PERIOD = 16;
  localparam int WINDOW_SLOTS = 4;

  // The bench gives route turns in slot_first cycles, as an even port has
  // them, so a cell whose first beat is on rx in cycle C is linked at the end
  // of cycle C + 5 and counts in its queue from cycle C + 6.
  localparam int LINK_DELAY = 6;

  // Class thresholds of VC0 to VC3. VC2 and VC3 change class while their queues drain.
  localparam int THRESHOLDS [VCS] = '{0, 'h1FF, 2, 1};
  localparam int ALWAYS_LOW = 'h1FF;

  logic clk_core;
  logic rst_n;
  logic [3:0] scan_out;
  logic rx_valid;
  logic rx_sop;
  logic [1:0] rx_vc;
  logic [319:0] rx_data;
  logic [3:0] rx_credit;
  logic rt_req_valid;
  logic [9:0] rt_req_dest;
  logic rt_turn;
  logic [5:0] rt_rsp_port;
  logic rt_rsp_valid;
  logic al_phase;
  logic al_fair;
  logic [2:0] al_first;
  logic [55:0] al_req;
  logic al_grant_valid;
  logic [2:0] al_grant_chan;
  logic [255:0] credit_ok;
  logic xb_valid;
  logic xb_sop;
  logic [1:0] xb_vc;
  logic [2:0] xb_port;
  logic xb_poison;
  logic [319:0] xb_data;
  logic [35:0] cfg_credit_limit;
  logic [35:0] cfg_threshold;
  logic [3:0] cfg_east_closed;
  logic ev_crc;
  logic ev_route;
  logic ev_credit;
  logic ev_nofree;
  logic ev_ecc_corr;
  logic ev_ecc_uncorr;
  logic ev_frame;

  voq_port dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .rx_valid          (rx_valid),
    .rx_sop            (rx_sop),
    .rx_vc             (rx_vc),
    .rx_data           (rx_data),
    .rx_credit         (rx_credit),
    .rt_req_valid      (rt_req_valid),
    .rt_req_dest       (rt_req_dest),
    .rt_turn           (rt_turn),
    .rt_rsp_port       (rt_rsp_port),
    .rt_rsp_valid      (rt_rsp_valid),
    .al_phase          (al_phase),
    .al_fair           (al_fair),
    .al_first          (al_first),
    .al_req            (al_req),
    .al_grant_valid    (al_grant_valid),
    .al_grant_chan     (al_grant_chan),
    .credit_ok         (credit_ok),
    .xb_valid          (xb_valid),
    .xb_sop            (xb_sop),
    .xb_vc             (xb_vc),
    .xb_port           (xb_port),
    .xb_poison         (xb_poison),
    .xb_data           (xb_data),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_threshold     (cfg_threshold),
    .cfg_east_closed   (cfg_east_closed),
    .cfg_inject_single (1'b0),
    .cfg_inject_double (1'b0),
    .ev_crc            (ev_crc),
    .ev_route          (ev_route),
    .ev_credit         (ev_credit),
    .ev_nofree         (ev_nofree),
    .ev_ecc_corr       (ev_ecc_corr),
    .ev_ecc_uncorr     (ev_ecc_uncorr),
    .ev_frame          (ev_frame)
  );

  // ------------------------------------------------------------------
  // clock

  real period_ns;
  longint cycle;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7111;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // bench state
  //
  // Every variable is set here, since the simulator may fill the rest at random.

  voq_model cells;
  bit running;
  longint release_cycle;

  // upstream link layer
  int credits [VCS];
  voq_cell sending [$];
  voq_cell tail;

  // cells on their way into the queue table, and the cycle from which each counts
  int arrival_queue [$];
  longint arrival_due [$];

  // route lookups
  bit answer_due;
  logic [9:0] answer_id;

  // what the bench drove, by cycle modulo 8
  bit phase_at [8];
  bit fair_at [8];
  logic [2:0] first_at [8];
  logic [255:0] credit_at [8];
  bit credit_random;
  int credit_odds;
  logic [255:0] credit_withheld;
  bit normal_held;
  int threshold [VCS];
  int threshold_at [8][VCS];
  bit closed_random;
  logic [3:0] closed_at [8];
  logic [3:0] window_closed;

  // queue counts by cycle modulo 4, and the cells in each queue
  int count_at [4][QUEUES];
  voq_cell queued [QUEUES][$];

  // requests seen, by evaluation cycle modulo 8 and channel, as queue in channel or -1
  int request_at [8][CHANNELS];

  // pointers of each channel (high, low, fair, turn): the queue in channel last granted, -1 while unknown
  int pointer [CHANNELS][4];

  // The quad's port number behind al_first. A new one takes effect only
  // while al_fair is low, so that a window keeps its first channel.
  int port_number;
  int port_next;

  // Turn of each channel as queue in channel, -1 for none, and the
  // evaluation that recorded it. The period and cause of the last drop go
  // into the messages.
  int turn [CHANNELS];
  longint turn_recorded [CHANNELS];
  longint turn_dropped_period [CHANNELS];
  string turn_dropped_by [CHANNELS];

  // Whether the turn has been asked for in the window that ranks its
  // channel first. Cleared by any evaluation outside that window.
  bit turn_asked_first [CHANNELS];

  // Turn requests that the bench refused, by the cycle of their answer
  // modulo 8 and channel, as queue in channel or -1, and whether they went
  // out in the window that ranks their channel first
  int refused_at [8][CHANNELS];
  bit refused_first_at [8][CHANNELS];
  bit refused_both_at [8][CHANNELS];

  // Window target of each channel as queue in channel, -1 for none, with the
  // evaluation and period that recorded it and its place in the picker's
  // doubled span (the queue above the fair pointer, 32 more at or below it).
  int target [CHANNELS];
  longint target_recorded [CHANNELS];
  longint target_period [CHANNELS];
  int target_position [CHANNELS];
  bit target_stood [CHANNELS];

  // period of each channel's last target drop, and its cause (0 grant, 1 skip)
  longint dropped_period [CHANNELS];
  int dropped_by [CHANNELS];

  // Grants the bench gives as the allocator, and their effects in the
  // partition. A request's kind is 0 high, 1 low, 2 target, 3 turn, or 4 for
  // a queue asked for as both the turn and the target.
  int grant_at [8];
  int dequeue_queue_at [8];
  int dequeue_kind_at [8];
  int dequeue_high_at [8];
  longint dequeue_evaluated_at [8];
  voq_cell departures [$];
  longint departure_due [$];
  voq_cell leaving;

  // requests by channel and queue class (low, high)
  int normal_requests [CHANNELS][2];
  int target_requests [CHANNELS][2];
  int window_picks [CHANNELS][2];
  int turn_requests [CHANNELS];

  // what the run reached
  int checked_requests;
  int pointed_requests;
  int creditless_targets;
  int standing_targets;
  int passed_over;
  int fallbacks;
  int skips;
  int target_grants;
  int late_grants;
  int after_drop [2];
  int cells_out;

  // turns
  int turn_records;
  int turns_kept;
  int turns_ahead;
  int turns_yielded;
  int turns_blocked;
  int turn_other_grants;
  int turn_late_grants;
  int turn_drops [5];
  int refusals_kept;
  int refusals_earlier;
  int credit_taken;

  // queues that were both turn and target
  int both_requests;
  int both_grants;
  int both_refusals;
  int both_late_grants;

  // closed VCs
  int closed_skips;
  int closed_skip_picks;
  int closed_records;
  int other_closed_targets;
  int closed_before;
  int closed_after;
  int closed_inside;
  int closed_between;

  // span positions asked for against another normal pick
  bit [2*PER_CHANNEL-1:0] reached [CHANNELS];

  // Queue of the last fair grant by class (high, low), kept until a normal
  // request shows that the class pointer did not follow it.
  int fair_moved [CHANNELS][2];
  int pointer_held [CHANNELS][2];

  // target sweeps
  bit sweep_on;
  bit sweep_lone;
  bit sweep_high;
  longint sweep_first;
  int sweep_sent;
  int sweep_order [$];

  initial begin
    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_vc = '0;
    rx_data = '0;
    rt_turn = 1'b1;
    rt_rsp_port = '0;
    rt_rsp_valid = 1'b0;
    al_phase = 1'b1;
    al_fair = 1'b0;
    port_number = 0;
    port_next = 0;
    al_first = 3'd0;
    al_grant_valid = 1'b0;
    al_grant_chan = '0;
    credit_ok = '0;
    cfg_east_closed = '0;
    for (int v = 0; v < VCS; v++) begin
      cfg_credit_limit[9 * v +: 9] = 9'(UP_LIMIT);
      cfg_threshold[9 * v +: 9] = 9'(THRESHOLDS[v]);
      threshold[v] = THRESHOLDS[v];
      credits[v] = 0;
    end
    cells = new();
    running = 0;
    release_cycle = 0;
    tail = null;
    leaving = null;
    answer_due = 0;
    answer_id = '0;
    credit_random = 0;
    credit_odds = 4;
    credit_withheld = '0;
    normal_held = 0;
    closed_random = 0;
    window_closed = '0;
    for (int i = 0; i < 8; i++) begin
      phase_at[i] = 1;
      fair_at[i] = 0;
      first_at[i] = '0;
      credit_at[i] = '0;
      closed_at[i] = '0;
      grant_at[i] = -1;
      dequeue_queue_at[i] = -1;
      dequeue_kind_at[i] = 0;
      dequeue_high_at[i] = 0;
      dequeue_evaluated_at[i] = 0;
      threshold_at[i] = THRESHOLDS;
      for (int c = 0; c < CHANNELS; c++) begin
        request_at[i][c] = -1;
        refused_at[i][c] = -1;
        refused_first_at[i][c] = 0;
        refused_both_at[i][c] = 0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_at[i][q] = 0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++) begin
        pointer[c][k] = -1;
      end
      turn[c] = -1;
      turn_recorded[c] = 0;
      turn_dropped_period[c] = -1;
      turn_dropped_by[c] = "";
      turn_asked_first[c] = 0;
      turn_requests[c] = 0;
      target[c] = -1;
      target_recorded[c] = 0;
      target_period[c] = 0;
      target_position[c] = -1;
      target_stood[c] = 0;
      dropped_period[c] = -1;
      dropped_by[c] = 0;
      normal_requests[c] = '{0, 0};
      target_requests[c] = '{0, 0};
      window_picks[c] = '{0, 0};
      reached[c] = '0;
      fair_moved[c] = '{-1, -1};
      pointer_held[c] = '{0, 0};
    end
    checked_requests = 0;
    pointed_requests = 0;
    creditless_targets = 0;
    standing_targets = 0;
    passed_over = 0;
    fallbacks = 0;
    skips = 0;
    target_grants = 0;
    late_grants = 0;
    after_drop = '{0, 0};
    cells_out = 0;
    turn_records = 0;
    turns_kept = 0;
    turns_ahead = 0;
    turns_yielded = 0;
    turns_blocked = 0;
    turn_other_grants = 0;
    turn_late_grants = 0;
    turn_drops = '{0, 0, 0, 0, 0};
    refusals_kept = 0;
    refusals_earlier = 0;
    credit_taken = 0;
    both_requests = 0;
    both_grants = 0;
    both_refusals = 0;
    both_late_grants = 0;
    closed_skips = 0;
    closed_skip_picks = 0;
    closed_records = 0;
    other_closed_targets = 0;
    closed_before = 0;
    closed_after = 0;
    closed_inside = 0;
    closed_between = 0;
    sweep_on = 0;
    sweep_lone = 0;
    sweep_high = 0;
    sweep_first = 0;
    sweep_sent = -1;
  end

  // ------------------------------------------------------------------
  // the quad around the partition, one cycle per falling edge

  // Slot phase and fair windows as the quad drives them. Quad slot s starts
  // when slot_first is high, and al_fair then names slot s + 2.
  function automatic bit slot_first(longint at);
    return !running || (at - release_cycle) % 2 == 0;
  endfunction

  // quad slot of the request that the partition evaluates after cycle at
  function automatic longint slot_ahead(longint at);
    return (at - release_cycle) / 2 + 2;
  endfunction

  function automatic bit fair_ahead(longint at);
    return running && slot_ahead(at) % WINDOW_PERIOD < WINDOW_SLOTS;
  endfunction

  // Channel that port p ranks first in the window that al_fair names, or in
  // the next one between windows. Window m counts from the reset, and
  // channel (p + m) mod 8 is first in it.
  function automatic logic [2:0] first_ahead(longint at);
    longint slot = slot_ahead(at);
    if (!running) begin
      return 3'(port_number);
    end
    return 3'(port_number + slot / WINDOW_PERIOD + (slot % WINDOW_PERIOD < WINDOW_SLOTS ? 0 : 1));
  endfunction

  always @(negedge clk_core) begin
    longint now;
    now = cycle;
    count_step(now);
    if (running && !phase_at[(now - 2) % 8]) begin
      check_requests(now - 1);
    end
    if (running) begin
      check_departures(now);
      check_events(now);
    end

    al_phase = slot_first(now);
    rt_turn = slot_first(now);
    al_fair = fair_ahead(now);
    if (!al_fair) begin
      port_number = port_next;
    end
    al_first = first_ahead(now);
    drive_upstream(now);
    drive_route();
    if (sweep_on) begin
      drive_sweep(now);
    end else begin
      threshold = THRESHOLDS;
      if (credit_random && now % 4 == 0) begin
        for (int i = 0; i < 256; i++) begin
          credit_ok[i] = ($urandom % credit_odds) != 0;
        end
      end else if (!credit_random) begin
        credit_ok = '0;
      end
      credit_ok &= ~credit_withheld;
      hide_late_turn(now);
      if (credit_random && al_fair) begin
        take_credit();
      end
    end
    for (int v = 0; v < VCS; v++) begin
      cfg_threshold[9 * v +: 9] = 9'(threshold[v]);
    end
    if (closed_random) begin
      drive_closed();
    end else begin
      cfg_east_closed = '0;
    end
    al_grant_valid = grant_at[now % 8] >= 0;
    al_grant_chan = al_grant_valid ? 3'(grant_at[now % 8]) : 3'($urandom);
    grant_at[now % 8] = -1;

    phase_at[now % 8] = al_phase;
    fair_at[now % 8] = al_fair;
    first_at[now % 8] = al_first;
    credit_at[now % 8] = credit_ok;
    threshold_at[now % 8] = threshold;
    closed_at[now % 8] = cfg_east_closed;
  end

  // Ahead of window evaluations the bench now and then takes the credit of a
  // standing turn that still has it, so that the window finds it without.
  task automatic take_credit();
    for (int c = 0; c < CHANNELS; c++) begin
      if (turn[c] >= 0 && credit_ok[c * PER_CHANNEL + turn[c]] && $urandom % 32 == 0) begin
        credit_ok[c * PER_CHANNEL + turn[c]] = 1'b0;
        credit_taken++;
      end
    end
  endtask

  // The grant of a queue asked for as both turn and target also drops a turn
  // recorded after its request. That turn is mostly recorded again at the
  // next normal evaluation from the same pointer, so a turn left standing in
  // error would not show. The bench therefore takes its credit from the
  // evaluation that sees the grant, and the turn recorded there is another.
  task automatic hide_late_turn(longint now);
    int q = dequeue_queue_at[(now + 1) % 8];
    int c;
    if (q < 0 || dequeue_kind_at[(now + 1) % 8] != 4) begin
      return;
    end
    c = q / PER_CHANNEL;
    if (turn[c] >= 0 && turn_recorded[c] > dequeue_evaluated_at[(now + 1) % 8]) begin
      credit_ok[c * PER_CHANNEL + turn[c]] = 1'b0;
      both_late_grants++;
    end
  endtask

  // Closures start about once in 24 cycles and last about 8, changing at
  // any cycle, so they fall inside windows, across window edges and in the
  // normal slots where targets are recorded.
  task automatic drive_closed();
    if (cfg_east_closed == '0) begin
      if ($urandom % 24 == 0) begin
        cfg_east_closed = $urandom % 2 == 0 ? 4'(1 << ($urandom % 4)) : 4'(1 + $urandom % 15);
      end
    end else if ($urandom % 4 == 0) begin
      cfg_east_closed = $urandom % 2 == 0 ? 4'(1 + $urandom % 15) : 4'd0;
    end
  endtask

  // Step i of a sweep takes two periods of 16 slots and targets queue
  // j = sweep_order[i] of every channel. Window A asks for j, with every
  // queue's credit in a full sweep and with none in a lone one. Its normal
  // slots give credit to j alone, from slot 6, 7 or 8 by channel so that the
  // channels' requests for j fall in different slots, and the bench grants
  // them. Window B then skips j, with every queue's credit in a full sweep.
  // In a full sweep j's VC takes the sweep's class and the other VCs the
  // other one for period A, and every VC takes the sweep's class for period
  // B. A lone sweep keeps every queue high and sends the next step's cells as
  // window A starts, so that they fill between the pointer and j.
  //
  // In a full sweep channel i mod 8 holds three cells in j and has the
  // target requests of window slots 0 and 2 granted. The second grant lands
  // after the next target was recorded and drops it, and the cell left in j
  // shows in window B that the class pointer stayed where it was.
  task automatic drive_sweep(longint now);
    longint slot = slot_ahead(now);
    longint step = slot / WINDOW_PERIOD - sweep_first;
    longint coming = (slot + 1) / WINDOW_PERIOD - sweep_first;
    int place = int'(slot % WINDOW_PERIOD);
    int own_threshold = sweep_high ? 0 : ALWAYS_LOW;
    int other_threshold = sweep_high ? ALWAYS_LOW : 0;
    int j;
    credit_ok = '0;
    threshold = THRESHOLDS;

    // thresholds one slot ahead, since the class bit lags
    if (coming >= 0 && coming / 2 < sweep_order.size()) begin
      j = sweep_order[coming / 2];
      for (int v = 0; v < VCS; v++) begin
        if (sweep_lone) begin
          threshold[v] = 0;
        end else if (coming % 2 == 1 || v == j % 4) begin
          threshold[v] = own_threshold;
        end else begin
          threshold[v] = other_threshold;
        end
      end
    end
    if (step < 0 || step / 2 >= sweep_order.size()) begin
      return;
    end

    j = sweep_order[step / 2];
    if (place < WINDOW_SLOTS) begin
      if (!sweep_lone) begin
        credit_ok = '1;
      end
    end else if (step % 2 == 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_ok[c * PER_CHANNEL + j] = place >= 6 + c % 3 && (sweep_lone || c != (step / 2) % CHANNELS);
      end
    end

    // next lone target
    if (sweep_lone && step % 2 == 0 && place == 0 && sweep_sent != step / 2 && step / 2 + 1 < sweep_order.size()) begin
      sweep_sent = int'(step / 2);
      send_cells(sweep_order[step / 2 + 1]);
    end
  endtask

  // A grant to a request evaluated in cycle E drops its queue's count and
  // moves its pointer at the end of cycle E + 5. So does a refusal of a turn
  // request to the turn, and the evaluation in E + 6 sees both.
  task automatic count_step(longint now);
    int q;
    count_at[now % 4] = count_at[(now + 3) % 4];
    while (arrival_due.size() > 0 && arrival_due[0] <= now) begin
      q = arrival_queue.pop_front();
      count_at[now % 4][q]++;
      void'(arrival_due.pop_front());
    end

    q = dequeue_queue_at[now % 8];
    if (q >= 0) begin
      int c = q / PER_CHANNEL;
      int j = q % PER_CHANNEL;
      int kind = dequeue_kind_at[now % 8];
      bit as_target = kind == 2 || kind == 4;
      bit as_turn = kind == 3 || kind == 4;
      count_at[now % 4][q]--;
      if (kind == 4) begin
        both_grants++;
      end
      if (as_target) begin
        // The grant of a target request drops whatever target stands, also
        // one recorded after that request.
        pointer[c][2] = j;
        target_grants++;
        if (target[c] >= 0) begin
          if (target_recorded[c] > dequeue_evaluated_at[now % 8]) begin
            late_grants++;
          end
          dropped_period[c] = slot_ahead(now - 1) / WINDOW_PERIOD;
          dropped_by[c] = 0;
        end
        target[c] = -1;
        fair_moved[c][dequeue_high_at[now % 8] ? 0 : 1] = j;
      end
      if (as_turn) begin
        // Like a target grant, the grant of a turn request drops whatever
        // turn stands.
        pointer[c][3] = j;
        if (turn[c] >= 0) begin
          if (turn_recorded[c] > dequeue_evaluated_at[now % 8]) begin
            turn_late_grants++;
          end
          turn_drops[0]++;
          turn_dropped_period[c] = slot_ahead(now - 1) / WINDOW_PERIOD;
          turn_dropped_by[c] = "a grant";
        end
        turn[c] = -1;
      end
      if (kind < 2) begin
        pointer[c][kind] = j;
        fair_moved[c][kind] = -1;
      end
      if (!as_turn && turn[c] == j) begin
        turn_other_grants++;
      end
      dequeue_queue_at[now % 8] = -1;
    end

    // Refusals drop the turn only in the window that ranks the channel first,
    // and only when they name it. The refusal of a queue that was also the
    // target leaves the target standing.
    for (int c = 0; c < CHANNELS; c++) begin
      int j = refused_at[now % 8][c];
      if (j < 0) begin
        continue;
      end
      if (refused_first_at[now % 8][c] && turn[c] == j) begin
        if (refused_both_at[now % 8][c]) begin
          both_refusals++;
        end
        turn_drops[4]++;
        turn_dropped_period[c] = slot_ahead(now - 1) / WINDOW_PERIOD;
        turn_dropped_by[c] = "a refusal";
        pointer[c][3] = j;
        turn[c] = -1;
      end else if (refused_first_at[now % 8][c] && turn[c] >= 0) begin
        refusals_earlier++;
      end else if (turn[c] == j) begin
        refusals_kept++;
      end
      refused_at[now % 8][c] = -1;
    end
  endtask

  // ------------------------------------------------------------------
  // the request register against the specification (section Select)

  // first queue of the set after the pointer
  function automatic int round_robin(logic [PER_CHANNEL-1:0] set, int last);
    for (int step = 1; step <= PER_CHANNEL; step++) begin
      int j = (last + step) % PER_CHANNEL;
      if (set[j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  // any queue of the set after the pointer and before the target
  function automatic bit between(logic [PER_CHANNEL-1:0] set, int last, int goal);
    if (last < 0) begin
      return 0;
    end
    for (int j = (last + 1) % PER_CHANNEL; j != goal; j = (j + 1) % PER_CHANNEL) begin
      if (set[j]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string queue_name(int j);
    return $sformatf("queue %0d (port %0d VC %0d)", j, j / 4, j % 4);
  endfunction

  // A target is recorded only where none stands. The fair pointer is
  // unknown until the first target is granted or skipped, and the run
  // starts with one queue a channel so that the first target is known.
  task automatic record_target(int c, logic [PER_CHANNEL-1:0] stocked, longint evaluated, longint period);
    int last = pointer[c][2];
    if (stocked == 0) begin
      return;
    end
    if (last < 0 && $countones(stocked) > 1) begin
      mismatch($sformatf("cycle %0d channel %0d: the bench cannot tell the target among %0d queues before the fair pointer is known",
                         evaluated, c, $countones(stocked)));
      return;
    end
    target[c] = round_robin(stocked, last < 0 ? 0 : last);
    target_recorded[c] = evaluated;
    target_period[c] = period;
    target_stood[c] = 0;
    target_position[c] = -1;
    if (last >= 0) begin
      target_position[c] = target[c] > last ? target[c] : target[c] + PER_CHANNEL;
    end
  endtask

  // A turn is recorded the same way from the queues with cells and credit
  // in an open VC, and its pointer is unknown until the first turn is
  // granted, refused or skipped.
  task automatic record_turn(int c, logic [PER_CHANNEL-1:0] ready, longint evaluated);
    int last = pointer[c][3];
    if (ready == 0) begin
      return;
    end
    if (last < 0 && $countones(ready) > 1) begin
      mismatch($sformatf("cycle %0d channel %0d: the bench cannot tell the turn among %0d queues before the turn pointer is known",
                         evaluated, c, $countones(ready)));
      return;
    end
    turn[c] = round_robin(ready, last < 0 ? 0 : last);
    turn_recorded[c] = evaluated;
    turn_records++;
  endtask

  // The request evaluated in cycle E is on al_req in cycle E + 1. It sees
  // the count of cycle E, the class bit of the count in E - 1 against the
  // threshold driven in E - 2, the credit, closed VCs, fair flag and first
  // channel driven in E - 1, and the two requests before it in flight.
  task automatic check_requests(longint evaluated);
    int grantable [$];
    bit grantable_high [$];
    int pick = -1;
    int first_turn = -1;
    int asked_turn [CHANNELS];
    bit asked_first [CHANNELS];
    bit asked_both [CHANNELS];
    int index = int'(evaluated % 8);
    longint period = slot_ahead(evaluated - 1) / WINDOW_PERIOD;
    bit fair = fair_at[(evaluated - 1) % 8];
    int first = int'(first_at[(evaluated - 1) % 8]);
    logic [255:0] credit = credit_at[(evaluated - 1) % 8];
    logic [3:0] closed = closed_at[(evaluated - 1) % 8];

    // closures changed inside a window and between windows
    if (fair && fair_at[(evaluated - 3) % 8] && closed != closed_at[(evaluated - 3) % 8]) begin
      closed_inside++;
    end
    if (fair && !fair_at[(evaluated - 3) % 8] && closed != window_closed) begin
      closed_between++;
    end
    if (fair) begin
      window_closed = closed;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [PER_CHANNEL-1:0] stocked;
      logic [PER_CHANNEL-1:0] unblocked;
      logic [PER_CHANNEL-1:0] ready;
      logic [PER_CHANNEL-1:0] eligible;
      logic [PER_CHANNEL-1:0] high;
      logic [PER_CHANNEL-1:0] chosen_from;
      logic [6:0] field = al_req[7 * c +: 7];
      int kind;
      int expected;
      int goal = target[c];
      int standing = turn[c];
      int seen = int'(field[2:0]) * 4 + int'(field[4:3]);
      bit ask_turn = 0;
      bit ask_target = 0;
      bit both;
      bit yields;
      bit turn_passed = 0;
      bit closed_skip = 0;
      bit class_bit;
      string where;
      string wanted;

      for (int j = 0; j < PER_CHANNEL; j++) begin
        int q = c * PER_CHANNEL + j;
        int in_flight = int'(request_at[(evaluated + 6) % 8][c] == j) + int'(request_at[(evaluated + 4) % 8][c] == j);
        stocked[j] = count_at[evaluated % 4][q] > 0;
        unblocked[j] = count_at[evaluated % 4][q] > in_flight;
        eligible[j] = credit[q] && unblocked[j];
        ready[j] = stocked[j] && !closed[j % 4] && credit[q];
        high[j] = count_at[(evaluated + 3) % 4][q] > threshold_at[(evaluated - 2) % 8][j % 4];
      end
      where = $sformatf("cycle %0d channel %0d", evaluated, c);

      // normal pick
      if ((eligible & high) != 0) begin
        kind = 0;
        chosen_from = eligible & high;
        wanted = "eligible high-class";
      end else begin
        kind = 1;
        chosen_from = eligible;
        wanted = "eligible low-class";
      end
      expected = pointer[c][kind] < 0 ? -1 : round_robin(chosen_from, pointer[c][kind]);

      // decisions next to a change of the closed flag
      if (fair && goal >= 0 && stocked[goal]) begin
        if (closed_at[(evaluated - 2) % 8][goal % 4] != closed[goal % 4]) begin
          closed_before++;
        end
        if (closed_at[evaluated % 8][goal % 4] != closed[goal % 4]) begin
          closed_after++;
        end
      end

      // turn
      // In the window that ranks the channel first, a turn asked for once
      // there gives way to an unblocked target, so the target gets a slot of
      // that window while the turn's first answer is still on its way.
      asked_turn[c] = -1;
      asked_first[c] = fair && first == c;
      yields = asked_first[c] && turn_asked_first[c] && goal >= 0 && stocked[goal] && !closed[goal % 4] && unblocked[goal];
      if (fair && standing < 0) begin
        if (turn_dropped_period[c] == period) begin
          where = {where, $sformatf(" (window, turn dropped by %s)", turn_dropped_by[c])};
        end else begin
          where = {where, " (window, no turn)"};
        end
      end else if (fair && !ready[standing]) begin
        int cause;
        if (!stocked[standing]) begin
          cause = 1;
          turn_dropped_by[c] = "a skip without cells";
        end else if (closed[standing % 4]) begin
          cause = 2;
          turn_dropped_by[c] = "a skip in a closed VC";
        end else begin
          cause = 3;
          turn_dropped_by[c] = "a skip without credit";
        end
        where = {where, $sformatf(" (window, turn %0d dropped by %s)", standing, turn_dropped_by[c])};
        turn_drops[cause]++;
        turn_dropped_period[c] = period;
        pointer[c][3] = standing;
        turn[c] = -1;
      end else if (fair && !unblocked[standing]) begin
        where = {where, $sformatf(" (window, turn %0d blocked by its own requests)", standing)};
        turns_blocked++;
      end else if (yields) begin
        where = {where, $sformatf(" (window, turn %0d asked for already, first channel)", standing)};
        turns_yielded++;
        turn_passed = 1;
      end else if (fair) begin
        if (asked_first[c]) begin
          where = {where, $sformatf(" (window, turn %0d, first channel)", standing)};
        end else begin
          where = {where, $sformatf(" (window, turn %0d)", standing)};
        end
        ask_turn = 1;
      end else if (standing >= 0) begin
        if (pointer[c][3] >= 0 && round_robin(ready, pointer[c][3]) != standing) begin
          turns_kept++;
        end
      end else begin
        record_turn(c, ready, evaluated);
      end
      turn_asked_first[c] = asked_first[c] && (turn_asked_first[c] || ask_turn);

      // window target
      if (fair && goal < 0) begin
        if (dropped_period[c] == period) begin
          where = {where, " (window, target dropped)"};
          after_drop[dropped_by[c]]++;
        end else begin
          where = {where, " (window, no target)"};
        end
      end else if (fair && (!stocked[goal] || closed[goal % 4])) begin
        if (stocked[goal]) begin
          where = {where, $sformatf(" (window, target %0d of closed VC %0d skipped)", goal, goal % 4)};
          closed_skips++;
          closed_skip = 1;
        end else begin
          where = {where, $sformatf(" (window, target %0d skipped)", goal)};
        end
        skips++;
        pointer[c][2] = goal;
        target[c] = -1;
        dropped_period[c] = period;
        dropped_by[c] = 1;
      end else if (fair && !unblocked[goal]) begin
        where = {where, $sformatf(" (window, target %0d blocked by its own requests)", goal)};
        if (!ask_turn) begin
          fallbacks++;
        end
      end else if (fair && ask_turn && goal == standing) begin
        where = {where, $sformatf(" (window, target %0d is the turn)", goal)};
        ask_target = 1;
      end else if (fair && ask_turn) begin
        where = {where, $sformatf(" (window, target %0d behind the turn)", goal)};
        turns_ahead++;
      end else if (turn_passed) begin
        where = {where, $sformatf(" (window, target %0d ahead of the turn)", goal)};
        ask_target = 1;
      end else if (fair) begin
        where = {where, $sformatf(" (window, target %0d)", goal)};
        ask_target = 1;
      end else if (goal < 0) begin
        record_target(c, stocked, evaluated, period);
        if (target[c] >= 0 && closed[target[c] % 4]) begin
          closed_records++;
        end
      end

      // A queue is both where the turn is asked for and is the target, or
      // yields in its first window to a target that is itself. A turn that
      // this evaluation dropped for want of credit no longer counts.
      both = ask_target && turn[c] >= 0 && turn[c] == goal;
      asked_both[c] = both;

      request_at[index][c] = field[6] ? seen : -1;
      if (field[6] != (ask_turn || ask_target || eligible != 0)) begin
        if (ask_turn) begin
          where = {where, ", turn asked for"};
        end else if (ask_target) begin
          where = {where, ", target asked for"};
        end
        mismatch($sformatf("%s: request valid %b, but %0d queues are eligible", where, field[6], $countones(eligible)));
        continue;
      end
      if (!field[6]) begin
        continue;
      end
      checked_requests++;

      // turn that is also the target, with class bit 1
      if (both) begin
        kind = 4;
        pointed_requests++;
        if (seen != goal) begin
          mismatch($sformatf("%s: request names %s, the turn and window target is %s", where, queue_name(seen),
                             queue_name(goal)));
        end else if (!field[5]) begin
          mismatch($sformatf("%s: request for %s, both the turn and the window target, has class bit 0", where,
                             queue_name(seen)));
        end
        both_requests++;
        asked_turn[c] = seen;

      // turn request, ahead of the target and with class bit 0
      end else if (ask_turn) begin
        kind = 3;
        pointed_requests++;
        if (seen != standing) begin
          mismatch($sformatf("%s: request names %s, the turn is %s", where, queue_name(seen), queue_name(standing)));
        end else if (field[5]) begin
          mismatch($sformatf("%s: request for the turn %s has class bit 1", where, queue_name(seen)));
        end
        turn_requests[c]++;
        asked_turn[c] = seen;

      // target request, with or without credit
      end else if (ask_target) begin
        kind = 2;
        pointed_requests++;
        if (seen != goal) begin
          mismatch($sformatf("%s: request names %s, the window target is %s", where, queue_name(seen), queue_name(goal)));
        end else if (!field[5]) begin
          mismatch($sformatf("%s: request for the window target %s has class bit 0", where, queue_name(seen)));
        end
        target_requests[c][high[seen]]++;
        if (!credit[c * PER_CHANNEL + seen]) begin
          creditless_targets++;
        end
        if (closed != '0) begin
          other_closed_targets++;
        end
        if (!target_stood[c] && period >= target_period[c] + 2) begin
          standing_targets++;
          target_stood[c] = 1;
        end
        if (between(stocked, pointer[c][2], goal)) begin
          passed_over++;
        end
        if (target_position[c] > 0 && (!chosen_from[seen] || (expected >= 0 && expected != seen))) begin
          reached[c][target_position[c]] = 1'b1;
        end

      // normal pick, in a window with class bit 0
      end else begin
        class_bit = fair ? 1'b0 : high[seen];
        if (!chosen_from[seen]) begin
          mismatch($sformatf("%s: request names %s, which is not among the %s queues %h", where, queue_name(seen), wanted,
                             chosen_from));
        end else if (expected >= 0 && expected != seen) begin
          mismatch($sformatf("%s: request names %s, the pointer at %0d gives %s", where, queue_name(seen), pointer[c][kind],
                             queue_name(expected)));
        end else if (field[5] != class_bit) begin
          mismatch($sformatf("%s: %s request for %s has class bit %b, not %b", where, fair ? "window" : "normal",
                             queue_name(seen), field[5], class_bit));
        end
        if (expected >= 0) begin
          pointed_requests++;
        end
        if (closed_skip) begin
          closed_skip_picks++;
        end
        if (fair) begin
          window_picks[c][high[seen]]++;
        end else begin
          normal_requests[c][high[seen]]++;
        end

        // class pointer kept through a fair grant
        if (fair_moved[c][kind] >= 0 && expected >= 0 && round_robin(chosen_from, fair_moved[c][kind]) != expected) begin
          pointer_held[c][kind]++;
          fair_moved[c][kind] = -1;
        end
      end

      // The allocator grants only requests whose east credit is there.
      if (credit[c * PER_CHANNEL + seen]) begin
        if (ask_turn && asked_first[c]) begin
          first_turn = grantable.size();
        end
        grantable.push_back(c * 8 + kind);
        grantable_high.push_back(high[seen]);
      end
    end

    // The bench grants one request in most slots, in the cycle that the
    // allocator's grant register would hold it. Half the window slots go to
    // a target request where one can be granted, so that one target often
    // has several of its requests granted.
    //
    // In its first window a channel grants the turn request, which has its
    // credit, ahead of every other. The bench still refuses half of them, as
    // a credit lost on the way to the allocator would, so that turns are
    // dropped by refusals as well as by grants.
    if (sweep_on) begin
      pick = sweep_grant(evaluated, grantable);
    end else if (first_turn >= 0 && $urandom % 2 == 0) begin
      pick = first_turn;
    end else if (grantable.size() > 0 && $urandom % 4 < (fair || !normal_held ? 3 : 1)) begin
      int targets [$];
      int others [$];
      foreach (grantable[k]) begin
        if (k == first_turn) begin
          continue;
        end
        others.push_back(k);
        if (grantable[k] % 8 == 2 || grantable[k] % 8 == 4) begin
          targets.push_back(k);
        end
      end
      if (fair && targets.size() > 0 && $urandom % 2 == 0) begin
        pick = targets[$urandom % targets.size()];
      end else if (others.size() > 0) begin
        pick = others[$urandom % others.size()];
      end
    end

    // turn requests left without a grant
    for (int c = 0; c < CHANNELS; c++) begin
      if (asked_turn[c] >= 0 && (pick < 0 || grantable[pick] / 8 != c)) begin
        refused_at[(evaluated + 6) % 8][c] = asked_turn[c];
        refused_first_at[(evaluated + 6) % 8][c] = asked_first[c];
        refused_both_at[(evaluated + 6) % 8][c] = asked_both[c];
      end
    end

    if (pick >= 0) begin
      int c = grantable[pick] / 8;
      int q = c * PER_CHANNEL + request_at[index][c];
      grant_at[(evaluated + 4) % 8] = c;
      dequeue_queue_at[(evaluated + 6) % 8] = q;
      dequeue_kind_at[(evaluated + 6) % 8] = grantable[pick] % 8;
      dequeue_high_at[(evaluated + 6) % 8] = grantable_high[pick];
      dequeue_evaluated_at[(evaluated + 6) % 8] = evaluated;
      if (queued[q].size() == 0) begin
        mismatch($sformatf("cycle %0d: granted queue %0d holds no cell", evaluated, q));
      end else begin
        departures.push_back(queued[q].pop_front());
        departure_due.push_back(evaluated + 8);
      end
    end
  endtask

  // Window A of step i: the target requests of channel i mod 8 in slots 0
  // and 2 of a full sweep, then every other channel's request for j.
  function automatic int sweep_grant(longint evaluated, int grantable [$]);
    longint slot = slot_ahead(evaluated - 1);
    longint step = slot / WINDOW_PERIOD - sweep_first;
    int place = int'(slot % WINDOW_PERIOD);
    int favoured;
    int j;
    if (step < 0 || step / 2 >= sweep_order.size() || step % 2 != 0) begin
      return -1;
    end
    j = sweep_order[step / 2];
    favoured = sweep_lone ? -1 : int'((step / 2) % CHANNELS);
    foreach (grantable[k]) begin
      int c = grantable[k] / 8;
      if (grantable[k] % 8 == 2 || grantable[k] % 8 == 4) begin
        if ((place == 0 || place == 2) && c == favoured) begin
          return k;
        end
      end else if (place >= WINDOW_SLOTS && c != favoured && request_at[evaluated % 8][c] == j) begin
        return k;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // cells on xb, beat 0 three cycles after the grant register

  task automatic check_departures(longint now);
    if (leaving != null) begin
      if (!xb_valid || xb_sop || xb_data != leaving.beat1 || xb_poison) begin
        mismatch($sformatf("cycle %0d: second beat of cell %0d wrong (valid %b, sop %b, poison %b)", now, leaving.serial,
                           xb_valid, xb_sop, xb_poison));
      end
      leaving = null;
    end else if (xb_valid) begin
      if (departures.size() == 0 || !xb_sop) begin
        mismatch($sformatf("cycle %0d: a beat on xb that no grant asked for", now));
      end else begin
        voq_cell record = departures.pop_front();
        longint due = departure_due.pop_front();
        int dest = record.id % DEST_PORTS;
        if (due != now || xb_data != record.beat0 || int'(xb_vc) != record.vc || int'(xb_port) != dest % 8 || xb_poison) begin
          mismatch($sformatf("cycle %0d: cell %0d (destination %0d VC %0d, due in cycle %0d) left as VC %0d port %0d, data %s",
                             now, record.serial, dest, record.vc, due, xb_vc, xb_port,
                             xb_data == record.beat0 ? "right" : "wrong"));
        end
        leaving = record;
        cells_out++;
      end
    end
    if (departures.size() > 0 && departure_due[0] < now) begin
      mismatch($sformatf("cycle %0d: cell %0d due in cycle %0d did not leave", now, departures[0].serial, departure_due[0]));
      void'(departures.pop_front());
      void'(departure_due.pop_front());
    end
  endtask

  task automatic check_events(longint now);
    if ({ev_crc, ev_route, ev_credit, ev_nofree, ev_ecc_corr, ev_ecc_uncorr, ev_frame} != 0) begin
      mismatch($sformatf("cycle %0d: error event %b (CRC, route, credit, no free cell, ECC, ECC, framing)", now,
                         {ev_crc, ev_route, ev_credit, ev_nofree, ev_ecc_corr, ev_ecc_uncorr, ev_frame}));
    end
  endtask

  // ------------------------------------------------------------------
  // upstream: cells back to back, each on a credit seen in an earlier cycle

  task automatic drive_upstream(longint now);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_vc = 2'($urandom);
    rx_data = random_beat();
    if (tail != null) begin
      rx_valid = 1'b1;
      rx_vc = 2'(tail.vc);
      rx_data = tail.beat1;
      tail = null;
    end else if (sending.size() > 0 && credits[sending[0].vc] > 0) begin
      voq_cell record = sending.pop_front();
      credits[record.vc]--;
      rx_valid = 1'b1;
      rx_sop = 1'b1;
      rx_vc = 2'(record.vc);
      rx_data = record.beat0;
      tail = record;
      arrival_queue.push_back((record.id % DEST_PORTS) * 4 + record.vc);
      arrival_due.push_back(now + LINK_DELAY);
    end
    for (int v = 0; v < VCS; v++) begin
      if (running && rx_credit[v]) begin
        credits[v]++;
        if (credits[v] > UP_LIMIT) begin
          mismatch($sformatf("VC %0d holds %0d credits against a limit of %0d", v, credits[v], UP_LIMIT));
        end
      end
    end
  endtask

  // Route entry e names destination port e modulo 64, valid. The answer is
  // on rt_rsp in the cycle after the turn that held the request.
  task automatic drive_route();
    if (answer_due) begin
      rt_rsp_valid = 1'b1;
      rt_rsp_port = answer_id[5:0];
    end
    answer_due = rt_turn && rt_req_valid;
    answer_id = rt_req_dest;
  endtask

  // ------------------------------------------------------------------
  // the run

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic void send_cell(int q);
    voq_cell record = cells.new_cell(0, q % 4, (q / 4) + DEST_PORTS * ($urandom % 16));
    queued[q].push_back(record);
    sending.push_back(record);
  endfunction

  // one cell in queue j of every channel
  function automatic void send_cells(int j);
    for (int c = 0; c < CHANNELS; c++) begin
      send_cell(c * PER_CHANNEL + j);
    end
  endfunction

  task automatic wait_sent();
    for (int waited = 0; waited < 2000 && (sending.size() > 0 || tail != null); waited++) begin
      wait_cycles(1);
    end
    wait_cycles(20);
  endtask

  // Up to five queues of every channel, one of them on VC0 (always high
  // class) and one on VC1 (always low), least to most cells each, sent with
  // no east credit. Targets are recorded and asked for as the cells arrive,
  // but nothing is granted until all are linked.
  task automatic fill(output int total, input int least, input int most);
    int per_vc [VCS] = '{0, 0, 0, 0};
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int queues = 2 + $urandom % 4;
      for (int k = 0; k < queues; k++) begin
        int j = k < 2 ? 4 * ($urandom % 8) + k : $urandom % PER_CHANNEL;
        int q = c * PER_CHANNEL + j;
        int cells_in = least + $urandom % (most - least + 1);
        if (queued[q].size() > 0 || per_vc[j % 4] + cells_in > UP_LIMIT - 10) begin
          continue;
        end
        for (int n = 0; n < cells_in; n++) begin
          send_cell(q);
        end
        per_vc[j % 4] += cells_in;
        total += cells_in;
      end
    end
    wait_sent();
  endtask

  task automatic serve(int limit);
    int waited = 0;
    credit_random = 1;
    while (waited < limit) begin
      bit empty = departures.size() == 0 && leaving == null;
      for (int q = 0; q < QUEUES && empty; q++) begin
        empty = queued[q].size() == 0;
      end
      if (empty) begin
        break;
      end
      wait_cycles(1);
      waited++;
    end
    credit_random = 0;
    wait_cycles(20);
    for (int q = 0; q < QUEUES; q++) begin
      if (queued[q].size() != 0 || count_at[0][q] != 0) begin
        mismatch($sformatf("queue %0d still holds %0d cells after %0d cycles", q, queued[q].size(), limit));
      end
    end
  endtask

  // One cell in one queue of every channel, so that the first target and
  // the first turn are known wherever the fair and turn pointers stand. Two
  // periods after the drain every emptied target and turn has been skipped.
  // A cell granted in a window before any normal slot saw its credit never
  // became a turn, so its channel gets another.
  task automatic settle();
    bit unknown [CHANNELS] = '{default: 1};
    for (int tries = 0; tries < 4 && unknown.or() != 0; tries++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (unknown[c]) begin
          send_cell(c * PER_CHANNEL + $urandom % PER_CHANNEL);
        end
      end
      wait_sent();
      serve(2000);
      wait_cycles(4 * WINDOW_PERIOD);
      for (int c = 0; c < CHANNELS; c++) begin
        unknown[c] = pointer[c][2] < 0 || pointer[c][3] < 0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (pointer[c][2] < 0) begin
        mismatch($sformatf("channel %0d: fair pointer still unknown after its first target", c));
      end
      if (pointer[c][3] < 0) begin
        mismatch($sformatf("channel %0d: turn pointer still unknown after its first turn", c));
      end
    end
  endtask

  // Each channel gets a target of one cell just past its fair pointer, with
  // its credit withheld so that it is neither granted nor made the turn, and
  // two deep queues with credit, one of which is the turn. In the channel's first
  // window the turn is asked for once, the target then goes ahead of it,
  // and while the target's request is in flight the turn is asked again.
  // Half of those are refused, often after the next normal slot has made
  // the other deep queue the turn, which such a refusal must not drop.
  task automatic first_windows();
    // Two periods skip the emptied targets, so the fair pointers are final.
    wait_cycles(4 * WINDOW_PERIOD);
    for (int c = 0; c < CHANNELS; c++) begin
      int q = c * PER_CHANNEL + (pointer[c][2] + 1) % PER_CHANNEL;
      credit_withheld[q] = 1'b1;
      send_cell(q);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 2; k++) begin
        int q;
        do begin
          q = c * PER_CHANNEL + 4 * ($urandom % 8) + (c + 2 * k) % 4;
        end while (credit_withheld[q] || queued[q].size() > 0);
        for (int n = 0; n < 8; n++) begin
          send_cell(q);
        end
      end
    end
    wait_sent();
    credit_random = 1;
    wait_cycles(9 * 2 * WINDOW_PERIOD);
    credit_withheld = '0;
    serve(4000);
  endtask

  // one sweep, two periods a step from two periods ahead
  task automatic sweep(int order [$], bit lone, bit high_class);
    sweep_order = order;
    sweep_lone = lone;
    sweep_high = high_class;
    sweep_sent = -1;
    sweep_first = slot_ahead(cycle) / WINDOW_PERIOD + 2;
    sweep_on = 1;
    while (slot_ahead(cycle) < (sweep_first + 2 * order.size()) * WINDOW_PERIOD) begin
      wait_cycles(1);
    end
    sweep_on = 0;
    wait_cycles(20);
  endtask

  // Cells for a full sweep: one in every queue of the order and in the
  // queues after it, two more in the target of step i's granted channel.
  task automatic stock(int order [$], int after);
    foreach (order[i]) begin
      send_cells(order[i]);
      send_cell((i % CHANNELS) * PER_CHANNEL + order[i]);
      send_cell((i % CHANNELS) * PER_CHANNEL + order[i]);
    end
    for (int k = 1; k <= after; k++) begin
      send_cells((order[order.size() - 1] + k) % PER_CHANNEL);
    end
    wait_sent();
  endtask

  // queue 31 alone, which leaves every fair pointer and high pointer at 31
  task automatic lone_start();
    int first [$];
    first.push_back(PER_CHANNEL - 1);
    send_cells(PER_CHANNEL - 1);
    wait_sent();
    sweep(first, 1, 1);
  endtask

  task automatic run_requests();
    int downward [$];
    int upward [$];
    int opening [$];
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
    release_cycle = cycle;
    running = 1;
    for (int waited = 0; waited < 400 && credits.sum() < VCS * UP_LIMIT; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(10);
    for (int v = 0; v < VCS; v++) begin
      if (credits[v] != UP_LIMIT) begin
        mismatch($sformatf("VC %0d advertised %0d credits after reset, limit %0d", v, credits[v], UP_LIMIT));
      end
    end
    settle();
    closed_random = 1;
    // Each round runs as another port of the quad. In the turn rounds deep
    // queues keep their credit most of the time and normal slots are seldom
    // granted, so that turns stand into their channel's first window.
    for (int round = 0; round < ROUNDS + TURN_ROUNDS; round++) begin
      int total;
      bit deep = round >= ROUNDS;
      port_next = (round + 1) % 4;
      credit_odds = deep ? 16 : 4;
      normal_held = deep;
      fill(total, deep ? 3 : 1, deep ? 8 : 6);
      serve(4000);
      if (deep) begin
        $display("round %0d: %0d cells in deep queues", round, total);
      end else begin
        $display("round %0d: %0d cells", round, total);
      end
    end
    closed_random = 0;

    // every channel's first window, twice
    for (int round = 0; round < 2; round++) begin
      int yielded = turns_yielded;
      int earlier = refusals_earlier;
      port_next = 2 * round + 1;
      first_windows();
      $display("first windows %0d: %0d targets ahead of an asked turn, %0d refusals for an earlier turn, done at cycle %0d",
               round, turns_yielded - yielded, refusals_earlier - earlier, cycle);
    end
    port_next = 0;
    credit_odds = 4;
    normal_held = 0;

    // Lone sweeps: from pointer 31, queues 31 down to 0 each hold the only
    // cell of their channel and are targets at span positions 63 down to 32.
    // The low full sweep starts from pointer 0 with cells in every queue and
    // takes positions 1 to 31. The high full sweep needs eight steps, one for
    // each channel's grants.
    lone_start();
    send_cells(PER_CHANNEL - 1);
    wait_sent();
    for (int j = PER_CHANNEL - 1; j >= 0; j--) begin
      downward.push_back(j);
    end
    sweep(downward, 1, 1);
    for (int j = 1; j <= PER_CHANNEL; j++) begin
      upward.push_back(j % PER_CHANNEL);
    end
    stock(upward, 0);
    sweep(upward, 0, 0);
    serve(4000);
    lone_start();
    for (int j = 0; j < CHANNELS; j++) begin
      opening.push_back(j);
    end
    stock(opening, 2);
    sweep(opening, 0, 1);
    serve(4000);
    $display("sweeps done at cycle %0d", cycle);
    for (int v = 0; v < VCS; v++) begin
      if (credits[v] != UP_LIMIT) begin
        mismatch($sformatf("VC %0d holds %0d credits at rest, limit %0d", v, credits[v], UP_LIMIT));
      end
    end

    // requests by kind and class
    $display("%0d requests checked, %0d of them with their pick known", checked_requests, pointed_requests);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: normal slots %0d low and %0d high, window targets %0d low and %0d high, window normal picks %0d low and %0d high, turns %0d",
               c, normal_requests[c][0], normal_requests[c][1], target_requests[c][0], target_requests[c][1],
               window_picks[c][0], window_picks[c][1], turn_requests[c]);
      if (normal_requests[c][0] == 0 || normal_requests[c][1] == 0 || target_requests[c][0] == 0 ||
          target_requests[c][1] == 0 || window_picks[c][0] == 0 || window_picks[c][1] == 0 || turn_requests[c] == 0) begin
        mismatch($sformatf("channel %0d did not make every kind of request in both classes", c));
      end
    end

    // window target situations
    $display("window targets: %0d asked for without credit, %0d standing from an earlier window, %0d with a queue filled between the pointer and them",
             creditless_targets, standing_targets, passed_over);
    $display("window targets: %0d blocked by their own requests, %0d skipped, %0d grants of target requests, %0d of them late",
             fallbacks, skips, target_grants, late_grants);
    $display("window evaluations after the target was dropped: %0d by a grant, %0d by a skip", after_drop[0], after_drop[1]);
    $display("FIGURE requests_checked %0d", checked_requests);
    $display("FIGURE targets_without_credit %0d", creditless_targets);
    $display("FIGURE targets_standing %0d", standing_targets);
    $display("FIGURE targets_behind_filled_queue %0d", passed_over);
    $display("FIGURE targets_blocked %0d", fallbacks);
    $display("FIGURE targets_skipped %0d", skips);
    $display("FIGURE target_grants %0d", target_grants);
    $display("FIGURE target_grants_late %0d", late_grants);
    $display("FIGURE window_picks_after_grant %0d", after_drop[0]);
    $display("FIGURE window_picks_after_skip %0d", after_drop[1]);
    if (creditless_targets == 0 || standing_targets == 0 || passed_over == 0 || fallbacks == 0 || skips == 0 ||
        target_grants == 0 || late_grants == 0 || after_drop[0] == 0 || after_drop[1] == 0) begin
      mismatch("the run missed a window target situation");
    end

    // turns
    $display("turns: %0d recorded, %0d standing at a normal evaluation that would record another, %0d asked for ahead of the target, %0d blocked by their own requests",
             turn_records, turns_kept, turns_ahead, turns_blocked);
    $display("turns: %0d passed over for the target in their first window after their first request there", turns_yielded);
    $display("turns dropped: %0d by a grant (%0d of them late), %0d without cells, %0d in a closed VC, %0d without credit (%0d credits taken by the bench), %0d by a refusal in the first window",
             turn_drops[0], turn_late_grants, turn_drops[1], turn_drops[2], turn_drops[3], credit_taken, turn_drops[4]);
    $display("turns kept: %0d through a refusal in another window, %0d through a refusal for an earlier turn, %0d through a grant of their queue by another kind of request",
             refusals_kept, refusals_earlier, turn_other_grants);
    $display("FIGURE turns_recorded %0d", turn_records);
    $display("FIGURE turns_standing_past_normal %0d", turns_kept);
    $display("FIGURE turns_ahead_of_target %0d", turns_ahead);
    $display("FIGURE targets_ahead_of_asked_turn %0d", turns_yielded);
    $display("FIGURE turns_blocked %0d", turns_blocked);
    $display("FIGURE turn_drops_grant %0d", turn_drops[0]);
    $display("FIGURE turn_drops_grant_late %0d", turn_late_grants);
    $display("FIGURE turn_drops_no_cells %0d", turn_drops[1]);
    $display("FIGURE turn_drops_closed %0d", turn_drops[2]);
    $display("FIGURE turn_drops_no_credit %0d", turn_drops[3]);
    $display("FIGURE turn_drops_refusal %0d", turn_drops[4]);
    $display("FIGURE turn_refusals_other_window %0d", refusals_kept);
    $display("FIGURE turn_refusals_earlier_turn %0d", refusals_earlier);
    $display("FIGURE turn_queue_granted_otherwise %0d", turn_other_grants);
    if (turn_records == 0 || turns_kept == 0 || turns_ahead == 0 || turns_yielded == 0 || turns_blocked == 0 || turn_drops[0] == 0 ||
        turn_drops[1] == 0 || turn_drops[2] == 0 || turn_drops[3] == 0 || turn_drops[4] == 0 || refusals_kept == 0 ||
        refusals_earlier == 0 || turn_other_grants == 0) begin
      mismatch("the run missed a turn situation");
    end

    // turns that were also the target
    $display("turns that were also the target: %0d asked for, %0d granted, %0d refused in the first window",
             both_requests, both_grants, both_refusals);
    $display("turns that were also the target: %0d grants over a later turn, whose credit the bench then took", both_late_grants);
    $display("FIGURE turn_target_requests %0d", both_requests);
    $display("FIGURE turn_target_grants %0d", both_grants);
    $display("FIGURE turn_target_grants_late %0d", both_late_grants);
    $display("FIGURE turn_target_refusals_first %0d", both_refusals);
    if (both_requests == 0 || both_grants == 0 || both_late_grants == 0 || both_refusals == 0) begin
      mismatch("the run missed a turn that was also the target");
    end

    // closed VCs
    $display("closed VCs: %0d targets skipped with cells, %0d normal picks made instead, %0d targets recorded, %0d targets asked for beside a closed VC",
             closed_skips, closed_skip_picks, closed_records, other_closed_targets);
    $display("closed VCs: %0d target decisions on a flag changed the cycle before, %0d on one changed the cycle after, %0d changes inside a window, %0d between windows",
             closed_before, closed_after, closed_inside, closed_between);
    $display("FIGURE closed_targets_skipped %0d", closed_skips);
    $display("FIGURE closed_skip_picks %0d", closed_skip_picks);
    $display("FIGURE closed_targets_recorded %0d", closed_records);
    $display("FIGURE targets_beside_closed %0d", other_closed_targets);
    $display("FIGURE closed_changed_before %0d", closed_before);
    $display("FIGURE closed_changed_after %0d", closed_after);
    $display("FIGURE closed_changed_in_window %0d", closed_inside);
    $display("FIGURE closed_changed_between_windows %0d", closed_between);
    if (closed_skips == 0 || closed_skip_picks == 0 || closed_records == 0 || other_closed_targets == 0 ||
        closed_before == 0 || closed_after == 0 || closed_inside == 0 || closed_between == 0) begin
      mismatch("the run missed a closed VC situation");
    end

    // span positions and class pointers after fair grants
    for (int c = 0; c < CHANNELS; c++) begin
      string missing = "";
      for (int position = 1; position < 2 * PER_CHANNEL; position++) begin
        if (!reached[c][position]) begin
          missing = {missing, $sformatf(" %0d", position)};
        end
      end
      $display("channel %0d: %0d of 63 span positions asked for against another normal pick, class pointers kept by fair grants %0d high and %0d low",
               c, $countones(reached[c]), pointer_held[c][0], pointer_held[c][1]);
      if (missing != "") begin
        mismatch($sformatf("channel %0d: no target asked for at span positions%s", c, missing));
      end
      if (pointer_held[c][0] == 0 || pointer_held[c][1] == 0) begin
        mismatch($sformatf("channel %0d: no normal request showed a class pointer kept through a fair grant (high %0d, low %0d)",
                           c, pointer_held[c][0], pointer_held[c][1]));
      end
    end
  endtask

  initial begin
    string test_name;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "requests";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fork
      begin
        wait_cycles(20000);
        $display("watchdog: run %s still going after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "requests": run_requests();
      default: mismatch($sformatf("unknown run %s", test_name));
    endcase
    if (mismatches == 0 && cells_out > 0) begin
      $display("%0d cells checked, %0d cycles", cells_out, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, %0d cells checked", mismatches, cells_out);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
