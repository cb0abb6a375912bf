// Configuration port testbench for the decoder's address increment across the 0x01F to 0x020 step.
module tcr_cfg_address_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD = 7.41;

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
    logic [15:0] cfg_out_data;
    logic        cfg_out_first;
    logic        cfg_out_last;

    logic        cfg_run;
    logic        cfg_capture_start;
    logic        cfg_timing_loop;
    logic        cfg_carrier_loop;
    logic        cfg_phase_en;
    logic        cfg_fine_freq;
    logic        cfg_fine_switch;
    logic        desc_push;
    logic [15:0] desc_data;
    logic        origin_write;
    logic [15:0] origin_value;

    always #(PERIOD / 2.0) clk = ~clk;

    tcr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .rst_n_sync (rst_n_sync)
    );

    tcr_cfg dut (
        .clk                 (clk),
        .rst_n               (rst_n_sync),
        .scan_en             (1'b0),
        .cfg_in_valid        (cfg_in_valid),
        .cfg_in_ready        (cfg_in_ready),
        .cfg_in_data         (cfg_in_data),
        .cfg_in_first        (cfg_in_first),
        .cfg_in_last         (cfg_in_last),
        .cfg_out_valid       (cfg_out_valid),
        .cfg_out_ready       (1'b1),
        .cfg_out_data        (cfg_out_data),
        .cfg_out_first       (cfg_out_first),
        .cfg_out_last        (cfg_out_last),
        .cfg_run             (cfg_run),
        .cfg_capture_start   (cfg_capture_start),
        .cfg_timing_loop     (cfg_timing_loop),
        .cfg_carrier_loop    (cfg_carrier_loop),
        .cfg_phase_en        (cfg_phase_en),
        .cfg_fine_freq       (cfg_fine_freq),
        .cfg_fine_switch     (cfg_fine_switch),
        .cfg_lag             (),
        .cfg_step            (),
        .cfg_freq            (),
        .cfg_tim_kp          (),
        .cfg_tim_ki          (),
        .cfg_car_kp          (),
        .cfg_car_ki          (),
        .cfg_fine_kp         (),
        .cfg_fine_ki         (),
        .cfg_scramble_a      (),
        .cfg_scramble_b      (),
        .cfg_freq_trim       (),
        .cfg_est_min         (),
        .cfg_lock_phase_step (),
        .cfg_lock_history    (),
        .cfg_be_coef         (),
        .desc_push           (desc_push),
        .desc_data           (desc_data),
        .origin_write        (origin_write),
        .origin_value        (origin_value),
        .inc_sample_drop     (1'b0),
        .inc_ring_overflow   (1'b0),
        .inc_held_release    (1'b0),
        .inc_ring_stall      (1'b0),
        .inc_output_stall    (1'b0),
        .inc_symbol_out      (1'b0),
        .capture_busy        (1'b0),
        .capture_done        (1'b0),
        .lock                (1'b0),
        .desc_full           (1'b0),
        .desc_empty          (1'b1),
        .step_now            (32'd0),
        .freq_now            (32'd0),
        .phase_est           (16'd0),
        .frame_count         (16'd0),
        .cap_rd_req          (),
        .cap_rd_addr         (),
        .cap_rd_valid        (1'b0),
        .cap_rd_data         (20'd0),
        .lock_rd_req         (),
        .lock_rd_addr        (),
        .lock_rd_valid       (1'b0),
        .lock_rd_data        (64'd0)
    );

    // PULSE AND RESPONSE MONITORS
    int          errors = 0;
    int          desc_pushes = 0;
    int          origin_writes = 0;
    logic [15:0] desc_seen = 16'd0;
    logic [15:0] origin_seen = 16'd0;
    logic [15:0] response[$];

    always @(posedge clk) begin
        if (desc_push === 1'b1) begin
            desc_pushes++;
            desc_seen = desc_data;
        end
        if (origin_write === 1'b1) begin
            origin_writes++;
            origin_seen = origin_value;
        end
        if (cfg_out_valid === 1'b1) begin
            response.push_back(cfg_out_data);
        end
    end

    // PACKET DRIVER
    task automatic send_beat(input logic [15:0] data, input logic first, input logic last);
        cfg_in_valid <= 1'b1;
        cfg_in_data  <= data;
        cfg_in_first <= first;
        cfg_in_last  <= last;
        do begin
            @(posedge clk);
        end while (cfg_in_ready !== 1'b1);
        cfg_in_valid <= 1'b0;
    endtask

    task automatic send_write(input logic [11:0] addr, input logic [15:0] data[$]);
        send_beat({4'd1, addr}, 1'b1, 1'b0);
        foreach (data[k]) begin
            send_beat(data[k], 1'b0, k == data.size() - 1);
        end
        repeat (4) @(posedge clk);
    endtask

    task automatic read_word(input logic [11:0] addr, output logic [15:0] word);
        response.delete();
        send_beat({4'd2, addr}, 1'b1, 1'b0);
        send_beat(16'd1, 1'b0, 1'b1);
        repeat (20) @(posedge clk);
        word = (response.size() == 2) ? response[1] : 16'hXXXX;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("ADDRESS FAIL: %s", message);
    endtask

    // One packet from the start address, checked against the register map: DESC at 0x020 and
    // GRID_ORIGIN at 0x021 each take exactly their own beat, and CONTROL keeps its reset value.
    task automatic check_packet(input logic [11:0] start, input logic [15:0] data[$]);
        int          pushes;
        int          writes;
        logic [15:0] control;
        pushes = desc_pushes;
        writes = origin_writes;
        send_write(start, data);
        if (desc_pushes != pushes + 1 || desc_seen !== data[12'h020 - start]) begin
            fail($sformatf("write packet at %03h: %0d DESC pushes with %04h, expected 1 with %04h",
                           start, desc_pushes - pushes, desc_seen, data[12'h020 - start]));
        end
        if (origin_writes != writes + 1 || origin_seen !== data[12'h021 - start]) begin
            fail($sformatf("write packet at %03h: %0d GRID_ORIGIN writes with %04h, expected 1 with %04h",
                           start, origin_writes - writes, origin_seen, data[12'h021 - start]));
        end
        read_word(12'h001, control);
        if (control !== 16'h0000 || cfg_run !== 1'b0 || cfg_phase_en !== 1'b0) begin
            fail($sformatf("write packet at %03h: CONTROL reads %04h, expected 0000 as no beat was addressed to it",
                           start, control));
        end
    endtask

    // SEQUENCE
    initial begin
        logic [15:0] words[$];
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (6) @(posedge clk);

        // Beats at 0x01E to 0x021, so the increment crosses from 0x01F to 0x020.
        words = '{16'hA11E, 16'hA11F, 16'h5123, 16'h0011};
        check_packet(12'h01E, words);

        // Beats at 0x020 and 0x021, so the increment leaves 0x020.
        words = '{16'h6045, 16'h0051};
        check_packet(12'h020, words);

        $display("tcr_cfg_address_tb: %0d DESC pushes, %0d GRID_ORIGIN writes, %0d errors",
                 desc_pushes, origin_writes, errors);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end
        $fatal(1, "FAIL: %0d errors", errors);
    end

    initial begin
        #(PERIOD * 20000);
        $fatal(1, "FAIL: watchdog");
    end

endmodule
