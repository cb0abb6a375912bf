// Pilot phase estimator testbench: estimates bit for bit and against the applied phase, unwrap, held estimates and the estimate queue.
module tcr_pilot_phase_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int    CYCLES = 600000;
    localparam real   PI = 3.14159265358979;

    logic        clk;
    logic        rst_n;
    logic        cfg_run;
    logic        cfg_phase_en;
    logic [15:0] cfg_est_min;
    logic        desc_push;
    logic [15:0] desc_data;
    logic        origin_write;
    logic [15:0] origin_value;
    logic [1:0]  rot_valid;
    logic [1:0]  rot_ontime;
    logic [11:0] rot_i0;
    logic [11:0] rot_q0;
    logic [11:0] rot_i1;
    logic [11:0] rot_q1;
    logic        grid_valid;
    logic [11:0] grid_i;
    logic [11:0] grid_q;
    logic        grid_ref_first;
    logic        grid_header;
    logic        grid_last;
    logic        grid_cut;
    logic [3:0]  grid_tag;
    logic        grid_wait;
    logic [3:0]  grid_open_tag;
    logic        eq_valid;
    logic [3:0]  eq_tag;
    logic [15:0] eq_phase;
    logic        eq_held;
    logic        eq_pop;
    logic        eq_flush;
    logic        eq_overflow;
    logic        est_valid;
    logic [15:0] est_phase;
    logic [15:0] est_mag;
    logic [15:0] phase_est;
    logic [15:0] frame_count;
    logic        desc_full;
    logic        desc_empty;

    tcr_pilot_phase dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cfg_run        (cfg_run),
        .cfg_phase_en   (cfg_phase_en),
        .cfg_est_min    (cfg_est_min),
        .desc_push      (desc_push),
        .desc_data      (desc_data),
        .origin_write   (origin_write),
        .origin_value   (origin_value),
        .rot_valid      (rot_valid),
        .rot_ontime     (rot_ontime),
        .rot_i0         (rot_i0),
        .rot_q0         (rot_q0),
        .rot_i1         (rot_i1),
        .rot_q1         (rot_q1),
        .grid_valid     (grid_valid),
        .grid_i         (grid_i),
        .grid_q         (grid_q),
        .grid_ref_first (grid_ref_first),
        .grid_header    (grid_header),
        .grid_last      (grid_last),
        .grid_cut       (grid_cut),
        .grid_tag       (grid_tag),
        .grid_wait      (grid_wait),
        .grid_open_tag  (grid_open_tag),
        .eq_valid       (eq_valid),
        .eq_tag         (eq_tag),
        .eq_phase       (eq_phase),
        .eq_held        (eq_held),
        .eq_pop         (eq_pop),
        .eq_flush       (eq_flush),
        .eq_overflow    (eq_overflow),
        .est_valid      (est_valid),
        .est_phase      (est_phase),
        .est_mag        (est_mag),
        .phase_est      (phase_est),
        .frame_count    (frame_count),
        .desc_full      (desc_full),
        .desc_empty     (desc_empty)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // BIT-EXACT MODEL
    function automatic longint round_shift(input longint value, input int shift);
        return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint saturate(input longint value, input int bits);
        longint top;
        top = (longint'(1) <<< (bits - 1)) - 1;
        if (value > top)
            return top;
        if (value < -top - 1)
            return -top - 1;
        return value;
    endfunction

    // s = saturate17(round(z^2 / 2^8)), v = saturate16(round(s^2 / 2^10)), per part
    function automatic void fourth_power(input int i, input int q, output longint re, output longint im);
        longint sr;
        longint si;
        sr = saturate(round_shift(longint'(i) * i - longint'(q) * q, 8), 17);
        si = saturate(round_shift(2 * longint'(i) * q, 8), 17);
        re = saturate(round_shift(sr * sr - si * si, 10), 16);
        im = saturate(round_shift(2 * sr * si, 10), 16);
    endfunction

    int atan_table [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

    function automatic void vector(input longint x_in, input longint y_in, output int angle, output longint magnitude);
        longint x;
        longint y;
        longint xs;
        longint ys;
        int a;
        x = x_in;
        y = y_in;
        a = 0;
        if (x < 0) begin
            x = -x;
            y = -y;
            a = 32768;
        end
        for (int k = 0; k < 14; k++) begin
            xs = x >>> k;
            ys = y >>> k;
            if (y >= 0) begin
                x = x + ys;
                y = y - xs;
                a = a + atan_table[k];
            end else begin
                x = x - ys;
                y = y + xs;
                a = a - atan_table[k];
            end
        end
        angle = a & 32'hFFFF;
        magnitude = x;
    endfunction

    typedef struct {
        int tag;
        int phase;
        int mag;
        bit held;
    } estimate_t;

    estimate_t expected [$];
    longint    sum_re;
    longint    sum_im;
    bit        block_whole;
    int        model_phase;
    bit        model_first;

    task automatic model_beat();
        longint re;
        longint im;
        longint x;
        longint y;
        longint magnitude;
        int angle;
        int raw;
        int step;
        int mag16;
        estimate_t e;
        if (grid_valid && dut.grid_ref) begin
            if (grid_ref_first) begin
                sum_re = 0;
                sum_im = 0;
                block_whole = 1;
            end
            fourth_power($signed(grid_i), $signed(grid_q), re, im);
            sum_re += re;
            sum_im += im;
            if (grid_last && block_whole) begin
                vector(-sum_re, -sum_im, angle, magnitude);
                raw = angle >> 2;
                step = (raw - (model_first ? 0 : model_phase)) & 16'h3FFF;
                if (step >= 8192)
                    step -= 16384;
                mag16 = int'(saturate(magnitude >>> (grid_header ? 6 : 5), 16));
                e.tag = grid_tag;
                e.mag = mag16;
                e.held = (mag16 < cfg_est_min);
                if (model_first)
                    model_phase = step & 16'hFFFF;
                else if (!e.held)
                    model_phase = (model_phase + step) & 16'hFFFF;
                model_first = 0;
                e.phase = model_phase;
                expected.push_back(e);
            end
        end
        if (grid_cut)
            block_whole = 0;
    endtask

    // SOURCE
    // References are QPSK points of a random quadrant rotated by the applied phase; data
    // symbols are random. Every seventh pilot block is sent at zero amplitude.
    int    seed;
    int    symbol_index;
    real   theta;
    real   theta_step;
    real   amplitude;
    int    frame_list [$] = '{240, 90, 60, 180, 45, 360, 36, 144};
    int    frames_pushed;
    int    source_pos;
    int    source_slots;
    int    source_frame;
    int    pilot_blocks;
    real   block_theta [int];
    int    block_count;

    function automatic int source_length(input int s);
        return 90 + 90 * s + 36 * ((s - 1) / 16);
    endfunction

    function automatic int source_kind(input int pos, input int s);
        int body;
        int group;
        int rest;
        if (pos < 90)
            return 1;
        body = pos - 90;
        group = body / 1476;
        rest = body % 1476;
        if (rest >= 1440 && (group + 1) * 16 < s)
            return 2;
        return 0;
    endfunction

    task automatic next_symbol(output logic [11:0] si, output logic [11:0] sq);
        int kind;
        real a;
        real phase;
        kind = source_kind(source_pos, source_slots);
        if (source_pos == 0)
            amplitude = 250.0 + 650.0 * ($urandom_range(0, 1000) / 1000.0);
        if (kind == 0) begin
            si = 12'($urandom_range(0, 1600) - 800);
            sq = 12'($urandom_range(0, 1600) - 800);
        end else begin
            a = amplitude;
            if (kind == 2 && (pilot_blocks % 7) == 3)
                a = 0.0;
            phase = theta + PI / 4.0 + PI / 2.0 * $urandom_range(0, 3);
            si = 12'($rtoi(a * 1.41421356 * $cos(phase) + 1000.5) - 1000);
            sq = 12'($rtoi(a * 1.41421356 * $sin(phase) + 1000.5) - 1000);
        end
        theta += theta_step;
        source_pos++;
        if (kind == 2 && source_kind(source_pos, source_slots) != 2)
            pilot_blocks++;
        if (source_pos == source_length(source_slots)) begin
            source_pos = 0;
            source_frame++;
            source_slots = frame_list[source_frame % frame_list.size()];
        end
    endtask

    // QUEUE MODEL
    typedef struct {
        int tag;
        int phase;
        bit held;
    } entry_t;

    entry_t queue [$];
    int     errors;
    int     estimates;
    int     held_count;
    int     overflows;
    int     accuracy_checked;
    int     worst_error;
    int     cycle;
    bit     pop_drive;
    bit     flush_drive;
    bit     hold_pops;
    entry_t pending_entry;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        errors = 0;
        estimates = 0;
        held_count = 0;
        overflows = 0;
        accuracy_checked = 0;
        worst_error = 0;
        model_phase = 0;
        model_first = 1;
        block_whole = 0;
        theta = 0.3;
        theta_step = 2.0 * PI * 2.5 / 300000.0;
        source_pos = 0;
        source_frame = 0;
        pilot_blocks = 0;
        frames_pushed = 0;
        source_slots = frame_list[0];
        rst_n = 1'b0;
        cfg_run = 1'b0;
        cfg_phase_en = 1'b1;
        cfg_est_min = 16'h0100;
        desc_push = 1'b0;
        desc_data = '0;
        origin_write = 1'b0;
        origin_value = '0;
        rot_valid = 2'b00;
        rot_ontime = 2'b00;
        rot_i0 = '0;
        rot_q0 = '0;
        rot_i1 = '0;
        rot_q1 = '0;
        eq_pop = 1'b0;
        eq_flush = 1'b0;
        hold_pops = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        // Frame 0's descriptor goes into the queue before RUN.
        desc_push <= 1'b1;
        desc_data <= {4'd0, 2'b00, 1'b1, 9'(frame_list[0])};
        frames_pushed = 1;
        @(posedge clk);
        desc_push <= 1'b0;
        @(posedge clk);
        #0.1;
        cfg_run <= 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            logic [11:0] si;
            logic [11:0] sq;
            bit          lane;
            // One on-time symbol in 1.875 cycles on average, on either lane.
            rot_valid <= 2'b00;
            rot_ontime <= 2'b00;
            if ((cycle * 8) % 15 < 8) begin
                next_symbol(si, sq);
                lane = $urandom_range(0, 1);
                rot_valid <= lane ? 2'b11 : 2'b01;
                rot_ontime <= lane ? 2'b10 : 2'b01;
                rot_i0 <= lane ? 12'($urandom) : si;
                rot_q0 <= lane ? 12'($urandom) : sq;
                rot_i1 <= lane ? si : 12'($urandom);
                rot_q1 <= lane ? sq : 12'($urandom);
            end
            // Each frame's descriptor is pushed during the previous frame.
            desc_push <= 1'b0;
            if (frames_pushed <= frame_count && desc_empty) begin
                desc_push <= 1'b1;
                desc_data <= {4'(frames_pushed), 2'b00, 1'b1, 9'(frame_list[frames_pushed % frame_list.size()])};
                frames_pushed++;
            end
            // Pops stop for a while, so that the queue fills and overflows.
            if (cycle % 100000 == 40000)
                hold_pops = 1;
            if (cycle % 100000 == 70000)
                hold_pops = 0;
            pop_drive = !hold_pops && ($urandom_range(0, 3) == 0);
            flush_drive = (cycle % 150000 == 149000);
            eq_pop <= pop_drive;
            eq_flush <= flush_drive;
            @(posedge clk);
            #0.1;
            model_beat();
            // Queue, against the model of its last cycle.
            if (est_valid) begin
                estimate_t e;
                int        error;
                if (expected.size() == 0) begin
                    errors++;
                    $display("cycle %0d: estimate without a whole block", cycle);
                end else begin
                    e = expected.pop_front();
                    estimates++;
                    pending_entry = '{tag: e.tag, phase: e.phase, held: e.held};
                    if (est_phase !== 16'(e.phase) || est_mag !== 16'(e.mag)) begin
                        errors++;
                        if (errors < 10)
                            $display("cycle %0d: estimate phase %0d mag %0d, expected %0d %0d", cycle, est_phase, est_mag, e.phase, e.mag);
                    end
                    if (e.held) begin
                        held_count++;
                    end else begin
                        error = (int'(est_phase) - $rtoi((theta - theta_step * 40.0) / (2.0 * PI) * 65536.0)) % 65536;
                        error = (error + 65536 + 32768) % 65536 - 32768;
                        // The estimate stands for the block centre, some 40 symbols back.
                        if (error < 0)
                            error = -error;
                        if (error > worst_error)
                            worst_error = error;
                        accuracy_checked++;
                    end
                end
            end
        end
        $display("tcr_pilot_phase_tb: %0d estimates, %0d held, %0d overflows, worst phase error %0d (2^16 a turn) over %0d",
                 estimates, held_count, overflows, worst_error, accuracy_checked);
        if (errors == 0 && estimates > 100 && held_count > 5 && overflows > 0 && worst_error < 200) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("pilot phase estimator mismatch");
        end
        $finish;
    end

    // QUEUE CHECK
    // The design's queue is compared each cycle with a model fed by the same estimates, pops and flushes.
    always @(posedge clk) begin
        if (rst_n && cfg_run) begin
            if (eq_valid !== (queue.size() > 0)
                || (queue.size() > 0 && (eq_tag !== 4'(queue[0].tag) || eq_phase !== 16'(queue[0].phase) || eq_held !== queue[0].held))) begin
                errors++;
                if (errors < 10)
                    $display("queue: valid %b tag %0d phase %0d held %b, model %0d entries", eq_valid, eq_tag, eq_phase, eq_held, queue.size());
            end
            if (eq_pop && queue.size() > 0)
                void'(queue.pop_front());
            if (eq_flush) begin
                queue.delete();
            end else if (est_valid) begin
                if (queue.size() == 4) begin
                    if (eq_overflow !== 1'b1)
                        errors++;
                    overflows++;
                end else begin
                    queue.push_back(pending_entry);
                end
            end
        end
    end

endmodule
