`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int RANDOM_BITS = 256;

    `include "crummock_cc_signals.svh"

    crummock_cc dut (.*);

    // shift mode, both clocks at 100 MHz and in phase
    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

    int length [CHAINS];
    logic sent [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    // flush with zeros, then a walking one, zeros behind it, an alternating pattern and random bits
    function automatic logic pattern(int chain, int cycle);
        int chain_length = length[chain];
        if (cycle <= chain_length) return 1'b0;
        if (cycle == chain_length + 1) return 1'b1;
        if (cycle <= 2 * chain_length + 1) return 1'b0;
        if (cycle <= 3 * chain_length + 1) return cycle[0];
        return 1'($urandom);
    endfunction

    initial begin
        int cycles;
        int longest;
        int flops;
        int failed;
        string failing;
        logic expected;

        longest = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("FAIL scan_shift: no length given for chain %0d", chain);
                $fatal(1);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            flops += length[chain];
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        cycles = 4 * longest + 2 + RANDOM_BITS;

        scan_en = 1;
        scan_mode = 1;
        rst_n = 1;
        hresetn = 1;

        // Each output is compared just before a rising edge, where it shows the bit driven before the
        // edge one chain length earlier. Every scan flop has only QN, so a chain of odd length inverts.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = cycle;
                            $display("chain %0d: cycle %0d shows %b where %b was shifted in %0d cycles before",
                                     chain, cycle, scan_out[chain], expected, length[chain]);
                        end
                        mismatches[chain]++;
                    end
                end
                sent[chain].push_back(pattern(chain, cycle));
                scan_in[chain] = sent[chain][cycle];
            end
            @(negedge clk);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, length[chain],
                     length[chain][0] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0) begin
                failing = {failing, $sformatf("%schain %0d (%0d of %0d bits wrong from cycle %0d)", failed ? ", " : "",
                                              chain, mismatches[chain], compared[chain], first_mismatch[chain])};
                failed++;
            end
        end
        if (failed != 0) begin
            $display("FAIL scan_shift: %0d of %0d chains do not shift their pattern: %s", failed, CHAINS, failing);
            $fatal(1);
        end
        $display("PASS scan_shift: %0d chains, %0d flops, every pattern out after exactly its chain length, %0d cycles",
                 CHAINS, flops, cycles);
        $finish;
    end

endmodule
