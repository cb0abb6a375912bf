// Timing error from the band-edge cross product and frequency error from their power difference.
module tcr_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic [15:0] cfg_freq_trim,
    input  logic        be_valid,
    input  logic [15:0] be_upper_i,
    input  logic [15:0] be_upper_q,
    input  logic [15:0] be_lower_i,
    input  logic [15:0] be_lower_q,
    output logic        det_valid,
    output logic [15:0] det_et,
    output logic [15:0] det_ef
);

    function automatic logic [15:0] saturate16(input logic signed [22:0] value);
        if (value > 23'sd32767)
            return 16'h7fff;
        else if (value < -23'sd32768)
            return 16'h8000;
        else
            return value[15:0];
    endfunction

    // PRODUCTS
    logic signed [15:0] upper_i;
    logic signed [15:0] upper_q;
    logic signed [15:0] lower_i;
    logic signed [15:0] lower_q;

    assign upper_i = be_upper_i;
    assign upper_q = be_upper_q;
    assign lower_i = be_lower_i;
    assign lower_q = be_lower_q;

    logic signed [31:0] square_upper_i;
    logic signed [31:0] square_upper_q;
    logic signed [31:0] square_lower_i;
    logic signed [31:0] square_lower_q;

    assign square_upper_i = upper_i * upper_i;
    assign square_upper_q = upper_q * upper_q;
    assign square_lower_i = lower_i * lower_i;
    assign square_lower_q = lower_q * lower_q;

    logic signed [31:0] cross_iq;                      // ui lq
    logic signed [31:0] cross_qi;                      // uq li
    logic        [31:0] power_upper;                   // up to 2^31, unsigned
    logic        [31:0] power_lower;
    logic               product_valid;
    logic               product_clk;

    tcr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (be_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        cross_iq    <= upper_i * lower_q;
        cross_qi    <= upper_q * lower_i;
        power_upper <= square_upper_i + square_upper_q;
        power_lower <= square_lower_i + square_lower_q;
    end

    // ROUNDED ERRORS
    // LOOP SIGN: the timing error is Im(conj(u) l), positive for early interpolants, and the
    // frequency error |u|^2 - |l|^2 is positive above zero frequency, so both loops add.
    logic signed [32:0] timing_sum;
    logic signed [32:0] power_sum;
    logic        [15:0] freq_error;
    logic signed [22:0] freq_trimmed;
    logic               error_clk;

    assign timing_sum   = 33'(cross_iq) - 33'(cross_qi) + 33'sd512;
    assign power_sum    = $signed({1'b0, power_upper}) - $signed({1'b0, power_lower}) + 33'sd512;
    assign freq_error   = saturate16(23'(power_sum >>> 10));
    assign freq_trimmed = 23'($signed(freq_error)) - 23'($signed(cfg_freq_trim));

    tcr_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        det_et <= saturate16(23'(timing_sum >>> 10));
        det_ef <= saturate16(freq_trimmed);
    end

    // STAGE VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            det_valid     <= 1'b0;
        end else if (!cfg_run) begin
            product_valid <= 1'b0;
            det_valid     <= 1'b0;
        end else begin
            product_valid <= be_valid;
            det_valid     <= product_valid;
        end
    end

endmodule
