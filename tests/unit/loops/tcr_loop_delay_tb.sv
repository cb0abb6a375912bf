// Loop delay testbench: both loops of the whole block, from an interpolant's strobe to the NCO update it causes.
module tcr_loop_delay_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int BE_TAPS = 5;

    localparam int COPIES       = 4;        // perturbed copies for each loop
    localparam int SETTLE       = 240;      // interpolants after RUN before the perturbed ones
    localparam int CYCLE_LIMIT  = 2000;
    localparam int COEFS        = (BE_TAPS + 1) / 2;

    localparam logic [11:0] REG_CONTROL = 12'h001;
    localparam logic [11:0] REG_STEP    = 12'h004;
    localparam logic [11:0] REG_BE_COEF = 12'h010;
    localparam logic [15:0] CONTROL_RUN_LOOPS = 16'h000D;   // RUN, TIMING_LOOP, CARRIER_LOOP

    logic clk = 1'b0;
    always #3.705 clk = !clk;

    // SHARED INPUTS
    logic        rst_n = 1'b0;
    logic        adc_valid = 1'b0;
    logic [9:0]  adc_i0 = '0;
    logic [9:0]  adc_q0 = '0;
    logic [9:0]  adc_i1 = '0;
    logic [9:0]  adc_q1 = '0;
    logic        cfg_in_valid = 1'b0;
    logic [15:0] cfg_in_data = '0;
    logic        cfg_in_first = 1'b0;
    logic        cfg_in_last = 1'b0;
    logic        cfg_in_ready;

    // REFERENCE BLOCK
    logic        sym_valid;
    logic [11:0] sym_i;
    logic [11:0] sym_q;
    logic        sym_pilot;
    logic        cfg_out_valid;
    logic [15:0] cfg_out_data;
    logic        cfg_out_first;
    logic        cfg_out_last;
    logic [7:0]  scan_out;

    tcr #(
        .BE_TAPS (BE_TAPS)
    ) reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_valid     (adc_valid),
        .adc_i0        (adc_i0),
        .adc_q0        (adc_q0),
        .adc_i1        (adc_i1),
        .adc_q1        (adc_q1),
        .sym_valid     (sym_valid),
        .sym_ready     (1'b1),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_pilot     (sym_pilot),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_first  (cfg_in_first),
        .cfg_in_last   (cfg_in_last),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b1),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_first (cfg_out_first),
        .cfg_out_last  (cfg_out_last),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // INTERPOLANT BOOKKEEPING
    // Sampled 1 ns after each rising edge. lane_emit then shows the lanes decided in this cycle
    // from the NCO registers just loaded, and nco_valid the strobes registered from the last one.
    int cycle = 0;
    int decided = 0;                        // interpolants decided since RUN
    int registered = 0;                     // interpolants seen at the NCO output registers
    int strobe_cycle [int];
    int target [2 * COPIES];
    int force_cycle [2 * COPIES];
    int force_lane [2 * COPIES];
    int diverged [2 * COPIES];
    int outputs_changed [2 * COPIES];
    int errors = 0;

    initial begin
        for (int copy = 0; copy < 2 * COPIES; copy++) begin
            target[copy] = -1;
            force_cycle[copy] = -1;
            force_lane[copy] = -1;
            diverged[copy] = -1;
            outputs_changed[copy] = 0;
        end
    end

    // The perturbed interpolants are the four around the first cycle that decides both lanes
    // after SETTLE, so that each lane is measured.
    always @(posedge clk) begin
        #1;
        cycle++;
        if (target[0] < 0 && decided >= SETTLE && reference.lane_emit == 2'b11) begin
            for (int copy = 0; copy < 2 * COPIES; copy++)
                target[copy] = decided - 1 + copy % COPIES;
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (reference.lane_emit[lane]) begin
                strobe_cycle[decided] = cycle;
                decided++;
            end
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (reference.nco_valid[lane]) begin
                for (int copy = 0; copy < 2 * COPIES; copy++) begin
                    if (target[copy] == registered) begin
                        force_cycle[copy] = cycle;
                        force_lane[copy] = lane;
                    end
                end
                registered++;
            end
        end
    end

    // PERTURBED COPIES
    // Copies 0 to COPIES-1 change one interpolant's fractional interval, the others one
    // interpolant's carrier phase, each for the one cycle in which it leaves the NCO. The first
    // NCO register that then differs from the reference is the update the loop made from it.
    for (genvar copy = 0; copy < 2 * COPIES; copy++) begin : perturbed
        localparam bit TIMING = copy < COPIES;

        logic        copy_sym_valid;
        logic [11:0] copy_sym_i;
        logic [11:0] copy_sym_q;
        logic        copy_sym_pilot;
        logic        copy_cfg_in_ready;
        logic        copy_cfg_out_valid;
        logic [15:0] copy_cfg_out_data;
        logic        copy_cfg_out_first;
        logic        copy_cfg_out_last;
        logic [7:0]  copy_scan_out;
        logic [9:0]  mu_changed;
        logic [8:0]  phase_changed;

        tcr #(
            .BE_TAPS (BE_TAPS)
        ) dut (
            .clk           (clk),
            .rst_n         (rst_n),
            .adc_valid     (adc_valid),
            .adc_i0        (adc_i0),
            .adc_q0        (adc_q0),
            .adc_i1        (adc_i1),
            .adc_q1        (adc_q1),
            .sym_valid     (copy_sym_valid),
            .sym_ready     (1'b1),
            .sym_i         (copy_sym_i),
            .sym_q         (copy_sym_q),
            .sym_pilot     (copy_sym_pilot),
            .cfg_in_valid  (cfg_in_valid),
            .cfg_in_ready  (copy_cfg_in_ready),
            .cfg_in_data   (cfg_in_data),
            .cfg_in_first  (cfg_in_first),
            .cfg_in_last   (cfg_in_last),
            .cfg_out_valid (copy_cfg_out_valid),
            .cfg_out_ready (1'b1),
            .cfg_out_data  (copy_cfg_out_data),
            .cfg_out_first (copy_cfg_out_first),
            .cfg_out_last  (copy_cfg_out_last),
            .scan_en       (1'b0),
            .scan_in       (8'd0),
            .scan_out      (copy_scan_out)
        );

        // The force is released at the next rising edge, after the Farrow or the sine table
        // has taken the changed value and before the register reloads.
        always @(negedge clk) begin
            if (force_cycle[copy] == cycle) begin
                if (TIMING) begin
                    if (force_lane[copy] == 0) begin
                        mu_changed = reference.mu_copy_i0 ^ 10'h200;
                        force dut.mu_copy_i0 = mu_changed;
                        force dut.mu_copy_q0 = mu_changed;
                    end else begin
                        mu_changed = reference.mu_copy_i1 ^ 10'h200;
                        force dut.mu_copy_i1 = mu_changed;
                        force dut.mu_copy_q1 = mu_changed;
                    end
                end else begin
                    if (force_lane[copy] == 0) begin
                        phase_changed = reference.phase_index0 ^ 9'h100;
                        force dut.phase_index0 = phase_changed;
                    end else begin
                        phase_changed = reference.phase_index1 ^ 9'h100;
                        force dut.phase_index1 = phase_changed;
                    end
                end
                @(posedge clk);
                release dut.mu_copy_i0;
                release dut.mu_copy_q0;
                release dut.mu_copy_i1;
                release dut.mu_copy_q1;
                release dut.phase_index0;
                release dut.phase_index1;
            end
        end

        // Derotated outputs that differ before the loop answers must be exactly the one changed.
        // Registers are compared at the falling edge, once the cycle count has moved on.
        always @(negedge clk) begin
            if (diverged[copy] < 0) begin
                if (TIMING ? (dut.u_timing_nco.position != reference.u_timing_nco.position
                              || dut.u_timing_nco.corr_acc != reference.u_timing_nco.corr_acc)
                           : dut.u_carrier_nco.phase != reference.u_carrier_nco.phase)
                    diverged[copy] = cycle;
            end
            if (dut.u_timing_nco.position == reference.u_timing_nco.position
                && dut.u_carrier_nco.phase == reference.u_carrier_nco.phase) begin
                for (int lane = 0; lane < 2; lane++) begin
                    if (dut.rot_valid[lane] != reference.rot_valid[lane])
                        outputs_changed[copy]++;
                    else if (dut.rot_valid[lane] && (lane ? {dut.rot_i1, dut.rot_q1} != {reference.rot_i1, reference.rot_q1}
                                                          : {dut.rot_i0, dut.rot_q0} != {reference.rot_i0, reference.rot_q0}))
                        outputs_changed[copy]++;
                end
            end
        end
    end

    // CONFIGURATION PORT
    // Called at a falling edge; returns at the falling edge after the beat was taken.
    task automatic send_beat(input logic [15:0] data, input bit first, input bit last);
        cfg_in_valid = 1'b1;
        cfg_in_data = data;
        cfg_in_first = first;
        cfg_in_last = last;
        while (!cfg_in_ready)
            @(negedge clk);
        @(negedge clk);
        cfg_in_valid = 1'b0;
        cfg_in_first = 1'b0;
        cfg_in_last = 1'b0;
    endtask

    task automatic write_block(input logic [11:0] address, input logic [15:0] words [$]);
        send_beat({4'h1, address}, 1'b1, 1'b0);
        foreach (words[k])
            send_beat(words[k], 1'b0, k == words.size() - 1);
    endtask

    // SAMPLES
    // Random samples keep every interpolant and filter output distinct, so each change shows.
    always @(negedge clk) begin
        if (rst_n) begin
            adc_valid = 1'b1;
            adc_i0 = 10'($urandom_range(600) - 300);
            adc_q0 = 10'($urandom_range(600) - 300);
            adc_i1 = 10'($urandom_range(600) - 300);
            adc_q1 = 10'($urandom_range(600) - 300);
        end
    end

    // Every copy has answered, and the last change has had time to reach the derotator again.
    function automatic bit settled();
        if (target[0] < 0 || registered < target[0] + COPIES)
            return 1'b0;
        for (int copy = 0; copy < 2 * COPIES; copy++) begin
            if (diverged[copy] < 0 || cycle < diverged[copy] + 20)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // RUN
    int timing_least;
    int timing_most;
    int carrier_least;
    int carrier_most;
    int delay;
    logic [15:0] words [$];

    initial begin
        void'($urandom(7));
        repeat (5)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (5)
            @(negedge clk);

        // Step 1.875 samples (72 Msym/s), a small carrier offset and a low-pass prototype.
        words = '{16'h0000, 16'h1E00, 16'h0000, 16'h0040};
        write_block(REG_STEP, words);
        words = {};
        for (int d = 0; d < COEFS; d++)
            words.push_back(16'(300 + 1400 * (d + 1) / COEFS));
        write_block(REG_BE_COEF, words);
        words = '{CONTROL_RUN_LOOPS};
        write_block(REG_CONTROL, words);

        while (cycle < CYCLE_LIMIT && !settled())
            @(negedge clk);

        timing_least = CYCLE_LIMIT;
        timing_most = 0;
        carrier_least = CYCLE_LIMIT;
        carrier_most = 0;
        for (int copy = 0; copy < 2 * COPIES; copy++) begin
            if (force_cycle[copy] < 0 || diverged[copy] < 0) begin
                $display("FAIL: copy %0d, interpolant %0d: no NCO update differs", copy, target[copy]);
                errors++;
                continue;
            end
            if (outputs_changed[copy] != 1) begin
                $display("FAIL: copy %0d, interpolant %0d: %0d derotated outputs changed, expected 1",
                         copy, target[copy], outputs_changed[copy]);
                errors++;
            end
            delay = diverged[copy] - strobe_cycle[target[copy]];
            $display("%s loop: interpolant %0d (lane %0d) strobed in cycle %0d, NCO updated in cycle %0d, %0d cycles",
                     copy < COPIES ? "timing" : "carrier", target[copy], force_lane[copy],
                     strobe_cycle[target[copy]], diverged[copy], delay);
            if (copy < COPIES) begin
                timing_least = delay < timing_least ? delay : timing_least;
                timing_most = delay > timing_most ? delay : timing_most;
            end else begin
                carrier_least = delay < carrier_least ? delay : carrier_least;
                carrier_most = delay > carrier_most ? delay : carrier_most;
            end
        end

        // The least delay belongs to the interpolant that completes a filter window. The others
        // also wait for the next filter output, which the loop budget leaves out.
        $display("timing loop delay: %0d cycles (BE_TAPS %0d, %0d with the wait for the next filter output)",
                 timing_least, BE_TAPS, timing_most);
        $display("carrier loop delay: %0d cycles (BE_TAPS %0d, %0d with the wait for the next filter output)",
                 carrier_least, BE_TAPS, carrier_most);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
