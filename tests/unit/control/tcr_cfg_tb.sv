// Unit testbench of the configuration port: packets, registers, counters, snapshots and resets.
`timescale 1ns/1ps

module tcr_cfg_tb;

    localparam int    BE_TAPS = 7;
    localparam int    COEFS   = (BE_TAPS + 1) / 2;
    localparam real   PERIOD  = 7.41;

    // HARNESS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_n_sync;

    logic        cfg_in_valid = 1'b0;
    logic        cfg_in_ready;
    logic [15:0] cfg_in_data = 16'd0;
    logic        cfg_in_first = 1'b0;
    logic        cfg_in_last = 1'b0;
    logic        cfg_out_valid;
    logic        cfg_out_ready = 1'b0;
    logic [15:0] cfg_out_data;
    logic        cfg_out_first;
    logic        cfg_out_last;

    logic        cfg_run;
    logic        cfg_capture_start;
    logic        cfg_timing_loop;
    logic        cfg_carrier_loop;
    logic        cfg_phase_en;
    logic [7:0]  cfg_lag;
    logic [31:0] cfg_step;
    logic [31:0] cfg_freq;
    logic [4:0]  cfg_tim_kp;
    logic [4:0]  cfg_tim_ki;
    logic [4:0]  cfg_car_kp;
    logic [4:0]  cfg_car_ki;
    logic [15:0] cfg_freq_trim;
    logic [15:0] cfg_est_min;
    logic [7:0]  cfg_lock_phase_step;
    logic [5:0]  cfg_lock_history;
    logic [12*COEFS-1:0] cfg_be_coef;
    logic        desc_push;
    logic [15:0] desc_data;
    logic        origin_write;
    logic [15:0] origin_value;

    logic [5:0]  increment = 6'd0;
    logic        capture_busy = 1'b0;
    logic        capture_done = 1'b0;
    logic        lock = 1'b0;
    logic        desc_full = 1'b0;
    logic        desc_empty = 1'b1;
    logic [31:0] step_now = 32'd0;
    logic [31:0] freq_now = 32'd0;
    logic [15:0] phase_est = 16'h1234;
    logic [15:0] frame_count = 16'h00A5;

    logic        cap_rd_req;
    logic [8:0]  cap_rd_addr;
    logic        cap_rd_valid;
    logic [19:0] cap_rd_data;
    logic        lock_rd_req;
    logic [5:0]  lock_rd_addr;
    logic        lock_rd_valid;
    logic [63:0] lock_rd_data;

    always #(PERIOD / 2.0) clk = ~clk;

    tcr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .rst_n_sync (rst_n_sync)
    );

    tcr_cfg #(.BE_TAPS(BE_TAPS)) dut (
        .clk                 (clk),
        .rst_n               (rst_n_sync),
        .scan_en             (1'b0),
        .cfg_in_valid        (cfg_in_valid),
        .cfg_in_ready        (cfg_in_ready),
        .cfg_in_data         (cfg_in_data),
        .cfg_in_first        (cfg_in_first),
        .cfg_in_last         (cfg_in_last),
        .cfg_out_valid       (cfg_out_valid),
        .cfg_out_ready       (cfg_out_ready),
        .cfg_out_data        (cfg_out_data),
        .cfg_out_first       (cfg_out_first),
        .cfg_out_last        (cfg_out_last),
        .cfg_run             (cfg_run),
        .cfg_capture_start   (cfg_capture_start),
        .cfg_timing_loop     (cfg_timing_loop),
        .cfg_carrier_loop    (cfg_carrier_loop),
        .cfg_phase_en        (cfg_phase_en),
        .cfg_lag             (cfg_lag),
        .cfg_step            (cfg_step),
        .cfg_freq            (cfg_freq),
        .cfg_tim_kp          (cfg_tim_kp),
        .cfg_tim_ki          (cfg_tim_ki),
        .cfg_car_kp          (cfg_car_kp),
        .cfg_car_ki          (cfg_car_ki),
        .cfg_freq_trim       (cfg_freq_trim),
        .cfg_est_min         (cfg_est_min),
        .cfg_lock_phase_step (cfg_lock_phase_step),
        .cfg_lock_history    (cfg_lock_history),
        .cfg_be_coef         (cfg_be_coef),
        .desc_push           (desc_push),
        .desc_data           (desc_data),
        .origin_write        (origin_write),
        .origin_value        (origin_value),
        .inc_sample_drop     (increment[0]),
        .inc_ring_overflow   (increment[1]),
        .inc_held_release    (increment[2]),
        .inc_ring_stall      (increment[3]),
        .inc_output_stall    (increment[4]),
        .inc_symbol_out      (increment[5]),
        .capture_busy        (capture_busy),
        .capture_done        (capture_done),
        .lock                (lock),
        .desc_full           (desc_full),
        .desc_empty          (desc_empty),
        .step_now            (step_now),
        .freq_now            (freq_now),
        .phase_est           (phase_est),
        .frame_count         (frame_count),
        .cap_rd_req          (cap_rd_req),
        .cap_rd_addr         (cap_rd_addr),
        .cap_rd_valid        (cap_rd_valid),
        .cap_rd_data         (cap_rd_data),
        .lock_rd_req         (lock_rd_req),
        .lock_rd_addr        (lock_rd_addr),
        .lock_rd_valid       (lock_rd_valid),
        .lock_rd_data        (lock_rd_data)
    );

    // CHECKING
    int errors = 0;
    longint cycle = 0;

    // Every process that draws numbers seeds its own generator from +seed at its first edge.
    int seed = 1;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    task automatic expect_word(input string what, input logic [15:0] got, input logic [15:0] want);
        if (got !== want) begin
            fail($sformatf("%s: got %04h, expected %04h", what, got, want));
        end
    endtask

    // BEAT DRIVER AND COUNTER MODEL
    // One process drives the beats, the increments and the step, and keeps the counter model, so
    // the model sees every handshake in the order of the edges.
    typedef struct {
        logic [15:0] data;
        logic        first;
        logic        last;
        logic        count;                            // count beat of a read
        logic        clear;                            // data beat that clears the counters
    } beat_t;

    beat_t       tx_queue[$];
    int          in_gap_percent = 0;
    longint      taken_beats = 0;
    longint      count_edge = -1;                      // edge of the last read count beat taken
    longint      clear_edge = -1;                      // edge of the last clearing beat taken
    int          inc_percent = 0;
    bit          step_moves = 1'b0;
    logic [31:0] model_counter [6];
    logic [31:0] model_snapshot [8];
    bit          clear_pending = 1'b0;

    always @(posedge clk) begin
        logic        taken;
        logic [31:0] step_next;
        logic [31:0] freq_next;
        if (cycle == 0) begin
            void'($urandom(seed * 3 + 1));
        end
        cycle <= cycle + 1;

        for (int i = 0; i < 6; i++) begin
            if (!rst_n_sync || clear_pending) begin
                model_counter[i] = 32'd0;
            end else if (increment[i]) begin
                model_counter[i] = model_counter[i] + 32'd1;
            end
            increment[i] <= rst_n_sync && ($urandom_range(99) < inc_percent);
        end
        clear_pending = 1'b0;
        step_next = step_moves ? step_now + 32'h0000_7FFF : step_now;
        freq_next = step_moves ? freq_now - 32'h0001_0001 : freq_now;
        step_now <= step_next;
        freq_now <= freq_next;

        taken = cfg_in_valid && cfg_in_ready;
        if (taken) begin
            if (!rst_n_sync) begin
                fail("beat taken while the block is in reset");
            end
            taken_beats <= taken_beats + 1;
            if (tx_queue.size() > 0) begin
                if (tx_queue[0].count) begin
                    count_edge <= cycle + 1;
                    for (int i = 0; i < 6; i++) begin
                        model_snapshot[i] = model_counter[i];
                    end
                    model_snapshot[6] = step_next;
                    model_snapshot[7] = freq_next;
                end
                if (tx_queue[0].clear) begin
                    clear_edge <= cycle + 1;
                    clear_pending = 1'b1;
                end
                void'(tx_queue.pop_front());
            end
        end
        if (cfg_in_valid && !taken && tx_queue.size() > 0) begin
            cfg_in_valid <= 1'b1;
        end else if (tx_queue.size() > 0 && $urandom_range(99) >= in_gap_percent) begin
            cfg_in_valid <= 1'b1;
            cfg_in_data  <= tx_queue[0].data;
            cfg_in_first <= tx_queue[0].first;
            cfg_in_last  <= tx_queue[0].last;
        end else begin
            cfg_in_valid <= 1'b0;
        end
    end

    task automatic push_beat(input logic [15:0] data, input logic first, input logic last,
                             input logic count = 1'b0, input logic clear = 1'b0);
        beat_t beat;
        beat.data  = data;
        beat.first = first;
        beat.last  = last;
        beat.count = count;
        beat.clear = clear;
        tx_queue.push_back(beat);
    endtask

    task automatic wait_sent();
        while (tx_queue.size() > 0) begin
            @(posedge clk);
        end
        @(posedge clk);
    endtask

    task automatic flush_tx();
        tx_queue.delete();
        cfg_in_valid <= 1'b0;
    endtask

    // RESPONSE MONITOR
    typedef struct {
        logic [15:0] data;
        logic        first;
        logic        last;
    } response_t;

    response_t rx_queue[$];
    int        out_ready_percent = 100;
    logic      prev_out_valid = 1'b0;
    logic      prev_out_ready = 1'b0;
    logic [17:0] prev_out_beat = 18'd0;
    longint    last_response_edge = -1;

    always @(posedge clk) begin
        if (cycle == 0) begin
            void'($urandom(seed * 3 + 2));
        end
        if (cfg_out_valid && cfg_out_ready) begin
            response_t response;
            response.data  = cfg_out_data;
            response.first = cfg_out_first;
            response.last  = cfg_out_last;
            rx_queue.push_back(response);
            if (cfg_out_last) begin
                last_response_edge <= cycle + 1;
            end
        end
        if (prev_out_valid && !prev_out_ready && rst_n_sync) begin
            if (!cfg_out_valid || {cfg_out_data, cfg_out_first, cfg_out_last} !== prev_out_beat) begin
                fail("response beat withdrawn or changed before it was taken");
            end
        end
        prev_out_valid <= cfg_out_valid;
        prev_out_ready <= cfg_out_ready;
        prev_out_beat  <= {cfg_out_data, cfg_out_first, cfg_out_last};
        cfg_out_ready  <= ($urandom_range(99) < out_ready_percent);
    end

    // One read outstanding: ready is low in the cycle after the count beat is taken and stays low
    // until the last response beat is taken.
    always @(posedge clk) begin
        if (count_edge >= 0 && cycle + 1 > count_edge && last_response_edge < count_edge
            && cfg_in_ready && rst_n_sync) begin
            fail("cfg_in_ready high while a read is outstanding");
        end
    end

    // READ-BACK RESPONDERS
    int          cap_latency = 2;
    int          lock_latency = 3;
    int          cap_wait = -1;
    int          lock_wait = -1;
    logic [8:0]  cap_addr_q;
    logic [5:0]  lock_addr_q;
    logic        cap_valid_q = 1'b0;
    logic        lock_valid_q = 1'b0;

    function automatic logic [19:0] capture_sample(input logic [8:0] index);
        logic [9:0] i;
        logic [9:0] q;
        i = 10'(index * 7 + 3);
        q = ~10'(index * 5);
        return {i, q};
    endfunction

    function automatic logic [63:0] lock_record(input logic [5:0] slot);
        return {4'hD, slot, 6'h15, 4'hC, slot, 6'h2A, 4'hB, slot, 6'h33, 4'hA, slot, 6'h0F};
    endfunction

    // While the loops run the sample ring answers in the cycle of the request.
    assign cap_rd_valid  = cfg_run ? cap_rd_req : cap_valid_q;
    assign cap_rd_data   = cfg_run ? 20'd0 : capture_sample(cap_addr_q);
    assign lock_rd_valid = lock_valid_q;
    assign lock_rd_data  = lock_record(lock_addr_q);

    always @(posedge clk) begin
        cap_valid_q  <= 1'b0;
        lock_valid_q <= 1'b0;
        if (cap_rd_req && !cfg_run) begin
            cap_addr_q <= cap_rd_addr;
            cap_wait   <= cap_latency;
        end else if (cap_wait > 0) begin
            cap_wait <= cap_wait - 1;
        end else if (cap_wait == 0) begin
            cap_valid_q <= 1'b1;
            cap_wait    <= -1;
        end
        if (lock_rd_req) begin
            lock_addr_q <= lock_rd_addr;
            lock_wait   <= lock_latency;
        end else if (lock_wait > 0) begin
            lock_wait <= lock_wait - 1;
        end else if (lock_wait == 0) begin
            lock_valid_q <= 1'b1;
            lock_wait    <= -1;
        end
    end

    // REGISTER MODEL
    logic [15:0] model_reg [64];
    bit          model_pkt_error = 1'b0;

    task automatic model_reset();
        for (int a = 0; a < 64; a++) begin
            model_reg[a] = 16'd0;
        end
        model_reg[12'h003] = 16'h0008;
        model_reg[12'h005] = 16'h2000;
        model_reg[12'h008] = 16'h0B01;
        model_reg[12'h009] = 16'h090C;
        model_reg[12'h00B] = 16'h0100;
        model_reg[12'h00C] = 16'h08FF;
        model_reg[12'h00D] = 16'h041F;
        model_reg[12'h018] = 16'h0001;
        model_reg[12'h01A] = 16'h1008;
        model_pkt_error = 1'b0;
    endtask

    function automatic logic [15:0] write_mask(input int addr);
        case (addr)
            12'h001: return 16'h005F;
            12'h003: return 16'h00FF;
            12'h004, 12'h005, 12'h006, 12'h007, 12'h00A, 12'h00B: return 16'hFFFF;
            12'h008, 12'h009, 12'h00D: return 16'h1F1F;
            12'h018, 12'h01A: return 16'hFFFF;
            12'h019, 12'h01B: return 16'h0003;
            12'h00C: return 16'h3FFF;
            default: begin
                if (addr >= 12'h010 && addr < 12'h010 + COEFS) begin
                    return 16'h0FFF;
                end
                return 16'h0000;
            end
        endcase
    endfunction

    task automatic model_write(input int addr, input logic [15:0] data);
        logic [15:0] value;
        value = data & write_mask(addr);
        if (addr == 12'h001 && value[1]) begin
            value[0] = 1'b0;
        end
        if (addr < 64 && write_mask(addr) != 16'd0) begin
            model_reg[addr] = value;
        end
    endtask

    function automatic logic [15:0] model_read(input int addr);
        if (addr >= 12'h400 && addr < 12'h800) begin
            logic [19:0] sample;
            if (cfg_run) begin
                return 16'd0;
            end
            sample = capture_sample(9'((addr - 12'h400) >> 1));
            return addr[0] ? {{6{sample[9]}}, sample[9:0]} : {{6{sample[19]}}, sample[19:10]};
        end
        if (addr >= 12'h800 && addr < 12'h900) begin
            logic [63:0] record;
            record = lock_record(6'((addr - 12'h800) >> 2));
            return record[16*(addr % 4) +: 16];
        end
        case (addr)
            12'h000: return 16'h7C52;
            12'h002: return {9'd0, desc_empty, desc_full, model_pkt_error, lock, capture_done, capture_busy, cfg_run};
            12'h044: return phase_est;
            12'h045: return frame_count;
            default: begin
                if (addr >= 12'h030 && addr < 12'h03C) begin
                    return model_snapshot[(addr - 12'h030) / 2][16*(addr % 2) +: 16];
                end
                if (addr >= 12'h040 && addr < 12'h044) begin
                    return model_snapshot[6 + (addr - 12'h040) / 2][16*(addr % 2) +: 16];
                end
                if (addr < 64) begin
                    return model_reg[addr];
                end
                return 16'd0;
            end
        endcase
    endfunction

    // PACKETS
    task automatic send_write(input int addr, input logic [15:0] data[$]);
        push_beat({4'd1, 12'(addr)}, 1'b1, data.size() == 0);
        for (int k = 0; k < data.size(); k++) begin
            push_beat(data[k], 1'b0, k == data.size() - 1);
            model_write((addr + k) % 4096, data[k]);
        end
    endtask

    task automatic write_reg(input int addr, input logic [15:0] data);
        logic [15:0] words[$];
        words.push_back(data);
        send_write(addr, words);
        wait_sent();
    endtask

    task automatic send_read(input int addr, input int count);
        push_beat({4'd2, 12'(addr)}, 1'b1, 1'b0);
        push_beat(16'(count % 256), 1'b0, 1'b1, 1'b1);
    endtask

    task automatic collect_response(input int addr, input int count, output logic [15:0] words[$]);
        int     beats;
        longint limit;
        beats = count + 1;
        limit = cycle + 40 * beats + 400;
        while (rx_queue.size() < beats && cycle < limit) begin
            @(posedge clk);
        end
        words.delete();
        if (rx_queue.size() < beats) begin
            fail($sformatf("response to a read of %0d words at %03h has %0d beats", count, addr, rx_queue.size()));
            rx_queue.delete();
            return;
        end
        for (int k = 0; k < beats; k++) begin
            response_t response;
            response = rx_queue.pop_front();
            if (response.first !== (k == 0) || response.last !== (k == beats - 1)) begin
                fail($sformatf("beat %0d of a response has first %b last %b", k, response.first, response.last));
            end
            if (k == 0) begin
                expect_word("response header", response.data, {4'd2, 12'(addr)});
            end else begin
                words.push_back(response.data);
            end
        end
    endtask

    task automatic read_regs(input int addr, input int count, output logic [15:0] words[$]);
        send_read(addr, count);
        collect_response(addr, count, words);
    endtask

    task automatic check_read(input int addr, input int count);
        logic [15:0] words[$];
        read_regs(addr, count, words);
        for (int k = 0; k < words.size(); k++) begin
            expect_word($sformatf("read of %03h", (addr + k) % 4096), words[k], model_read((addr + k) % 4096));
        end
    endtask

    task automatic expect_no_response(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
        end
        if (rx_queue.size() != 0) begin
            fail($sformatf("%0d unexpected response beats", rx_queue.size()));
            rx_queue.delete();
        end
    endtask

    task automatic check_ports_at_reset();
        if (cfg_lag !== 8'd8 || cfg_step !== 32'h2000_0000 || cfg_freq !== 32'd0
            || cfg_tim_kp !== 5'd1 || cfg_tim_ki !== 5'd11 || cfg_car_kp !== 5'd12 || cfg_car_ki !== 5'd9
            || cfg_freq_trim !== 16'd0 || cfg_est_min !== 16'h0100
            || cfg_lock_phase_step !== 8'd255 || cfg_lock_history !== 6'd8
            || cfg_be_coef !== '0 || cfg_run !== 1'b0 || cfg_timing_loop !== 1'b0
            || cfg_carrier_loop !== 1'b0 || cfg_phase_en !== 1'b0 || cfg_capture_start !== 1'b0
            || desc_push !== 1'b0 || origin_write !== 1'b0) begin
            fail("configuration outputs differ from their reset values");
        end
    endtask

    // RESET
    // The reset is asserted and released away from the clock edge, and the test counts edges
    // from the release. The first beat must be taken at the fourth edge after rst_n rises.
    task automatic apply_reset(input int length, input bit access_at_once);
        #(PERIOD * 0.3);
        rst_n = 1'b0;
        flush_tx();
        rx_queue.delete();
        model_reset();
        count_edge = -1;
        repeat (length) begin
            @(posedge clk);
            if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
                fail("cfg_in_ready or cfg_out_valid high in reset");
            end
        end
        #(PERIOD * 0.4);
        rst_n = 1'b1;
        // The access is offered from the release on, so it is taken at the first edge that can.
        if (access_at_once) begin
            cfg_in_valid <= 1'b1;
            cfg_in_data  <= {4'd2, 12'h003};
            cfg_in_first <= 1'b1;
            cfg_in_last  <= 1'b0;
            push_beat({4'd2, 12'h003}, 1'b1, 1'b0);
            push_beat(16'd3, 1'b0, 1'b1, 1'b1);
        end
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            @(posedge clk);
            if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
                fail($sformatf("handshake flop high at edge %0d after the reset rose", edge_number));
            end
            if (edge_number == 2) begin
                check_ports_at_reset();
            end
        end
        @(posedge clk);
        if (cfg_in_ready !== 1'b1) begin
            fail("cfg_in_ready low at the fourth edge after the reset rose");
        end
        if (access_at_once) begin
            logic [15:0] words[$];
            if (!cfg_in_valid) begin
                fail("first access after reset not offered");
            end
            collect_response(12'h003, 3, words);
            for (int k = 0; k < words.size(); k++) begin
                expect_word("first read after reset", words[k], model_read(12'h003 + k));
            end
        end
    endtask

    // TESTS
    task automatic test_reset_values();
        check_ports_at_reset();
        check_read(12'h000, 256);
        check_read(12'h100, 16);
    endtask

    task automatic test_registers();
        logic [15:0] words[$];
        for (int a = 1; a < 64; a++) begin
            logic [15:0] value;
            value = 16'($urandom);
            if (a == 12'h001) begin
                value = value & 16'hFFDC;
            end
            if (a == 12'h020 || a == 12'h021) begin
                continue;
            end
            words.delete();
            words.push_back(value);
            send_write(a, words);
        end
        wait_sent();
        check_read(12'h000, 64);
        if (cfg_step !== {model_reg[5], model_reg[4]} || cfg_freq !== {model_reg[7], model_reg[6]}
            || cfg_lag !== model_reg[3][7:0] || cfg_tim_kp !== model_reg[8][4:0] || cfg_tim_ki !== model_reg[8][12:8]
            || cfg_car_kp !== model_reg[9][4:0] || cfg_car_ki !== model_reg[9][12:8]
            || cfg_freq_trim !== model_reg[10] || cfg_est_min !== model_reg[11]
            || cfg_lock_phase_step !== model_reg[12][7:0] || cfg_lock_history !== model_reg[12][13:8]) begin
            fail("configuration outputs differ from the written registers");
        end
        for (int k = 0; k < COEFS; k++) begin
            if (cfg_be_coef[12*k +: 12] !== model_reg[16 + k][11:0]) begin
                fail($sformatf("coefficient %0d not at its place in cfg_be_coef", k));
            end
        end

        // Multi-word write across the coefficient block and past its end.
        words.delete();
        for (int k = 0; k < 8; k++) begin
            words.push_back(16'h0A50 + 16'(k));
        end
        send_write(12'h00E, words);
        wait_sent();
        check_read(12'h00C, 12);

        // Writes to read-only and unused addresses, reads of unused addresses.
        write_reg(12'h000, 16'hFFFF);
        write_reg(12'h002, 16'hFFFF);
        write_reg(12'h030, 16'hFFFF);
        write_reg(12'h7F0, 16'hFFFF);
        write_reg(12'hFFF, 16'hFFFF);
        check_read(12'h000, 3);
        check_read(12'hFF8, 16);
        check_read(12'h900, 4);
    endtask

    task automatic test_write_timing();
        longint handshake;
        logic [15:0] value;
        value = 16'h5A3C;
        wait_sent();
        push_beat({4'd1, 12'h00A}, 1'b1, 1'b0);
        push_beat(value, 1'b0, 1'b1);
        model_write(12'h00A, value);
        handshake = taken_beats + 2;
        while (taken_beats < handshake) begin
            @(posedge clk);
        end
        handshake = cycle;
        if (cfg_freq_trim === value) begin
            fail("write visible in the cycle after its beat was taken");
        end
        @(posedge clk);
        if (cfg_freq_trim !== value) begin
            fail($sformatf("write not visible two cycles after its beat was taken (edge %0d)", handshake));
        end
    endtask

    task automatic test_commands();
        int pushes;
        int origins;
        int starts;
        pushes = 0;
        origins = 0;
        starts = 0;

        // RUN, then CAPTURE with RUN, which clears RUN.
        write_reg(12'h001, 16'h0019);
        repeat (2) @(posedge clk);
        if (cfg_run !== 1'b1 || cfg_timing_loop !== 1'b0 || cfg_carrier_loop !== 1'b1 || cfg_phase_en !== 1'b1) begin
            fail("CONTROL write did not reach the configuration outputs");
        end
        check_read(12'h001, 2);
        push_beat({4'd1, 12'h001}, 1'b1, 1'b0);
        push_beat(16'h0003, 1'b0, 1'b1);
        model_write(12'h001, 16'h0003);
        fork
            begin
                repeat (12) begin
                    @(posedge clk);
                    if (cfg_capture_start) begin
                        starts++;
                        if (cfg_run !== 1'b0) begin
                            fail("RUN still set in the cycle of the capture start");
                        end
                    end
                end
            end
        join
        if (starts != 1) begin
            fail($sformatf("capture start pulsed %0d times", starts));
        end
        check_read(12'h001, 1);

        // Descriptor and grid origin pulses carry their data and read as 0.
        push_beat({4'd1, 12'h020}, 1'b1, 1'b0);
        push_beat(16'h90A7, 1'b0, 1'b0);
        push_beat(16'h1234, 1'b0, 1'b1);
        fork
            begin
                repeat (12) begin
                    @(posedge clk);
                    if (desc_push) begin
                        pushes++;
                        expect_word("descriptor", desc_data, 16'h90A7);
                    end
                    if (origin_write) begin
                        origins++;
                        expect_word("grid origin", origin_value, 16'h1234);
                    end
                end
            end
        join
        if (pushes != 1 || origins != 1) begin
            fail($sformatf("descriptor pushed %0d times, origin written %0d times", pushes, origins));
        end
        check_read(12'h020, 2);
    endtask

    task automatic test_drop_until_first();
        // Data beats of a packet cut by reset must not be taken as a header.
        push_beat({4'd1, 12'h003}, 1'b0, 1'b0);
        push_beat(16'h0077, 1'b0, 1'b0);
        push_beat(16'h0066, 1'b0, 1'b1);
        wait_sent();
        check_read(12'h002, 2);

        // A write header that is also the last beat writes nothing, and beats after it are dropped.
        push_beat({4'd1, 12'h003}, 1'b1, 1'b1);
        push_beat(16'h0099, 1'b0, 1'b0);
        push_beat(16'h0098, 1'b0, 1'b1);
        wait_sent();
        check_read(12'h002, 3);
    endtask

    task automatic test_first_inside_packet();
        logic [15:0] words[$];
        // A write cut by a new header keeps its written words.
        push_beat({4'd1, 12'h003}, 1'b1, 1'b0);
        push_beat(16'h0011, 1'b0, 1'b0);
        model_write(12'h003, 16'h0011);
        push_beat({4'd1, 12'h00A}, 1'b1, 1'b0);
        push_beat(16'h0BAD, 1'b0, 1'b1);
        model_write(12'h00A, 16'h0BAD);
        wait_sent();
        check_read(12'h003, 8);

        // A read cut after its header gives no response.
        push_beat({4'd2, 12'h000}, 1'b1, 1'b0);
        push_beat({4'd1, 12'h00B}, 1'b1, 1'b0);
        push_beat(16'h0042, 1'b0, 1'b1);
        model_write(12'h00B, 16'h0042);
        wait_sent();
        expect_no_response(30);

        // A read header cuts a write, and its response follows.
        push_beat({4'd1, 12'h004}, 1'b1, 1'b0);
        push_beat(16'h1357, 1'b0, 1'b0);
        model_write(12'h004, 16'h1357);
        send_read(12'h003, 10);
        collect_response(12'h003, 10, words);
        for (int k = 0; k < words.size(); k++) begin
            expect_word("read after a cut write", words[k], model_read(12'h003 + k));
        end
        check_read(12'h002, 1);
    endtask

    task automatic test_errors();
        // Every error kind sets the sticky bit, gives no response and drops beats up to the last.
        for (int kind = 0; kind < 6; kind++) begin
            apply_reset(3, 1'b0);
            case (kind)
                0: begin
                    push_beat({4'd0, 12'h003}, 1'b1, 1'b0);
                    push_beat(16'h00EE, 1'b0, 1'b1);
                end
                1: begin
                    push_beat({4'd15, 12'h003}, 1'b1, 1'b1);
                end
                2: begin
                    push_beat({4'd2, 12'h003}, 1'b1, 1'b0);
                    push_beat(16'd2, 1'b0, 1'b0);
                    push_beat({4'd1, 12'h003}, 1'b0, 1'b0);
                    push_beat(16'h00EE, 1'b0, 1'b1);
                end
                3: begin
                    push_beat({4'd2, 12'h003}, 1'b1, 1'b1);
                end
                4: begin
                    push_beat({4'd2, 12'h003}, 1'b1, 1'b0);
                    push_beat(16'd257, 1'b0, 1'b1);
                end
                default: begin
                    push_beat({4'd3, 12'h003}, 1'b1, 1'b0);
                    push_beat(16'h00EE, 1'b0, 1'b0);
                    push_beat(16'h00EE, 1'b0, 1'b1);
                end
            endcase
            wait_sent();
            expect_no_response(20);
            model_pkt_error = 1'b1;
            check_read(12'h002, 2);
            write_reg(12'h003, 16'h0021);
            check_read(12'h002, 2);
        end

        // An error packet cut by a header: the new packet is carried out.
        apply_reset(3, 1'b0);
        push_beat({4'd7, 12'h000}, 1'b1, 1'b0);
        push_beat(16'hFFFF, 1'b0, 1'b0);
        push_beat({4'd1, 12'h003}, 1'b1, 1'b0);
        push_beat(16'h0033, 1'b0, 1'b1);
        model_write(12'h003, 16'h0033);
        model_pkt_error = 1'b1;
        wait_sent();
        check_read(12'h002, 2);

        // Reset clears the sticky bit.
        apply_reset(3, 1'b0);
        check_read(12'h002, 1);
    endtask

    task automatic test_outstanding_read();
        logic [15:0] words[$];
        // A write sent right behind a read waits for the response, which shows the old value.
        in_gap_percent = 0;
        out_ready_percent = 30;
        send_read(12'h003, 2);
        push_beat({4'd1, 12'h003}, 1'b1, 1'b0);
        push_beat(16'h00C4, 1'b0, 1'b1);
        collect_response(12'h003, 2, words);
        expect_word("read ahead of a write", words[0], model_read(12'h003));
        model_write(12'h003, 16'h00C4);
        wait_sent();
        check_read(12'h003, 1);

        // Back-to-back reads of every length class, under back-pressure on both sides.
        in_gap_percent = 40;
        for (int n = 0; n < 12; n++) begin
            int count;
            int addr;
            count = (n == 0) ? 256 : (n == 1) ? 1 : $urandom_range(1, 80);
            addr = (n == 2) ? 12'hFF0 : $urandom_range(0, 12'h0FF);
            check_read(addr, count);
        end
        in_gap_percent = 0;
        out_ready_percent = 100;
        check_read(12'h000, 256);
    endtask

    task automatic test_read_back();
        // Capture words through the sample ring's channel, with and without the loops running.
        out_ready_percent = 60;
        for (int latency = 0; latency < 4; latency++) begin
            cap_latency = latency;
            lock_latency = latency + 1;
            check_read(12'h400 + 64 * latency, 9);
            check_read(12'h7FA, 6);
            check_read(12'h800 + 16 * latency, 11);
            check_read(12'h8FC, 8);
        end
        check_read(12'h3FE, 4);
        write_reg(12'h001, 16'h0001);
        repeat (2) @(posedge clk);
        check_read(12'h400, 6);
        write_reg(12'h001, 16'h0000);
        repeat (2) @(posedge clk);
        out_ready_percent = 100;
    endtask

    task automatic test_snapshot();
        // The low word of SYMBOLS_OUT wraps during the run, so a torn read would show.
        inc_percent = 100;
        step_moves = 1'b1;
        out_ready_percent = 25;
        // Gaps between the header and the count beat let ready fall while the count waits, and
        // the snapshot shows whether the count was taken only with ready high.
        for (int n = 0; n < 900; n++) begin
            in_gap_percent = (n % 2) ? 30 : 0;
            check_read(12'h030, 20);
            if (n % 50 == 7) begin
                check_read(12'h03A, 2);
            end
        end
        in_gap_percent = 0;
        inc_percent = 50;
        repeat (70000) @(posedge clk);
        for (int n = 0; n < 20; n++) begin
            check_read(12'h030, 20);
        end

        // CLEAR_COUNTERS clears them all at the edge after the write.
        wait_sent();
        push_beat({4'd1, 12'h001}, 1'b1, 1'b0);
        push_beat(16'h0020, 1'b0, 1'b1, 1'b0, 1'b1);
        model_write(12'h001, 16'h0020);
        wait_sent();
        check_read(12'h030, 12);
        check_read(12'h001, 1);
        inc_percent = 0;
        step_moves = 1'b0;
        out_ready_percent = 100;
    endtask

    task automatic test_reset_in_packets();
        // Reset after each beat of a four-beat write and of a five-beat response, then an access
        // at the first edge that takes one, or the rest of the cut write and then an access.
        for (int position = 0; position < 4; position++) begin
            for (int variant = 0; variant < 2; variant++) begin
                longint start;
                apply_reset(3, 1'b0);
                start = taken_beats;
                push_beat({4'd1, 12'h003}, 1'b1, 1'b0);
                push_beat(16'h0041, 1'b0, 1'b0);
                push_beat(16'h4444, 1'b0, 1'b0);
                push_beat(16'h4545, 1'b0, 1'b1);
                while (taken_beats < start + position + 1) begin
                    @(posedge clk);
                end
                apply_reset(3 + variant, variant == 0);
                if (variant == 1) begin
                    for (int k = position + 1; k < 4; k++) begin
                        push_beat(16'h0050 + 16'(k), 1'b0, k == 3);
                    end
                    wait_sent();
                end
                check_read(12'h000, 8);
            end
        end
        for (int position = 0; position < 5; position++) begin
            for (int variant = 0; variant < 2; variant++) begin
                out_ready_percent = variant ? 50 : 100;
                send_read(12'h000, 4);
                while (rx_queue.size() < position) begin
                    @(posedge clk);
                end
                if (variant == 1) begin
                    #(PERIOD * 0.2);
                end
                apply_reset(3 + variant, 1'b1);
                check_read(12'h000, 6);
            end
        end
        out_ready_percent = 100;
    endtask

    // SEQUENCE
    initial begin
        #(PERIOD / 4.0);
        void'($urandom(seed * 3));
        model_reset();
        repeat (3) @(posedge clk);
        apply_reset(3, 1'b0);
        test_reset_values();
        test_registers();
        test_write_timing();
        test_commands();
        apply_reset(4, 1'b0);
        test_drop_until_first();
        test_first_inside_packet();
        test_errors();
        test_outstanding_read();
        test_read_back();
        test_reset_in_packets();
        apply_reset(3, 1'b1);
        test_snapshot();
        if (errors == 0) begin
            $display("unit tcr_cfg: %0d cycles", cycle);
            $display("PASS");
            $finish;
        end else begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
    end

    initial begin
        #(PERIOD * 2000000);
        $fatal(1, "FAIL: watchdog");
    end

endmodule
