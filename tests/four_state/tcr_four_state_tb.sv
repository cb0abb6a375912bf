`timescale 1ns/1ps

// Four-state testbench: no control output may be unknown after the minimum reset, idle, in reads or with the loops running.
module tcr_four_state_tb;

    localparam real PERIOD_NS   = 7.41;
    localparam int  RESET_CYCLES = 3;          // minimum reset length of the interface
    localparam int  IDLE_CYCLES  = 200;
    localparam int  RUN_CYCLES   = 4000;

    localparam logic [3:0]  OP_WRITE     = 4'd1;
    localparam logic [3:0]  OP_READ      = 4'd2;
    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h001;
    localparam logic [11:0] ADDR_STATUS  = 12'h002;
    localparam logic [11:0] ADDR_DROPS   = 12'h030;
    localparam logic [11:0] ADDR_STEP    = 12'h040;
    localparam logic [15:0] ID_VALUE     = 16'h7C52;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        adc_valid = 1'b0;
    logic [9:0]  adc_i0 = '0;
    logic [9:0]  adc_q0 = '0;
    logic [9:0]  adc_i1 = '0;
    logic [9:0]  adc_q1 = '0;
    logic        sym_ready = 1'b0;
    logic        cfg_in_valid = 1'b0;
    logic [15:0] cfg_in_data = '0;
    logic        cfg_in_first = 1'b0;
    logic        cfg_in_last = 1'b0;
    logic        cfg_out_ready = 1'b1;

    wire         sym_valid;
    wire  [11:0] sym_i;
    wire  [11:0] sym_q;
    wire         sym_pilot;
    wire         cfg_in_ready;
    wire         cfg_out_valid;
    wire  [15:0] cfg_out_data;
    wire         cfg_out_first;
    wire         cfg_out_last;
    wire  [7:0]  scan_out;

    tcr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .adc_valid     (adc_valid),
        .adc_i0        (adc_i0),
        .adc_q0        (adc_q0),
        .adc_i1        (adc_i1),
        .adc_q1        (adc_q1),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_pilot     (sym_pilot),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_first  (cfg_in_first),
        .cfg_in_last   (cfg_in_last),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_first (cfg_out_first),
        .cfg_out_last  (cfg_out_last),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // OUTPUT MONITOR
    // Outputs are sampled at the falling edge, half a cycle after the registers behind them load.
    // The check starts in the last cycle of the reset, once its asynchronous clear has acted.
    localparam int CONTROLS = 6;
    localparam string CONTROL_NAMES [CONTROLS] = '{"sym_valid", "sym_pilot", "cfg_in_ready", "cfg_out_valid",
                                                   "cfg_out_first", "cfg_out_last"};

    bit   checking;
    bit   in_reset;
    int   cycles_checked;
    int   unknown_cycles [CONTROLS];
    real  first_unknown_ns [CONTROLS];
    int   unknown_data;
    int   reset_violations;
    int   symbols;
    int   response_beats;
    logic [15:0] responses [$];

    always @(negedge clk) begin
        if (checking) begin
            logic [CONTROLS-1:0] control;
            control = {cfg_out_last, cfg_out_first, cfg_out_valid, cfg_in_ready, sym_pilot, sym_valid};
            cycles_checked++;
            for (int index = 0; index < CONTROLS; index++)
                if ($isunknown(control[index])) begin
                    if (unknown_cycles[index] == 0)
                        first_unknown_ns[index] = $realtime;
                    unknown_cycles[index]++;
                end
            if (in_reset && (sym_valid !== 1'b0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)) begin
                if (reset_violations < 10)
                    $display("FAIL %0.2f ns: a handshake output is not low in reset", $realtime);
                reset_violations++;
            end
            if ((sym_valid === 1'b1 && $isunknown({sym_i, sym_q})) || (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))) begin
                if (unknown_data < 10)
                    $display("FAIL %0.2f ns: unknown data beside a valid: sym %h %h cfg_out_data %h", $realtime, sym_i, sym_q, cfg_out_data);
                unknown_data++;
            end
        end
    end

    always @(posedge clk) begin
        if (checking && sym_valid === 1'b1 && sym_ready)
            symbols++;
        if (checking && cfg_out_valid === 1'b1 && cfg_out_ready) begin
            response_beats++;
            responses.push_back(cfg_out_data);
        end
    end

    // CONFIGURATION PACKETS
    task automatic send_beat(input logic [15:0] data, input logic first, input logic last);
        @(negedge clk);
        cfg_in_valid = 1'b1;
        cfg_in_data  = data;
        cfg_in_first = first;
        cfg_in_last  = last;
        do @(posedge clk); while (cfg_in_ready !== 1'b1);
        @(negedge clk);
        cfg_in_valid = 1'b0;
        cfg_in_first = 1'b0;
        cfg_in_last  = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [15:0] value);
        send_beat({OP_WRITE, address}, 1'b1, 1'b0);
        send_beat(value, 1'b0, 1'b1);
    endtask

    // Returns the response's data beats; the header beat is dropped.
    task automatic read_registers(input logic [11:0] address, input int count, output logic [15:0] words [$]);
        int expected;
        int timeout;
        expected = response_beats + count + 1;
        send_beat({OP_READ, address}, 1'b1, 1'b0);
        send_beat(16'(count), 1'b0, 1'b1);
        timeout = 0;
        while (response_beats < expected && timeout < 1000) begin
            @(posedge clk);
            timeout++;
        end
        if (response_beats < expected) begin
            $display("FAIL read of 0x%h: %0d of %0d beats arrived", address, response_beats - expected + count + 1, count + 1);
            $fatal(1);
        end
        words = responses[$-count+1:$];
    endtask

    // SAMPLES
    // A fixed 20-bit sequence gives known, busy sample values.
    logic [19:0] sample_lfsr = 20'h5A5A5;

    always @(negedge clk) begin
        if (adc_valid) begin
            sample_lfsr = {sample_lfsr[18:0], sample_lfsr[19] ^ sample_lfsr[16]};
            {adc_i0, adc_q0} = sample_lfsr;
            {adc_i1, adc_q1} = {sample_lfsr[9:0], sample_lfsr[19:10]};
        end
    end

    initial begin
        logic [15:0] words [$];
        int failures;
        int unknown_control;

        // RESET FROM UNKNOWN STATE
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        repeat (RESET_CYCLES - 1) @(negedge clk);
        checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        in_reset = 1'b0;

        // IDLE
        repeat (IDLE_CYCLES) @(negedge clk);

        // REGISTER READS
        read_registers(ADDR_ID, 3, words);
        if (words[0] !== ID_VALUE) begin
            $display("FAIL ID reads %h, %h expected", words[0], ID_VALUE);
            $fatal(1);
        end
        read_registers(ADDR_DROPS, 2, words);
        read_registers(ADDR_STEP, 4, words);

        // LOOPS ON SAMPLE TRAFFIC
        // RUN with both loops closed and the reference phase off, so symbols leave as they pass.
        @(negedge clk);
        adc_valid = 1'b1;
        write_register(ADDR_CONTROL, 16'h000D);
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge clk);
            sym_ready = (cycle % 7) != 3;
        end
        read_registers(ADDR_STATUS, 1, words);
        read_registers(ADDR_DROPS, 12, words);
        write_register(ADDR_CONTROL, 16'h0000);
        adc_valid = 1'b0;
        repeat (IDLE_CYCLES) @(negedge clk);

        // VERDICT
        failures = unknown_data + reset_violations;
        unknown_control = 0;
        for (int index = 0; index < CONTROLS; index++)
            if (unknown_cycles[index] > 0) begin
                $display("FAIL %s unknown in %0d cycles after reset, first at %0.2f ns",
                         CONTROL_NAMES[index], unknown_cycles[index], first_unknown_ns[index]);
                unknown_control += unknown_cycles[index];
                failures++;
            end
        $display("FIGURE four_state_cycles %0d", cycles_checked);
        $display("FIGURE four_state_unknown_control %0d", unknown_control);
        $display("FIGURE four_state_unknown_data %0d", unknown_data);
        $display("FIGURE four_state_symbols %0d", symbols);
        $display("FIGURE four_state_response_beats %0d", response_beats);
        if (symbols == 0) begin
            $display("FAIL no symbol left the block while the loops ran");
            failures++;
        end
        if (failures > 0) begin
            $display("FAIL four-state check: %0d samples of an unknown control output, %0d unknown data beats, %0d reset faults",
                     unknown_control, unknown_data, reset_violations);
            $fatal(1);
        end
        $display("PASS four-state check: no unknown control output in %0d cycles after reset", cycles_checked);
        $finish;
    end

    initial begin
        #(PERIOD_NS * 20000);
        $display("FAIL four-state check: watchdog");
        $fatal(1);
    end

endmodule
