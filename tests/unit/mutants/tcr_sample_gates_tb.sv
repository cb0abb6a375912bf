// Front-end testbench with the sample banks' read gates counted against port B reads.
module tcr_sample_gates_tb;

    timeunit 1ns;
    timeprecision 1ps;

    tcr_front_tb bench ();

    logic active;

    assign active = bench.rst_n === 1'b1;

    // BANK READ REGISTERS
    // Each bank's read register loads only in the cycle after a port B read.
    logic [1:0] read_before = '0;

    always @(posedge bench.clk) begin
        read_before[0] <= bench.u_sample_ring.u_bank_even.rd_en;
        read_before[1] <= bench.u_sample_ring.u_bank_odd.rd_en;
    end

    tcr_gate_count u_even (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[0]),
        .gated_clk (bench.u_sample_ring.u_bank_even.read_clk)
    );

    tcr_gate_count u_odd (
        .clk       (bench.clk),
        .active    (active),
        .load      (read_before[1]),
        .gated_clk (bench.u_sample_ring.u_bank_odd.read_clk)
    );

    final begin
        bit passed;
        passed = 1;
        $display("tcr_sample_gates_tb: even bank read gate %s; odd bank read gate %s", u_even.summary(), u_odd.summary());
        if (!u_even.agrees()) begin
            $display("GATE FAIL: the read gate of the even bank passed %s", u_even.summary());
            passed = 0;
        end
        if (!u_odd.agrees()) begin
            $display("GATE FAIL: the read gate of the odd bank passed %s", u_odd.summary());
            passed = 0;
        end
        if (u_even.loads == 0 || u_odd.loads == 0) begin
            $display("GATE FAIL: a bank was never read");
            passed = 0;
        end
        if (passed)
            $display("WATCH PASS");
        else
            $display("WATCH FAIL");
    end

endmodule
