// Single-port 256x48 SRAM with registered read data.
module tcr_sram_1p_256x48 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [47:0] wr_data,
    output logic [47:0] rd_data
);

    logic [47:0] dout;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // READ DATA REGISTER
    // The datasheet states DOUT after a read, a write-through and a no-operation cycle, not after
    // a plain write, so the register loads only in the cycle after a read of this macro. The
    // clock gate does this without a gate between DOUT and the register.
    logic read_issued;
    logic read_clk;

    always_ff @(posedge clk) begin
        read_issued <= en & ~we;
    end

    tcr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rd_data <= dout;
    end

endmodule
