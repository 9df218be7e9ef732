// Integrated clock gate from the standard-cell library (LVT)
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire clk_gated
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
    );

endmodule
