// Proportional and integral loop filter with shift gains, cleared while its loop is open.
module tcr_loop_filter (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        run,
    input  logic        enable,
    input  logic        prop_clear,
    input  logic [4:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    input  logic        err_valid,
    input  logic [15:0] err,
    output logic [31:0] prop,
    output logic [31:0] integ,
    output logic        upd
);

    logic closed;

    assign closed = run & enable;

    // SHIFT GAINS
    // The terms load in every cycle; the error register holds between symbols, so they only
    // change when a new error or gain arrives.
    logic signed [31:0] prop_gained;
    logic signed [47:0] integ_gained;
    logic signed [31:0] prop_term;
    logic signed [47:0] integ_term;
    logic               term_valid;

    assign prop_gained  = {err, 16'h0000};
    assign integ_gained = {err, 32'h0000_0000};

    always_ff @(posedge clk) begin
        prop_term  <= prop_gained >>> kp_shift;
        integ_term <= integ_gained >>> ki_shift;
    end

    // PROPORTIONAL OUTPUT
    // A change of error source drops the old source's proportional term and the term still in
    // flight, and keeps the integrator.
    logic prop_load;
    logic prop_clk;

    assign prop_load = !closed | prop_clear | term_valid;

    tcr_clock_gate u_prop_gate (
        .clk         (clk),
        .enable      (prop_load),
        .test_enable (scan_en),
        .gated_clk   (prop_clk)
    );

    always_ff @(posedge prop_clk or negedge rst_n) begin
        if (!rst_n)
            prop <= '0;
        else if (!closed)
            prop <= '0;
        else if (prop_clear)
            prop <= '0;
        else
            prop <= prop_term;
    end

    // INTEGRATOR
    // The integrator keeps 16 bits below its output, so a gain shift above 16 still adds up.
    logic signed [47:0] integ_wide;
    logic signed [48:0] integ_sum;
    logic               integ_load;
    logic               integ_clk;

    assign integ_sum = 49'(integ_wide) + 49'(integ_term);
    assign integ     = integ_wide[47:16];
    assign integ_load = !closed | (!prop_clear & term_valid);

    tcr_clock_gate u_integ_gate (
        .clk         (clk),
        .enable      (integ_load),
        .test_enable (scan_en),
        .gated_clk   (integ_clk)
    );

    always_ff @(posedge integ_clk or negedge rst_n) begin
        if (!rst_n)
            integ_wide <= '0;
        else if (!closed)
            integ_wide <= '0;
        else if (integ_sum[48] != integ_sum[47])
            integ_wide <= {integ_sum[48], {47{~integ_sum[48]}}};
        else
            integ_wide <= integ_sum[47:0];
    end

    // VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            upd        <= 1'b0;
        end else if (!closed) begin
            term_valid <= 1'b0;
            upd        <= 1'b0;
        end else begin
            term_valid <= err_valid;
            upd        <= term_valid;
        end
    end

endmodule
