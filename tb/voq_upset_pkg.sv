// Bit errors that the testbench plants in the buffer's stored rows
`timescale 1ns/1ps

package voq_upset_pkg;

  // Each step of the count flips, in every row of every 256x128 SRAM, the
  // bits of flip[0] in the rows of first beats (even addresses) and those of
  // flip[1] in the rows of second beats. The SRAM model takes them only in
  // builds that define BENCH_UPSETS.
  int unsigned upsets = 0;
  logic [127:0] flip [2] = '{default: '0};

endpackage
