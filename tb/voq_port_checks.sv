// Buffer checks of every partition, bound into voq_port (design review case DR-4)
`timescale 1ns/1ps

module voq_port_checks (
  input logic        clk_core,
  input logic        reset_n,
  input logic        cell_accept,
  input logic        cell_bad,
  input logic        ev_nofree,
  input logic [3:0]  write_enable,
  input logic [31:0] write_address,
  input logic        read_start,
  input logic [8:0]  read_cell,
  input logic        read_row1_valid,
  input logic [8:0]  read_row1_cell,
  input logic        drop_valid,
  input logic [8:0]  drop_cell
);

  // The checks start with the first reset that lasts, because the state
  // before it is whatever the simulator gave the flops.
  int  reset_cycles = 0;
  bit  armed = 0;
  bit  row0_written [512];
  bit  row1_written [512];
  int  held = 0;
  string where;

  initial where = $sformatf("%m");

  always @(posedge clk_core) begin
    int next_held;
    next_held = held;
    if (!reset_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 16) begin
        armed <= 1;
      end
      next_held = 0;
      foreach (row0_written[c]) begin
        row0_written[c] <= 0;
        row1_written[c] <= 0;
      end
    end else if (armed) begin
      reset_cycles <= 0;

      // a bank is never written and read in one cycle
      for (int bank = 0; bank < 4; bank++) begin
        bit reading;
        reading = (read_start && read_cell[8:7] == bank) || (read_row1_valid && read_row1_cell[8:7] == bank);
        assert (!(write_enable[bank] && reading))
          else $error("%s: bank %0d written and read in one cycle (read of cell %0d)", where, bank,
                      read_start && read_cell[8:7] == bank ? read_cell : read_row1_cell);
      end

      // No cell is read before both its rows are written. The read, or a
      // drop after the write, frees the cell for the next write.
      if (read_start) begin
        assert (row0_written[read_cell] && row1_written[read_cell])
          else $error("%s: cell %0d read before its write (rows written %0d %0d)", where, read_cell,
                      row0_written[read_cell], row1_written[read_cell]);
        row0_written[read_cell] <= 0;
        row1_written[read_cell] <= 0;
      end
      if (drop_valid) begin
        row0_written[drop_cell] <= 0;
        row1_written[drop_cell] <= 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (write_enable[bank]) begin
          logic [8:0] slot;
          slot = {bank[1:0], write_address[8 * bank + 1 +: 7]};
          if (write_address[8 * bank]) begin
            row1_written[slot] <= 1;
            next_held--;
          end else begin
            row0_written[slot] <= 1;
          end
        end
      end

      // The writer holds a cell from its accepted first beat until its
      // row 1 is written, or until it is dropped for its framing or for
      // want of a free cell.
      if (cell_accept) next_held++;
      if (cell_bad) next_held--;
      if (ev_nofree) next_held--;
      assert (next_held >= 0 && next_held <= 2)
        else $error("%s: the writer holds %0d cells", where, next_held);
    end else begin
      reset_cycles <= 0;
    end
    held <= next_held;
  end

endmodule

bind voq_port voq_port_checks u_checks (
  .clk_core        (clk_core),
  .reset_n         (reset_n),
  .cell_accept     (cell_accept),
  .cell_bad        (cell_bad),
  .ev_nofree       (ev_nofree),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .read_start      (read_start),
  .read_cell       (read_cell),
  .read_row1_valid (read_row1_valid),
  .read_row1_cell  (read_row1_cell),
  .drop_valid      (pending_drop_valid),
  .drop_cell       (pending_drop_cell)
);
