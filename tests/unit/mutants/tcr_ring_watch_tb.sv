// Back-end testbench with the ring banks' read gates counted and the period commands' modes checked.
module tcr_ring_watch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    tcr_back_tb bench ();

    logic active;

    assign active = bench.rst_n === 1'b1;

    // BANK READ REGISTERS
    // Each bank's read register loads only in the cycle after a read of its macro.
    logic [3:0] read_before = '0;

    always @(posedge bench.clk) begin
        read_before[0] <= bench.u_pilot_ring.u_bank0.en & ~bench.u_pilot_ring.u_bank0.we;
        read_before[1] <= bench.u_pilot_ring.u_bank1.en & ~bench.u_pilot_ring.u_bank1.we;
        read_before[2] <= bench.u_pilot_ring.u_bank2.en & ~bench.u_pilot_ring.u_bank2.we;
        read_before[3] <= bench.u_pilot_ring.u_bank3.en & ~bench.u_pilot_ring.u_bank3.we;
    end

    tcr_gate_count u_bank0 (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[0]),
        .gated_clk (bench.u_pilot_ring.u_bank0.read_clk)
    );

    tcr_gate_count u_bank1 (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[1]),
        .gated_clk (bench.u_pilot_ring.u_bank1.read_clk)
    );

    tcr_gate_count u_bank2 (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[2]),
        .gated_clk (bench.u_pilot_ring.u_bank2.read_clk)
    );

    tcr_gate_count u_bank3 (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[3]),
        .gated_clk (bench.u_pilot_ring.u_bank3.read_clk)
    );

    // PERIOD COMMANDS
    // The phase step takes 0 (bypass), 1 (hold the left phase) and 2 (interpolate) only.
    int commands [4] = '{0, 0, 0, 0};
    int unknown_commands = 0;

    always @(posedge bench.clk) begin
        if (active && bench.cmd_valid === 1'b1) begin
            if ($isunknown(bench.cmd_mode)) begin
                unknown_commands++;
            end else begin
                commands[bench.cmd_mode]++;
                if (bench.cmd_mode == 2'd3 && commands[3] <= 5)
                    $display("ring watch: period command with mode 3 at %0t", $realtime);
            end
        end
    end

    final begin
        bit passed;
        passed = 1;
        $display("tcr_ring_watch_tb: bank read gates %s; %s; %s; %s", u_bank0.summary(), u_bank1.summary(),
                 u_bank2.summary(), u_bank3.summary());
        $display("tcr_ring_watch_tb: period commands %0d bypass, %0d hold, %0d interpolate, %0d mode 3, %0d unknown",
                 commands[0], commands[1], commands[2], commands[3], unknown_commands);
        if (!u_bank0.agrees()) begin
            $display("GATE FAIL: the read gate of bank 0 passed %s", u_bank0.summary());
            passed = 0;
        end
        if (!u_bank1.agrees()) begin
            $display("GATE FAIL: the read gate of bank 1 passed %s", u_bank1.summary());
            passed = 0;
        end
        if (!u_bank2.agrees()) begin
            $display("GATE FAIL: the read gate of bank 2 passed %s", u_bank2.summary());
            passed = 0;
        end
        if (!u_bank3.agrees()) begin
            $display("GATE FAIL: the read gate of bank 3 passed %s", u_bank3.summary());
            passed = 0;
        end
        if (u_bank0.loads == 0 || u_bank1.loads == 0 || u_bank2.loads == 0 || u_bank3.loads == 0) begin
            $display("GATE FAIL: a bank was never read");
            passed = 0;
        end
        if (commands[3] != 0 || unknown_commands != 0) begin
            $display("MODE FAIL: %0d period commands with mode 3 and %0d with an unknown mode", commands[3],
                     unknown_commands);
            passed = 0;
        end
        // Only the bypass run has no pilot period to interpolate.
        if (commands[2] == 0 && bench.test != "bypass") begin
            $display("MODE FAIL: no period was interpolated");
            passed = 0;
        end
        if (passed)
            $display("WATCH PASS");
        else
            $display("WATCH FAIL");
    end

endmodule
