// Detector unit testbench: random and extreme filter outputs checked against the error formulas.
module tcr_detector_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 2;
    localparam int CYCLES  = 20000;

    logic        clk;
    logic        rst_n;
    logic        cfg_run;
    logic [15:0] cfg_freq_trim;
    logic        be_valid;
    logic [15:0] be_upper_i;
    logic [15:0] be_upper_q;
    logic [15:0] be_lower_i;
    logic [15:0] be_lower_q;
    logic        det_valid;
    logic [15:0] det_et;
    logic [15:0] det_ef;

    tcr_detector dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_run       (cfg_run),
        .cfg_freq_trim (cfg_freq_trim),
        .be_valid      (be_valid),
        .be_upper_i    (be_upper_i),
        .be_upper_q    (be_upper_q),
        .be_lower_i    (be_lower_i),
        .be_lower_q    (be_lower_q),
        .det_valid     (det_valid),
        .det_et        (det_et),
        .det_ef        (det_ef)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // REFERENCE MODEL
    int expect_cycle [$];
    int expect_et [$];
    longint expect_power [$];                          // |u|^2 - |l|^2, trimmed at the check
    int trim_history [CYCLES];

    int errors;
    int outputs;
    int latency;
    int saturated_et;
    int saturated_ef;

    function automatic longint saturate16(input longint value);
        if (value > 32767)
            return 32767;
        else if (value < -32768)
            return -32768;
        else
            return value;
    endfunction

    function automatic longint round10(input longint value);
        return (value + 512) >>> 10;
    endfunction

    // Magnitudes from a few hundred, where neither error saturates, up to full scale.
    function automatic logic [15:0] draw(input int mode);
        int pick;
        pick = $urandom_range(9);
        if (pick < 2)
            return 16'($urandom);
        else if (pick < 5)
            return 16'($signed(16'($urandom)) >>> 6);
        else if (mode == 0 || pick < 7)
            return 16'($signed(16'($urandom)) >>> 3);
        else if (pick < 8)
            return 16'h8000;
        else
            return 16'h7fff;
    endfunction

    task automatic push_expected(input int cycle);
        longint ui;
        longint uq;
        longint li;
        longint lq;
        longint et;
        ui = longint'($signed(be_upper_i));
        uq = longint'($signed(be_upper_q));
        li = longint'($signed(be_lower_i));
        lq = longint'($signed(be_lower_q));
        et = saturate16(round10(ui * lq - uq * li));
        if (et == 32767 || et == -32768)
            saturated_et++;
        expect_cycle.push_back(cycle + LATENCY);
        expect_et.push_back(int'(et));
        expect_power.push_back(ui * ui + uq * uq - li * li - lq * lq);
    endtask

    task automatic drop_pending(input int cycle);
        while (expect_cycle.size() > 0 && expect_cycle[expect_cycle.size()-1] > cycle) begin
            void'(expect_cycle.pop_back());
            void'(expect_et.pop_back());
            void'(expect_power.pop_back());
        end
    endtask

    // OUTPUT CHECK
    // The trim is applied in the second stage, one cycle before the output.
    task automatic check_outputs(input int cycle);
        longint ef;
        if (det_valid !== 1'b1 && det_valid !== 1'b0) begin
            $error("cycle %0d: det_valid unknown", cycle);
            errors++;
        end
        if (det_valid !== 1'b1)
            return;
        if (expect_cycle.size() == 0) begin
            $error("cycle %0d: unexpected detector output", cycle);
            errors++;
            return;
        end
        if ($isunknown({det_et, det_ef})) begin
            $error("cycle %0d: unknown detector output", cycle);
            errors++;
        end
        ef = saturate16(saturate16(round10(expect_power[0]))
                        - longint'(trim_history[cycle-1]));
        if (ef == 32767 || ef == -32768)
            saturated_ef++;
        if (cycle != expect_cycle[0]) begin
            $error("cycle %0d: output expected in cycle %0d", cycle, expect_cycle[0]);
            errors++;
        end
        if (int'($signed(det_et)) != expect_et[0] || longint'($signed(det_ef)) != ef) begin
            $error("cycle %0d: et %0d ef %0d, expected et %0d ef %0d", cycle,
                   $signed(det_et), $signed(det_ef), expect_et[0], ef);
            errors++;
        end
        latency = LATENCY - (expect_cycle[0] - cycle);
        outputs++;
        void'(expect_cycle.pop_front());
        void'(expect_et.pop_front());
        void'(expect_power.pop_front());
    endtask

    // STIMULUS
    initial begin
        int seed;
        int mode;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        errors        = 0;
        outputs       = 0;
        latency       = -1;
        saturated_et  = 0;
        saturated_ef  = 0;
        mode          = 0;
        rst_n         = 1'b0;
        cfg_run       = 1'b0;
        cfg_freq_trim = '0;
        be_valid      = 1'b0;
        be_upper_i    = '0;
        be_upper_q    = '0;
        be_lower_i    = '0;
        be_lower_q    = '0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            check_outputs(cycle);

            if (cycle % 4000 == 100) begin
                drop_pending(cycle);
                cfg_run = 1'b0;
                mode    = (cycle / 4000) % 2;
            end else if (cycle % 4000 == 103) begin
                cfg_run = 1'b1;
            end

            if (cycle % 50 == 0) begin
                if ($urandom_range(3) == 0)
                    cfg_freq_trim = ($urandom_range(1) == 1) ? 16'h8000 : 16'h7fff;
                else
                    cfg_freq_trim = 16'($urandom);
            end
            trim_history[cycle] = int'($signed(cfg_freq_trim));

            be_valid   = cfg_run & ($urandom_range(2) != 0);
            be_upper_i = draw(mode);
            be_upper_q = draw(mode);
            be_lower_i = draw(mode);
            be_lower_q = draw(mode);
            if (be_valid) begin
                push_expected(cycle);
            end else begin
                be_upper_i = 'x;
                be_upper_q = 'x;
                be_lower_i = 'x;
                be_lower_q = 'x;
            end
        end

        if (latency != LATENCY)
            errors++;
        if (saturated_et == 0 || saturated_ef == 0)
            errors++;
        $display("tcr_detector: %0d outputs, latency %0d cycles, %0d et and %0d ef saturated, %0d errors",
                 outputs, latency, saturated_et, saturated_ef, errors);
        if (errors != 0)
            $fatal(1, "tcr_detector FAIL");
        $display("PASS");
        $finish;
    end

endmodule
