// Proportional and integral loop filter with shift gains, cleared while its loop is open.
module tcr_loop_filter #(
    parameter bit NEGATE_ERROR = 1'b0                  // sense of the loop
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        enable,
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

    // LOOP SIGN
    // A negated error saturates at 32767, because -32768 has no positive 16-bit value.
    logic signed [15:0] loop_error;

    if (NEGATE_ERROR) begin : g_negate
        assign loop_error = (err == 16'h8000) ? 16'sh7fff : -$signed(err);
    end else begin : g_direct
        assign loop_error = err;
    end

    // SHIFT GAINS
    // The terms load in every cycle; the error register holds between symbols, so they only
    // change when a new error or gain arrives.
    logic signed [31:0] gained;
    logic signed [31:0] prop_term;
    logic signed [31:0] integ_term;
    logic               term_valid;

    assign gained = {loop_error, 16'h0000};

    always_ff @(posedge clk) begin
        prop_term  <= gained >>> kp_shift;
        integ_term <= gained >>> ki_shift;
    end

    // INTEGRATOR AND OUTPUTS
    logic signed [32:0] integ_sum;

    assign integ_sum = 33'($signed(integ)) + 33'(integ_term);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            prop       <= '0;
            integ      <= '0;
            upd        <= 1'b0;
        end else if (!closed) begin
            term_valid <= 1'b0;
            prop       <= '0;
            integ      <= '0;
            upd        <= 1'b0;
        end else begin
            term_valid <= err_valid;
            upd        <= term_valid;
            if (term_valid) begin
                prop <= prop_term;
                if (integ_sum[32] != integ_sum[31])
                    integ <= {integ_sum[32], {31{~integ_sum[32]}}};
                else
                    integ <= integ_sum[31:0];
            end
        end
    end

endmodule
