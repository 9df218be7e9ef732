// Four-state run of the partition's netlist from an all-X start through reset
`timescale 1ps/100fs

module tb;

    localparam realtime CORE_PERIOD = 711.1;
    localparam int RESET_CYCLES = 64;
    localparam int CHECK_CYCLES = 256;
    localparam int LIMIT = 8;
    localparam int LIMIT_CYCLE = 16;

    logic         clk_core;
    logic         rst_n;
    logic         scan_en;
    logic [3:0]   scan_in;
    wire  [3:0]   scan_out;
    logic         rx_valid;
    logic         rx_sop;
    logic [1:0]   rx_vc;
    logic [319:0] rx_data;
    wire  [3:0]   rx_credit;
    wire          rt_req_valid;
    wire  [9:0]   rt_req_dest;
    logic         rt_turn;
    logic [5:0]   rt_rsp_port;
    logic         rt_rsp_valid;
    logic         al_phase;
    logic         al_fair;
    logic [2:0]   al_first;
    wire  [55:0]  al_req;
    logic         al_grant_valid;
    logic [2:0]   al_grant_chan;
    logic [255:0] credit_ok;
    wire          xb_valid;
    wire          xb_sop;
    wire  [1:0]   xb_vc;
    wire  [2:0]   xb_port;
    wire          xb_poison;
    wire  [319:0] xb_data;
    logic [35:0]  cfg_credit_limit;
    logic [35:0]  cfg_threshold;
    logic [3:0]   cfg_east_closed;
    logic         cfg_inject_single;
    logic         cfg_inject_double;
    wire          ev_crc;
    wire          ev_route;
    wire          ev_credit;
    wire          ev_nofree;
    wire          ev_ecc_corr;
    wire          ev_ecc_uncorr;
    wire          ev_frame;

    voq_port u_port (.*);

    // Clock and the top's slot phase, which alternates every cycle
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial rt_turn = 1'b0;
    always @(posedge clk_core) rt_turn <= ~rt_turn;
    assign al_phase = rt_turn;

    // Idle inputs, with the configuration at its reset values
    initial begin
        scan_en = 1'b0;
        scan_in = '0;
        rx_valid = 1'b0;
        rx_sop = 1'b0;
        rx_vc = '0;
        rx_data = '0;
        rt_rsp_port = '0;
        rt_rsp_valid = 1'b0;
        al_fair = 1'b0;
        al_first = 3'd0;
        al_grant_valid = 1'b0;
        al_grant_chan = '0;
        credit_ok = '0;
        cfg_credit_limit = '0;
        cfg_threshold = {4{9'h1FF}};
        cfg_east_closed = 4'h0;
        cfg_inject_single = 1'b0;
        cfg_inject_double = 1'b0;
    end

    // Control outputs: credits, requests, beat framing and error events.
    // rt_req_dest, the class, VC and port fields of al_req, xb_vc, xb_port and
    // xb_data are qualified by a valid and stay out of the list.
    int unknown;
    int missing;

    task automatic expect_known(string name, logic [63:0] value, int cycle);
        if ($isunknown(value)) begin
            if (unknown < 20) $display("four state: cycle %0d after reset: %s is %b", cycle, name, value);
            unknown++;
        end
    endtask

    task automatic check_outputs(int cycle);
        expect_known("rx_credit", 64'(rx_credit), cycle);
        expect_known("rt_req_valid", 64'(rt_req_valid), cycle);
        for (int channel = 0; channel < 8; channel++) begin
            expect_known($sformatf("al_req valid of channel %0d", channel), 64'(al_req[7 * channel + 6]), cycle);
        end
        expect_known("xb_valid", 64'(xb_valid), cycle);
        expect_known("xb_sop", 64'(xb_sop), cycle);
        expect_known("xb_poison", 64'(xb_poison), cycle);
        expect_known("ev_crc", 64'(ev_crc), cycle);
        expect_known("ev_route", 64'(ev_route), cycle);
        expect_known("ev_credit", 64'(ev_credit), cycle);
        expect_known("ev_nofree", 64'(ev_nofree), cycle);
        expect_known("ev_ecc_corr", 64'(ev_ecc_corr), cycle);
        expect_known("ev_ecc_uncorr", 64'(ev_ecc_uncorr), cycle);
        expect_known("ev_frame", 64'(ev_frame), cycle);
    endtask

    // Credit pulses per VC once the limits are up
    int pulses [4];

    always @(negedge clk_core) begin
        for (int vc = 0; vc < 4; vc++) begin
            if (rx_credit[vc] === 1'b1) pulses[vc]++;
        end
    end

    // Reset for the specification's minimum, or held off with +no_reset.
    // The upstream limits go up some cycles later, as software would write
    // them, so that the credit state must be known for the pulses to be.
    initial begin
        unknown = 0;
        missing = 0;
        pulses = '{default: 0};
        rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk_core);
            check_outputs(cycle);
            if (cycle == LIMIT_CYCLE) cfg_credit_limit = {4{9'(LIMIT)}};
        end

        for (int vc = 0; vc < 4; vc++) begin
            $display("four state: %0d credit pulses on VC %0d", pulses[vc], vc);
            if (pulses[vc] != LIMIT) begin
                $display("four state: VC %0d gave %0d credit pulses for a limit of %0d", vc, pulses[vc], LIMIT);
                missing++;
            end
        end

        if (unknown != 0 || missing != 0) begin
            $error("four state: FAIL, %0d unknown control outputs in %0d cycles after reset, %0d VCs short of credit",
                   unknown, CHECK_CYCLES, missing);
        end else begin
            $display("four state: PASS, every control output known for %0d cycles after a %0d-cycle reset",
                     CHECK_CYCLES, RESET_CYCLES);
        end
        $finish;
    end

endmodule
