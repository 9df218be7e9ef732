// Neighbour models of the quad, upstream link layers and central-stage channels
`timescale 1ns/1ps

package voq_agents_pkg;

  import voq_model_pkg::*;

  class voq_upstream;
    int port;
    voq_model model;

    int credits [VCS];
    voq_cell queue [$];
    voq_cell current;
    bit tail_due;
    bit stopped;             // after a core reset, no beat until a credit comes
    bit ignore_pulses = 1;   // before the first reset and while one takes hold
    bit unruly;              // sends its queue even in reset, for boundary cases

    // generated traffic
    bit generate_cells;
    bit frame_pacing;        // four cells, then one idle cycle
    int frame_phase;
    int destinations [$];    // route IDs to choose from, uniformly
    logic [3:0] vc_mask = 4'hF;

    // throughput
    bit counting;
    longint beats_counted;
    longint stalled_starts;

    function new(int port, voq_model model);
      this.port = port;
      this.model = model;
      reset();
      ignore_pulses = 1;
      unruly = 0;
      frame_pacing = 0;
      frame_phase = 0;
      vc_mask = 4'hF;
      counting = 0;
      beats_counted = 0;
      stalled_starts = 0;
    endfunction

    function void reset();
      for (int v = 0; v < VCS; v++) begin
        credits[v] = 0;
      end
      queue.delete();
      current = null;
      tail_due = 0;
      stopped = 1;
      generate_cells = 0;
    endfunction

    function bit may_start(longint cycle);
      int phase;
      if (!frame_pacing) begin
        return 1;
      end
      phase = int'((cycle + frame_phase) % 9);
      return phase == 0 || phase == 2 || phase == 4 || phase == 6;
    endfunction

    function voq_cell generated_cell();
      int choices [$];
      int vc;
      int id;
      for (int v = 0; v < VCS; v++) begin
        if (vc_mask[v] && credits[v] > 0) begin
          choices.push_back(v);
        end
      end
      if (choices.size() == 0 || destinations.size() == 0) begin
        return null;
      end
      vc = choices[$urandom % choices.size()];
      id = destinations[$urandom % destinations.size()];
      return model.new_cell(port, vc, id);
    endfunction

    // Called mid-cycle. Drives the beat for the next rising edge, then
    // counts this cycle's credit pulses, which only later beats may use.
    function void step(longint cycle, logic [3:0] pulse,
                       output logic valid, output logic sop, output logic [1:0] vc, output logic [319:0] data);
      voq_cell chosen;
      bit with_credit;

      valid = 1'b0;
      sop = $urandom;
      vc = $urandom;
      data = random_beat();

      if (tail_due) begin
        tail_due = 0;
        valid = 1'b1;
        sop = 1'b0;
        vc = current.tail_vc[1:0];
        data = current.beat1;
        if (counting) beats_counted++;
      end else if (!stopped || unruly) begin
        chosen = null;
        if (queue.size() > 0 && queue[0].not_before <= cycle) begin
          chosen = queue[0];
          if (chosen.shape != SHAPE_TAIL_ONLY && !chosen.force_send && credits[chosen.vc] == 0) begin
            chosen = null;
          end else if (!may_start(cycle)) begin
            chosen = null;
          end else begin
            void'(queue.pop_front());
          end
        end else if (queue.size() == 0 && generate_cells && may_start(cycle)) begin
          chosen = generated_cell();
          // A null test inside a larger condition is compiled wrongly by
          // our simulator version, so it stands alone.
          if (chosen == null) begin
            if (counting) stalled_starts++;
          end
        end
        if (chosen != null) begin
          with_credit = chosen.shape != SHAPE_TAIL_ONLY && credits[chosen.vc] > 0;
          if (with_credit) begin
            credits[chosen.vc]--;
          end
          model.cell_sent(chosen, cycle, with_credit);
          current = chosen;
          valid = 1'b1;
          if (chosen.shape == SHAPE_TAIL_ONLY) begin
            sop = 1'b0;
            vc = chosen.tail_vc[1:0];
            data = chosen.beat1;
          end else begin
            sop = 1'b1;
            vc = chosen.vc[1:0];
            data = chosen.beat0;
            tail_due = chosen.shape != SHAPE_HEAD_ONLY;
          end
          if (counting) beats_counted++;
        end
      end

      for (int v = 0; v < VCS; v++) begin
        if (pulse[v] && !ignore_pulses) begin
          credits[v]++;
          stopped = 0;
          model.credit_pulse(port, v, cycle);
        end
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && !tail_due;
    endfunction

    function int total_credits();
      int total = 0;
      for (int v = 0; v < VCS; v++) begin
        total += credits[v];
      end
      return total;
    endfunction
  endclass

  typedef struct {
    longint due;
    int port_in_channel;
    int vc;
    bit counts;              // 0 for a return that the quad ignores in reset
    longint granted;         // grant register cycle of its cell, or -1
    bit released;            // goes out at its due cycle even while its kind is kept
  } credit_return_t;

  class voq_central;
    int channel;
    voq_model model;

    bit tail_due;
    logic [319:0] beat0;
    int vc;
    int port_in_channel;
    logic poison0;
    longint cycle0;

    credit_return_t returns [$];
    int delay_min = 6;
    int delay_max = 6;
    bit hold_returns;
    int let_out;             // held returns that go out all the same
    int let_out_port = -1;   // held returns that go out only for this port in channel, or any
    int let_out_vc = -1;
    int keep_port = -1;      // returns of this port in channel and VC stay until keep_port is -1 again
    int keep_vc = -1;
    bit forced_returns;      // returns go out even in reset, for boundary cases
    bit lenient;             // while a core reset takes hold, partial and old cells pass
    bit quiet;               // in reset after it took hold, when no beat may appear
    bit watching;            // off until the first reset has acted

    longint beats_seen;
    int cells_seen;

    // Longest time from a cell's grant to the return of its credit, over
    // the cells granted from span_from on. The grant register holds the
    // grant six cycles before beat 0 reaches the east pins.
    int span_most;
    longint span_from;

    function new(int channel, voq_model model);
      this.channel = channel;
      this.model = model;
      reset();
      delay_min = 6;
      delay_max = 6;
      forced_returns = 0;
      lenient = 0;
      quiet = 0;
      watching = 0;
      beats_seen = 0;
      cells_seen = 0;
      span_most = 0;
      span_from = 0;
    endfunction

    function void reset();
      tail_due = 0;
      returns.delete();
      hold_returns = 0;
      let_out = 0;
      let_out_port = -1;
      let_out_vc = -1;
      keep_port = -1;
      keep_vc = -1;
    endfunction

    function void add_return(int port_in_channel, int vc, longint due, bit counts = 1, longint granted = -1);
      credit_return_t entry;
      entry.due = due;
      entry.port_in_channel = port_in_channel;
      entry.vc = vc;
      entry.counts = counts;
      entry.granted = granted;
      entry.released = 0;
      returns.push_back(entry);
    endfunction

    function bit kept(credit_return_t entry);
      return keep_port >= 0 && entry.port_in_channel == keep_port && entry.vc == keep_vc && !entry.released;
    endfunction

    // The returns kept so far go out from cycle at on, in their order. Later
    // ones of the kind are kept as well with keep_later.
    function void release_kept(longint at, bit keep_later = 0);
      foreach (returns[i]) begin
        if (kept(returns[i])) begin
          returns[i].due = at;
          returns[i].released = 1;
        end
      end
      if (!keep_later) begin
        keep_port = -1;
        keep_vc = -1;
      end
    endfunction

    function int kept_returns();
      int count = 0;
      foreach (returns[i]) begin
        count += kept(returns[i]) ? 1 : 0;
      end
      return count;
    endfunction

    function bit may_let_out(credit_return_t entry);
      return (let_out_port < 0 || entry.port_in_channel == let_out_port) && (let_out_vc < 0 || entry.vc == let_out_vc);
    endfunction

    function void step(longint cycle, logic valid, logic sop, logic [1:0] beat_vc, logic [2:0] beat_port,
                       logic poison, logic [319:0] data,
                       output logic credit_valid, output logic [1:0] credit_vc, output logic [2:0] credit_port);
      voq_cell record;

      credit_valid = 1'b0;
      credit_vc = $urandom;
      credit_port = $urandom;

      if (!watching) begin
        // before the first reset has acted nothing is judged
      end else if (quiet) begin
        if (valid) begin
          mismatch($sformatf("channel %0d cycle %0d: tx_valid during a core reset", channel, cycle));
        end
        tail_due = 0;
      end else begin
        if (tail_due) begin
          tail_due = 0;
          if (!valid || sop || beat_vc != vc[1:0] || beat_port != port_in_channel[2:0]) begin
            if (!lenient) begin
              mismatch($sformatf("channel %0d cycle %0d: second beat missing or wrong (valid %b, sop %b, VC %0d, port %0d)",
                                 channel, cycle, valid, sop, beat_vc, beat_port));
            end
          end else begin
            beats_seen++;
            record = model.cell_received(channel, port_in_channel, vc, beat0, data, {poison, poison0}, cycle0, lenient);
            if (record != null && !record.void_cell) begin
              cells_seen++;
              model.east_sent(channel * 8 + port_in_channel, vc);
              add_return(port_in_channel, vc, cycle + delay_min + ($urandom % (delay_max - delay_min + 1)), 1, cycle0 - 6);
            end
            valid = 1'b0;
          end
        end
        if (valid) begin
          if (!sop) begin
            if (!lenient) begin
              mismatch($sformatf("channel %0d cycle %0d: second beat without a first", channel, cycle));
            end
          end else begin
            beats_seen++;
            tail_due = 1;
            beat0 = data;
            vc = beat_vc;
            port_in_channel = beat_port;
            poison0 = poison;
            cycle0 = cycle;
          end
        end
      end

      if ((!quiet && (!hold_returns || let_out > 0)) || forced_returns) begin
        foreach (returns[i]) begin
          if (returns[i].due <= cycle && (!hold_returns || forced_returns || may_let_out(returns[i]))
              && (forced_returns || !kept(returns[i]))) begin
            if (hold_returns && let_out > 0) begin
              let_out--;
            end
            if (returns[i].granted >= span_from && returns[i].granted >= 0 && cycle - returns[i].granted > span_most) begin
              span_most = int'(cycle - returns[i].granted);
            end
            credit_valid = 1'b1;
            credit_vc = returns[i].vc[1:0];
            credit_port = returns[i].port_in_channel[2:0];
            if (returns[i].counts) begin
              model.east_returned(channel * 8 + returns[i].port_in_channel, returns[i].vc);
            end
            returns.delete(i);
            break;
          end
        end
      end
    endfunction

    // returns held or kept on purpose do not count
    function bit idle();
      return (returns.size() == kept_returns() || (hold_returns && let_out == 0)) && !tail_due;
    endfunction
  endclass

endpackage
