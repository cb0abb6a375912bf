// Pilot-ring arbiter against the model's rule, cycle by cycle, on the ring's request streams.
module tcr_pilot_arbiter_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES = 40000;

    logic       clk;
    logic       rst_n;
    logic       wr_req;
    logic [1:0] wr_bank;
    logic       rd_req;
    logic [1:0] rd_bank;
    logic [3:0] bank_en;
    logic [3:0] bank_we;
    logic       wr_grant;
    logic       rd_grant;
    logic       inc_ring_stall;

    tcr_pilot_arbiter dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_req         (wr_req),
        .wr_bank        (wr_bank),
        .rd_req         (rd_req),
        .rd_bank        (rd_bank),
        .bank_en        (bank_en),
        .bank_we        (bank_we),
        .wr_grant       (wr_grant),
        .rd_grant       (rd_grant),
        .inc_ring_stall (inc_ring_stall)
    );

    initial clk = 1'b0;
    always #3.705 clk = ~clk;

    // Each line: wr_req, wr_bank, rd_req, rd_bank, then the model's bank_en, bank_we, wr_grant,
    // rd_grant and stall pulse.
    logic [16:0] vectors [CYCLES];
    string       folder;
    string       arbitration;
    int          errors;
    int          meetings [4];
    int          held_landed [4];
    int          waits;
    int          stalls;

    task automatic check(input int cycle);
        logic [10:0] expected;
        expected = vectors[cycle][10:0];
        if ({bank_en, bank_we, wr_grant, rd_grant, inc_ring_stall} !== expected) begin
            errors++;
            if (errors < 10)
                $display("cycle %0d: wr %b bank %0d rd %b bank %0d gives en %b we %b grants %b%b stall %b, model %b %b %b%b %b",
                         cycle, wr_req, wr_bank, rd_req, rd_bank, bank_en, bank_we, wr_grant, rd_grant, inc_ring_stall,
                         expected[10:7], expected[6:3], expected[2], expected[1], expected[0]);
        end
    endtask

    // A write not granted in its cycle is held. In the next cycle it must land on its bank, and
    // neither a read nor the next write may be there.
    logic       held;
    logic [1:0] held_bank;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held) begin
                assert (wr_grant && bank_we[held_bank] && !rd_req && !wr_req)
                else begin
                    errors++;
                    $error("a held write met a request or did not land (wr %b rd %b grant %b we %b)",
                           wr_req, rd_req, wr_grant, bank_we);
                end
                held_landed[held_bank]++;
            end
            held <= wr_req && !wr_grant;
            held_bank <= wr_bank;
            if (wr_req && rd_req && wr_bank == rd_bank)
                meetings[wr_bank]++;
            if (rd_req && !rd_grant)
                waits++;
            if (inc_ring_stall)
                stalls++;
        end else begin
            held <= 1'b0;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors folder");
        if (!$value$plusargs("arbitration=%s", arbitration))
            arbitration = "write_first";
        $readmemh({folder, "/arb_", arbitration, ".hex"}, vectors);
        errors = 0;
        waits = 0;
        stalls = 0;
        held = 1'b0;
        foreach (meetings[bank]) begin
            meetings[bank] = 0;
            held_landed[bank] = 0;
        end
        rst_n = 1'b0;
        {wr_req, wr_bank, rd_req, rd_bank} = '0;
        repeat (3) @(posedge clk);
        #0.1;
        rst_n = 1'b1;

        // Inputs change just after an edge and outputs are compared just before the next one.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            {wr_req, wr_bank, rd_req, rd_bank} = vectors[cycle][16:11];
            #7.0;
            check(cycle);
            @(posedge clk);
            #0.1;
        end

        $display("tcr_pilot_arbiter_tb %s: %0d cycles, meetings by bank %0d %0d %0d %0d, held writes landed %0d %0d %0d %0d",
                 arbitration, CYCLES, meetings[0], meetings[1], meetings[2], meetings[3],
                 held_landed[0], held_landed[1], held_landed[2], held_landed[3]);
        $display("tcr_pilot_arbiter_tb %s: reads that waited %0d, ring read stalls %0d", arbitration, waits, stalls);
        foreach (meetings[bank])
            if (meetings[bank] < 20) begin
                errors++;
                $display("bank %0d: fewer than 20 meetings", bank);
            end
        if (arbitration == "read_first" && (waits != 0 || stalls != 0)) begin
            errors++;
            $display("a read waited under the read-first rule");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $error("arbiter mismatch");
        end
        $finish;
    end

endmodule
