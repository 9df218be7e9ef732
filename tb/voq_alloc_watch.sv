// Last-credit holds of the allocator, counted for the testbench's scarce_mixed run
`timescale 1ns/1ps

module voq_alloc_watch (
  input logic        clk,
  input logic        reset_n,
  input logic        slot_first,
  input logic [31:0] request_valid,
  input logic [63:0] request_vc,
  input logic [95:0] request_dest,
  input logic [31:0] request_two,
  input logic [31:0] first_eligible,
  input logic [7:0]  reserve_valid,
  input logic [15:0] reserve_port,
  input logic [23:0] reserve_dest,
  input logic [15:0] reserve_vc,
  input logic [7:0]  grant_valid,
  input logic [23:0] grant_dest,
  input logic [15:0] grant_vc
);

  // The counts live in the harness, so that it also builds without this
  // module, as in the sign-off bench. hold_watched tells it they are live.
  initial begin
    voq_quad_tb.harness.hold_watched = 1;
  end

  logic [7:0]  last_valid;
  logic [15:0] last_port;
  logic [23:0] last_dest;
  logic [15:0] last_vc;

  // Iteration 1 in the slot's first cycle
  // A request counts as refused by the hold when the request register
  // showed two or more free credits for its destination and VC and the
  // grant register held no grant that takes one of them.
  always @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= '0;
    end else if (slot_first) begin
      for (int c = 0; c < 8; c++) begin
        if (reserve_valid[c]) begin
          if (!last_valid[c] || last_port[2*c +: 2] != reserve_port[2*c +: 2]
              || last_dest[3*c +: 3] != reserve_dest[3*c +: 3] || last_vc[2*c +: 2] != reserve_vc[2*c +: 2]) begin
            voq_quad_tb.harness.hold_taken++;
          end
          for (int p = 0; p < 4; p++) begin
            int r;
            bit same;
            bit pending;
            r = 8 * p + c;
            same = request_dest[3*r +: 3] == reserve_dest[3*c +: 3] && request_vc[2*r +: 2] == reserve_vc[2*c +: 2];
            pending = grant_valid[c] && grant_dest[3*c +: 3] == request_dest[3*r +: 3] && grant_vc[2*c +: 2] == request_vc[2*r +: 2];
            if (p[1:0] != reserve_port[2*c +: 2] && request_valid[r] && same && request_two[r] && !pending && !first_eligible[r]) begin
              voq_quad_tb.harness.hold_refused++;
            end
          end
        end
      end
      last_valid <= reserve_valid;
      last_port <= reserve_port;
      last_dest <= reserve_dest;
      last_vc <= reserve_vc;
    end
  end

endmodule

bind quad_alloc voq_alloc_watch u_watch (
  .clk            (clk),
  .reset_n        (reset_n),
  .slot_first     (slot_first),
  .request_valid  (request_valid),
  .request_vc     (request_vc),
  .request_dest   (request_dest),
  .request_two    (request_two),
  .first_eligible (first_eligible),
  .reserve_valid  (reserve_valid),
  .reserve_port   (reserve_port),
  .reserve_dest   (reserve_dest),
  .reserve_vc     (reserve_vc),
  .grant_valid    (channel_grant_valid),
  .grant_dest     (channel_grant_dest),
  .grant_vc       (channel_grant_vc)
);
