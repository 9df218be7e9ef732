// Clocks, resets, neighbours, register master and the runs of the quad's testbench
`timescale 1ns/1ps

module voq_quad_harness #(
  parameter int GROUP = 1
) (
  output logic clk_core,
  output logic clk_reg,
  output logic rst_core_n,
  output logic rst_reg_n,
  output logic scan_en,
  output logic [20:0] scan_in,
  input  logic [20:0] scan_out,
  output logic [3:0] rx_valid,
  output logic [3:0] rx_sop,
  output logic [3:0][1:0] rx_vc,
  output logic [3:0][319:0] rx_data,
  input  logic [3:0][3:0] rx_credit,
  input  logic [7:0] tx_valid,
  input  logic [7:0] tx_sop,
  input  logic [7:0][1:0] tx_vc,
  input  logic [7:0][2:0] tx_port,
  input  logic [7:0] tx_poison,
  input  logic [7:0][319:0] tx_data,
  output logic [7:0] tx_credit_valid,
  output logic [7:0][1:0] tx_credit_vc,
  output logic [7:0][2:0] tx_credit_port,
  output logic reg_req,
  output logic reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic reg_err,
  input  logic [31:0] reg_rdata
);

  import voq_model_pkg::*;
  import voq_agents_pkg::*;

  // Run lengths in core cycles
  localparam int WARM_UP = 2250;
  localparam int WINDOW = 4500;

  // Route IDs with these low bits are never used by cells: 63 is an invalid
  // entry, 61 a spare that register traffic may rewrite at any time.
  localparam int INVALID_LOW = 63;
  localparam int SPARE_LOW = 61;

  string test_name;
  bit test_done;
  longint watchdog_cycles;

  // ------------------------------------------------------------------
  // clocks

  real period_ns;
  longint cycle;
  longint reg_cycle;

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

  // The register clock starts at an offset that no multiple of the core
  // period matches, so the two domains drift through every phase.
  initial begin
    clk_reg = 1'b0;
    #1.237;
    forever begin
      #2.5;
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    cycle = 0;
    reg_cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
  end

  // ------------------------------------------------------------------
  // neighbours

  voq_model model;
  voq_upstream upstream [PORTS];
  voq_central central [CHANNELS];
  bit agents_on;
  bit chaos;                 // random pins before the first reset

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_sop = '0;
    rx_vc = '0;
    rx_data = '0;
    tx_credit_valid = '0;
    tx_credit_vc = '0;
    tx_credit_port = '0;
    model = new();
    model.group = GROUP;
    for (int p = 0; p < PORTS; p++) begin
      upstream[p] = new(p, model);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      central[c] = new(c, model);
    end
    agents_on = 1;
  end

  always @(negedge clk_core) begin
    logic valid;
    logic sop;
    logic [1:0] vc;
    logic [319:0] data;
    logic credit_valid;
    logic [1:0] credit_vc;
    logic [2:0] credit_port;
    if (agents_on) begin
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].step(cycle, rx_credit[p], valid, sop, vc, data);
        if (chaos) begin
          valid = $urandom;
        end
        rx_valid[p] = valid;
        rx_sop[p] = sop;
        rx_vc[p] = vc;
        rx_data[p] = data;
        model.check_cap(p);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        central[c].step(cycle, tx_valid[c], tx_sop[c], tx_vc[c], tx_port[c], tx_poison[c], tx_data[c],
                        credit_valid, credit_vc, credit_port);
        if (chaos) begin
          credit_valid = $urandom;
        end
        tx_credit_valid[c] = credit_valid;
        tx_credit_vc[c] = credit_vc;
        tx_credit_port[c] = credit_port;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge clk_reg);
  endtask

  // ------------------------------------------------------------------
  // resets

  bit core_in_reset;
  bit reg_in_reset;
  int reg_resets;
  longint core_release_cycle;
  longint reg_release_cycle;

  // A reg_req driven when reg_cycle is the release cycle plus this is
  // sampled at the second edge after the first that sees rst_reg_n high.
  int reg_wake = 2;

  initial begin
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_in_reset = 0;
    reg_in_reset = 0;
    reg_resets = 0;
  end

  // The neighbours reset with the core. Outputs may still move for the few
  // cycles that the reset takes to reach every flop, then they must rest.
  task automatic core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1;
    chaos = 0;
    model.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].reset();
      upstream[p].ignore_pulses = 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      central[c].reset();
      central[c].lenient = 1;
      central[c].watching = 1;
    end
    fork
      begin
        wait_cycles(8);
        if (core_in_reset) begin
          model.forget_void_cells();
          for (int c = 0; c < CHANNELS; c++) begin
            central[c].lenient = 0;
            central[c].quiet = 1;
          end
          for (int p = 0; p < PORTS; p++) begin
            upstream[p].ignore_pulses = 0;
          end
        end
      end
    join_none
  endtask

  // called at a falling edge of clk_core
  task automatic core_reset_end();
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    model.forget_void_cells();
    for (int c = 0; c < CHANNELS; c++) begin
      central[c].lenient = 0;
      central[c].quiet = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].ignore_pulses = 0;
    end
  endtask

  // Minimum length: 64 core cycles and 8 register cycles.
  task automatic core_reset_pulse();
    longint core_start;
    longint reg_start;
    core_reset_begin();
    core_start = cycle;
    reg_start = reg_cycle;
    while (cycle - core_start < 64 || reg_cycle - reg_start < 8) begin
      @(negedge clk_core);
    end
    core_reset_end();
  endtask

  task automatic reg_reset_begin();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_in_reset = 1;
    reg_resets++;
  endtask

  // called at a falling edge of clk_reg
  task automatic reg_reset_end();
    rst_reg_n = 1'b1;
    reg_in_reset = 0;
    reg_release_cycle = reg_cycle;
  endtask

  task automatic reg_reset_pulse();
    reg_reset_begin();
    wait_reg_cycles(8);
    reg_reset_end();
  endtask

  // Both resets from one start, each released at its own minimum.
  task automatic both_resets_pulse();
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
  endtask

  // ------------------------------------------------------------------
  // register master

  bit reg_busy;
  bit access_open;
  bit ack_seen;
  logic ack_err;
  logic [31:0] ack_data;
  longint last_ack_cycle;
  longint last_ack_core_cycle;
  bit reg_watch;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_busy = 0;
    access_open = 0;
    last_ack_cycle = -100;
    reg_watch = 0;
  end

  // ack monitor: one pulse per open access, none in a register-port reset
  always @(negedge clk_reg) begin
    if (reg_watch && reg_ack) begin
      if (!access_open) begin
        mismatch($sformatf("register cycle %0d: reg_ack with no access open", reg_cycle));
      end else begin
        ack_seen = 1;
        ack_err = reg_err;
        ack_data = reg_rdata;
        access_open = 0;
        last_ack_cycle = reg_cycle;
        last_ack_core_cycle = cycle;
      end
    end
  end

  // Starts an access and waits for its ack. acked is 0 when a register-port
  // reset ended it.
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err, output bit acked,
                            input int limit = 4000);
    int resets_at_start;
    int waited;
    while (reg_busy) begin
      @(negedge clk_reg);
    end
    reg_busy = 1;
    while (reg_cycle < last_ack_cycle + 6 || reg_in_reset || reg_cycle < reg_release_cycle + reg_wake) begin
      @(negedge clk_reg);
    end
    resets_at_start = reg_resets;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address[15:0];
    reg_wdata = data;
    access_open = 1;
    ack_seen = 0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    acked = 0;
    err = 0;
    rdata = '0;
    waited = 0;
    forever begin
      if (ack_seen) begin
        acked = 1;
        err = ack_err;
        rdata = ack_data;
        break;
      end
      if (reg_resets != resets_at_start) begin
        access_open = 0;
        break;
      end
      if (waited > limit) begin
        mismatch($sformatf("no reg_ack %0d register cycles after an access to 0x%04h", waited, address));
        access_open = 0;
        break;
      end
      @(negedge clk_reg);
      waited++;
    end
    if (acked && (write || err) && rdata != 0) begin
      mismatch($sformatf("reg_rdata 0x%08h on a write or refused access to 0x%04h", rdata, address));
    end
    reg_busy = 0;
  endtask

  task automatic reg_write_ok(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit acked;
    reg_access(1, address, data, rdata, err, acked);
    if (!acked || err) begin
      mismatch($sformatf("write of 0x%08h to 0x%04h: acked %0d, reg_err %0d", data, address, acked, err));
    end
  endtask

  task automatic reg_read_ok(int address, output logic [31:0] data);
    bit err;
    bit acked;
    reg_access(0, address, 0, data, err, acked);
    if (!acked || err) begin
      mismatch($sformatf("read of 0x%04h: acked %0d, reg_err %0d", address, acked, err));
    end
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_ok(address, data);
    if (data !== expected) begin
      mismatch($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // configuration writes that the model follows
  task automatic write_route(int entry, logic [6:0] value);
    logic [31:0] rdata;
    bit err;
    bit acked;
    model.route_write_started(entry, value);
    model.route_write_widen(entry, cycle);
    reg_access(1, ROUTE_BASE + entry, {25'b0, value}, rdata, err, acked);
    if (!acked || err) begin
      mismatch($sformatf("route write %0d: acked %0d, reg_err %0d", entry, acked, err));
    end else begin
      model.route_write_done(entry);
    end
  endtask

  // The port may act on a new limit before the ack, and on an old one
  // until the ack, so the model allows the larger of the two meanwhile.
  task automatic write_up_limit(int port, int vc, int value);
    if (value < model.up_limit[port][vc]) begin
      model.limits_moved[port] = 1;
    end else begin
      model.up_limit[port][vc] = value;
    end
    reg_write_ok(UP_LIMIT_BASE + 4 * port + vc, value);
    model.up_limit[port][vc] = value;
  endtask

  // A lowered east limit is checked at the old value until the next drain,
  // because cells already granted still leave.
  task automatic write_east_limit(int vc, int value);
    if (value > model.east_limit[vc]) begin
      model.east_limit[vc] = value;
    end
    reg_write_ok(EAST_LIMIT_BASE + vc, value);
    model.east_limit_next[vc] = value;
  endtask

  task automatic write_threshold(int vc, int value);
    reg_write_ok(THRESHOLD_BASE + vc, value);
    model.threshold[vc] = value;
  endtask

  // ------------------------------------------------------------------
  // route plan

  function automatic logic [6:0] standard_route(int entry);
    if ((entry & 63) == INVALID_LOW) begin
      return {1'b0, 6'(entry >> 4)};
    end
    return {1'b1, 6'((entry + (entry >> 6)) & 63)};
  endfunction

  // An ID for each destination port in each route SRAM
  int id_for [DEST_PORTS][4];
  int invalid_ids [$];
  int spare_ids [4][$];

  initial begin
    for (int d = 0; d < DEST_PORTS; d++) begin
      for (int s = 0; s < 4; s++) begin
        id_for[d][s] = -1;
      end
    end
    for (int e = ROUTE_IDS - 1; e >= 0; e--) begin
      logic [6:0] value;
      value = standard_route(e);
      if ((e & 63) == INVALID_LOW) begin
        invalid_ids.push_front(e);
      end else if ((e & 63) == SPARE_LOW) begin
        spare_ids[e >> 8].push_front(e);
      end else begin
        id_for[value[5:0]][e >> 8] = e;
      end
    end
    for (int d = 0; d < DEST_PORTS; d++) begin
      for (int s = 0; s < 4; s++) begin
        if (id_for[d][s] < 0) begin
          $fatal(1, "route plan has no ID for destination %0d in SRAM %0d", d, s);
        end
      end
    end
  end

  function automatic int id_of(int dest, int sram);
    return id_for[dest][sram & 3];
  endfunction

  // Writing the whole table takes about 56 us of simulated time, so runs
  // that do not need it write only the entries their cells use.
  task automatic write_routes(bit all_entries);
    for (int e = 0; e < ROUTE_IDS; e++) begin
      bit used = 0;
      if (all_entries) begin
        used = 1;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (id_for[standard_route(e) & 63][s] == e && standard_route(e) >= 64) begin
            used = 1;
          end
        end
        if ((e & 63) == INVALID_LOW && (e >> 6) % 4 == 0) begin
          used = 1;
        end
        if ((e & 63) == SPARE_LOW) begin
          used = 1;
        end
      end
      if (used) begin
        write_route(e, standard_route(e));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // bring-up

  int bring_east_limit [VCS];
  int bring_threshold [VCS];
  int bring_up_limit [PORTS][VCS];
  bit bring_all_routes;

  task automatic set_plan(int up_limit, int east_limit);
    for (int v = 0; v < VCS; v++) begin
      bring_east_limit[v] = east_limit;
      bring_threshold[v] = 'h1FF;
      for (int p = 0; p < PORTS; p++) begin
        bring_up_limit[p][v] = up_limit;
      end
    end
  endtask

  task automatic wait_status();
    logic [31:0] data;
    bit err;
    bit acked;
    for (int tries = 0; tries < 40; tries++) begin
      reg_access(0, STATUS_ADDR, 0, data, err, acked);
      if (acked && !err) begin
        if (data != 1) begin
          mismatch($sformatf("STATUS reads 0x%08h", data));
        end
        return;
      end
    end
    mismatch("STATUS never read successfully after reset");
  endtask

  task automatic bring_up();
    wait_status();
    write_routes(bring_all_routes);
    for (int v = 0; v < VCS; v++) begin
      write_east_limit(v, bring_east_limit[v]);
      if (bring_threshold[v] != 'h1FF) begin
        write_threshold(v, bring_threshold[v]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (bring_up_limit[p][v] != 0) begin
          write_up_limit(p, v, bring_up_limit[p][v]);
        end
      end
    end
    wait_credits_full(400);
  endtask

  task automatic wait_credits_full(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      bit full = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (upstream[p].credits[v] < model.up_limit[p][v]) begin
            full = 0;
          end
        end
      end
      if (full) begin
        return;
      end
      wait_cycles(1);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (upstream[p].credits[v] != model.up_limit[p][v]) begin
          mismatch($sformatf("port %0d VC %0d advertised %0d credits, limit %0d", p, v, upstream[p].credits[v], model.up_limit[p][v]));
        end
      end
    end
  endtask

  // Power-on: the resets go low at time zero with the clocks running.
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
    reg_watch = 1;
  endtask

  // ------------------------------------------------------------------
  // traffic helpers

  task automatic start_uniform(int port);
    upstream[port].destinations.delete();
    for (int d = 0; d < DEST_PORTS; d++) begin
      upstream[port].destinations.push_back(id_of(d, $urandom % 4));
    end
    upstream[port].frame_pacing = 1;
    upstream[port].frame_phase = $urandom % 9;
    upstream[port].generate_cells = 1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].generate_cells = 0;
    end
  endtask

  function automatic voq_cell queue_cell(int port, int vc, int id, longint not_before);
    voq_cell record = model.new_cell(port, vc, id);
    record.not_before = not_before;
    upstream[port].queue.push_back(record);
    return record;
  endfunction

  // line rate to one destination
  task automatic start_stream(int port, int vc, int id);
    upstream[port].destinations.delete();
    upstream[port].destinations.push_back(id);
    upstream[port].vc_mask = 4'b0001 << vc;
    upstream[port].frame_pacing = 0;
    upstream[port].generate_cells = 1;
  endtask

  task automatic set_return_delay(int low, int high);
    for (int c = 0; c < CHANNELS; c++) begin
      central[c].delay_min = low;
      central[c].delay_max = high;
    end
  endtask

  task automatic hold_returns(bit hold);
    for (int c = 0; c < CHANNELS; c++) begin
      central[c].hold_returns = hold;
    end
  endtask

  function automatic bit neighbours_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!upstream[p].idle()) return 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!central[c].idle()) return 0;
    end
    return 1;
  endfunction

  // Waits until every cell due on the east edge has left and every credit
  // has come home.
  task automatic drain(int limit);
    int waited = 0;
    stop_traffic();
    while ((model.pending_cells() > 0 || !neighbours_idle()) && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (model.pending_cells() > 0) begin
      mismatch($sformatf("%0d cells did not leave within %0d cycles", model.pending_cells(), limit));
      void'(model.lost_cells());
    end
    if (!neighbours_idle()) begin
      mismatch("the neighbours did not come to rest");
    end
    wait_cycles(60);
    model.settle_route_drops();
    for (int v = 0; v < VCS; v++) begin
      model.east_limit[v] = model.east_limit_next[v];
    end
  endtask

  // Once the quad is empty every VC holds its whole limit, or the port has
  // reached the total of 383.
  task automatic check_credits_home();
    for (int p = 0; p < PORTS; p++) begin
      int total = upstream[p].total_credits();
      for (int v = 0; v < VCS; v++) begin
        int credits = upstream[p].credits[v];
        int limit = model.up_limit[p][v] > PORT_CAP ? PORT_CAP : model.up_limit[p][v];
        if (!model.limits_moved[p] && credits != limit) begin
          mismatch($sformatf("port %0d VC %0d holds %0d credits at rest, limit %0d", p, v, credits, limit));
        end
        if (model.limits_moved[p] && credits < limit && total < PORT_CAP) begin
          mismatch($sformatf("port %0d VC %0d holds %0d credits at rest, limit %0d, total %0d", p, v, credits, limit, total));
        end
      end
      if (total > PORT_CAP) begin
        mismatch($sformatf("port %0d holds %0d credits at rest, above %0d", p, total, PORT_CAP));
      end
    end
  endtask

  task automatic check_counters(bit clear);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < ERR_KINDS; k++) begin
        reg_read_ok(ERR_BASE + 8 * p + k, data);
        if (data < model.err_count[p][k] || data > model.err_count[p][k] + model.err_slack[p][k]) begin
          mismatch($sformatf("ERR[%0d][%0d] reads %0d, expected %0d (+%0d)", p, k, data, model.err_count[p][k], model.err_slack[p][k]));
        end
        if (clear && data != 0) begin
          reg_write_ok(ERR_BASE + 8 * p + k, $urandom);
          reg_expect(ERR_BASE + 8 * p + k, 0, "error counter after a clearing write");
        end
        model.err_count[p][k] = 0;
        model.err_slack[p][k] = 0;
        if (!clear) begin
          model.err_count[p][k] = data;
        end
      end
    end
    reg_read_ok(ERR_EAST_ADDR, data);
    if (data != model.err_east) begin
      mismatch($sformatf("ERR_EAST reads %0d, expected %0d", data, model.err_east));
    end
    if (clear && data != 0) begin
      reg_write_ok(ERR_EAST_ADDR, 0);
      reg_expect(ERR_EAST_ADDR, 0, "ERR_EAST after a clearing write");
      model.err_east = 0;
    end
  endtask

  // The common end of a run: everything out, credits home, counters right.
  task automatic finish_traffic(int limit);
    drain(limit);
    check_credits_home();
    check_counters(1);
  endtask

  // ------------------------------------------------------------------
  // workload

  task automatic run_workload();
    longint beats;
    real figure;
    power_on();
    set_plan(24, 63);
    bring_all_routes = 1;
    set_return_delay(6, 6);
    bring_up();

    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(WARM_UP);
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].beats_counted = 0;
      upstream[p].counting = 1;
    end
    wait_cycles(WINDOW);
    beats = 0;
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].counting = 0;
      beats += upstream[p].beats_counted;
      $display("port %0d: %0d beats in %0d cycles, %0d starts without credit", p, upstream[p].beats_counted, WINDOW,
               upstream[p].stalled_starts);
    end
    figure = 9.0 * real'(beats) / real'(WINDOW);
    $display("FIGURE throughput_beats_per_9_cycles %0.2f", figure);
    if (beats < 4 * (WINDOW / 9) * 8) begin
      mismatch($sformatf("the quad accepted %0d beats in %0d cycles, offered %0d", beats, WINDOW, 4 * (WINDOW / 9) * 8));
    end
    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // latency

  // Spare route entries are rewritten in the background; the lookups of
  // the cells under test must not wait for them.
  bit background_writes;

  task automatic background_route_writes();
    int count = 0;
    while (background_writes) begin
      int sram = count % 4;
      int entry = spare_ids[sram][$urandom % spare_ids[sram].size()];
      write_route(entry, {1'b1, 6'($urandom)});
      count++;
    end
    $display("%0d route writes ran beside the latency cells", count);
  endtask

  task automatic latency_case(int ports [$], int offsets [$], int channel_shift, int sram_mode, int vc, int parity);
    longint start;
    int waited = 0;
    while (cycle % 2 != parity) begin
      wait_cycles(1);
    end
    start = cycle + 1;
    foreach (ports[i]) begin
      int port = ports[i];
      int channel = (port + channel_shift) % CHANNELS;
      int dest = channel * 8 + ($urandom % 8);
      int sram = sram_mode == 0 ? 0 : (sram_mode == 1 ? port : $urandom % 4);
      void'(queue_cell(port, vc, id_of(dest, sram), start + offsets[i]));
    end
    while ((model.pending_cells() > 0 || !neighbours_idle()) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(12);
  endtask

  task automatic run_latency();
    int ports [$];
    int offsets [$];
    power_on();
    set_plan(4, 8);
    bring_all_routes = 0;
    set_return_delay(4, 4);
    bring_up();
    wait_cycles(20);
    model.measure_latency = 1;
    background_writes = 1;
    fork
      background_route_writes();
    join_none

    for (int round = 0; round < 4; round++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int vc = (round + parity) % 4;
        int shift = round * 2 + parity;
        // each port alone
        for (int p = 0; p < PORTS; p++) begin
          latency_case('{p}, '{0}, shift, 2, vc, parity);
        end
        // both ports of a route copy in one cycle, same SRAM and different SRAMs
        latency_case('{0, 1}, '{0, 0}, shift, 0, vc, parity);
        latency_case('{2, 3}, '{0, 0}, shift, 1, vc, parity);
        latency_case('{0, 1}, '{0, 0}, shift, 1, vc, parity);
        latency_case('{2, 3}, '{0, 0}, shift, 0, vc, parity);
        // one cycle apart, either order
        latency_case('{0, 1}, '{0, 1}, shift, 0, vc, parity);
        latency_case('{0, 1}, '{1, 0}, shift, 0, vc, parity);
        latency_case('{2, 3}, '{1, 0}, shift, 0, vc, parity);
        // all four
        latency_case('{0, 1, 2, 3}, '{0, 0, 0, 0}, shift, 0, vc, parity);
        latency_case('{0, 1, 2, 3}, '{1, 0, 1, 0}, shift, 2, vc, parity);
      end
    end

    background_writes = 0;
    wait_cycles(200);
    model.measure_latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (model.pulse_cycles[p][v].size() != 0 || model.read_cycles[p][v].size() != 0) begin
          mismatch($sformatf("port %0d VC %0d: %0d credit pulses and %0d reads left unpaired", p, v,
                             model.pulse_cycles[p][v].size(), model.read_cycles[p][v].size()));
        end
      end
    end
    $display("%0d cells measured, cell latency %0d to %0d cycles", model.latency_cells, model.cell_latency_min, model.cell_latency_max);
    $display("FIGURE cell_latency_max_cycles %0d", model.cell_latency_max);
    $display("FIGURE credit_latency_max_cycles %0d", model.credit_latency_max);
    if (model.latency_cells == 0) begin
      mismatch("no latency was measured");
    end
    finish_traffic(2000);
  endtask

  // ------------------------------------------------------------------
  // run selection

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    wait (agents_on);
    case (test_name)
      "workload": watchdog_cycles = 200000;
      default: watchdog_cycles = 200000;
    endcase
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      default: mismatch($sformatf("unknown run %s", test_name));
    endcase
    test_done = 1;
    if (mismatches == 0 && model.checked > 0) begin
      $display("%0d cells checked, %0d core cycles", model.checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, %0d cells checked", mismatches, model.checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles && !test_done) begin
      wait_cycles(1000);
    end
    if (!test_done) begin
      $display("watchdog: run %s still going after %0d core cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
