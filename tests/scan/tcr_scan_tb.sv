`timescale 1ns/1ps

// Scan shift testbench: each chain of the netlist is measured by the delay at which a known sequence reappears.
module tcr_scan_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 128;        // shifts compared after the longest chain has filled
    localparam real PERIOD_NS = 20.0;   // scan shift at 50 MHz

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    wire cfg_in_ready;
    wire cfg_out_valid;
    wire cfg_out_first;
    wire cfg_out_last;
    wire [15:0] cfg_out_data;
    wire sym_valid;
    wire sym_pilot;
    wire [11:0] sym_i;
    wire [11:0] sym_q;

    // FUNCTIONAL INPUTS HELD IDLE
    tcr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .adc_valid     (1'b0),
        .adc_i0        (10'd0),
        .adc_q0        (10'd0),
        .adc_i1        (10'd0),
        .adc_q1        (10'd0),
        .sym_valid     (sym_valid),
        .sym_ready     (1'b0),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_pilot     (sym_pilot),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (16'd0),
        .cfg_in_first  (1'b0),
        .cfg_in_last   (1'b0),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b0),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_first (cfg_out_first),
        .cfg_out_last  (cfg_out_last)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    int expected_length [CHAINS];
    int inverted [CHAINS];
    int flops;
    int longest;
    int shifts;
    logic sent [CHAINS][$];
    logic seen [CHAINS][$];

    initial begin
        int failures;
        int measured_total;
        int whole;
        logic [15:0] lfsr [CHAINS];

        // EXPECTED CHAINS
        if (!$value$plusargs("flops=%d", flops)) begin
            $display("FAIL scan shift: no +flops given");
            $fatal(1);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]))
                expected_length[chain] = 0;
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
                inverted[chain] = 0;
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end
        if (longest < flops / CHAINS + 1)
            longest = flops / CHAINS + 1;
        shifts = longest + MARGIN;

        // SHIFT
        // Each chain gets its own 16-bit maximal-length sequence, so no chain can pass on another's
        // data and no delay but the true one lines up over the compared window.
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        for (int cycle = 0; cycle < shifts; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                scan_in[chain] = lfsr[chain][0];
                sent[chain].push_back(lfsr[chain][0]);
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
        end

        // MEASURE
        failures = 0;
        measured_total = 0;
        whole = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int unknown;
            length = -1;
            for (int delay = 0; delay <= shifts - MARGIN / 2 && length < 0; delay++) begin
                bit match;
                match = 1'b1;
                for (int cycle = delay; cycle < shifts && match; cycle++)
                    match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ inverted[chain][0]);
                if (match)
                    length = delay;
            end
            unknown = 0;
            for (int cycle = (expected_length[chain] > 0 ? expected_length[chain] : shifts - MARGIN); cycle < shifts; cycle++)
                if ($isunknown(seen[chain][cycle]))
                    unknown++;
            if (length < 0) begin
                $display("FAIL chain %0d: the sequence does not reach scan_out[%0d] within %0d shifts (%0d unknown bits after the fill)",
                         chain, chain, shifts, unknown);
                failures++;
            end else begin
                measured_total += length;
                if (length != expected_length[chain]) begin
                    $display("FAIL chain %0d: %0d flops shifted, %0d expected", chain, length, expected_length[chain]);
                    failures++;
                end else begin
                    $display("chain %0d: %0d flops shifted", chain, length);
                    whole++;
                end
            end
            if (unknown > 0 && length >= 0) begin
                $display("FAIL chain %0d: %0d unknown bits at scan_out after the fill", chain, unknown);
                failures++;
            end
        end
        if (measured_total != flops) begin
            $display("FAIL scan shift: %0d flops on the chains, %0d scan flops in the netlist", measured_total, flops);
            failures++;
        end

        $display("FIGURE scan_chains_shifted %0d", whole);
        $display("FIGURE scan_flops_shifted %0d", measured_total);
        $display("FIGURE scan_shift_cycles %0d", shifts);
        if (failures > 0) begin
            $display("FAIL scan shift: %0d failures", failures);
            $fatal(1);
        end
        $display("PASS scan shift: %0d chains, %0d flops, no unknown bit after the fill", CHAINS, measured_total);
        $finish;
    end

    initial begin
        #(PERIOD_NS * 100000);
        $display("FAIL scan shift: watchdog");
        $fatal(1);
    end

endmodule
