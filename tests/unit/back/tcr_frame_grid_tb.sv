// Frame grid testbench: DVB-S2 frames of several lengths, descriptor queue and replacement, grid origin writes and reference codes.
module tcr_frame_grid_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES = 400000;

    logic        clk;
    logic        rst_n;
    logic        cfg_run;
    logic        cfg_phase_en;
    logic [17:0] cfg_scramble_a;
    logic [17:0] cfg_scramble_b;
    logic        desc_push;
    logic [13:0] desc_data;
    logic        origin_write;
    logic [15:0] origin_value;
    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        grid_valid;
    logic [11:0] grid_i;
    logic [11:0] grid_q;
    logic        grid_ref_first;
    logic        grid_header;
    logic        grid_measure;
    logic        grid_measure_last;
    logic        grid_half;
    logic [1:0]  grid_rotation;
    logic        grid_last;
    logic        grid_cut;
    logic [3:0]  grid_tag;
    logic        grid_wait;
    logic [3:0]  grid_open_tag;
    logic        desc_full;
    logic        desc_empty;
    logic [15:0] frame_count;

    tcr_frame_grid dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .cfg_run           (cfg_run),
        .cfg_phase_en      (cfg_phase_en),
        .cfg_scramble_a    (cfg_scramble_a),
        .cfg_scramble_b    (cfg_scramble_b),
        .desc_push         (desc_push),
        .desc_data         (desc_data),
        .origin_write      (origin_write),
        .origin_value      (origin_value),
        .in_valid          (in_valid),
        .in_i              (in_i),
        .in_q              (in_q),
        .grid_valid        (grid_valid),
        .grid_i            (grid_i),
        .grid_q            (grid_q),
        .grid_ref_first    (grid_ref_first),
        .grid_header       (grid_header),
        .grid_measure      (grid_measure),
        .grid_measure_last (grid_measure_last),
        .grid_half         (grid_half),
        .grid_rotation     (grid_rotation),
        .grid_last         (grid_last),
        .grid_cut          (grid_cut),
        .grid_tag          (grid_tag),
        .grid_wait         (grid_wait),
        .grid_open_tag     (grid_open_tag),
        .desc_full         (desc_full),
        .desc_empty        (desc_empty),
        .frame_count       (frame_count)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // REFERENCE CODES
    // scramble.hex holds SCRAMBLE_A, SCRAMBLE_B and then the model's code R(i) for every
    // symbol of the longest frame body; sof.hex the model's codes of the 26 SOF symbols.
    localparam int BODY_LONGEST = 33192;

    string      folder;
    logic [19:0] scramble [BODY_LONGEST + 2];
    logic [3:0]  sof_codes [26];

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors folder");
        $readmemh({folder, "/scramble.hex"}, scramble);
        $readmemh({folder, "/sof.hex"}, sof_codes);
        cfg_scramble_a = 18'(scramble[0]);
        cfg_scramble_b = 18'(scramble[1]);
    end

    // REFERENCE MODEL
    // Positions are counted from the frame start and classified arithmetically, unlike the
    // block counters of the design.
    typedef struct packed {
        logic [3:0] tag;
        logic       pilots;
        logic [8:0] slots;
    } desc_t;

    desc_t     queue [$];
    int        frame_pos;
    bit        in_pre;
    int        pre_left;
    int        slots;
    bit        pilots;
    int        frame_tag;
    int        frames;
    bit        active;
    bit        repeated;
    int        period_tag;
    bit        period_open;
    bit        period_wait;
    bit        model_full;

    function automatic int frame_length(input int s, input bit p);
        return 90 + 90 * s + (p ? 36 * ((s - 1) / 16) : 0);
    endfunction

    // kind 0 data, 1 header, 2 pilot; offset within the block and its length
    task automatic classify(input int pos, input int s, input bit p, output int kind, output int offset, output int length);
        int body;
        int group;
        int rest;
        if (pos < 90) begin
            kind = 1;
            offset = pos;
            length = 90;
            return;
        end
        body = pos - 90;
        group = p ? body / 1476 : 0;
        rest = p ? body % 1476 : body;
        if (p && rest >= 1440 && (group + 1) * 16 < s) begin
            kind = 2;
            offset = rest - 1440;
            length = 36;
        end else begin
            kind = 0;
            offset = rest % 90;
            length = 90;
        end
    endtask

    // Expected beat, compared with the registered outputs one cycle later
    bit         exp_valid;
    logic [11:0] exp_i;
    logic [11:0] exp_q;
    bit         exp_ref_first;
    bit         exp_measure;
    bit         exp_measure_last;
    bit         exp_half;
    int         exp_rotation;
    bit         exp_header;
    bit         exp_last;
    bit         exp_cut;
    int         exp_tag;
    bit         exp_wait;
    int         exp_open_tag;

    task automatic model_step(input bit sym, input logic [11:0] si, input logic [11:0] sq,
                              input bit push, input desc_t pushed, input bit origin,
                              input int origin_n, input bit phase_en);
        int  kind;
        int  offset;
        int  length;
        bit  last;
        bit  popped;
        int  s_new;
        bit  segment;
        bit  was_pre;
        exp_valid = sym;
        exp_i = si;
        exp_q = sq;
        exp_ref_first = 0;
        exp_measure = 0;
        exp_measure_last = 0;
        exp_half = 0;
        exp_rotation = 0;
        exp_header = 0;
        exp_last = 0;
        exp_cut = 0;
        exp_tag = period_tag;
        popped = 0;
        if (sym) begin
            was_pre = in_pre;
            if (in_pre) begin
                kind = 0;
                offset = 0;
                length = 1;
                pre_left--;
                if (pre_left == 0) begin
                    in_pre = 0;
                    frame_pos = 0;
                end
                last = 0;
            end else begin
                if (frame_pos == 0) begin
                    if (queue.size() > 0 && queue[0].tag == 4'(frames)) begin
                        slots = queue[0].slots;
                        pilots = queue[0].pilots;
                        void'(queue.pop_front());
                        popped = 1;
                        repeated = 0;
                    end else begin
                        repeated = 1;
                    end
                    frame_tag = frames % 16;
                    frames++;
                    active = 1;
                end
                classify(frame_pos, slots, pilots, kind, offset, length);
                last = (kind != 0) && (offset == length - 1);
                exp_ref_first = (kind != 0) && (offset == 0);
                // Known symbols: the SOF of a header and every pilot symbol, split into halves
                // of 13 and 18.
                if (kind == 1 && offset < 26) begin
                    exp_measure = 1;
                    exp_measure_last = (offset == 25);
                    exp_half = (offset >= 13);
                    exp_rotation = int'(sof_codes[offset]);
                end else if (kind == 2) begin
                    exp_measure = 1;
                    exp_measure_last = (offset == 35);
                    exp_half = (offset >= 18);
                    exp_rotation = int'(scramble[2 + frame_pos - 90]);
                end
                frame_pos++;
                if (frame_pos == frame_length(slots, pilots))
                    frame_pos = 0;
            end
            exp_header = (kind == 1) && !was_pre;
            if (!period_open)
                period_wait = phase_en && (pilots || was_pre);
            exp_wait = period_wait;
            exp_last = last;
            if (last) begin
                period_tag++;
                period_open = 0;
            end else begin
                period_open = 1;
            end
        end
        if (origin) begin
            if (period_open) begin
                exp_cut = 1;
                period_tag++;
                period_open = 0;
            end
            active = 0;
            if (origin_n == 0) begin
                in_pre = 0;
                frame_pos = 0;
            end else begin
                in_pre = 1;
                pre_left = origin_n;
            end
        end
        if (push) begin
            s_new = (pushed.slots == 0) ? 1 : pushed.slots;
            segment = !in_pre && ((frame_pos >= 1 && frame_pos < 90)
                      || (frame_pos >= 90 && (frame_pos - 90) / 90 < ((s_new < 16) ? s_new : 16)));
            if (active && repeated && pushed.tag == 4'(frame_tag) && segment) begin
                slots = s_new;
                pilots = pushed.pilots;
                repeated = 0;
                model_full = 0;
            end else if (queue.size() < 4) begin
                queue.push_back({pushed.tag, pushed.pilots, 9'(s_new)});
                model_full = 0;
            end else begin
                model_full = 1;
            end
        end
        exp_open_tag = period_tag;
    endtask

    // STIMULUS
    int   errors;
    int   checks;
    int   cycle;
    int   symbols;
    int   frames_seen[int];
    int   cuts;
    int   replaced;
    int   full_pushes;
    int   known;
    int   seed;

    // Frames of the normal and short DVB-S2 lengths, with and without pilots, and
    // unusual lengths around the 16-slot pilot spacing.
    int   plan_slots  [$] = '{360, 240, 90, 60, 240, 45, 17, 16, 1, 180, 36, 144, 360, 60, 90, 240, 33, 15};
    bit   plan_pilots [$] = '{1,   1,   1,  1,  0,   1,  1,  1,  1, 1,   1,  1,   0,   1,  1,  1,   1,  0};

    task automatic push_desc(input int tag, input int s, input bit p);
        desc_push <= 1'b1;
        desc_data <= {4'(tag), p, 9'(s)};
    endtask

    initial begin
        errors = 0;
        checks = 0;
        frame_pos = 0;
        in_pre = 0;
        pre_left = 0;
        slots = 360;
        pilots = 0;
        frame_tag = 0;
        frames = 0;
        active = 0;
        repeated = 0;
        period_tag = 0;
        period_open = 0;
        period_wait = 0;
        model_full = 0;
        cuts = 0;
        replaced = 0;
        full_pushes = 0;
        known = 0;
        rst_n = 1'b0;
        cfg_run = 1'b0;
        cfg_phase_en = 1'b1;
        desc_push = 1'b0;
        desc_data = '0;
        origin_write = 1'b0;
        origin_value = '0;
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
        exp_valid = 0;
        exp_cut = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        // The first two descriptors wait in the queue before RUN rises.
        push_desc(0, plan_slots[0], plan_pilots[0]);
        @(posedge clk);
        model_step(0, 0, 0, 1, {4'd0, plan_pilots[0], 9'(plan_slots[0])}, 0, 0, 1);
        push_desc(1, plan_slots[1], plan_pilots[1]);
        @(posedge clk);
        model_step(0, 0, 0, 1, {4'd1, plan_pilots[1], 9'(plan_slots[1])}, 0, 0, 1);
        desc_push <= 1'b0;
        exp_valid = 0;
        // RUN rises just after an edge like every other input, because the open simulator
        // would otherwise clock the gated grid registers with the new value.
        @(posedge clk);
        #0.1;
        cfg_run <= 1'b1;
        @(posedge clk);
    end

    // Each cycle: drive the inputs, step the model, then check last cycle's expectation.
    int   next_tag;
    int   pending_origin_at;
    int   late_target;
    int   late_slots;
    bit   late_pilots;
    int   last_frames;
    bit   drive_sym;
    bit   drive_push;
    bit   drive_origin;
    desc_t drive_desc;
    int   drive_origin_n;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        next_tag = 2;
        wait (cfg_run === 1'b1);
        @(posedge clk);
        #0.1;
        last_frames = -1;
        late_target = 0;
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            // A late descriptor aims at a random position, on both sides of the replacement limit.
            if (frames != last_frames) begin
                last_frames = frames;
                late_slots = plan_slots[(frames + 4) % plan_slots.size()];
                late_pilots = plan_pilots[(frames + 4) % plan_slots.size()];
                case ($urandom_range(0, 2))
                    0: late_target = $urandom_range(1, 1700);
                    1: late_target = $urandom_range(1, 1500) % (90 + 90 * (slots % 17));
                    default: begin
                        late_slots = $urandom_range(1, 17);
                        late_target = 90 + 90 * late_slots + $urandom_range(0, 4) - 2;
                    end
                endcase
            end
            drive_sym = ($urandom_range(0, 99) < 60);
            drive_push = 0;
            drive_origin = 0;
            drive_origin_n = 0;
            // Descriptors ahead of their frames while the queue has room, and now and then a
            // late one that must replace the repeated descriptor.
            if (next_tag < frames + 3 && $urandom_range(0, 999) == 0 && next_tag < plan_slots.size() * 3) begin
                drive_push = 1;
                drive_desc = {4'(next_tag), plan_pilots[next_tag % plan_slots.size()], 9'(plan_slots[next_tag % plan_slots.size()])};
                next_tag++;
            end else if (active && repeated && !in_pre && frame_pos == late_target) begin
                drive_push = 1;
                drive_desc = {4'(frame_tag), late_pilots, 9'(late_slots)};
                replaced++;
            end else if ($urandom_range(0, 49999) == 0) begin
                drive_push = 1;
                drive_desc = {4'($urandom_range(0, 15)), 1'b1, 9'($urandom_range(0, 400))};
            end
            if ($urandom_range(0, 59999) == 0) begin
                drive_origin = 1;
                drive_origin_n = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 3000);
                cuts++;
            end
            if (cycle % 50000 == 25000)
                cfg_phase_en <= !cfg_phase_en;
            in_valid <= drive_sym;
            in_i <= 12'($urandom);
            in_q <= 12'($urandom);
            desc_push <= drive_push;
            desc_data <= drive_desc;
            origin_write <= drive_origin;
            origin_value <= 16'(drive_origin_n);
            @(posedge clk);
            #0.1;
            // The output registers hold the beat that this edge took.
            model_step(drive_sym, in_i, in_q, drive_push, drive_desc, drive_origin, drive_origin_n, cfg_phase_en);
            if (drive_push && model_full)
                full_pushes++;
            if (grid_valid !== exp_valid || grid_cut !== exp_cut) begin
                errors++;
                if (errors < 10)
                    $display("cycle %0d: valid %b cut %b, expected %b %b", cycle, grid_valid, grid_cut, exp_valid, exp_cut);
            end else if (exp_valid && (grid_i !== exp_i || grid_q !== exp_q || grid_measure !== exp_measure
                     || grid_ref_first !== exp_ref_first || grid_header !== exp_header || grid_last !== exp_last
                     || grid_tag !== 4'(exp_tag) || grid_wait !== exp_wait)) begin
                errors++;
                if (errors < 10)
                    $display("cycle %0d: measure %b first %b header %b last %b tag %0d wait %b, expected %b %b %b %b %0d %b",
                             cycle, grid_measure, grid_ref_first, grid_header, grid_last, grid_tag, grid_wait,
                             exp_measure, exp_ref_first, exp_header, exp_last, exp_tag % 16, exp_wait);
            end else if (exp_valid && exp_measure && (grid_measure_last !== exp_measure_last || grid_half !== exp_half
                     || grid_rotation !== 2'(exp_rotation))) begin
                errors++;
                if (errors < 10)
                    $display("cycle %0d: known symbol last %b half %b code %0d, expected %b %b %0d", cycle,
                             grid_measure_last, grid_half, grid_rotation, exp_measure_last, exp_half, exp_rotation);
            end else if (grid_open_tag !== 4'(exp_open_tag) || desc_full !== model_full || frame_count !== 16'(frames)
                     || desc_empty !== (queue.size() == 0)) begin
                errors++;
                if (errors < 10)
                    $display("cycle %0d: open tag %0d full %b count %0d empty %b, expected %0d %b %0d %b", cycle,
                             grid_open_tag, desc_full, frame_count, desc_empty, exp_open_tag % 16, model_full,
                             frames, queue.size() == 0);
            end
            checks++;
            if (exp_valid)
                symbols++;
            if (exp_valid && exp_measure)
                known++;
        end
        $display("tcr_frame_grid_tb: %0d cycles, %0d symbols (%0d known), %0d frames, %0d origin writes, %0d late descriptors, %0d pushes to a full queue",
                 CYCLES, symbols, known, frames, cuts, replaced, full_pushes);
        if (errors == 0 && frames > 10 && known > 1000) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("frame grid mismatch");
        end
        $finish;
    end

endmodule
