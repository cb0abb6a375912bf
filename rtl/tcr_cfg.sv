// Configuration port with packet decoder, register file, counters and response generator.
module tcr_cfg #(
    parameter int BE_TAPS = 5                          // odd, 5 to 11
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic                          cfg_in_valid,
    output logic                          cfg_in_ready,
    input  logic [15:0]                   cfg_in_data,
    input  logic                          cfg_in_first,
    input  logic                          cfg_in_last,
    output logic                          cfg_out_valid,
    input  logic                          cfg_out_ready,
    output logic [15:0]                   cfg_out_data,
    output logic                          cfg_out_first,
    output logic                          cfg_out_last,

    output logic                          cfg_run,
    output logic                          cfg_capture_start,
    output logic                          cfg_timing_loop,
    output logic                          cfg_carrier_loop,
    output logic                          cfg_phase_en,
    output logic                          cfg_fine_freq,
    output logic                          cfg_fine_switch,
    output logic [7:0]                    cfg_lag,
    output logic [31:0]                   cfg_step,
    output logic [31:0]                   cfg_freq,
    output logic [4:0]                    cfg_tim_kp,
    output logic [4:0]                    cfg_tim_ki,
    output logic [4:0]                    cfg_car_kp,
    output logic [4:0]                    cfg_car_ki,
    output logic [4:0]                    cfg_fine_kp,
    output logic [4:0]                    cfg_fine_ki,
    output logic [17:0]                   cfg_scramble_a,
    output logic [17:0]                   cfg_scramble_b,
    output logic [15:0]                   cfg_freq_trim,
    output logic [15:0]                   cfg_est_min,
    output logic [7:0]                    cfg_lock_phase_step,
    output logic [5:0]                    cfg_lock_history,
    output logic [12*((BE_TAPS+1)/2)-1:0] cfg_be_coef,
    output logic                          desc_push,
    output logic [15:0]                   desc_data,
    output logic                          origin_write,
    output logic [15:0]                   origin_value,

    input  logic                          inc_sample_drop,
    input  logic                          inc_ring_overflow,
    input  logic                          inc_held_release,
    input  logic                          inc_ring_stall,
    input  logic                          inc_output_stall,
    input  logic                          inc_symbol_out,
    input  logic                          capture_busy,
    input  logic                          capture_done,
    input  logic                          lock,
    input  logic                          desc_full,
    input  logic                          desc_empty,
    input  logic [31:0]                   step_now,
    input  logic [31:0]                   freq_now,
    input  logic [15:0]                   phase_est,
    input  logic [15:0]                   frame_count,

    output logic                          cap_rd_req,
    output logic [8:0]                    cap_rd_addr,
    input  logic                          cap_rd_valid,
    input  logic [19:0]                   cap_rd_data,
    output logic                          lock_rd_req,
    output logic [5:0]                    lock_rd_addr,
    input  logic                          lock_rd_valid,
    input  logic [63:0]                   lock_rd_data
);

    localparam int COEFS    = (BE_TAPS + 1) / 2;
    localparam int COUNTERS = 6;
    localparam int SNAPSHOT = COUNTERS + 2;

    localparam logic [3:0]  OP_WRITE = 4'd1;
    localparam logic [3:0]  OP_READ  = 4'd2;

    localparam logic [11:0] ADDR_CONTROL      = 12'h001;
    localparam logic [11:0] ADDR_LAG          = 12'h003;
    localparam logic [11:0] ADDR_STEP_LO      = 12'h004;
    localparam logic [11:0] ADDR_STEP_HI      = 12'h005;
    localparam logic [11:0] ADDR_FREQ_LO      = 12'h006;
    localparam logic [11:0] ADDR_FREQ_HI      = 12'h007;
    localparam logic [11:0] ADDR_TIMING_GAIN  = 12'h008;
    localparam logic [11:0] ADDR_CARRIER_GAIN = 12'h009;
    localparam logic [11:0] ADDR_FREQ_TRIM    = 12'h00A;
    localparam logic [11:0] ADDR_EST_MIN      = 12'h00B;
    localparam logic [11:0] ADDR_LOCK_CFG     = 12'h00C;
    localparam logic [11:0] ADDR_FINE_GAIN    = 12'h00D;
    localparam logic [11:0] ADDR_BE_COEF      = 12'h010;
    localparam logic [11:0] ADDR_SCRAMBLE_A_LO = 12'h018;
    localparam logic [11:0] ADDR_SCRAMBLE_A_HI = 12'h019;
    localparam logic [11:0] ADDR_SCRAMBLE_B_LO = 12'h01A;
    localparam logic [11:0] ADDR_SCRAMBLE_B_HI = 12'h01B;
    localparam logic [11:0] ADDR_DESC         = 12'h020;
    localparam logic [11:0] ADDR_GRID_ORIGIN  = 12'h021;

    localparam logic [1:0]  DEC_IDLE  = 2'd0;
    localparam logic [1:0]  DEC_WRITE = 2'd1;
    localparam logic [1:0]  DEC_COUNT = 2'd2;

    localparam logic [2:0]  GEN_IDLE   = 3'd0;
    localparam logic [2:0]  GEN_HEADER = 3'd1;
    localparam logic [2:0]  GEN_DATA   = 3'd2;
    localparam logic [2:0]  GEN_WAIT   = 3'd3;
    localparam logic [2:0]  GEN_DRAIN  = 3'd4;

    // INPUT PORT REGISTERS
    logic        in_valid_q;                           // a beat was taken at the last edge
    logic [15:0] in_data_q;
    logic        in_first_q;
    logic        in_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= cfg_in_valid & cfg_in_ready;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q  <= cfg_in_data;
        in_first_q <= cfg_in_first;
        in_last_q  <= cfg_in_last;
    end

    // INPUT HANDSHAKE
    // cfg_in_ready is a flop fed only by registered state. It must already be low in the cycle
    // after a read's count beat is taken, so while a read header waits for its second beat it
    // is high for one cycle at a time. A beat taken in such a cycle always finds it low next,
    // and no beat can arrive while a read is outstanding.
    logic        busy_next;
    logic        await_count;

    logic        take;
    logic [15:0] beat_data;
    logic        beat_first;
    logic        beat_last;

    assign take       = in_valid_q;
    assign beat_data  = in_data_q;
    assign beat_first = in_first_q;
    assign beat_last  = in_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_in_ready <= 1'b0;
        end else begin
            cfg_in_ready <= ~busy_next & ~(await_count & cfg_in_ready);
        end
    end

    // PACKET DECODER
    logic [1:0]  dec_state;
    logic [11:0] dec_addr;
    logic [3:0]  opcode;
    logic        header_write;
    logic        header_read;
    logic        header_beat;
    logic        write_beat;
    logic        count_beat;
    logic [8:0]  count_field;
    logic        count_in_range;
    logic        read_start;
    logic        packet_error;

    assign await_count    = take ? (header_read & ~beat_last) : (dec_state == DEC_COUNT);
    assign opcode         = beat_data[15:12];
    assign header_beat    = take & beat_first;
    assign header_write   = header_beat & (opcode == OP_WRITE);
    assign header_read    = header_beat & (opcode == OP_READ);
    assign write_beat     = take & ~beat_first & (dec_state == DEC_WRITE);
    assign count_beat     = take & ~beat_first & (dec_state == DEC_COUNT);
    assign count_field    = beat_data[8:0];
    assign count_in_range = (count_field <= 9'd256);
    assign read_start     = count_beat & beat_last & count_in_range;

    // A read header that is also the last beat carries no count, so it counts as an error too.
    assign packet_error = (header_beat & ~header_write & ~header_read)
                        | (header_read & beat_last)
                        | (count_beat & ~(beat_last & count_in_range));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_state <= DEC_IDLE;
        end else if (take) begin
            if (beat_first) begin
                if (header_write & ~beat_last) begin
                    dec_state <= DEC_WRITE;
                end else if (header_read & ~beat_last) begin
                    dec_state <= DEC_COUNT;
                end else begin
                    dec_state <= DEC_IDLE;
                end
            end else if (dec_state == DEC_WRITE) begin
                if (beat_last) begin
                    dec_state <= DEC_IDLE;
                end
            end else begin
                dec_state <= DEC_IDLE;
            end
        end
    end

    // DECODER ADDRESS
    logic addr_load;
    logic addr_clk;

    assign addr_load = take & (beat_first | (dec_state == DEC_WRITE));

    tcr_clock_gate u_addr_gate (
        .clk         (clk),
        .enable      (addr_load),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_addr <= 12'd0;
        end else if (beat_first) begin
            dec_addr <= beat_data[11:0];
        end else begin
            dec_addr <= dec_addr + 12'd1;
        end
    end

    // REGISTER FILE
    logic        reg_clk;
    logic        control_capture;
    logic [11:0] be_coef [COEFS];

    // The gate also opens in reset, so the registers see a clock edge while their clear is held
    // and a simulation that starts with the reset already low still loads the reset values.
    tcr_clock_gate u_reg_gate (
        .clk         (clk),
        .enable      (write_beat | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run             <= 1'b0;
            control_capture     <= 1'b0;
            cfg_timing_loop     <= 1'b0;
            cfg_carrier_loop    <= 1'b0;
            cfg_phase_en        <= 1'b0;
            cfg_fine_freq       <= 1'b0;
            cfg_lag             <= 8'd8;
            cfg_step            <= 32'h2000_0000;
            cfg_freq            <= 32'd0;
            cfg_tim_kp          <= 5'd1;
            cfg_tim_ki          <= 5'd11;
            cfg_car_kp          <= 5'd12;
            cfg_car_ki          <= 5'd9;
            cfg_fine_kp         <= 5'd31;
            cfg_fine_ki         <= 5'd4;
            cfg_scramble_a      <= 18'h00001;
            cfg_scramble_b      <= 18'h01008;
            cfg_freq_trim       <= 16'd0;
            cfg_est_min         <= 16'h0100;
            cfg_lock_phase_step <= 8'd255;
            cfg_lock_history    <= 6'd8;
            desc_data           <= 16'd0;
            origin_value        <= 16'd0;
            for (int k = 0; k < COEFS; k++) begin
                be_coef[k] <= 12'd0;
            end
        end else if (write_beat) begin
            case (dec_addr)
                ADDR_CONTROL: begin
                    // Capture wins over RUN when both are set.
                    cfg_run          <= beat_data[0] & ~beat_data[1];
                    control_capture  <= beat_data[1];
                    cfg_timing_loop  <= beat_data[2];
                    cfg_carrier_loop <= beat_data[3];
                    cfg_phase_en     <= beat_data[4];
                    cfg_fine_freq    <= beat_data[6];
                end
                ADDR_LAG:          cfg_lag <= beat_data[7:0];
                ADDR_STEP_LO:      cfg_step[15:0] <= beat_data;
                ADDR_STEP_HI:      cfg_step[31:16] <= beat_data;
                ADDR_FREQ_LO:      cfg_freq[15:0] <= beat_data;
                ADDR_FREQ_HI:      cfg_freq[31:16] <= beat_data;
                ADDR_TIMING_GAIN: begin
                    cfg_tim_kp <= beat_data[4:0];
                    cfg_tim_ki <= beat_data[12:8];
                end
                ADDR_CARRIER_GAIN: begin
                    cfg_car_kp <= beat_data[4:0];
                    cfg_car_ki <= beat_data[12:8];
                end
                ADDR_FINE_GAIN: begin
                    cfg_fine_kp <= beat_data[4:0];
                    cfg_fine_ki <= beat_data[12:8];
                end
                ADDR_SCRAMBLE_A_LO: cfg_scramble_a[15:0] <= beat_data;
                ADDR_SCRAMBLE_A_HI: cfg_scramble_a[17:16] <= beat_data[1:0];
                ADDR_SCRAMBLE_B_LO: cfg_scramble_b[15:0] <= beat_data;
                ADDR_SCRAMBLE_B_HI: cfg_scramble_b[17:16] <= beat_data[1:0];
                ADDR_FREQ_TRIM:    cfg_freq_trim <= beat_data;
                ADDR_EST_MIN:      cfg_est_min <= beat_data;
                ADDR_LOCK_CFG: begin
                    cfg_lock_phase_step <= beat_data[7:0];
                    cfg_lock_history    <= beat_data[13:8];
                end
                ADDR_DESC:         desc_data <= beat_data;
                ADDR_GRID_ORIGIN:  origin_value <= beat_data;
                default: begin
                    for (int k = 0; k < COEFS; k++) begin
                        if (dec_addr == ADDR_BE_COEF + 12'(k)) begin
                            be_coef[k] <= beat_data[11:0];
                        end
                    end
                end
            endcase
        end
    end

    always_comb begin
        for (int k = 0; k < COEFS; k++) begin
            cfg_be_coef[12*k +: 12] = be_coef[k];
        end
    end

    // COMMAND PULSES
    logic control_write;
    logic clear_counters;
    logic pkt_error;

    assign control_write  = write_beat & (dec_addr == ADDR_CONTROL);
    assign clear_counters = control_write & beat_data[5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_capture_start <= 1'b0;
            cfg_fine_switch   <= 1'b0;
            desc_push         <= 1'b0;
            origin_write      <= 1'b0;
            pkt_error         <= 1'b0;
        end else begin
            cfg_capture_start <= control_write & beat_data[1];
            cfg_fine_switch   <= control_write & (beat_data[6] != cfg_fine_freq);
            desc_push         <= write_beat & (dec_addr == ADDR_DESC);
            origin_write      <= write_beat & (dec_addr == ADDR_GRID_ORIGIN);
            if (packet_error) begin
                pkt_error <= 1'b1;
            end
        end
    end

    // COUNTERS
    // Each counter has its own clock gate, which Verilator reports as several clocks driving
    // one array.
    logic [COUNTERS-1:0] increment;
    logic [COUNTERS-1:0] counter_load;
    // verilator lint_off MULTIDRIVEN
    logic [31:0]         counter [COUNTERS];
    // verilator lint_on MULTIDRIVEN

    assign increment = {inc_symbol_out, inc_output_stall, inc_ring_stall,
                        inc_held_release, inc_ring_overflow, inc_sample_drop};
    assign counter_load = {COUNTERS{clear_counters}} | increment;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic counter_clk;

        tcr_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (counter_load[i]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                counter[i] <= 32'd0;
            end else if (clear_counters) begin
                counter[i] <= 32'd0;
            end else begin
                counter[i] <= counter[i] + 32'd1;
            end
        end
    end

    // SNAPSHOT
    logic        snapshot_clk;
    logic [31:0] snapshot [SNAPSHOT];

    tcr_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (read_start),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            snapshot[i] <= counter[i];
        end
        snapshot[COUNTERS]   <= step_now;
        snapshot[COUNTERS+1] <= freq_now;
    end

    // READ MULTIPLEXER
    logic [2:0]  gen_state;
    logic [2:0]  gen_state_next;
    logic [11:0] gen_addr;
    logic [8:0]  gen_left;
    logic [15:0] reg_word;
    logic [15:0] status_word;
    logic [15:0] cap_word;
    logic [15:0] lock_word;
    logic [15:0] ram_word;
    logic        gen_capture;
    logic        gen_lock;

    assign status_word = {9'd0, desc_empty, desc_full, pkt_error, lock, capture_done, capture_busy, cfg_run};
    assign gen_capture = (gen_addr[11:10] == 2'b01);
    assign gen_lock    = (gen_addr[11:8] == 4'h8);

    always_comb begin
        reg_word = 16'd0;
        if (gen_addr[11:7] == 5'd0) begin
            case (gen_addr[6:0])
                7'h00: reg_word = 16'h7C52;
                7'h01: reg_word = {9'd0, cfg_fine_freq, 1'b0, cfg_phase_en, cfg_carrier_loop, cfg_timing_loop, control_capture, cfg_run};
                7'h02: reg_word = status_word;
                7'h03: reg_word = {8'd0, cfg_lag};
                7'h04: reg_word = cfg_step[15:0];
                7'h05: reg_word = cfg_step[31:16];
                7'h06: reg_word = cfg_freq[15:0];
                7'h07: reg_word = cfg_freq[31:16];
                7'h08: reg_word = {3'd0, cfg_tim_ki, 3'd0, cfg_tim_kp};
                7'h09: reg_word = {3'd0, cfg_car_ki, 3'd0, cfg_car_kp};
                7'h0A: reg_word = cfg_freq_trim;
                7'h0B: reg_word = cfg_est_min;
                7'h0C: reg_word = {2'd0, cfg_lock_history, cfg_lock_phase_step};
                7'h0D: reg_word = {3'd0, cfg_fine_ki, 3'd0, cfg_fine_kp};
                7'h18: reg_word = cfg_scramble_a[15:0];
                7'h19: reg_word = {14'd0, cfg_scramble_a[17:16]};
                7'h1A: reg_word = cfg_scramble_b[15:0];
                7'h1B: reg_word = {14'd0, cfg_scramble_b[17:16]};
                7'h30: reg_word = snapshot[0][15:0];
                7'h31: reg_word = snapshot[0][31:16];
                7'h32: reg_word = snapshot[1][15:0];
                7'h33: reg_word = snapshot[1][31:16];
                7'h34: reg_word = snapshot[2][15:0];
                7'h35: reg_word = snapshot[2][31:16];
                7'h36: reg_word = snapshot[3][15:0];
                7'h37: reg_word = snapshot[3][31:16];
                7'h38: reg_word = snapshot[4][15:0];
                7'h39: reg_word = snapshot[4][31:16];
                7'h3A: reg_word = snapshot[5][15:0];
                7'h3B: reg_word = snapshot[5][31:16];
                7'h40: reg_word = snapshot[6][15:0];
                7'h41: reg_word = snapshot[6][31:16];
                7'h42: reg_word = snapshot[7][15:0];
                7'h43: reg_word = snapshot[7][31:16];
                7'h44: reg_word = phase_est;
                7'h45: reg_word = frame_count;
                default: begin
                    for (int k = 0; k < COEFS; k++) begin
                        if (gen_addr[6:0] == 7'h10 + 7'(k)) begin
                            reg_word = {4'd0, be_coef[k]};
                        end
                    end
                end
            endcase
        end
    end

    // Capture words are sign-extended, I on even and Q on odd addresses.
    assign cap_word  = gen_addr[0] ? {{6{cap_rd_data[9]}}, cap_rd_data[9:0]}
                                   : {{6{cap_rd_data[19]}}, cap_rd_data[19:10]};
    assign lock_word = lock_rd_data[16*gen_addr[1:0] +: 16];
    assign ram_word  = gen_capture ? cap_word : lock_word;

    // RESPONSE GENERATOR
    // A beat is loaded into the output register only while it is empty, so cfg_out_ready reaches
    // nothing but the valid flop. RAM reads are issued only then, so their data always finds room.
    logic        out_free;
    logic        out_load;
    logic [15:0] out_data;
    logic        out_first;
    logic        ram_request;
    logic        ram_valid;
    logic        advance;

    assign out_free  = ~cfg_out_valid;
    assign ram_valid = cap_rd_valid | lock_rd_valid;

    always_comb begin
        gen_state_next = gen_state;
        out_load       = 1'b0;
        out_data       = reg_word;
        out_first      = 1'b0;
        ram_request    = 1'b0;
        advance        = 1'b0;
        case (gen_state)
            GEN_IDLE: begin
                if (read_start) begin
                    gen_state_next = GEN_HEADER;
                end
            end
            GEN_HEADER: begin
                if (out_free) begin
                    out_load       = 1'b1;
                    out_data       = {OP_READ, gen_addr};
                    out_first      = 1'b1;
                    gen_state_next = GEN_DATA;
                end
            end
            GEN_DATA: begin
                if (out_free) begin
                    if (gen_capture | gen_lock) begin
                        ram_request    = 1'b1;
                        gen_state_next = GEN_WAIT;
                    end else begin
                        out_load = 1'b1;
                        advance  = 1'b1;
                    end
                end
            end
            GEN_WAIT: begin
                if (ram_valid) begin
                    out_load = 1'b1;
                    out_data = ram_word;
                    advance  = 1'b1;
                end
            end
            default: begin
                if (out_free) begin
                    gen_state_next = GEN_IDLE;
                end
            end
        endcase
        if (advance) begin
            if (gen_left == 9'd1) begin
                gen_state_next = GEN_DRAIN;
            end else begin
                gen_state_next = GEN_DATA;
            end
        end
    end

    assign busy_next = (gen_state_next != GEN_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_state <= GEN_IDLE;
        end else begin
            gen_state <= gen_state_next;
        end
    end

    // RESPONSE ADDRESS AND LENGTH
    logic gen_load;
    logic gen_clk;

    assign gen_load = read_start | advance;

    tcr_clock_gate u_gen_gate (
        .clk         (clk),
        .enable      (gen_load),
        .test_enable (scan_en),
        .gated_clk   (gen_clk)
    );

    always_ff @(posedge gen_clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_addr <= 12'd0;
            gen_left <= 9'd0;
        end else if (read_start) begin
            gen_addr <= dec_addr;
            gen_left <= (count_field == 9'd0) ? 9'd256 : count_field;
        end else begin
            gen_addr <= gen_addr + 12'd1;
            gen_left <= gen_left - 9'd1;
        end
    end

    // RAM READ REQUESTS
    logic ram_address_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_rd_req  <= 1'b0;
            lock_rd_req <= 1'b0;
        end else begin
            cap_rd_req  <= ram_request & gen_capture;
            lock_rd_req <= ram_request & gen_lock;
        end
    end

    tcr_clock_gate u_ram_address_gate (
        .clk         (clk),
        .enable      (ram_request),
        .test_enable (scan_en),
        .gated_clk   (ram_address_clk)
    );

    always_ff @(posedge ram_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_rd_addr  <= 9'd0;
            lock_rd_addr <= 6'd0;
        end else begin
            cap_rd_addr  <= gen_addr[9:1];
            lock_rd_addr <= gen_addr[7:2];
        end
    end

    // OUTPUT PORT REGISTERS
    logic out_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_out_valid <= 1'b0;
        end else if (out_load) begin
            cfg_out_valid <= 1'b1;
        end else if (cfg_out_ready) begin
            cfg_out_valid <= 1'b0;
        end
    end

    tcr_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_out_data  <= 16'd0;
            cfg_out_first <= 1'b0;
            cfg_out_last  <= 1'b0;
        end else begin
            cfg_out_data  <= out_data;
            cfg_out_first <= out_first;
            cfg_out_last  <= advance & (gen_left == 9'd1);
        end
    end

endmodule
