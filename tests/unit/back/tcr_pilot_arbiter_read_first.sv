// Pilot-ring bank arbitration with the revised rule: the read wins and the write waits one cycle.
module tcr_pilot_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       wr_req,
    input  logic [1:0] wr_bank,
    input  logic       rd_req,
    input  logic [1:0] rd_bank,
    output logic [3:0] bank_en,
    output logic [3:0] bank_we,
    output logic       wr_grant,
    output logic       rd_grant,
    output logic       inc_ring_stall
);

    // HELD WRITE
    // The word register and its bank stay for two cycles and a read never follows a read,
    // so a write held for one cycle always finds its bank free.
    logic collide;
    logic write_held;

    assign collide = wr_req & rd_req & (wr_bank == rd_bank);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_held <= 1'b0;
        else
            write_held <= collide;
    end

    assign wr_grant = (wr_req & !collide) | write_held;
    assign rd_grant = rd_req;
    assign inc_ring_stall = 1'b0;

    // BANK CONTROLS
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_we[bank] = wr_grant & (wr_bank == 2'(bank));
            bank_en[bank] = bank_we[bank] | (rd_grant & (rd_bank == 2'(bank)));
        end
    end

endmodule
