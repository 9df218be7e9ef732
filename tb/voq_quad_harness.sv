// Clocks, resets, neighbours, register master and the runs of the quad's testbench
`timescale 1ns/1ps

module voq_quad_harness (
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

  // Route IDs with low bits 63 are invalid entries, and those with 61 are
  // spares that register traffic may rewrite at any time. Cells use neither.
  localparam int INVALID_LOW = 63;
  localparam int SPARE_LOW = 61;

  string test_name;
  bit test_done;
  bit run_go;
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
    chaos = 0;
    model = new();
    // destination ports per shared queue, for the order check below DESTS = 64
    if (!$value$plusargs("group=%d", model.group)) begin
      model.group = 1;
    end
    model.trace = $test$plusargs("trace");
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

  // The front end holds a reg_req that comes in any cycle after reg_ack.
  int reg_gap = 1;
  longint req_core_cycle;

  // The bench's own state starts defined even when the simulator fills
  // variables at random.
  initial begin
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_in_reset = 0;
    reg_in_reset = 0;
    reg_resets = 0;
    core_release_cycle = 0;
    reg_release_cycle = 0;
    core_reset_cycle = 0;
    core_reset_reg_cycle = 0;
    reg_reset_cycle = 0;
    ack_seen = 0;
    ack_err = 0;
    ack_data = 0;
    last_ack_core_cycle = 0;
    req_core_cycle = 0;
    test_done = 0;
    count_bubbles = 0;
    background_writes = 0;
    for (int p = 0; p < PORTS; p++) begin
      bubbles[p] = 0;
    end
    for (int e = 0; e < ROUTE_IDS; e++) begin
      planned[e] = 0;
    end
  end

  // The neighbours reset with the core. Outputs may still move for the few
  // cycles that the reset takes to reach every flop, then they must rest.
  task automatic core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    core_reset_reg_cycle = reg_cycle;
    chaos = 0;
    model.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].reset();
      upstream[p].ignore_pulses = 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      central[c].reset();
      central[c].lenient = 1;
    end
    fork
      begin
        wait_cycles(8);
        if (core_in_reset) begin
          model.forget_void_cells();
          // Cells from the random start can still leave while the first reset
          // takes hold, and the model knows none of them, so the channels
          // judge nothing until that reset has acted.
          for (int c = 0; c < CHANNELS; c++) begin
            central[c].lenient = 0;
            central[c].quiet = 1;
            central[c].watching = 1;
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

  longint core_reset_cycle;
  longint core_reset_reg_cycle;

  // Beats and credit returns driven in the release cycle plus this count or
  // later are taken. They are sampled at the fifth rising edge after the
  // first one that samples rst_core_n high, or later.
  localparam int CORE_WAKE = 5;

  // Minimum length: 64 core cycles and 8 register cycles.
  task automatic core_reset_hold();
    while (cycle - core_reset_cycle < 64 || reg_cycle - core_reset_reg_cycle < 8) begin
      @(negedge clk_core);
    end
  endtask

  task automatic core_reset_pulse();
    core_reset_begin();
    core_reset_hold();
    core_reset_end();
  endtask

  longint reg_reset_cycle;

  task automatic reg_reset_begin();
    @(negedge clk_reg);
    reg_reset_now();
  endtask

  // called at a falling edge of clk_reg
  task automatic reg_reset_now();
    rst_reg_n = 1'b0;
    reg_in_reset = 1;
    reg_reset_cycle = reg_cycle;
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
  longint reg_req_at;        // earliest register cycle for the next reg_req
  longint req_reg_cycle;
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
    reg_req_at = 0;
    req_reg_cycle = 0;
    last_ack_cycle = -100;
    reg_watch = 0;
  end

  // one ack per open access, none in a register-port reset, and read data
  // only with the ack
  always @(negedge clk_reg) begin
    if (reg_watch && reg_ack && reg_in_reset && reg_cycle > reg_reset_cycle + 3) begin
      mismatch($sformatf("register cycle %0d: reg_ack during a register-port reset", reg_cycle));
    end
    if (reg_watch && !reg_ack && reg_rdata != 0) begin
      mismatch($sformatf("register cycle %0d: reg_rdata 0x%08h without reg_ack", reg_cycle, reg_rdata));
    end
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
    @(negedge clk_reg);
    while (reg_cycle < last_ack_cycle + reg_gap || reg_in_reset || reg_cycle < reg_release_cycle + reg_wake ||
           reg_cycle < reg_req_at) begin
      @(negedge clk_reg);
    end
    resets_at_start = reg_resets;
    req_core_cycle = cycle;
    req_reg_cycle = reg_cycle;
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
      // The front end takes the reset a few cycles after the pin falls, and
      // an ack in between still ends the access.
      if (reg_resets != resets_at_start && reg_cycle > reg_reset_cycle + 3) begin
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

  // Writing the whole table takes about 56 us of simulated time, longer
  // than every run together may take, so a run writes only the entries
  // that its cells and register traffic use.
  bit planned [ROUTE_IDS];

  function automatic int use_id(int dest, int sram);
    int entry = id_of(dest, sram);
    planned[entry] = 1;
    return entry;
  endfunction

  function automatic int use_invalid(int index);
    int entry = invalid_ids[index];
    planned[entry] = 1;
    return entry;
  endfunction

  function automatic int use_spare(int sram, int index);
    int entry = spare_ids[sram][index];
    planned[entry] = 1;
    return entry;
  endfunction

  task automatic write_routes(bit all_entries);
    for (int e = 0; e < ROUTE_IDS; e++) begin
      if (all_entries || planned[e]) begin
        write_route(e, standard_route(e));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // bring-up

  int bring_east_limit [VCS];
  int bring_threshold [VCS];
  int bring_up_limit [PORTS][VCS];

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
    bring_up_config();
    bring_up_credits();
  endtask

  // bring-up steps 2 to 4
  task automatic bring_up_config();
    wait_status();
    write_routes(0);
    for (int v = 0; v < VCS; v++) begin
      write_east_limit(v, bring_east_limit[v]);
      if (bring_threshold[v] != 'h1FF) begin
        write_threshold(v, bring_threshold[v]);
      end
    end
  endtask

  // bring-up step 6, once the neighbours are out of reset
  task automatic bring_up_credits();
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

  int traffic_ids [$];

  // one ID per destination port, over all four route SRAMs
  function automatic void plan_uniform();
    traffic_ids.delete();
    for (int d = 0; d < DEST_PORTS; d++) begin
      traffic_ids.push_back(use_id(d, d % 4));
    end
  endfunction

  // fewer destinations, for runs that bring the quad up several times
  function automatic void plan_spread(int count);
    traffic_ids.delete();
    for (int k = 0; k < count; k++) begin
      int d = (k * DEST_PORTS / count + k) % DEST_PORTS;
      traffic_ids.push_back(use_id(d, k % 4));
    end
  endfunction

  task automatic start_uniform(int port);
    upstream[port].destinations = traffic_ids;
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
      void'(model.lost_cells());
      mismatch($sformatf("%0d cells did not leave within %0d cycles", model.pending_cells(), limit));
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
      int limit_sum = 0;
      bit exact;
      for (int v = 0; v < VCS; v++) begin
        limit_sum += model.up_limit[p][v];
      end
      exact = !model.limits_moved[p] && limit_sum <= PORT_CAP;
      for (int v = 0; v < VCS; v++) begin
        int credits = upstream[p].credits[v];
        int limit = model.up_limit[p][v] > PORT_CAP ? PORT_CAP : model.up_limit[p][v];
        if (exact && credits != limit) begin
          mismatch($sformatf("port %0d VC %0d holds %0d credits at rest, limit %0d", p, v, credits, limit));
        end
        if (!exact && credits < limit && total < PORT_CAP) begin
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
      // Beats with both kinds of ECC error each count once, as either kind.
      if (model.ecc_either[p] > 0) begin
        logic [31:0] corrected;
        logic [31:0] uncorrectable;
        int extra [2];
        reg_read_ok(ERR_BASE + 8 * p + ERR_ECC_CORR, corrected);
        reg_read_ok(ERR_BASE + 8 * p + ERR_ECC_UNCORR, uncorrectable);
        extra[0] = int'(corrected) - model.err_count[p][ERR_ECC_CORR];
        extra[1] = int'(uncorrectable) - model.err_count[p][ERR_ECC_UNCORR];
        if (extra[0] < 0 || extra[1] < 0 || extra[0] + extra[1] != model.ecc_either[p]) begin
          mismatch($sformatf("port %0d: ECC counters read %0d and %0d, expected %0d and %0d with %0d more between them", p,
                             corrected, uncorrectable, model.err_count[p][ERR_ECC_CORR], model.err_count[p][ERR_ECC_UNCORR],
                             model.ecc_either[p]));
        end else begin
          model.err_count[p][ERR_ECC_CORR] += extra[0];
          model.err_count[p][ERR_ECC_UNCORR] += extra[1];
        end
        model.ecc_either[p] = 0;
      end
      for (int k = 0; k < ERR_KINDS; k++) begin
        reg_read_ok(ERR_BASE + 8 * p + k, data);
        if (data != model.err_count[p][k]) begin
          mismatch($sformatf("ERR[%0d][%0d] reads %0d, expected %0d", p, k, data, model.err_count[p][k]));
        end
        if (clear && data != 0) begin
          reg_write_ok(ERR_BASE + 8 * p + k, $urandom);
          reg_expect(ERR_BASE + 8 * p + k, 0, "error counter after a clearing write");
        end
        model.err_count[p][k] = 0;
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
    plan_uniform();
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
      int entry = spare_ids[sram][$urandom % 2];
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
      int dest = channel * 8 + (($urandom % 2) == 0 ? 2 : 5);
      int sram = sram_mode == 0 ? 0 : (sram_mode == 1 ? port : $urandom % 4);
      void'(queue_cell(port, vc, use_id(dest, sram), start + offsets[i]));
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
    for (int c = 0; c < CHANNELS; c++) begin
      for (int sram = 0; sram < 4; sram++) begin
        void'(use_id(8 * c + 2, sram));
        void'(use_id(8 * c + 5, sram));
      end
    end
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
  // shared steps of the directed runs

  // Waits until every queued and due cell has left.
  task automatic settle(int limit);
    int waited = 0;
    while ((model.pending_cells() > 0 || !neighbours_idle()) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      void'(model.lost_cells());
      mismatch($sformatf("cycle %0d: %0d cells still due after %0d cycles", cycle, model.pending_cells(), limit));
    end
  endtask

  task automatic wait_parity(int parity);
    while (cycle % 2 != parity) begin
      wait_cycles(1);
    end
  endtask

  task automatic set_east_limits(int value);
    for (int v = 0; v < VCS; v++) begin
      write_east_limit(v, value);
    end
  endtask

  // Waits until a port has used every credit and none has come back for a while.
  task automatic wait_port_full(int port, int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 64 && waited < limit) begin
      if (upstream[port].total_credits() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      wait_cycles(1);
      waited++;
    end
  endtask

  function automatic int committed(int port);
    int total = 0;
    for (int v = 0; v < VCS; v++) begin
      total += model.held[port][v] + model.outstanding[port][v];
    end
    return total;
  endfunction

  // bubbles on the west edge while a stream runs
  bit count_bubbles;
  int bubbles [PORTS];

  always @(negedge clk_core) begin
    if (count_bubbles) begin
      for (int p = 0; p < PORTS; p++) begin
        if (upstream[p].generate_cells && !rx_valid[p]) begin
          bubbles[p]++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // errors

  // Errors in a beat whose row has the bits of mask flipped in each of its
  // three SRAMs, so bit k lands on bits k, 128 + k and 256 + k of the row,
  // where word w takes bits 72w to 72w + 71. Bit 0 of the result stands for
  // single errors and bit 1 for double errors, and unchecked gets the data
  // bits that a double error may leave wrong.
  function automatic logic [1:0] beat_errors(logic [127:0] mask, output logic [319:0] unchecked);
    int flips [5] = '{0, 0, 0, 0, 0};
    logic [1:0] found = 2'b00;
    unchecked = '0;
    for (int i = 0; i < 360; i++) begin
      if (mask[i % 128]) begin
        flips[i / 72]++;
      end
    end
    for (int w = 0; w < 5; w++) begin
      if (flips[w] == 1) begin
        found[0] = 1'b1;
      end else if (flips[w] == 2) begin
        found[1] = 1'b1;
        unchecked[64 * w +: 64] = '1;
      end else if (flips[w] > 2) begin
        $fatal(1, "mask %h puts %0d errors in word %0d", mask, flips[w], w);
      end
    end
    return found;
  endfunction

  // Bits flip in the stored rows of one cell per port, each waiting behind
  // its destination's east credit (limit 1), which the cell before it holds.
  // The single errors walk through all 128 bits of the SRAM word, bits 0 to
  // 63 in the first beat and 64 to 127 in the second, so every codeword bit
  // of every word is hit alone. Each pair lies within one codeword in all
  // three SRAMs, and 100 with 103 are check bits 4 and 7 of word 4. The
  // pairs of the first beat keep clear of bits 17 to 50, the header's tag
  // that names the cell, which a double error leaves wrong. The last mask,
  // 62 with 89, gives single errors in words 0 to 3 and, as codeword bits 30
  // and 57 of word 4, a double error whose syndrome 0x90 is alone in its beat.
  // Such a beat must carry poison and counts as one ECC event, of either kind.
  task automatic stored_bit_errors(int dests [PORTS]);
    logic [127:0] first [$];
    logic [127:0] second [$];
    int pairs [8][2];
    voq_cell waiting [PORTS];
    pairs = '{'{0, 1}, '{100, 103}, '{64, 71}, '{16, 31}, '{72, 87}, '{104, 127}, '{95, 96}, '{40, 68}};
    for (int k = 0; k < 64; k++) begin
      first.push_back(128'(1) << k);
      second.push_back(128'(1) << (64 + k));
    end
    for (int i = 0; i < 8; i += 2) begin
      first.push_back((128'(1) << pairs[i][0]) | (128'(1) << pairs[i][1]));
      second.push_back((128'(1) << pairs[i + 1][0]) | (128'(1) << pairs[i + 1][1]));
    end
    first.push_back((128'(1) << 62) | (128'(1) << 89));
    second.push_back('0);

    write_east_limit(0, 1);
    hold_returns(1);
    for (int p = 0; p < PORTS; p++) begin
      void'(queue_cell(p, 0, id_of(dests[p], p), 0));
    end
    settle(400);

    foreach (first[i]) begin
      logic [319:0] unchecked [2];
      logic [1:0] found [2];
      for (int p = 0; p < PORTS; p++) begin
        waiting[p] = queue_cell(p, 0, id_of(dests[p], i % 4), 0);
      end
      wait_upstream_sent(100);
      wait_cycles(10);

      found[0] = beat_errors(first[i], unchecked[0]);
      found[1] = beat_errors(second[i], unchecked[1]);
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < 2; b++) begin
          waiting[p].poison[b] = found[b][1];
          waiting[p].unchecked[b] = unchecked[b];
          case (found[b])
            2'b01: model.err_count[p][ERR_ECC_CORR]++;
            2'b10: model.err_count[p][ERR_ECC_UNCORR]++;
            2'b11: model.ecc_either[p]++;
            default: ;
          endcase
        end
      end
      voq_upset_pkg::flip[0] = first[i];
      voq_upset_pkg::flip[1] = second[i];
      voq_upset_pkg::upsets++;

      wait_cycles(2);
      for (int p = 0; p < PORTS; p++) begin
        central[dests[p] / 8].let_out = 1;
      end
      settle(400);
    end

    hold_returns(0);
    settle(400);
    write_east_limit(0, 8);
  endtask

  task automatic run_errors();
    voq_cell record;
    int dests [PORTS];
    int positions [4];
    positions = '{3, 100, 200, 397};
    power_on();
    set_plan(8, 8);
    bring_up_limit[3][3] = 0;
    for (int p = 0; p < PORTS; p++) begin
      dests[p] = 16 * p + 1;
      for (int sram = 0; sram < 4; sram++) begin
        void'(use_id(dests[p], sram));
      end
      void'(use_invalid(p));
    end
    void'(use_id(61, 0));
    for (int c = 0; c < CHANNELS; c++) begin
      void'(use_id(8 * c + 2, c % 4));
    end
    set_return_delay(6, 10);
    bring_up();

    // CRC errors between good cells, in the header, the CRC field and both beats
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        void'(queue_cell(p, k % 3, id_of(dests[p], k), 0));
        record = queue_cell(p, k % 3, id_of(dests[p], k), 0);
        model.corrupt(record, positions[k]);
      end
    end
    settle(2000);

    // invalid routes, alone and with a CRC error (which alone counts)
    for (int p = 0; p < PORTS; p++) begin
      void'(queue_cell(p, 1, invalid_ids[p], 0));
      record = queue_cell(p, 2, invalid_ids[p], 0);
      model.corrupt(record, 150);
      void'(queue_cell(p, 0, id_of(dests[p], 1), 0));
    end
    settle(2000);

    // cells without credit: a VC that never had a limit (also with a lone
    // first beat, which counts only as a credit violation), and one whose
    // limit went to 0 while upstream still held eight credits
    for (int k = 0; k < 2; k++) begin
      record = queue_cell(3, 3, id_of(dests[3], k), 0);
      record.force_send = 1;
    end
    void'(queue_cell(3, 0, id_of(dests[3], 2), 0));
    record = queue_cell(3, 3, id_of(dests[3], 3), 0);
    record.force_send = 1;
    record.shape = SHAPE_HEAD_ONLY;
    write_up_limit(1, 2, 0);
    for (int k = 0; k < 9; k++) begin
      record = queue_cell(1, 2, id_of(dests[1], k % 4), 0);
      record.force_send = 1;
    end
    settle(2000);
    write_up_limit(1, 2, 8);
    wait_credits_full(400);

    // every other port and VC the same way, its limit to 0 under eight held credits
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (p == 3 && v == 3) begin
          continue;
        end
        write_up_limit(p, v, 0);
        for (int k = 0; k < 9; k++) begin
          record = queue_cell(p, v, id_of(dests[p], k % 4), 0);
          record.force_send = 1;
        end
      end
    end
    settle(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (p != 3 || v != 3) begin
          write_up_limit(p, v, 8);
        end
      end
    end
    wait_credits_full(400);

    // framing, at both cycle parities: a lone first beat then a gap, a
    // first beat right after a first beat, a lone second beat, and a
    // second beat on another VC, each followed by a good cell
    for (int parity = 0; parity < 2; parity++) begin
      longint start;
      wait_parity(parity);
      start = cycle + 1;
      record = queue_cell(0, 0, id_of(dests[0], 0), start);
      record.shape = SHAPE_HEAD_ONLY;
      void'(queue_cell(0, 0, id_of(dests[0], 1), start + 4));
      record = queue_cell(1, 1, id_of(dests[1], 0), start);
      record.shape = SHAPE_HEAD_ONLY;
      void'(queue_cell(1, 1, id_of(dests[1], 1), start + 1));
      record = queue_cell(2, 0, id_of(dests[2], 0), start);
      record.shape = SHAPE_TAIL_ONLY;
      void'(queue_cell(2, 0, id_of(dests[2], 1), start + 1));
      record = queue_cell(3, 0, id_of(dests[3], 0), start);
      record.shape = SHAPE_VC_SPLIT;
      record.tail_vc = 1;
      void'(queue_cell(3, 0, id_of(dests[3], 1), start + 2));
      settle(2000);
    end

    // A lone first beat takes an entry of the four-deep pending FIFO, and
    // its writer outcome (not stored) must be the one its route result
    // meets. Each round adds three cells, so four rounds put the lone first
    // beat in every entry, at both arrival phases and on every port.
    for (int parity = 0; parity < 2; parity++) begin
      for (int round = 0; round < 4; round++) begin
        longint start;
        wait_parity(parity);
        start = cycle + 1;
        for (int p = 0; p < PORTS; p++) begin
          int vc = (round + p) % 3;
          record = queue_cell(p, vc, id_of(dests[p], round), start);
          record.shape = SHAPE_HEAD_ONLY;
          void'(queue_cell(p, vc, id_of(dests[p], round + 1), start + 4));
          void'(queue_cell(p, vc, id_of(dests[p], round + 2), start + 6));
        end
        settle(400);
      end
    end

    // Cells without credit that also fail their CRC, name an invalid route
    // entry, or both, on port 3 VC 3, which never had a limit. Each counts
    // only as a credit violation.
    check_counters(1);
    for (int k = 0; k < 3; k++) begin
      record = queue_cell(3, 3, k == 0 ? id_of(dests[3], 2) : invalid_ids[3], 0);
      record.force_send = 1;
      if (k != 1) begin
        model.corrupt(record, k == 0 ? 60 : 400);
      end
    end
    void'(queue_cell(3, 0, id_of(dests[3], 3), 0));
    settle(1000);
    wait_cycles(20);
    for (int k = 0; k < ERR_KINDS; k++) begin
      logic [31:0] count;
      reg_read_ok(ERR_BASE + 8 * 3 + k, count);
      if (count != (k == ERR_CREDIT ? 3 : 0)) begin
        mismatch($sformatf("ERR[3][%0d] reads %0d after three cells without credit, with a bad CRC, an invalid route or both",
                           k, count));
      end
    end

    // ECC errors injected through the register port, one port idle at a time
    reg_write_ok(ECC_INJECT_ADDR, 4 | 2);
    void'(queue_cell(2, 0, id_of(dests[2], 2), 0));
    model.err_count[2][ERR_ECC_CORR]++;
    settle(1000);
    reg_write_ok(ECC_INJECT_ADDR, 8 | 1);
    record = queue_cell(1, 0, id_of(dests[1], 2), 0);
    record.poison = 2'b01;
    record.unchecked[0][63:0] = '1;
    model.err_count[1][ERR_ECC_UNCORR]++;
    settle(1000);

    // both kinds armed: one double error
    reg_write_ok(ECC_INJECT_ADDR, 4 | 0);
    reg_write_ok(ECC_INJECT_ADDR, 8 | 0);
    record = queue_cell(0, 1, id_of(dests[0], 3), 0);
    record.poison = 2'b01;
    record.unchecked[0][63:0] = '1;
    void'(queue_cell(0, 1, id_of(dests[0], 2), 0));
    model.err_count[0][ERR_ECC_UNCORR]++;
    settle(1000);

    // armed twice: one beat
    reg_write_ok(ECC_INJECT_ADDR, 4 | 3);
    reg_write_ok(ECC_INJECT_ADDR, 4 | 3);
    void'(queue_cell(3, 2, id_of(dests[3], 1), 0));
    void'(queue_cell(3, 2, id_of(dests[3], 2), 0));
    model.err_count[3][ERR_ECC_CORR]++;
    settle(1000);

    // both kinds in one write
    reg_write_ok(ECC_INJECT_ADDR, 12 | 2);
    record = queue_cell(2, 1, id_of(dests[2], 3), 0);
    record.poison = 2'b01;
    record.unchecked[0][63:0] = '1;
    model.err_count[2][ERR_ECC_UNCORR]++;
    settle(1000);

    // a double error on every channel, so every poison output moves
    for (int c = 0; c < CHANNELS; c++) begin
      int port = c % PORTS;
      reg_write_ok(ECC_INJECT_ADDR, 8 | port);
      record = queue_cell(port, c % VCS == 3 ? 0 : c % VCS, id_of(8 * c + 2, c % 4), 0);
      record.poison = 2'b01;
      record.unchecked[0][63:0] = '1;
      model.err_count[port][ERR_ECC_UNCORR]++;
      settle(1000);
    end

    stored_bit_errors(dests);

    // east credit returns to a count of zero (destinations 61 and 13 are idle)
    central[7].add_return(5, 1, cycle + 2);
    central[1].add_return(5, 3, cycle + 4);
    settle(100);

    // the count stayed at zero: with a limit of 2 exactly two of three cells leave
    write_east_limit(1, 2);
    central[7].hold_returns = 1;
    for (int k = 0; k < 3; k++) begin
      void'(queue_cell(0, 1, id_of(61, 0), 0));
    end
    wait_cycles(200);
    if (model.pending_cells() != 1) begin
      mismatch($sformatf("%0d of 3 cells for destination 61 VC 1 still due at an east limit of 2, expected 1",
                         model.pending_cells()));
    end
    central[7].hold_returns = 0;
    settle(500);
    write_east_limit(1, 8);

    // counters right, not cleared by a read, cleared by a write
    check_counters(0);
    check_counters(0);
    check_counters(1);
    finish_traffic(2000);
  endtask

  // ------------------------------------------------------------------
  // registers

  // A read of EAST_LIMIT[1], which holds 0x2A, cut by a register-port reset
  // that starts offset register cycles after its reg_req. The monitor
  // checks reg_rdata in every cycle.
  task automatic read_cut_by_reset(longint request_cycle, int offset);
    bit finished;
    bit got_ack;
    bit got_err;
    logic [31:0] got_data;
    finished = 0;
    reg_req_at = request_cycle;
    fork
      begin
        bit fork_err;
        bit fork_acked;
        logic [31:0] fork_data;
        reg_access(0, EAST_LIMIT_BASE + 1, 0, fork_data, fork_err, fork_acked);
        got_ack = fork_acked;
        got_err = fork_err;
        got_data = fork_data;
        finished = 1;
      end
    join_none
    wait (access_open);
    reg_req_at = 0;
    while (reg_cycle < req_reg_cycle + offset) begin
      @(negedge clk_reg);
    end
    reg_reset_now();
    wait_reg_cycles(8);
    reg_reset_end();
    wait (finished);
    if (got_ack && (got_err || got_data != 'h2A)) begin
      mismatch($sformatf("read of EAST_LIMIT[1] cut %0d register cycles after reg_req: reg_err %0d, reg_rdata 0x%08h",
                         offset, got_err, got_data));
    end
    reg_expect(EAST_LIMIT_BASE + 1, 'h2A, $sformatf("EAST_LIMIT[1] after a read cut %0d cycles after reg_req", offset));
  endtask

  // Register cycles count rising edges of clk_reg from time zero, as
  // reg_cycle does. The first case is the one reported: reg_req in cycle
  // 139, rst_reg_n low from cycle 141 for 8 cycles, and the read's reg_ack
  // due in cycle 144, which the reset suppresses. Three sweeps then start
  // a reset in each cycle from reg_req to the ack of an undisturbed read
  // just before, while the core clock drifts against clk_reg.
  task automatic reg_reset_in_read();
    logic [31:0] data;
    int latency;
    write_east_limit(1, 'h2A);
    if (reg_cycle > 136) begin
      mismatch($sformatf("register cycle %0d: too late for a read in cycle 139", reg_cycle));
    end
    fork
      begin
        while (reg_cycle < 144) begin
          @(negedge clk_reg);
        end
        $display("register cycle 144: reg_ack %0d, reg_rdata 0x%08h", reg_ack, reg_rdata);
      end
    join_none
    read_cut_by_reset(139, 2);

    for (int round = 0; round < 3; round++) begin
      reg_read_ok(EAST_LIMIT_BASE + 1, data);
      latency = int'(last_ack_cycle - req_reg_cycle);
      $display("undisturbed read of EAST_LIMIT[1]: reg_ack %0d register cycles after reg_req", latency);
      for (int offset = 0; offset <= latency; offset++) begin
        read_cut_by_reset(0, offset);
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    bit acked;
    int unmapped [8];
    int entry;
    int spare;
    int burst_ids [2];
    longint burst_end;
    bit write_done;
    unmapped = '{'h041A, 'h041F, 'h0427, 'h043F, 'h0441, 'h0500, 'h8000, 'hFFFF};

    power_on();
    wait_status();
    reg_reset_in_read();
    core_reset_pulse();
    wait_status();

    // reset values
    reg_expect(STATUS_ADDR, 1, "STATUS");
    reg_expect(ECC_INJECT_ADDR, 0, "ECC_INJECT");
    for (int v = 0; v < VCS; v++) begin
      reg_expect(THRESHOLD_BASE + v, 'h1FF, "THRESHOLD after reset");
      reg_expect(EAST_LIMIT_BASE + v, 0, "EAST_LIMIT after reset");
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(UP_LIMIT_BASE + 4 * p + v, 0, "UP_LIMIT after reset");
      end
    end
    check_counters(0);

    // bits outside a field are dropped
    reg_write_ok(THRESHOLD_BASE + 1, 32'hFFFF_FE05);
    reg_expect(THRESHOLD_BASE + 1, 5, "THRESHOLD[1] after a write with high bits");
    reg_write_ok(EAST_LIMIT_BASE + 2, 32'hFFFF_FFC3);
    reg_expect(EAST_LIMIT_BASE + 2, 3, "EAST_LIMIT[2] after a write with high bits");
    reg_write_ok(UP_LIMIT_BASE + 13, 32'hFFFF_FE00);
    reg_expect(UP_LIMIT_BASE + 13, 0, "UP_LIMIT[3][1] after a write with high bits");
    spare = use_spare(1, 0);
    model.route_write_started(spare, 7'h25);
    reg_write_ok(ROUTE_BASE + spare, 32'hFFFF_FFA5);
    model.route_write_done(spare);
    reg_expect(ROUTE_BASE + spare, 32'h25, "ROUTE after a write with high bits");
    reg_write_ok(THRESHOLD_BASE + 1, 'h1FF);
    reg_write_ok(EAST_LIMIT_BASE + 2, 0);

    // every field of a register group on its own
    for (int v = 0; v < VCS; v++) begin
      reg_write_ok(THRESHOLD_BASE + v, 'h101 + 'h22 * v);
      reg_write_ok(EAST_LIMIT_BASE + v, 'h11 + 'h9 * v);
    end
    for (int v = 0; v < VCS; v++) begin
      reg_expect(THRESHOLD_BASE + v, 'h101 + 'h22 * v, $sformatf("THRESHOLD[%0d] among distinct fields", v));
      reg_expect(EAST_LIMIT_BASE + v, 'h11 + 'h9 * v, $sformatf("EAST_LIMIT[%0d] among distinct fields", v));
    end
    for (int v = 0; v < VCS; v++) begin
      reg_write_ok(THRESHOLD_BASE + v, 'h1FF);
      reg_write_ok(EAST_LIMIT_BASE + v, 0);
    end

    // unmapped addresses, STATUS written, ECC_INJECT read
    foreach (unmapped[i]) begin
      for (int write = 0; write < 2; write++) begin
        reg_access(write, unmapped[i], 32'h5A5A_0001, rdata, err, acked);
        if (!acked || !err) begin
          mismatch($sformatf("access (write %0d) to unmapped 0x%04h: acked %0d, reg_err %0d", write, unmapped[i], acked, err));
        end
      end
    end
    reg_access(1, STATUS_ADDR, 0, rdata, err, acked);
    if (!acked || err) begin
      mismatch($sformatf("write to STATUS: acked %0d, reg_err %0d", acked, err));
    end
    reg_expect(STATUS_ADDR, 1, "STATUS after a write");

    // bring-up and traffic
    set_plan(24, 16);
    plan_uniform();
    for (int p = 0; p < 2; p++) begin
      burst_ids[p] = use_id(p == 0 ? 3 : 12, 0);
    end
    void'(use_id(2, 0));
    void'(use_id(10, 1));
    set_return_delay(6, 20);
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(300);

    // route entries rewritten under traffic: each lookup sees the old or the new entry
    for (int i = 0; i < 6; i++) begin
      int dest = (i * 11 + 3) % DEST_PORTS;
      logic [6:0] original;
      entry = id_of(dest, dest % 4);
      original = standard_route(entry);
      write_route(entry, {1'b1, 6'((dest + 17) % DEST_PORTS)});
      reg_expect(ROUTE_BASE + entry, {25'b0, 1'b1, 6'((dest + 17) % DEST_PORTS)}, "route entry read in traffic");
      wait_cycles(150);
      write_route(entry, {1'b0, 6'(dest)});
      wait_cycles(150);
      write_route(entry, original);
      wait_cycles(100);
    end

    // thresholds and east limits changed under traffic
    write_threshold(0, 2);
    write_threshold(2, 5);
    write_east_limit(1, 2);
    wait_cycles(400);
    write_threshold(0, 'h1FF);
    write_threshold(2, 'h1FF);
    write_east_limit(1, 16);
    wait_cycles(200);
    stop_traffic();
    drain(3000);

    // DR-5: port 0 is filled against stalled destinations, then one VC is
    // lowered and another raised, in both orders. The total must stay
    // within 383 and no cell may be dropped.
    hold_returns(1);
    set_east_limits(2);
    for (int v = 0; v < VCS; v++) begin
      write_up_limit(0, v, v == 0 ? 95 : 96);
    end
    upstream[0].destinations.delete();
    upstream[0].destinations.push_back(id_of(2, 0));
    upstream[0].destinations.push_back(id_of(10, 1));
    upstream[0].frame_pacing = 0;
    upstream[0].generate_cells = 1;
    wait_port_full(0, 3000);
    if (committed(0) != PORT_CAP) begin
      mismatch($sformatf("port 0 committed %0d cells and credits when full, expected %0d", committed(0), PORT_CAP));
    end
    for (int v = 1; v < VCS; v++) begin
      write_up_limit(0, v, 21);
    end
    write_up_limit(0, 0, 320);
    hold_returns(0);
    set_east_limits(16);
    wait_cycles(1500);

    hold_returns(1);
    set_east_limits(2);
    wait_port_full(0, 3000);
    for (int v = 1; v < VCS; v++) begin
      write_up_limit(0, v, 95);
    end
    write_up_limit(0, 0, 95);
    hold_returns(0);
    set_east_limits(16);
    wait_cycles(1500);
    stop_traffic();
    drain(4000);

    // DR-7, a route write to the SRAM that a burst at one beat a cycle on
    // both ports of copy A reads in every cycle, completes after the burst
    spare = use_spare(0, 0);
    start_stream(0, 0, burst_ids[0]);
    start_stream(1, 0, burst_ids[1]);
    wait_cycles(200);
    bubbles[0] = 0;
    bubbles[1] = 0;
    count_bubbles = 1;
    write_done = 0;
    fork
      begin
        write_route(spare, 7'h4B);
        write_done = 1;
      end
    join_none
    wait_cycles(400);
    count_bubbles = 0;
    burst_end = cycle;
    stop_traffic();
    upstream[0].vc_mask = 4'hF;
    upstream[1].vc_mask = 4'hF;
    wait (write_done);
    if (last_ack_core_cycle < burst_end && bubbles[0] + bubbles[1] == 0) begin
      mismatch($sformatf("a route write to a busy SRAM was acknowledged in cycle %0d, during a burst with no idle cycle", last_ack_core_cycle));
    end else if (last_ack_core_cycle - burst_end > 200) begin
      mismatch($sformatf("a route write finished %0d cycles after its burst ended", last_ack_core_cycle - burst_end));
    end
    $display("route write during the burst: acknowledged %0d cycles after the burst ended, %0d idle beats in the burst",
             last_ack_core_cycle - burst_end, bubbles[0] + bubbles[1]);
    reg_expect(ROUTE_BASE + spare, 32'h4B, "route entry written during a burst");

    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic run_resets();
    voq_cell record;
    logic [31:0] data;
    bit err;
    bit acked;
    longint release_cycle;
    int spare_a;
    int spare_c;
    int burst_ids [2];

    // random start, pins wandering with both resets high and nothing judged
    chaos = 1;
    fork
      begin
        repeat (40) begin
          @(negedge clk_reg);
          reg_req = $urandom;
          reg_write = $urandom;
          reg_addr = $urandom;
          reg_wdata = $urandom;
        end
        reg_req = 1'b0;
      end
    join_none
    wait_cycles(300);

    // both resets together at their minimum lengths
    both_resets_pulse();
    reg_watch = 1;

    set_plan(24, 16);
    plan_spread(16);
    spare_a = use_spare(0, 0);
    spare_c = use_spare(0, 2);
    burst_ids[0] = use_id(3, 0);
    burst_ids[1] = use_id(12, 0);
    set_return_delay(6, 12);
    bring_up();
    check_counters(1);

    // an access in a core reset is refused, and one just after it is
    // refused or performed
    core_reset_begin();
    wait_cycles(16);
    reg_access(0, STATUS_ADDR, 0, data, err, acked);
    if (!acked || !err) begin
      mismatch($sformatf("STATUS read in a core reset: acked %0d, reg_err %0d", acked, err));
    end
    reg_access(1, THRESHOLD_BASE, 5, data, err, acked);
    if (!acked || !err) begin
      mismatch($sformatf("THRESHOLD write in a core reset: acked %0d, reg_err %0d", acked, err));
    end
    core_reset_hold();
    core_reset_end();
    reg_access(1, THRESHOLD_BASE, 7, data, err, acked);
    if (!acked) begin
      mismatch("no reg_ack for a write in the first cycle after a core reset");
    end
    wait_status();
    reg_expect(THRESHOLD_BASE, err ? 'h1FF : 7, "THRESHOLD[0] after a write just after a core reset");

    // Inputs at the edge where the core leaves reset. The fifth rising
    // edge after the first that samples rst_core_n high takes them.
    core_reset_begin();
    core_reset_hold();
    release_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].unruly = 1;
      upstream[p].frame_pacing = 0;
    end
    record = model.new_cell(0, 0, id_of(3, 0));
    record.not_before = release_cycle + CORE_WAKE - 2;
    record.force_send = 1;
    record.counted_as = -1;
    upstream[0].queue.push_back(record);
    record = model.new_cell(1, 0, id_of(3, 0));
    record.not_before = release_cycle + CORE_WAKE;
    record.force_send = 1;
    record.counted_as = ERR_CREDIT;
    upstream[1].queue.push_back(record);
    record = model.new_cell(2, 0, id_of(3, 0));
    record.not_before = release_cycle + CORE_WAKE - 1;
    record.force_send = 1;
    record.counted_as = ERR_FRAME;
    upstream[2].queue.push_back(record);
    central[0].forced_returns = 1;
    central[1].forced_returns = 1;
    central[0].add_return(0, 0, release_cycle + CORE_WAKE - 1, 0);
    central[1].add_return(0, 0, release_cycle + CORE_WAKE, 1);
    core_reset_end();
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].unruly = 0;
    end
    central[0].forced_returns = 0;
    central[1].forced_returns = 0;
    bring_up();
    check_counters(1);

    // a core reset in mid-traffic, with the neighbours reset alongside
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(500);
    core_reset_pulse();
    cells_before_routes();
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(300);

    // Register-port resets in mid-traffic. An open access is cut, and
    // reg_req is ignored in the reset and at the first edge after it and
    // taken at the second.
    fork
      reg_access(0, ROUTE_BASE + spare_c, 0, data, err, acked);
    join_none
    wait_reg_cycles(2);
    reg_reset_pulse();
    wait (!reg_busy);

    reg_reset_begin();
    wait_reg_cycles(3);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STATUS_ADDR;
    wait_reg_cycles(1);
    reg_req = 1'b0;
    wait_reg_cycles(4);
    reg_reset_end();
    wait_reg_cycles(20);

    reg_reset_begin();
    wait_reg_cycles(8);
    reg_reset_end();
    wait_reg_cycles(1);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = THRESHOLD_BASE + 3;
    reg_wdata = 3;
    wait_reg_cycles(1);
    reg_req = 1'b0;
    wait_reg_cycles(20);
    reg_expect(THRESHOLD_BASE + 3, 'h1FF, "THRESHOLD[3] after a write sampled at the first edge out of reset");

    reg_reset_pulse();
    reg_write_ok(THRESHOLD_BASE + 3, 9);
    reg_expect(THRESHOLD_BASE + 3, 9, "THRESHOLD[3] after a write at the second edge out of reset");
    reg_write_ok(THRESHOLD_BASE + 3, 'h1FF);
    reg_expect(UP_LIMIT_BASE + 4 * 2 + 1, 24, "UP_LIMIT[2][1] after register-port resets");
    reg_expect(EAST_LIMIT_BASE + 3, 16, "EAST_LIMIT[3] after register-port resets");
    reg_expect(ROUTE_BASE + spare_c, standard_route(spare_c), "a route entry after register-port resets");
    stop_traffic();
    drain(3000);
    check_credits_home();
    check_counters(1);

    // A register-port reset while a route write waits for its SRAM. The
    // write is cancelled or done, and a later read of another entry of
    // that SRAM returns that entry.
    bring_up();
    start_stream(0, 0, burst_ids[0]);
    start_stream(1, 0, burst_ids[1]);
    wait_cycles(100);
    model.route_write_started(spare_a, 7'h68);
    fork
      reg_access(1, ROUTE_BASE + spare_a, 32'h68, data, err, acked);
    join_none
    wait_reg_cycles(12);
    if (!access_open) begin
      mismatch("a route write was acknowledged during a burst at one beat a cycle on its SRAM");
    end
    reg_reset_pulse();
    wait (!reg_busy);
    fork
      reg_access(0, ROUTE_BASE + spare_c, 0, data, err, acked);
    join_none
    wait_cycles(300);
    stop_traffic();
    upstream[0].vc_mask = 4'hF;
    upstream[1].vc_mask = 4'hF;
    wait (!reg_busy);
    if (!acked || err || data != standard_route(spare_c)) begin
      mismatch($sformatf("route entry %0d read after a cut write: acked %0d, reg_err %0d, data %02h, expected %02h",
                         spare_c, acked, err, data, standard_route(spare_c)));
    end
    reg_expect(ROUTE_BASE + spare_c, standard_route(spare_c), "route entry next to a cut write");
    reg_read_ok(ROUTE_BASE + spare_a, data);
    if (data != standard_route(spare_a) && data != 32'h68) begin
      mismatch($sformatf("route entry %0d reads %02h after its write was cut", spare_a, data));
    end
    model.route[spare_a] = data[6:0];
    model.route_write_done(spare_a);

    finish_traffic(3000);

    phase_after_reset();
    late_neighbours();
    reg_reset_sweep(spare_a, spare_c, burst_ids);
    both_resets_in_traffic();
    reg_reset_in_access();
  endtask

  // Both resets together at their minimum lengths in mid-traffic, with a
  // STATUS read open when they start. The core leaves reset last, and an
  // access in the first register cycle after that is refused or performed.
  task automatic both_resets_in_traffic();
    logic [31:0] data;
    bit err;
    bit acked;
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(400);
    fork
      reg_access(0, STATUS_ADDR, 0, data, err, acked);
    join_none
    wait (access_open);
    both_resets_pulse();
    wait (!reg_busy);
    reg_access(1, THRESHOLD_BASE + 1, 11, data, err, acked);
    if (!acked) begin
      mismatch("no reg_ack for a write in the first register cycle after both resets");
    end
    wait_status();
    reg_expect(THRESHOLD_BASE + 1, err ? 'h1FF : 11, "THRESHOLD[1] after a write just after both resets");
    if (!err) begin
      reg_write_ok(THRESHOLD_BASE + 1, 'h1FF);
    end
    set_plan(24, 16);
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(300);
    finish_traffic(3000);
  endtask

  // A register-port reset in each register cycle of an ordinary access,
  // writes of THRESHOLD[1] and reads of EAST_LIMIT[2] in turn, from the
  // cycle after reg_req to past the usual acknowledge. A write is done or
  // not, and done if it was acknowledged before the reset took hold. Nothing
  // else changes, and the next access is served.
  task automatic reg_reset_in_access();
    for (int k = 0; k < 10; k++) begin
      bit write;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      bit finished;
      bit got_ack;
      bit got_err;
      write = k % 2 == 0;
      reg_read_ok(THRESHOLD_BASE + 1, old_value);
      new_value = 'h40 + k;
      finished = 0;
      fork
        begin
          bit fork_err;
          bit fork_acked;
          logic [31:0] fork_data;
          if (write) begin
            reg_access(1, THRESHOLD_BASE + 1, new_value, fork_data, fork_err, fork_acked);
          end else begin
            reg_access(0, EAST_LIMIT_BASE + 2, 0, fork_data, fork_err, fork_acked);
          end
          got_ack = fork_acked;
          got_err = fork_err;
          finished = 1;
        end
      join_none
      wait (access_open);
      wait_reg_cycles(k);
      reg_reset_pulse();
      wait (finished);
      if (got_ack && got_err) begin
        mismatch($sformatf("access cut by a register-port reset %0d cycles after reg_req was refused", k));
      end
      reg_read_ok(THRESHOLD_BASE + 1, data);
      if ((data != old_value && !(write && data == new_value)) || (write && got_ack && data != new_value)) begin
        mismatch($sformatf("THRESHOLD[1] reads %03h after a register-port reset %0d cycles into %s, old %03h, acked %0d",
                           data, k, write ? $sformatf("a write of %03h", new_value) : "a read of EAST_LIMIT[2]",
                           old_value, got_ack));
      end
      reg_expect(EAST_LIMIT_BASE + 2, model.east_limit_next[2], "EAST_LIMIT[2] after a register-port reset");
    end
    reg_write_ok(THRESHOLD_BASE + 1, 'h1FF);
  endtask

  // A link layer or central stage in reset must see no credit pulse and no
  // beat, which it would lose.
  bit link_down [PORTS];
  bit stage_down [CHANNELS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      link_down[p] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stage_down[c] = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (link_down[p] && rx_credit[p] != 0) begin
        mismatch($sformatf("cycle %0d: credit pulse %b on port %0d while its link layer is in reset", cycle, rx_credit[p], p));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (stage_down[c] && tx_valid[c]) begin
        mismatch($sformatf("cycle %0d: beat on channel %0d while its central stage is in reset", cycle, c));
      end
    end
  end

  task automatic release_link(int port);
    link_down[port] = 0;
    upstream[port].ignore_pulses = 0;
  endtask

  task automatic release_stage(int channel);
    stage_down[channel] = 0;
    central[channel].quiet = 0;
  endtask

  // DR-12: neighbours that leave reset after the core. The link layer of
  // port 1 and the central stage of channel 2 come out 20 and 60 cycles
  // after it, the link layer of port 3 and the central stage of channel 6
  // only after software has written the route table, east limits and
  // thresholds. UP_LIMIT is written once all are out, and the credits must
  // then come in full and the traffic pass.
  task automatic late_neighbours();
    core_reset_begin();
    core_reset_hold();
    core_reset_end();
    foreach (link_down[p]) begin
      link_down[p] = p % 2 == 1;
      if (link_down[p]) begin
        upstream[p].ignore_pulses = 1;
      end
    end
    foreach (stage_down[c]) begin
      stage_down[c] = c % 4 == 2;
      if (stage_down[c]) begin
        central[c].quiet = 1;
      end
    end
    fork
      begin
        wait_cycles(20);
        release_link(1);
        wait_cycles(40);
        release_stage(2);
      end
    join_none

    set_plan(24, 16);
    bring_up_config();
    wait_cycles(100);
    release_link(3);
    wait_cycles(30);
    release_stage(6);
    bring_up_credits();
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(500);
    finish_traffic(3000);
  endtask

  // DR-12: cells that upstream sends after a core reset, before software has
  // written the route table. The entries they name still hold valid routes
  // from before the reset, as random ones may, so a cell routed by them would
  // leave on the east edge. The limits reset to 0 and no credit has gone out,
  // so each cell is a credit violation: ERR[p][2] counts one per cell, the
  // cell is dropped, nothing leaves on tx, no credit pulse appears, and no
  // other counter moves. Bring-up then continues, and the caller's traffic
  // to the same entries must pass with every credit home.
  bit expect_silence;

  initial begin
    expect_silence = 0;
  end

  always @(negedge clk_core) begin
    if (expect_silence) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_credit[p] != 0) begin
          mismatch($sformatf("cycle %0d: credit pulse %b on port %0d before UP_LIMIT was written", cycle, rx_credit[p], p));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_valid[c]) begin
          mismatch($sformatf("cycle %0d: beat on channel %0d while only cells without credit were sent", cycle, c));
        end
      end
    end
  end

  // called after a core reset, in place of bring_up
  task automatic cells_before_routes();
    logic [31:0] data;
    wait_status();
    expect_silence = 1;
    for (int round = 0; round < 2; round++) begin
      longint start;
      wait_parity(round);
      start = cycle + 1;
      for (int p = 0; p < PORTS; p++) begin
        int id = traffic_ids[(4 * round + p) % traffic_ids.size()];
        voq_cell record;
        if (!model.route_known[id] || !model.route[id][6]) begin
          mismatch($sformatf("route entry %0d does not hold a valid route from before the reset", id));
        end
        record = queue_cell(p, (p + 2 * round) % VCS, id, start + round * p);
        record.force_send = 1;
        upstream[p].frame_pacing = 0;
        upstream[p].unruly = 1;
      end
      wait_upstream_sent(100);
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].unruly = 0;
      end
      wait_cycles(20);
      // one more on ERR[p][2] per cell; after the second cell every counter is read
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < ERR_KINDS; k++) begin
          int expected = k == ERR_CREDIT ? round + 1 : 0;
          if (round == 1 || k == ERR_CREDIT) begin
            reg_read_ok(ERR_BASE + 8 * p + k, data);
            if (data != expected || model.err_count[p][k] != expected) begin
              mismatch($sformatf("ERR[%0d][%0d] reads %0d after %0d cells without credit before the route table, expected %0d",
                                 p, k, data, round + 1, expected));
            end
          end
        end
      end
    end
    reg_expect(ERR_EAST_ADDR, 0, "ERR_EAST after cells without credit before the route table");

    // bring-up as usual, silent until UP_LIMIT is written
    bring_up_config();
    wait_cycles(40);
    expect_silence = 0;
    bring_up_credits();
  endtask

  // DR-13: a register-port reset in each register cycle of a route write
  // that waits for its SRAM behind a burst. The burst runs on the two ports
  // of copy A or of copy B in turn and stops six register cycles after the
  // request, so the later resets find the write done. Afterwards the entry
  // must hold the old or the new value, the same in both copies, and a read
  // of another entry of that SRAM must return that entry.
  task automatic reg_reset_sweep(int entry, int neighbour, int burst_ids [2]);
    for (int k = 1; k <= 10; k++) begin
      int pair = k % 2;
      logic [6:0] old_value;
      logic [6:0] new_value;
      logic [31:0] data;
      bit write_finished;
      bit write_acked;
      old_value = model.route[entry];
      new_value = {1'b1, 6'(40 + k)};

      start_stream(2 * pair, 0, burst_ids[0]);
      start_stream(2 * pair + 1, 0, burst_ids[1]);
      wait_cycles(60);
      model.route_write_started(entry, new_value);
      write_finished = 0;
      write_acked = 0;
      fork
        begin
          bit fork_err;
          bit fork_acked;
          logic [31:0] fork_data;
          reg_access(1, ROUTE_BASE + entry, {25'b0, new_value}, fork_data, fork_err, fork_acked);
          write_acked = fork_acked && !fork_err;
          write_finished = 1;
        end
      join_none
      wait (access_open);
      fork
        begin
          wait_reg_cycles(6);
          stop_traffic();
        end
      join_none
      wait_reg_cycles(k - 1);
      reg_reset_pulse();
      wait (write_finished);
      settle(1000);
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].vc_mask = 4'hF;
      end

      reg_expect(ROUTE_BASE + neighbour, standard_route(neighbour),
                 $sformatf("route entry next to a write cut %0d register cycles after its request", k));
      reg_read_ok(ROUTE_BASE + entry, data);
      if ((data != old_value && data != new_value) || (write_acked && data != new_value)) begin
        mismatch($sformatf("route entry %0d reads %02h after a reset %0d register cycles into its write, old %02h, new %02h, acked %0d",
                           entry, data, k, old_value, new_value, write_acked));
      end
      model.route[entry] = data[6:0];
      model.route_write_done(entry);

      // one lookup in each copy
      void'(queue_cell(0, 1, entry, 0));
      void'(queue_cell(2, 1, entry, 0));
      settle(400);
    end
    finish_traffic(3000);
  endtask

  // The slot phase starts in the same state after every reset, so a cell
  // sent a given number of cycles after the release takes the same time
  // through the quad whatever the reset's length. The second reset is held
  // one cycle longer where needed so that the two releases fall on cycles of
  // opposite parity.
  task automatic phase_after_reset();
    int latency [2][2][2];
    longint first_release;
    for (int round = 0; round < 2; round++) begin
      core_reset_begin();
      while (cycle - core_reset_cycle < 64 || (round == 1 && cycle % 2 == first_release % 2)) begin
        @(negedge clk_core);
      end
      core_reset_end();
      first_release = round == 0 ? core_release_cycle : first_release;
      set_plan(4, 8);
      for (int p = 0; p < 2; p++) begin
        void'(use_id(8 * p + 3, p));
      end
      bring_up();
      for (int parity = 0; parity < 2; parity++) begin
        voq_cell records [2];
        while ((cycle - core_release_cycle) % 2 != parity) begin
          wait_cycles(1);
        end
        for (int p = 0; p < 2; p++) begin
          records[p] = queue_cell(p, 0, id_of(8 * p + 3, p), cycle + 1);
        end
        settle(200);
        for (int p = 0; p < 2; p++) begin
          latency[round][parity][p] = int'(records[p].tx_cycle - records[p].rx_cycle);
        end
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int p = 0; p < 2; p++) begin
        if (latency[0][parity][p] != latency[1][parity][p]) begin
          mismatch($sformatf("port %0d cell sent at release parity %0d took %0d cycles after one reset and %0d after the next",
                             p, parity, latency[0][parity][p], latency[1][parity][p]));
        end
      end
    end
    $display("latency after reset by release parity: port 0 %0d %0d, port 1 %0d %0d", latency[0][0][0], latency[0][1][0],
             latency[0][0][1], latency[0][1][1]);
    finish_traffic(2000);
  endtask

  // ------------------------------------------------------------------
  // a core reset in each cycle of a register transfer

  task automatic run_reset_transfer();
    logic [31:0] data;
    int spare;
    power_on();
    set_plan(24, 16);
    plan_spread(16);
    spare = use_spare(2, 0);
    set_return_delay(6, 12);
    bring_up();

    // A core reset in each core cycle of a register access, from the
    // reg_req to the fall of done. The access must end and never be
    // repeated after the reset.
    for (int k = 0; k < 64; k++) begin
      int kind = k % 3;
      logic [6:0] old_value = model.route[spare];
      logic [6:0] new_value = {1'b1, 6'(k)};
      bit finished;
      bit got_ack;
      bit got_err;
      logic [31:0] got_data;
      finished = 0;
      if (kind == 1) begin
        model.route_write_started(spare, new_value);
      end
      fork
        begin
          bit fork_err;
          bit fork_acked;
          logic [31:0] fork_data;
          if (kind == 0) begin
            reg_access(1, THRESHOLD_BASE + 2, k + 1, fork_data, fork_err, fork_acked);
          end else if (kind == 1) begin
            reg_access(1, ROUTE_BASE + spare, {25'b0, new_value}, fork_data, fork_err, fork_acked);
          end else begin
            reg_access(0, STATUS_ADDR, 0, fork_data, fork_err, fork_acked);
          end
          got_ack = fork_acked;
          got_err = fork_err;
          got_data = fork_data;
          finished = 1;
        end
      join_none
      wait (access_open);
      while (cycle < req_core_cycle + k) begin
        wait_cycles(1);
      end
      core_reset_pulse();
      wait (finished);
      if (!got_ack) begin
        mismatch($sformatf("an access met by a core reset %0d cycles after reg_req was never acknowledged", k));
      end
      if (kind == 2 && got_ack && !got_err && got_data != 1) begin
        mismatch($sformatf("STATUS read %0h around a core reset", got_data));
      end
      wait_status();
      reg_expect(THRESHOLD_BASE + 2, 'h1FF, $sformatf("THRESHOLD[2] after a core reset %0d cycles into its write", k));
      if (kind == 1) begin
        reg_read_ok(ROUTE_BASE + spare, data);
        if (data != old_value && data != new_value) begin
          mismatch($sformatf("route entry %0d reads %02h after a core reset met its write, expected %02h or %02h",
                             spare, data, old_value, new_value));
        end
        model.route[spare] = data[6:0];
        model.route_write_done(spare);
      end
    end

    // the quad still carries traffic after all those resets
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(600);
    finish_traffic(3000);
  endtask

  // ------------------------------------------------------------------
  // DR-1, a link meeting the dequeue of the queue's last cell at every offset

  task automatic run_link_dequeue();
    int dests [PORTS];
    power_on();
    set_plan(8, 8);
    for (int p = 0; p < PORTS; p++) begin
      dests[p] = 8 * p + 3 + p;
      void'(use_id(dests[p], p));
    end
    set_return_delay(4, 4);
    bring_up();
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 2; offset <= 20; offset++) begin
        for (int count = 2; count <= 3; count++) begin
          longint start;
          wait_parity(parity);
          start = cycle + 1;
          for (int p = 0; p < PORTS; p++) begin
            int vc = (offset + p) % VCS;
            void'(queue_cell(p, vc, id_of(dests[p], p), start));
            void'(queue_cell(p, vc, id_of(dests[p], p), start + offset));
            if (count == 3) begin
              void'(queue_cell(p, vc, id_of(dests[p], p), start + offset + 2));
            end
          end
          settle(300);
          wait_cycles(4);
        end
      end
    end
    finish_traffic(1000);
  endtask

  // ------------------------------------------------------------------
  // DR-2 and a single flow at line rate, every port streaming to one queue

  task automatic run_line_rate();
    int ids [2][PORTS];
    power_on();
    set_plan(40, 63);
    for (int p = 0; p < PORTS; p++) begin
      ids[0][p] = use_id(16 * p + 1, p);
      ids[1][p] = use_id(16 * p + 14, 3 - p);
    end
    set_return_delay(3, 3);
    bring_up();
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        start_stream(p, phase == 0 ? 0 : p, ids[phase][p]);
      end
      wait_cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].beats_counted = 0;
        upstream[p].counting = 1;
      end
      wait_cycles(900);
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].counting = 0;
        $display("phase %0d port %0d: %0d beats in 900 cycles", phase, p, upstream[p].beats_counted);
        if (upstream[p].beats_counted != 900) begin
          mismatch($sformatf("port %0d accepted %0d beats in 900 cycles of a single flow at line rate",
                             p, upstream[p].beats_counted));
        end
      end
      stop_traffic();
      settle(1000);
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].vc_mask = 4'hF;
      end
    end
    finish_traffic(1000);
  endtask

  // ------------------------------------------------------------------
  // DR-4, every port filled to its 383-cell cap behind stalled destinations

  task automatic run_fill();
    int ids [PORTS][$];
    power_on();
    set_plan(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        bring_up_limit[p][v] = v == 0 ? 95 : 96;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        ids[p].push_back(use_id(8 * c + p, c));
      end
    end
    set_return_delay(4, 8);
    bring_up();
    hold_returns(1);
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].destinations = ids[p];
      upstream[p].frame_pacing = 0;
      upstream[p].generate_cells = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_full(p, 4000);
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d holds %0d cells and %0d credits", p, committed(p) - upstream[p].total_credits(), upstream[p].total_credits());
      if (committed(p) != PORT_CAP) begin
        mismatch($sformatf("port %0d committed %0d cells and credits when full, expected %0d", p, committed(p), PORT_CAP));
      end
    end
    stop_traffic();

    // DR-14: cells without credit at the cap are dropped, and no credit
    // comes back for them
    model.cap_slack = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 24; k++) begin
        voq_cell record = queue_cell(p, k % VCS, ids[p][k % CHANNELS], 0);
        record.force_send = 1;
      end
    end
    wait_upstream_sent(400);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      if (committed(p) != PORT_CAP || upstream[p].total_credits() != 0) begin
        mismatch($sformatf("port %0d committed %0d cells and credits after 24 cells without credit at the cap, %0d credits",
                           p, committed(p), upstream[p].total_credits()));
      end
    end
    model.cap_slack = 3;

    set_east_limits(63);
    hold_returns(0);
    finish_traffic(6000);

    deep_queues();
    bank_refill();
    bank_spill(3, 2);
    bank_spill(0, 3);
  endtask

  task automatic wait_upstream_sent(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      bit sent = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!upstream[p].idle()) begin
          sent = 0;
        end
      end
      if (sent) begin
        return;
      end
      wait_cycles(1);
    end
    mismatch($sformatf("the link layers still had cells to send after %0d cycles", limit));
  endtask

  // Banks: a filling port with nothing read spreads its cells evenly over
  // the four banks, and with its VCs taking turns each bank holds the cells
  // of one VC. Two VCs are then drained, which empties two banks, and the
  // port is refilled on those VCs to the cap. The refill has to go to the
  // drained banks, since the other two stay full. Cells without credit on
  // the full VCs are mixed into the refill. Everything is drained at the
  // end, and the whole sequence runs for VCs 0 and 1 and then 2 and 3.
  task automatic bank_refill();
    int ids [PORTS][2];
    int counts [VCS];
    core_reset_pulse();
    set_plan(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        bring_up_limit[p][v] = v == 3 ? 95 : 96;
      end
      ids[p][0] = use_id(16 * p + 3, p);
      ids[p][1] = use_id(16 * p + 12, 3 - p);
    end
    set_return_delay(4, 4);
    bring_up();
    hold_returns(1);

    for (int first = 0; first < VCS; first += 2) begin
      model.cap_slack = 0;
      for (int v = 0; v < VCS; v++) begin
        counts[v] = 0;
      end
      for (int k = 0; k < 4 * 96; k++) begin
        int v = k % VCS;
        if (counts[v] < model.up_limit[0][v]) begin
          for (int p = 0; p < PORTS; p++) begin
            void'(queue_cell(p, v, ids[p][counts[v] % 2], 0));
          end
          counts[v]++;
        end
      end
      wait_upstream_sent(2000);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (committed(p) != PORT_CAP) begin
          mismatch($sformatf("port %0d committed %0d cells and credits after a fill by VCs in turn", p, committed(p)));
        end
      end

      // drain two VCs, then hold their east credit again
      model.cap_slack = 3;
      write_east_limit(first, 63);
      write_east_limit(first + 1, 63);
      for (int waited = 0; waited < 2000; waited++) begin
        bit empty = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (model.held[p][first] + model.held[p][first + 1] != 0) begin
            empty = 0;
          end
        end
        if (empty) begin
          break;
        end
        wait_cycles(1);
      end
      write_east_limit(first, 0);
      write_east_limit(first + 1, 0);
      wait_cycles(20);

      // refill on the drained VCs, one cell in eight without credit on a full VC
      model.cap_slack = 0;
      for (int i = 0; i < model.up_limit[0][first] + model.up_limit[0][first + 1]; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(queue_cell(p, first + i % 2, ids[p][(i / 2) % 2], 0));
          if (i % 7 == 6) begin
            voq_cell record = queue_cell(p, (first + 2 + (i / 7) % 2) % VCS, ids[p][i % 2], 0);
            record.force_send = 1;
          end
        end
      end
      wait_upstream_sent(2000);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (committed(p) != PORT_CAP) begin
          mismatch($sformatf("port %0d committed %0d cells and credits after a refill of VCs %0d and %0d",
                             p, committed(p), first, first + 1));
        end
      end
      model.cap_slack = 3;

      // everything out
      set_east_limits(63);
      hold_returns(0);
      drain(6000);
      hold_returns(1);
      set_east_limits(0);
      wait_credits_full(400);
    end
    finish_traffic(2000);
  endtask

  // Three banks nearly full. After a fill by VCs in turn, one VC is
  // drained while another takes over its credits. Every cell that arrives
  // during the drain is written in a slot that reads the drained VC's bank,
  // so it goes to one of the other three, and those pass 120 cells each.
  // Draining VC3 and then VC0 takes every bank past 120 cells. The limits
  // move in the order that keeps their sum at 383, and the deepened queues
  // are drained and checked at the end.
  task automatic bank_spill(int drained, int taker);
    int moved;
    int ids [PORTS][2];
    int counts [VCS];
    core_reset_pulse();
    set_plan(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        bring_up_limit[p][v] = v == 3 ? 95 : 96;
      end
      ids[p][0] = use_id(16 * p + 3, p);
      ids[p][1] = use_id(16 * p + 12, 3 - p);
    end
    set_return_delay(4, 4);
    bring_up();
    hold_returns(1);

    // one VC per bank
    model.cap_slack = 0;
    for (int v = 0; v < VCS; v++) begin
      counts[v] = 0;
    end
    for (int k = 0; k < 4 * 96; k++) begin
      int v = k % VCS;
      if (counts[v] < model.up_limit[0][v]) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(queue_cell(p, v, ids[p][counts[v] % 2], 0));
        end
        counts[v]++;
      end
    end
    wait_upstream_sent(2000);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      if (committed(p) != PORT_CAP) begin
        mismatch($sformatf("port %0d committed %0d cells and credits after a fill by VCs in turn", p, committed(p)));
      end
    end

    // taker refills while the drained VC leaves
    model.cap_slack = 3;
    moved = model.up_limit[0][drained];
    for (int p = 0; p < PORTS; p++) begin
      write_up_limit(p, drained, 0);
      write_up_limit(p, taker, model.up_limit[p][taker] + moved);
      for (int i = 0; i < moved; i++) begin
        void'(queue_cell(p, taker, ids[p][i % 2], 0));
      end
    end
    write_east_limit(drained, 63);
    wait_upstream_sent(2000);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      if (model.held[p][drained] != 0 || committed(p) != PORT_CAP) begin
        mismatch($sformatf("port %0d holds %0d VC%0d cells and commits %0d cells and credits after VC%0d took over their credits",
                           p, model.held[p][drained], drained, committed(p), taker));
      end
    end

    // everything out
    set_east_limits(63);
    hold_returns(0);
    finish_traffic(6000);
  endtask

  // Single queues past 64 and 128 cells, and cells of port 3 for the upper
  // half of the destinations waiting behind their queue's head. The last
  // cells queued on port 0 take cell slots above 63.
  task automatic deep_queues();
    int stacks [$][4];
    core_reset_pulse();
    set_plan(0, 1);
    stacks = '{'{2, 3, 11, 200}, '{0, 3, 5, 90}, '{0, 1, 30, 93}, '{0, 0, 6, 200},
               '{3, 0, 33, 24}, '{3, 1, 47, 24}, '{3, 2, 58, 24}, '{3, 3, 63, 24}};
    foreach (stacks[i]) begin
      bring_up_limit[stacks[i][0]][stacks[i][1]] = stacks[i][3];
      void'(use_id(stacks[i][2], i % 4));
    end
    bring_up();
    hold_returns(1);

    foreach (stacks[i]) begin
      for (int k = 0; k < stacks[i][3]; k++) begin
        void'(queue_cell(stacks[i][0], stacks[i][1], id_of(stacks[i][2], i % 4), 0));
      end
    end
    for (int waited = 0; waited < 4000; waited++) begin
      if (upstream[0].queue.size() == 0 && upstream[2].queue.size() == 0 && upstream[3].queue.size() == 0) begin
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    foreach (stacks[i]) begin
      int port = stacks[i][0];
      int vc = stacks[i][1];
      if (model.held[port][vc] != stacks[i][3] - 1) begin
        mismatch($sformatf("port %0d VC %0d holds %0d cells behind a stalled destination, expected %0d",
                           port, vc, model.held[port][vc], stacks[i][3] - 1));
      end
    end

    set_east_limits(63);
    hold_returns(0);
    finish_traffic(6000);
  endtask

  // ------------------------------------------------------------------
  // a response cell under saturating request load on its channel

  // Waiting bounds, from the cell's first beat on rx to its first beat on
  // tx. A cell whose queue is the only one of its channel with cells in its
  // port leaves within 512 cycles. Any other leaves within 256 cycles, eight
  // windows, for each of the channel's DESTS/2 queues in a port, plus one
  // more 256.
  localparam int ALLOC_BOUND = 512;

  function automatic int select_bound();
    return (DEST_PORTS / (2 * model.group) + 1) * 256;
  endfunction

  // Port 2's response cell is the only cell of channel 0 in its port, and
  // port 0's shares the channel with port 0's own request stream, so they
  // have the two bounds of the lone cell cases below.
  task automatic run_fairness();
    voq_cell response [2];
    int bounds [2];
    int ids [3];
    longint start;
    power_on();
    set_plan(0, 63);
    bring_threshold[0] = 16;
    bring_up_limit[0][0] = 64;
    bring_up_limit[1][0] = 64;
    bring_up_limit[0][2] = 4;
    bring_up_limit[2][2] = 4;
    for (int d = 0; d < 3; d++) begin
      ids[d] = use_id(d, d);
    end
    set_return_delay(4, 4);
    bring_up();
    for (int p = 0; p < 2; p++) begin
      upstream[p].destinations.delete();
      upstream[p].destinations.push_back(ids[0]);
      upstream[p].destinations.push_back(ids[1]);
      upstream[p].vc_mask = 4'b0001;
      upstream[p].frame_pacing = 0;
      upstream[p].generate_cells = 1;
    end
    wait_cycles(400);
    response[0] = queue_cell(2, 2, ids[2], 0);
    response[1] = queue_cell(0, 2, ids[2], 0);
    bounds[0] = ALLOC_BOUND;
    bounds[1] = select_bound();
    start = cycle;
    while ((response[0].tx_cycle == 0 || response[1].tx_cycle == 0) && cycle - start < bounds[1] + 100) begin
      wait_cycles(8);
    end
    for (int i = 0; i < 2; i++) begin
      if (response[i].tx_cycle == 0 || response[i].tx_cycle - response[i].rx_cycle > bounds[i]) begin
        mismatch($sformatf("the response cell of port %0d did not leave within %0d cycles", response[i].source, bounds[i]));
      end else begin
        $display("response cell of port %0d left %0d cycles after it arrived", response[i].source,
                 response[i].tx_cycle - response[i].rx_cycle);
      end
    end
    stop_traffic();
    finish_traffic(4000);

    allocator_rotation();
    select_rotation('{9, 57, 26, 49}, 0, 90);
    select_rotation('{25, -1, -1, 51}, 0, 90);
    select_rotation('{4, 20, 44, 59}, 'h1FF, 60);
    channel_three_and_six();

    // the first phase combination of each lone cell case at DESTS = 64
    lone_cell_sweep("three", '{0, 1, 2}, 3, 3, 800, ALLOC_BOUND, 32, 0);
    lone_cell_sweep("four", '{0, 1, 2, 3}, 0, 3, 800, select_bound(), 8, 0);
    finish_traffic(4000);
  endtask

  // cells leaving each channel, in order
  bit watch_order;
  bit order_by_vc;
  bit order_by_queue;        // queue in the channel at DESTS = 64, 4 x port + VC
  longint order_cycle [CHANNELS][$];
  int order_key [CHANNELS][$];

  initial begin
    watch_order = 0;
    order_by_vc = 0;
    order_by_queue = 0;
  end

  always @(negedge clk_core) begin
    if (watch_order) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_valid[c] && tx_sop[c]) begin
          order_cycle[c].push_back(cycle);
          if (order_by_queue) begin
            order_key[c].push_back(4 * int'(tx_port[c]) + int'(tx_vc[c]));
          end else begin
            order_key[c].push_back(order_by_vc ? int'(tx_vc[c]) : tag_source(tx_data[c]));
          end
        end
      end
    end
  end

  // keys in round-robin order, the last followed by the first
  int rotation_order [$];

  initial begin
    rotation_order = '{0, 1, 2, 3};
  end

  function automatic int rotation_rank(int key);
    foreach (rotation_order[i]) begin
      if (rotation_order[i] == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Each key follows its predecessor in rotation_order or repeats it, in
  // runs of at most longest_run.
  function automatic bit follows_rotation(int keys [$], int longest_run);
    int run = 1;
    for (int i = 1; i < keys.size(); i++) begin
      int rank = rotation_rank(keys[i]);
      int previous = rotation_rank(keys[i - 1]);
      if (rank < 0 || previous < 0) begin
        return 0;
      end
      if (rank == previous) begin
        run++;
        if (run > longest_run) begin
          return 0;
        end
      end else if (rank == (previous + 1) % rotation_order.size()) begin
        run = 1;
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  // fair windows in quad slots
  localparam int WINDOW_SLOTS = 4;
  localparam int WINDOW_PERIOD = 16;
  localparam int WINDOW_NUMBERS = 8;
  localparam int WINDOW_FRAME = WINDOW_PERIOD * WINDOW_NUMBERS;

  // Window phase in quad slots from the core reset's release, found by the
  // first check and held by every later one, or -1.
  int window_phase;

  initial begin
    window_phase = -1;
  end

  // Running count of the window that holds a first beat, under a phase of
  // the 128-slot frame, or -1 for a normal slot. The count modulo 8 is the
  // window number. First beats fall on one parity of the cycles since the
  // release, so half that distance numbers their slots.
  function automatic int window_of(longint tx_cycle, int phase);
    longint slot = (tx_cycle - core_release_cycle) / 2 + WINDOW_FRAME - phase;
    if (slot % WINDOW_PERIOD >= WINDOW_SLOTS) begin
      return -1;
    end
    return int'(slot / WINDOW_PERIOD);
  endfunction

  // Slot of a first beat within the window period, 0 to 3 in a window
  function automatic int period_slot(longint tx_cycle, int phase);
    return int'(((tx_cycle - core_release_cycle) / 2 + WINDOW_FRAME - phase) % WINDOW_PERIOD);
  endfunction

  function automatic string order_listing(int channel, int first, int last);
    string listing = "";
    for (int i = first; i < last && i < order_key[channel].size(); i++) begin
      listing = {listing, $sformatf(" %0d@%0d", order_key[channel][i], order_cycle[channel][i] - core_release_cycle)};
    end
    return listing;
  endfunction

  // The slot counter starts from the synchronized reset, so the windows
  // must sit at one phase after every reset. The search tries the phase
  // already found first, and a cell sequence that fits only another phase
  // fails.
  function automatic bit window_phase_held(int phase, int channel, string what);
    if (window_phase < 0) begin
      window_phase = phase;
      return 1;
    end
    if (phase % WINDOW_PERIOD != window_phase % WINDOW_PERIOD) begin
      mismatch($sformatf("%s: the windows of channel %0d start at slot %0d of 16 after the reset, earlier at slot %0d", what,
                         channel, phase % WINDOW_PERIOD, window_phase % WINDOW_PERIOD));
      return 0;
    end
    return 1;
  endfunction

  // Grants of a channel that every port asks for in every slot. Normal
  // slots step the grant pointer one port a slot, and the pointer stands
  // still in a window. In window m the channel ranks port (channel - m)
  // mod 4 first and class does not count, so that port takes every slot of
  // the window. The phase is searched over the 256-cycle frame of eight
  // windows.
  task automatic check_window_grants(int channel, int first, int last, string what);
    for (int step = 0; step < WINDOW_FRAME; step++) begin
      int phase = ((window_phase < 0 ? 0 : window_phase) + step) % WINDOW_FRAME;
      int normal [$];
      int windows = 0;
      int window_cells = 0;
      int previous = -1;
      bit ordered = 1;
      for (int i = first; i < last && i < order_key[channel].size(); i++) begin
        int window = window_of(order_cycle[channel][i], phase);
        if (window < 0) begin
          normal.push_back(order_key[channel][i]);
        end else begin
          int number = window % WINDOW_NUMBERS;
          window_cells++;
          if (window != previous) begin
            windows++;
            previous = window;
          end
          if (order_key[channel][i] != (channel + WINDOW_NUMBERS - number) % PORTS) begin
            ordered = 0;
          end
        end
      end
      if (normal.size() < 24 || windows < 3) begin
        mismatch($sformatf("%s: only %0d cells in normal slots and %0d windows on channel %0d to check the rotation", what,
                           normal.size(), windows, channel));
        return;
      end
      if (ordered && follows_rotation(normal, 1)) begin
        if (window_phase_held(phase, channel, what)) begin
          $display("%s: channel %0d rotates over %0d cells, %0d of them in %0d windows in the fixed order", what, channel,
                   normal.size() + window_cells, window_cells, windows);
        end
        return;
      end
    end
    mismatch($sformatf("%s: channel %0d does not rotate:%s", what, channel, order_listing(channel, first, last)));
  endtask

  // Queues of one channel in one port, with every request granted. Normal
  // slots take the queues round-robin in runs of up to three, because a
  // pick sees its pointer move only with its grant five cycles later. Every
  // queue has cells and credit, so a window asks for its turn in its first
  // three slots, and the grant of the first drops the turn before the
  // fourth, which goes to the window target when that is another queue. In
  // the window in which the port and the channel rank each other first the
  // turn goes first only until its first request, and such a target takes
  // the other three slots. A queue that is both the turn and the target is
  // asked for as both, and its grant drops both, so the fourth slot then
  // makes a normal pick in every window (specification, Select). The
  // turns follow the queue order one queue a window, and so do the targets.
  // Grants of turns and targets leave the class pointers in place. The
  // window numbers need the phase over the frame of eight windows, which
  // allocator_rotation finds.
  task automatic check_window_targets(int port, int channel, int first, int last, string what);
    if (window_phase < 0) begin
      mismatch($sformatf("%s: the window phase is not known, so the windows cannot be numbered", what));
      return;
    end
    for (int step = 0; step < WINDOW_PERIOD; step++) begin
      int phase = (window_phase + step) % WINDOW_PERIOD;
      int normal [$];
      int turns [$];
      int targets [$];
      int together [$];      // normal picks with the fourth slots, when turn and target are one queue
      int window_cells = 0;
      int firsts = 0;
      int previous = -1;
      bit cut = 0;
      bit single = 1;        // apart: the turn's three slots, or the target's in a first-ranked window
      bit single_together = 1;
      bit apart;
      bit joint;
      for (int i = first; i < last && i < order_key[channel].size(); i++) begin
        int window = window_of(order_cycle[channel][i], phase);
        int key = order_key[channel][i];
        int slot = period_slot(order_cycle[channel][i], phase);
        // window_of counts from the phase taken modulo 16, so the frame's phase corrects the number
        int number = (window - window_phase / WINDOW_PERIOD + WINDOW_NUMBERS) % WINDOW_NUMBERS;
        bit ranked_first = (port + number) % CHANNELS == channel;
        if (window < 0) begin
          normal.push_back(key);
          together.push_back(key);
        end else if (window != previous) begin
          // a window that the start of the range cuts does not count
          previous = window;
          cut = slot != 0;
          if (!cut) begin
            window_cells++;
            turns.push_back(key);
            firsts += ranked_first ? 1 : 0;
          end
        end else if (!cut) begin
          window_cells++;
          if (slot == WINDOW_SLOTS - 1) begin
            together.push_back(key);
          end else if (key != turns[$]) begin
            single_together = 0;
          end
          if (ranked_first ? slot == 1 : slot == WINDOW_SLOTS - 1) begin
            targets.push_back(key);
          end else if (key != (ranked_first ? targets[$] : turns[$])) begin
            single = 0;
          end
        end
      end
      if (normal.size() < 24 || turns.size() < 3) begin
        mismatch($sformatf("%s: only %0d cells in normal slots and %0d windows on channel %0d to check the rotation", what,
                           normal.size(), turns.size(), channel));
        return;
      end
      apart = single && follows_rotation(normal, 3) && follows_rotation(turns, 1) && follows_rotation(targets, 1);
      joint = single_together && follows_rotation(together, 3) && follows_rotation(turns, 1);
      if (apart || joint) begin
        if (window_phase_held(phase, channel, what)) begin
          $display("%s: channel %0d rotates over %0d cells, %0d of them in %0d windows (%0d that rank port %0d first), %s",
                   what, channel, normal.size() + window_cells, window_cells, turns.size(), firsts, port,
                   apart ? string'("one turn and one target each") : string'("the turn also the target, the fourth slot a normal pick"));
        end
        return;
      end
    end
    mismatch($sformatf("%s: channel %0d does not rotate:%s", what, channel, order_listing(channel, first, last)));
  endtask

  // Four ports backlogged on channel 6 and nothing else, so every port
  // accepts its grant, the grant pointer steps one port a normal slot, and
  // each window belongs to one port.
  task automatic allocator_rotation();
    core_reset_pulse();
    set_plan(0, 63);
    for (int p = 0; p < PORTS; p++) begin
      bring_up_limit[p][0] = 48;
      void'(use_id(48 + p, p));
    end
    set_return_delay(4, 4);
    bring_up();

    for (int p = 0; p < PORTS; p++) begin
      upstream[p].destinations.delete();
      upstream[p].destinations.push_back(id_of(48 + p, p));
      upstream[p].vc_mask = 4'b0001;
      upstream[p].frame_pacing = 0;
      upstream[p].generate_cells = 1;
    end
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      order_cycle[c].delete();
      order_key[c].delete();
    end
    order_by_vc = 0;
    watch_order = 1;
    wait_cycles(400);
    watch_order = 0;
    check_window_grants(6, 0, 1000, "grants of four backlogged ports");
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].vc_mask = 4'hF;
    end
    finish_traffic(4000);
  endtask

  // Four queues of one destination port, one per VC, on each port that
  // takes part, drained together. A queue's pointer moves only at its
  // grant, so each queue leaves in runs of up to three cells, and the runs
  // rotate by VC. Each port asks for one channel only, so every request is
  // granted, a window gives its first three slots to its turn and the
  // fourth to its target, and both rotate one queue a window. With a
  // threshold of 0 the queues are high class, and with 0x1FF low class,
  // which moves the other pointer of each channel.
  task automatic select_rotation(int dests [PORTS], int threshold, int cells);
    int sram [PORTS];
    string kind;
    sram = '{0, 2, 3, 1};
    kind = threshold == 0 ? "high" : "low";
    core_reset_pulse();
    set_plan(0, 16);
    for (int v = 0; v < VCS; v++) begin
      bring_threshold[v] = threshold;
      for (int p = 0; p < PORTS; p++) begin
        if (dests[p] >= 0) begin
          bring_up_limit[p][v] = 95;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (dests[p] >= 0) begin
        void'(use_id(dests[p], sram[p]));
      end
    end
    set_return_delay(4, 8);
    bring_up();
    hold_returns(1);

    for (int k = 0; k < cells; k++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (dests[p] >= 0) begin
            void'(queue_cell(p, v, id_of(dests[p], sram[p]), 0));
          end
        end
      end
    end
    wait_upstream_sent(4000);
    wait_cycles(40);

    for (int c = 0; c < CHANNELS; c++) begin
      order_cycle[c].delete();
      order_key[c].delete();
    end
    order_by_vc = 1;
    watch_order = 1;
    hold_returns(0);
    settle(6000);
    watch_order = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (dests[p] >= 0) begin
        check_window_targets(p, dests[p] / 8, 24, order_key[dests[p] / 8].size() - 40,
                             $sformatf("%s-class queues of destination %0d from port %0d", kind, dests[p], p));
      end
    end
    finish_traffic(4000);
  endtask

  // Two cases on one bring-up, each backlogged behind held east credit and
  // then released.
  //
  // Channel 3: port 1 holds high-class cells for it (destination 26, VC0)
  // and cells for channel 1 (destination 10, VC1), and port 3 holds
  // low-class cells for it (destination 29, VC2). Channel 3 grants port 1
  // first in every normal slot, and port 1 takes its two channels in turn
  // by its accept pointer. In the slots where port 1 takes channel 1, the
  // second iteration must give channel 3 to port 3, so channel 3 carries a
  // cell in every slot and port 3 in every second normal slot.
  //
  // A window ignores the class. Channel 3 ranks port 3 ahead of port 1 in
  // windows 0, 1, 4 and 5, and port 1 ranks channel 1 ahead of channel 3
  // in windows 3, 6 and 7, so port 3 takes channel 3 in every window but
  // window 2. The 128 cycles counted hold 64 slots, 48 normal and 16 in
  // windows, and at most four of those belong to window 2. Port 3 then gets
  // 24 cells plus 12 to 16, which is 36 to 40, or one fewer when the count
  // catches 63 cells.
  //
  // Channel 6: port 3 then holds four high-class queues, numbered 1, 27, 28
  // and 29 in the channel (destination 48 VC1, 54 VC3, 55 VC0 and 55 VC1).
  // Windows must take them in queue order, one turn and one target a window,
  // and normal slots in runs of up to three.
  task automatic channel_three_and_six();
    int high_id;
    int side_id;
    int low_id;
    int six_ids [4];
    int six_vcs [4];
    int count_start;
    int channel_cells;
    int low_cells;
    six_vcs = '{1, 3, 0, 1};

    core_reset_pulse();
    set_plan(0, 16);
    bring_threshold[0] = 0;
    bring_threshold[1] = 0;
    bring_threshold[3] = 0;
    bring_up_limit[1][0] = 150;
    bring_up_limit[1][1] = 100;
    bring_up_limit[3][0] = 56;
    bring_up_limit[3][1] = 112;
    bring_up_limit[3][2] = 100;
    bring_up_limit[3][3] = 56;
    high_id = use_id(26, 0);
    side_id = use_id(10, 1);
    low_id = use_id(29, 2);
    // one at a time, since our simulator drops calls inside an assignment pattern
    six_ids[0] = use_id(48, 3);
    six_ids[1] = use_id(54, 3);
    six_ids[2] = use_id(55, 3);
    six_ids[3] = six_ids[2];
    set_return_delay(4, 4);
    bring_up();

    // channel 3
    hold_returns(1);
    for (int k = 0; k < 150; k++) begin
      void'(queue_cell(1, 0, high_id, 0));
      if (k < 100) begin
        void'(queue_cell(1, 1, side_id, 0));
        void'(queue_cell(3, 2, low_id, 0));
      end
    end
    wait_upstream_sent(4000);
    wait_cycles(40);

    for (int c = 0; c < CHANNELS; c++) begin
      order_cycle[c].delete();
      order_key[c].delete();
    end
    order_by_queue = 1;
    watch_order = 1;
    hold_returns(0);

    // the held returns are back within about 40 cycles
    wait_cycles(60);
    count_start = order_cycle[3].size();
    wait_cycles(128);
    channel_cells = order_cycle[3].size() - count_start;
    low_cells = 0;
    for (int i = count_start; i < order_cycle[3].size(); i++) begin
      if (order_key[3][i] == 4 * 5 + 2) begin
        low_cells++;
      end
    end
    $display("channel 3: %0d cells in 128 cycles, %0d of them from port 3's low-class queue", channel_cells, low_cells);
    if (channel_cells < 63) begin
      mismatch($sformatf("channel 3 carried %0d cells in 64 slots with two ports backlogged on it", channel_cells));
    end
    if (low_cells < 35 || low_cells > 40) begin
      mismatch($sformatf("port 3 got %0d of 64 slots on channel 3 behind port 1's high-class queue, expected 36 to 40",
                         low_cells));
    end
    settle(6000);
    watch_order = 0;

    // channel 6
    hold_returns(1);
    for (int k = 0; k < 56; k++) begin
      for (int i = 0; i < 4; i++) begin
        void'(queue_cell(3, six_vcs[i], six_ids[i], 0));
      end
    end
    wait_upstream_sent(4000);
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      order_cycle[c].delete();
      order_key[c].delete();
    end
    watch_order = 1;
    hold_returns(0);
    settle(6000);
    watch_order = 0;
    order_by_queue = 0;
    rotation_order = '{1, 27, 28, 29};
    check_window_targets(3, 6, 24, order_key[6].size() - 24, "four high-class queues of port 3 on channel 6");
    rotation_order = '{0, 1, 2, 3};
    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // a lone response cell behind request streams that congest channel 0

  // Sets source i's frame to start phases[i] cycles after the first
  // source's frame, which starts in cycle start.
  task automatic set_stream_phases(int sources [$], int phases [$], longint start);
    @(posedge clk_core);
    foreach (sources[i]) begin
      upstream[sources[i]].frame_phase = int'((9 - (start + phases[i]) % 9) % 9);
    end
  endtask

  // One cell of the lone port (VC2 unless given) to lone_dest, which the port sends from
  // the next cycle on, as soon as it is between cells. waited runs from the
  // cell's first beat on rx to its first beat on tx, and is -1 if the cell
  // was still waiting a few cycles past the bound.
  task automatic send_lone_cell(int lone_port, int lone_dest, int bound, output voq_cell lone, output int waited,
                                input int vc = 2);
    @(posedge clk_core);
    lone = queue_cell(lone_port, vc, id_of(lone_dest, lone_dest), 0);
    while (lone.tx_cycle == 0 && (lone.rx_cycle == 0 || cycle - lone.rx_cycle <= bound + 2)) begin
      wait_cycles(1);
    end
    waited = lone.tx_cycle == 0 ? -1 : int'(lone.tx_cycle - lone.rx_cycle);
  endtask

  // Each source p sends to destination p on VC0, 8 beats in 9 cycles, with
  // first beats in cycles 0, 2, 4 and 6 of its frame. The first source's
  // frame starts on a multiple of 256 cycles after a core reset's release,
  // so every run meets the same slot, window and pointer state, and the
  // other sources step through every phase against it (combination n in
  // base 9, the second source in the lowest digit), or take only the
  // combination numbered only. From lead cycles on, the lone port sends
  // count lone cells per combination, one at a time, at evenly spaced
  // cycles of the 32-cycle window period.
  //
  // Within lead cycles the streams fill their queues to the credit limit
  // and then wait for credits, so the phases of the sources matter less
  // than the lone cell's arrival against the windows. The streams pause
  // after a late cell until it has left, and refill before going on, so
  // that the next cell is alone in its queue again.
  task automatic lone_cell_sweep(string key, int sources [$], int lone_port, int lone_dest, int lead, int bound,
                                 int count, int only = -1);
    string name = $sformatf("%s streams at DESTS = %0d", key, DEST_PORTS / model.group);
    string worst_case = "none";
    int combinations = 1;
    int cells = 0;
    int late = 0;
    int late_combinations = 0;
    int worst = 0;
    bit first = 1;
    longint start;

    for (int i = 1; i < sources.size(); i++) begin
      combinations *= 9;
    end
    core_reset_pulse();
    set_plan(20, 63);
    bring_threshold[0] = 16;
    for (int p = 0; p < PORTS; p++) begin
      bring_up_limit[p][0] = 100;
    end
    foreach (sources[i]) begin
      void'(use_id(sources[i], sources[i]));
    end
    void'(use_id(lone_dest, lone_dest));
    set_return_delay(3, 3);
    bring_up();

    start = core_release_cycle + 256 * ((cycle + 256 - core_release_cycle) / 256);
    while (cycle + 1 < start) begin
      wait_cycles(1);
    end
    upstream[lone_port].frame_pacing = 0;
    foreach (sources[i]) begin
      int p = sources[i];
      upstream[p].destinations.delete();
      upstream[p].destinations.push_back(id_of(p, p));
      upstream[p].vc_mask = 4'b0001;
      upstream[p].frame_pacing = 1;
    end

    for (int n = 0; n < combinations; n++) begin
      int phases [$];
      int rest = n;
      int shortest = bound;
      int longest = 0;
      int left = 0;
      bit late_here = 0;
      string listing = "0";
      if (only >= 0 && n != only) begin
        continue;
      end
      if (watchdog_cycles < cycle + count * (bound + 3000) + 10000) begin
        watchdog_cycles = cycle + count * (bound + 3000) + 10000;
      end
      phases.push_back(0);
      for (int i = 1; i < sources.size(); i++) begin
        phases.push_back(rest % 9);
        listing = {listing, $sformatf(" %0d", rest % 9)};
        rest /= 9;
      end
      set_stream_phases(sources, phases, start);
      foreach (sources[i]) begin
        upstream[sources[i]].generate_cells = 1;
      end
      wait_cycles(first ? lead : 18);
      first = 0;

      for (int k = 0; k < count; k++) begin
        voq_cell lone;
        int waited;
        while ((cycle + 1 - start - lead) % 32 != k * (32 / count)) begin
          wait_cycles(1);
        end
        send_lone_cell(lone_port, lone_dest, bound, lone, waited);
        cells++;
        if (waited < 0 || waited > bound) begin
          late++;
          late_combinations += late_here ? 0 : 1;
          late_here = 1;
          mismatch($sformatf("%s, phases %s (combination %0d): the VC2 cell of port %0d that arrived in cycle %0d, %0d after the release, %s, bound %0d",
                             name, listing, n, lone_port, lone.rx_cycle, lone.rx_cycle - core_release_cycle,
                             waited < 0 ? "had not left" : $sformatf("left after %0d cycles", waited), bound));
          stop_traffic();
          while (lone.tx_cycle == 0) begin
            wait_cycles(1);
          end
          foreach (sources[i]) begin
            upstream[sources[i]].generate_cells = 1;
          end
          wait_cycles(lead);
          continue;
        end
        left++;
        shortest = waited < shortest ? waited : shortest;
        longest = waited > longest ? waited : longest;
        if (waited > worst) begin
          worst = waited;
          worst_case = $sformatf("combination %0d, phases %s, arrival %0d cycles after the release", n, listing,
                                 lone.rx_cycle - core_release_cycle);
        end
        wait_cycles(4);
      end
      $display("%s, phases %s (combination %0d): %0d lone cells left after %0d to %0d cycles", name, listing, n, left,
               shortest, longest);
    end

    stop_traffic();
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].vc_mask = 4'hF;
      upstream[p].frame_pacing = 0;
    end
    $display("%s: %0d of %0d lone cells waited past %0d cycles, in %0d of %0d phase combinations; the longest wait of the others %0d cycles (%s)",
             name, late, cells, bound, late_combinations, only >= 0 ? 1 : combinations, worst, worst_case);
    if (only < 0) begin
      $display("FIGURE lone_cell_wait_%s_streams_%0d_cycles %0d", key, DEST_PORTS / model.group, worst);
    end
  endtask

  // Full phase sweeps, run by the project's own scripts. At DESTS = 64 the
  // lone cell of port 3 sits behind three streams, and one of port 0 behind
  // four, with eight lone cells per combination to keep the 729
  // combinations short. Below 64 two streams share queues with the lone
  // cell's destination group. +case=NAME (three, four or two),
  // +combination=N and +cells=N narrow the run for a closer look.
  task automatic run_starvation();
    string only_case;
    int only = -1;
    int cells = 0;
    power_on();
    void'($value$plusargs("case=%s", only_case));
    void'($value$plusargs("combination=%d", only));
    void'($value$plusargs("cells=%d", cells));
    // one call in a loop, since each call is compiled in full
    for (int c = 0; c < 3; c++) begin
      string key;
      int sources [$];
      int lone_port = 0;
      int lead = 800;
      int bound = select_bound();
      int count = 32;
      case (c)
        0: begin key = "three"; sources = '{0, 1, 2}; lone_port = 3; bound = ALLOC_BOUND; end
        1: begin key = "four"; sources = '{0, 1, 2, 3}; count = 8; end
        default: begin key = "two"; sources = '{0, 1}; lead = 600; end
      endcase
      if ((c < 2 && model.group != 1) || (only_case != "" && only_case != key)) begin
        continue;
      end
      lone_cell_sweep(key, sources, lone_port, 3, lead, bound, cells > 0 ? cells : count, only);
    end
    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // low-class cells that need their destination's last east credit

  // first beats and credit returns of destination 0 on VC0
  bit scarce_watch;
  longint scarce_sent [$];
  int scarce_source [$];
  longint scarce_returned [$];
  int scarce_delay;

  // Wishes and reservations as the allocator watch counts them, per
  // channel, where it is bound. watch_bound takes no initial value here,
  // because the watch sets it from its own initial block.
  bit watch_bound;
  longint watch_slots;
  longint watch_wishes [CHANNELS];
  longint watch_overwritten [CHANNELS];
  longint watch_served [CHANNELS];
  longint watch_moved_on [CHANNELS];
  longint watch_dropped [CHANNELS];
  longint watch_passes [CHANNELS];
  longint watch_choices [CHANNELS];
  longint watch_refused [CHANNELS];
  longint watch_spared [CHANNELS];
  longint watch_left_out [CHANNELS];
  int watch_longest;
  bit watch_first_live;      // the partitions register al_first, so the watch checks it
  longint watch_first_checks;

  // port 1's own VC1 cells for destination 1, one every scarce_own cycles
  int scarce_own;

  initial begin
    scarce_watch = 0;
    scarce_delay = 3;
    scarce_own = 0;
    watch_slots = 0;
    watch_longest = 0;
    watch_first_checks = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      watch_wishes[c] = 0;
      watch_overwritten[c] = 0;
      watch_served[c] = 0;
      watch_moved_on[c] = 0;
      watch_dropped[c] = 0;
      watch_passes[c] = 0;
      watch_choices[c] = 0;
      watch_refused[c] = 0;
      watch_spared[c] = 0;
      watch_left_out[c] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (scarce_own > 0 && cycle % scarce_own == 0) begin
      void'(queue_cell(1, 1, id_of(1, 1), 0));
    end
  end

  always @(negedge clk_core) begin
    if (scarce_watch && tx_valid[0] && tx_sop[0] && tx_port[0] == 0 && tx_vc[0] == 0) begin
      scarce_sent.push_back(cycle);
      scarce_source.push_back(tag_source(tx_data[0]));
    end
  end

  // The central agents drive returns at the falling edge, so they are
  // sampled at the rising edge that the quad takes them on.
  always @(posedge clk_core) begin
    if (scarce_watch && tx_credit_valid[0] && tx_credit_vc[0] == 0 && tx_credit_port[0] == 0) begin
      scarce_returned.push_back(cycle);
    end
  end

  function automatic int slot_after_release(longint at);
    return int'(((at - core_release_cycle) / 2) % WINDOW_PERIOD);
  endfunction

  // Position of a cycle in the 256-cycle frame of eight windows, in slots
  function automatic int frame_slot_after_release(longint at);
    return int'(((at - core_release_cycle) / 2) % (8 * WINDOW_PERIOD));
  endfunction

  // The interval between port 0's cells that the last eight intervals show
  // most often, or -1 with fewer than nine cells. A window asks for port
  // 0's queue before its credit is back and so takes a returned credit a
  // slot early, which shortens an interval now and then.
  function automatic int scarce_loop();
    longint own [$];
    int counts [int];
    int best = -1;
    foreach (scarce_sent[i]) begin
      if (scarce_source[i] == 0) begin
        own.push_back(scarce_sent[i]);
      end
    end
    if (own.size() < 9) begin
      return -1;
    end
    for (int i = own.size() - 8; i < own.size(); i++) begin
      int gap = int'(own[i] - own[i - 1]);
      counts[gap] = counts.exists(gap) ? counts[gap] + 1 : 1;
      if (best < 0 || counts[gap] > counts[best]) begin
        best = gap;
      end
    end
    return best;
  endfunction

  // Waiting bounds under scarce credit, for a central stage that returns
  // every credit within span cycles of its grant. A reservation ends
  // within H = span + 320 cycles, and a lone cell leaves within K x P
  // cycles plus the pipeline, where P = 4 x span + 1,568 and K is the
  // number of queues of a channel in a port. The pipeline is the bound of
  // the cell latency.
  localparam int CELL_LATENCY_BOUND = 19;

  function automatic int scarce_bound(int span);
    return DEST_PORTS / (2 * model.group) * (4 * span + 1568) + CELL_LATENCY_BOUND;
  endfunction

  function automatic int reservation_bound(int span);
    return span + 320;
  endfunction

  // With EAST_LIMIT[0] at 1, port 0's stream to destination 0 has one cell
  // on the east edge at a time, and the return delay is set so that a cell
  // leaves every target cycles in normal slots. The quad's own part of the
  // loop is not a testbench constant, so it is found at the 32-cycle loop,
  // where the windows meet the stream at the same slot every time, by
  // measuring the loop with port 0 alone and correcting the delay. A longer
  // loop drifts against the windows until one takes a returned credit a
  // slot early, and then it can settle a slot short, so it takes its delay
  // from that part.
  int scarce_part;

  initial begin
    scarce_part = -1;
  end

  task automatic scarce_calibrate(int target);
    int loop = -1;
    if (target != 32 && scarce_part > 0) begin
      scarce_delay = target - scarce_part;
      $display("credit loop of %0d cycles in normal slots at a return delay of %0d cycles", target, scarce_delay);
      return;
    end
    scarce_sent.delete();
    scarce_source.delete();
    scarce_watch = 1;
    start_stream(0, 0, id_of(0, 0));
    for (int tries = 0; tries < 8 && loop != 32; tries++) begin
      set_return_delay(scarce_delay, scarce_delay);
      wait_cycles(400);
      loop = scarce_loop();
      if (loop > 0 && loop != 32) begin
        scarce_delay = scarce_delay + 32 - loop > 1 ? scarce_delay + 32 - loop : 1;
      end
    end
    stop_traffic();
    drain(4000);
    scarce_watch = 0;
    if (loop != 32) begin
      mismatch($sformatf("no return delay gives a 32-cycle credit loop (last delay %0d, loop %0d)", scarce_delay, loop));
      return;
    end
    scarce_part = 32 - scarce_delay;
    $display("credit loop of 32 cycles at a return delay of %0d cycles", scarce_delay);
    if (target != 32) begin
      scarce_delay = target - scarce_part;
      $display("credit loop of %0d cycles in normal slots at a return delay of %0d cycles", target, scarce_delay);
    end
  endtask

  // Waits for every cell of lone to leave, or for horizon cycles after the
  // last of them arrived. A cell's wait runs from its first beat on rx, or
  // from cycle from when that is later and the cell was still there, to its
  // first beat on tx. longest is -1 when a cell had not left.
  task automatic wait_lone_cells(voq_cell lone [$], int horizon, longint from, output int longest);
    bit waiting = 1;
    while (waiting) begin
      waiting = 0;
      foreach (lone[i]) begin
        longint since = lone[i].rx_cycle > from ? lone[i].rx_cycle : from;
        if (lone[i].tx_cycle == 0 && (lone[i].rx_cycle == 0 || cycle - since <= horizon + 2)) begin
          waiting = 1;
        end
      end
      if (waiting) begin
        wait_cycles(1);
      end
    end
    longest = 0;
    foreach (lone[i]) begin
      longint since = lone[i].rx_cycle;
      if (from > since && (lone[i].tx_cycle == 0 || lone[i].tx_cycle > from)) begin
        since = from;
      end
      if (lone[i].tx_cycle == 0) begin
        longest = -1;
      end else if (longest >= 0 && lone[i].tx_cycle - since > longest) begin
        longest = int'(lone[i].tx_cycle - since);
      end
    end
  endtask

  // One VC0 cell for destination 0 from each of ports 1 to count
  task automatic queue_lone_cells(int count, output voq_cell lone [$]);
    lone.delete();
    @(posedge clk_core);
    for (int p = 1; p <= count; p++) begin
      lone.push_back(queue_cell(p, 0, id_of(0, 0), 0));
    end
  endtask

  function automatic string lone_listing(voq_cell lone [$]);
    string listing = "";
    foreach (lone[i]) begin
      listing = {listing, $sformatf(" port %0d from cycle %0d (%0d after the release) %s;", lone[i].source, lone[i].rx_cycle,
                                    lone[i].rx_cycle - core_release_cycle, lone[i].tx_cycle == 0 ? string'("still waiting")
                                    : $sformatf("left after %0d cycles", lone[i].tx_cycle - lone[i].rx_cycle))};
    end
    return listing;
  endfunction

  // Port 0 streams high-class VC0 cells to destination 0, and ports 1 to
  // lone_ports send one low-class VC0 cell each. Every phase holds two
  // contests. In the first the lone cells follow port 0's first cell, so
  // they meet the return of its credit, which phase k moves by k slots
  // against the windows (against the frame of eight windows when counted
  // is set). In the second they come after ten loops, once the windows
  // have pulled the stream: a window asks for port 0's queue without
  // credit and so takes a credit that returns in the slot before the
  // window, so the returns of a steady stream keep out of some slots.
  //
  // others adds VC1 streams of ports 2 and up to destinations 2 and up, or
  // all to destination 2 with one_dest, at VC1's threshold. own sends port
  // 1's own VC1 cells to destination 1, one every own cycles, until its
  // lone cell has left. limit sets EAST_LIMIT[0] once the loop is
  // calibrated at 1. With zero the second contest holds destination 0's
  // returns for 80 cycles, writes EAST_LIMIT[0] to 0 while the wishes
  // stand, releases the returns, waits 400 cycles with no VC0 cell leaving,
  // and raises the limit to 1 again.
  //
  // Every lone cell must leave within the specification's bound from its
  // first beat, or from the raise, with R measured as the longest time from
  // a grant on channel 0 to its return. Where the allocator watch is bound,
  // every reservation must end within H, and with zero a wish must be
  // dropped in every phase.
  task automatic scarce_sweep(string key, int others, bit one_dest, int threshold, int target, int phases, bit counted,
                              int limit, int own, int lone_ports, bit zero, output int longest);
    string name = $sformatf("%s case %s, %0d-cycle loop, DESTS = %0d", run_name, key, target, DEST_PORTS / model.group);
    string tag = $sformatf("%s_%s_loop%0d_dests%0d", run_name, key, target, DEST_PORTS / model.group);
    bit seen [8 * WINDOW_PERIOD];
    int phases_seen = 0;
    int worst_phase = -1;
    int horizon = scarce_bound(target);
    int span;
    int bound;
    longest = 0;

    core_reset_pulse();
    set_plan(0, 63);
    bring_east_limit[0] = 1;
    bring_threshold[0] = 4;
    bring_up_limit[0][0] = 12;
    for (int p = 1; p <= lone_ports; p++) begin
      bring_up_limit[p][0] = 4;
    end
    void'(use_id(0, 0));
    for (int p = 2; p < 2 + others; p++) begin
      bring_up_limit[p][1] = 12;
      void'(use_id(one_dest ? 2 : p, one_dest ? 2 : p));
    end
    if (own > 0) begin
      bring_up_limit[1][1] = 40;
      void'(use_id(1, 1));
    end
    bring_up();
    write_threshold(1, threshold);
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].frame_pacing = 0;
    end
    scarce_calibrate(target);
    if (limit != 1) begin
      write_east_limit(0, limit);
    end
    set_return_delay(scarce_delay, scarce_delay);
    central[0].span_most = 0;
    central[0].span_from = cycle;
    watch_longest = 0;

    for (int phase = 0; phase < phases; phase++) begin
      voq_cell lone [$];
      int waits [2];
      int loop;
      int slot = -1;
      longint dropped = watch_dropped[0];
      longint start = core_release_cycle + 256 * ((cycle + 256 - core_release_cycle) / 256) + 2 * phase;
      if (watchdog_cycles < cycle + 4 * horizon + 20000) begin
        watchdog_cycles = cycle + 4 * horizon + 20000;
      end
      while (cycle + 1 < start) begin
        wait_cycles(1);
      end
      scarce_sent.delete();
      scarce_source.delete();
      scarce_returned.delete();
      scarce_watch = 1;
      start_stream(0, 0, id_of(0, 0));
      for (int p = 2; p < 2 + others; p++) begin
        start_stream(p, 1, one_dest ? id_of(2, 2) : id_of(p, p));
      end
      scarce_own = own;

      // first contest, at the return of port 0's first credit
      while (scarce_sent.size() == 0 && cycle < start + 1000) begin
        wait_cycles(1);
      end
      queue_lone_cells(lone_ports, lone);
      wait_lone_cells(lone, horizon, 0, waits[0]);
      if (waits[0] < 0 || waits[0] > horizon) begin
        mismatch($sformatf("%s, phase %0d, first contest: a lone cell waited past %0d cycles:%s", name, phase, horizon,
                           lone_listing(lone)));
        return;
      end
      if (scarce_returned.size() > 0 && (limit > 1 || lone[0].rx_cycle < scarce_returned[0])) begin
        slot = counted ? frame_slot_after_release(scarce_returned[0]) : slot_after_release(scarce_returned[0]);
        if (!seen[slot]) begin
          seen[slot] = 1;
          phases_seen++;
        end
      end

      // second contest, on the steady stream
      while (cycle < start + 320 * target / 32) begin
        wait_cycles(1);
      end
      loop = scarce_loop();
      queue_lone_cells(lone_ports, lone);
      if (zero) begin
        longint written;
        longint raised;
        while (lone[0].rx_cycle == 0) begin
          wait_cycles(1);
        end
        central[0].hold_returns = 1;
        wait_cycles(80);
        write_east_limit(0, 0);
        written = cycle;
        central[0].span_from = cycle;
        central[0].hold_returns = 0;
        wait_cycles(400);
        foreach (scarce_sent[i]) begin
          if (scarce_sent[i] > written + 16) begin
            mismatch($sformatf("%s, phase %0d: a VC0 cell of port %0d left for destination 0 in cycle %0d, %0d cycles after EAST_LIMIT[0] was written to 0",
                               name, phase, scarce_source[i], scarce_sent[i], scarce_sent[i] - written));
            return;
          end
        end
        if (watch_bound && watch_dropped[0] == dropped) begin
          mismatch($sformatf("%s, phase %0d: no wish of channel 0 was dropped when EAST_LIMIT[0] was written to 0", name, phase));
          return;
        end
        raised = cycle;
        write_east_limit(0, 1);
        wait_lone_cells(lone, horizon, raised, waits[1]);
      end else begin
        wait_lone_cells(lone, horizon, 0, waits[1]);
      end
      scarce_own = 0;
      if (waits[1] < 0 || waits[1] > horizon) begin
        mismatch($sformatf("%s, phase %0d, second contest: a lone cell waited past %0d cycles (loop %0d cycles):%s", name, phase,
                           horizon, loop, lone_listing(lone)));
        return;
      end
      for (int i = 0; i < 2; i++) begin
        if (waits[i] > longest) begin
          longest = waits[i];
          worst_phase = phase;
        end
      end
      $display("%s, phase %0d: first credit back in slot %0d, lone cells left within %0d cycles; loop %0d cycles, within %0d cycles",
               name, phase, slot, waits[0], loop, waits[1]);
      stop_traffic();
      drain(4000);
      scarce_watch = 0;
    end

    span = central[0].span_most;
    bound = scarce_bound(span);
    $display("%s: %0d phases, the longest wait %0d cycles (phase %0d), bound %0d for returns within %0d cycles of their grant",
             name, phases, longest, worst_phase, bound, span);
    $display("FIGURE %s_longest_cycles %0d", tag, longest);
    $display("FIGURE %s_bound_cycles %0d", tag, bound);
    if (longest > bound) begin
      mismatch($sformatf("%s: a lone cell waited %0d cycles, bound %0d", name, longest, bound));
    end
    if (watch_bound) begin
      $display("FIGURE %s_reservation_cycles %0d", tag, watch_longest);
      if (watch_longest > reservation_bound(span)) begin
        mismatch($sformatf("%s: a reservation stood %0d cycles, bound %0d", name, watch_longest, reservation_bound(span)));
      end
    end

    // The first credit's return follows the start of the streams only when
    // nothing else on channel 0 contends with port 0's first cell.
    if (others == 0 && own == 0 && phases_seen != phases) begin
      mismatch($sformatf("%s: the first contests met only %0d of the %0d slots", name, phases_seen, phases));
    end
  endtask

  // Port 0 streams high-class VC0 cells to destination 0 while port 1 holds
  // one low-class VC0 cell for it and HELD_CELLS cells in each of the 24
  // queues of channel 0 on VC1 to VC3, which are high class. Every east
  // limit starts at 0, so the cells wait in their queues. VC0 then opens at
  // 1, port 1 loses the first contest to port 0 by class, and VC1 to VC3
  // open while the return of that credit is held. Once the return goes
  // out, port 1 serves its other queues, and its VC0 queue is asked for
  // only when its fair pointer comes to it, as a window target.
  localparam int HELD_CELLS = 14;

  task automatic scarce_held_elsewhere();
    string name = $sformatf("scarce case D at DESTS = %0d", DEST_PORTS / model.group);
    int loop;
    voq_cell lone;
    voq_cell others [$];
    bit contested = 0;
    int attempts = 0;
    longint opened = 0;
    longint released;
    longint stopped;
    longint last_other = 0;
    longint worst_return = -1;
    int leg;
    int worst_idle;
    int idle_bound;
    int alone;
    int waited;
    int waiting;
    int span;

    loop = 32;
    leg = loop;
    worst_idle = -loop;

    // A contest seen in a window that ranks port 1 first is won by port 1,
    // so the setup is repeated two windows later.
    while (!contested && attempts < 3) begin
      longint start;
      core_reset_pulse();
      set_plan(0, 0);
      bring_threshold[0] = 4;
      bring_up_limit[0][0] = 12;
      bring_up_limit[1][0] = 4;
      for (int v = 1; v < VCS; v++) begin
        bring_threshold[v] = 2;
        bring_up_limit[1][v] = 8 * HELD_CELLS;
      end
      for (int d = 0; d < 8; d++) begin
        void'(use_id(d, d));
      end
      bring_up();
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].frame_pacing = 0;
      end
      set_return_delay(scarce_delay, scarce_delay);
      hold_returns(1);

      // queues filled behind east limits of 0
      others.delete();
      start_stream(0, 0, id_of(0, 0));
      lone = queue_cell(1, 0, id_of(0, 0), 0);
      for (int n = 0; n < HELD_CELLS; n++) begin
        for (int v = 1; v < VCS; v++) begin
          for (int d = 0; d < 8; d++) begin
            others.push_back(queue_cell(1, v, id_of(d, d), 0));
          end
        end
      end
      while (!upstream[1].idle()) begin
        wait_cycles(1);
      end
      wait_cycles(40);

      // first contest for the credit
      start = core_release_cycle + 256 * ((cycle + 256 - core_release_cycle) / 256) + 64 * attempts;
      while (cycle + 1 < start) begin
        wait_cycles(1);
      end
      scarce_sent.delete();
      scarce_source.delete();
      scarce_returned.delete();
      scarce_watch = 1;
      opened = cycle;
      write_east_limit(0, 1);
      while (scarce_sent.size() == 0 && cycle < opened + 1000) begin
        wait_cycles(1);
      end
      attempts++;
      contested = scarce_sent.size() > 0 && scarce_source[0] == 0;
      if (!contested) begin
        $display("%s, attempt %0d: %s", name, attempts,
                 scarce_sent.size() == 0 ? "no cell left for destination 0" : "port 1 won the first contest");
        for (int v = 1; v < VCS; v++) begin
          write_east_limit(v, 63);
        end
        hold_returns(0);
        stop_traffic();
        drain(4000);
        scarce_watch = 0;
      end
    end
    if (!contested) begin
      mismatch($sformatf("%s: port 1 never lost the first contest for destination 0's credit in %0d attempts", name, attempts));
      return;
    end

    // other queues opened while the credit is away
    for (int v = 1; v < VCS; v++) begin
      write_east_limit(v, 63);
    end
    wait_cycles(8);
    released = cycle;
    central[0].span_most = 0;
    central[0].span_from = released;
    watch_longest = 0;
    hold_returns(0);

    waiting = 1;
    while (waiting > 0 && cycle < opened + scarce_bound(loop) + 100) begin
      wait_cycles(8);
      waiting = lone.tx_cycle == 0 ? 1 : 0;
      foreach (others[i]) begin
        if (others[i].tx_cycle == 0) begin
          waiting++;
        end
      end
    end
    stopped = cycle;
    stop_traffic();
    drain(4000);
    scarce_watch = 0;
    span = central[0].span_most;
    if (waiting > 0) begin
      mismatch($sformatf("%s: %0d of port 1's cells had not left %0d cycles after VC0 opened", name, waiting, stopped - opened));
    end

    // Idle time of the returned credit against port 0 alone
    // With port 0 alone a return is used loop - leg cycles later, where leg
    // is the shortest time from a departure to its return.
    foreach (scarce_returned[j]) begin
      longint departed = -1;
      foreach (scarce_sent[i]) begin
        if (scarce_sent[i] < scarce_returned[j]) begin
          departed = scarce_sent[i];
        end
      end
      if (departed >= 0 && scarce_returned[j] - departed < leg) begin
        leg = int'(scarce_returned[j] - departed);
      end
    end
    foreach (scarce_returned[j]) begin
      longint next_sent = -1;
      int idle;
      if (scarce_returned[j] < stopped) begin
        foreach (scarce_sent[i]) begin
          if (next_sent < 0 && scarce_sent[i] > scarce_returned[j]) begin
            next_sent = scarce_sent[i];
          end
        end
        idle = next_sent < 0 ? int'(cycle - scarce_returned[j]) : int'(next_sent - scarce_returned[j]) - (loop - leg);
        if (idle > worst_idle) begin
          worst_idle = idle;
          worst_return = scarce_returned[j];
        end
      end
    end

    // A credit reserved for port 1 is idle while port 1 serves other
    // queues, at most for as long as a reservation can stand.
    idle_bound = reservation_bound(span);
    if (worst_idle > idle_bound) begin
      mismatch($sformatf("%s: destination 0's credit, returned in cycle %0d, %0d after the release, stood idle %0d cycles longer than with port 0 alone, bound %0d",
                         name, worst_return, worst_return - core_release_cycle, worst_idle, idle_bound));
    end
    if (watch_bound && watch_longest > reservation_bound(span)) begin
      mismatch($sformatf("%s: a reservation stood %0d cycles, bound %0d", name, watch_longest, reservation_bound(span)));
    end

    // VC0 opened with port 1's cell waiting, so its wait runs from there.
    foreach (others[i]) begin
      if (others[i].tx_cycle > last_other) begin
        last_other = others[i].tx_cycle;
      end
    end
    waited = lone.tx_cycle == 0 ? -1 : int'(lone.tx_cycle - opened);
    alone = lone.tx_cycle == 0 ? -1 : lone.tx_cycle > last_other ? int'(lone.tx_cycle - last_other) : 0;
    if (waited < 0 || waited > scarce_bound(span)) begin
      mismatch($sformatf("%s: port 1's VC0 cell %s, bound %0d", name,
                         waited < 0 ? "never left" : $sformatf("left %0d cycles after VC0 opened", waited), scarce_bound(span)));
    end

    $display("%s: port 1 lost the first contest (attempt %0d) and sent %0d cells of 24 other queues; the credit stood idle at most %0d cycles longer than with port 0 alone (leg %0d cycles), bound %0d",
             name, attempts, others.size(), worst_idle, leg, idle_bound);
    $display("%s: port 1's VC0 cell left %0d cycles after VC0 opened, bound %0d, and %0d after its port's last other cell", name,
             waited, scarce_bound(span), alone);
    $display("FIGURE scarce_idle_D_%0d_cycles %0d", DEST_PORTS / model.group, worst_idle);
    $display("FIGURE scarce_wait_D_%0d_cycles %0d", DEST_PORTS / model.group, waited);
    $display("FIGURE scarce_alone_D_%0d_cycles %0d", DEST_PORTS / model.group, alone);
    if (watch_bound) begin
      $display("FIGURE scarce_reservation_D_%0d_cycles %0d", DEST_PORTS / model.group, watch_longest);
    end
  endtask

  // EAST_LIMIT[0] at 1 and a 32-cycle credit loop, so the single east
  // credit of destination 0 comes back once per window period. In case B
  // ports 2 and 3 add high-class VC1 streams to destinations 2 and 3, and
  // in case C the same streams stay in low class.
  task automatic run_scarce();
    string keys [3] = '{"A", "B", "C"};
    int others [3] = '{0, 2, 2};
    int thresholds [3] = '{'h1FF, 4, 'h1FF};
    power_on();
    foreach (keys[i]) begin
      int longest;
      scarce_sweep(keys[i], others[i], 0, thresholds[i], 32, WINDOW_PERIOD, 0, 1, 0, 1, 0, longest);
    end
    // The 24 queues of case D exist only at DESTS = 64.
    if (model.group == 1) begin
      scarce_held_elsewhere();
    end
    finish_traffic(4000);
  endtask

  // The same cases at credit loops longer than the window period. The
  // phases cover every slot of the loop against the frame, and for the
  // 66-cycle loop every slot of the frame, since that loop drifts through
  // it.
  task automatic run_scarce_loops();
    string keys [3] = '{"A", "B", "C"};
    int targets [3] = '{64, 66, 128};
    int phases [3] = '{32, 128, 64};
    power_on();
    for (int n = 0; n < 9; n++) begin
      int k = n % 3;
      int i = n / 3;
      int longest;
      scarce_sweep(keys[k], k == 0 ? 0 : 2, 0, k == 1 ? 4 : 'h1FF, targets[i], phases[i], 1, 1, 0, 1, 0, longest);
    end
    finish_traffic(4000);
  endtask

  // Case A with more on the lone cell's port, more contenders or other east
  // limits, after the cases of the design review (Last credit, Wishes).
  //
  // * E (R1): port 1 also sends a low-class VC1 cell to destination 1 every
  //   8 cycles, so its select asks for that queue while its destination-0
  //   request is in flight.
  // * F (R2): EAST_LIMIT[0] of 2 to 8, where port 0's credits come back in
  //   successive slots and the partitions see two of them free at once.
  // * G (R4): case B at an EAST_LIMIT[0] of 8, where the reservation of port
  //   1's wish must refuse port 0 and ports 2 and 3 only the last credit. It
  //   needs the 128-cycle loop, because port 0 gets only a third of channel
  //   0 against ports 2 and 3 and must still use all eight credits before
  //   port 1 can find the last one.
  // * own_high (R6): port 1's own traffic on channel 0 is high class, a VC1
  //   cell for destination 1 every 2 cycles at a threshold of 4, so its
  //   select asks for the lone cell only as a window target.
  // * three_ports (F2): ports 1 and 2 each hold a lone cell, so three ports
  //   contend for the last credit.
  // * one_other_dest: ports 2 and 3 stream high-class VC1 cells to
  //   destination 2, whose credit is ample. The reservation pointer must not
  //   move with them, as it once did.
  // * limit_zero: EAST_LIMIT[0] is written to 0 while the wishes stand and
  //   raised again.
  //
  // E runs every slot of the frame at the 32-cycle loop and the phases of
  // scarce_loops at the longer ones, G every slot of the window period, and
  // the others every slot of the frame. Where the allocator watch is bound,
  // G must show requests for a reserved destination let through with two
  // credits free, and the run must meet target requests that follow a
  // granted one and so make no wish (case W-2). The closed_vc case follows.
  task automatic run_scarce_mixed();
    string keys [16] = '{"E", "E", "E", "E", "F_limit2", "F_limit3", "F_limit4", "F_limit5", "F_limit6", "F_limit7",
                         "F_limit8", "G_limit8", "own_high", "three_ports", "one_other_dest", "limit_zero"};
    int targets [16] = '{32, 64, 66, 128, 32, 32, 32, 32, 32, 32, 32, 128, 32, 32, 32, 32};
    int phases [16] = '{128, 32, 128, 64, 128, 128, 128, 128, 128, 128, 128, 16, 128, 128, 128, 128};
    int limits [16] = '{1, 1, 1, 1, 2, 3, 4, 5, 6, 7, 8, 8, 1, 1, 1, 1};
    int others [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0, 0, 2, 0};
    int thresholds [16] = '{'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 'h1FF, 4, 4, 4, 4, 4};
    int owns [16] = '{8, 8, 8, 8, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0, 0, 0};
    longint spared = 0;
    longint refused = 0;
    power_on();
    foreach (keys[i]) begin
      int longest;
      if (i == 11) begin
        spared = watch_spared[0];
        refused = watch_refused[0];
      end
      scarce_sweep(keys[i], others[i], i == 14, thresholds[i], targets[i], phases[i], 1, limits[i], owns[i], i == 13 ? 2 : 1,
                   i == 15, longest);
      if (i == 11) begin
        spared = watch_spared[0] - spared;
        refused = watch_refused[0] - refused;
      end
    end
    finish_traffic(4000);
    closed_vc();
    finish_traffic(4000);
    if (!watch_bound) begin
      mismatch("scarce_mixed: the allocator watch is not bound, so case G cannot count the requests that reservations let through");
    end else begin
      $display("scarce_mixed case G: %0d requests for a reserved destination let through with two credits free, %0d refused the last credit",
               spared, refused);
      $display("scarce_mixed: %0d target requests after a granted one made no wish", watch_left_out[0]);
      $display("FIGURE scarce_mixed_G_spared_requests %0d", spared);
      $display("FIGURE scarce_mixed_G_refused_requests %0d", refused);
      $display("FIGURE scarce_mixed_left_out_requests %0d", watch_left_out[0]);
      if (spared == 0) begin
        mismatch("scarce_mixed case G: no request for a reserved destination came with two credits free");
      end
      // A shared queue has one request in flight, so below DESTS = 64 a
      // target is never asked for twice in a row.
      if (watch_left_out[0] == 0 && model.group == 1) begin
        mismatch("scarce_mixed: no target request followed a granted one without credit, so none showed that it makes no wish");
      end
    end
  endtask

  // Design review case W-1. EAST_LIMIT[2] is 0 and port 1 holds VC2 cells
  // for destination 3, the first queue after its fair pointer, which stands
  // at its reset value after a core reset. Its low-class VC1 cell for
  // destination 4 loses every normal slot to high-class VC0 streams of
  // ports 2 and 3 to destinations 5 and 6, so it leaves only as a window
  // target. The closed VC must delay it no more than a queue without cells
  // would, so it must leave within the select bound, and the VC2 cells
  // within that bound of the limit being raised. Each of 16 phases moves
  // the VC1 cell's arrival one slot against the windows.
  task automatic closed_vc();
    string name = $sformatf("scarce_mixed case closed_vc at DESTS = %0d", DEST_PORTS / model.group);
    int longest [2] = '{0, 0};
    for (int phase = 0; phase < WINDOW_PERIOD; phase++) begin
      voq_cell closed [$];
      voq_cell lone [$];
      int waits [2];
      longint start;
      longint raised;
      core_reset_pulse();
      set_plan(0, 63);
      bring_east_limit[2] = 0;
      bring_threshold[0] = 4;
      for (int p = 2; p < 4; p++) begin
        bring_up_limit[p][0] = 12;
        void'(use_id(p + 3, p + 3));
      end
      bring_up_limit[1][1] = 4;
      bring_up_limit[1][2] = 4;
      void'(use_id(3, 3));
      void'(use_id(4, 0));
      bring_up();
      for (int p = 0; p < PORTS; p++) begin
        upstream[p].frame_pacing = 0;
      end
      set_return_delay(4, 4);
      for (int k = 0; k < 4; k++) begin
        closed.push_back(queue_cell(1, 2, id_of(3, 3), 0));
      end
      for (int p = 2; p < 4; p++) begin
        start_stream(p, 0, id_of(p + 3, p + 3));
      end
      start = core_release_cycle + 256 * ((cycle + 256 - core_release_cycle) / 256) + 2 * phase;
      while (cycle + 1 < start) begin
        wait_cycles(1);
      end
      lone.push_back(queue_cell(1, 1, id_of(4, 0), 0));
      wait_lone_cells(lone, select_bound(), 0, waits[0]);
      if (waits[0] < 0 || waits[0] > select_bound()) begin
        mismatch($sformatf("%s, phase %0d: port 1's VC1 cell behind a closed VC2 queue waited past %0d cycles:%s", name, phase,
                           select_bound(), lone_listing(lone)));
        return;
      end
      foreach (closed[k]) begin
        if (closed[k].tx_cycle != 0) begin
          mismatch($sformatf("%s, phase %0d: a VC2 cell left while EAST_LIMIT[2] was 0", name, phase));
          return;
        end
      end
      raised = cycle;
      write_east_limit(2, 63);
      wait_lone_cells(closed, select_bound(), raised, waits[1]);
      if (waits[1] < 0 || waits[1] > select_bound()) begin
        mismatch($sformatf("%s, phase %0d: port 1's VC2 cells waited past %0d cycles after EAST_LIMIT[2] was raised:%s", name,
                           phase, select_bound(), lone_listing(closed)));
        return;
      end
      for (int i = 0; i < 2; i++) begin
        longest[i] = waits[i] > longest[i] ? waits[i] : longest[i];
      end
      $display("%s, phase %0d: the VC1 cell left after %0d cycles, the VC2 cells within %0d of the raise", name, phase, waits[0],
               waits[1]);
      stop_traffic();
      drain(4000);
    end
    $display("%s: the VC1 cell waited at most %0d cycles and the VC2 cells %0d after the raise, bound %0d", name, longest[0],
             longest[1], select_bound());
    $display("FIGURE scarce_mixed_closed_vc_dests%0d_longest_cycles %0d", DEST_PORTS / model.group, longest[0]);
    $display("FIGURE scarce_mixed_closed_vc_dests%0d_raised_cycles %0d", DEST_PORTS / model.group, longest[1]);
    $display("FIGURE scarce_mixed_closed_vc_dests%0d_bound_cycles %0d", DEST_PORTS / model.group, select_bound());
  endtask

  // ------------------------------------------------------------------
  // window targets on every channel

  // queues in a channel at DESTS = 64, 4 x port in channel + VC
  localparam int LONE_QUEUES [3] = '{0, 13, 24};
  localparam int DEEP_QUEUE = 29;

  function automatic int queue_id(int channel, int queue);
    int dest = 8 * channel + queue / 4;
    return id_of(dest, dest % 4);
  endfunction

  // One port on the channel with a deep high-class queue and one low-class
  // cell in each of three other queues. Normal slots always pick the deep
  // queue, so the lone cells can only leave in windows. A window asks for
  // its turn first, the first queue after the turn pointer with cells and
  // credit, and for its target, the first queue after the fair pointer with
  // cells, when the turn is not eligible (specification, Select), so a lone
  // cell leaves in the first slot of a window as the turn or in a later slot
  // as the target, and within the select bound of its arrival. The turn is
  // recorded from the queue's count, so a turn whose last cell is granted
  // as the target is skipped at the next window, and the order of the first
  // slots is not fixed as the order of the targets was before the turn.
  task automatic check_lone_targets(int channel, voq_cell lone [3], string what);
    string places = "";
    for (int step = 0; step < WINDOW_PERIOD; step++) begin
      int phase = ((window_phase < 0 ? 0 : window_phase) + step) % WINDOW_PERIOD;
      int left = 0;
      bit fits = 1;
      places = "";
      for (int i = 0; i < order_key[channel].size() && left < 3; i++) begin
        int window = window_of(order_cycle[channel][i], phase);
        if (order_key[channel][i] != DEEP_QUEUE) begin
          left++;
          if (window < 0) begin
            fits = 0;
          end else begin
            places = {places, $sformatf(" %0d in slot %0d", order_key[channel][i], period_slot(order_cycle[channel][i], phase) + 1)};
          end
        end
      end
      if (left < 3) begin
        mismatch($sformatf("%s: only %0d of the 3 lone cells left on channel %0d", what, left, channel));
        return;
      end
      if (fits) begin
        if (window_phase_held(phase, channel, what)) begin
          $display("%s: lone cells left in windows, queue and window slot:%s", what, places);
        end
        foreach (lone[i]) begin
          if (lone[i].tx_cycle - lone[i].rx_cycle > select_bound()) begin
            mismatch($sformatf("%s: the lone cell of queue %0d waited %0d cycles, bound %0d", what, LONE_QUEUES[i],
                               lone[i].tx_cycle - lone[i].rx_cycle, select_bound()));
          end
        end
        return;
      end
    end
    mismatch($sformatf("%s: the lone cells did not all leave in windows:%s", what,
                       order_listing(channel, 0, order_key[channel].size())));
  endtask

  // Each round gives every port its own channel, port p channel
  // (p + round) mod 8, so every request is granted and accepted.
  task automatic target_rounds();
    voq_cell lone [PORTS][3];
    rotation_order = '{LONE_QUEUES[0], LONE_QUEUES[1], LONE_QUEUES[2], DEEP_QUEUE};
    for (int round = 0; round < CHANNELS; round++) begin
      hold_returns(1);
      for (int p = 0; p < PORTS; p++) begin
        int channel = (p + round) % CHANNELS;
        for (int k = 0; k < 150; k++) begin
          void'(queue_cell(p, DEEP_QUEUE % 4, queue_id(channel, DEEP_QUEUE), 0));
        end
      end
      wait_upstream_sent(4000);
      for (int c = 0; c < CHANNELS; c++) begin
        order_cycle[c].delete();
        order_key[c].delete();
      end
      order_by_queue = 1;
      watch_order = 1;
      hold_returns(0);

      // The lone cells follow once the deep queues have their credit back,
      // or they would win normal slots while the deep queues wait.
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        int channel = (p + round) % CHANNELS;
        for (int i = 0; i < 3; i++) begin
          lone[p][i] = queue_cell(p, LONE_QUEUES[i] % 4, queue_id(channel, LONE_QUEUES[i]), 0);
        end
      end
      settle(6000);
      watch_order = 0;
      order_by_queue = 0;
      for (int p = 0; p < PORTS; p++) begin
        int channel = (p + round) % CHANNELS;
        check_lone_targets(channel, lone[p], $sformatf("round %0d, port %0d", round, p));
      end
    end
    rotation_order = '{0, 1, 2, 3};
  endtask

  // The wish and reservation rules on every channel, from the pins. Each
  // channel c holds its returns, so that every credit that comes back is
  // one the testbench lets out, and uses destination 8c + 1 on VC0 and
  // 8c + 2 on VC1, both at an east limit of 1. Port s = c mod 4 streams
  // high-class VC0 cells to 8c + 1, and the other three ports follow it in
  // port order as w0, w1 and w2.
  //
  // 1. s's first cell takes the credit, and s's queue, its window target,
  //    is refused in the next window and becomes a wish, which takes the
  //    free reservation. w0 to w2 then each send one low-class VC0 cell,
  //    whose targets are refused and become wishes too.
  // 2. Five returns are let out one at a time. Each must go to the port
  //    that holds the reservation, which passes on when that port's wish
  //    is served: s, w0, w1 and w2 in pointer order, then s again, which
  //    wished once more in the window after its grant. Without the
  //    reservation s would take every credit by class.
  // 3. w0 sends another cell and wishes behind s, and the next return goes
  //    to s, so the reservation passes to w0. EAST_LIMIT[0] then goes to 3
  //    with one credit out, so two are free at once. Only the last is
  //    refused to s, so both s and w0 leave, and when the first of them is
  //    granted in a normal slot it is s, by class.
  // 4. w2 streams high-class VC1 cells to 8c + 2, whose first takes that
  //    credit, and w1 sends one VC1 cell there. Both wish, behind s's
  //    reservation for VC0, with the pointer at w0. EAST_LIMIT[0] is
  //    written to 0, which drops s's wish, and the reservation passes to
  //    w1, the first wish at or after the pointer. The next VC1 return must
  //    then go to w1, where w2 would win by class if s's wish had stood.
  //
  // Returns are let out so that the cells granted with them leave in the
  // middle of the normal slots, once the window phase is known.
  localparam int RESERVE_SETTLE = 96;

  bit east_watch;
  longint east_cycle [CHANNELS][$];
  int east_port [CHANNELS][$];
  int east_vc [CHANNELS][$];
  int east_source [CHANNELS][$];
  int reserve_worst;
  int normal_contests;

  initial begin
    east_watch = 0;
    reserve_worst = 0;
    normal_contests = 0;
  end

  always @(negedge clk_core) begin
    if (east_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_valid[c] && tx_sop[c]) begin
          east_cycle[c].push_back(cycle);
          east_port[c].push_back(int'(tx_port[c]));
          east_vc[c].push_back(int'(tx_vc[c]));
          east_source[c].push_back(tag_source(tx_data[c]));
        end
      end
    end
  end

  // index of the next first beat on the channel for a destination and VC, from index from, or -1
  function automatic int next_departure(int channel, int port_in_channel, int vc, int from);
    for (int i = from; i < east_cycle[channel].size(); i++) begin
      if (east_port[channel][i] == port_in_channel && east_vc[channel][i] == vc) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int departures(int channel, int port_in_channel, int vc, int from);
    int count = 0;
    for (int i = from; i < east_cycle[channel].size(); i++) begin
      if (east_port[channel][i] == port_in_channel && east_vc[channel][i] == vc) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_received(voq_cell record);
    while (record.rx_cycle == 0) begin
      wait_cycles(1);
    end
  endtask

  // Lets out one held return of a destination and VC, then waits for the
  // cell granted with it and checks its source. Nothing else may follow
  // within RESERVE_SETTLE cycles.
  task automatic let_out_to(int channel, int port_in_channel, int vc, int expected, string step);
    int mark = east_cycle[channel].size();
    int found;
    longint released;
    if (window_phase >= 0) begin
      while (period_slot(cycle + 14, window_phase) != 8) begin
        wait_cycles(1);
      end
    end
    central[channel].let_out_port = port_in_channel;
    central[channel].let_out_vc = vc;
    central[channel].let_out = 1;
    released = cycle;
    found = next_departure(channel, port_in_channel, vc, mark);
    while (found < 0 && cycle < released + 400) begin
      wait_cycles(1);
      found = next_departure(channel, port_in_channel, vc, mark);
    end
    if (found < 0) begin
      mismatch($sformatf("reserve_channels, channel %0d, %s: no cell for destination %0d VC %0d left within 400 cycles of a return",
                         channel, step, 8 * channel + port_in_channel, vc));
      return;
    end
    if (east_source[channel][found] != expected) begin
      mismatch($sformatf("reserve_channels, channel %0d, %s: the return of destination %0d VC %0d went to port %0d, the reservation holds it for port %0d",
                         channel, step, 8 * channel + port_in_channel, vc, east_source[channel][found], expected));
      return;
    end
    if (east_cycle[channel][found] - released > reserve_worst) begin
      reserve_worst = int'(east_cycle[channel][found] - released);
    end
    wait_cycles(RESERVE_SETTLE);
    if (departures(channel, port_in_channel, vc, mark) != 1) begin
      mismatch($sformatf("reserve_channels, channel %0d, %s: %0d cells left for destination %0d VC %0d on one returned credit",
                         channel, step, departures(channel, port_in_channel, vc, mark), 8 * channel + port_in_channel, vc));
    end
  endtask

  task automatic reserve_channel(int c);
    int s = c % PORTS;
    int w [3];
    int order [5];
    int ids [2];
    int mark;
    int first;
    voq_cell lone [$];
    voq_cell waiter;
    for (int k = 0; k < 3; k++) begin
      w[k] = (s + 1 + k) % PORTS;
    end
    order = '{s, w[0], w[1], w[2], s};
    ids[0] = id_of(8 * c + 1, 1);
    ids[1] = id_of(8 * c + 2, 2);
    central[c].hold_returns = 1;

    // step 1
    mark = east_cycle[c].size();
    start_stream(s, 0, ids[0]);
    while (departures(c, 1, 0, mark) == 0 && cycle < core_release_cycle + 100000) begin
      wait_cycles(1);
    end
    wait_cycles(RESERVE_SETTLE);
    lone.delete();
    for (int k = 0; k < 3; k++) begin
      lone.push_back(queue_cell(w[k], 0, ids[0], 0));
    end
    foreach (lone[k]) begin
      wait_received(lone[k]);
    end
    wait_cycles(RESERVE_SETTLE);
    if (departures(c, 1, 0, mark) != 1) begin
      mismatch($sformatf("reserve_channels, channel %0d: %0d cells left for destination %0d on one credit", c,
                         departures(c, 1, 0, mark), 8 * c + 1));
      return;
    end

    // step 2
    foreach (order[i]) begin
      let_out_to(c, 1, 0, order[i], $sformatf("return %0d of 5 in pointer order", i + 1));
    end

    // step 3
    waiter = queue_cell(w[0], 0, ids[0], 0);
    wait_received(waiter);
    wait_cycles(RESERVE_SETTLE);
    let_out_to(c, 1, 0, s, "the return before two credits come free");
    mark = east_cycle[c].size();
    if (window_phase >= 0) begin
      while (period_slot(cycle + 50, window_phase) != 6) begin
        wait_cycles(1);
      end
    end
    write_east_limit(0, 3);
    first = next_departure(c, 1, 0, mark);
    for (int waited = 0; waited < 400 && departures(c, 1, 0, mark) < 2; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(RESERVE_SETTLE);
    first = next_departure(c, 1, 0, mark);
    if (departures(c, 1, 0, mark) != 2 || waiter.tx_cycle == 0) begin
      mismatch($sformatf("reserve_channels, channel %0d: with two credits free and one reserved for port %0d, %0d cells left, %s port %0d's",
                         c, w[0], departures(c, 1, 0, mark), waiter.tx_cycle == 0 ? string'("not") : string'("one of them"), w[0]));
      return;
    end
    if (window_phase >= 0 && period_slot(east_cycle[c][first], window_phase) >= WINDOW_SLOTS) begin
      normal_contests++;
      if (east_source[c][first] != s) begin
        mismatch($sformatf("reserve_channels, channel %0d: with two credits free port %0d's low-class cell was granted first in a normal slot, ahead of port %0d's high-class stream, which the reservation must refuse only the last credit",
                           c, w[0], s));
        return;
      end
    end

    // step 4
    mark = east_cycle[c].size();
    start_stream(w[2], 1, ids[1]);
    while (departures(c, 2, 1, mark) == 0 && cycle < core_release_cycle + 100000) begin
      wait_cycles(1);
    end
    waiter = queue_cell(w[1], 1, ids[1], 0);
    wait_received(waiter);
    wait_cycles(RESERVE_SETTLE);
    write_east_limit(0, 0);
    wait_cycles(32);
    let_out_to(c, 2, 1, w[1], "a VC1 return after EAST_LIMIT[0] was written to 0");

    // back to rest
    write_east_limit(0, 1);
    stop_traffic();
    central[c].let_out_port = -1;
    central[c].let_out_vc = -1;
    central[c].let_out = 0;
    central[c].hold_returns = 0;
    drain(4000);
  endtask

  task automatic run_reserve_channels();
    string missing = "";
    longint counts [7];
    string kinds [7] = '{"wishes made", "wishes served", "reservations taken", "passes by the pointer", "last credits refused",
                         "requests let through with two free", "wishes dropped by a zero limit"};
    power_on();
    // The window phase times the returns and tells normal slots from
    // windows. Below DESTS = 64 a port asks for one queue only every fourth
    // slot, so the rotation that finds the phase needs 64.
    if (window_phase < 0 && model.group == 1) begin
      allocator_rotation();
    end
    core_reset_pulse();
    set_plan(0, 63);
    bring_east_limit[0] = 1;
    bring_east_limit[1] = 1;
    bring_threshold[0] = 4;
    bring_threshold[1] = 4;
    for (int p = 0; p < PORTS; p++) begin
      bring_up_limit[p][0] = 12;
      bring_up_limit[p][1] = 12;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      void'(use_id(8 * c + 1, 1));
      void'(use_id(8 * c + 2, 2));
    end
    set_return_delay(4, 4);
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].frame_pacing = 0;
    end
    east_watch = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      reserve_channel(c);
    end
    east_watch = 0;
    finish_traffic(4000);

    $display("reserve_channels: every return went to the holder of its reservation, at most %0d cycles from the return to the first beat; %0d of 8 two-credit contests fell in a normal slot",
             reserve_worst, normal_contests);
    $display("FIGURE reserve_channels_worst_cycles %0d", reserve_worst);
    $display("FIGURE reserve_channels_normal_contests %0d", normal_contests);
    if (window_phase >= 0 && normal_contests == 0) begin
      mismatch("reserve_channels: no two-credit contest fell in a normal slot, so none showed that only the last credit is refused");
    end

    // Where the allocator watch is bound, every channel must have met each rule.
    if (watch_bound) begin
      for (int c = 0; c < CHANNELS; c++) begin
        counts = '{watch_wishes[c], watch_served[c], watch_passes[c], watch_choices[c], watch_refused[c], watch_spared[c],
                   watch_dropped[c]};
        foreach (counts[k]) begin
          if (counts[k] == 0) begin
            missing = {missing, $sformatf(" channel %0d no %s,", c, kinds[k])};
          end
        end
        $display("reserve_channels, channel %0d: %0d wishes made, %0d served, %0d reservations taken, %0d by the pointer, %0d last credits refused, %0d requests let through, %0d wishes dropped",
                 c, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);
      end
      if (missing != "") begin
        mismatch($sformatf("reserve_channels: the allocator watch saw%s", missing.substr(0, missing.len() - 2)));
      end
    end
  endtask

  task automatic run_window_order();
    power_on();
    // The lone cells may leave in any slot of a window, so the window phase
    // comes from the fixed order of the allocator's grants first. Below
    // DESTS = 64 that rotation cannot run (see run_reserve_channels), and
    // the phase is searched as before.
    if (window_phase < 0 && model.group == 1) begin
      allocator_rotation();
      core_reset_pulse();
    end
    set_plan(0, 16);
    for (int v = 0; v < VCS; v++) begin
      bring_threshold[v] = 4;
      for (int p = 0; p < PORTS; p++) begin
        bring_up_limit[p][v] = v == 1 ? 150 : 4;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int queues [4] = '{LONE_QUEUES[0], LONE_QUEUES[1], LONE_QUEUES[2], DEEP_QUEUE};
      foreach (queues[i]) begin
        int dest = 8 * c + queues[i] / 4;
        void'(use_id(dest, dest % 4));
      end
    end
    set_return_delay(4, 8);
    bring_up();
    target_rounds();
    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // shared queues below DESTS = 64, run by the project's own script

  // East credits bind here: a small limit and slow returns make every
  // request of a shared queue depend on its head cell's own destination.
  task automatic run_dests();
    power_on();
    set_plan(24, 2);
    plan_uniform();
    set_return_delay(20, 60);
    wait_status();
    write_routes(1);
    for (int v = 0; v < VCS; v++) begin
      write_east_limit(v, bring_east_limit[v]);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        write_up_limit(p, v, bring_up_limit[p][v]);
      end
    end
    wait_credits_full(400);

    for (int p = 0; p < PORTS; p++) begin
      start_uniform(p);
    end
    wait_cycles(3000);
    stop_traffic();
    settle(4000);

    // the two destinations of a group alternate in one queue
    for (int round = 0; round < 20; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int channel = (2 * p + round) % CHANNELS;
        for (int k = 0; k < 6; k++) begin
          void'(queue_cell(p, round % VCS, id_of(8 * channel + (k % 2), k % 4), 0));
        end
      end
      settle(2000);
    end
    finish_traffic(4000);
  endtask

  // ------------------------------------------------------------------
  // cases from the protocol models

  task automatic run_protocol();
    voq_cell record;
    int pair_ids [PORTS][2];
    int queue_a;
    int queue_b;
    power_on();
    set_plan(8, 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        pair_ids[p][k] = use_id(8 * (2 * p + 1) + k, p);
      end
    end
    queue_a = use_id(2, 0);
    queue_b = use_id(17, 1);
    set_return_delay(4, 4);
    bring_up();

    // Shared-queue release: cells for two destinations of one group follow
    // each other into one queue, the second linked before, in and after the
    // grant cycle of the first. An east limit of 1 makes a request charged
    // to the wrong destination show as a stuck count or an ERR_EAST event.
    // At 1 the first cell's grant also takes its destination's credit
    // before select asks again, which would block a request still naming
    // it, so the pairs run again at 2, where such a request goes out and
    // its cell leaves on the wrong destination.
    for (int limit = 1; limit <= 2; limit++) begin
      if (limit > 1) begin
        set_east_limits(limit);
      end
      for (int order = 0; order < 2; order++) begin
        for (int offset = 2; offset <= 14; offset++) begin
          longint start;
          wait_parity(offset % 2);
          start = cycle + 1;
          for (int p = 0; p < PORTS; p++) begin
            int vc = (offset + p) % VCS;
            void'(queue_cell(p, vc, pair_ids[p][order], start));
            void'(queue_cell(p, vc, pair_ids[p][1 - order], start + offset));
          end
          settle(400);
        end
      end
    end

    // A link into an empty queue must not write the next field of the
    // queue's old tail, which the free list may already have given to a
    // cell of another queue.
    set_east_limits(1);
    for (int round = 0; round < 8; round++) begin
      int vc = round % VCS;
      void'(queue_cell(0, vc, queue_a, 0));
      settle(200);
      central[2].hold_returns = 1;
      void'(queue_cell(0, vc, queue_b, 0));
      settle(200);
      void'(queue_cell(0, vc, queue_b, 0));
      void'(queue_cell(0, vc, queue_b, 0));
      wait_cycles(30);
      void'(queue_cell(0, vc, queue_a, 0));
      wait_cycles(30);
      central[2].hold_returns = 0;
      settle(400);
    end

    // Four VCs passing their own limit test in one cycle: with limits of
    // 128 each and no cell able to leave, every port must stop at exactly
    // 383 cells and credits, never above.
    set_east_limits(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        write_up_limit(p, v, 128);
      end
    end
    wait_cycles(40);
    model.cap_slack = 0;
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].destinations.delete();
      upstream[p].destinations.push_back(pair_ids[p][0]);
      upstream[p].destinations.push_back(pair_ids[p][1]);
      upstream[p].frame_pacing = 0;
      upstream[p].generate_cells = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_full(p, 4000);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (committed(p) != PORT_CAP) begin
        mismatch($sformatf("port %0d committed %0d cells and credits at limits of 4 x 128, expected %0d", p, committed(p), PORT_CAP));
      end
    end
    stop_traffic();
    model.cap_slack = 3;
    set_east_limits(63);
    finish_traffic(6000);
  endtask

  // ------------------------------------------------------------------
  // an east credit that the central stage keeps

  // Port 3's stream of credit_held, at one beat a cycle: VC0 and VC3 cells
  // in turn for destinations 8 and 12, so four queues of channel 1.
  bit held_stream;
  int held_stream_next;
  voq_cell held_stream_cells [$];

  initial begin
    held_stream = 0;
    held_stream_next = 0;
  end

  always @(posedge clk_core) begin
    if (held_stream && upstream[3].queue.size() < 2) begin
      int k;
      int dest;
      k = held_stream_next;
      dest = (k / 2) % 2 == 0 ? 8 : 12;
      held_stream_cells.push_back(queue_cell(3, k % 2 == 0 ? 0 : 3, id_of(dest, dest % 4), 0));
      held_stream_next++;
    end
  end

  // returns of destination 9 on VC1, as the quad samples them
  longint held_returned [$];

  always @(posedge clk_core) begin
    if (tx_credit_valid[1] && tx_credit_port[1] == 1 && tx_credit_vc[1] == 1) begin
      held_returned.push_back(cycle);
    end
  end

  // stream cells of one destination and VC sent before cycle at and still in the quad then
  function automatic int held_backlog(int dest, int vc, longint at);
    int count = 0;
    foreach (held_stream_cells[i]) begin
      voq_cell record = held_stream_cells[i];
      if (record.rx_cycle != 0 && record.rx_cycle < at && record.vc == vc && record.id == id_of(dest, dest % 4)
          && (record.tx_cycle == 0 || record.tx_cycle > at)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The fault that the turn of select repairs. Every destination is routed,
  // UP_LIMIT is 100, 20, 20 and 100 for VC0 to VC3 on every port,
  // EAST_LIMIT[1] is 1 and the others 63, each credit comes back 3 cycles
  // after the cell's last beat, and a VC0 or VC3 queue with a cell is high
  // class.
  //
  // 1. Port 0 sends one VC1 cell to destination 9 (channel 1), which leaves,
  //    and the central stage keeps its credit.
  // 2. Port 3 sends one VC1 cell to destination 9, which waits for it. That
  //    queue is port 3's window target on channel 1 and has no credit.
  // 3. 200 cycles later port 3 streams at one beat a cycle, VC0 and VC3
  //    cells in turn for destinations 8 and 12. The first 40 go while
  //    EAST_LIMIT[0] and EAST_LIMIT[3] are 0, then both are written to 63,
  //    and the four queues keep a backlog in high class.
  // 4. 400 cycles later port 3 sends one VC2 cell to destination 10, whose
  //    credit is free throughout. Normal slots go to the high class, so it
  //    can only leave in a window, as port 3's turn on channel 1, and must
  //    leave within (DESTS/2 + 1) x 256 cycles of its first beat while
  //    destination 9's credit is still out. Before the turn the target took
  //    every window slot of the channel and the cell waited without bound.
  //    More VC2 cells follow, one at a time, each sent at another phase of
  //    the 256-cycle frame of eight windows.
  // 5. Destination 9's credit goes back, and port 3's VC1 cell must leave
  //    within the same bound of it.
  localparam int HELD_PHASES = 6;

  task automatic run_credit_held();
    string name = $sformatf("credit_held at DESTS = %0d", DEST_PORTS / model.group);
    int sizes = DEST_PORTS / model.group;
    int bound = select_bound();
    int longest = 0;
    int late = 0;
    int sent = 0;
    int frame_at [HELD_PHASES];
    int waits [HELD_PHASES];
    voq_cell first_cell;
    voq_cell waiting;
    voq_cell lone;
    longint stream_start;
    longint released;
    int dests [4] = '{8, 8, 12, 12};
    int vcs [4] = '{0, 3, 0, 3};
    int after;
    string failures [$];   // reported after the figures, since the first failure ends the simulation

    power_on();
    set_plan(0, 63);
    bring_east_limit[0] = 0;
    bring_east_limit[1] = 1;
    bring_east_limit[3] = 0;
    bring_threshold[0] = 0;
    bring_threshold[3] = 0;
    for (int p = 0; p < PORTS; p++) begin
      bring_up_limit[p][0] = 100;
      bring_up_limit[p][1] = 20;
      bring_up_limit[p][2] = 20;
      bring_up_limit[p][3] = 100;
    end
    plan_uniform();
    set_return_delay(3, 3);
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].frame_pacing = 0;
    end
    held_stream_cells.delete();
    held_stream_next = 0;
    held_returned.delete();

    // 1
    central[1].keep_port = 1;
    central[1].keep_vc = 1;
    first_cell = queue_cell(0, 1, id_of(9, 1), 0);
    while (first_cell.tx_cycle == 0 && cycle < core_release_cycle + 20000) begin
      wait_cycles(1);
    end
    if (first_cell.tx_cycle == 0) begin
      mismatch($sformatf("%s: port 0's VC1 cell for destination 9 did not leave with the credit free", name));
      return;
    end
    wait_cycles(8);
    if (central[1].kept_returns() != 1) begin
      mismatch($sformatf("%s: the central stage keeps %0d returns of destination 9, expected 1", name, central[1].kept_returns()));
    end

    // 2
    waiting = queue_cell(3, 1, id_of(9, 1), 0);
    wait_received(waiting);

    // 3
    while (cycle < waiting.rx_cycle + 200) begin
      wait_cycles(1);
    end
    stream_start = cycle;
    held_stream = 1;
    while (held_stream_cells.size() < 40 || held_stream_cells[39].rx_cycle == 0) begin
      wait_cycles(1);
    end
    write_east_limit(0, 63);
    write_east_limit(3, 63);

    // 4
    while (cycle < stream_start + 400) begin
      wait_cycles(1);
    end
    for (int k = 0; k < HELD_PHASES; k++) begin
      if (k > 0) begin
        // the next phase, 83 cycles on in the frame from the last cell's arrival
        int target = int'((frame_at[k - 1] + 83) % 256);
        wait_cycles(16);
        while ((cycle + 1 - core_release_cycle) % 256 != target) begin
          wait_cycles(1);
        end
      end
      // ahead of the stream's cells, which may be waiting for upstream credit
      @(posedge clk_core);
      lone = model.new_cell(3, 2, id_of(10, 2));
      upstream[3].queue.push_front(lone);
      while (lone.tx_cycle == 0 && (lone.rx_cycle == 0 || cycle - lone.rx_cycle <= bound + 2)) begin
        wait_cycles(1);
      end
      waits[k] = lone.tx_cycle == 0 ? -1 : int'(lone.tx_cycle - lone.rx_cycle);
      sent++;
      frame_at[k] = int'((lone.rx_cycle - core_release_cycle) % 256);
      if (waits[k] < 0 || waits[k] > bound) begin
        late++;
        failures.push_back($sformatf("%s, phase %0d: port 3's VC2 cell for destination 10, which arrived in cycle %0d (%0d in the frame of eight windows), %s, bound %0d, while destination 9's credit was out",
                                     name, k, lone.rx_cycle, frame_at[k], waits[k] < 0 ? $sformatf("was still waiting after %0d cycles", cycle - lone.rx_cycle)
                                     : $sformatf("left after %0d cycles", waits[k]), bound));
        $display("%s", failures[$]);
        break;
      end
      $display("%s, phase %0d: port 3's VC2 cell for destination 10, which arrived at %0d in the frame of eight windows, left after %0d cycles",
               name, k, frame_at[k], waits[k]);
      longest = waits[k] > longest ? waits[k] : longest;
      // the case must still stand when the cell leaves
      if (waiting.tx_cycle != 0 || central[1].kept_returns() != 1) begin
        failures.push_back($sformatf("%s, phase %0d: destination 9's credit was not out while the VC2 cell waited", name, k));
      end
      foreach (dests[i]) begin
        if (held_backlog(dests[i], vcs[i], lone.tx_cycle) == 0) begin
          failures.push_back($sformatf("%s, phase %0d: port 3's queue of destination %0d VC%0d had no cells when the VC2 cell left, so it was not held back by high class",
                                       name, k, dests[i], vcs[i]));
        end
      end
    end

    // 5
    released = cycle;
    central[1].release_kept(cycle);
    while (waiting.tx_cycle == 0 && cycle < released + bound + 2) begin
      wait_cycles(1);
    end
    after = waiting.tx_cycle == 0 ? -1 : int'(waiting.tx_cycle - released);
    if (after < 0) begin
      failures.push_back($sformatf("%s: port 3's VC1 cell for destination 9 had not left %0d cycles after its credit went back", name, bound + 2));
    end
    // A cell still waiting at the bound leaves now, once the target has
    // its credit, and its wait is measured to there.
    while (lone.tx_cycle == 0 && cycle < released + 20000) begin
      wait_cycles(1);
    end
    if (late > 0) begin
      longest = lone.tx_cycle == 0 ? -1 : int'(lone.tx_cycle - lone.rx_cycle);
    end
    held_stream = 0;
    stop_traffic();
    finish_traffic(6000);

    $display("%s: %0d VC2 cells, %0d late; the longest wait %0d cycles, bound %0d; port 3's VC1 cell left %0d cycles after destination 9's credit went back",
             name, sent, late, longest, bound, after);
    $display("FIGURE credit_held_wait_%0d_cycles %0d", sizes, longest);
    $display("FIGURE credit_held_bound_%0d_cycles %0d", sizes, bound);
    $display("FIGURE credit_held_after_return_%0d_cycles %0d", sizes, after);
    foreach (failures[i]) begin
      mismatch(failures[i]);
    end
  endtask

  // A lone cell held back at an east limit of 1 by its destination's
  // credit, which the central stage keeps and then drives back in a cycle
  // t that the run chooses. The cell's beat 0 leaves the east edge in
  // cycle t + d, and the run counts d. The channel and the port are
  // otherwise idle. Return k falls at 161k cycles from a start in the
  // 256-cycle frame of eight windows, so that the returns step through
  // every cycle of the 32-cycle window period, six times each at the
  // default of 192 returns, each time in another window number. The cells
  // come from ports 0 to 3 in turn, one VC1 cell for destination 9 each,
  // 80 cycles or more before their return. +returns=N changes the count.
  localparam int HELD_STEP = 161;

  task automatic run_held_return();
    string name = $sformatf("held_return at DESTS = %0d", DEST_PORTS / model.group);
    int sizes = DEST_PORTS / model.group;
    int returns = 192;
    int counts [int];
    int lowest = 1000;
    int highest = -1;
    voq_cell waiter;
    longint base;
    string listing = "";
    void'($value$plusargs("returns=%d", returns));

    power_on();
    set_plan(0, 63);
    bring_east_limit[1] = 1;
    for (int p = 0; p < PORTS; p++) begin
      bring_up_limit[p][1] = 4;
    end
    void'(use_id(9, 1));
    set_return_delay(3, 3);
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      upstream[p].frame_pacing = 0;
    end
    if (watchdog_cycles < cycle + returns * HELD_STEP + 20000) begin
      watchdog_cycles = cycle + returns * HELD_STEP + 20000;
    end

    // the first cell takes the credit, whose return is kept
    central[1].keep_port = 1;
    central[1].keep_vc = 1;
    waiter = queue_cell(0, 1, id_of(9, 1), 0);
    while (waiter.tx_cycle == 0 && cycle < core_release_cycle + 20000) begin
      wait_cycles(1);
    end
    base = core_release_cycle + 256 * ((cycle + 512 - core_release_cycle) / 256);

    for (int k = 0; k < returns; k++) begin
      longint t = base + longint'(k) * HELD_STEP;
      int d;
      waiter = queue_cell(k % PORTS, 1, id_of(9, 1), 0);
      wait_received(waiter);
      if (waiter.rx_cycle + 80 > t) begin
        mismatch($sformatf("%s, return %0d: the cell arrived in cycle %0d, too late for a return in cycle %0d", name, k, waiter.rx_cycle, t));
        return;
      end
      while (cycle + 2 < t) begin
        wait_cycles(1);
      end
      if (central[1].kept_returns() != 1 || waiter.tx_cycle != 0) begin
        mismatch($sformatf("%s, return %0d: %0d returns kept and the cell %s before the return", name, k, central[1].kept_returns(),
                           waiter.tx_cycle != 0 ? string'("left") : string'("waiting")));
        return;
      end
      held_returned.delete();
      central[1].release_kept(t, 1);
      while (waiter.tx_cycle == 0 && cycle < t + 400) begin
        wait_cycles(1);
      end
      if (held_returned.size() != 1 || held_returned[0] != t) begin
        mismatch($sformatf("%s, return %0d: the return was to be driven in cycle %0d, the quad took %0d returns, the first in cycle %0d",
                           name, k, t, held_returned.size(), held_returned.size() > 0 ? held_returned[0] : -1));
        return;
      end
      if (waiter.tx_cycle == 0) begin
        mismatch($sformatf("%s, return %0d: port %0d's cell had not left 400 cycles after its credit came back in cycle %0d", name, k,
                           waiter.source, t));
        return;
      end
      d = int'(waiter.tx_cycle - t);
      // The grant register is at least three cycles after the return and
      // beat 0 six after that, and with the port and the channel idle the
      // cell is the only one that asks, so it goes within a window period.
      if (d < 9 || d > 48) begin
        mismatch($sformatf("%s, return %0d: port %0d's cell left %0d cycles after its credit came back in cycle %0d (%0d in the frame of eight windows)",
                           name, k, waiter.source, d, t, (t - core_release_cycle) % 256));
      end
      counts[d] = counts.exists(d) ? counts[d] + 1 : 1;
      lowest = d < lowest ? d : lowest;
      highest = d > highest ? d : highest;
      if (model.trace) begin
        $display("%s, return %0d in cycle %0d (%0d in the frame): port %0d's beat 0 at t + %0d", name, k, t, (t - core_release_cycle) % 256,
                 waiter.source, d);
      end
    end
    central[1].release_kept(cycle);
    finish_traffic(4000);

    foreach (counts[d]) begin
      listing = {listing, $sformatf(" t+%0d: %0d,", d, counts[d])};
    end
    $display("%s: beat 0 of the held cell left the east edge, over %0d returns:%s", name, returns,
             listing.substr(0, listing.len() - 2));
    foreach (counts[d]) begin
      $display("FIGURE held_return_%0d_t_plus_%0d %0d", sizes, d, counts[d]);
    end
    $display("FIGURE held_return_%0d_earliest_cycles %0d", sizes, lowest);
    $display("FIGURE held_return_%0d_latest_cycles %0d", sizes, highest);
  endtask

  // ------------------------------------------------------------------
  // run selection

  // +test takes one run or several joined by commas, which then run one
  // after another in one simulation, so that the sign-off bench, which
  // allows twelve runs, can hold more. run_name is the run under way.
  string run_names [$];
  string run_name;
  int run_index;

  // about three times what each run takes on a working design, or 0 for an unknown run
  function automatic longint run_watchdog(string name);
    case (name)
      "workload": return 40000;
      "latency": return 30000;
      "errors": return 55000;
      "registers": return 70000;
      "resets": return 100000;
      "reset_transfer": return 65000;
      "link_dequeue", "line_rate", "protocol", "starvation": return 25000;
      "fairness": return 60000;
      "fill": return 70000;
      "dests": return 200000;
      "scarce": return 300000;
      "window_order": return 60000;
      "reserve_channels": return 200000;
      "scarce_loops": return 6000000;
      "scarce_mixed": return 6000000;
      "credit_held": return 60000;
      "held_return": return 150000;
      default: return 0;
    endcase
  endfunction

  initial begin
    int unsigned seed;
    string rest;
    bit known;
    known = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rest = test_name;
    while (1) begin
      int comma;
      comma = -1;
      for (int i = 0; i < rest.len() && comma < 0; i++) begin
        if (rest[i] == ",") begin
          comma = i;
        end
      end
      if (comma < 0) begin
        run_names.push_back(rest);
        break;
      end
      run_names.push_back(rest.substr(0, comma - 1));
      rest = rest.substr(comma + 1, rest.len() - 1);
    end
    watchdog_cycles = 0;
    foreach (run_names[i]) begin
      watchdog_cycles += run_watchdog(run_names[i]);
      for (int j = 0; j < i; j++) begin
        if (run_names[j] == run_names[i]) begin
          known = 0;
        end
      end
      if (run_watchdog(run_names[i]) == 0) begin
        known = 0;
      end
    end
    run_index = 0;
    run_name = run_names[0];
    wait (agents_on);
    fork
      watchdog();
    join_none
    if (known) begin
      run_go = 1;
    end else begin
      mismatch($sformatf("unknown run %s", test_name));
      end_run();
    end
  end

  function automatic bit run_chosen(string name);
    foreach (run_names[i]) begin
      if (run_names[i] == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic run_starts(string name);
    wait (run_go && run_name == name);
  endtask

  task automatic run_ends();
    run_index++;
    if (run_index == run_names.size()) begin
      end_run();
    end else begin
      run_name = run_names[run_index];
    end
  endtask

  // Each run is a process of its own and each run task has one call, since
  // the simulator compiles every call in full and one process holding every
  // run compiles as one function far slower than several small ones.
  initial begin wait (run_go); if (run_chosen("workload")) begin run_starts("workload"); run_workload(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("latency")) begin run_starts("latency"); run_latency(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("errors")) begin run_starts("errors"); run_errors(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("registers")) begin run_starts("registers"); run_registers(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("resets")) begin run_starts("resets"); run_resets(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("reset_transfer")) begin run_starts("reset_transfer"); run_reset_transfer(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("link_dequeue")) begin run_starts("link_dequeue"); run_link_dequeue(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("line_rate")) begin run_starts("line_rate"); run_line_rate(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("fill")) begin run_starts("fill"); run_fill(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("fairness")) begin run_starts("fairness"); run_fairness(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("protocol")) begin run_starts("protocol"); run_protocol(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("dests")) begin run_starts("dests"); run_dests(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("starvation")) begin run_starts("starvation"); run_starvation(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("scarce")) begin run_starts("scarce"); run_scarce(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("window_order")) begin run_starts("window_order"); run_window_order(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("reserve_channels")) begin run_starts("reserve_channels"); run_reserve_channels(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("scarce_loops")) begin run_starts("scarce_loops"); run_scarce_loops(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("scarce_mixed")) begin run_starts("scarce_mixed"); run_scarce_mixed(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("credit_held")) begin run_starts("credit_held"); run_credit_held(); run_ends(); end end
  initial begin wait (run_go); if (run_chosen("held_return")) begin run_starts("held_return"); run_held_return(); run_ends(); end end

  task automatic end_run();
    test_done = 1;
    if (watch_bound) begin
      if (watch_first_live) begin
        $display("allocator watch: every partition's registered al_first named the channel the allocator ranks first, in %0d fair slots",
                 watch_first_checks);
      end else begin
        $display("allocator watch: the partitions take no al_first, so it was not checked");
      end
    end
    if (mismatches == 0 && model.checked > 0) begin
      $display("%0d cells checked, %0d core cycles", model.checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, %0d cells checked", mismatches, model.checked);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  task automatic watchdog();
    while (cycle < watchdog_cycles && !test_done) begin
      wait_cycles(1000);
    end
    if (!test_done) begin
      $display("watchdog: run %s still going after %0d core cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

endmodule
