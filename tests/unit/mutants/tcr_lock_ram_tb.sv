// Lock detector testbench for its loop-state RAM: known controls after reset, plain writes, read gate and read-back data.
module tcr_lock_ram_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD       = 7.41;
    localparam int  RESET_CYCLES = 3;           // minimum reset length of the interface
    localparam int  QUIET_CYCLES = 40;          // cycles checked after each reset with no request

    // HARNESS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_n_sync;
    logic        cfg_run = 1'b0;
    logic [15:0] cfg_est_min = 16'h0100;
    logic [7:0]  cfg_lock_phase_step = 8'd40;
    logic [5:0]  cfg_lock_history = 6'd3;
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

    // MACRO PINS
    logic       macro_en;
    logic       macro_we;
    logic       macro_re;
    logic [5:0] macro_addr;

    assign macro_en = dut.u_state_ram.u_macro.A_MEN;
    assign macro_we = dut.u_state_ram.u_macro.A_WEN;
    assign macro_re = dut.u_state_ram.u_macro.A_REN;
    assign macro_addr = dut.u_state_ram.u_macro.A_ADDR;

    // CHECKS
    // A shadow of the RAM is kept from the writes at the macro, and every read is checked at the
    // wrapper's read register in the cycle after it. Inputs change a tenth of a period after the
    // edge, so the checks at the edge see what the design samples there.
    logic [63:0] shadow [64];
    bit          shadow_known [64];
    bit          quiet = 1'b0;
    bit          read_before = 1'b0;        // the macro read at the last edge
    bit          expect_known = 1'b0;
    logic [63:0] expected;
    bit          check_now = 1'b0;          // the read register loaded at the last edge
    logic [63:0] check_value;
    int          unknown_after_reset = 0;
    int          answers_without_request = 0;
    int          write_throughs = 0;
    int          writes = 0;
    int          reads = 0;
    int          read_errors = 0;
    int          reads_checked = 0;
    int          requests = 0;
    int          answers = 0;

    always @(posedge clk) begin
        if (rst_n_sync !== 1'b1) begin
            read_before <= 1'b0;
            expect_known <= 1'b0;
            check_now <= 1'b0;
        end else begin
            if (quiet && $isunknown({macro_en, lock_rd_valid})) begin
                unknown_after_reset++;
                if (unknown_after_reset <= 5)
                    $display("RESET FAIL: RAM enable %b, read-back valid %b at %0t after reset", macro_en, lock_rd_valid,
                             $realtime);
            end
            if (quiet && lock_rd_valid === 1'b1) begin
                answers_without_request++;
                $display("RESET FAIL: a read-back answer at %0t with no request since reset", $realtime);
            end
            if (lock_rd_valid === 1'b1)
                answers++;
            if (check_now) begin
                reads_checked++;
                if (dut.u_state_ram.rd_data !== check_value) begin
                    read_errors++;
                    if (read_errors <= 5)
                        $display("READ FAIL: read register %h, expected %h at %0t", dut.u_state_ram.rd_data, check_value,
                                 $realtime);
                end
            end
            check_now <= read_before & expect_known;
            check_value <= expected;
            read_before <= 1'b0;
            expect_known <= 1'b0;
            if (macro_en === 1'b1 && macro_we === 1'b1) begin
                writes++;
                if (macro_re !== 1'b0) begin
                    write_throughs++;
                    if (write_throughs <= 5)
                        $display("WRITE FAIL: record write to word %0d at %0t is a write-through", macro_addr, $realtime);
                end
                shadow[macro_addr] = dut.u_state_ram.u_macro.A_DIN;
                shadow_known[macro_addr] = 1'b1;
            end else if (macro_en === 1'b1 && macro_we === 1'b0 && macro_re === 1'b1) begin
                reads++;
                read_before <= 1'b1;
                expect_known <= shadow_known[macro_addr];
                expected <= shadow[macro_addr];
            end
        end
    end

    // READ GATE
    tcr_gate_count u_read_gate (
        .clk       (clk),
        .active    (rst_n_sync === 1'b1),
        .load      (read_before),
        .gated_clk (dut.u_state_ram.read_clk)
    );

    // STIMULUS
    int seed = 1;

    task automatic next_edge();
        @(posedge clk);
        #(PERIOD * 0.1);
    endtask

    task automatic reset_pulse();
        #(PERIOD * 0.3);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1'b1;
        @(posedge rst_n_sync);
    endtask

    task automatic quiet_window();
        quiet = 1'b1;
        repeat (QUIET_CYCLES) next_edge();
        quiet = 1'b0;
    endtask

    // A request is taken at the next edge, and one that a reset cuts gets no answer.
    task automatic request(input logic [5:0] address, input bit answered);
        lock_rd_req = 1'b1;
        lock_rd_addr = address;
        if (answered)
            requests++;
        next_edge();
        lock_rd_req = 1'b0;
    endtask

    // One estimate with a few detector errors before it, which makes one record write and a walk.
    task automatic estimate();
        repeat ($urandom_range(2, 30)) begin
            next_edge();
            det_valid = ($urandom_range(1) == 1);
            det_et = 16'($urandom);
            det_ef = 16'($urandom_range(0, 600) - 300);
        end
        next_edge();
        det_valid = 1'b0;
        est_valid = 1'b1;
        est_phase = est_phase + 16'($urandom_range(0, 4000)) - 16'd2000;
        est_mag = 16'($urandom_range(0, 16'hFFFF));
        next_edge();
        est_valid = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int k = 0; k < 64; k++)
            shadow_known[k] = 1'b0;

        // Power-up reset, then the loops stopped and no request.
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1'b1;
        @(posedge rst_n_sync);
        quiet_window();

        // Records, walks and read-backs.
        next_edge();
        cfg_run = 1'b1;
        for (int round = 0; round < 300; round++) begin
            estimate();
            repeat ($urandom_range(0, 3)) begin
                next_edge();
                request(6'($urandom_range(0, 63)), 1'b1);
            end
            repeat ($urandom_range(0, 60))
                next_edge();
        end

        // Resets in mid-traffic that cut a pending request, each followed by a quiet window or by a
        // request in the first cycle after the reset ends.
        for (int round = 0; round < 20; round++) begin
            estimate();
            repeat ($urandom_range(0, 25))
                next_edge();
            request(6'($urandom_range(0, 63)), 1'b0);
            reset_pulse();
            #(PERIOD * 0.1);
            if (round % 2 == 0)
                quiet_window();
            request(6'($urandom_range(0, 63)), 1'b1);
            repeat (10)
                next_edge();
        end

        repeat (200)
            next_edge();
        $display("tcr_lock_ram_tb: %0d record writes (%0d of them write-throughs), %0d reads (%0d checked), %0d read-backs answered of %0d, read gate %s",
                 writes, write_throughs, reads, reads_checked, answers, requests, u_read_gate.summary());
        if (write_throughs != 0)
            $display("WRITE FAIL: %0d record writes were write-throughs", write_throughs);
        if (!u_read_gate.agrees())
            $display("GATE FAIL: the read gate passed %s", u_read_gate.summary());
        if (unknown_after_reset != 0 || answers_without_request != 0)
            $display("RESET FAIL: %0d cycles with an unknown RAM enable or read-back valid, %0d answers without a request",
                     unknown_after_reset, answers_without_request);
        if (read_errors != 0)
            $display("READ FAIL: %0d read register words differ from the RAM", read_errors);
        if (answers != requests)
            $display("READ FAIL: %0d answers for %0d requests", answers, requests);
        if (writes < 100 || reads_checked < 100)
            $display("READ FAIL: too few writes or checked reads");
        if (write_throughs == 0 && u_read_gate.agrees() && unknown_after_reset == 0 && answers_without_request == 0
            && read_errors == 0 && answers == requests && writes >= 100 && reads_checked >= 100)
            $display("WATCH PASS");
        else
            $display("WATCH FAIL");
        $finish;
    end

    initial begin
        #5ms;
        $display("WATCH FAIL: watchdog");
        $finish;
    end

endmodule
