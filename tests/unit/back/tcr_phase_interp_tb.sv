// Phase interpolator testbench: period parameters and derotated symbols bit for bit, in all three modes.
module tcr_phase_interp_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  PERIODS = 600;
    localparam int  LATENCY = 4;
    localparam real PI = 3.14159265358979;

    logic        clk;
    logic        rst_n;
    logic        cfg_run;
    logic        cfg_phase_en;
    logic        cmd_valid;
    logic [1:0]  cmd_mode;
    logic [15:0] cmd_left;
    logic [15:0] cmd_right;
    logic [12:0] cmd_distance;
    logic        cmd_left_header;
    logic        cmd_ready;
    logic        in_valid;
    logic        in_first;
    logic        in_ref;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        out_valid;
    logic [11:0] out_i;
    logic [11:0] out_q;
    logic        out_pilot;

    tcr_phase_interp dut (
        .clk             (clk),
        .scan_en         (1'b0),
        .rst_n           (rst_n),
        .cfg_run         (cfg_run),
        .cfg_phase_en    (cfg_phase_en),
        .cmd_valid       (cmd_valid),
        .cmd_mode        (cmd_mode),
        .cmd_left        (cmd_left),
        .cmd_right       (cmd_right),
        .cmd_distance    (cmd_distance),
        .cmd_left_header (cmd_left_header),
        .cmd_ready       (cmd_ready),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_ref          (in_ref),
        .in_i            (in_i),
        .in_q            (in_q),
        .out_valid       (out_valid),
        .out_i           (out_i),
        .out_q           (out_q),
        .out_pilot       (out_pilot)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // MODEL
    function automatic int table_value(input int index, input bit cosine);
        real angle;
        real value;
        int  magnitude;
        angle = 2.0 * PI * (index + 0.5) / 512.0;
        value = cosine ? $cos(angle) : $sin(angle);
        magnitude = $rtoi($floor(2047.0 * ((value < 0.0) ? -value : value) + 0.5));
        return (value < 0.0) ? -magnitude : magnitude;
    endfunction

    function automatic int saturate12(input longint value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return int'(value);
    endfunction

    typedef struct {
        int  i;
        int  q;
        bit  pilot;
    } symbol_t;

    symbol_t   expected [$];
    bit [31:0] model_start;
    bit [31:0] model_step;
    bit        model_bypass;

    task automatic model_params(input int mode, input int left, input int right, input int distance, input bit header);
        int     delta;
        longint quotient;
        longint half;
        delta = (right - left) & 16'hFFFF;
        if (delta >= 32768)
            delta -= 65536;
        model_bypass = (mode == 0);
        if (mode != 2 || distance == 0) begin
            model_start = {16'(left), 16'h0000};
            model_step = 0;
        end else begin
            // h = sign(D) floor((|D| 2^16 + L) / 2L), with the distance 2L in half symbols
            quotient = ((longint'(delta < 0 ? -delta : delta) <<< 16) + distance / 2) / distance;
            half = (delta < 0) ? -quotient : quotient;
            model_start = 32'({16'(left), 16'h0000} + half * (header ? 155 : 37));
            model_step = 32'(2 * half);
        end
    endtask

    task automatic model_symbol(input bit [31:0] phase, input int si, input int sq, input bit pilot, input bit bypass);
        int      index;
        int      s;
        int      c;
        symbol_t e;
        index = int'(phase[31:23]);
        s = table_value(index, 0);
        c = table_value(index, 1);
        e.pilot = pilot;
        if (bypass) begin
            e.i = si;
            e.q = sq;
        end else begin
            e.i = saturate12((longint'(si) * c + longint'(sq) * s + 1024) >>> 11);
            e.q = saturate12((longint'(sq) * c - longint'(si) * s + 1024) >>> 11);
        end
        expected.push_back(e);
    endtask

    // STIMULUS
    int   seed;
    int   errors;
    int   outputs;
    int   modes [3];
    int   checked_params;

    // Inputs change a little after the clock edge, away from the sampling edge.
    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        errors = 0;
        outputs = 0;
        checked_params = 0;
        modes = '{0, 0, 0};
        rst_n = 1'b0;
        cfg_run = 1'b0;
        cfg_phase_en = 1'b1;
        cmd_valid = 1'b0;
        cmd_mode = '0;
        cmd_left = '0;
        cmd_right = '0;
        cmd_distance = '0;
        cmd_left_header = 1'b0;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_ref = 1'b0;
        in_i = '0;
        in_q = '0;
        repeat (4) step();
        rst_n <= 1'b1;
        repeat (2) step();
        cfg_run <= 1'b1;
        step();
        for (int period = 0; period < PERIODS; period++) begin
            int        mode;
            int        left;
            int        right;
            int        distance;
            bit        header;
            int        count;
            bit [31:0] phase;
            mode = (period % 5 == 0) ? 0 : ((period % 5 == 1) ? 1 : 2);
            left = $urandom_range(0, 65535);
            right = (left + $urandom_range(0, 16384) - 8192) & 16'hFFFF;
            if (period % 37 == 5)
                right = (left + 32768) & 16'hFFFF;
            header = $urandom_range(0, 1);
            distance = (period % 23 == 7) ? 8191 : $urandom_range(72, 3300);
            modes[mode]++;
            if (period % 41 == 9)
                cfg_phase_en <= 1'b0;
            if (period % 41 == 12)
                cfg_phase_en <= 1'b1;
            // A command while the division runs starts it again.
            if (period % 29 == 3) begin
                cmd_valid <= 1'b1;
                cmd_mode <= 2'd2;
                cmd_left <= 16'($urandom);
                cmd_right <= 16'($urandom);
                cmd_distance <= 13'd500;
                step();
                cmd_valid <= 1'b0;
                repeat ($urandom_range(1, 20)) step();
            end
            cmd_valid <= 1'b1;
            cmd_mode <= 2'(mode);
            cmd_left <= 16'(left);
            cmd_right <= 16'(right);
            cmd_distance <= 13'(distance);
            cmd_left_header <= header;
            step();
            cmd_valid <= 1'b0;
            step();
            while (!cmd_ready)
                step();
            model_params(mode, left, right, distance, header);
            if (dut.next_start !== model_start || dut.next_step !== model_step || dut.next_bypass !== model_bypass) begin
                errors++;
                if (errors < 10)
                    $display("period %0d mode %0d: start %h step %h, expected %h %h", period, mode,
                             dut.next_start, dut.next_step, model_start, model_step);
            end
            checked_params++;
            count = $urandom_range(1, 120);
            phase = model_start;
            for (int k = 0; k < count; k++) begin
                int si;
                int sq;
                bit pilot;
                si = (k % 17 == 3) ? -2048 : $urandom_range(0, 4095) - 2048;
                sq = (k % 19 == 5) ? 2047 : $urandom_range(0, 4095) - 2048;
                pilot = $urandom_range(0, 1);
                in_valid <= 1'b1;
                in_first <= (k == 0);
                in_ref <= pilot;
                in_i <= 12'(si);
                in_q <= 12'(sq);
                model_symbol(phase, si, sq, pilot, model_bypass || !cfg_phase_en);
                phase = phase + model_step;
                step();
                in_valid <= 1'b0;
                if ($urandom_range(0, 2) == 0)
                    repeat ($urandom_range(1, 3)) step();
            end
            repeat (LATENCY + 2) step();
        end
        repeat (10) step();
        $display("tcr_phase_interp_tb: %0d periods (%0d bypass, %0d hold, %0d interpolated), %0d symbols",
                 checked_params, modes[0], modes[1], modes[2], outputs);
        if (errors == 0 && expected.size() == 0 && outputs > 10000) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors, %0d symbols missing", errors, expected.size());
            $error("phase interpolator mismatch");
        end
        $finish;
    end

    // OUTPUT CHECK
    always @(posedge clk) begin
        if (out_valid === 1'b1) begin
            symbol_t e;
            if (expected.size() == 0) begin
                errors++;
                $display("unexpected output symbol");
            end else begin
                e = expected.pop_front();
                outputs++;
                if (out_i !== 12'(e.i) || out_q !== 12'(e.q) || out_pilot !== e.pilot) begin
                    errors++;
                    if (errors < 10)
                        $display("symbol %0d: %0d %0d %b, expected %0d %0d %b", outputs, $signed(out_i), $signed(out_q),
                                 out_pilot, e.i, e.q, e.pilot);
                end
            end
        end
    end

endmodule
