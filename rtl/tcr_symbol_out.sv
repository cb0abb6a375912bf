// Output queue and skid buffer in front of the symbol port registers.
module tcr_symbol_out #(
    parameter int DEPTH = 8                 // entries, equal to the reader's credits
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic        in_pilot,
    output logic        credit_return,      // one entry left the queue
    output logic        sym_valid,
    output logic [11:0] sym_i,
    output logic [11:0] sym_q,
    output logic        sym_pilot,
    input  logic        sym_ready,
    output logic        inc_symbol_out,
    output logic        inc_output_stall
);

    localparam int PTR_BITS = $clog2(DEPTH);

    // QUEUE
    // The reader sends a symbol only against a free entry, so a write never finds the queue full.
    // Each entry is written behind its own clock gate. The entries form a packed array, because
    // an unpacked one written from several clocks is read as a memory.
    // verilator lint_off MULTIDRIVEN
    logic [DEPTH-1:0][24:0] entry;
    // verilator lint_on MULTIDRIVEN
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr;
    logic [PTR_BITS:0]   count;
    logic                take;
    logic                skid_valid;

    assign take = (count != '0) & !skid_valid;
    assign credit_return = take;

    // ENTRY GATES
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic entry_load;
        logic entry_clk;

        assign entry_load = in_valid & (write_ptr == PTR_BITS'(k));

        tcr_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[k] <= {in_pilot, in_i, in_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else if (!cfg_run) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (in_valid)
                write_ptr <= write_ptr + 1'b1;
            if (take)
                read_ptr <= read_ptr + 1'b1;
            count <= count + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(take);
        end
    end

    // SKID AND PORT REGISTERS
    // sym_ready at the pin decides only whether the port registers load; everything
    // before them sees the skid state, which is a flop.
    logic [24:0] head;
    logic [24:0] skid;
    logic        port_free;

    assign head = entry[read_ptr];
    assign port_free = !sym_valid | sym_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else if (port_free | !cfg_run)
            skid_valid <= 1'b0;
        else if (take)
            skid_valid <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (take & !port_free)
            skid <= head;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sym_valid <= 1'b0;
        else if (port_free)
            sym_valid <= skid_valid | take;
    end

    always_ff @(posedge clk) begin
        if (port_free & skid_valid)
            {sym_i, sym_q} <= skid[23:0];
        else if (port_free & take)
            {sym_i, sym_q} <= head[23:0];
    end

    // The pilot flag is a one-bit output, so it leaves reset known.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sym_pilot <= 1'b0;
        else if (port_free & skid_valid)
            sym_pilot <= skid[24];
        else if (port_free & take)
            sym_pilot <= head[24];
    end

    // COUNTER PULSES
    logic ready_seen;
    logic valid_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            valid_seen <= 1'b0;
        end else begin
            ready_seen <= sym_ready;
            valid_seen <= sym_valid;
        end
    end

    assign inc_symbol_out = valid_seen & ready_seen;
    assign inc_output_stall = valid_seen & !ready_seen;

endmodule
