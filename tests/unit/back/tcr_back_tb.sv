// Back-end testbench: estimator, pilot ring, interpolator and output buffer together, every output symbol checked exactly.
module tcr_back_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PI = 3.14159265358979;
    localparam int  MAX_SYMBOLS = 400000;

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
    logic        sym_valid;
    logic [11:0] sym_i;
    logic [11:0] sym_q;
    logic        sym_pilot;
    logic        sym_ready;

    // BACK END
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
    logic        cmd_valid;
    logic [1:0]  cmd_mode;
    logic [15:0] cmd_left;
    logic [15:0] cmd_right;
    logic [12:0] cmd_distance;
    logic        cmd_left_header;
    logic        cmd_ready;
    logic        ring_valid;
    logic        ring_first;
    logic        ring_ref;
    logic [11:0] ring_i;
    logic [11:0] ring_q;
    logic        credit_return;
    logic        inc_ring_overflow;
    logic        inc_held_release;
    logic        inc_ring_stall;
    logic        corrected_valid;
    logic [11:0] corrected_i;
    logic [11:0] corrected_q;
    logic        corrected_pilot;
    logic        inc_symbol_out;
    logic        inc_output_stall;

    tcr_pilot_phase u_pilot_phase (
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

    tcr_pilot_ring u_pilot_ring (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .cfg_run           (cfg_run),
        .cfg_phase_en      (cfg_phase_en),
        .grid_valid        (grid_valid),
        .grid_i            (grid_i),
        .grid_q            (grid_q),
        .grid_ref_first    (grid_ref_first),
        .grid_header       (grid_header),
        .grid_last         (grid_last),
        .grid_cut          (grid_cut),
        .grid_tag          (grid_tag),
        .grid_wait         (grid_wait),
        .grid_open_tag     (grid_open_tag),
        .eq_valid          (eq_valid),
        .eq_tag            (eq_tag),
        .eq_phase          (eq_phase),
        .eq_held           (eq_held),
        .eq_pop            (eq_pop),
        .eq_flush          (eq_flush),
        .eq_overflow       (eq_overflow),
        .cmd_valid         (cmd_valid),
        .cmd_mode          (cmd_mode),
        .cmd_left          (cmd_left),
        .cmd_right         (cmd_right),
        .cmd_distance      (cmd_distance),
        .cmd_left_header   (cmd_left_header),
        .cmd_ready         (cmd_ready),
        .out_valid         (ring_valid),
        .out_first         (ring_first),
        .out_ref           (ring_ref),
        .out_i             (ring_i),
        .out_q             (ring_q),
        .credit_return     (credit_return),
        .inc_ring_overflow (inc_ring_overflow),
        .inc_held_release  (inc_held_release),
        .inc_ring_stall    (inc_ring_stall)
    );

    tcr_phase_interp u_phase_interp (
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
        .in_valid        (ring_valid),
        .in_first        (ring_first),
        .in_ref          (ring_ref),
        .in_i            (ring_i),
        .in_q            (ring_q),
        .out_valid       (corrected_valid),
        .out_i           (corrected_i),
        .out_q           (corrected_q),
        .out_pilot       (corrected_pilot)
    );

    tcr_symbol_out u_symbol_out (
        .clk              (clk),
        .scan_en          (1'b0),
        .rst_n            (rst_n),
        .cfg_run          (cfg_run),
        .in_valid         (corrected_valid),
        .in_i             (corrected_i),
        .in_q             (corrected_q),
        .in_pilot         (corrected_pilot),
        .credit_return    (credit_return),
        .sym_valid        (sym_valid),
        .sym_i            (sym_i),
        .sym_q            (sym_q),
        .sym_pilot        (sym_pilot),
        .sym_ready        (sym_ready),
        .inc_symbol_out   (inc_symbol_out),
        .inc_output_stall (inc_output_stall)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // TEST SELECTION
    // sustained     72 Msym/s, mixed frames, sym_ready always high: throughput and stall count
    // backpressure  S = 180 frames, output pauses that fill the ring while later estimates wait
    // collide       bursts of on-time symbols and a random sym_ready, many bank collisions
    // meet          bursts and output pauses, reads and writes meeting on every bank, each word checked at the banks
    // overflow      an output pause longer than the ring, a flush and the restart at a header
    // origin        origin writes in mid-period, in a pilot block and past the ring, a blank pilot block
    // bypass        PHASE_EN clear and pilot-free frames: symbols leave unchanged
    // header        RUN places the first header and origin writes of 0 place others, in frames with and without pilots
    // model         the model's symbol stream, every output against the model's interpolated phases
    // model_header  the model's stream that starts at a header in a frame without pilots, placed by RUN
    string test;
    int    seed;
    string arbitration;      // write_first (base design), read_first (revised design) or either
    bit    from_model;       // the symbols and expected outputs come from a model stream
    string stream;           // file prefix of that stream

    // FRAMES OF THE SOURCE
    // Each frame: slots, pilots, index of a pilot block sent at zero amplitude (-1 for none).
    int frame_slots  [$];
    bit frame_pilots [$];
    int frame_blank  [$];
    int lead;
    bit origin_at_start;     // an origin write places frame 0; otherwise RUN puts its header at the first symbol

    task automatic add_frame(input int s, input bit p, input int blank);
        frame_slots.push_back(s);
        frame_pilots.push_back(p);
        frame_blank.push_back(blank);
    endtask

    // SOURCE STATE, PER SYMBOL
    // The applied carrier phase drifts 1.5 turns over the run, well inside the unwrap bound.
    // Known reference symbols lie at pi/4 plus the carrier phase, turned by their code.
    logic [11:0] source_i [];
    logic [11:0] source_q [];
    bit          source_ref [];
    real         theta_step;
    int          total_symbols;

    // BLOCKS AND PERIODS
    // A block is a header or pilot block of the grid as the design places it. A period runs to
    // the end of a block, or to an origin write that cuts it.
    typedef struct {
        int start;
        int length;
        bit header;
        bit pilots;          // pilot flag of the frame that holds the block
        int frame;           // first symbol of its frame
        int stop;            // one past its last symbol, earlier when an origin write cuts it
        bit whole;           // its known symbols are not cut, so it gives an estimate
    } block_t;

    typedef enum int {
        PERIOD_FIRST,        // outside a frame, or from a header in a frame with pilots: the closing estimate on both sides
        PERIOD_NORMAL,       // between two estimates, or unchanged in a frame without pilots
        PERIOD_CUT,          // closed by an origin write: the last estimate held
        PERIOD_FILL          // longer than the ring: the last estimate held
    } period_kind_t;

    typedef struct {
        int           first;
        int           stop;          // one past the last symbol
        period_kind_t kind;
        int           left;          // block before, -1 for none
        int           right;         // closing block, -1 for a cut
        bit           pass;          // its first symbol lies in a frame without pilots
    } period_t;

    block_t  blocks [$];
    period_t periods [$];
    int      estimate_of_block [];     // index into estimates, -1 before it arrives
    int      estimates [$];
    int      estimate_blocks [$];      // whole blocks in the order the design estimates them
    int      origin_at [$];            // symbol index of the first symbol after each mid-stream write
    int      origin_n [$];

    // A header is measured on its 26 SOF symbols, a pilot block on all 36.
    function automatic int used(input block_t b);
        return b.header ? 26 : 36;
    endfunction

    // The grid from the origin before the first symbol and the mid-stream writes, walked
    // symbol by symbol. The source then puts its references where this grid expects them.
    task automatic build_grid();
        int      origin_index;
        int      frame;
        int      pos;
        int      length;
        int      slots;
        bit      pilots;
        bit      in_pre;
        int      pre_left;
        int      period_first;
        bit      period_outside;
        bit      period_pass;
        int      last_block;
        int      open_block;
        period_t pr;
        block_t  b;
        blocks.delete();
        periods.delete();
        origin_index = 0;
        frame = 0;
        pos = 0;
        length = 0;
        slots = 0;
        pilots = 0;
        in_pre = (lead > 0);
        pre_left = lead;
        period_first = 0;
        period_outside = 1;
        period_pass = 0;
        last_block = -1;
        open_block = -1;
        for (int k = 0; k < total_symbols; k++) begin
            int  kind;
            int  body;
            int  rest;
            bit  block_end;
            if (origin_index < origin_at.size() && k == origin_at[origin_index]) begin
                if (period_first < k) begin
                    pr.first = period_first;
                    pr.stop = k;
                    pr.kind = PERIOD_CUT;
                    pr.left = last_block;
                    pr.right = -1;
                    pr.pass = period_pass;
                    periods.push_back(pr);
                    period_first = k;
                end
                if (open_block >= 0) begin
                    blocks[open_block].stop = k;
                    if (k < blocks[open_block].start + used(blocks[open_block]))
                        blocks[open_block].whole = 0;
                    open_block = -1;
                end
                in_pre = (origin_n[origin_index] > 0);
                pre_left = origin_n[origin_index];
                pos = 0;
                origin_index++;
            end
            block_end = 0;
            if (in_pre) begin
                kind = 0;
                pre_left--;
                if (pre_left == 0)
                    in_pre = 0;
                if (period_first == k) begin
                    period_outside = 1;
                    period_pass = 0;
                end
            end else begin
                if (pos == 0) begin
                    slots = frame_slots[frame % frame_slots.size()];
                    pilots = frame_pilots[frame % frame_slots.size()];
                    length = 90 + 90 * slots + (pilots ? 36 * ((slots - 1) / 16) : 0);
                    frame++;
                end
                body = pos - 90;
                rest = (pos >= 90) ? body % 1476 : 0;
                if (pos < 90)
                    kind = 1;
                else if (pilots && rest >= 1440 && (body / 1476 + 1) * 16 < slots)
                    kind = 2;
                else
                    kind = 0;
                if ((kind == 1 && pos == 0) || (kind == 2 && rest == 1440)) begin
                    b.start = k;
                    b.length = (kind == 1) ? 90 : 36;
                    b.stop = k + b.length;
                    b.header = (kind == 1);
                    b.pilots = pilots;
                    b.frame = k - pos;
                    b.whole = (b.start + used(b) <= total_symbols);
                    blocks.push_back(b);
                    open_block = blocks.size() - 1;
                end
                // A period that starts at a header lies in that header's frame.
                if (period_first == k) begin
                    period_outside = (kind == 1) && pilots;
                    period_pass = !pilots;
                end
                block_end = (kind == 1 && pos == 89) || (kind == 2 && rest == 1475);
                pos++;
                if (pos == length)
                    pos = 0;
            end
            if (block_end) begin
                pr.first = period_first;
                pr.stop = k + 1;
                pr.left = last_block;
                pr.right = open_block;
                pr.kind = period_outside ? PERIOD_FIRST : PERIOD_NORMAL;
                pr.pass = period_pass;
                // A period that waits for its header beyond the ring is released by the fill rule.
                if (period_outside && pr.stop - pr.first > 1900)
                    pr.kind = PERIOD_FILL;
                periods.push_back(pr);
                period_first = k + 1;
                last_block = open_block;
                open_block = -1;
            end
        end
        // The open period at the end leaves only when it needs no estimate.
        if (period_first < total_symbols) begin
            pr.first = period_first;
            pr.stop = total_symbols;
            pr.kind = PERIOD_NORMAL;
            pr.left = last_block;
            pr.right = -1;
            pr.pass = period_pass;
            periods.push_back(pr);
        end
        estimate_blocks.delete();
        foreach (blocks[n])
            if (blocks[n].whole)
                estimate_blocks.push_back(n);
        estimate_of_block = new [blocks.size()];
        foreach (estimate_of_block[n])
            estimate_of_block[n] = -1;
    endtask

    // EXPECTED OUTPUT
    function automatic int saturate12(input longint value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return int'(value);
    endfunction

    function automatic int table_value(input int index, input bit cosine);
        real angle;
        real value;
        int  magnitude;
        angle = 2.0 * PI * (index + 0.5) / 512.0;
        value = cosine ? $cos(angle) : $sin(angle);
        magnitude = $rtoi($floor(2047.0 * ((value < 0.0) ? -value : value) + 0.5));
        return (value < 0.0) ? -magnitude : magnitude;
    endfunction

    function automatic int block_phase(input int n);
        if (n < 0 || estimate_of_block[n] < 0)
            return -1;
        return estimates[estimate_of_block[n]];
    endfunction

    // Phase of symbol s of period pr, 2^32 a turn; 0 with bypass set for a symbol that leaves unchanged.
    function automatic bit [31:0] expected_phase(input period_t pr, input int s, output bit bypass, output bit known);
        int     phase_a;
        int     phase_b;
        int     delta;
        longint centre_a2;
        longint span;
        longint slope;
        bypass = 0;
        known = 1;
        if (!cfg_phase_en || pr.pass) begin
            bypass = 1;
            return 0;
        end
        case (pr.kind)
            PERIOD_FIRST: begin
                phase_b = block_phase(pr.right);
                known = (phase_b >= 0);
                return {16'(phase_b), 16'h0000};
            end
            PERIOD_CUT, PERIOD_FILL: begin
                phase_a = last_estimate_before(pr.first);
                known = (phase_a >= 0);
                return {16'(phase_a), 16'h0000};
            end
            default: begin
                if (pr.left < 0 || pr.right < 0) begin
                    known = 0;
                    return 0;
                end
                phase_a = block_phase(pr.left);
                phase_b = block_phase(pr.right);
                known = (phase_a >= 0 && phase_b >= 0);
                centre_a2 = 2 * blocks[pr.left].start + used(blocks[pr.left]) - 1;
                span = (2 * blocks[pr.right].start + used(blocks[pr.right]) - 1 - centre_a2) / 2;
                delta = (phase_b - phase_a) & 16'hFFFF;
                if (delta >= 32768)
                    delta -= 65536;
                slope = ((longint'(delta < 0 ? -delta : delta) <<< 16) + span) / (2 * span);
                if (delta < 0)
                    slope = -slope;
                return 32'((longint'(phase_a) <<< 16) + slope * (2 * s - centre_a2));
            end
        endcase
    endfunction

    // The estimate of the last whole block that ends before symbol s, as the ring's reader holds it.
    function automatic int last_estimate_before(input int s);
        int best;
        best = -1;
        foreach (estimate_blocks[n])
            if (blocks[estimate_blocks[n]].start + blocks[estimate_blocks[n]].length <= s)
                best = n;
        if (best < 0 || best >= estimates.size())
            return (best < 0) ? 0 : -1;
        return estimates[best];
    endfunction

    // CHECKER STATE
    int      errors;
    int      out_count;
    int      model_checked;
    int      expect_index;
    int      period_index;
    int      lost_expected;
    int      held_expected;
    int      ring_overflow_count;
    int      held_release_count;
    int      ring_stall_count;
    int      symbol_out_count;
    int      output_stall_count;
    int      stall_cycles_seen;
    int      collisions_seen;
    int      waits_seen;
    int      worst_error;
    int      max_queue;
    int      max_records;
    int      max_occupancy;
    int      flushes;
    int      flush_resume [$];        // expected index of the next output after each flush
    int      flush_sent [$];          // symbols the ring had sent before each flush
    int      ring_sent;
    bit      held_flags [$];
    int      beats_in;
    longint  cycle;
    longint  first_whole_cycle;
    longint  last_whole_cycle;
    int      first_whole_count;
    int      last_whole_count;

    // SOURCE
    // scramble.hex holds SCRAMBLE_A, SCRAMBLE_B and the model's code of every symbol of the
    // longest frame body, sof.hex the codes of the SOF. The model run reads its stream and
    // the expected output.
    string       folder;
    logic [19:0] scramble [33194];
    logic [3:0]  sof_codes [26];
    logic [31:0] model_params [8];
    logic [15:0] model_descriptors [64];
    logic [24:0] model_symbols [MAX_SYMBOLS];
    logic [24:0] model_expect [MAX_SYMBOLS];
    int          model_expected;

    task automatic load_vectors();
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors folder");
        $readmemh({folder, "/scramble.hex"}, scramble);
        $readmemh({folder, "/sof.hex"}, sof_codes);
        cfg_scramble_a = 18'(scramble[0]);
        cfg_scramble_b = 18'(scramble[1]);
        model_expected = 0;
        if (from_model) begin
            $readmemh({folder, "/", stream, "_params.hex"}, model_params);
            if (int'(model_params[0]) > MAX_SYMBOLS || int'(model_params[6]) > 64)
                $fatal(1, "model vectors larger than the testbench arrays");
            $readmemh({folder, "/", stream, "_descriptors.hex"}, model_descriptors, 0, int'(model_params[6]) - 1);
            $readmemh({folder, "/", stream, "_symbols.hex"}, model_symbols, 0, int'(model_params[0]) - 1);
            $readmemh({folder, "/", stream, "_expect.hex"}, model_expect, 0, int'(model_params[7]) - 1);
            cfg_scramble_a = 18'(model_params[2]);
            cfg_scramble_b = 18'(model_params[3]);
            model_expected = int'(model_params[7]);
        end
    endtask

    task automatic make_source();
        int  k;
        source_i = new [total_symbols];
        source_q = new [total_symbols];
        source_ref = new [total_symbols];
        for (k = 0; k < total_symbols; k++) begin
            source_ref[k] = 0;
            source_i[k] = 12'($urandom_range(0, 1800) - 900);
            source_q[k] = 12'($urandom_range(0, 1800) - 900);
        end
        if (from_model) begin
            for (k = 0; k < total_symbols; k++) begin
                source_ref[k] = model_symbols[k][24];
                source_i[k] = model_symbols[k][23:12];
                source_q[k] = model_symbols[k][11:0];
            end
            return;
        end
        foreach (blocks[b]) begin
            real amplitude;
            amplitude = 300.0 + 300.0 * ($urandom_range(0, 1000) / 1000.0);
            if (!blocks[b].header && blank_block(b))
                amplitude = 0.0;
            for (k = blocks[b].start; k < blocks[b].stop && k < total_symbols; k++) begin
                real phase;
                int  code;
                if (!blocks[b].header)
                    code = int'(scramble[2 + k - blocks[b].frame - 90]);
                else if (k - blocks[b].start < 26)
                    code = int'(sof_codes[k - blocks[b].start]);
                else
                    code = $urandom_range(0, 3);
                phase = 0.2 + theta_step * k + PI / 4.0 + PI / 2.0 * code;
                source_ref[k] = 1;
                source_i[k] = 12'($rtoi(amplitude * 1.41421356 * $cos(phase) + 4000.5) - 4000);
                source_q[k] = 12'($rtoi(amplitude * 1.41421356 * $sin(phase) + 4000.5) - 4000);
            end
        end
    endtask

    // Pilot block number c of a frame is blank when the frame names it; blocks are counted per frame.
    function automatic bit blank_block(input int b);
        int frame;
        int count;
        frame = -1;
        count = 0;
        for (int n = 0; n <= b; n++) begin
            if (blocks[n].header) begin
                frame++;
                count = 0;
            end else begin
                count++;
            end
        end
        if (frame < 0)
            return 0;
        return (frame_blank[frame % frame_blank.size()] == count) && (count > 0);
    endfunction

    // RUN CONTROL
    int     backpressure_done;
    bit     pausing;
    longint last_sent_cycle;
    int   rate_num;
    int   rate_den;
    bit   bursts;
    int   ready_percent;
    int   pause_start [$];
    int   pause_length [$];
    int   next_symbol;
    int   frames_pushed;
    bit   done_sending;

    task automatic configure_test();
        if (!$value$plusargs("test=%s", test))
            test = "sustained";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("arbitration=%s", arbitration))
            arbitration = "either";
        if (arbitration != "write_first" && arbitration != "read_first" && arbitration != "either")
            $fatal(1, "unknown arbitration %s", arbitration);
        from_model = (test == "model") || (test == "model_header");
        stream = (test == "model_header") ? "hdr" : "out";
        void'($urandom(seed));
    endtask

    task automatic configure();
        rate_num = 8;
        rate_den = 15;
        bursts = 0;
        ready_percent = 100;
        lead = 300;
        origin_at_start = 1;
        theta_step = 2.0 * PI * 1.5 / 200000.0;
        cfg_phase_en = 1'b1;
        case (test)
            "sustained": begin
                add_frame(360, 1, -1);
                add_frame(240, 1, -1);
                add_frame(90, 1, -1);
                add_frame(60, 1, -1);
                add_frame(240, 0, -1);
                add_frame(180, 1, -1);
                add_frame(36, 1, -1);
                total_symbols = 200000;
            end
            "backpressure": begin
                add_frame(180, 1, -1);
                total_symbols = 120000;
                ready_percent = 100;
            end
            "collide": begin
                add_frame(90, 1, -1);
                add_frame(60, 1, -1);
                add_frame(180, 1, -1);
                total_symbols = 100000;
                bursts = 1;
                ready_percent = 85;
            end
            "meet": begin
                add_frame(90, 1, -1);
                add_frame(180, 1, -1);
                add_frame(60, 1, -1);
                total_symbols = 80000;
                bursts = 1;
                ready_percent = 90;
            end
            "overflow": begin
                add_frame(240, 1, -1);
                add_frame(90, 1, -1);
                total_symbols = 120000;
                pause_start.push_back(30000);
                pause_length.push_back(9000);
                pause_start.push_back(80000);
                pause_length.push_back(3000);
            end
            "origin": begin
                add_frame(90, 1, 2);
                add_frame(60, 1, -1);
                add_frame(60, 1, -1);
                add_frame(90, 1, 3);
                total_symbols = 100000;
                ready_percent = 95;
            end
            "bypass": begin
                add_frame(60, 0, -1);
                add_frame(90, 1, -1);
                add_frame(60, 0, -1);
                total_symbols = 60000;
                ready_percent = 90;
            end
            "header": begin
                add_frame(2, 0, -1);
                add_frame(36, 0, -1);
                add_frame(20, 1, -1);
                add_frame(45, 0, -1);
                lead = 0;
                origin_at_start = 0;
                total_symbols = 40000;
                ready_percent = 95;
            end
            "model", "model_header": begin
                for (int f = 0; f < int'(model_params[6]); f++)
                    add_frame(int'(model_descriptors[f][8:0]), model_descriptors[f][9], -1);
                total_symbols = int'(model_params[0]);
                lead = int'(model_params[4]);
                origin_at_start = (lead > 0);
                ready_percent = 90;
            end
            default: begin
                $display("unknown test %s", test);
                $fatal(1, "unknown test");
            end
        endcase
    endtask

    // Mid-stream origin writes of the origin test, placed on the grid of frames without writes.
    task automatic place_origins();
        int at;
        block_t b;
        if (test == "header") begin
            place_header_origins();
            return;
        end
        if (test != "origin")
            return;
        // First: in the middle of a data segment, to the next frame start (a short span).
        build_grid();
        foreach (blocks[n]) begin
            if (blocks[n].header && blocks[n].start > 20000) begin
                b = blocks[n];
                break;
            end
        end
        at = b.start - 1000;
        origin_at.push_back(at);
        origin_n.push_back(b.start - at);
        // Second: inside a pilot block, to the header after next, longer than the ring.
        build_grid();
        for (int n = 0; n < blocks.size(); n++) begin
            if (!blocks[n].header && blocks[n].start > 50000) begin
                at = blocks[n].start + 10;
                break;
            end
        end
        begin
            int next_headers;
            next_headers = 0;
            foreach (blocks[n]) begin
                if (blocks[n].header && blocks[n].start > at) begin
                    next_headers++;
                    if (next_headers == 2) begin
                        origin_at.push_back(at);
                        origin_n.push_back(blocks[n].start - at);
                        break;
                    end
                end
            end
        end
        build_grid();
    endtask

    // Origin writes of 0 in the data of a frame: the header that each places starts a frame
    // without pilots, one with pilots, and one without after a frame with pilots.
    task automatic place_header_origins();
        int targets [3] = '{1, 2, 3};
        int after [3] = '{8000, 16000, 26000};
        for (int w = 0; w < 3; w++) begin
            build_grid();
            foreach (blocks[n]) begin
                if (blocks[n].header && blocks[n].start > after[w]
                    && frame_of_header(n) % frame_slots.size() == (targets[w] + frame_slots.size() - 1) % frame_slots.size()) begin
                    origin_at.push_back(blocks[n].start + 150);
                    origin_n.push_back(0);
                    break;
                end
            end
        end
        build_grid();
    endtask

    // Frame number of the header block n, counted as the grid counts frames.
    function automatic int frame_of_header(input int n);
        int count;
        count = -1;
        for (int m = 0; m <= n; m++)
            if (blocks[m].header)
                count++;
        return count;
    endfunction

    // The descriptor of a frame number, as the grid after the writes counts frames.
    function automatic logic [15:0] descriptor(input int frame);
        int f;
        f = frame % frame_slots.size();
        return {4'(frame), 2'b00, frame_pilots[f], 9'(frame_slots[f])};
    endfunction

    initial begin
        errors = 0;
        out_count = 0;
        model_checked = 0;
        expect_index = 0;
        period_index = 0;
        lost_expected = 0;
        held_expected = 0;
        ring_overflow_count = 0;
        held_release_count = 0;
        ring_stall_count = 0;
        symbol_out_count = 0;
        output_stall_count = 0;
        stall_cycles_seen = 0;
        collisions_seen = 0;
        waits_seen = 0;
        worst_error = 0;
        max_queue = 0;
        max_records = 0;
        max_occupancy = 0;
        flushes = 0;
        beats_in = 0;
        ring_sent = 0;
        backpressure_done = 0;
        pausing = 0;
        first_whole_count = -1;
        last_whole_count = -1;
        configure_test();
        load_vectors();
        configure();
        place_origins();
        build_grid();
        make_source();
        rst_n = 1'b0;
        cfg_run = 1'b0;
        cfg_est_min = from_model ? 16'(model_params[1]) : 16'h0100;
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
        sym_ready = 1'b0;
        if (test == "bypass")
            cfg_phase_en = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        frames_pushed = 0;
        // Without an origin write the first descriptors wait in the queue before RUN rises.
        if (!origin_at_start) begin
            for (int f = 0; f < 3; f++) begin
                desc_push = 1'b1;
                desc_data = descriptor(frames_pushed);
                frames_pushed++;
                @(posedge clk);
                #0.1;
            end
            desc_push = 1'b0;
        end
        cfg_run = 1'b1;
        @(posedge clk);
        #0.1;
        // The grid origin places frame 0 after the lead, before any symbol arrives.
        if (origin_at_start) begin
            origin_write = 1'b1;
            origin_value = 16'(lead);
            @(posedge clk);
            #0.1;
            origin_write = 1'b0;
        end
        next_symbol = 0;
        done_sending = 0;
        drive();
    end

    // DRIVER
    task automatic drive();
        int origin_index;
        int pause;
        int pause_left;
        bit held_back;
        origin_index = 0;
        pause = 0;
        pause_left = 0;
        for (cycle = 0; cycle < 64'(total_symbols) * 4 + 200000; cycle++) begin
            bit send;
            bit lane;
            rot_valid = 2'b00;
            rot_ontime = 2'b00;
            desc_push = 1'b0;
            origin_write = 1'b0;
            if (bursts)
                send = ((cycle / 200) % 3 == 0) ? ($urandom_range(0, 9) < 9) : ($urandom_range(0, 9) < 3);
            else
                send = ((cycle * rate_num) % rate_den) < rate_num;
            if (next_symbol >= total_symbols)
                send = 0;
            // An origin write takes effect before the symbol of its own cycle is counted, so it
            // goes out in the cycle after the last symbol before it.
            if (origin_index < origin_at.size() && next_symbol == origin_at[origin_index]) begin
                origin_write = 1'b1;
                origin_value = 16'(origin_n[origin_index]);
                origin_index++;
                send = 0;
            end
            if (send) begin
                lane = $urandom_range(0, 1);
                rot_valid = lane ? 2'b11 : 2'b01;
                rot_ontime = lane ? 2'b10 : 2'b01;
                rot_i0 = lane ? 12'($urandom) : source_i[next_symbol];
                rot_q0 = lane ? 12'($urandom) : source_q[next_symbol];
                rot_i1 = lane ? source_i[next_symbol] : 12'($urandom);
                rot_q1 = lane ? source_q[next_symbol] : 12'($urandom);
                next_symbol++;
            end
            // Descriptors run up to three frames ahead of the grid.
            if (!desc_push && frames_pushed < int'(frame_count) + 3 && !desc_full && !origin_write) begin
                desc_push = 1'b1;
                desc_data = descriptor(frames_pushed);
                frames_pushed++;
            end
            // Output readiness
            held_back = (test == "backpressure") && backpressure_pause();
            if (test == "meet")
                held_back = meet_pause();
            if (pause_left > 0) begin
                pause_left--;
            end else if (pause < pause_start.size() && next_symbol >= pause_start[pause]) begin
                pause_left = pause_length[pause];
                pause++;
            end
            sym_ready = !held_back && (pause_left == 0) && ($urandom_range(0, 99) < ready_percent);
            @(posedge clk);
            #0.1;
            if (next_symbol >= total_symbols && !done_sending) begin
                done_sending = 1;
                last_sent_cycle = cycle;
            end
            if (done_sending && cycle > last_sent_cycle + 20000)
                break;
        end
        finish();
    endtask

    // In the S = 180 test the output pauses when the reader stands near the end of the pilot
    // period before the short last segment, until the ring holds nearly 2,000 symbols, so the
    // estimates of the short segment and of the next long period wait in the queue together.
    function automatic bit backpressure_pause();
        int occupancy;
        occupancy = int'(u_pilot_ring.write_count - {u_pilot_ring.read_words, 1'b0});
        if (pausing) begin
            if (occupancy >= 1990) begin
                pausing = 0;
                return 0;
            end
            return 1;
        end
        if (backpressure_done < 6 && out_count > 5000 && period_index + 1 < periods.size()
            && periods[period_index].stop - expect_index == 40
            && periods[period_index + 1].stop - periods[period_index + 1].first == 450) begin
            backpressure_done++;
            pausing = 1;
            return 1;
        end
        return 0;
    endfunction

    // In the meet run the output pauses for 1 to 60 cycles about every 400 cycles, so that the
    // reader runs out of credits and resumes while the writer goes on.
    int meet_pause_left = 0;

    function automatic bit meet_pause();
        if (meet_pause_left > 0) begin
            meet_pause_left--;
            return 1;
        end
        if ($urandom_range(0, 399) == 0)
            meet_pause_left = $urandom_range(1, 60);
        return 0;
    endfunction

    // MONITORS
    always @(posedge clk) begin
        if (rst_n && cfg_run) begin
            if (est_valid) begin
                estimates.push_back(int'(est_phase));
                if (estimates.size() <= estimate_blocks.size())
                    estimate_of_block[estimate_blocks[estimates.size() - 1]] = estimates.size() - 1;
            end
            if (inc_ring_overflow)
                ring_overflow_count++;
            if (inc_held_release)
                held_release_count++;
            if (inc_ring_stall)
                ring_stall_count++;
            if (inc_symbol_out)
                symbol_out_count++;
            if (inc_output_stall)
                output_stall_count++;
            if (sym_valid && !sym_ready)
                stall_cycles_seen++;
            if (u_pilot_ring.wr_req && u_pilot_ring.rd_req && (u_pilot_ring.write_word[1:0] == u_pilot_ring.read_word[1:0]))
                collisions_seen++;
            if (u_pilot_ring.rd_req && !u_pilot_ring.rd_grant)
                waits_seen++;
            if (u_pilot_phase.queue_count > max_queue)
                max_queue = u_pilot_phase.queue_count;
            if (u_pilot_ring.record_count > max_records)
                max_records = u_pilot_ring.record_count;
            if (int'(u_pilot_ring.write_count - {u_pilot_ring.read_words, 1'b0}) > max_occupancy)
                max_occupancy = int'(u_pilot_ring.write_count - {u_pilot_ring.read_words, 1'b0});
            // A flush loses the beat in flight and every beat up to the next header start; the
            // symbols that the ring sent before it still leave first.
            if (u_pilot_ring.flush) begin
                int resume;
                int from;
                resume = total_symbols;
                from = grid_valid ? beats_in + 1 : beats_in;
                foreach (blocks[n])
                    if (blocks[n].header && blocks[n].start >= from && blocks[n].start < resume)
                        resume = blocks[n].start;
                flush_resume.push_back(resume);
                flush_sent.push_back(ring_sent);
                flushes++;
            end
            if (grid_valid)
                beats_in++;
            if (ring_valid)
                ring_sent++;
            if (est_valid)
                held_flags.push_back(u_pilot_phase.result_held);
        end
    end

    // The port protocol: an offered symbol stays unchanged until taken.
    logic        held_valid;
    logic [24:0] held_symbol;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held_valid && !(sym_valid === 1'b1 && {sym_pilot, sym_i, sym_q} === held_symbol)) begin
                errors++;
                $display("cycle %0d: an offered symbol changed before it was taken", cycle);
            end
            held_valid <= sym_valid && !sym_ready;
            held_symbol <= {sym_pilot, sym_i, sym_q};
            if (sym_valid && sym_ready)
                check_output();
        end else begin
            held_valid <= 1'b0;
        end
    end

    // RING BANKS
    // Every write request must land once, with its word at its address, in its own cycle or, under
    // the read-first rule after a meeting, in the next one. Every read must be granted in its
    // first cycle under the read-first rule, or one cycle late after a meeting under the base rule,
    // and the bank's read register must then hold the word written for that word index. Without
    // +arbitration either rule is accepted.
    typedef struct {
        int          bank;
        logic [47:0] data;
        longint      due;
        bit          held;
        int          word_index;
    } read_check_t;

    logic [47:0] word_sent [1024];
    bit          write_waiting = 0;
    int          waiting_word;
    logic [47:0] waiting_data;
    longint      waiting_cycle;
    bit          waiting_met;
    bit          word_held [1024];
    bit          read_waited = 0;
    read_check_t read_checks [$];
    int          meet_bank [4] = '{default: 0};
    int          meet_ready_low [4] = '{default: 0};
    int          meet_credits_out [4] = '{default: 0};
    int          held_landed [4] = '{default: 0};
    int          held_read_back [4] = '{default: 0};
    int          words_checked = 0;
    int          credit_out_recent = 0;

    task automatic ring_error(input string what);
        errors++;
        if (errors < 12)
            $display("cycle %0d: %s", cycle, what);
    endtask

    always @(posedge clk) begin
        if (rst_n && cfg_run) begin
            int  banks_written;
            bit  met;
            bit  may_hold;
            bit  may_land_now;
            int  bank;
            met = u_pilot_ring.wr_req && u_pilot_ring.rd_req
                  && (u_pilot_ring.write_word[1:0] == u_pilot_ring.read_word[1:0]);
            if (!u_pilot_ring.credit_ok)
                credit_out_recent = 8;
            else if (credit_out_recent > 0)
                credit_out_recent--;
            if (met) begin
                bank = u_pilot_ring.write_word[1:0];
                meet_bank[bank]++;
                if (!sym_ready)
                    meet_ready_low[bank]++;
                if (credit_out_recent > 0)
                    meet_credits_out[bank]++;
            end

            // A held write meets neither a read nor the next write.
            if (write_waiting) begin
                assert (!u_pilot_ring.rd_req && !u_pilot_ring.wr_req)
                else ring_error($sformatf("the write held for word %0d meets a read or a write", waiting_word));
            end
            if (u_pilot_ring.wr_req) begin
                if (write_waiting)
                    ring_error($sformatf("word %0d is requested before word %0d has landed", u_pilot_ring.write_word,
                                         waiting_word));
                write_waiting = 1;
                waiting_word = int'(u_pilot_ring.write_word);
                waiting_data = u_pilot_ring.word;
                waiting_cycle = cycle;
                waiting_met = met;
                word_sent[u_pilot_ring.write_word] = u_pilot_ring.word;
                word_held[u_pilot_ring.write_word] = 0;
            end

            // Writes at the bank pins
            may_hold = waiting_met && arbitration != "write_first";
            may_land_now = !waiting_met || arbitration != "read_first";
            banks_written = 0;
            for (int b = 0; b < 4; b++) begin
                if (u_pilot_ring.bank_en[b] && u_pilot_ring.bank_we[b]) begin
                    banks_written++;
                    if (!write_waiting) begin
                        ring_error($sformatf("bank %0d is written without a request", b));
                    end else begin
                        if (b != waiting_word % 4 || u_pilot_ring.bank_addr[b] != 8'(waiting_word / 4)
                            || u_pilot_ring.word !== waiting_data)
                            ring_error($sformatf("word %0d lands on bank %0d at %0d with other data", waiting_word, b,
                                                 u_pilot_ring.bank_addr[b]));
                        if ((cycle == waiting_cycle) ? !may_land_now : (cycle != waiting_cycle + 1 || !may_hold))
                            ring_error($sformatf("word %0d lands %0d cycles after its request", waiting_word,
                                                 cycle - waiting_cycle));
                        if (cycle != waiting_cycle) begin
                            held_landed[b]++;
                            word_held[waiting_word] = 1;
                        end
                        write_waiting = 0;
                    end
                end
            end
            if (banks_written > 1)
                ring_error("two banks are written in one cycle");
            if (write_waiting && (cycle > waiting_cycle || !may_hold))
                ring_error($sformatf("word %0d did not land", waiting_word));

            // Reads and their waits
            if (u_pilot_ring.rd_req && !u_pilot_ring.rd_grant) begin
                if (arbitration == "read_first")
                    ring_error($sformatf("the read of word %0d waits", u_pilot_ring.read_word));
                else if (!met || read_waited)
                    ring_error($sformatf("the read of word %0d waits without a meeting or twice", u_pilot_ring.read_word));
            end
            read_waited = u_pilot_ring.rd_req && !u_pilot_ring.rd_grant;
            if (u_pilot_ring.rd_grant) begin
                read_check_t rc;
                bank = u_pilot_ring.read_word[1:0];
                if (!u_pilot_ring.bank_en[bank] || u_pilot_ring.bank_we[bank]
                    || u_pilot_ring.bank_addr[bank] != u_pilot_ring.read_word[9:2])
                    ring_error($sformatf("the read of word %0d is not at its bank's pins", u_pilot_ring.read_word));
                rc.bank = bank;
                rc.data = word_sent[u_pilot_ring.read_word];
                rc.due = cycle + 2;
                rc.held = word_held[u_pilot_ring.read_word];
                rc.word_index = int'(u_pilot_ring.read_word);
                read_checks.push_back(rc);
            end

            // The bank's read register two cycles after the grant
            while (read_checks.size() > 0 && read_checks[0].due <= cycle) begin
                read_check_t rc;
                rc = read_checks.pop_front();
                if (rc.due == cycle) begin
                    if (u_pilot_ring.bank_data[rc.bank] !== rc.data)
                        ring_error($sformatf("word %0d reads %h from bank %0d, written %h", rc.word_index,
                                             u_pilot_ring.bank_data[rc.bank], rc.bank, rc.data));
                    words_checked++;
                    if (rc.held)
                        held_read_back[rc.bank]++;
                end
            end
        end else begin
            write_waiting = 0;
            read_waited = 0;
            read_checks.delete();
        end
    end

    // OUTPUT CHECK
    task automatic check_output();
        period_t   pr;
        bit [31:0] phase;
        bit        bypass;
        bit        known;
        int        exp_i;
        int        exp_q;
        int        index;
        int        s;
        int        c;
        int        k;
        bit        resumed;
        // Skip what a flush lost.
        resumed = 0;
        while (flush_resume.size() > 0 && out_count == flush_sent[0]) begin
            int resume;
            resume = flush_resume.pop_front();
            void'(flush_sent.pop_front());
            lost_expected += resume - expect_index;
            expect_index = resume;
            resumed = 1;
        end
        k = expect_index;
        while (period_index < periods.size() && periods[period_index].stop <= k)
            period_index++;
        if (k >= total_symbols || period_index >= periods.size()) begin
            errors++;
            $display("output %0d: no symbol expected", out_count);
            return;
        end
        // The period that restarts at a header after a flush holds that header's estimate.
        if (resumed && periods[period_index].kind == PERIOD_NORMAL)
            periods[period_index].kind = PERIOD_FIRST;
        pr = periods[period_index];
        phase = expected_phase(pr, k, bypass, known);
        if (bypass) begin
            exp_i = $signed(source_i[k]);
            exp_q = $signed(source_q[k]);
        end else begin
            index = int'(phase[31:23]);
            s = table_value(index, 0);
            c = table_value(index, 1);
            exp_i = saturate12((longint'($signed(source_i[k])) * c + longint'($signed(source_q[k])) * s + 1024) >>> 11);
            exp_q = saturate12((longint'($signed(source_q[k])) * c - longint'($signed(source_i[k])) * s + 1024) >>> 11);
        end
        if (!known || $signed(sym_i) !== exp_i || $signed(sym_q) !== exp_q || sym_pilot !== source_ref[k]) begin
            errors++;
            if (errors < 12)
                $display("output %0d (symbol %0d, period %0d kind %0d pass %b): %0d %0d %b, expected %0d %0d %b%s",
                         out_count, k, period_index, pr.kind, pr.pass, $signed(sym_i), $signed(sym_q), sym_pilot,
                         exp_i, exp_q, source_ref[k], known ? "" : " (estimate unknown)");
        end
        // The model run also holds every output to the model's own interpolation.
        if (from_model && k < model_expected) begin
            model_checked++;
            if ({sym_pilot, sym_i, sym_q} !== model_expect[k]) begin
                errors++;
                if (errors < 12)
                    $display("output %0d (symbol %0d): %0d %0d %b, model %0d %0d %b", out_count, k, $signed(sym_i),
                             $signed(sym_q), sym_pilot, $signed(model_expect[k][23:12]), $signed(model_expect[k][11:0]),
                             model_expect[k][24]);
            end
        end
        if (pr.kind == PERIOD_CUT || pr.kind == PERIOD_FILL)
            held_expected += (cfg_phase_en && !pr.pass) ? 1 : 0;
        if ((pr.kind == PERIOD_NORMAL || pr.kind == PERIOD_FIRST) && !pr.pass && cfg_phase_en && pr.right >= 0
            && estimate_is_held(pr.right))
            held_expected++;
        // Whole periods for the throughput figure, from the fifth period to the last complete one.
        if (k == pr.first && period_index >= 4) begin
            if (first_whole_count < 0) begin
                first_whole_count = out_count;
                first_whole_cycle = cycle;
            end
            last_whole_count = out_count;
            last_whole_cycle = cycle;
        end
        out_count++;
        expect_index = k + 1;
    endtask

    function automatic bit estimate_is_held(input int n);
        int e;
        e = estimate_of_block[n];
        return (e >= 0) && (e < held_flags.size()) && held_flags[e];
    endfunction

    // WATCHDOG AND RESULT
    task automatic finish();
        real rate;
        repeat (50) @(posedge clk);
        rate = (last_whole_count > first_whole_count)
             ? 1000.0 * (last_whole_count - first_whole_count) / real'(last_whole_cycle - first_whole_cycle) : 0.0;
        $display("tcr_back_tb %s: %0d symbols in, %0d out, %0d lost (counted %0d), %0d held releases (expected %0d)",
                 test, next_symbol, out_count, lost_expected, ring_overflow_count, held_release_count, held_expected);
        $display("tcr_back_tb %s: ring read stalls %0d (reads that waited %0d, bank collisions %0d), output stalls %0d (seen %0d), flushes %0d",
                 test, ring_stall_count, waits_seen, collisions_seen, output_stall_count, stall_cycles_seen, flushes);
        $display("tcr_back_tb %s: largest estimate queue %0d, largest record queue %0d, largest ring occupancy %0d",
                 test, max_queue, max_records, max_occupancy);
        $display("tcr_back_tb %s: %0.1f symbols per 1000 cycles over whole periods", test, rate);
        $display("tcr_back_tb %s %s: meetings by bank %0d %0d %0d %0d, with sym_ready low %0d %0d %0d %0d, out of credits %0d %0d %0d %0d",
                 test, arbitration, meet_bank[0], meet_bank[1], meet_bank[2], meet_bank[3], meet_ready_low[0],
                 meet_ready_low[1], meet_ready_low[2], meet_ready_low[3], meet_credits_out[0], meet_credits_out[1],
                 meet_credits_out[2], meet_credits_out[3]);
        $display("tcr_back_tb %s %s: held writes landed %0d %0d %0d %0d, read back %0d %0d %0d %0d, words checked at the banks %0d",
                 test, arbitration, held_landed[0], held_landed[1], held_landed[2], held_landed[3], held_read_back[0],
                 held_read_back[1], held_read_back[2], held_read_back[3], words_checked);
        if (ring_overflow_count != lost_expected)
            error("RING_OVERFLOW pulses differ from the symbols lost");
        if (held_release_count != held_expected)
            error("HELD_RELEASES pulses differ from the symbols of held periods");
        if (ring_stall_count != waits_seen)
            error("RING_STALLS pulses differ from the reads that waited");
        if (arbitration == "read_first" && (ring_stall_count != 0 || waits_seen != 0))
            error("a read waited under the read-first rule");
        if (arbitration == "write_first" && waits_seen != collisions_seen)
            error("reads that waited differ from the meetings under the base rule");
        if (output_stall_count != stall_cycles_seen || symbol_out_count != out_count)
            error("output counters differ from the port");
        if (out_count + lost_expected < next_symbol - 3000)
            error("symbols are missing at the end");
        case (test)
            "sustained": begin
                if (rate < 530.0)
                    error("the output falls behind 72 Msym/s");
                if (flushes != 0 || held_release_count != 0)
                    error("flush or held release in the sustained run");
            end
            "backpressure": begin
                if (flushes != 0 || held_release_count != 0)
                    error("flush or held release under back-pressure");
                if (max_occupancy < 1900)
                    error("the pauses did not fill the ring");
            end
            "collide": begin
                if (collisions_seen < 100)
                    error("too few bank collisions");
            end
            "meet": begin
                for (int b = 0; b < 4; b++) begin
                    if (meet_bank[b] < 100 || meet_ready_low[b] < 5 || meet_credits_out[b] < 5)
                        error($sformatf("bank %0d: too few meetings, or none under back-pressure", b));
                    if (arbitration == "read_first" && (held_landed[b] != meet_bank[b] || held_read_back[b] < 50))
                        error($sformatf("bank %0d: held writes landed %0d of %0d, read back %0d", b, held_landed[b],
                                        meet_bank[b], held_read_back[b]));
                end
            end
            "overflow": begin
                if (flushes < 1 || lost_expected == 0)
                    error("no flush");
            end
            "origin": begin
                if (held_release_count == 0)
                    error("no held release");
            end
            "model", "model_header": begin
                $display("tcr_back_tb %s: %0d outputs checked against the model", test, model_checked);
                if (model_checked != model_expected || flushes != 0)
                    error("outputs with a model phase are missing");
            end
            default: ;
        endcase
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("back-end mismatch");
        end
        $finish;
    endtask

    task automatic error(input string what);
        errors++;
        $display("%s", what);
    endtask

endmodule
