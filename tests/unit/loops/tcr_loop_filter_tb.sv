// Loop filter unit testbench: gains, integrator saturation, the proportional clear and the clear while the loop is open.
module tcr_loop_filter_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 2;
    localparam int CYCLES  = 20000;

    logic        clk;
    logic        rst_n;
    logic        run;
    logic        enable;
    logic        prop_clear;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
    logic        err_valid;
    logic [15:0] err;
    logic [31:0] prop;
    logic [31:0] integ;
    logic        upd;

    tcr_loop_filter dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .run       (run),
        .enable    (enable),
        .prop_clear (prop_clear),
        .kp_shift  (kp_shift),
        .ki_shift  (ki_shift),
        .err_valid (err_valid),
        .err       (err),
        .prop      (prop),
        .integ     (integ),
        .upd       (upd)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // REFERENCE MODEL
    // An error taken in cycle c updates the outputs seen in cycle c+2 if the loop is closed in
    // cycles c and c+1; an open loop in cycle c clears the outputs seen in cycle c+1. A proportional
    // clear in cycle c+1 zeroes the proportional output instead and leaves that error out of the
    // integrator.
    bit     closed_history [CYCLES];
    bit     valid_history [CYCLES];
    bit     clear_history [CYCLES];
    longint error_history [CYCLES];
    int     kp_history [CYCLES];
    int     ki_history [CYCLES];

    longint model_prop;
    longint model_integ;                               // 48 bits, 16 below the output
    int     errors;
    int     updates;
    int     latency;
    int     clears;
    int     dropped_terms;
    int     saturated_high;
    int     saturated_low;

    task automatic check_outputs(input int cycle);
        bit expect_upd;
        expect_upd = 1'b0;
        if (cycle >= 1 && !closed_history[cycle-1]) begin
            model_prop  = 0;
            model_integ = 0;
            clears++;
        end else if (cycle >= 2 && valid_history[cycle-2] && closed_history[cycle-2] && clear_history[cycle-1]) begin
            expect_upd  = 1'b1;
            model_prop  = 0;
            dropped_terms++;
        end else if (cycle >= 2 && valid_history[cycle-2] && closed_history[cycle-2]) begin
            expect_upd  = 1'b1;
            model_prop  = (error_history[cycle-2] * 65536) >>> kp_history[cycle-2];
            model_integ = model_integ + ((error_history[cycle-2] * 64'sd4294967296) >>> ki_history[cycle-2]);
            if (model_integ > 64'sh7fff_ffff_ffff) begin
                model_integ = 64'sh7fff_ffff_ffff;
                saturated_high++;
            end else if (model_integ < -64'sh8000_0000_0000) begin
                model_integ = -64'sh8000_0000_0000;
                saturated_low++;
            end
        end else if (cycle >= 1 && clear_history[cycle-1]) begin
            model_prop = 0;
        end
        if ($isunknown({upd, prop, integ})) begin
            $error("cycle %0d: unknown filter output", cycle);
            errors++;
        end
        if (upd !== expect_upd || longint'($signed(prop)) != model_prop
                || longint'($signed(integ)) != (model_integ >>> 16)) begin
            $error("cycle %0d: upd %b prop %0d integ %0d, expected upd %b prop %0d integ %0d", cycle,
                   upd, $signed(prop), $signed(integ), expect_upd, model_prop, model_integ >>> 16);
            errors++;
        end
        if (expect_upd) begin
            updates++;
            latency = LATENCY;
        end
    endtask

    // STIMULUS
    initial begin
        int seed;
        int phase;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        errors         = 0;
        updates        = 0;
        latency        = -1;
        clears         = 0;
        dropped_terms  = 0;
        saturated_high = 0;
        saturated_low  = 0;
        model_prop     = 0;
        model_integ    = 0;
        rst_n          = 1'b0;
        run            = 1'b0;
        enable         = 1'b0;
        prop_clear     = 1'b0;
        kp_shift       = 5'd12;
        ki_shift       = 5'd8;
        err_valid      = 1'b0;
        err            = '0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            check_outputs(cycle);
            phase = cycle / 2000;

            // Each phase opens the loop once, by run or by enable, with an error in flight.
            if (cycle % 2000 == 7) begin
                run    = (phase % 2 == 1);
                enable = (phase % 2 == 0);
            end else if (cycle % 2000 == 11) begin
                run    = 1'b1;
                enable = 1'b1;
            end

            if (cycle % 97 == 0) begin
                kp_shift = 5'($urandom);
                ki_shift = 5'($urandom);
            end
            if (phase == 3 || phase == 4) begin
                kp_shift = 5'd0;
                ki_shift = 5'd0;
            end

            err_valid = ($urandom_range(3) == 0) || (cycle % 2000 == 6);
            prop_clear = (phase != 3) && (phase != 4) && ($urandom_range(15) == 0);
            if (phase == 3)
                err = 16'h7fff;
            else if (phase == 4)
                err = 16'h8000;
            else if ($urandom_range(7) == 0)
                err = ($urandom_range(1) == 1) ? 16'h8000 : 16'h7fff;
            else
                err = 16'($urandom);

            if (!err_valid)
                err = 'x;
            closed_history[cycle] = run & enable;
            valid_history[cycle]  = err_valid;
            clear_history[cycle]  = prop_clear;
            error_history[cycle]  = longint'($signed(err));
            kp_history[cycle]     = int'(kp_shift);
            ki_history[cycle]     = int'(ki_shift);
        end

        if (latency != LATENCY)
            errors++;
        if (saturated_high == 0 || saturated_low == 0 || clears < 20 || dropped_terms < 20)
            errors++;
        $display("tcr_loop_filter: %0d updates, latency %0d cycles, %0d high and %0d low saturations, %0d terms dropped, %0d errors",
                 updates, latency, saturated_high, saturated_low, dropped_terms, errors);
        if (errors != 0)
            $fatal(1, "tcr_loop_filter FAIL");
        $display("PASS");
        $finish;
    end

endmodule
