// Unit testbench of the lock detector: records, history walk, lock decision and read-back.
`timescale 1ns/1ps

module tcr_lock_detect_tb;

    localparam real PERIOD      = 7.41;
    localparam int  WRITE_DELAY = 18;                  // edges from an estimate to its record write
    localparam int  SETTLE      = 120;                 // edges after a write by which the walk is done

    // HARNESS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_n_sync;

    logic        cfg_run = 1'b0;
    logic [15:0] cfg_est_min = 16'h0100;
    logic [7:0]  cfg_lock_phase_step = 8'd8;
    logic [5:0]  cfg_lock_history = 6'd8;
    logic        est_valid = 1'b0;
    logic [15:0] est_phase = 16'd0;
    logic [15:0] est_mag = 16'd0;
    logic        det_valid = 1'b0;
    logic [15:0] det_et = 16'd0;
    logic [15:0] det_ef = 16'd0;
    logic        lock_rd_req = 1'b0;
    logic [5:0]  lock_rd_addr = 6'd0;
    logic        lock_rd_valid;
    logic [63:0] lock_rd_data;
    logic        lock;

    always #(PERIOD / 2.0) clk = ~clk;

    tcr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .rst_n_sync (rst_n_sync)
    );

    tcr_lock_detect dut (
        .clk                 (clk),
        .rst_n               (rst_n_sync),
        .scan_en             (1'b0),
        .cfg_run             (cfg_run),
        .cfg_est_min         (cfg_est_min),
        .cfg_lock_phase_step (cfg_lock_phase_step),
        .cfg_lock_history    (cfg_lock_history),
        .est_valid           (est_valid),
        .est_phase           (est_phase),
        .est_mag             (est_mag),
        .det_valid           (det_valid),
        .det_et              (det_et),
        .det_ef              (det_ef),
        .lock_rd_req         (lock_rd_req),
        .lock_rd_addr        (lock_rd_addr),
        .lock_rd_valid       (lock_rd_valid),
        .lock_rd_data        (lock_rd_data),
        .lock                (lock)
    );

    // CHECKING
    int     errors = 0;
    longint cycle = 0;

    // Every process that draws numbers seeds its own generator from +seed before its first draw.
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

    // REFERENCE MODEL
    // Inputs are driven with nonblocking assignments at the edge, so the model sees at each edge
    // the values that the detector samples there. Once the walk after a write has had time to
    // finish, the lock output must agree with the model; with the loops stopped it must be low.
    logic [63:0] model_ram [64];
    logic [63:0] model_old [64];
    bit          model_known [64];
    int          model_block = 0;
    int          model_written = 0;
    bit          model_lock = 1'b0;
    longint      model_lock_edge = -1;               // edge of the write that set model_lock
    longint      sum_et = 0;
    longint      sum_ef = 0;
    int          count = 0;
    bit          pending = 1'b0;
    longint      pending_edge = 0;
    logic [63:0] pending_record;
    int          records_lost = 0;
    int          records_written = 0;
    int          lock_checks = 0;
    int          lock_rises = 0;

    function automatic logic [15:0] mean(input longint sum, input int n);
        longint value;
        if (n == 0) begin
            return 16'd0;
        end
        value = sum / n;
        return 16'(value);
    endfunction

    function automatic bit model_decision(input int slot, input int written, input int history);
        int          limit;
        logic [15:0] step;
        int          size;
        if (history == 0) begin
            return 1'b1;
        end
        if (written < history) begin
            return 1'b0;
        end
        limit = int'(cfg_lock_phase_step) * 64;
        for (int k = 0; k < history; k++) begin
            logic [63:0] record;
            logic [63:0] previous;
            record = model_ram[(slot - k + 64) % 64];
            if (record[31:16] < cfg_est_min) begin
                return 1'b0;
            end
            if (written > k + 1) begin
                previous = model_ram[(slot - k - 1 + 64) % 64];
                step = record[15:0] - previous[15:0];
                size = step[15] ? 65536 - int'(step) : int'(step);
                if (size > limit) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    logic lock_before = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // The outputs seen at this edge follow the model state of the edge before.
        if (rst_n_sync && model_lock_edge >= 0 && cycle + 1 > model_lock_edge + SETTLE && !pending) begin
            if (lock !== model_lock) begin
                fail($sformatf("lock %b, expected %b after %0d records", lock, model_lock, model_written));
            end
            lock_checks++;
        end
        if (lock === 1'b1 && lock_before === 1'b0) begin
            lock_rises++;
        end
        lock_before = lock;

        if (!rst_n_sync || !cfg_run) begin
            if (pending) begin
                records_lost++;
            end
            pending = 1'b0;
            sum_et = 0;
            sum_ef = 0;
            count = 0;
            model_block = 0;
            model_written = 0;
            model_lock = 1'b0;
        end else begin
            if (pending && (est_valid || cycle + 1 == pending_edge + WRITE_DELAY)) begin
                if (est_valid) begin
                    records_lost++;
                end else begin
                    model_old[model_block] = model_ram[model_block];
                    model_ram[model_block] = pending_record;
                    model_known[model_block] = 1'b1;
                    model_written = (model_written < 64) ? model_written + 1 : 64;
                    model_lock = model_decision(model_block, model_written, int'(cfg_lock_history));
                    model_lock_edge = cycle + 1;
                    model_block = (model_block + 1) % 64;
                    records_written++;
                end
                pending = 1'b0;
            end
            if (est_valid) begin
                pending = 1'b1;
                pending_edge = cycle + 1;
                pending_record = {mean(sum_ef, count), mean(sum_et, count), est_mag, est_phase};
                sum_et = 0;
                sum_ef = 0;
                count = 0;
            end
            if (det_valid && count < 65535) begin
                sum_et += longint'(signed'(det_et));
                sum_ef += longint'(signed'(det_ef));
                count++;
            end
        end
    end

    // READ-BACK
    // The reader asks for a record at random times and takes the old or the new contents of a
    // record that is being written.
    int     reads_done = 0;
    bit     reader_on = 1'b0;
    bit     sweep = 1'b0;                             // read every record in turn, then stop
    int     sweep_slot = 0;

    initial begin
        #(PERIOD / 4.0);
        void'($urandom(seed * 3 + 1));
        forever begin
            int     slot;
            longint asked;
            @(posedge clk);
            if (reader_on && rst_n_sync && (sweep || $urandom_range(99) < 10)) begin
                slot = sweep ? sweep_slot : $urandom_range(0, 63);
                #(PERIOD * 0.1);
                if (sweep) begin
                    sweep_slot++;
                    if (sweep_slot == 64) begin
                        sweep = 1'b0;
                        sweep_slot = 0;
                    end
                end
                lock_rd_req  = 1'b1;
                lock_rd_addr = 6'(slot);
                @(posedge clk);
                #(PERIOD * 0.1);
                lock_rd_req = 1'b0;
                asked = cycle;
                while (!lock_rd_valid && cycle < asked + 12) begin
                    @(posedge clk);
                end
                if (!lock_rd_valid) begin
                    fail($sformatf("no read-back data for record %0d", slot));
                end else if (model_known[slot] && lock_rd_data !== model_ram[slot] && lock_rd_data !== model_old[slot]) begin
                    fail($sformatf("record %0d read %016h, expected %016h", slot, lock_rd_data, model_ram[slot]));
                end
                reads_done++;
                @(posedge clk);
                if (lock_rd_valid) begin
                    fail("read-back valid longer than one cycle");
                end
            end
        end
    end

    // STIMULUS
    // Inputs that come from the test sequence change a tenth of a period after the edge. Some
    // simulators open a gated clock after the nonblocking updates of such a process, so a change
    // at the edge would race the detector's gated registers.
    localparam real DRIVE = PERIOD * 0.1;

    task automatic next_edge();
        @(posedge clk);
        #(DRIVE);
    endtask

    int det_percent = 50;
    bit det_extreme = 1'b0;

    always @(posedge clk) begin
        if (cycle == 0) begin
            void'($urandom(seed * 3 + 2));
        end
        det_valid <= cfg_run && ($urandom_range(99) < det_percent);
        if (det_extreme) begin
            det_et <= 16'h8000;
            det_ef <= 16'h7FFF;
        end else begin
            det_et <= 16'($urandom);
            det_ef <= 16'($urandom_range(0, 600) - 300);
        end
    end

    logic [15:0] phase_now = 16'd0;

    task automatic sweep_ram();
        sweep = 1'b1;
        while (sweep) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
    endtask

    task automatic estimate(input int gap, input int big_percent, input int weak_percent);
        repeat (gap) begin
            @(posedge clk);
        end
        if ($urandom_range(99) < big_percent) begin
            phase_now = phase_now + 16'($urandom_range(600, 32000));
        end else if ($urandom_range(9) == 0) begin
            // Steps at the limit and just past it, in both directions.
            logic [15:0] limit;
            limit = {2'd0, cfg_lock_phase_step, 6'd0} + 16'($urandom_range(0, big_percent > 0 ? 1 : 0));
            phase_now = $urandom_range(1) ? phase_now + limit : phase_now - limit;
        end else begin
            phase_now = phase_now + 16'(int'($urandom_range(0, 1024)) - 512);
        end
        #(DRIVE);
        est_valid = 1'b1;
        est_phase = phase_now;
        case ($urandom_range(19))
            0: est_mag = cfg_est_min;
            1: est_mag = (weak_percent > 0) ? cfg_est_min - 16'd1 : cfg_est_min;
            default: begin
                est_mag = ($urandom_range(99) < weak_percent) ? 16'($urandom_range(0, int'(cfg_est_min) - 1))
                                                              : 16'($urandom_range(int'(cfg_est_min), 16'hFFFF));
            end
        endcase
        next_edge();
        est_valid = 1'b0;
    endtask

    task automatic set_run(input logic value);
        next_edge();
        cfg_run = value;
        repeat (3) @(posedge clk);
    endtask

    task automatic series(input int number, input int history, input int big_percent, input int weak_percent);
        next_edge();
        cfg_lock_history = 6'(history);
        for (int k = 0; k < number; k++) begin
            estimate($urandom_range(SETTLE + 40, 900), big_percent, weak_percent);
        end
        repeat (SETTLE + 10) @(posedge clk);
    endtask

    initial begin
        #(PERIOD / 4.0);
        void'($urandom(seed * 3));
        for (int k = 0; k < 64; k++) begin
            model_known[k] = 1'b0;
        end
        repeat (3) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        if (lock !== 1'b0 || lock_rd_valid !== 1'b0) begin
            fail("outputs not cleared by reset");
        end
        reader_on = 1'b1;

        // Read-back with the loops stopped, then steady runs with every history length class.
        repeat (100) @(posedge clk);
        set_run(1'b1);
        series(40, 8, 3, 3);
        series(30, 1, 20, 20);
        series(90, 63, 1, 1);
        series(20, 0, 50, 50);
        next_edge();
        cfg_lock_phase_step = 8'd2;
        cfg_est_min = 16'h4000;
        series(40, 4, 5, 5);
        next_edge();
        cfg_lock_phase_step = 8'd8;
        cfg_est_min = 16'h0100;

        // A restart never uses the records from before it. The stop comes in a cycle without
        // detector output, so nothing but the stop itself clears the lock.
        series(20, 8, 0, 0);
        det_percent = 0;
        repeat (5) @(posedge clk);
        set_run(1'b0);
        det_percent = 50;
        repeat (50) @(posedge clk);
        set_run(1'b1);
        series(12, 8, 0, 0);

        // Estimates closer than the record write replace the record, later ones cut the walk.
        for (int gap = 1; gap < 60; gap += 2) begin
            estimate(SETTLE + 40, 0, 0);
            estimate(gap, 0, 0);
        end
        series(10, 16, 0, 0);

        // An estimate in the cycle of the record write, then a stop: the slot keeps its record.
        estimate(SETTLE + 40, 0, 0);
        estimate(WRITE_DELAY - 1, 0, 0);
        repeat (5) @(posedge clk);
        set_run(1'b0);
        sweep_ram();
        set_run(1'b1);

        // A period without detector output gives zero means.
        det_percent = 0;
        series(3, 2, 0, 0);
        det_percent = 50;
        sweep_ram();

        // A period longer than the count holds, with the largest errors of both signs.
        det_percent = 100;
        det_extreme = 1'b1;
        estimate(70000, 0, 0);
        det_extreme = 1'b0;
        det_percent = 50;
        series(5, 8, 0, 0);

        // The loops stop in the middle of a walk.
        estimate(SETTLE + 40, 0, 0);
        repeat (WRITE_DELAY + 5) @(posedge clk);
        set_run(1'b0);
        repeat (20) @(posedge clk);
        if (lock !== 1'b0) begin
            fail("lock not cleared when the loops stopped");
        end
        repeat (200) @(posedge clk);
        sweep_ram();
        reader_on = 1'b0;
        repeat (20) @(posedge clk);

        $display("unit tcr_lock_detect: %0d records written, %0d replaced, %0d lock rises, %0d reads, %0d lock checks",
                 records_written, records_lost, lock_rises, reads_done, lock_checks);
        if (lock_rises < 5 || records_lost < 5 || reads_done < 100) begin
            fail("the run did not reach every case");
        end
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
    end

    initial begin
        #(PERIOD * 3000000);
        $fatal(1, "FAIL: watchdog");
    end

endmodule
