// Phase interpolator testbench with the phase step's clock gates counted against their load conditions.
module tcr_phase_step_gates_tb;

    timeunit 1ns;
    timeprecision 1ps;

    tcr_phase_interp_tb bench ();

    // LOAD CONDITIONS
    // Release 1.0 loaded the work register on a command and in every divide and offset cycle,
    // the remainder on a command and in every divide cycle, the step on a command and in the last
    // divide cycle, and the start phase on a command and in each offset cycle whose multiplier bit
    // is set.
    localparam logic [1:0] DIVIDE = 2'd1;
    localparam logic [1:0] OFFSET = 2'd2;

    logic       active;
    logic       command;
    logic       divide;
    logic       offset;
    logic [4:0] count;
    logic [7:0] multiplier;

    assign active = bench.rst_n === 1'b1;
    assign command = bench.dut.u_phase_step.cmd_valid;
    assign divide = bench.dut.u_phase_step.state == DIVIDE;
    assign offset = bench.dut.u_phase_step.state == OFFSET;
    assign count = bench.dut.u_phase_step.count;
    assign multiplier = bench.dut.u_phase_step.cmd_left_header ? 8'd155 : 8'd37;

    tcr_gate_count u_work (
        .clk       (bench.clk),
        .active    (active),
        .load      (command | divide | offset),
        .gated_clk (bench.dut.u_phase_step.work_clk)
    );

    tcr_gate_count u_remainder (
        .clk       (bench.clk),
        .active    (active),
        .load      (command | divide),
        .gated_clk (bench.dut.u_phase_step.remainder_clk)
    );

    tcr_gate_count u_step (
        .clk       (bench.clk),
        .active    (active),
        .load      (command | (divide & (count == 5'd31))),
        .gated_clk (bench.dut.u_phase_step.step_clk)
    );

    tcr_gate_count u_start (
        .clk       (bench.clk),
        .active    (active),
        .load      (command | (offset & multiplier[count[2:0]])),
        .gated_clk (bench.dut.u_phase_step.start_clk)
    );

    final begin
        $display("tcr_phase_step_gates_tb: work gate %s", u_work.summary());
        $display("tcr_phase_step_gates_tb: remainder gate %s", u_remainder.summary());
        $display("tcr_phase_step_gates_tb: step gate %s", u_step.summary());
        $display("tcr_phase_step_gates_tb: start gate %s", u_start.summary());
        if (!u_work.agrees())
            $display("GATE FAIL: the work gate passed %s", u_work.summary());
        if (!u_remainder.agrees())
            $display("GATE FAIL: the remainder gate passed %s", u_remainder.summary());
        if (!u_step.agrees())
            $display("GATE FAIL: the step gate passed %s", u_step.summary());
        if (!u_start.agrees())
            $display("GATE FAIL: the start gate passed %s", u_start.summary());
        if (u_remainder.loads == 0)
            $display("GATE FAIL: the division never ran");
        if (u_work.agrees() && u_remainder.agrees() && u_step.agrees() && u_start.agrees() && u_remainder.loads != 0)
            $display("WATCH PASS");
        else
            $display("WATCH FAIL");
    end

endmodule
