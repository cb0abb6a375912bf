// Pilot ring: symbol pair packing, four single-port banks, period records and the release reader.
module tcr_pilot_ring #(
    parameter int CREDITS = 8               // entries of the output queue behind the interpolator
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic        cfg_phase_en,
    input  logic        grid_valid,
    input  logic [11:0] grid_i,
    input  logic [11:0] grid_q,
    input  logic        grid_ref_first,     // first symbol of a header or pilot block
    input  logic        grid_header,        // the symbol lies in a header
    input  logic        grid_last,          // last symbol of its period
    input  logic        grid_cut,           // the open period closes after this beat
    input  logic [3:0]  grid_tag,           // period of this beat
    input  logic        grid_wait,          // the period waits for its closing estimate
    input  logic [3:0]  grid_open_tag,      // period open after this beat
    input  logic        eq_valid,
    input  logic [3:0]  eq_tag,
    input  logic [15:0] eq_phase,
    input  logic        eq_held,
    output logic        eq_pop,
    output logic        eq_flush,
    input  logic        eq_overflow,
    output logic        cmd_valid,
    output logic [1:0]  cmd_mode,
    output logic [15:0] cmd_left,
    output logic [15:0] cmd_right,
    output logic [12:0] cmd_distance,
    output logic        cmd_left_header,
    input  logic        cmd_ready,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_ref,
    output logic [11:0] out_i,
    output logic [11:0] out_q,
    input  logic        credit_return,
    output logic        inc_ring_overflow,
    output logic        inc_held_release,
    output logic        inc_ring_stall
);

    localparam logic [1:0] MODE_BYPASS = 2'd0;
    localparam logic [1:0] MODE_HOLD   = 2'd1;
    localparam logic [1:0] MODE_INTERP = 2'd2;
    localparam int         CREDIT_BITS = $clog2(CREDITS + 1);

    // Symbol pointers are 12 bits and word pointers 11 bits, one bit more than the
    // 2,048 symbols and 1,024 words held, so that a full ring differs from an empty one.
    logic [11:0] write_count;               // symbols stored since the last flush
    logic [11:0] emit_count;                // symbols sent to the interpolator
    logic [10:0] read_words;                // words whose read was issued
    logic [10:0] commit_words;              // words written into the banks
    logic [10:0] land_words;                // words whose read data is in the bank registers
    logic        dropping;                  // flushed, waiting for the next header
    logic        flush;

    // RECORD QUEUE STATE
    // One record per closed period: tag, end, start of its reference block, block kind,
    // wait flag and cut flag.
    logic [3:0]  record_tag [4];
    logic [11:0] record_end [4];
    logic [11:0] record_ref [4];
    logic [3:0]  record_header;
    logic [3:0]  record_wait;
    logic [3:0]  record_cut;
    logic [1:0]  record_write_ptr;
    logic [1:0]  record_read_ptr;
    logic [2:0]  record_count;
    logic        record_push;
    logic        record_pop;
    logic        period_done;

    // OPEN PERIOD
    logic [11:0] open_start;
    logic [11:0] open_ref_start;
    logic        open_in_ref;
    logic        open_header;
    logic        open_wait;
    logic [3:0]  open_tag;

    // WRITER
    // While dropping, the first header symbol restarts writing.
    logic        restart;
    logic        accept;
    logic        store;
    logic        word_full;
    logic        record_full;
    logic [11:0] write_after;
    logic        push_last;
    logic        push_cut;

    assign restart = dropping & grid_valid & grid_ref_first & grid_header;
    assign accept = grid_valid & (!dropping | restart);
    assign word_full = accept & write_count[0] & ((write_count[11:1] - read_words) == 11'd1024);
    assign push_last = accept & grid_last;
    assign push_cut = grid_cut & !push_last & (!dropping | restart) & (open_start != (write_count + 12'(accept)));
    assign record_full = (push_last | push_cut) & (record_count == 3'd4) & !period_done;
    assign flush = word_full | record_full | eq_overflow;
    assign store = accept & !flush;
    assign write_after = write_count + 12'(store);
    assign record_push = (push_last | push_cut) & !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 12'd0;
            dropping <= 1'b0;
        end else if (!cfg_run) begin
            write_count <= 12'd0;
            dropping <= 1'b0;
        end else if (flush) begin
            write_count <= 12'd0;
            dropping <= 1'b1;
        end else begin
            write_count <= write_after;
            if (restart)
                dropping <= 1'b0;
        end
    end

    // WORD REGISTER
    // A word is written in the cycle after its second symbol arrives and stays in the
    // word register for two cycles, since the next word needs two more symbols.
    logic [23:0] half_word;
    logic [47:0] word;
    logic [9:0]  write_word;
    logic        wr_req;
    logic        write_pending;
    logic        wr_grant;

    always_ff @(posedge clk) begin
        if (store & !write_count[0])
            half_word <= {grid_i, grid_q};
        if (store & write_count[0]) begin
            word <= {grid_i, grid_q, half_word};
            write_word <= write_count[10:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
            write_pending <= 1'b0;
            commit_words <= 11'd0;
        end else if (!cfg_run | flush) begin
            wr_req <= 1'b0;
            write_pending <= 1'b0;
            commit_words <= 11'd0;
        end else begin
            wr_req <= store & write_count[0];
            if (store & write_count[0])
                write_pending <= 1'b1;
            else if (wr_grant)
                write_pending <= 1'b0;
            if (wr_grant & write_pending)
                commit_words <= commit_words + 11'd1;
        end
    end

    // OPEN PERIOD TRACKING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_start <= 12'd0;
            open_ref_start <= 12'd0;
            open_in_ref <= 1'b0;
            open_header <= 1'b0;
            open_wait <= 1'b0;
            open_tag <= 4'd0;
        end else if (!cfg_run | flush) begin
            open_start <= 12'd0;
            open_ref_start <= 12'd0;
            open_in_ref <= 1'b0;
            open_header <= 1'b0;
            open_wait <= 1'b0;
            open_tag <= grid_open_tag;
        end else begin
            open_tag <= grid_open_tag;
            if (store)
                open_wait <= grid_wait;
            if (record_push) begin
                open_start <= write_after;
                open_in_ref <= 1'b0;
            end else if (store & grid_ref_first) begin
                open_in_ref <= 1'b1;
                open_ref_start <= write_count;
                open_header <= grid_header;
            end
        end
    end

    // RECORD QUEUE
    logic        beat_in_ref;
    logic [11:0] beat_ref_start;
    logic        beat_header;

    assign beat_in_ref = open_in_ref | (store & grid_ref_first);
    assign beat_ref_start = open_in_ref ? open_ref_start : write_count;
    assign beat_header = open_in_ref ? open_header : grid_header;

    always_ff @(posedge clk) begin
        if (record_push) begin
            record_tag[record_write_ptr] <= grid_tag;
            record_end[record_write_ptr] <= write_after;
            record_ref[record_write_ptr] <= beat_in_ref ? beat_ref_start : write_after;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_header <= 4'd0;
            record_wait <= 4'd0;
            record_cut <= 4'd0;
            record_write_ptr <= 2'd0;
            record_read_ptr <= 2'd0;
            record_count <= 3'd0;
        end else if (!cfg_run | flush) begin
            record_write_ptr <= 2'd0;
            record_read_ptr <= 2'd0;
            record_count <= 3'd0;
        end else begin
            if (record_push) begin
                record_header[record_write_ptr] <= beat_header;
                record_wait[record_write_ptr] <= store ? grid_wait : open_wait;
                record_cut[record_write_ptr] <= push_cut;
                record_write_ptr <= record_write_ptr + 2'd1;
            end
            if (record_pop)
                record_read_ptr <= record_read_ptr + 2'd1;
            record_count <= record_count + 3'(record_push) - 3'(record_pop);
        end
    end

    // CURRENT PERIOD
    // The reader's period is the oldest record, or the open period when no record is queued.
    logic        have_record;
    logic [3:0]  head_tag;
    logic [11:0] head_end;
    logic [11:0] head_ref;
    logic        head_header;
    logic        head_cut;
    logic [3:0]  current_tag;
    logic        current_wait;
    logic        current_available;
    logic [11:0] current_ref_start;
    logic        current_ref;

    assign have_record = (record_count != 3'd0);
    assign head_tag = record_tag[record_read_ptr];
    assign head_end = record_end[record_read_ptr];
    assign head_ref = record_ref[record_read_ptr];
    assign head_header = record_header[record_read_ptr];
    assign head_cut = record_cut[record_read_ptr];
    assign current_tag = have_record ? head_tag : open_tag;
    assign current_wait = have_record ? record_wait[record_read_ptr] : open_wait;
    assign current_available = have_record | (open_start != write_count);
    assign current_ref_start = have_record ? head_ref : open_ref_start;
    assign current_ref = (have_record | open_in_ref) & ((emit_count - current_ref_start) < 12'd2048);

    // ESTIMATE QUEUE HEAD
    // Tags are compared modulo 16; a head from an earlier period is stale and is taken
    // off at once, and the last one taken is the left estimate of the next period.
    typedef enum logic [1:0] {
        IDLE,
        PARAMS,
        STREAM
    } state_t;

    state_t      state;
    logic [1:0]  mode;
    logic        counted;                   // symbols of this period count as held releases
    logic        first_pending;
    logic        restart_left;              // no left estimate: hold the closing one
    logic        left_header;
    logic [15:0] left_phase;
    logic [3:0]  tag_distance;
    logic        estimate_stale;
    logic        estimate_match;
    logic        pass;
    logic        fill;
    logic [11:0] occupancy;
    logic        open_now;
    logic [1:0]  open_mode;
    logic        open_counted;
    logic [15:0] open_left;
    logic        take_estimate;

    assign tag_distance = eq_tag - current_tag;
    assign estimate_match = eq_valid & (tag_distance == 4'd0);
    assign estimate_stale = eq_valid & (tag_distance[3] | (estimate_match & (state != IDLE) & (mode != MODE_INTERP)));
    assign pass = !cfg_phase_en | !current_wait;
    assign occupancy = write_count - {read_words, 1'b0};
    assign fill = (occupancy >= 12'd2016);

    // OPENING A PERIOD
    // The flush overrides an opening in the same cycle; the opening does not look at it,
    // because the flush depends on the estimate queue, which depends on the pops.
    always_comb begin
        open_now = 1'b0;
        open_mode = MODE_HOLD;
        open_counted = 1'b0;
        open_left = left_phase;
        take_estimate = 1'b0;
        if (state == IDLE && current_available && !estimate_stale) begin
            if (pass) begin
                open_now = 1'b1;
                open_mode = MODE_BYPASS;
            end else if (have_record && head_cut) begin
                open_now = 1'b1;
                open_counted = 1'b1;
            end else if (estimate_match && have_record) begin
                open_now = 1'b1;
                take_estimate = 1'b1;
                if (eq_held | restart_left) begin
                    open_left = eq_phase;
                    open_counted = eq_held;
                end else begin
                    open_mode = MODE_INTERP;
                end
            end else if (fill) begin
                open_now = 1'b1;
                open_counted = 1'b1;
            end
        end
    end

    assign eq_pop = estimate_stale | take_estimate;
    assign eq_flush = flush;

    // Distance between the reference centres in half symbols. A header is centred in its
    // SOF, 12.5 symbols after its start, and a pilot block 17.5 after its start, so the
    // distance is twice the data length plus 154 or 36 for the left reference and 26 or 36
    // for the right one.
    logic [11:0] data_length;
    logic [12:0] distance;

    assign data_length = head_ref - emit_count;
    assign distance = {data_length, 1'b0} + (head_header ? 13'd26 : 13'd36) + (left_header ? 13'd154 : 13'd36);

    always_ff @(posedge clk) begin
        if (open_now) begin
            cmd_mode <= open_mode;
            cmd_left <= open_left;
            cmd_right <= eq_phase;
            cmd_distance <= distance;
            cmd_left_header <= left_header;
        end
    end

    // READER SEQUENCE
    logic        emit;

    assign period_done = (state == STREAM) & have_record & (emit_count == head_end);
    assign record_pop = period_done & !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            mode <= MODE_BYPASS;
            counted <= 1'b0;
            first_pending <= 1'b0;
            restart_left <= 1'b1;
            left_header <= 1'b1;
            left_phase <= 16'd0;
            cmd_valid <= 1'b0;
        end else if (!cfg_run) begin
            state <= IDLE;
            mode <= MODE_BYPASS;
            counted <= 1'b0;
            first_pending <= 1'b0;
            restart_left <= 1'b1;
            left_header <= 1'b1;
            left_phase <= 16'd0;
            cmd_valid <= 1'b0;
        end else if (flush) begin
            state <= IDLE;
            counted <= 1'b0;
            first_pending <= 1'b0;
            restart_left <= 1'b1;
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= open_now;
            if (eq_pop)
                left_phase <= eq_phase;
            case (state)
                IDLE: begin
                    if (open_now) begin
                        state <= PARAMS;
                        mode <= open_mode;
                        counted <= open_counted;
                        first_pending <= 1'b1;
                        restart_left <= 1'b0;
                    end
                end
                PARAMS: begin
                    if (!cmd_valid && cmd_ready)
                        state <= STREAM;
                end
                STREAM: begin
                    if (emit)
                        first_pending <= 1'b0;
                    if (period_done) begin
                        state <= IDLE;
                        left_header <= head_header;
                        if (head_cut)
                            restart_left <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // BANK READS
    // At most three words are read ahead of the symbol being sent, so a bank's read
    // register is never reloaded before both of its symbols have left.
    logic        rd_req;
    logic [9:0]  read_word;
    logic        rd_grant;
    logic [10:0] read_ahead;
    logic        issue;
    logic        landing;

    assign read_ahead = read_words - emit_count[11:1];
    assign issue = !rd_req & (read_words != commit_words) & (read_ahead < 11'd3) & !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            read_word <= 10'd0;
            read_words <= 11'd0;
            landing <= 1'b0;
            land_words <= 11'd0;
        end else if (!cfg_run | flush) begin
            rd_req <= 1'b0;
            read_word <= 10'd0;
            read_words <= 11'd0;
            landing <= 1'b0;
            land_words <= 11'd0;
        end else begin
            if (issue) begin
                rd_req <= 1'b1;
                read_word <= read_words[9:0];
            end else if (rd_grant) begin
                rd_req <= 1'b0;
            end
            if (rd_grant)
                read_words <= read_words + 11'd1;
            landing <= rd_grant;
            if (landing)
                land_words <= land_words + 11'd1;
        end
    end

    // ARBITRATION AND BANKS
    logic [3:0]  bank_en;
    logic [3:0]  bank_we;
    logic [7:0]  bank_addr [4];
    logic [47:0] bank_data [4];

    tcr_pilot_arbiter u_pilot_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_req         (wr_req),
        .wr_bank        (write_word[1:0]),
        .rd_req         (rd_req),
        .rd_bank        (read_word[1:0]),
        .bank_en        (bank_en),
        .bank_we        (bank_we),
        .wr_grant       (wr_grant),
        .rd_grant       (rd_grant),
        .inc_ring_stall (inc_ring_stall)
    );

    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            bank_addr[bank] = bank_we[bank] ? write_word[9:2] : read_word[9:2];
    end

    tcr_sram_1p_256x48 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank_en[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr[0]),
        .wr_data (word),
        .rd_data (bank_data[0])
    );

    tcr_sram_1p_256x48 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank_en[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr[1]),
        .wr_data (word),
        .rd_data (bank_data[1])
    );

    tcr_sram_1p_256x48 u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank_en[2]),
        .we      (bank_we[2]),
        .addr    (bank_addr[2]),
        .wr_data (word),
        .rd_data (bank_data[2])
    );

    tcr_sram_1p_256x48 u_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (bank_en[3]),
        .we      (bank_we[3]),
        .addr    (bank_addr[3]),
        .wr_data (word),
        .rd_data (bank_data[3])
    );

    // SYMBOL RELEASE
    logic                 landed;
    logic                 in_period;
    logic                 credit_ok;
    logic [CREDIT_BITS-1:0] outstanding;
    logic [10:0]          land_ahead;
    logic [47:0]          selected;

    assign land_ahead = land_words - emit_count[11:1];
    assign landed = (land_ahead != 11'd0);
    assign in_period = !have_record | (emit_count != head_end);
    assign credit_ok = (outstanding < CREDIT_BITS'(CREDITS));
    assign emit = (state == STREAM) & landed & in_period & credit_ok & !flush;
    assign selected = bank_data[emit_count[2:1]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_count <= 12'd0;
            outstanding <= '0;
            out_valid <= 1'b0;
            inc_held_release <= 1'b0;
        end else if (!cfg_run) begin
            emit_count <= 12'd0;
            outstanding <= '0;
            out_valid <= 1'b0;
            inc_held_release <= 1'b0;
        end else begin
            if (flush)
                emit_count <= 12'd0;
            else if (emit)
                emit_count <= emit_count + 12'd1;
            outstanding <= outstanding + CREDIT_BITS'(emit) - CREDIT_BITS'(credit_return);
            out_valid <= emit;
            inc_held_release <= emit & counted;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            {out_i, out_q} <= emit_count[0] ? selected[47:24] : selected[23:0];
            out_first <= first_pending;
            out_ref <= current_ref;
        end
    end

    // LOST SYMBOLS
    // A flush loses every symbol stored and not yet sent, and the one on offer; while
    // dropping, every arriving symbol is lost. One count leaves per cycle.
    logic [12:0] lost_pending;
    logic [12:0] lost_add;

    always_comb begin
        if (flush)
            lost_add = {1'b0, write_count - emit_count} + 13'(grid_valid);
        else
            lost_add = 13'(grid_valid & !accept);
    end

    assign inc_ring_overflow = (lost_pending != 13'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lost_pending <= 13'd0;
        else
            lost_pending <= lost_pending + lost_add - 13'(inc_ring_overflow);
    end

endmodule
