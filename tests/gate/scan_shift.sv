// Shifts a random pattern through every chain and checks each scan_out
module scan_shift #(
    parameter int CHAINS = 4,
    parameter int MARGIN = 64,
    parameter realtime PERIOD = 10ns
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int length [CHAINS];
    bit inverting [CHAINS];
    int longest;
    int errors;
    int checked [CHAINS];
    int mismatches [CHAINS];
    bit pattern [CHAINS][$];

    initial begin
        clk = 0;
        scan_in = '0;
        errors = 0;

        // Chain lengths
        // A chain of n SDFH stages inverts when n is odd, because the flop has
        // only QN and the stitch adds no inverter.
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
                $error("scan shift: no length given for chain %0d", chain);
                errors++;
                length[chain] = 0;
            end
            inverting[chain] = length[chain] % 2;
            if (length[chain] > longest) longest = length[chain];
        end

        // Pattern longer than the longest chain, then as many bits again to flush
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
            for (int bit_index = 0; bit_index < 2 * longest + MARGIN; bit_index++) begin
                pattern[chain].push_back($urandom_range(1, 0));
            end
        end

        // Shift
        // After n rising edges scan_out[k] shows the bit that went in n - length[k]
        // edges before, so a chain of length 0 is a straight wire.
        for (int edges = 0; edges < 2 * longest + MARGIN; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][edges];
            end
            #(PERIOD / 10);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                logic expected;
                position = edges - length[chain];
                if (position < 0 || position >= longest + MARGIN) continue;
                expected = pattern[chain][position] ^ inverting[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] < 4) begin
                        $display("scan shift: chain %0d after %0d edges: scan_out is %b, expected %b (bit %0d in)",
                                 chain, edges, scan_out[chain], expected, position);
                    end
                    mismatches[chain]++;
                end
            end
            #(PERIOD * 4 / 10);
            clk = 1;
            #(PERIOD / 2);
            clk = 0;
        end

        // Verdict
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d mismatches",
                     chain, length[chain], inverting[chain] ? "inverting" : "not inverting",
                     checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] != longest + MARGIN) errors++;
        end
        if (errors != 0) begin
            $error("scan shift: FAIL, %0d chains wrong or unchecked", errors);
        end else begin
            $display("scan shift: PASS, %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
