// Partition testbench: one voq_port, its request register checked slot by slot
`timescale 1ns/1ps

module voq_port_tb;

  import voq_model_pkg::*;

  localparam int QUEUES = 256;
  localparam int PER_CHANNEL = 32;
  localparam int ROUNDS = 4;
  localparam int UP_LIMIT = 95;

  // Fair windows: quad slots 0 to 3 of every 16
  localparam int WINDOW_PERIOD = 16;
  localparam int WINDOW_SLOTS = 4;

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

  // route lookups
  bit answer_due;
  logic [9:0] answer_id;

  // what the bench drove, by cycle modulo 8
  bit phase_at [8];
  bit fair_at [8];
  logic [255:0] credit_at [8];
  bit credit_random;
  int threshold [VCS];
  int threshold_at [8][VCS];

  // queue counts by cycle modulo 4, and the cells in each queue
  int count_at [4][QUEUES];
  voq_cell queued [QUEUES][$];

  // requests seen, by evaluation cycle modulo 8 and channel, as queue in channel or -1
  int request_at [8][CHANNELS];

  // pointers of each channel (high, low, fair): the queue in channel last granted, -1 while unknown
  int pointer [CHANNELS][3];

  // Window target of each channel, as queue in channel or -1 for none. While
  // the fair pointer is unknown the target is too, and the bench keeps the
  // queues it can be chosen from instead.
  bit window_open;
  bit target_known [CHANNELS];
  int target [CHANNELS];
  bit target_live [CHANNELS];
  logic [PER_CHANNEL-1:0] target_choices [CHANNELS];

  // Target's place in the picker's doubled span: the queue in channel above
  // the fair pointer, 32 more at or below it, -1 while unknown.
  int target_position [CHANNELS];

  // windows whose target was known from their first evaluation
  bit window_watched [CHANNELS];
  bit window_held [CHANNELS];
  bit window_requested [CHANNELS];

  // grants the bench gives as the allocator, and their effects in the partition
  int grant_at [8];
  int dequeue_queue_at [8];
  int dequeue_kind_at [8];
  int dequeue_high_at [8];
  voq_cell departures [$];
  longint departure_due [$];
  voq_cell leaving;

  // what the run reached
  int checked_requests;
  int pointed_requests;
  int fair_requests [CHANNELS][2];
  int normal_requests [CHANNELS][2];
  int unsure_requests;
  int target_requests [CHANNELS];
  int fallbacks [CHANNELS];
  int skips [CHANNELS];
  int held_windows;
  int cells_out;

  // span positions asked for against another normal pick
  bit [2*PER_CHANNEL-1:0] reached [CHANNELS];

  // Queue of the last fair grant by class (high, low), kept until a normal
  // request shows that the class pointer did not follow it.
  int fair_moved [CHANNELS][2];
  int pointer_held [CHANNELS][2];

  // target sweeps
  bit sweep_on;
  bit sweep_high;
  longint sweep_first;
  longint sweep_granted;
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
    al_grant_valid = 1'b0;
    al_grant_chan = '0;
    credit_ok = '0;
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
    for (int i = 0; i < 8; i++) begin
      phase_at[i] = 1;
      fair_at[i] = 0;
      credit_at[i] = '0;
      grant_at[i] = -1;
      dequeue_queue_at[i] = -1;
      dequeue_kind_at[i] = 0;
      dequeue_high_at[i] = 0;
      threshold_at[i] = THRESHOLDS;
      for (int c = 0; c < CHANNELS; c++) begin
        request_at[i][c] = -1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_at[i][q] = 0;
      end
    end
    window_open = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        pointer[c][k] = -1;
      end
      target_known[c] = 0;
      target[c] = -1;
      target_position[c] = -1;
      target_live[c] = 0;
      target_choices[c] = '0;
      window_watched[c] = 0;
      window_held[c] = 0;
      window_requested[c] = 0;
    end
    checked_requests = 0;
    pointed_requests = 0;
    unsure_requests = 0;
    held_windows = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      fair_requests[c] = '{0, 0};
      normal_requests[c] = '{0, 0};
      target_requests[c] = 0;
      fallbacks[c] = 0;
      skips[c] = 0;
      reached[c] = '0;
      fair_moved[c] = '{-1, -1};
      pointer_held[c] = '{0, 0};
    end
    cells_out = 0;
    sweep_on = 0;
    sweep_high = 0;
    sweep_first = 0;
    sweep_granted = -1;
  end

  // ------------------------------------------------------------------
  // the quad around the partition, one cycle per falling edge

  // Slot phase and fair windows as the quad drives them. Quad slot s starts
  // when slot_first is high, and al_fair then names slot s + 2.
  function automatic bit slot_first(longint at);
    return !running || (at - release_cycle) % 2 == 0;
  endfunction

  function automatic bit fair_ahead(longint at);
    longint slot = (at - release_cycle) / 2 + 2;
    return running && slot % WINDOW_PERIOD < WINDOW_SLOTS;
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
    drive_upstream();
    drive_route();
    if (sweep_on) begin
      drive_sweep(now);
    end else begin
      threshold = THRESHOLDS;
      if (credit_random && now % 4 == 0) begin
        for (int i = 0; i < 256; i++) begin
          credit_ok[i] = ($urandom % 4) != 0;
        end
      end else if (!credit_random) begin
        credit_ok = '0;
      end
    end
    for (int v = 0; v < VCS; v++) begin
      cfg_threshold[9 * v +: 9] = 9'(threshold[v]);
    end
    al_grant_valid = grant_at[now % 8] >= 0;
    al_grant_chan = al_grant_valid ? 3'(grant_at[now % 8]) : 3'($urandom);
    grant_at[now % 8] = -1;

    phase_at[now % 8] = al_phase;
    fair_at[now % 8] = al_fair;
    credit_at[now % 8] = credit_ok;
    threshold_at[now % 8] = threshold;
  end

  // Window i of a sweep, counted from window sweep_first, targets queue
  // j = sweep_order[i] of every channel. Slot 15 before it gives credit only
  // to j and to the queue at the fair pointer, which makes j the target
  // wherever the pointer stands. The window gives credit to every queue
  // but takes j's away in its last slot, so the target is skipped there.
  // The thresholds put j's VC in the class of the pass and the others in
  // the other class. Normal slots 4 to 9 give credit to j's VC and 10 to 14
  // to the others, so both class pointers are seen.
  task automatic drive_sweep(longint now);
    longint slot = (now - release_cycle) / 2 + 2;
    longint index = (slot + 1) / WINDOW_PERIOD - sweep_first;
    int place = int'(slot % WINDOW_PERIOD);
    int j;
    credit_ok = '0;
    threshold = THRESHOLDS;
    if (index < 0 || index >= sweep_order.size()) begin
      return;
    end

    j = sweep_order[index];
    for (int v = 0; v < VCS; v++) begin
      threshold[v] = ((v == j % 4) == sweep_high) ? 0 : ALWAYS_LOW;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < PER_CHANNEL; k++) begin
        bit on;
        if (place == WINDOW_PERIOD - 1) begin
          on = k == j || k == pointer[c][2];
        end else if (place < WINDOW_SLOTS - 1) begin
          on = 1;
        end else if (place == WINDOW_SLOTS - 1) begin
          on = k != j;
        end else begin
          on = (place < 10) == (k % 4 == j % 4);
        end
        credit_ok[c * PER_CHANNEL + k] = on;
      end
    end
  endtask

  // A grant to a request evaluated in cycle E drops its queue's count and
  // moves its pointer at the end of cycle E + 5.
  task automatic count_step(longint now);
    int q;
    count_at[now % 4] = count_at[(now + 3) % 4];
    q = dequeue_queue_at[now % 8];
    if (q >= 0) begin
      int c = q / PER_CHANNEL;
      int kind = dequeue_kind_at[now % 8];
      count_at[now % 4][q]--;
      pointer[c][kind] = q % PER_CHANNEL;
      if (kind == 2) begin
        fair_moved[c][dequeue_high_at[now % 8] ? 0 : 1] = q % PER_CHANNEL;
      end else begin
        fair_moved[c][kind] = -1;
      end
      dequeue_queue_at[now % 8] = -1;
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

  function automatic string queue_name(int j);
    return $sformatf("queue %0d (port %0d VC %0d)", j, j / 4, j % 4);
  endfunction

  // A target that kept cells and credit through its whole window must have
  // been requested in it.
  task automatic close_window(longint evaluated);
    for (int c = 0; c < CHANNELS; c++) begin
      if (window_watched[c] && window_held[c]) begin
        held_windows++;
        if (!window_requested[c]) begin
          mismatch($sformatf("channel %0d: window target %s kept cells and credit through the window before cycle %0d, but was never requested",
                             c, queue_name(target[c]), evaluated));
        end
      end
      window_watched[c] = 0;
    end
  endtask

  // The request evaluated in cycle E is on al_req in cycle E + 1. It sees
  // the count of cycle E, the class bit of the count in E - 1 against the
  // threshold driven in E - 2, the credit and fair flag driven in E - 1, and
  // the two requests before it in flight.
  task automatic check_requests(longint evaluated);
    int grantable [$];
    bit grantable_high [$];
    int pick = -1;
    int index = int'(evaluated % 8);
    bit fair = fair_at[(evaluated - 1) % 8];
    logic [255:0] credit = credit_at[(evaluated - 1) % 8];

    if (window_open && !fair) begin
      close_window(evaluated);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [PER_CHANNEL-1:0] eligible;
      logic [PER_CHANNEL-1:0] stocked;
      logic [PER_CHANNEL-1:0] high;
      logic [PER_CHANNEL-1:0] chosen_from;
      logic [PER_CHANNEL-1:0] normal_from;
      logic [6:0] field = al_req[7 * c +: 7];
      int kind;
      int expected;
      int normal_expected;
      int seen = int'(field[2:0]) * 4 + int'(field[4:3]);
      bit fair_request = 0;
      bit unsure = 0;
      string where;
      string wanted;
      string class_name;

      for (int j = 0; j < PER_CHANNEL; j++) begin
        int q = c * PER_CHANNEL + j;
        int in_flight = int'(request_at[(evaluated + 6) % 8][c] == j) + int'(request_at[(evaluated + 4) % 8][c] == j);
        stocked[j] = credit[q] && count_at[evaluated % 4][q] > 0;
        eligible[j] = credit[q] && count_at[evaluated % 4][q] > in_flight;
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
      normal_from = chosen_from;
      normal_expected = expected;

      // Record the target. A lone queue with cells and credit is the target
      // wherever the fair pointer stands.
      if (!fair) begin
        target_known[c] = pointer[c][2] >= 0 || $countones(stocked) < 2;
        target[c] = -1;
        target_position[c] = -1;
        if (target_known[c]) begin
          target[c] = round_robin(stocked, pointer[c][2] < 0 ? 0 : pointer[c][2]);
        end
        if (target[c] >= 0 && pointer[c][2] >= 0) begin
          target_position[c] = target[c] > pointer[c][2] ? target[c] : target[c] + PER_CHANNEL;
        end else if (target[c] == 0) begin
          target_position[c] = PER_CHANNEL;
        end
        target_choices[c] = stocked;
      end

      // window evaluation
      if (fair) begin
        if (!window_open) begin
          window_watched[c] = target_known[c] && target[c] >= 0;
          window_held[c] = 1;
          window_requested[c] = 0;
          target_live[c] = 1;
        end
        if (!target_known[c]) begin
          where = {where, " (window, target unknown)"};
        end else if (target[c] < 0) begin
          where = {where, " (window, no target)"};
        end else if (!target_live[c]) begin
          where = {where, $sformatf(" (window, target %0d dropped)", target[c])};
        end else if (!stocked[target[c]]) begin
          where = {where, $sformatf(" (window, target %0d skipped)", target[c])};
          skips[c]++;
          pointer[c][2] = target[c];
          target_live[c] = 0;
          window_held[c] = 0;
        end else if (!eligible[target[c]]) begin
          where = {where, $sformatf(" (window, target %0d in flight)", target[c])};
          fallbacks[c]++;
        end else begin
          where = {where, $sformatf(" (window, target %0d)", target[c])};
          target_requests[c]++;
          fair_request = 1;
          kind = 2;
          chosen_from = '0;
          chosen_from[target[c]] = 1'b1;
          expected = target[c];
          wanted = "window target";
        end

        // While the fair pointer is unknown, a request that the normal pick
        // cannot give names the target. One it can give may be either, and
        // the bench leaves it ungranted to keep every pointer known.
        if (!target_known[c] && field[6] && eligible[seen] && target_choices[c][seen]) begin
          if (chosen_from[seen] && (expected < 0 || expected == seen)) begin
            unsure = 1;
          end else begin
            target_known[c] = 1;
            target[c] = seen;
            target_position[c] = -1;
            target_live[c] = 1;
            fair_request = 1;
            kind = 2;
            chosen_from = '0;
            chosen_from[seen] = 1'b1;
            expected = -1;
            wanted = "window target";
          end
        end
      end

      request_at[index][c] = field[6] ? seen : -1;
      if (field[6] != (eligible != 0)) begin
        mismatch($sformatf("%s: request valid %b, but %0d queues are eligible", where, field[6], $countones(eligible)));
        continue;
      end
      if (!field[6]) begin
        continue;
      end
      checked_requests++;
      if (expected >= 0) begin
        pointed_requests++;
      end
      if (fair && window_watched[c] && seen == target[c]) begin
        window_requested[c] = 1;
      end

      if (fair_request && expected >= 0 && expected != seen) begin
        mismatch($sformatf("%s: request names %s, the window target %s is eligible", where, queue_name(seen),
                           queue_name(expected)));
      end else if (!chosen_from[seen]) begin
        mismatch($sformatf("%s: request names %s, which is not among the %s queues %h", where, queue_name(seen), wanted,
                           chosen_from));
      end else if (expected >= 0 && expected != seen) begin
        mismatch($sformatf("%s: request names %s, the pointer at %0d gives %s", where, queue_name(seen), pointer[c][kind],
                           queue_name(expected)));
      end
      class_name = "low";
      if (high[seen]) begin
        class_name = "high";
      end
      if (field[5] != high[seen]) begin
        mismatch($sformatf("%s: request for %s has class bit %b, its queue's class is %s", where, queue_name(seen), field[5],
                           class_name));
      end
      if (fair_request && target_position[c] > 0 && (!normal_from[seen] || (normal_expected >= 0 && normal_expected != seen))) begin
        reached[c][target_position[c]] = 1'b1;
      end

      if (unsure) begin
        unsure_requests++;
        continue;
      end
      if (fair_request) begin
        fair_requests[c][high[seen]]++;
      end else begin
        normal_requests[c][high[seen]]++;
        kind = high[seen] ? 0 : 1;

        // class pointer kept through a fair grant
        if (fair_moved[c][kind] >= 0 && expected >= 0 && round_robin(chosen_from, fair_moved[c][kind]) != expected) begin
          pointer_held[c][kind]++;
          fair_moved[c][kind] = -1;
        end
      end
      grantable.push_back(c * 4 + kind);
      grantable_high.push_back(high[seen]);
    end
    window_open = fair;

    // The bench grants one request in most slots, in the cycle that the
    // allocator's grant register would hold it.
    if (sweep_on) begin
      pick = sweep_grant(evaluated, fair, grantable);
    end else if (grantable.size() > 0 && $urandom % 4 != 0) begin
      pick = $urandom % grantable.size();
    end
    if (pick >= 0) begin
      int c = grantable[pick] / 4;
      int q = c * PER_CHANNEL + request_at[index][c];
      grant_at[(evaluated + 4) % 8] = c;
      dequeue_queue_at[(evaluated + 6) % 8] = q;
      dequeue_kind_at[(evaluated + 6) % 8] = grantable[pick] % 4;
      dequeue_high_at[(evaluated + 6) % 8] = grantable_high[pick];
      if (queued[q].size() == 0) begin
        mismatch($sformatf("cycle %0d: granted queue %0d holds no cell", evaluated, q));
      end else begin
        departures.push_back(queued[q].pop_front());
        departure_due.push_back(evaluated + 8);
      end
    end
  endtask

  // Window i of a sweep grants the first target request of channel i mod 8.
  // A normal request is granted only while its class pointer is unknown.
  function automatic int sweep_grant(longint evaluated, bit fair, int grantable [$]);
    longint window = ((evaluated - 1 - release_cycle) / 2 + 2) / WINDOW_PERIOD - sweep_first;
    foreach (grantable[k]) begin
      int c = grantable[k] / 4;
      if (grantable[k] % 4 == 2 && fair && window != sweep_granted && window % CHANNELS == c) begin
        sweep_granted = window;
        return k;
      end
    end
    foreach (grantable[k]) begin
      if (grantable[k] % 4 < 2 && pointer[grantable[k] / 4][grantable[k] % 4] < 0) begin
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

  task automatic drive_upstream();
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

  // Up to five queues of every channel, one of them on VC0 (always high
  // class) and one on VC1 (always low), one to six cells each, sent with no
  // east credit so that nothing is requested until all are linked.
  task automatic fill(output int total);
    int per_vc [VCS] = '{0, 0, 0, 0};
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int queues = 2 + $urandom % 4;
      for (int k = 0; k < queues; k++) begin
        int j = k < 2 ? 4 * ($urandom % 8) + k : $urandom % PER_CHANNEL;
        int q = c * PER_CHANNEL + j;
        int cells_in = 1 + $urandom % 6;
        if (queued[q].size() > 0 || per_vc[j % 4] + cells_in > UP_LIMIT - 10) begin
          continue;
        end
        for (int n = 0; n < cells_in; n++) begin
          voq_cell record = cells.new_cell(0, j % 4, (q / 4) + DEST_PORTS * ($urandom % 16));
          queued[q].push_back(record);
          sending.push_back(record);
        end
        per_vc[j % 4] += cells_in;
        total += cells_in;
      end
    end
    for (int waited = 0; waited < 2000 && (sending.size() > 0 || tail != null); waited++) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_at[i][q] = queued[q].size();
      end
    end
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

  // One cell in every queue that has none, sent with no east credit
  task automatic top_up();
    for (int q = 0; q < QUEUES; q++) begin
      if (queued[q].size() == 0) begin
        voq_cell record = cells.new_cell(0, q % 4, (q / 4) + DEST_PORTS * ($urandom % 16));
        queued[q].push_back(record);
        sending.push_back(record);
      end
    end
    for (int waited = 0; waited < 2000 && (sending.size() > 0 || tail != null); waited++) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_at[i][q] = queued[q].size();
      end
    end
  endtask

  // one sweep pass, a window per queue
  task automatic sweep(bit high_class, bit upward);
    top_up();
    sweep_order = {};
    for (int i = 0; i < PER_CHANNEL; i++) begin
      sweep_order.push_back(upward ? i : PER_CHANNEL - 1 - i);
    end
    sweep_high = high_class;
    sweep_first = ((cycle - release_cycle) / 2 + 2) / WINDOW_PERIOD + 2;
    sweep_granted = -1;
    sweep_on = 1;
    while ((cycle - release_cycle) / 2 + 2 < (sweep_first + sweep_order.size()) * WINDOW_PERIOD) begin
      wait_cycles(1);
    end
    sweep_on = 0;
    wait_cycles(20);
  endtask

  task automatic run_requests();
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
    for (int round = 0; round < ROUNDS; round++) begin
      int total;
      fill(total);
      serve(4000);
      $display("round %0d: %0d cells", round, total);
    end

    // A pass upward leaves the fair pointer at queue 31, where the pass
    // downward starts, so each queue is a target once above the pointer and
    // once wrapped round. In the low-class passes the normal pick is always
    // a high-class queue, which shows every span position of the target
    // picker. They run last because a grant that teaches the bench an
    // unknown class pointer takes a cell that a later target may need.
    sweep(1, 1);
    sweep(1, 0);
    sweep(0, 1);
    sweep(0, 0);
    serve(4000);
    $display("sweeps done at cycle %0d", cycle);
    for (int v = 0; v < VCS; v++) begin
      if (credits[v] != UP_LIMIT) begin
        mismatch($sformatf("VC %0d holds %0d credits at rest, limit %0d", v, credits[v], UP_LIMIT));
      end
    end
    $display("%0d requests checked, %0d of them with their pointer known, %0d of unknown kind", checked_requests,
             pointed_requests, unsure_requests);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: fair requests %0d low and %0d high class, normal requests %0d low and %0d high class", c,
               fair_requests[c][0], fair_requests[c][1], normal_requests[c][0], normal_requests[c][1]);
      if (fair_requests[c][0] == 0 || fair_requests[c][1] == 0 || normal_requests[c][0] == 0 || normal_requests[c][1] == 0) begin
        mismatch($sformatf("channel %0d did not make both classes of both kinds of request", c));
      end
    end

    // window targets
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: window target requested %0d times, fallbacks %0d, skips %0d", c, target_requests[c],
               fallbacks[c], skips[c]);
    end
    $display("window evaluations: target requested %0d, fallbacks %0d, skips %0d, %0d windows held their target",
             target_requests.sum(), fallbacks.sum(), skips.sum(), held_windows);
    if (target_requests.sum() == 0 || fallbacks.sum() == 0 || skips.sum() == 0 || held_windows == 0) begin
      mismatch("the run did not request a window target, fall back, skip and hold a target through a window");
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
        wait_cycles(16000);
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
