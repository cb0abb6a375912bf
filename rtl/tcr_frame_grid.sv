// DVB-S2 frame grid over the on-time symbols, with the descriptor queue, the grid origin, the scrambler and the reference codes.
module tcr_frame_grid (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic        cfg_phase_en,
    input  logic [17:0] cfg_scramble_a,
    input  logic [17:0] cfg_scramble_b,
    input  logic        desc_push,
    input  logic [13:0] desc_data,          // tag, pilot flag and slots
    input  logic        origin_write,
    input  logic [15:0] origin_value,
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    output logic        grid_valid,
    output logic [11:0] grid_i,
    output logic [11:0] grid_q,
    output logic        grid_ref_first,     // first symbol of a header or pilot block
    output logic        grid_header,
    output logic        grid_measure,       // a known symbol of the reference estimate
    output logic        grid_measure_last,  // the last known symbol of its block
    output logic        grid_half,          // the known symbol lies in the second half sum
    output logic [1:0]  grid_rotation,      // quarter turns of the known symbol
    output logic        grid_last,          // last symbol of a reference block, which ends the period
    output logic        grid_cut,           // the open period closes after this beat
    output logic [3:0]  grid_tag,
    output logic        grid_wait,
    output logic [3:0]  grid_open_tag,
    output logic        desc_full,
    output logic        desc_empty,
    output logic [15:0] frame_count
);

    localparam logic [8:0] DEFAULT_SLOTS = 9'd360;

    typedef enum logic [1:0] {
        PRE,
        HEADER,
        SLOT,
        PILOT
    } kind_t;

    // GRID STATE
    // The state names the position of the next on-time symbol.
    kind_t       kind;
    logic [6:0]  position;
    logic [8:0]  slot_index;
    logic [3:0]  group;                     // slots since the last pilot block
    logic [15:0] pre_count;
    logic [8:0]  frame_slots;
    logic        frame_pilots;
    logic [3:0]  frame_tag;
    logic        frame_active;              // a frame is in progress
    logic        frame_repeated;            // it runs on the repeated descriptor
    logic [3:0]  period_tag;
    logic        period_open;               // the open period holds symbols
    logic        period_wait;
    logic        run_seen;

    // DESCRIPTOR QUEUE
    logic [13:0] desc_entry [4];
    logic [1:0]  desc_write_ptr;
    logic [1:0]  desc_read_ptr;
    logic [2:0]  desc_count;
    logic [13:0] desc_head;
    logic        head_match;
    logic        desc_pop;

    assign desc_head = desc_entry[desc_read_ptr];
    assign desc_empty = (desc_count == 3'd0);

    // SYMBOL STEP
    logic        frame_start;
    logic        block_end;
    logic        ref_symbol;
    logic [8:0]  slots_now;
    logic        pilots_now;
    logic        period_first;
    logic        outside_frame;
    logic        wait_now;

    assign frame_start = in_valid & (kind == HEADER) & (position == 7'd0);
    assign head_match = !desc_empty & (desc_head[13:10] == frame_count[3:0]);
    assign desc_pop = frame_start & head_match;
    assign slots_now = desc_pop ? desc_head[8:0] : frame_slots;
    assign pilots_now = desc_pop ? desc_head[9] : frame_pilots;
    assign ref_symbol = (kind == HEADER) | (kind == PILOT);
    assign block_end = (kind == PILOT) ? (position == 7'd35) : (position == 7'd89);
    // A period that begins outside a frame, among the symbols that an origin write places
    // before its header, always waits, so that it takes the header's estimate. A header that
    // RUN or an origin write of 0 places starts in its own frame and follows its pilot flag.
    assign period_first = !period_open;
    assign outside_frame = (kind == PRE);
    assign wait_now = period_first ? (cfg_phase_en & (pilots_now | outside_frame)) : period_wait;

    kind_t       kind_next;
    logic [6:0]  position_next;
    logic [8:0]  slot_next;
    logic [3:0]  group_next;
    logic [15:0] pre_next;

    always_comb begin
        kind_next = kind;
        position_next = position;
        slot_next = slot_index;
        group_next = group;
        pre_next = pre_count;
        if (in_valid) begin
            case (kind)
                PRE: begin
                    pre_next = pre_count - 16'd1;
                    if (pre_count == 16'd1)
                        kind_next = HEADER;
                end
                HEADER: begin
                    position_next = position + 7'd1;
                    if (block_end) begin
                        kind_next = SLOT;
                        position_next = 7'd0;
                        slot_next = 9'd0;
                        group_next = 4'd0;
                    end
                end
                SLOT: begin
                    position_next = position + 7'd1;
                    if (block_end) begin
                        position_next = 7'd0;
                        slot_next = slot_index + 9'd1;
                        group_next = group + 4'd1;
                        if (slot_index + 9'd1 >= slots_now)
                            kind_next = HEADER;
                        else if (pilots_now && group == 4'd15)
                            kind_next = PILOT;
                    end
                end
                default: begin
                    position_next = position + 7'd1;
                    if (block_end) begin
                        kind_next = SLOT;
                        position_next = 7'd0;
                    end
                end
            endcase
        end
        if (origin_write) begin
            position_next = 7'd0;
            pre_next = origin_value;
            kind_next = (origin_value == 16'd0) ? HEADER : PRE;
        end
    end

    // PERIODS
    logic symbol_last;
    logic open_after;
    logic cut;

    assign symbol_last = in_valid & ref_symbol & block_end;
    assign open_after = in_valid ? !symbol_last : period_open;
    assign cut = origin_write & open_after;

    // DESCRIPTOR PUSH
    // A push is judged against the grid after this cycle's symbol. It replaces the
    // repeated descriptor of the frame in progress while both descriptors still agree on
    // every symbol so far, that is in the header or in a slot before the 16th and before
    // the new frame's end.
    logic [8:0]  push_slots;
    logic        push_pilots;
    logic [3:0]  push_tag;
    logic        active_next;
    logic        repeated_next;
    logic [3:0]  frame_tag_next;
    logic        in_first_segment;
    logic        replace;
    logic        enqueue;
    logic [2:0]  count_after_pop;

    assign push_slots = (desc_data[8:0] == 9'd0) ? 9'd1 : desc_data[8:0];
    assign push_pilots = desc_data[9];
    assign push_tag = desc_data[13:10];
    assign active_next = !origin_write & (frame_active | frame_start);
    assign repeated_next = frame_start ? !head_match : frame_repeated;
    assign frame_tag_next = frame_start ? frame_count[3:0] : frame_tag;
    assign in_first_segment = ((kind_next == HEADER) & (position_next != 7'd0))
                            | ((kind_next == SLOT) & (slot_next < 9'd16) & (slot_next < push_slots));
    assign replace = desc_push & cfg_run & active_next & repeated_next & (push_tag == frame_tag_next) & in_first_segment;
    assign count_after_pop = desc_count - 3'(desc_pop);
    assign enqueue = desc_push & !replace & (count_after_pop != 3'd4);

    always_ff @(posedge clk) begin
        if (enqueue)
            desc_entry[desc_write_ptr] <= {push_tag, push_pilots, push_slots};
    end

    // Descriptors pushed while RUN is clear wait for the next run; a run that ends
    // discards its queue and its last descriptor.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
            desc_write_ptr <= 2'd0;
            desc_read_ptr <= 2'd0;
            desc_count <= 3'd0;
            desc_full <= 1'b0;
            frame_slots <= DEFAULT_SLOTS;
            frame_pilots <= 1'b0;
        end else begin
            run_seen <= cfg_run;
            if (run_seen & !cfg_run) begin
                desc_write_ptr <= 2'd0;
                desc_read_ptr <= 2'd0;
                desc_count <= 3'd0;
                desc_full <= 1'b0;
                frame_slots <= DEFAULT_SLOTS;
                frame_pilots <= 1'b0;
            end else begin
                if (enqueue)
                    desc_write_ptr <= desc_write_ptr + 2'd1;
                if (desc_pop)
                    desc_read_ptr <= desc_read_ptr + 2'd1;
                desc_count <= count_after_pop + 3'(enqueue);
                if (replace | enqueue)
                    desc_full <= 1'b0;
                else if (desc_push)
                    desc_full <= 1'b1;
                if (replace) begin
                    frame_slots <= push_slots;
                    frame_pilots <= push_pilots;
                end else if (desc_pop) begin
                    frame_slots <= desc_head[8:0];
                    frame_pilots <= desc_head[9];
                end
            end
        end
    end

    // GRID REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_repeated <= 1'b0;
            period_tag <= 4'd0;
            period_open <= 1'b0;
            period_wait <= 1'b0;
        end else if (!cfg_run) begin
            frame_active <= 1'b0;
            frame_repeated <= 1'b0;
            period_tag <= 4'd0;
            period_open <= 1'b0;
            period_wait <= 1'b0;
        end else begin
            frame_active <= active_next;
            frame_repeated <= repeated_next & !replace;
            if (in_valid & period_first)
                period_wait <= wait_now;
            if (symbol_last | cut)
                period_tag <= period_tag + 4'd1;
            period_open <= open_after & !cut;
        end
    end

    // GRID POSITION
    logic position_load;
    logic position_clk;

    assign position_load = !cfg_run | in_valid | origin_write;

    tcr_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_load),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            kind <= HEADER;
            position <= 7'd0;
        end else if (!cfg_run) begin
            kind <= HEADER;
            position <= 7'd0;
        end else begin
            kind <= kind_next;
            position <= position_next;
        end
    end

    // SLOT COUNTERS
    logic slot_load;
    logic slot_clk;

    assign slot_load = !cfg_run | (in_valid & block_end & ((kind == HEADER) | (kind == SLOT)));

    tcr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index <= 9'd0;
            group <= 4'd0;
        end else if (!cfg_run) begin
            slot_index <= 9'd0;
            group <= 4'd0;
        end else begin
            slot_index <= slot_next;
            group <= group_next;
        end
    end

    // ORIGIN COUNTDOWN
    logic pre_load;
    logic pre_clk;

    assign pre_load = !cfg_run | origin_write | (in_valid & (kind == PRE));

    tcr_clock_gate u_pre_gate (
        .clk         (clk),
        .enable      (pre_load),
        .test_enable (scan_en),
        .gated_clk   (pre_clk)
    );

    always_ff @(posedge pre_clk or negedge rst_n) begin
        if (!rst_n)
            pre_count <= 16'd0;
        else if (!cfg_run)
            pre_count <= 16'd0;
        else
            pre_count <= pre_next;
    end

    // FRAME COUNTER
    logic frame_load;
    logic frame_clk;

    assign frame_load = !cfg_run | frame_start;

    tcr_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_load),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag <= 4'd0;
            frame_count <= 16'd0;
        end else if (!cfg_run) begin
            frame_tag <= 4'd0;
            frame_count <= 16'd0;
        end else begin
            frame_tag <= frame_tag_next;
            frame_count <= frame_count + 16'd1;
        end
    end

    // SCRAMBLER
    // The DVB-S2 physical-layer sequence restarts at the first symbol after each header and
    // steps once for every symbol of the frame body. Bit j of a register holds sequence
    // element i + j, so the registers shift right and take the feedback at bit 17; xa and ya
    // give z(i), xb and yb z(i + 131,072). They carry no reset, because a header always loads
    // them before a pilot block reads them.
    localparam logic [17:0] Y_START   = 18'h3FFFF;
    localparam logic [17:0] Y_SHIFTED = 18'h2FAA8;  // y state 131,072 steps on

    logic        scramble_gclk;
    logic        scramble_load;
    logic        scramble_advance;
    logic [17:0] xa;
    logic [17:0] ya;
    logic [17:0] xb;
    logic [17:0] yb;

    assign scramble_load = in_valid & (kind == HEADER) & block_end;
    assign scramble_advance = in_valid & ((kind == SLOT) | (kind == PILOT));

    tcr_clock_gate u_scramble_gate (
        .clk         (clk),
        .enable      (scramble_load | scramble_advance),
        .test_enable (scan_en),
        .gated_clk   (scramble_gclk)
    );

    always_ff @(posedge scramble_gclk) begin
        if (scramble_load) begin
            xa <= cfg_scramble_a;
            ya <= Y_START;
            xb <= cfg_scramble_b;
            yb <= Y_SHIFTED;
        end else if (scramble_advance) begin
            xa <= {xa[0] ^ xa[7], xa[17:1]};
            ya <= {ya[0] ^ ya[5] ^ ya[7] ^ ya[10], ya[17:1]};
            xb <= {xb[0] ^ xb[7], xb[17:1]};
            yb <= {yb[0] ^ yb[5] ^ yb[7] ^ yb[10], yb[17:1]};
        end
    end

    // REFERENCE CODES
    // Only the 26 SOF symbols of a header are known. Their code has the symbol's parity in
    // bit 0 and its SOF bit in bit 1; SOF_BITS holds SOF bit n at bit n. Pilot symbols take
    // the scrambler's code R.
    localparam logic [31:0] SOF_BITS = 32'h0105_D2C6;

    logic       in_sof;
    logic       sof_last;
    logic       measure;
    logic       measure_last;
    logic       half;
    logic [1:0] scramble_rotation;
    logic [1:0] rotation;

    assign in_sof = (kind == HEADER) & (position < 7'd26);
    assign sof_last = (kind == HEADER) & (position == 7'd25);
    assign measure = in_sof | (kind == PILOT);
    assign measure_last = sof_last | ((kind == PILOT) & block_end);
    assign half = (kind == PILOT) ? (position >= 7'd18) : (position >= 7'd13);
    assign scramble_rotation = {xb[0] ^ yb[0], xa[0] ^ ya[0]};
    assign rotation = (kind == PILOT) ? scramble_rotation : {SOF_BITS[position[4:0]], position[0]};

    // OUTPUT BEAT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_valid <= 1'b0;
            grid_cut <= 1'b0;
        end else begin
            grid_valid <= in_valid & cfg_run;
            grid_cut <= cut & cfg_run;
        end
    end

    always_ff @(posedge clk) begin
        grid_i <= in_i;
        grid_q <= in_q;
        grid_ref_first <= ref_symbol & (position == 7'd0);
        grid_header <= (kind == HEADER);
        grid_measure <= measure;
        grid_measure_last <= measure_last;
        grid_half <= half;
        grid_rotation <= rotation;
        grid_last <= symbol_last;
        grid_tag <= period_tag;
        grid_wait <= wait_now;
        grid_open_tag <= (symbol_last | cut) ? period_tag + 4'd1 : period_tag;
    end

endmodule
