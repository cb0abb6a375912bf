// Band-edge unit testbench: random interpolant streams checked against the filter sums.
module tcr_band_edge_tb #(
    parameter int BE_TAPS = 7
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int COEFS   = (BE_TAPS + 1) / 2;
    localparam int CENTRE  = (BE_TAPS - 1) / 2;
    localparam int LATENCY = 4;
    localparam int CYCLES  = 6000;
    localparam int HISTORY = 2 * CYCLES;

    logic                  clk;
    logic                  rst_n;
    logic                  cfg_run;
    logic [12*COEFS-1:0]   cfg_be_coef;
    logic [1:0]            rot_valid;
    logic [1:0]            rot_ontime;
    logic [11:0]           rot_i0;
    logic [11:0]           rot_q0;
    logic [11:0]           rot_i1;
    logic [11:0]           rot_q1;
    logic                  be_valid;
    logic [15:0]           be_upper_i;
    logic [15:0]           be_upper_q;
    logic [15:0]           be_lower_i;
    logic [15:0]           be_lower_q;

    tcr_band_edge #(
        .BE_TAPS (BE_TAPS)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .cfg_run     (cfg_run),
        .cfg_be_coef (cfg_be_coef),
        .rot_valid   (rot_valid),
        .rot_ontime  (rot_ontime),
        .rot_i0      (rot_i0),
        .rot_q0      (rot_q0),
        .rot_i1      (rot_i1),
        .rot_q1      (rot_q1),
        .be_valid    (be_valid),
        .be_upper_i  (be_upper_i),
        .be_upper_q  (be_upper_q),
        .be_lower_i  (be_lower_i),
        .be_lower_q  (be_lower_q)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // REFERENCE MODEL
    int hist_i [HISTORY];
    int hist_q [HISTORY];
    int count;                                         // interpolants since the run started
    int coef [BE_TAPS];

    int expect_cycle [$];
    int expect_upper_i [$];
    int expect_upper_q [$];
    int expect_lower_i [$];
    int expect_lower_q [$];

    int errors;
    int outputs;
    int latency;
    int largest;

    function automatic int sign12(input logic [11:0] value);
        return int'($signed(value));
    endfunction

    function automatic int round_product(input int p, input int x);
        return (p * x + 1024) >>> 11;
    endfunction

    function automatic int saturate16(input int value);
        if (value > 32767)
            return 32767;
        else if (value < -32768)
            return -32768;
        else
            return value;
    endfunction

    function automatic int max_magnitude(input int largest_so_far, input int value);
        if (value > largest_so_far)
            return value;
        else if (-value > largest_so_far)
            return -value;
        else
            return largest_so_far;
    endfunction

    // Multiplies re + j im by j^turns.
    task automatic rotate(input int re, input int im, input int turns, output int out_re, output int out_im);
        case (((turns % 4) + 4) % 4)
            0: begin
                out_re = re;
                out_im = im;
            end
            1: begin
                out_re = -im;
                out_im = re;
            end
            2: begin
                out_re = -re;
                out_im = -im;
            end
            default: begin
                out_re = im;
                out_im = -re;
            end
        endcase
    endtask

    // Newest interpolant at index n, on-time centre at m = n - CENTRE. Taps m - d and m + d
    // share one rounded product of p[c-d] and x[m-d] + (-1)^d x[m+d], turned by j^d in the
    // upper filter and by (-j)^d in the lower one.
    task automatic push_expected(input int n, input int cycle);
        int upper_i;
        int upper_q;
        int lower_i;
        int lower_q;
        int m;
        int si;
        int sq;
        int ri;
        int rq;
        int turned_i;
        int turned_q;
        upper_i = 0;
        upper_q = 0;
        lower_i = 0;
        lower_q = 0;
        m = n - CENTRE;
        for (int d = 0; d <= CENTRE; d++) begin
            si = hist_i[m-d];
            sq = hist_q[m-d];
            if (d > 0 && d % 2 == 0) begin
                si += hist_i[m+d];
                sq += hist_q[m+d];
            end else if (d % 2 == 1) begin
                si -= hist_i[m+d];
                sq -= hist_q[m+d];
            end
            ri = round_product(coef[CENTRE-d], si);
            rq = round_product(coef[CENTRE-d], sq);
            rotate(ri, rq, d, turned_i, turned_q);
            upper_i += turned_i;
            upper_q += turned_q;
            rotate(ri, rq, -d, turned_i, turned_q);
            lower_i += turned_i;
            lower_q += turned_q;
        end
        expect_cycle.push_back(cycle + LATENCY);
        expect_upper_i.push_back(saturate16(upper_i));
        expect_upper_q.push_back(saturate16(upper_q));
        expect_lower_i.push_back(saturate16(lower_i));
        expect_lower_q.push_back(saturate16(lower_q));
    endtask

    task automatic accept(input int x_i, input int x_q, input int cycle);
        hist_i[count] = x_i;
        hist_q[count] = x_q;
        if (count >= BE_TAPS - 1 && (count - CENTRE) % 2 == 0)
            push_expected(count, cycle);
        count++;
    endtask

    task automatic load_coefs(input int mode);
        for (int k = 0; k < COEFS; k++) begin
            if (mode == 1)
                coef[k] = -2048;
            else if (mode == 2)
                coef[k] = ($urandom_range(1) == 1) ? 2047 : -2048;
            else
                coef[k] = int'($signed(12'($urandom)));
            cfg_be_coef[12*k +: 12] = 12'(coef[k]);
        end
        for (int k = COEFS; k < BE_TAPS; k++)
            coef[k] = coef[BE_TAPS-1-k];
    endtask

    // Mode 2 repeats a four-sample pattern that, with every coefficient at -2048, drives one
    // sum of every other output to its largest magnitude.
    function automatic logic [11:0] draw_sample(input int mode, input int index, input bit quadrature);
        if (mode == 2 && index % 4 == 0 && !quadrature)
            return 12'h800;
        else if (mode == 2 && index % 4 == 1 && quadrature)
            return 12'h800;
        else if (mode == 2 && index % 4 == 2 && !quadrature)
            return 12'h7ff;
        else if (mode == 2 && index % 4 == 3 && quadrature)
            return 12'h7ff;
        else if (mode == 0)
            return 12'($urandom);
        else if ($urandom_range(1) == 1)
            return 12'h800;
        else
            return 12'h7ff;
    endfunction

    task automatic drop_pending(input int cycle);
        while (expect_cycle.size() > 0 && expect_cycle[expect_cycle.size()-1] > cycle) begin
            void'(expect_cycle.pop_back());
            void'(expect_upper_i.pop_back());
            void'(expect_upper_q.pop_back());
            void'(expect_lower_i.pop_back());
            void'(expect_lower_q.pop_back());
        end
    endtask

    // OUTPUT CHECK
    task automatic check_outputs(input int cycle);
        int got_upper_i;
        int got_upper_q;
        int got_lower_i;
        int got_lower_q;
        if (be_valid !== 1'b1 && be_valid !== 1'b0) begin
            $error("cycle %0d: be_valid unknown", cycle);
            errors++;
        end
        if (be_valid !== 1'b1)
            return;
        if (expect_cycle.size() == 0) begin
            $error("cycle %0d: unexpected filter output", cycle);
            errors++;
            return;
        end
        if ($isunknown({be_upper_i, be_upper_q, be_lower_i, be_lower_q})) begin
            $error("cycle %0d: unknown filter output", cycle);
            errors++;
        end
        got_upper_i = int'($signed(be_upper_i));
        got_upper_q = int'($signed(be_upper_q));
        got_lower_i = int'($signed(be_lower_i));
        got_lower_q = int'($signed(be_lower_q));
        if (cycle != expect_cycle[0]) begin
            $error("cycle %0d: output expected in cycle %0d", cycle, expect_cycle[0]);
            errors++;
        end
        if (got_upper_i != expect_upper_i[0] || got_upper_q != expect_upper_q[0]
                || got_lower_i != expect_lower_i[0] || got_lower_q != expect_lower_q[0]) begin
            $error("cycle %0d: u = %0d %0d, l = %0d %0d, expected u = %0d %0d, l = %0d %0d", cycle,
                   got_upper_i, got_upper_q, got_lower_i, got_lower_q,
                   expect_upper_i[0], expect_upper_q[0], expect_lower_i[0], expect_lower_q[0]);
            errors++;
        end
        latency = LATENCY - (expect_cycle[0] - cycle);
        largest = max_magnitude(largest, got_upper_i);
        largest = max_magnitude(largest, got_upper_q);
        largest = max_magnitude(largest, got_lower_i);
        largest = max_magnitude(largest, got_lower_q);
        outputs++;
        void'(expect_cycle.pop_front());
        void'(expect_upper_i.pop_front());
        void'(expect_upper_q.pop_front());
        void'(expect_lower_i.pop_front());
        void'(expect_lower_q.pop_front());
    endtask

    // STIMULUS
    initial begin
        int seed;
        int draw;
        int sample_mode;
        int arrivals;
        logic [11:0] value_i [2];
        logic [11:0] value_q [2];

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        errors      = 0;
        outputs     = 0;
        latency     = -1;
        largest     = 0;
        count       = 0;
        rst_n       = 1'b0;
        cfg_run     = 1'b0;
        rot_valid   = 2'b00;
        rot_ontime  = 2'b00;
        rot_i0      = '0;
        rot_q0      = '0;
        rot_i1      = '0;
        rot_q1      = '0;
        sample_mode = 0;
        load_coefs(0);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            check_outputs(cycle);

            // Phases: random, extreme values, and a run restart with traffic in flight.
            if (cycle % 1000 == 10) begin
                drop_pending(cycle);
                cfg_run = 1'b0;
                count   = 0;
                load_coefs((cycle / 1000) % 3);
                sample_mode = (cycle / 1000 == 1) ? 2 : (cycle / 1000) % 2;
            end else if (cycle % 1000 == 13) begin
                cfg_run = 1'b1;
            end

            rot_valid  = 2'b00;
            rot_ontime = 2'b00;
            if (cfg_run) begin
                draw = $urandom_range(99);
                if (cycle % 500 > 450)
                    arrivals = (draw < 80) ? 0 : 1;
                else if (draw < 15)
                    arrivals = 0;
                else if (draw < 70)
                    arrivals = 1;
                else
                    arrivals = 2;
                for (int lane = 0; lane < arrivals; lane++) begin
                    value_i[lane] = draw_sample(sample_mode, count, 1'b0);
                    value_q[lane] = draw_sample(sample_mode, count, 1'b1);
                    rot_ontime[lane] = (count % 2 == 0);
                    rot_valid[lane] = 1'b1;
                    accept(sign12(value_i[lane]), sign12(value_q[lane]), cycle);
                end
            end
            // Lanes without a valid carry unknown values, which must never reach an output.
            rot_i0 = rot_valid[0] ? value_i[0] : 'x;
            rot_q0 = rot_valid[0] ? value_q[0] : 'x;
            rot_i1 = rot_valid[1] ? value_i[1] : 'x;
            rot_q1 = rot_valid[1] ? value_q[1] : 'x;
        end

        if (expect_cycle.size() > 4)
            errors++;
        if (latency != LATENCY)
            errors++;
        if (outputs < CYCLES / 4)
            errors++;
        $display("tcr_band_edge BE_TAPS=%0d: %0d outputs, latency %0d cycles, largest sum %0d, %0d errors",
                 BE_TAPS, outputs, latency, largest, errors);
        if (errors != 0)
            $fatal(1, "tcr_band_edge BE_TAPS=%0d FAIL", BE_TAPS);
        $display("PASS");
        $finish;
    end

endmodule
