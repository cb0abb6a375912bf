// Pilot-ring bank arbitration between the word writer and the symbol reader.
module tcr_pilot_arbiter (
    // The revised rule keeps a held write in flops here, so the clock and reset are ports already.
    // verilator lint_off UNUSEDSIGNAL
    input  logic       clk,
    input  logic       rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  logic       wr_req,          // one-cycle request, word register stable for two cycles
    input  logic [1:0] wr_bank,
    input  logic       rd_req,          // held until granted, low in the cycle after a grant
    input  logic [1:0] rd_bank,
    output logic [3:0] bank_en,
    output logic [3:0] bank_we,
    output logic       wr_grant,        // the word is written in this cycle
    output logic       rd_grant,        // the read is issued in this cycle
    output logic       inc_ring_stall
);

    // BASE RULE
    // The write always proceeds; a read that meets it on one bank waits a cycle.
    logic collide;

    assign collide = wr_req & rd_req & (wr_bank == rd_bank);
    assign wr_grant = wr_req;
    assign rd_grant = rd_req & !collide;
    assign inc_ring_stall = collide;

    // BANK CONTROLS
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_we[bank] = wr_grant & (wr_bank == 2'(bank));
            bank_en[bank] = bank_we[bank] | (rd_grant & (rd_bank == 2'(bank)));
        end
    end

endmodule
