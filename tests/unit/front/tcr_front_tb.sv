// Unit testbench of the front end, from the sample ring to the derotated interpolants.
`timescale 1ns/1ps

module tcr_front_tb;

    localparam longint ONE = 64'sd1 <<< 28;        // one sample in 6.28
    localparam real    PI = 3.141592653589793;

    // CLOCK, RESET AND STIMULUS
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.705 clk = !clk;

    logic        adc_valid = 1'b0;
    logic [9:0]  adc_i0 = '0;
    logic [9:0]  adc_q0 = '0;
    logic [9:0]  adc_i1 = '0;
    logic [9:0]  adc_q1 = '0;
    logic        cfg_run = 1'b0;
    logic        cfg_capture_start = 1'b0;
    logic [7:0]  cfg_lag = 8'd8;
    logic [31:0] cfg_step = 32'h2000_0000;
    logic [31:0] cfg_freq = 32'd0;
    logic [31:0] tim_prop = 32'd0;
    logic [31:0] tim_integ = 32'd0;
    logic        tim_upd = 1'b0;
    logic [31:0] car_prop = 32'd0;
    logic [31:0] car_integ = 32'd0;
    logic        cap_rd_req = 1'b0;
    logic [8:0]  cap_rd_addr = '0;

    // DESIGN
    logic            cap_rd_valid;
    logic [19:0]     cap_rd_data;
    logic            win_valid;
    logic [5:0][9:0] win_i;
    logic [5:0][9:0] win_q;
    logic            inc_sample_drop;
    logic            capture_busy;
    logic            capture_done;
    logic [1:0]      lane_emit;
    logic [1:0]      nco_valid;
    logic [1:0]      nco_ontime;
    logic [1:0]      nco_base0;
    logic            nco_base1;
    logic [9:0]      mu_copy_i0;
    logic [9:0]      mu_copy_q0;
    logic [9:0]      mu_copy_i1;
    logic [9:0]      mu_copy_q1;
    logic [31:0]     step_now;
    logic [8:0]      phase_index0;
    logic [8:0]      phase_index1;
    logic [31:0]     freq_now;
    logic [11:0]     sin0;
    logic [11:0]     cos0;
    logic [11:0]     sin1;
    logic [11:0]     cos1;
    logic [1:0]      far_valid;
    logic [1:0]      far_ontime;
    logic [11:0]     far_i0;
    logic [11:0]     far_q0;
    logic [11:0]     far_i1;
    logic [11:0]     far_q1;
    logic [1:0]      rot_valid;
    logic [1:0]      rot_ontime;
    logic [11:0]     rot_i0;
    logic [11:0]     rot_q0;
    logic [11:0]     rot_i1;
    logic [11:0]     rot_q1;

    tcr_sample_ring u_sample_ring (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .adc_valid         (adc_valid),
        .adc_i0            (adc_i0),
        .adc_q0            (adc_q0),
        .adc_i1            (adc_i1),
        .adc_q1            (adc_q1),
        .cfg_run           (cfg_run),
        .cfg_capture_start (cfg_capture_start),
        .cfg_lag           (cfg_lag),
        .cap_rd_req        (cap_rd_req),
        .cap_rd_addr       (cap_rd_addr),
        .cap_rd_valid      (cap_rd_valid),
        .cap_rd_data       (cap_rd_data),
        .win_valid         (win_valid),
        .win_i             (win_i),
        .win_q             (win_q),
        .inc_sample_drop   (inc_sample_drop),
        .capture_busy      (capture_busy),
        .capture_done      (capture_done)
    );

    tcr_timing_nco u_timing_nco (
        .clk        (clk),
        .scan_en    (1'b0),
        .rst_n      (rst_n),
        .cfg_run    (cfg_run),
        .cfg_step   (cfg_step),
        .tim_prop   (tim_prop),
        .tim_integ  (tim_integ),
        .tim_upd    (tim_upd),
        .win_valid  (win_valid),
        .lane_emit  (lane_emit),
        .nco_valid  (nco_valid),
        .nco_ontime (nco_ontime),
        .nco_base0  (nco_base0),
        .nco_base1  (nco_base1),
        .mu_copy_i0 (mu_copy_i0),
        .mu_copy_q0 (mu_copy_q0),
        .mu_copy_i1 (mu_copy_i1),
        .mu_copy_q1 (mu_copy_q1),
        .step_now   (step_now)
    );

    tcr_carrier_nco u_carrier_nco (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
        .cfg_run      (cfg_run),
        .cfg_freq     (cfg_freq),
        .car_prop     (car_prop),
        .car_integ    (car_integ),
        .lane_emit    (lane_emit),
        .phase_index0 (phase_index0),
        .phase_index1 (phase_index1),
        .freq_now     (freq_now)
    );

    tcr_sine_table u_sine_table (
        .clk          (clk),
        .scan_en      (1'b0),
        .lane1_valid  (nco_valid[1]),
        .phase_index0 (phase_index0),
        .phase_index1 (phase_index1),
        .sin0         (sin0),
        .cos0         (cos0),
        .sin1         (sin1),
        .cos1         (cos1)
    );

    tcr_farrow u_farrow (
        .clk        (clk),
        .scan_en    (1'b0),
        .rst_n      (rst_n),
        .cfg_run    (cfg_run),
        .win_i      (win_i),
        .win_q      (win_q),
        .nco_valid  (nco_valid),
        .nco_ontime (nco_ontime),
        .nco_base0  (nco_base0),
        .nco_base1  (nco_base1),
        .mu_copy_i0 (mu_copy_i0),
        .mu_copy_q0 (mu_copy_q0),
        .mu_copy_i1 (mu_copy_i1),
        .mu_copy_q1 (mu_copy_q1),
        .far_valid  (far_valid),
        .far_ontime (far_ontime),
        .far_i0     (far_i0),
        .far_q0     (far_q0),
        .far_i1     (far_i1),
        .far_q1     (far_q1)
    );

    tcr_derotator u_derotator (
        .clk        (clk),
        .scan_en    (1'b0),
        .rst_n      (rst_n),
        .cfg_run    (cfg_run),
        .far_valid  (far_valid),
        .far_ontime (far_ontime),
        .far_i0     (far_i0),
        .far_q0     (far_q0),
        .far_i1     (far_i1),
        .far_q1     (far_q1),
        .sin0       (sin0),
        .cos0       (cos0),
        .sin1       (sin1),
        .cos1       (cos1),
        .rot_valid  (rot_valid),
        .rot_ontime (rot_ontime),
        .rot_i0     (rot_i0),
        .rot_q0     (rot_q0),
        .rot_i1     (rot_i1),
        .rot_q1     (rot_q1)
    );

    // REFERENCE ARITHMETIC
    int errors = 0;
    int cycle = 0;

    function automatic int saturate12(int value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return value;
    endfunction

    function automatic int quarter(int index);
        return int'($floor(2047.0 * $sin(2.0 * PI * (real'(index) + 0.5) / 512.0) + 0.5));
    endfunction

    function automatic int sine(int index);
        int folded;
        folded = index[7] ? 127 - index[6:0] : index[6:0];
        return index[8] ? -quarter(folded) : quarter(folded);
    endfunction

    function automatic int cosine(int index);
        return sine((index + 128) % 512);
    endfunction

    function automatic int farrow(int xm1, int x0, int x1, int x2, int mu);
        int a;
        int b;
        int s;
        a = x2 - x1 - x0 + xm1;
        b = -x2 + 3 * x1 - x0 - xm1;
        s = ((a * mu + 128) >>> 8) + 4 * b;
        return saturate12(((s * mu + 2048) >>> 12) + 2 * x0);
    endfunction

    function automatic longint clamp(longint value, longint low, longint high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic longint signed32(logic [31:0] value);
        return longint'(signed'(value));
    endfunction

    // Deterministic generator so that every simulator draws the same stimulus.
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned draw();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[47:16];
    endfunction

    function automatic int draw_range(int low, int high);
        return low + int'(draw() % (high - low + 1));
    endfunction

    // NCO MODEL
    class front_model;
        longint      position;
        longint      corr_acc;
        bit          ontime_next;
        int unsigned phase;
        int          emitted;
        longint      lane_position [2];
        int unsigned lane_phase [2];
        bit          lane_ontime [2];
        longint      step_use;

        function new();
            clear();
        endfunction

        function void clear();
            position = 2 * ONE;
            corr_acc = 0;
            ontime_next = 1'b1;
            phase = 0;
            emitted = 0;
        endfunction

        function void advance(bit run, bit take, logic [31:0] step, logic [31:0] integ, logic [31:0] prop, bit upd,
                              logic [31:0] freq, logic [31:0] carrier_prop, logic [31:0] carrier_integ);
            longint      corr_total;
            longint      corr;
            longint      rest;
            int unsigned freq_use;
            emitted = 0;
            step_use = clamp(longint'(step) + signed32(integ), ONE + ONE / 4, 15 * ONE);
            if (!run) begin
                clear();
                return;
            end
            freq_use = freq + carrier_integ + carrier_prop;
            corr_total = corr_acc + (upd ? signed32(prop) : 64'sd0);
            if (take) begin
                rest = position - 2 * ONE;
                if (rest < 2 * ONE) begin
                    lane_position[0] = rest;
                    emitted = 1;
                    rest = rest + step_use;
                    if (rest < 2 * ONE) begin
                        lane_position[1] = rest;
                        emitted = 2;
                        rest = rest + step_use;
                    end
                end
                corr = clamp(corr_total, -ONE / 2, ONE / 2);
                position = rest + corr;
                corr_total = corr_total - corr;
                lane_phase[0] = phase;
                lane_phase[1] = phase + freq_use;
                phase = phase + freq_use * emitted;
                lane_ontime[0] = ontime_next;
                lane_ontime[1] = !ontime_next;
                if (emitted == 1)
                    ontime_next = !ontime_next;
            end
            corr_acc = clamp(corr_total, -(64'sd1 <<< 35), (64'sd1 <<< 35) - 1);
        endfunction
    endclass

    front_model model;
    front_model shadow;                 // the same inputs less one event, for the loop delay

    initial begin
        model = new();
        shadow = new();
    end

    // SAMPLE STREAM
    // Pairs written in run mode since RUN rose, as samples in time order.
    int stream_i [$];
    int stream_q [$];
    int capture_i [$];
    int capture_q [$];
    logic       last_valid = 1'b0;
    logic [9:0] last_i0;
    logic [9:0] last_q0;
    logic [9:0] last_i1;
    logic [9:0] last_q1;
    logic       last_run = 1'b0;
    int         takes = 0;
    int         written [3];            // pairs written by the end of the last three cycles
    bit         reading = 1'b0;
    int         lag_starts = 0;

    function automatic int sext10(logic [9:0] value);
        return int'(signed'(value));
    endfunction

    // EXPECTED INTERPOLANTS
    typedef struct {
        int seq;
        int lane;
        int decided;
        int far_i;
        int far_q;
        int rot_i;
        int rot_q;
        bit ontime;
    } interpolant_t;

    interpolant_t expect_far [$];
    interpolant_t expect_rot [$];
    interpolant_t expect_nco [2];
    bit           expect_nco_valid [2];
    int           expect_base [2];
    int           expect_mu [2];
    int           seq = 0;

    // Figures of what the run reached.
    int  emitted_two = 0;
    int  emitted_none = 0;
    int  base_negative = 0;
    int  step_clamped = 0;
    int  stalled_updates = 0;
    longint position_min = 64'sd1 <<< 40;
    longint position_max = -(64'sd1 <<< 40);

    // Loop delay measurement.
    bit  shadow_on = 1'b0;
    bit  drop_upd = 1'b0;               // the shadow misses this cycle's timing correction
    bit  keep_integ = 1'b0;             // the shadow keeps the carrier integral below
    logic [31:0] shadow_integ = 32'd0;
    int  diverged_seq = -1;
    int  event_cycle = -1;
    int  register_cycle = -1;
    int  output_cycle = -1;
    longint shadow_position_last;
    int unsigned shadow_phase_last;

    task automatic fail(string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk) begin
        int          base;
        int          mu;
        int          first;
        int          xi [4];
        int          xq [4];
        interpolant_t entry;

        if (rst_n) begin
            // Stream of pairs written by the ring in run mode and in capture.
            if (cfg_run && !last_run) begin
                stream_i.delete();
                stream_q.delete();
                takes = 0;
            end
            if (last_valid && cfg_run && !capture_busy) begin
                stream_i.push_back(sext10(last_i0));
                stream_i.push_back(sext10(last_i1));
                stream_q.push_back(sext10(last_q0));
                stream_q.push_back(sext10(last_q1));
            end

            // The reader starts as soon as LAG pairs are written, and not before.
            if (cfg_run && u_sample_ring.read_enable && !reading) begin
                reading = 1'b1;
                lag_starts++;
                if (written[1] < int'(cfg_lag) || written[2] >= (cfg_lag == 8'd0 ? 1 : int'(cfg_lag)))
                    fail($sformatf("reader started with %0d pairs written, lag %0d", written[1], cfg_lag));
            end
            if (!cfg_run)
                reading = 1'b0;
            written[2] = written[1];
            written[1] = written[0];
            written[0] = stream_i.size() / 2;

            if (last_valid && capture_busy) begin
                capture_i.push_back(sext10(last_i0));
                capture_i.push_back(sext10(last_i1));
                capture_q.push_back(sext10(last_q0));
                capture_q.push_back(sext10(last_q1));
            end

            // NCO outputs registered on the previous edge.
            for (int lane = 0; lane < 2; lane++) begin
                if (nco_valid[lane] !== expect_nco_valid[lane])
                    fail($sformatf("lane %0d strobe %b, expected %b", lane, nco_valid[lane], expect_nco_valid[lane]));
            end
            if (nco_valid[0] && expect_nco_valid[0]) begin
                if (signed'(nco_base0) != expect_base[0] || mu_copy_i0 != expect_mu[0] || mu_copy_q0 != expect_mu[0])
                    fail($sformatf("lane 0 base %0d mu %0d/%0d, expected %0d %0d", signed'(nco_base0), mu_copy_i0,
                                   mu_copy_q0, expect_base[0], expect_mu[0]));
                if (nco_ontime[0] != expect_nco[0].ontime)
                    fail("lane 0 on-time flag");
            end
            if (nco_valid[1] && expect_nco_valid[1]) begin
                if (int'(nco_base1) != expect_base[1] || mu_copy_i1 != expect_mu[1] || mu_copy_q1 != expect_mu[1])
                    fail($sformatf("lane 1 base %0d mu %0d/%0d, expected %0d %0d", nco_base1, mu_copy_i1,
                                   mu_copy_q1, expect_base[1], expect_mu[1]));
                if (nco_ontime[1] != expect_nco[1].ontime)
                    fail("lane 1 on-time flag");
            end
            if (u_timing_nco.position < ONE + ONE / 2 || u_timing_nco.position >= 17 * ONE + ONE / 2)
                fail($sformatf("position %0d outside [1.5, 17.5)", u_timing_nco.position));

            // Window at each take: pairs n to n+2 of the stream.
            if (win_valid && cfg_run) begin
                first = 2 * takes;
                if (stream_i.size() < first + 6) begin
                    fail("window took a pair that was never written");
                end else begin
                    for (int k = 0; k < 6; k++) begin
                        if (sext10(win_i[k]) != stream_i[first + k] || sext10(win_q[k]) != stream_q[first + k])
                            fail($sformatf("window w[%0d] of take %0d", k, takes));
                    end
                end
            end

            // Reference step with this cycle's inputs.
            model.advance(cfg_run, win_valid, cfg_step, tim_integ, tim_prop, tim_upd, cfg_freq, car_prop, car_integ);
            if (model.step_use != longint'(cfg_step) + signed32(tim_integ) && cfg_run)
                step_clamped++;
            if (tim_upd && !win_valid && cfg_run)
                stalled_updates++;
            if (model.position < position_min)
                position_min = model.position;
            if (model.position > position_max)
                position_max = model.position;
            if (win_valid && cfg_run && model.emitted == 0)
                emitted_none++;
            if (model.emitted == 2)
                emitted_two++;

            for (int lane = 0; lane < 2; lane++) begin
                expect_nco_valid[lane] = lane < model.emitted;
                if (lane < model.emitted) begin
                    base = int'(model.lane_position[lane] >>> 28);
                    mu = int'((model.lane_position[lane] >>> 18) & 1023);
                    if (model.lane_position[lane] < -ONE / 2 || model.lane_position[lane] >= 2 * ONE)
                        fail($sformatf("lane %0d position %0d outside [-0.5, 2)", lane, model.lane_position[lane]));
                    if (base < 0)
                        base_negative++;
                    first = 2 * takes + base + 1;
                    for (int k = 0; k < 4; k++) begin
                        xi[k] = stream_i[first + k];
                        xq[k] = stream_q[first + k];
                        if (sext10(win_i[base + 1 + k]) != xi[k] || sext10(win_q[base + 1 + k]) != xq[k])
                            fail($sformatf("lane %0d point %0d of the window", lane, k));
                    end
                    entry.seq = seq;
                    entry.lane = lane;
                    entry.decided = cycle;
                    entry.far_i = farrow(xi[0], xi[1], xi[2], xi[3], mu);
                    entry.far_q = farrow(xq[0], xq[1], xq[2], xq[3], mu);
                    entry.rot_i = saturate12((entry.far_i * cosine(model.lane_phase[lane] >> 23)
                                              + entry.far_q * sine(model.lane_phase[lane] >> 23) + 1024) >>> 11);
                    entry.rot_q = saturate12((entry.far_q * cosine(model.lane_phase[lane] >> 23)
                                              - entry.far_i * sine(model.lane_phase[lane] >> 23) + 1024) >>> 11);
                    entry.ontime = model.lane_ontime[lane];
                    expect_nco[lane] = entry;
                    expect_base[lane] = base;
                    expect_mu[lane] = mu;
                    expect_far.push_back(entry);
                    expect_rot.push_back(entry);
                    seq++;
                end
            end

            // Shadow model for the loop delay: the first interpolant that differs.
            if (shadow_on) begin
                if (u_timing_nco.position != shadow_position_last && register_cycle < 0 && event_cycle >= 0)
                    register_cycle = cycle;
                if (u_carrier_nco.phase != shadow_phase_last && register_cycle < 0 && event_cycle >= 0)
                    register_cycle = cycle;
                shadow.advance(cfg_run, win_valid, cfg_step, tim_integ, tim_prop, tim_upd && !drop_upd, cfg_freq,
                               car_prop, keep_integ ? shadow_integ : car_integ);
                if (diverged_seq < 0 && event_cycle >= 0) begin
                    for (int lane = 0; lane < 2; lane++) begin
                        if (diverged_seq < 0 && lane < model.emitted) begin
                            if (lane >= shadow.emitted || model.lane_position[lane] != shadow.lane_position[lane]
                                || model.lane_phase[lane] != shadow.lane_phase[lane])
                                diverged_seq = seq - model.emitted + lane;
                        end
                    end
                end
                shadow_position_last = shadow.position;
                shadow_phase_last = shadow.phase;
            end

            if (win_valid && cfg_run)
                takes++;

            // Farrow and derotator outputs in order.
            for (int lane = 0; lane < 2; lane++) begin
                if (far_valid[lane]) begin
                    if (expect_far.size() == 0) begin
                        fail("Farrow output without an interpolant");
                    end else begin
                        entry = expect_far.pop_front();
                        if (entry.lane != lane)
                            fail($sformatf("Farrow lane %0d, expected lane %0d", lane, entry.lane));
                        if (signed'(lane ? far_i1 : far_i0) != entry.far_i || signed'(lane ? far_q1 : far_q0) != entry.far_q)
                            fail($sformatf("Farrow lane %0d gave %0d %0d, expected %0d %0d", lane,
                                           signed'(lane ? far_i1 : far_i0), signed'(lane ? far_q1 : far_q0),
                                           entry.far_i, entry.far_q));
                    end
                end
                if (rot_valid[lane]) begin
                    if (expect_rot.size() == 0) begin
                        fail("derotated output without an interpolant");
                    end else begin
                        entry = expect_rot.pop_front();
                        if (entry.lane != lane)
                            fail($sformatf("derotated lane %0d, expected lane %0d", lane, entry.lane));
                        if ($isunknown(lane ? {rot_i1, rot_q1} : {rot_i0, rot_q0}))
                            fail("unknown derotated output");
                        if (signed'(lane ? rot_i1 : rot_i0) != entry.rot_i || signed'(lane ? rot_q1 : rot_q0) != entry.rot_q)
                            fail($sformatf("derotated lane %0d gave %0d %0d, expected %0d %0d", lane,
                                           signed'(lane ? rot_i1 : rot_i0), signed'(lane ? rot_q1 : rot_q0),
                                           entry.rot_i, entry.rot_q));
                        if (rot_ontime[lane] != entry.ontime)
                            fail($sformatf("derotated lane %0d on-time flag", lane));
                        if (entry.seq == diverged_seq)
                            output_cycle = cycle;
                    end
                end
            end
            if (expect_rot.size() != 0 && expect_rot[0].decided < cycle - 6)
                fail($sformatf("interpolant %0d never left", expect_rot[0].seq));
            if (rot_valid == 2'b10)
                fail("lane 1 without lane 0");
            if (rot_valid == 2'b11 && rot_ontime[0] && rot_ontime[1])
                fail("two on-time lanes in one cycle");
            if ($isunknown(rot_valid) || $isunknown(nco_valid) || $isunknown(win_valid))
                fail("unknown valid bit");

            // RUN low drops the interpolants in flight from the next edge on.
            if (!cfg_run) begin
                expect_far.delete();
                expect_rot.delete();
            end
        end

        if (!rst_n) begin
            model.clear();
            expect_far.delete();
            expect_rot.delete();
            expect_nco_valid[0] = 1'b0;
            expect_nco_valid[1] = 1'b0;
            stream_i.delete();
            stream_q.delete();
            takes = 0;
            reading = 1'b0;
        end

        last_valid = adc_valid && rst_n;
        last_i0 = adc_i0;
        last_q0 = adc_q0;
        last_i1 = adc_i1;
        last_q1 = adc_q1;
        last_run = cfg_run;
        cycle++;
    end

    // DRIVER
    // Inputs change on the falling edge, drawn by the policy below.
    int gap_percent = 0;
    int stall_left = 0;
    int update_percent = 0;
    int update_range = 0;               // largest correction, in 2^-28 samples
    bit force_upd = 1'b0;
    logic [31:0] force_prop = 32'd0;
    bit stall_updates = 1'b0;           // corrections only while the samples stall

    task automatic tick();
        @(negedge clk);
        if (stall_left > 0) begin
            adc_valid = 1'b0;
            stall_left--;
        end else begin
            adc_valid = draw_range(0, 99) >= gap_percent;
        end
        adc_i0 = 10'(draw());
        adc_q0 = 10'(draw());
        adc_i1 = 10'(draw());
        adc_q1 = 10'(draw());
        tim_upd = 1'b0;
        tim_prop = 32'd0;
        if (force_upd) begin
            tim_upd = 1'b1;
            tim_prop = force_prop;
            force_upd = 1'b0;
        end else if (update_percent > 0 && draw_range(0, 99) < update_percent && (!stall_updates || stall_left > 0)) begin
            tim_upd = 1'b1;
            tim_prop = draw_range(-update_range, update_range);
        end
    endtask

    task automatic ticks(int count);
        repeat (count)
            tick();
    endtask

    task automatic correct(real samples);
        force_upd = 1'b1;
        force_prop = longint'(samples * real'(ONE));
        tick();
    endtask

    task automatic drain();
        update_percent = 0;
        gap_percent = 0;
        ticks(40);
    endtask

    task automatic finish_stream();
        stall_left = int'(cfg_lag) + 20;
        ticks(int'(cfg_lag) + 20);
        if (expect_rot.size() != 0 || expect_far.size() != 0)
            fail($sformatf("%0d interpolants never left", expect_rot.size()));
    endtask

    task automatic start();
        @(negedge clk);
        cfg_run = 1'b1;
        ticks(30);
    endtask

    // TESTS
    task automatic test_window();
        int negative_before;

        cfg_step = 32'h1E00_0000;       // 1.875, 72 Msym/s
        cfg_freq = 32'h0123_4567;
        start();
        update_percent = 5;
        update_range = int'(ONE / 10);
        ticks(400);

        // Held position 0.02, correction -0.05.
        drain();
        cfg_step = 32'h2000_0000;
        ticks(20);
        correct(0.02 - real'(model.position - 2 * ONE) / real'(ONE));
        ticks(20);
        negative_before = base_negative;
        correct(-0.05);
        ticks(20);
        if (base_negative == negative_before)
            fail("the position never went below zero");
        correct(-0.45);
        ticks(20);
        correct(0.48);
        ticks(20);

        // Corrections while the samples stall.
        cfg_step = 32'h1E00_0000;
        ticks(20);
        stall_updates = 1'b1;
        update_percent = 30;
        update_range = int'(ONE / 2 - ONE / 20);
        for (int round = 0; round < 6; round++) begin
            stall_left = 60;
            ticks(80);
        end
        stall_updates = 1'b0;
        update_percent = 0;
        stall_left = 50;
        for (int k = 0; k < 9; k++)
            correct(-0.45);
        ticks(100);
        stall_left = 50;
        for (int k = 0; k < 9; k++)
            correct(0.45);
        ticks(100);

        // Corrections far beyond the accumulator range, in both directions.
        for (int sign = -1; sign <= 1; sign += 2) begin
            stall_left = 60;
            for (int k = 0; k < 40; k++)
                correct(sign * 7.9);
            ticks(300);
        end

        // Random steps, integrals, corrections and gaps.
        for (int round = 0; round < 24; round++) begin
            case (draw_range(0, 5))
                0: cfg_step = 32'h1400_0000;
                1: cfg_step = 32'h1E00_0000;
                2: cfg_step = 32'h2000_0000;
                3: cfg_step = 32'h3500_0000;
                4: cfg_step = 32'hD800_0000;
                default: cfg_step = 32'hF000_0000;
            endcase
            tim_integ = draw_range(-int'(ONE / 2), int'(ONE / 2));
            car_integ = draw();
            car_prop = draw();
            gap_percent = draw_range(0, 10);
            update_percent = draw_range(0, 20);
            update_range = int'(draw_range(1, 7) * ONE / 10);
            ticks(100);
        end
        tim_integ = 32'd0;

        // Stop and start again in mid-stream, with a longer lag.
        @(negedge clk);
        cfg_run = 1'b0;
        cfg_lag = 8'd40;
        ticks(3);
        start();
        ticks(100);

        // RUN low for a single cycle, as a write of 0 and then 1 gives, with
        // the pipeline full.
        for (int round = 0; round < 3; round++) begin
            @(negedge clk);
            cfg_run = 1'b0;
            @(negedge clk);
            cfg_run = 1'b1;
            ticks(80 + round);
        end

        // RUN low while corrections wait in the accumulator.
        stall_left = 60;
        ticks(50);
        for (int k = 0; k < 4; k++)
            correct(0.45);
        @(negedge clk);
        cfg_run = 1'b0;
        @(negedge clk);
        cfg_run = 1'b1;
        ticks(100);
        ticks(200);
        finish_stream();

        if (lag_starts != 6)
            fail($sformatf("reader started %0d times", lag_starts));
        if (emitted_two == 0 || emitted_none == 0 || step_clamped == 0 || stalled_updates == 0)
            fail($sformatf("coverage: two lanes %0d, no lane %0d, clamped steps %0d, stalled corrections %0d",
                           emitted_two, emitted_none, step_clamped, stalled_updates));
        $display("interpolants %0d, two-lane cycles %0d, empty takes %0d, base -1 %0d, clamped steps %0d",
                 seq, emitted_two, emitted_none, base_negative, step_clamped);
        $display("corrections while stalled %0d, position after update %0.4f to %0.4f samples", stalled_updates,
                 real'(position_min) / real'(ONE), real'(position_max) / real'(ONE));
    endtask

    bit capture_outstanding = 1'b0;

    always @(posedge clk) begin
        if (cap_rd_valid && !capture_outstanding)
            fail("capture read answer without a request");
    end

    task automatic capture_read(int index, output logic [19:0] data);
        int wait_cycles;
        @(negedge clk);
        capture_outstanding = 1'b1;
        cap_rd_req = 1'b1;
        cap_rd_addr = index[8:0];
        @(negedge clk);
        cap_rd_req = 1'b0;
        wait_cycles = 0;
        while (!cap_rd_valid && wait_cycles < 10) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (!cap_rd_valid)
            fail("capture read never answered");
        data = cap_rd_data;
        @(negedge clk);
        capture_outstanding = 1'b0;
    endtask

    task automatic test_capture();
        logic [19:0] data;
        int drops;
        int pairs;

        // Capture of 256 pairs with gaps, then drops until RUN.
        gap_percent = 20;
        ticks(10);
        @(negedge clk);
        cfg_capture_start = 1'b1;
        capture_i.delete();
        capture_q.delete();
        @(negedge clk);
        cfg_capture_start = 1'b0;
        if (!capture_busy || capture_done)
            fail("capture did not start");
        drops = 0;
        pairs = 0;
        while (capture_busy && pairs < 1000) begin
            tick();
            pairs++;
        end
        if (capture_busy || !capture_done)
            fail("capture did not finish");
        if (capture_i.size() != 512)
            fail($sformatf("capture wrote %0d samples", capture_i.size()));
        fork
            begin
                repeat (50) begin
                    @(posedge clk);
                    if (inc_sample_drop)
                        drops++;
                end
            end
            begin
                pairs = 0;
                repeat (50) begin
                    tick();
                    if (adc_valid)
                        pairs++;
                end
            end
        join
        if (drops < pairs - 2 || drops > pairs + 2)
            fail($sformatf("%0d drops for %0d pairs after the capture", drops, pairs));

        // Read-back of every sample.
        gap_percent = 0;
        for (int index = 0; index < 512; index++) begin
            capture_read(index, data);
            if (sext10(data[19:10]) != capture_i[index] || sext10(data[9:0]) != capture_q[index])
                fail($sformatf("captured sample %0d", index));
        end

        // While the loops run the read answers with zero.
        cfg_step = 32'h1E00_0000;
        cfg_lag = 8'd0;
        start();
        capture_read(17, data);
        if (data != 20'd0)
            fail("capture read while running gave data");
        drops = 0;
        repeat (20) begin
            @(posedge clk);
            if (inc_sample_drop)
                drops++;
        end
        if (drops != 0 || !capture_done)
            fail("drops while running, or done cleared by RUN");

        // RUN in the cycle of the last capture write ends it without done.
        @(negedge clk);
        cfg_run = 1'b0;
        cfg_capture_start = 1'b1;
        @(negedge clk);
        cfg_capture_start = 1'b0;
        capture_i.delete();
        capture_q.delete();
        while (capture_i.size() < 510)
            tick();
        cfg_run = 1'b1;
        tick();
        if (capture_busy || capture_done)
            fail("RUN with the last capture write left the capture busy or done");
        ticks(100);

        // A capture that RUN ends early.
        drain();
        @(negedge clk);
        cfg_run = 1'b0;
        cfg_capture_start = 1'b1;
        @(negedge clk);
        cfg_capture_start = 1'b0;
        ticks(100);
        if (!capture_busy || capture_done)
            fail("second capture not busy");
        @(negedge clk);
        cfg_run = 1'b1;
        @(negedge clk);
        if (capture_busy || capture_done)
            fail("RUN did not end the capture without done");
        ticks(200);
        finish_stream();
    endtask

    task automatic test_loop_delay();
        int timing_register;
        int timing_input;
        int carrier_register;
        int carrier_input;

        cfg_step = 32'h1E00_0000;
        cfg_freq = 32'h0400_0000;
        cfg_lag = 8'd1;
        start();
        ticks(100);

        // Timing loop: one proportional correction that the shadow misses.
        shadow_on = 1'b1;
        shadow.position = model.position;
        shadow.corr_acc = model.corr_acc;
        shadow.ontime_next = model.ontime_next;
        shadow.phase = model.phase;
        shadow_position_last = model.position;
        shadow_phase_last = model.phase;
        ticks(5);
        drop_upd = 1'b1;
        force_upd = 1'b1;
        force_prop = 32'(ONE * 3 / 10);
        tick();
        event_cycle = cycle;
        tick();
        drop_upd = 1'b0;
        ticks(20);
        timing_register = output_cycle - register_cycle;
        timing_input = output_cycle - event_cycle;

        // Carrier loop: a step of the integral that the shadow does not see.
        shadow.position = model.position;
        shadow.corr_acc = model.corr_acc;
        shadow.ontime_next = model.ontime_next;
        shadow.phase = model.phase;
        shadow_position_last = model.position;
        shadow_phase_last = model.phase;
        diverged_seq = -1;
        register_cycle = -1;
        output_cycle = -1;
        event_cycle = -1;
        shadow_integ = car_integ;
        keep_integ = 1'b1;
        @(negedge clk);
        while (lane_emit != 2'b01)
            @(negedge clk);
        car_integ = 32'h0200_0000;
        #1;
        event_cycle = cycle;
        ticks(20);
        carrier_register = output_cycle - register_cycle;
        carrier_input = output_cycle - event_cycle;
        finish_stream();

        $display("timing loop: %0d cycles from the loop filter output, %0d from the NCO register update",
                 timing_input, timing_register);
        $display("carrier loop: %0d cycles from the loop filter output, %0d from the NCO register update",
                 carrier_input, carrier_register);
        if (timing_register != 5 || timing_input != 6)
            fail("timing loop delay differs from the budget");
        if (carrier_register != 5 || carrier_input != 6)
            fail("carrier loop delay differs from the budget");
    endtask

    // LANE 1 ACTIVITY
    // Each group holds operands of lane 1 multipliers, or what they feed, sampled at the end of
    // every cycle with the valid bit of its own stage. A bit that changes between two cycles in
    // which its stage carries no lane 1 interpolant is a toggle of the idle lane. The change in
    // the first idle cycle, when an operand returns to its idle value, is counted apart and allowed.
    localparam int GROUPS = 5;

    bit           activity_on = 1'b0;
    logic [159:0] activity_value [GROUPS];
    logic [159:0] activity_last [GROUPS];
    bit           activity_valid [GROUPS];
    bit           activity_valid_last [GROUPS];
    int           idle_cycles [GROUPS];
    int           idle_toggles [GROUPS];
    int           leave_toggles [GROUPS];
    int           run_cycles = 0;
    int           lane1_cycles = 0;
    int           lane1_base [2];

    function automatic string group_name(int group);
        case (group)
            0: return "Farrow stage 1 operands";
            1: return "Farrow stage 2 operands";
            2: return "derotator product operands";
            3: return "derotator sums";
            default: return "derotated output";
        endcase
    endfunction

    function automatic int bits_changed(logic [159:0] current, logic [159:0] previous);
        int count;
        count = 0;
        for (int k = 0; k < 160; k++) begin
            if (current[k] !== previous[k])
                count++;
        end
        return count;
    endfunction

    always @(posedge clk) begin
        int changed;

        activity_value[0] = 160'({u_farrow.a_path[2], u_farrow.a_path[3], u_farrow.b_path[2], u_farrow.b_path[3],
                                  u_farrow.x0_path[2], u_farrow.x0_path[3], u_farrow.mu_signed[2],
                                  u_farrow.mu_signed[3]});
        activity_valid[0] = nco_valid[1];
        activity_value[1] = 160'({u_farrow.mu_stage2_signed[2], u_farrow.mu_stage2_signed[3], u_farrow.product2[2],
                                  u_farrow.product2[3], u_farrow.sum2[2], u_farrow.sum2[3]});
        activity_valid[1] = u_farrow.stage1_valid[1];
        activity_value[2] = 160'({u_derotator.in_i[1], u_derotator.in_q[1], u_derotator.sine[1],
                                  u_derotator.cosine[1], u_derotator.in_sum[1], u_derotator.cos_minus_sin[1],
                                  u_derotator.cos_plus_sin[1]});
        activity_valid[2] = far_valid[1];
        activity_value[3] = 160'({u_derotator.sum_i[1], u_derotator.sum_q[1]});
        activity_valid[3] = u_derotator.stage1_valid[1];
        activity_value[4] = 160'({rot_i1, rot_q1});
        activity_valid[4] = rot_valid[1];

        if (activity_on) begin
            run_cycles++;
            if (nco_valid[1]) begin
                lane1_cycles++;
                lane1_base[nco_base1]++;
            end
            for (int group = 0; group < GROUPS; group++) begin
                changed = bits_changed(activity_value[group], activity_last[group]);
                if (!activity_valid[group] && !activity_valid_last[group]) begin
                    idle_cycles[group]++;
                    idle_toggles[group] += changed;
                end else if (!activity_valid[group]) begin
                    leave_toggles[group] += changed;
                end
            end
        end

        activity_last = activity_value;
        activity_valid_last = activity_valid;
    end

    // LANE 1 CLOCK GATES
    // A lane 1 gate must pass exactly the edges that end a cycle with its valid bit set. A wider
    // enable loads held operands again and changes no value, so only its edges show it.
    localparam int GATES = 5;

    int gate_edges [GATES];
    int gate_loads [GATES];

    function automatic string gate_name(int gate);
        case (gate)
            0: return "Farrow stage 1 gate";
            1: return "Farrow output gate";
            2: return "sine index gate";
            3: return "derotator product gate";
            default: return "derotator output gate";
        endcase
    endfunction

    always @(posedge u_farrow.lane1_stage1_clk)
        if (activity_on)
            gate_edges[0]++;

    always @(posedge u_farrow.lane1_output_clk)
        if (activity_on)
            gate_edges[1]++;

    always @(posedge u_sine_table.lane1_index_clk)
        if (activity_on)
            gate_edges[2]++;

    always @(posedge u_derotator.lane1_product_clk)
        if (activity_on)
            gate_edges[3]++;

    always @(posedge u_derotator.lane1_output_clk)
        if (activity_on)
            gate_edges[4]++;

    always @(posedge clk) begin
        if (activity_on) begin
            gate_loads[0] += int'(nco_valid[1]);
            gate_loads[1] += int'(u_farrow.stage1_valid[1]);
            gate_loads[2] += int'(nco_valid[1]);
            gate_loads[3] += int'(far_valid[1]);
            gate_loads[4] += int'(u_derotator.stage1_valid[1]);
        end
    end

    task automatic test_lane1_idle();
        int sustained_cycles;
        int sustained_lane1;

        // Sustained 72 Msym/s workload with small timing corrections.
        cfg_step = 32'h1E00_0000;       // 1.875
        cfg_freq = 32'h0123_4567;
        car_integ = 32'h0004_5678;
        start();
        update_percent = 5;
        update_range = int'(ONE / 10);
        activity_on = 1'b1;
        ticks(4000);
        sustained_cycles = run_cycles;
        sustained_lane1 = lane1_cycles;

        // The lowest step and late corrections put lane 1 on its first base as well.
        cfg_step = 32'h1400_0000;       // 1.25
        update_percent = 0;
        for (int round = 0; round < 300; round++) begin
            correct(-0.45);
            ticks(draw_range(0, 3));
        end
        finish_stream();
        activity_on = 1'b0;

        $display("lane 1 valid in %0d of %0d cycles (%0.2f%%) at step 1.875", sustained_lane1, sustained_cycles,
                 100.0 * real'(sustained_lane1) / real'(sustained_cycles));
        $display("lane 1 interpolants on base 1: %0d, on base 2: %0d", lane1_base[0], lane1_base[1]);
        for (int group = 0; group < GROUPS; group++) begin
            $display("%s: %0d bit changes in %0d idle cycles, %0d on leaving a lane 1 interpolant",
                     group_name(group), idle_toggles[group], idle_cycles[group], leave_toggles[group]);
            if (idle_toggles[group] != 0)
                fail($sformatf("%s toggled %0d bits while lane 1 was idle", group_name(group), idle_toggles[group]));
            if (idle_cycles[group] == 0)
                fail($sformatf("%s never idle", group_name(group)));
        end
        for (int gate = 0; gate < GATES; gate++) begin
            $display("%s: %0d edges for %0d lane 1 cycles", gate_name(gate), gate_edges[gate], gate_loads[gate]);
            if (gate_edges[gate] != gate_loads[gate])
                fail($sformatf("%s passed %0d edges for %0d lane 1 cycles", gate_name(gate), gate_edges[gate],
                               gate_loads[gate]));
        end
        if (lane1_base[0] == 0 || lane1_base[1] == 0)
            fail("lane 1 did not use both of its bases");
    endtask

    // The reset is asserted between edges, as the asynchronous input does, and
    // released on a falling edge, as the synchronizer does.
    task automatic pulse_reset();
        #2.1;
        rst_n = 1'b0;
        cfg_run = 1'b0;
        #0.1;
        if (win_valid || nco_valid != 2'b00 || far_valid != 2'b00 || rot_valid != 2'b00 || cap_rd_valid
            || capture_busy || capture_done || inc_sample_drop || lane_emit != 2'b00)
            fail("a valid or status bit survived the reset");
        repeat (3)
            @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic test_reset();
        logic [19:0] data;

        // Reset in mid-traffic, then a start in the first cycle after it.
        cfg_step = 32'h1E00_0000;
        cfg_freq = 32'h0123_4567;
        update_percent = 10;
        update_range = int'(ONE / 4);
        start();
        ticks(100);
        pulse_reset();
        if (u_timing_nco.position != 2 * ONE || u_timing_nco.corr_acc != 0 || u_carrier_nco.phase != 0)
            fail("NCO state not cleared by the reset");
        cfg_run = 1'b1;
        ticks(200);

        // Reset during a capture, then a capture read in the first cycle after it.
        @(negedge clk);
        cfg_run = 1'b0;
        cfg_capture_start = 1'b1;
        @(negedge clk);
        cfg_capture_start = 1'b0;
        ticks(50);
        pulse_reset();
        capture_read(3, data);
        if (capture_busy || capture_done)
            fail("capture state not cleared by the reset");

        // Reset in the cycle after RUN rises.
        @(negedge clk);
        cfg_run = 1'b1;
        pulse_reset();
        start();
        ticks(200);
        finish_stream();
    endtask

    // SEQUENCE
    initial begin
        string test;
        int    seed;
        if (!$value$plusargs("test=%s", test))
            test = "window";
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
        repeat (5)
            @(negedge clk);
        rst_n = 1'b1;
        ticks(5);
        case (test)
            "window": test_window();
            "capture": test_capture();
            "loop_delay": test_loop_delay();
            "reset": test_reset();
            "lane1_idle": test_lane1_idle();
            default: fail($sformatf("unknown test %s", test));
        endcase
        if (errors == 0) begin
            $display("TEST PASS %s", test);
        end else begin
            $display("TEST FAIL %s with %0d errors", test, errors);
            $fatal(1, "test failed");
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("TEST FAIL watchdog");
        $fatal(1, "watchdog");
    end

endmodule
