// Reference phase estimator testbench: estimates and slopes bit for bit against the model, their timing, and the estimate queue.
module tcr_pilot_phase_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_SYMBOLS    = 262144;
    localparam int MAX_REFERENCES = 1024;
    localparam int TURN_LATENCY   = 5;      // sampling edge of the last known symbol to the CORDIC load
    localparam int CORDIC_CYCLES  = 15;     // CORDIC load to its result register, and to the next load

    logic        clk;
    logic        rst_n;
    logic        cfg_run;
    logic        cfg_phase_en;
    logic [15:0] cfg_est_min;
    logic [17:0] cfg_scramble_a;
    logic [17:0] cfg_scramble_b;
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
    logic        slope_valid;
    logic [15:0] slope_err;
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
        .cfg_scramble_a (cfg_scramble_a),
        .cfg_scramble_b (cfg_scramble_b),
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
        .slope_valid    (slope_valid),
        .slope_err      (slope_err),
        .phase_est      (phase_est),
        .frame_count    (frame_count),
        .desc_full      (desc_full),
        .desc_empty     (desc_empty)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // MODEL VECTORS
    // est_params.hex: symbols, EST_MIN, SCRAMBLE_A, SCRAMBLE_B, first origin value, origin
    // writes, descriptors, references. Each reference: last known symbol, tag, held and
    // slope-valid flags, phase, magnitude, slope error and slope magnitude.
    string       folder;
    logic [31:0] params [8];
    logic [23:0] symbols [MAX_SYMBOLS];
    logic [35:0] origins [16];
    logic [15:0] descriptors [256];
    logic [91:0] references [MAX_REFERENCES];
    int          symbol_count;
    int          origin_count;
    int          descriptor_count;
    int          reference_count;

    task automatic load_vectors();
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors folder");
        $readmemh({folder, "/est_params.hex"}, params);
        symbol_count = int'(params[0]);
        origin_count = int'(params[5]);
        descriptor_count = int'(params[6]);
        reference_count = int'(params[7]);
        if (symbol_count > MAX_SYMBOLS || reference_count > MAX_REFERENCES || origin_count > 16 || descriptor_count > 256)
            $fatal(1, "vectors larger than the testbench arrays");
        $readmemh({folder, "/est_symbols.hex"}, symbols, 0, symbol_count - 1);
        $readmemh({folder, "/est_origins.hex"}, origins, 0, origin_count - 1);
        $readmemh({folder, "/est_descriptors.hex"}, descriptors, 0, descriptor_count - 1);
        $readmemh({folder, "/est_expect.hex"}, references, 0, reference_count - 1);
    endtask

    function automatic int ref_last(input int r);
        return int'(references[r][91:72]);
    endfunction

    // EXPECTED RESULTS IN TIME
    // The slope of a reference loads the CORDIC five edges after its last known symbol and
    // the phase follows when the CORDIC is free. A slope that finds it busy is skipped.
    typedef struct {
        longint at;
        int     reference;
    } timed_t;

    timed_t expected_slopes [$];
    timed_t expected_estimates [$];
    longint next_load;
    int     next_reference;
    int     skipped;
    int     slopes_seen;
    int     estimates_seen;
    int     held_seen;

    task automatic schedule(input int r, input longint sampled);
        longint slope_load;
        longint phase_load;
        bit     slope_ok;
        slope_ok = (sampled + TURN_LATENCY >= next_load);
        if (slope_ok) begin
            slope_load = sampled + TURN_LATENCY;
            next_load = slope_load + CORDIC_CYCLES;
            if (references[r][64])
                expected_slopes.push_back('{at: slope_load + CORDIC_CYCLES, reference: r});
        end else begin
            skipped++;
        end
        phase_load = (next_load > sampled + TURN_LATENCY) ? next_load : sampled + TURN_LATENCY;
        next_load = phase_load + CORDIC_CYCLES;
        expected_estimates.push_back('{at: phase_load + CORDIC_CYCLES, reference: r});
    endtask

    // STIMULUS
    int     seed;
    int     errors;
    longint edge_count;
    int     next_symbol;
    int     origin_index;
    int     dense_until;
    int     frames_pushed;
    int     overflows;
    bit     hold_pops;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        load_vectors();
        errors = 0;
        edge_count = 0;
        next_symbol = 0;
        origin_index = 0;
        dense_until = 0;
        frames_pushed = 0;
        overflows = 0;
        next_load = 0;
        next_reference = 0;
        skipped = 0;
        slopes_seen = 0;
        estimates_seen = 0;
        held_seen = 0;
        hold_pops = 0;
        rst_n = 1'b0;
        cfg_run = 1'b0;
        cfg_phase_en = 1'b1;
        cfg_est_min = 16'(params[1]);
        cfg_scramble_a = 18'(params[2]);
        cfg_scramble_b = 18'(params[3]);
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
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        cfg_run = 1'b1;
        @(posedge clk);
        #0.1;
        // The first origin write places frame 0 before any symbol arrives.
        origin_write = 1'b1;
        origin_value = 16'(params[4]);
        @(posedge clk);
        #0.1;
        origin_write = 1'b0;
        drive();
    end

    // Symbols come at 72 Msym/s, at every cycle, at random or sparsely, changing every 3,000
    // cycles, and at every cycle for 60 symbols after an origin write.
    function automatic bit send_now(input longint cycle);
        case (int'((cycle / 3000 + longint'(seed)) % 4))
            0: return ((cycle * 8) % 15) < 8;
            1: return 1'b1;
            2: return $urandom_range(0, 1) == 1;
            default: return $urandom_range(0, 5) == 0;
        endcase
    endfunction

    task automatic drive();
        longint cycle;
        longint end_cycle;
        end_cycle = -1;
        for (cycle = 0; end_cycle < 0 || cycle < end_cycle; cycle++) begin
            bit send;
            bit lane;
            bit write_now;
            rot_valid = 2'b00;
            rot_ontime = 2'b00;
            desc_push = 1'b0;
            origin_write = 1'b0;
            write_now = 0;
            send = (next_symbol < symbol_count) && (next_symbol < dense_until || send_now(cycle));
            // An origin write acts after the symbol offered in its own cycle: it goes out with
            // the last symbol before it or in a cycle of its own.
            if (origin_index < origin_count) begin
                if (next_symbol == int'(origins[origin_index][35:16])) begin
                    write_now = 1;
                    send = 0;
                end else if (send && next_symbol + 1 == int'(origins[origin_index][35:16]) && $urandom_range(0, 1) == 1) begin
                    write_now = 1;
                end
            end
            if (send) begin
                lane = $urandom_range(0, 1);
                rot_valid = lane ? 2'b11 : 2'b01;
                rot_ontime = lane ? 2'b10 : 2'b01;
                rot_i0 = lane ? 12'($urandom) : symbols[next_symbol][23:12];
                rot_q0 = lane ? 12'($urandom) : symbols[next_symbol][11:0];
                rot_i1 = lane ? symbols[next_symbol][23:12] : 12'($urandom);
                rot_q1 = lane ? symbols[next_symbol][11:0] : 12'($urandom);
            end
            if (write_now) begin
                origin_write = 1'b1;
                origin_value = origins[origin_index][15:0];
                origin_index++;
                dense_until = next_symbol + (send ? 1 : 0) + 60;
            end
            // Descriptors run up to three frames ahead of the grid.
            if (frames_pushed < descriptor_count && frames_pushed < int'(frame_count) + 3 && !desc_full) begin
                desc_push = 1'b1;
                desc_data = descriptors[frames_pushed];
                frames_pushed++;
            end
            // Pops stop for a while, so that the queue fills and overflows, and a flush now and then.
            if (cycle % 100000 == 40000)
                hold_pops = 1;
            if (cycle % 100000 == 70000)
                hold_pops = 0;
            eq_pop = !hold_pops && ($urandom_range(0, 3) == 0);
            eq_flush = (cycle % 150000 == 149000);
            @(posedge clk);
            edge_count++;
            if (send) begin
                if (next_reference < reference_count && ref_last(next_reference) == next_symbol) begin
                    schedule(next_reference, edge_count);
                    next_reference++;
                end
                next_symbol++;
            end
            if (next_symbol >= symbol_count && end_cycle < 0)
                end_cycle = cycle + 200;
            #0.1;
        end
        finish();
    endtask

    // RESULT CHECKS
    always @(posedge clk) begin
        #0.05;
        if (rst_n && cfg_run) begin
            if (slope_valid) begin
                int r;
                if (expected_slopes.size() == 0 || expected_slopes[0].at != edge_count) begin
                    errors++;
                    if (errors < 10)
                        $display("edge %0d: unexpected slope %0d", edge_count, $signed(slope_err));
                end else begin
                    r = expected_slopes.pop_front().reference;
                    slopes_seen++;
                    if (slope_err !== references[r][31:16]) begin
                        errors++;
                        if (errors < 10)
                            $display("reference %0d: slope %0d, expected %0d", r, $signed(slope_err),
                                     $signed(references[r][31:16]));
                    end
                end
            end
            if (expected_slopes.size() > 0 && expected_slopes[0].at < edge_count) begin
                errors++;
                $display("edge %0d: slope of reference %0d missing", edge_count, expected_slopes.pop_front().reference);
            end
            if (est_valid) begin
                int r;
                if (expected_estimates.size() == 0 || expected_estimates[0].at != edge_count) begin
                    errors++;
                    if (errors < 10)
                        $display("edge %0d: unexpected estimate", edge_count);
                end else begin
                    r = expected_estimates.pop_front().reference;
                    estimates_seen++;
                    if (dut.result_held)
                        held_seen++;
                    if (est_phase !== references[r][63:48] || est_mag !== references[r][47:32]
                        || dut.result_held !== references[r][65] || dut.result_tag !== references[r][71:68]) begin
                        errors++;
                        if (errors < 10)
                            $display("reference %0d: phase %h mag %0d held %b tag %0d, expected %h %0d %b %0d", r,
                                     est_phase, est_mag, dut.result_held, dut.result_tag, references[r][63:48],
                                     references[r][47:32], references[r][65], references[r][71:68]);
                    end
                end
            end
            if (expected_estimates.size() > 0 && expected_estimates[0].at < edge_count) begin
                errors++;
                $display("edge %0d: estimate of reference %0d missing", edge_count, expected_estimates.pop_front().reference);
            end
        end
    end

    // QUEUE CHECK
    // The design's queue is compared each cycle with a model fed by the same estimates, pops and flushes.
    typedef struct {
        int tag;
        int phase;
        bit held;
    } entry_t;

    entry_t queue [$];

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
                    queue.push_back('{tag: int'(dut.result_tag), phase: int'(est_phase), held: dut.result_held});
                end
            end
        end
    end

    task automatic finish();
        $display("tcr_pilot_phase_tb: %0d symbols, %0d estimates (%0d held), %0d slopes, %0d slopes skipped, %0d queue overflows",
                 next_symbol, estimates_seen, held_seen, slopes_seen, skipped, overflows);
        if (estimates_seen != reference_count || expected_slopes.size() != 0 || expected_estimates.size() != 0)
            errors++;
        if (errors == 0 && reference_count > 50 && held_seen > 3 && skipped > 0 && overflows > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("pilot phase estimator mismatch");
        end
        $finish;
    endtask

endmodule
