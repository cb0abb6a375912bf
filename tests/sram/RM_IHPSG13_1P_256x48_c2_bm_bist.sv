// Model of the 256x48 single-port macro with read data only where the datasheet states it.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    timeunit 1ns;
    timeprecision 1ps;

    tcr_sram_model_1p #(
        .WORDS        (256),
        .BITS         (48),
        .ADDRESS_BITS (8)
    ) u_model (
        .clk       (A_CLK),
        .men       (A_MEN),
        .wen       (A_WEN),
        .ren       (A_REN),
        .addr      (A_ADDR),
        .din       (A_DIN),
        .bm        (A_BM),
        .dly       (A_DLY),
        .bist_clk  (A_BIST_CLK),
        .bist_en   (A_BIST_EN),
        .bist_men  (A_BIST_MEN),
        .bist_wen  (A_BIST_WEN),
        .bist_ren  (A_BIST_REN),
        .bist_addr (A_BIST_ADDR),
        .bist_din  (A_BIST_DIN),
        .bist_bm   (A_BIST_BM),
        .dout      (A_DOUT)
    );

endmodule
