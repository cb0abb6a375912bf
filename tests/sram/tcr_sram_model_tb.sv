// Directed checks of the own SRAM models against the datasheet's operation table.
module tcr_sram_model_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;
    int   errors = 0;
    int   checks = 0;
    logic dly = 1'b1;
    logic bist_en = 1'b0;
    string fault;

    always #5 clk = ~clk;

    // RING BANK, 256X48
    logic        s_men = 1'b0;
    logic        s_wen = 1'b0;
    logic        s_ren = 1'b0;
    logic [7:0]  s_addr = '0;
    logic [47:0] s_din = '0;
    logic [47:0] s_bm = '1;
    logic [47:0] s_dout;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_single (
        .A_CLK       (clk),
        .A_MEN       (s_men),
        .A_WEN       (s_wen),
        .A_REN       (s_ren),
        .A_ADDR      (s_addr),
        .A_DIN       (s_din),
        .A_DLY       (dly),
        .A_DOUT      (s_dout),
        .A_BM        (s_bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // LOOP-STATE RAM, 64X64
    logic        l_men = 1'b0;
    logic        l_wen = 1'b0;
    logic        l_ren = 1'b0;
    logic [5:0]  l_addr = '0;
    logic [63:0] l_din = '0;
    logic [63:0] l_dout;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_state (
        .A_CLK       (clk),
        .A_MEN       (l_men),
        .A_WEN       (l_wen),
        .A_REN       (l_ren),
        .A_ADDR      (l_addr),
        .A_DIN       (l_din),
        .A_DLY       (1'b1),
        .A_DOUT      (l_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // SAMPLE BANK, 256X32, PORT A WRITES AND PORT B READS
    logic        a_men = 1'b0;
    logic        a_wen = 1'b0;
    logic [7:0]  a_addr = '0;
    logic [31:0] a_din = '0;
    logic [31:0] a_bm = '1;
    logic        b_men = 1'b0;
    logic        b_ren = 1'b0;
    logic [7:0]  b_addr = '0;
    logic [31:0] b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_dual (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (a_bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (dly),
        .B_DOUT      (b_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // STEPS
    // Inputs change 1 ns after an edge and outputs are read 1 ns after the next one.
    task automatic edge_then_settle();
        @(posedge clk);
        #1;
    endtask

    task automatic expect_value(input string what, input logic [63:0] actual, input logic [63:0] expected);
        checks++;
        if (actual !== expected) begin
            errors++;
            $display("FAIL %s: %h, expected %h", what, actual, expected);
        end
    endtask

    task automatic single(input logic men, input logic wen, input logic ren, input logic [7:0] addr,
                          input logic [47:0] din);
        s_men = men;
        s_wen = wen;
        s_ren = ren;
        s_addr = addr;
        s_din = din;
        edge_then_settle();
        s_men = 1'b0;
        s_wen = 1'b0;
        s_ren = 1'b0;
    endtask

    task automatic state(input logic men, input logic wen, input logic ren, input logic [5:0] addr,
                         input logic [63:0] din);
        l_men = men;
        l_wen = wen;
        l_ren = ren;
        l_addr = addr;
        l_din = din;
        edge_then_settle();
        l_men = 1'b0;
        l_wen = 1'b0;
        l_ren = 1'b0;
    endtask

    // One edge with an optional port A write and an optional port B read.
    task automatic dual(input bit write, input logic [7:0] waddr, input logic [31:0] wdata,
                        input bit read, input logic [7:0] raddr);
        a_men = write;
        a_wen = write;
        a_addr = waddr;
        a_din = wdata;
        b_men = read;
        b_ren = read;
        b_addr = raddr;
        edge_then_settle();
        a_men = 1'b0;
        a_wen = 1'b0;
        b_men = 1'b0;
        b_ren = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "";
        edge_then_settle();
        expect_value("256x48 DOUT before any read", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});

        // A fault run ties an input wrongly, and the model must stop the run at the next edge.
        if (fault == "dly") begin
            dly = 1'b0;
            edge_then_settle();
            $display("FAIL the model took DLY low without an error");
            $finish;
        end
        if (fault == "bist") begin
            bist_en = 1'b1;
            edge_then_settle();
            $display("FAIL the model took BIST_EN high without an error");
            $finish;
        end

        // SINGLE PORT, 256X48
        single(1, 1, 0, 8'd5, 48'h0123_4567_89AB);
        expect_value("256x48 DOUT after a plain write", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});
        single(1, 0, 1, 8'd5, 48'hFFFF_FFFF_FFFF);
        expect_value("256x48 DOUT after a read", 64'(s_dout), 64'h0000_0123_4567_89AB);
        single(0, 1, 1, 8'd9, 48'hFFFF_FFFF_FFFF);
        expect_value("256x48 DOUT after MEN low", 64'(s_dout), 64'h0000_0123_4567_89AB);
        single(1, 0, 0, 8'd9, 48'hFFFF_FFFF_FFFF);
        expect_value("256x48 DOUT after a no-operation with MEN high", 64'(s_dout), 64'h0000_0123_4567_89AB);
        single(0, 0, 0, 8'd9, 48'h0);
        expect_value("256x48 memory untouched by MEN low", 64'(u_single.u_model.memory[9]), {16'h0000, 48'hxxxx_xxxx_xxxx});
        single(1, 1, 0, 8'd9, 48'hAAAA_5555_AAAA);
        expect_value("256x48 DOUT after a write to another word", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});
        single(1, 0, 1, 8'd9, 48'h0);
        expect_value("256x48 read of the second word", 64'(s_dout), 64'h0000_AAAA_5555_AAAA);
        single(1, 1, 1, 8'd3, 48'h3333_CCCC_3333);
        expect_value("256x48 DOUT after a write-through", 64'(s_dout), 64'h0000_3333_CCCC_3333);
        single(1, 0, 1, 8'd3, 48'h0);
        expect_value("256x48 read after the write-through", 64'(s_dout), 64'h0000_3333_CCCC_3333);
        s_bm = 48'h0000_0000_FFFF;
        single(1, 1, 0, 8'd3, 48'h1111_2222_4444);
        s_bm = '1;
        single(1, 0, 1, 8'd3, 48'h0);
        expect_value("256x48 read after a masked write", 64'(s_dout), 64'h0000_3333_CCCC_4444);
        single(1, 0, 1, 8'd200, 48'h0);
        expect_value("256x48 read of a word never written", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});
        single(1, 0, 1, 8'd5, 48'h0);
        expect_value("256x48 read of the first word again", 64'(s_dout), 64'h0000_0123_4567_89AB);
        single(1, 1'bx, 0, 8'd5, 48'h0);
        expect_value("256x48 DOUT after an unknown write enable", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});
        single(1, 0, 1, 8'd5, 48'h0);
        expect_value("256x48 word after an unknown write enable", 64'(s_dout), {16'h0000, 48'hxxxx_xxxx_xxxx});

        // SINGLE PORT, 64X64
        state(1, 1, 0, 6'd63, 64'hFEDC_BA98_7654_3210);
        expect_value("64x64 DOUT after a plain write", l_dout, 64'hxxxx_xxxx_xxxx_xxxx);
        state(1, 0, 1, 6'd63, 64'h0);
        expect_value("64x64 DOUT after a read", l_dout, 64'hFEDC_BA98_7654_3210);
        state(0, 0, 0, 6'd0, 64'h0);
        expect_value("64x64 DOUT after a no-operation", l_dout, 64'hFEDC_BA98_7654_3210);
        state(1, 1, 0, 6'd1, 64'h1);
        expect_value("64x64 DOUT after a write to another word", l_dout, 64'hxxxx_xxxx_xxxx_xxxx);

        // TWO PORTS, 256X32
        dual(1, 8'd1, 32'h0001_1111, 0, 8'd0);
        dual(1, 8'd2, 32'h0002_2222, 1, 8'd1);
        expect_value("256x32 port B read", 64'(b_dout), 64'h0001_1111);
        dual(1, 8'd3, 32'h0003_3333, 0, 8'd0);
        expect_value("256x32 port B holds across a write to another word", 64'(b_dout), 64'h0001_1111);
        dual(1, 8'd1, 32'h0004_4444, 0, 8'd0);
        expect_value("256x32 port B after port A wrote its word", 64'(b_dout), {32'h0, 32'hxxxx_xxxx});
        dual(0, 8'd0, 32'h0, 1, 8'd1);
        expect_value("256x32 port B read of the new word", 64'(b_dout), 64'h0004_4444);
        dual(1, 8'd7, 32'h0007_7777, 1, 8'd7);
        expect_value("256x32 port B read of the word port A writes on the same edge", 64'(b_dout), {32'h0, 32'hxxxx_xxxx});
        dual(0, 8'd0, 32'h0, 1, 8'd7);
        expect_value("256x32 port B read one edge after the write", 64'(b_dout), 64'h0007_7777);
        a_bm = 32'h000F_FFFF;
        dual(1, 8'd9, 32'hFFF9_9999, 0, 8'd0);
        a_bm = '1;
        dual(0, 8'd0, 32'h0, 1, 8'd9);
        expect_value("256x32 masked write, bits 31:20 never written", 64'(b_dout), {32'h0, 12'hxxx, 20'h9_9999});
        dual(1, 8'd2, 32'h0, 1, 8'd3);
        expect_value("256x32 port B read beside a write", 64'(b_dout), 64'h0003_3333);

        $display("tcr_sram_model_tb: %0d checks, %0d failed", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
