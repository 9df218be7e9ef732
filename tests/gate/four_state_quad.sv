// Four-state run of the top's netlist, with the partitions' netlist, from an all-X start through reset
`timescale 1ps/100fs

module tb;

    localparam realtime CORE_PERIOD = 711.1;
    localparam realtime REG_PERIOD = 5000.0;
    localparam int CORE_RESET_CYCLES = 64;
    localparam int REG_RESET_CYCLES = 8;
    localparam int LIMIT = 8;
    localparam int ACK_TIMEOUT = 64;
    localparam int TAIL_CYCLES = 128;

    logic        clk_core;
    logic        clk_reg;
    logic        rst_core_n;
    logic        rst_reg_n;
    logic        scan_en;
    logic [20:0] scan_in;
    wire  [20:0] scan_out;

    logic        rx0_valid, rx1_valid, rx2_valid, rx3_valid;
    logic        rx0_sop, rx1_sop, rx2_sop, rx3_sop;
    logic [1:0]  rx0_vc, rx1_vc, rx2_vc, rx3_vc;
    logic [319:0] rx0_data, rx1_data, rx2_data, rx3_data;
    wire  [3:0]  rx0_credit, rx1_credit, rx2_credit, rx3_credit;

    wire         tx0_valid, tx1_valid, tx2_valid, tx3_valid, tx4_valid, tx5_valid, tx6_valid, tx7_valid;
    wire         tx0_sop, tx1_sop, tx2_sop, tx3_sop, tx4_sop, tx5_sop, tx6_sop, tx7_sop;
    wire  [1:0]  tx0_vc, tx1_vc, tx2_vc, tx3_vc, tx4_vc, tx5_vc, tx6_vc, tx7_vc;
    wire  [2:0]  tx0_port, tx1_port, tx2_port, tx3_port, tx4_port, tx5_port, tx6_port, tx7_port;
    wire         tx0_poison, tx1_poison, tx2_poison, tx3_poison, tx4_poison, tx5_poison, tx6_poison, tx7_poison;
    wire  [319:0] tx0_data, tx1_data, tx2_data, tx3_data, tx4_data, tx5_data, tx6_data, tx7_data;
    logic        tx0_credit_valid, tx1_credit_valid, tx2_credit_valid, tx3_credit_valid;
    logic        tx4_credit_valid, tx5_credit_valid, tx6_credit_valid, tx7_credit_valid;
    logic [1:0]  tx0_credit_vc, tx1_credit_vc, tx2_credit_vc, tx3_credit_vc;
    logic [1:0]  tx4_credit_vc, tx5_credit_vc, tx6_credit_vc, tx7_credit_vc;
    logic [2:0]  tx0_credit_port, tx1_credit_port, tx2_credit_port, tx3_credit_port;
    logic [2:0]  tx4_credit_port, tx5_credit_port, tx6_credit_port, tx7_credit_port;

    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire         reg_err;
    wire  [31:0] reg_rdata;

    voq_quad u_quad (.*);

    // Clocks
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        clk_reg = 1'b0;
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    // Idle inputs
    initial begin
        scan_en = 1'b0;
        scan_in = '0;
        {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
        {rx0_sop, rx1_sop, rx2_sop, rx3_sop} = '0;
        {rx0_vc, rx1_vc, rx2_vc, rx3_vc} = '0;
        {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
        {tx0_credit_valid, tx1_credit_valid, tx2_credit_valid, tx3_credit_valid} = '0;
        {tx4_credit_valid, tx5_credit_valid, tx6_credit_valid, tx7_credit_valid} = '0;
        {tx0_credit_vc, tx1_credit_vc, tx2_credit_vc, tx3_credit_vc} = '0;
        {tx4_credit_vc, tx5_credit_vc, tx6_credit_vc, tx7_credit_vc} = '0;
        {tx0_credit_port, tx1_credit_port, tx2_credit_port, tx3_credit_port} = '0;
        {tx4_credit_port, tx5_credit_port, tx6_credit_port, tx7_credit_port} = '0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    end

    // Control outputs: credits, tx{c}_valid, and the register port's
    // acknowledge, error and read data, which is 0 between accesses.
    // tx{c}_sop and tx{c}_poison are checked only with tx{c}_valid, because the
    // channel's beat register has no reset and the interface leaves every other
    // output of an idle channel unspecified.
    wire [3:0] rx_credit [4] = '{rx0_credit, rx1_credit, rx2_credit, rx3_credit};
    wire [7:0] tx_valid = {tx7_valid, tx6_valid, tx5_valid, tx4_valid, tx3_valid, tx2_valid, tx1_valid, tx0_valid};
    wire [7:0] tx_sop = {tx7_sop, tx6_sop, tx5_sop, tx4_sop, tx3_sop, tx2_sop, tx1_sop, tx0_sop};
    wire [7:0] tx_poison = {tx7_poison, tx6_poison, tx5_poison, tx4_poison,
                            tx3_poison, tx2_poison, tx1_poison, tx0_poison};

    bit checking;
    int cycle;
    int unknown;
    int missing;
    int pulses [4][4];

    task automatic expect_known(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            if (unknown < 20) $display("four state: core cycle %0d after reset: %s is %b", cycle, name, value);
            unknown++;
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            for (int port = 0; port < 4; port++) begin
                expect_known($sformatf("rx%0d_credit", port), 64'(rx_credit[port]));
                for (int vc = 0; vc < 4; vc++) begin
                    if (rx_credit[port][vc] === 1'b1) pulses[port][vc]++;
                end
            end
            for (int channel = 0; channel < 8; channel++) begin
                expect_known($sformatf("tx%0d_valid", channel), 64'(tx_valid[channel]));
                if (tx_valid[channel] !== 1'b0) begin
                    expect_known($sformatf("tx%0d_sop", channel), 64'(tx_sop[channel]));
                    expect_known($sformatf("tx%0d_poison", channel), 64'(tx_poison[channel]));
                end
            end
            expect_known("reg_ack", 64'(reg_ack));
            expect_known("reg_err", 64'(reg_err));
            expect_known("reg_rdata", 64'(reg_rdata));
            cycle++;
        end
    end

    // One register access, as the register master drives it
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit error, output logic [31:0] read_data);
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        error = 1'b1;
        read_data = 'x;
        for (int wait_cycles = 0; wait_cycles < ACK_TIMEOUT; wait_cycles++) begin
            if (reg_ack === 1'b1) begin
                error = reg_err;
                read_data = reg_rdata;
                return;
            end
            @(negedge clk_reg);
        end
        $display("four state: no reg_ack within %0d clk_reg cycles for address %h", ACK_TIMEOUT, address);
        missing++;
    endtask

    // Resets for the specification's minimum lengths, or held off with
    // +no_reset. Both start together at power-up, and the core reset lasts
    // until both of its minimums are met.
    initial begin
        bit error;
        logic [31:0] read_data;
        int tries;

        checking = 1'b0;
        cycle = 0;
        unknown = 0;
        missing = 0;
        pulses = '{default: '{default: 0}};
        rst_core_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
        rst_reg_n = rst_core_n;
        fork
            begin
                repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                @(negedge clk_reg);
                rst_reg_n = 1'b1;
            end
            begin
                fork
                    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
                    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                join
                @(negedge clk_core);
                rst_core_n = 1'b1;
            end
        join
        checking = 1'b1;

        // Bring-up: STATUS until it reads, then every upstream limit.
        // It stops at the first access that fails, since a run full of X is
        // slow and has nothing more to show.
        tries = 0;
        do begin
            access(1'b0, 16'h0419, '0, error, read_data);
            tries++;
        end while (missing == 0 && (error !== 1'b0 || read_data !== 32'd1) && tries < 16);
        if (error !== 1'b0 || read_data !== 32'd1) begin
            $display("four state: STATUS did not read 1 in %0d tries", tries);
            missing++;
        end
        for (int port = 0; port < 4 && missing == 0; port++) begin
            for (int vc = 0; vc < 4 && missing == 0; vc++) begin
                access(1'b1, 16'h0400 + 16'(4 * port + vc), LIMIT, error, read_data);
                if (error !== 1'b0) begin
                    $display("four state: write of UP_LIMIT[%0d][%0d] refused", port, vc);
                    missing++;
                end
            end
        end
        repeat (TAIL_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        checking = 1'b0;

        // Verdict
        for (int port = 0; port < 4; port++) begin
            $display("four state: rx%0d_credit pulses on VC 0 to 3: %0d %0d %0d %0d", port,
                     pulses[port][0], pulses[port][1], pulses[port][2], pulses[port][3]);
            for (int vc = 0; vc < 4; vc++) begin
                if (pulses[port][vc] != LIMIT) missing++;
            end
        end
        if (unknown != 0 || missing != 0) begin
            $error("four state: FAIL, %0d unknown control outputs in %0d core cycles after reset, %0d bring-up steps or VCs short",
                   unknown, cycle, missing);
        end else begin
            $display("four state: PASS, every control output known for %0d core cycles after reset, through bring-up",
                     cycle);
        end
        $finish;
    end

endmodule
