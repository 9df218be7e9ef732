// Reference model of the quad as seen at its pins
`timescale 1ns/1ps

package voq_model_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int CHANNELS = 8;
  localparam int VCS = 4;
  localparam int DEST_PORTS = 64;
  localparam int ROUTE_IDS = 1024;
  localparam int PORT_CAP = 383;
  localparam int ERR_KINDS = 7;

  // register map
  localparam int ROUTE_BASE = 'h0000;
  localparam int UP_LIMIT_BASE = 'h0400;
  localparam int EAST_LIMIT_BASE = 'h0410;
  localparam int THRESHOLD_BASE = 'h0414;
  localparam int ECC_INJECT_ADDR = 'h0418;
  localparam int STATUS_ADDR = 'h0419;
  localparam int ERR_BASE = 'h0420;
  localparam int ERR_EAST_ADDR = 'h0440;

  // error counter index k of ERR[p][k]
  localparam int ERR_CRC = 0;
  localparam int ERR_ROUTE = 1;
  localparam int ERR_CREDIT = 2;
  localparam int ERR_NOFREE = 3;
  localparam int ERR_ECC_CORR = 4;
  localparam int ERR_ECC_UNCORR = 5;
  localparam int ERR_FRAME = 6;

  // cycles from a cell's row-1 read to its beat 1 on tx
  localparam int READ_TO_TX = 4;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // beats of one cell as the upstream puts them on the wire
  typedef enum int {
    SHAPE_CELL,        // two beats, the normal case
    SHAPE_HEAD_ONLY,   // first beat, then no second beat
    SHAPE_TAIL_ONLY,   // a second beat with no first beat
    SHAPE_VC_SPLIT     // second beat on another VC
  } shape_e;

  int unsigned mismatches;

  function automatic void mismatch(string text);
    mismatches++;
    $error("%s", text);
  endfunction

  // CRC-32 over the 608 bits outside the CRC field, most significant bit first
  function automatic logic [31:0] cell_crc(logic [319:0] beat0, logic [319:0] beat1);
    logic [31:0] state;
    logic feedback;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 96; i++) begin
      feedback = state[31] ^ beat0[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    for (int i = 128; i < 320; i++) begin
      feedback = state[31] ^ beat0[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    for (int i = 0; i < 320; i++) begin
      feedback = state[31] ^ beat1[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return ~state;
  endfunction

  function automatic logic [319:0] random_beat();
    logic [319:0] beat;
    for (int i = 0; i < 10; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Cells carry their source port and serial number in the opaque header
  // bits, so a cell on the east edge names its own record.
  function automatic int tag_source(logic [319:0] beat0);
    return int'(beat0[18:17]);
  endfunction

  function automatic int unsigned tag_serial(logic [319:0] beat0);
    return beat0[50:19];
  endfunction

  function automatic longint cell_key(int source, int unsigned serial);
    return (longint'(source) << 32) | longint'(serial);
  endfunction

  class voq_cell;
    int source;
    int unsigned serial;
    int vc;
    int id;
    logic [319:0] beat0;
    logic [319:0] beat1;
    shape_e shape = SHAPE_CELL;
    int tail_vc;
    bit bad_crc;
    bit force_send;          // sent even without a credit
    longint not_before;      // earliest cycle for the first beat
    int counted_as = -2;     // an error counter set by the run (-1 none), else from the shape

    // outcome, set when the cell is sent
    logic [63:0] allowed;    // destination ports it may leave on
    bit must_drop;
    bit may_drop;
    bit had_credit;
    bit void_cell;           // sent before a core reset
    logic [1:0] poison;      // expected poison of beat 0 and beat 1
    logic [319:0] unchecked [2];  // data bits of beat 0 and beat 1 that a double error may leave wrong
    longint rx_cycle;
    longint tx_cycle;
    int tx_dest;
  endclass

  class voq_model;
    int group = 1;           // destination ports per queue, for the order check
    bit trace;

    // Held cells count until they leave the east edge, up to four cycles
    // after their credit may already be back, so the cap check allows a
    // few cells unless no cell can leave.
    int cap_slack = 3;

    // route table as software wrote it
    logic [6:0] route [ROUTE_IDS];
    bit route_known [ROUTE_IDS];
    logic [6:0] route_before [ROUTE_IDS];
    bit route_moving [ROUTE_IDS];

    // configuration
    int up_limit [PORTS][VCS];
    int east_limit [VCS];
    int east_limit_next [VCS];
    int threshold [VCS];
    bit limits_moved [PORTS];

    // scoreboard
    voq_cell cells [longint];
    int unsigned next_serial [PORTS];
    longint last_serial [PORTS][DEST_PORTS][VCS];
    int unsigned checked;
    int unsigned dropped_seen;

    // error counters expected in ERR[p][k] and ERR_EAST, and beats that
    // add one to either ECC counter
    int err_count [PORTS][ERR_KINDS];
    int err_east;
    int ecc_either [PORTS];

    // upstream credit state per port and VC, from the pins
    int outstanding [PORTS][VCS];
    int held [PORTS][VCS];

    // east credit state per destination port and VC
    int east_open [DEST_PORTS][VCS];

    // figures
    bit measure_latency;
    int cell_latency_max;
    int cell_latency_min;
    int credit_latency_max;
    longint pulse_cycles [PORTS][VCS][$];
    longint read_cycles [PORTS][VCS][$];
    int latency_cells;

    function new();
      for (int e = 0; e < ROUTE_IDS; e++) begin
        route_known[e] = 0;
        route_moving[e] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        next_serial[p] = 0;
      end
      core_reset();
      group = 1;
      trace = 0;
      cap_slack = 3;
      checked = 0;
      dropped_seen = 0;
      measure_latency = 0;
      cell_latency_max = 0;
      cell_latency_min = 1000;
      credit_latency_max = 0;
      latency_cells = 0;
    endfunction

    // A core reset clears everything but the route table. Cells still in
    // the quad are lost and may no longer appear once the reset has acted.
    function void core_reset();
      foreach (cells[key]) begin
        cells[key].void_cell = 1;
      end
      for (int p = 0; p < PORTS; p++) begin
        limits_moved[p] = 0;
        for (int v = 0; v < VCS; v++) begin
          up_limit[p][v] = 0;
          outstanding[p][v] = 0;
          held[p][v] = 0;
          pulse_cycles[p][v].delete();
          read_cycles[p][v].delete();
        end
        for (int k = 0; k < ERR_KINDS; k++) begin
          err_count[p][k] = 0;
        end
        ecc_either[p] = 0;
        for (int d = 0; d < DEST_PORTS; d++) begin
          for (int v = 0; v < VCS; v++) begin
            last_serial[p][d][v] = -1;
          end
        end
      end
      for (int v = 0; v < VCS; v++) begin
        east_limit[v] = 0;
        east_limit_next[v] = 0;
        threshold[v] = 'h1FF;
      end
      for (int d = 0; d < DEST_PORTS; d++) begin
        for (int v = 0; v < VCS; v++) begin
          east_open[d][v] = 0;
        end
      end
      err_east = 0;
    endfunction

    // Void cells may still leave while the reset takes hold, never after.
    function void forget_void_cells();
      longint keys [$];
      foreach (cells[key]) begin
        if (cells[key].void_cell) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        cells.delete(keys[i]);
      end
    endfunction

    // cell construction
    function voq_cell new_cell(int source, int vc, int id);
      voq_cell record = new();
      int length;
      record.source = source;
      record.serial = next_serial[source];
      next_serial[source]++;
      record.vc = vc;
      record.id = id;
      record.tail_vc = vc;
      record.beat0 = random_beat();
      record.beat1 = random_beat();
      length = 1 + ($urandom % 64);
      record.beat0[9:0] = id[9:0];
      record.beat0[16:10] = length[6:0];
      record.beat0[18:17] = source[1:0];
      record.beat0[50:19] = record.serial;
      record.beat0[127:96] = cell_crc(record.beat0, record.beat1);
      record.poison = 2'b00;
      record.unchecked = '{default: '0};
      return record;
    endfunction

    // Flips one covered bit after the CRC is sealed. Bits 17 to 50 carry the tag.
    function void corrupt(voq_cell record, int bit_index);
      record.bad_crc = 1;
      if (bit_index < 320) begin
        record.beat0[bit_index] = ~record.beat0[bit_index];
      end else begin
        record.beat1[bit_index - 320] = ~record.beat1[bit_index - 320];
      end
    endfunction

    // route table updates
    function void route_write_started(int entry, logic [6:0] value);
      route_before[entry] = route[entry];
      if (!route_known[entry]) begin
        route_before[entry] = 7'h00;
      end
      route[entry] = value;
      route_moving[entry] = route_known[entry] && (route_before[entry] != value);
      route_known[entry] = 1;
    endfunction

    // Cells whose lookup may come after the write started see either entry.
    function void route_write_widen(int entry, longint start_cycle);
      if (!route_moving[entry]) begin
        return;
      end
      foreach (cells[key]) begin
        voq_cell record = cells[key];
        if (record.id == entry && !record.void_cell && record.rx_cycle + 4 >= start_cycle) begin
          apply_route(record, route_before[entry]);
          apply_route(record, route[entry]);
        end
      end
    endfunction

    function void route_write_done(int entry);
      route_moving[entry] = 0;
    endfunction

    function void apply_route(voq_cell record, logic [6:0] entry);
      if (entry[6]) begin
        record.allowed[entry[5:0]] = 1'b1;
      end else begin
        record.may_drop = 1;
      end
    endfunction

    // The upstream put the first beat of a cell on the wire. The fate of
    // every cell is fixed here, except a route that is being rewritten.
    function void cell_sent(voq_cell record, longint cycle, bit with_credit);
      record.rx_cycle = cycle;
      record.had_credit = with_credit;
      record.allowed = '0;
      record.must_drop = 0;
      record.may_drop = 0;
      if (record.counted_as != -2) begin
        // beats cut by a reset boundary, counted as the run says
        record.must_drop = 1;
        if (record.counted_as >= 0) begin
          err_count[record.source][record.counted_as]++;
        end
      end else if (record.shape == SHAPE_TAIL_ONLY) begin
        record.must_drop = 1;
        err_count[record.source][ERR_FRAME]++;
      end else if (!with_credit) begin
        record.must_drop = 1;
        err_count[record.source][ERR_CREDIT]++;
      end else begin
        outstanding[record.source][record.vc]--;
        if (record.shape != SHAPE_CELL) begin
          record.must_drop = 1;
          err_count[record.source][ERR_FRAME]++;
        end else if (record.bad_crc) begin
          record.must_drop = 1;
          err_count[record.source][ERR_CRC]++;
        end else if (!route_known[record.id]) begin
          mismatch($sformatf("testbench sent cell %0d.%0d to unwritten route %0d", record.source, record.serial, record.id));
        end else if (route_moving[record.id]) begin
          apply_route(record, route_before[record.id]);
          apply_route(record, route[record.id]);
        end else if (route[record.id][6]) begin
          record.allowed[route[record.id][5:0]] = 1'b1;
        end else begin
          record.must_drop = 1;
          err_count[record.source][ERR_ROUTE]++;
        end
        if (!record.must_drop) begin
          held[record.source][record.vc]++;
        end
      end
      cells[cell_key(record.source, record.serial)] = record;
      if (trace) begin
        $display("cycle %0d: port %0d sends cell %0d.%0d, id %0d, VC %0d, allowed %h, drop %0d/%0d",
                 cycle, record.source, record.source, record.serial, record.id, record.vc, record.allowed,
                 record.must_drop, record.may_drop);
      end
    endfunction

    // A pulse on rx_credit of one port and VC
    function void credit_pulse(int port, int vc, longint cycle);
      outstanding[port][vc]++;
      if (measure_latency) begin
        pulse_cycles[port][vc].push_back(cycle);
        pair_credit(port, vc);
      end
      if (outstanding[port][vc] > up_limit[port][vc] && !limits_moved[port]) begin
        mismatch($sformatf("port %0d VC %0d holds %0d credits against a limit of %0d", port, vc, outstanding[port][vc], up_limit[port][vc]));
      end
    endfunction

    function void check_cap(int port);
      int total = 0;
      for (int v = 0; v < VCS; v++) begin
        total += outstanding[port][v] + held[port][v];
      end
      if (total > PORT_CAP + cap_slack) begin
        mismatch($sformatf("port %0d commits %0d cells and credits, above the cap of %0d", port, total, PORT_CAP));
      end
    endfunction

    function void pair_credit(int port, int vc);
      while (pulse_cycles[port][vc].size() > 0 && read_cycles[port][vc].size() > 0) begin
        longint pulse = pulse_cycles[port][vc].pop_front();
        longint read = read_cycles[port][vc].pop_front();
        int latency = int'(pulse - read);
        if (latency > credit_latency_max) begin
          credit_latency_max = latency;
        end
        // every free of the latency run is alone on its VC, which allows 2 of the bound's 4
        if (latency > 2) begin
          mismatch($sformatf("credit of port %0d VC %0d came %0d cycles after its read, 2 for a lone free, bound 4",
                             port, vc, latency));
        end
        if (latency < 0) begin
          mismatch($sformatf("credit of port %0d VC %0d came %0d cycles before its read", port, vc, -latency));
        end
      end
    endfunction

    // A whole cell on channel c. Returns the cell's record, or null.
    function voq_cell cell_received(int channel, int port_in_channel, int vc, logic [319:0] beat0,
                                    logic [319:0] beat1, logic [1:0] poison, longint cycle0, bit in_reset_window);
      int dest = channel * 8 + port_in_channel;
      int source = tag_source(beat0);
      int unsigned serial = tag_serial(beat0);
      longint key = cell_key(source, serial);
      voq_cell record;
      logic [319:0] mask0;
      logic [319:0] mask1;
      int group_base;

      if (trace) begin
        $display("cycle %0d: channel %0d delivers cell %0d.%0d to destination %0d, VC %0d, poison %b",
                 cycle0, channel, source, serial, dest, vc, poison);
      end
      if (!cells.exists(key)) begin
        mismatch($sformatf("channel %0d: unknown or repeated cell (source %0d, serial %0d, destination %0d, VC %0d, id %0d)",
                           channel, source, serial, dest, vc, beat0[9:0]));
        return null;
      end
      record = cells[key];
      cells.delete(key);

      mask0 = ~record.unchecked[0];
      mask1 = ~record.unchecked[1];

      if (record.void_cell && !in_reset_window) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d from before the core reset left after it", channel, source, serial));
        return null;
      end
      if (record.must_drop) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d should have been dropped (shape %0d, bad CRC %0d, credit %0d)",
                           channel, source, serial, record.shape, record.bad_crc, record.had_credit));
        return null;
      end
      if (!record.allowed[dest]) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d for id %0d left on destination %0d, allowed %h",
                           channel, source, serial, record.id, dest, record.allowed));
      end
      if (vc != record.vc) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d left on VC %0d, sent on %0d", channel, source, serial, vc, record.vc));
      end
      if (((beat0 ^ record.beat0) & mask0) != '0 || ((beat1 ^ record.beat1) & mask1) != '0) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d data differs: beat 0 xor %h, beat 1 xor %h",
                           channel, source, serial, beat0 ^ record.beat0, beat1 ^ record.beat1));
      end
      if (poison != record.poison) begin
        mismatch($sformatf("channel %0d: cell %0d.%0d poison %b, expected %b", channel, source, serial, poison, record.poison));
      end

      // order within the queue
      group_base = (dest / group) * group;
      if (!record.void_cell) begin
        if (longint'(serial) <= last_serial[source][group_base][vc]) begin
          mismatch($sformatf("channel %0d: cell %0d.%0d left after cell %0d of the same queue (destination %0d, VC %0d)",
                             channel, source, serial, last_serial[source][group_base][vc], dest, vc));
        end
        last_serial[source][group_base][vc] = serial;
        held[source][record.vc]--;
      end

      record.tx_cycle = cycle0;
      record.tx_dest = dest;
      checked++;

      // figures
      if (measure_latency && !record.void_cell) begin
        int latency = int'(cycle0 - record.rx_cycle);
        latency_cells++;
        if (latency > cell_latency_max) cell_latency_max = latency;
        if (latency < cell_latency_min) cell_latency_min = latency;
        if (latency > 19) begin
          mismatch($sformatf("cell %0d.%0d took %0d cycles from rx to tx, bound 19", source, serial, latency));
        end
        // odd ports take 15 or 16 cycles, even ports 16 or 17
        if (latency < 16 - source % 2 || latency > 17 - source % 2) begin
          mismatch($sformatf("cell %0d.%0d took %0d cycles from rx to tx, port %0d takes %0d or %0d",
                             source, serial, latency, source, 16 - source % 2, 17 - source % 2));
        end
        read_cycles[source][record.vc].push_back(cycle0 + 1 - READ_TO_TX);
        pair_credit(source, record.vc);
      end
      return record;
    endfunction

    // east credits
    function void east_sent(int dest, int vc);
      east_open[dest][vc]++;
      if (east_open[dest][vc] > east_limit[vc]) begin
        mismatch($sformatf("destination %0d VC %0d has %0d cells without a returned credit, limit %0d",
                           dest, vc, east_open[dest][vc], east_limit[vc]));
      end
    endfunction

    function void east_returned(int dest, int vc);
      if (east_open[dest][vc] > 0) begin
        east_open[dest][vc]--;
      end else begin
        err_east++;
      end
    endfunction

    // Cells that may have been dropped by a route rewrite and did not come
    // out were dropped, and count as invalid routes.
    function void settle_route_drops();
      longint keys [$];
      foreach (cells[key]) begin
        voq_cell record = cells[key];
        if (!record.void_cell && !record.must_drop && record.may_drop) begin
          err_count[record.source][ERR_ROUTE]++;
          held[record.source][record.vc]--;
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        cells.delete(keys[i]);
      end
    endfunction

    // Every cell that should have left has left.
    function int lost_cells();
      int lost = 0;
      foreach (cells[key]) begin
        voq_cell record = cells[key];
        if (!record.void_cell && !record.must_drop && !record.may_drop) begin
          if (lost < 8) begin
            $display("lost cell %0d.%0d: id %0d, VC %0d, allowed %h, sent in cycle %0d",
                     record.source, record.serial, record.id, record.vc, record.allowed, record.rx_cycle);
          end
          lost++;
        end
      end
      return lost;
    endfunction

    // cells still due on the east edge
    function int pending_cells();
      int count = 0;
      foreach (cells[key]) begin
        voq_cell record = cells[key];
        if (!record.void_cell && !record.must_drop && !record.may_drop) begin
          count++;
        end
      end
      return count;
    endfunction

    function void forget_dropped();
      longint keys [$];
      foreach (cells[key]) begin
        if (cells[key].must_drop) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        cells.delete(keys[i]);
      end
      dropped_seen += keys.size();
    endfunction

  endclass

endpackage
