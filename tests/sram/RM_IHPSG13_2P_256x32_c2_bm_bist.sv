// Model of the 256x32 two-port macro with read data only where the datasheet states it.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int WORDS = 256;
    localparam int BITS  = 32;

    typedef enum int {
        NO_OPERATION,
        READ,
        WRITE,
        WRITE_THROUGH,
        UNKNOWN
    } operation_t;

    logic [BITS-1:0] memory [WORDS];
    bit              written [WORDS];       // the word was written since power-up

    // PORT STATE, INDEX 0 FOR A AND 1 FOR B
    logic [BITS-1:0] data_out [2];
    bit              data_known [2];        // DOUT holds the word at held_address
    logic [7:0]      held_address [2];
    realtime         read_time [2];
    logic [7:0]      read_address [2];
    realtime         write_time [2];
    logic [7:0]      write_address [2];
    logic [BITS-1:0] write_mask [2];

    int reads [2];
    int writes [2];
    int write_throughs [2];
    int writes_after_read [2];              // plain writes that made this port's defined DOUT unknown
    int other_port_writes [2];              // writes of the other port to the word this DOUT held
    int unknown_operations [2];
    int collisions;                         // both ports on one word at one edge, one port writing

    assign A_DOUT = data_out[0];
    assign B_DOUT = data_out[1];

    initial begin
        collisions = 0;
        for (int p = 0; p < 2; p++) begin
            data_out[p] = 'x;
            data_known[p] = 0;
            held_address[p] = 'x;
            read_time[p] = -1.0;
            read_address[p] = 'x;
            write_time[p] = -1.0;
            write_address[p] = 'x;
            write_mask[p] = '0;
            reads[p] = 0;
            writes[p] = 0;
            write_throughs[p] = 0;
            writes_after_read[p] = 0;
            other_port_writes[p] = 0;
            unknown_operations[p] = 0;
        end
    end

    // TIED INPUTS
    // The wrapper ties DLY high and every BIST input low on both ports.
    task automatic check_ties(input string port, input logic dly, input logic [4:0] bist_controls,
                              input logic [7:0] bist_addr, input logic [BITS-1:0] bist_din,
                              input logic [BITS-1:0] bist_bm);
        if (dly !== 1'b1)
            $fatal(1, "%m: %s_DLY is %b, it must be tied to 1", port, dly);
        if (bist_controls !== 5'b00000 || bist_addr !== '0 || bist_din !== '0 || bist_bm !== '0)
            $fatal(1, "%m: a BIST input of port %s is not tied low (CLK, EN, MEN, WEN, REN %b)", port, bist_controls);
    endtask

    always @(posedge A_BIST_CLK)
        $fatal(1, "%m: A_BIST_CLK edge");

    always @(posedge B_BIST_CLK)
        $fatal(1, "%m: B_BIST_CLK edge");

    function automatic operation_t decode(input logic men, input logic wen, input logic ren);
        if (men === 1'b0 || (men === 1'b1 && wen === 1'b0 && ren === 1'b0))
            return NO_OPERATION;
        if (men === 1'b1 && wen === 1'b0 && ren === 1'b1)
            return READ;
        if (men === 1'b1 && wen === 1'b1 && ren === 1'b0)
            return WRITE;
        if (men === 1'b1 && wen === 1'b1 && ren === 1'b1)
            return WRITE_THROUGH;
        return UNKNOWN;
    endfunction

    // PORT EDGE
    // Both ports run on one clock in the design, so the other port's access of the same edge is
    // found by its time stamp, whichever port's edge the simulator takes first. Read data changes
    // at the edge, so a register on the same clock takes it at the next edge.
    task automatic port_edge(input int p, input operation_t operation, input logic wen, input logic [7:0] addr,
                             input logic [BITS-1:0] din, input logic [BITS-1:0] bm);
        int              q;
        realtime         now;
        bit              same_read;
        bit              same_write;
        logic [BITS-1:0] through;
        q = 1 - p;
        now = $realtime;
        same_read = (read_time[q] == now) && ($isunknown(read_address[q]) || $isunknown(addr) || read_address[q] == addr);
        same_write = (write_time[q] == now) && ($isunknown(write_address[q]) || $isunknown(addr) || write_address[q] == addr);

        // The datasheet states neither a read of the word that the other port writes in the same
        // cycle nor two writes of one word, so both give unknown data.
        if (operation == READ) begin
            reads[p]++;
            read_time[p] = now;
            read_address[p] = addr;
            if ($isunknown(addr) || same_write) begin
                if (same_write)
                    collisions++;
                data_out[p] <= 'x;
                data_known[p] = 0;
            end else begin
                data_out[p] <= memory[addr];
                data_known[p] = 1;
                held_address[p] = addr;
            end
            return;
        end
        if (operation == NO_OPERATION)
            return;

        // WRITES
        if (operation == WRITE) begin
            writes[p]++;
            if (data_known[p])
                writes_after_read[p]++;
        end else if (operation == WRITE_THROUGH) begin
            write_throughs[p]++;
        end else begin
            unknown_operations[p]++;
        end
        if (operation != UNKNOWN || wen !== 1'b0) begin
            if (same_read || same_write)
                collisions++;
            write_time[p] = now;
            write_address[p] = addr;
            write_mask[p] = bm;
            if ($isunknown(addr)) begin
                for (int k = 0; k < WORDS; k++)
                    memory[k] = memory[k] ^ (bm & 'x);
            end else begin
                if (operation != UNKNOWN && bm !== '0)
                    written[addr] = 1;
                for (int b = 0; b < BITS; b++) begin
                    if (bm[b] === 1'b1 && operation != UNKNOWN && !(same_write && write_mask[q][b] !== 1'b0))
                        memory[addr][b] = din[b];
                    else if (bm[b] !== 1'b0)
                        memory[addr][b] = 1'bx;
                end
            end

            // The datasheet draws each port alone, so it does not say what the other port's held
            // DOUT shows when this port writes the word it last read. The output may follow the
            // new cell contents, so the model makes it unknown.
            if (data_known[q] && ($isunknown(addr) || held_address[q] == addr)) begin
                other_port_writes[q]++;
                data_out[q] <= 'x;
                data_known[q] = 0;
            end
        end
        if (operation == WRITE_THROUGH) begin
            for (int b = 0; b < BITS; b++)
                through[b] = (bm[b] === 1'b1) ? din[b] : 1'bx;
            data_out[p] <= through;
            data_known[p] = !$isunknown(addr);
            held_address[p] = addr;
        end else begin
            data_out[p] <= 'x;
            data_known[p] = 0;
        end
    endtask

    always @(posedge A_CLK) begin
        check_ties("A", A_DLY, {A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
        port_edge(0, decode(A_MEN, A_WEN, A_REN), A_WEN, A_ADDR, A_DIN, A_BM);
    end

    always @(posedge B_CLK) begin
        check_ties("B", B_DLY, {B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN}, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
        port_edge(1, decode(B_MEN, B_WEN, B_REN), B_WEN, B_ADDR, B_DIN, B_BM);
    end

    final begin
        $display("sram model %m port A: %0d reads, %0d writes, %0d write-throughs, %0d writes after a read made DOUT unknown, %0d port B writes to its held word, %0d unknown operations",
                 reads[0], writes[0], write_throughs[0], writes_after_read[0], other_port_writes[0], unknown_operations[0]);
        $display("sram model %m port B: %0d reads, %0d writes, %0d write-throughs, %0d writes after a read made DOUT unknown, %0d port A writes to its held word, %0d unknown operations",
                 reads[1], writes[1], write_throughs[1], writes_after_read[1], other_port_writes[1], unknown_operations[1]);
        $display("sram model %m: %0d accesses of one word by both ports at one edge", collisions);
    end

endmodule
