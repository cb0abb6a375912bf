// Pilot-ring watch: writes to a bank whose read word still has symbols to leave, and unknown symbols taken.
module tcr_sram_ring_monitor (
    input  logic        clk,
    input  logic        run,
    input  logic        flush,
    input  logic        rd_grant,
    input  logic [10:0] read_words,
    input  logic [9:0]  read_word,
    input  logic [3:0]  bank_en,
    input  logic [3:0]  bank_we,
    input  logic        emit,
    input  logic [11:0] emit_count,
    input  logic [47:0] selected
);

    timeunit 1ns;
    timeprecision 1ps;

    logic [10:0] pending_word [4];          // word count of the word in each bank's read register
    bit   [3:0]  pending;
    int          exposed_writes;
    int          unknown_taken;

    initial begin
        pending = '0;
        exposed_writes = 0;
        unknown_taken = 0;
    end

    // A word has symbols left while fewer than 2w + 2 symbols have been sent.
    always @(posedge clk) begin
        if (run !== 1'b1 || flush === 1'b1) begin
            pending <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_en[bank] === 1'b1 && bank_we[bank] === 1'b1 && pending[bank]
                    && 11'(pending_word[bank] - emit_count[11:1]) < 11'd1024)
                    exposed_writes++;
            end
            if (rd_grant === 1'b1) begin
                pending[read_word[1:0]] <= 1'b1;
                pending_word[read_word[1:0]] <= read_words;
            end
            if (emit === 1'b1 && $isunknown(emit_count[0] ? selected[47:24] : selected[23:0])) begin
                unknown_taken++;
                if (unknown_taken <= 5)
                    $display("ring monitor: unknown symbol %0d taken from bank %0d at %0t", emit_count,
                             emit_count[2:1], $realtime);
            end
        end
    end

endmodule
