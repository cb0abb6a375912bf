// Single-port SRAM model that gives read data only where the kit's datasheet states it.
module tcr_sram_model_1p #(
    parameter int WORDS        = 256,
    parameter int BITS         = 48,
    parameter int ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire                    men,
    input  wire                    wen,
    input  wire                    ren,
    input  wire [ADDRESS_BITS-1:0] addr,
    input  wire [BITS-1:0]         din,
    input  wire [BITS-1:0]         bm,
    input  wire                    dly,
    input  wire                    bist_clk,
    input  wire                    bist_en,
    input  wire                    bist_men,
    input  wire                    bist_wen,
    input  wire                    bist_ren,
    input  wire [ADDRESS_BITS-1:0] bist_addr,
    input  wire [BITS-1:0]         bist_din,
    input  wire [BITS-1:0]         bist_bm,
    output wire [BITS-1:0]         dout
);

    timeunit 1ns;
    timeprecision 1ps;

    logic [BITS-1:0] memory [WORDS];
    bit              written [WORDS];       // the word was written since power-up
    logic [BITS-1:0] data_out;
    bit              data_known;            // DOUT holds a word that a read or write-through gave

    int reads;
    int writes;
    int write_throughs;
    int writes_after_read;                  // plain writes that made a defined DOUT unknown
    int unknown_operations;

    assign dout = data_out;

    initial begin
        data_out = 'x;
        data_known = 0;
        reads = 0;
        writes = 0;
        write_throughs = 0;
        writes_after_read = 0;
        unknown_operations = 0;
    end

    // TIED INPUTS
    // The wrappers tie DLY high and every BIST input low, so any other value stops the run.
    task automatic check_ties();
        if (dly !== 1'b1)
            $fatal(1, "%m: DLY is %b, it must be tied to 1", dly);
        if ({bist_clk, bist_en, bist_men, bist_wen, bist_ren} !== 5'b00000
            || bist_addr !== '0 || bist_din !== '0 || bist_bm !== '0)
            $fatal(1, "%m: a BIST input is not tied low (EN %b MEN %b WEN %b REN %b CLK %b)",
                   bist_en, bist_men, bist_wen, bist_ren, bist_clk);
    endtask

    always @(posedge bist_clk)
        $fatal(1, "%m: BIST clock edge");

    // WRITE
    // Bits whose mask is unknown, every word when the address is unknown, and the masked bits
    // of a write that may not have happened become unknown.
    task automatic write_word(input bit certain);
        if ($isunknown(addr)) begin
            for (int k = 0; k < WORDS; k++)
                memory[k] = memory[k] ^ (bm & 'x);
        end else if (int'(addr) < WORDS) begin
            if (certain && bm !== '0)
                written[addr] = 1;
            for (int b = 0; b < BITS; b++) begin
                if (bm[b] === 1'b1 && certain)
                    memory[addr][b] = din[b];
                else if (bm[b] !== 1'b0)
                    memory[addr][b] = 1'bx;
            end
        end
    endtask

    // OPERATION
    // Read data changes at the clock edge of the operation, so a register on the same clock
    // takes it at the next edge. The datasheet gives DOUT after a read, a write-through and a
    // no-operation cycle only, so after a plain write it is made unknown.
    always @(posedge clk) begin
        logic [BITS-1:0] through;
        check_ties();
        if (men === 1'b0 || (men === 1'b1 && wen === 1'b0 && ren === 1'b0)) begin
            // no operation, DOUT holds
        end else if (men === 1'b1 && wen === 1'b0 && ren === 1'b1) begin
            reads++;
            if ($isunknown(addr) || int'(addr) >= WORDS)
                data_out <= 'x;
            else
                data_out <= memory[addr];
            data_known = 1;
        end else if (men === 1'b1 && wen === 1'b1 && ren === 1'b1) begin
            // Write-through with a partial mask is not stated for the masked-off bits.
            write_throughs++;
            for (int b = 0; b < BITS; b++)
                through[b] = (bm[b] === 1'b1) ? din[b] : 1'bx;
            write_word(1);
            data_out <= through;
            data_known = 1;
        end else if (men === 1'b1 && wen === 1'b1 && ren === 1'b0) begin
            writes++;
            if (data_known)
                writes_after_read++;
            write_word(1);
            data_out <= 'x;
            data_known = 0;
        end else begin
            unknown_operations++;
            if (wen !== 1'b0)
                write_word(0);
            data_out <= 'x;
            data_known = 0;
        end
    end

    final
        $display("sram model %m: %0d reads, %0d writes, %0d write-throughs, %0d writes after a read made DOUT unknown, %0d unknown operations",
                 reads, writes, write_throughs, writes_after_read, unknown_operations);

endmodule
