// Top-level testbench on the own SRAM models, with unknown read data counted where each memory's reader takes it.
module tcr_sram_tb;

    timeunit 1ns;
    timeprecision 1ps;

    tcr_tb bench ();

    // PILOT RING
    tcr_sram_ring_monitor u_ring_monitor (
        .clk        (bench.clk),
        .run        (bench.dut.u_pilot_ring.cfg_run),
        .flush      (bench.dut.u_pilot_ring.flush),
        .rd_grant   (bench.dut.u_pilot_ring.rd_grant),
        .read_words (bench.dut.u_pilot_ring.read_words),
        .read_word  (bench.dut.u_pilot_ring.read_word),
        .bank_en    (bench.dut.u_pilot_ring.bank_en),
        .bank_we    (bench.dut.u_pilot_ring.bank_we),
        .emit       (bench.dut.u_pilot_ring.emit),
        .emit_count (bench.dut.u_pilot_ring.emit_count),
        .selected   (bench.dut.u_pilot_ring.selected)
    );

    // SAMPLE RING AND LOOP-STATE RAM
    // The window takes both banks' words two edges after the macro read, capture read-back one
    // bank's word, the walk the phase and magnitude of a record, and the configuration port a
    // whole record. Read-back of a word never written since power-up may be unknown, because the
    // interface leaves those words undefined, so it is counted apart.
    int  window_unknown = 0;
    int  capture_unknown = 0;
    int  capture_unwritten = 0;
    int  walk_unknown = 0;
    int  record_unknown = 0;
    int  record_unwritten = 0;
    bit  [1:0] sample_written;
    bit  [1:0] record_written;

    always @(posedge bench.clk) begin
        sample_written <= {sample_written[0], bench.dut.u_sample_ring.read_enable === 1'b1
                           && bench.dut.u_sample_ring.u_bank_even.u_macro.written[bench.dut.u_sample_ring.read_address]
                           && bench.dut.u_sample_ring.u_bank_odd.u_macro.written[bench.dut.u_sample_ring.read_address]};
        record_written <= {record_written[0], bench.dut.u_lock_detect.ram_en === 1'b1 && bench.dut.u_lock_detect.ram_we === 1'b0
                           && bench.dut.u_lock_detect.u_state_ram.u_macro.u_model.written[bench.dut.u_lock_detect.ram_addr]};
        if (bench.dut.u_sample_ring.take === 1'b1
            && $isunknown({bench.dut.u_sample_ring.even_data, bench.dut.u_sample_ring.odd_data}))
            window_unknown++;
        if (bench.dut.u_sample_ring.capture_pending[2] === 1'b1
            && $isunknown(bench.dut.u_sample_ring.capture_bank[2] ? bench.dut.u_sample_ring.odd_data
                                                                   : bench.dut.u_sample_ring.even_data)) begin
            if (sample_written[1])
                capture_unknown++;
            else
                capture_unwritten++;
        end
        if (bench.dut.u_lock_detect.walk_return === 1'b1 && $isunknown(bench.dut.u_lock_detect.ram_rd_data[31:0]))
            walk_unknown++;
        if (bench.dut.u_lock_detect.lock_rd_valid === 1'b1 && $isunknown(bench.dut.u_lock_detect.lock_rd_data)) begin
            if (record_written[1])
                record_unknown++;
            else
                record_unwritten++;
        end
    end

    // PORTS
    // Checked from the first edge after a reset has been seen.
    bit armed = 0;
    int unknown_controls = 0;
    int unknown_symbols = 0;
    int unknown_beats = 0;

    always @(posedge bench.clk) begin
        if (bench.rst_n === 1'b0) begin
            armed <= 1'b1;
        end else if (armed) begin
            if ($isunknown({bench.sym_valid, bench.cfg_out_valid, bench.cfg_in_ready}))
                unknown_controls++;
            if (bench.sym_valid === 1'b1 && $isunknown({bench.sym_pilot, bench.sym_i, bench.sym_q})) begin
                unknown_symbols++;
                if (unknown_symbols <= 5)
                    $display("port: unknown symbol offered at %0t (%b %h %h)", $realtime, bench.sym_pilot,
                             bench.sym_i, bench.sym_q);
            end
            if (bench.cfg_out_valid === 1'b1 && $isunknown({bench.cfg_out_first, bench.cfg_out_last, bench.cfg_out_data})) begin
                unknown_beats++;
                if (unknown_beats <= 5)
                    $display("port: unknown response beat at %0t (%h)", $realtime, bench.cfg_out_data);
            end
        end
    end

    final begin
        $display("tcr_sram_tb pilot ring: %0d writes to a bank whose read word had symbols left, %0d unknown symbols taken",
                 u_ring_monitor.exposed_writes, u_ring_monitor.unknown_taken);
        $display("tcr_sram_tb sample ring: %0d unknown window pairs, %0d unknown capture words (%0d more never written)",
                 window_unknown, capture_unknown, capture_unwritten);
        $display("tcr_sram_tb loop-state RAM: %0d unknown records walked, %0d unknown records read back (%0d more never written)",
                 walk_unknown, record_unknown, record_unwritten);
        $display("tcr_sram_tb ports: %0d cycles offering an unknown symbol, %0d offering an unknown response beat, %0d with an unknown valid or ready",
                 unknown_symbols, unknown_beats, unknown_controls);
        if (unknown_beats != 0 && capture_unwritten + record_unwritten == 0)
            $display("tcr_sram_tb: unknown response beats without a read-back of a word never written");
        if (u_ring_monitor.unknown_taken + window_unknown + capture_unknown + walk_unknown + record_unknown
            + unknown_symbols + unknown_controls == 0 && (unknown_beats == 0 || capture_unwritten + record_unwritten != 0))
            $display("SRAM PASS");
        else
            $display("SRAM FAIL");
    end

endmodule
