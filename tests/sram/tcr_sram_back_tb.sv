// Back-end testbench on the own SRAM models, with unknown symbols at the banks and the port counted.
module tcr_sram_back_tb;

    timeunit 1ns;
    timeprecision 1ps;

    tcr_back_tb bench ();

    tcr_sram_ring_monitor u_ring_monitor (
        .clk        (bench.clk),
        .run        (bench.cfg_run),
        .flush      (bench.u_pilot_ring.flush),
        .rd_grant   (bench.u_pilot_ring.rd_grant),
        .read_words (bench.u_pilot_ring.read_words),
        .read_word  (bench.u_pilot_ring.read_word),
        .bank_en    (bench.u_pilot_ring.bank_en),
        .bank_we    (bench.u_pilot_ring.bank_we),
        .emit       (bench.u_pilot_ring.emit),
        .emit_count (bench.u_pilot_ring.emit_count),
        .selected   (bench.u_pilot_ring.selected)
    );

    // PORT
    // Checked from the first edge after reset ends.
    bit armed = 0;
    int unknown_controls = 0;
    int unknown_symbols = 0;

    always @(posedge bench.clk) begin
        if (bench.rst_n !== 1'b1) begin
            armed <= 1'b1;
        end else if (armed) begin
            if ($isunknown(bench.sym_valid))
                unknown_controls++;
            if (bench.sym_valid === 1'b1 && $isunknown({bench.sym_pilot, bench.sym_i, bench.sym_q})) begin
                unknown_symbols++;
                if (unknown_symbols <= 5)
                    $display("port: unknown symbol offered at %0t (%b %h %h)", $realtime, bench.sym_pilot,
                             bench.sym_i, bench.sym_q);
            end
        end
    end

    final begin
        $display("tcr_sram_back_tb: %0d writes to a bank whose read word had symbols left, %0d unknown symbols taken from the banks, %0d cycles offering an unknown symbol, %0d cycles with sym_valid unknown",
                 u_ring_monitor.exposed_writes, u_ring_monitor.unknown_taken, unknown_symbols, unknown_controls);
        if (u_ring_monitor.unknown_taken == 0 && unknown_symbols == 0 && unknown_controls == 0)
            $display("SRAM PASS");
        else
            $display("SRAM FAIL");
    end

endmodule
