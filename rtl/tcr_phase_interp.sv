// Reference-phase interpolation across each period and output derotation of the ring's symbols.
module tcr_phase_interp (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic        cfg_phase_en,
    input  logic        cmd_valid,
    input  logic [1:0]  cmd_mode,
    input  logic [15:0] cmd_left,
    input  logic [15:0] cmd_right,
    input  logic [12:0] cmd_distance,
    input  logic        cmd_left_header,
    output logic        cmd_ready,          // the period's phase parameters are computed
    input  logic        in_valid,
    input  logic        in_first,           // first symbol of the period, takes the new parameters
    input  logic        in_ref,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    output logic        out_valid,
    output logic [11:0] out_i,
    output logic [11:0] out_q,
    output logic        out_pilot
);

    `include "tcr_sine_rom.svh"

    // PERIOD PARAMETERS
    logic        next_bypass;
    logic [31:0] next_start;
    logic [31:0] next_step;

    tcr_phase_step u_phase_step (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .cfg_run         (cfg_run),
        .cmd_valid       (cmd_valid),
        .cmd_mode        (cmd_mode),
        .cmd_left        (cmd_left),
        .cmd_right       (cmd_right),
        .cmd_distance    (cmd_distance),
        .cmd_left_header (cmd_left_header),
        .ready           (cmd_ready),
        .bypass          (next_bypass),
        .start_phase     (next_start),
        .step            (next_step)
    );

    // STAGE 1: PHASE ACCUMULATOR
    logic        active_bypass;
    logic [31:0] active_step;
    logic [31:0] accumulator;
    logic [8:0]  phase_index;
    logic        stage1_valid;
    logic        stage1_bypass;
    logic        stage1_ref;
    logic [8:0]  stage1_index;
    logic [11:0] stage1_i;
    logic [11:0] stage1_q;
    logic        slope_load;
    logic        slope_clk;
    logic        stage1_clk;

    assign phase_index = in_first ? next_start[31:23] : accumulator[31:23];
    assign slope_load = in_valid & in_first;

    tcr_clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (slope_load),
        .test_enable (scan_en),
        .gated_clk   (slope_clk)
    );

    tcr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge slope_clk) begin
        active_bypass <= next_bypass;
        active_step <= next_step;
    end

    always_ff @(posedge stage1_clk) begin
        if (in_first)
            accumulator <= next_start + next_step;
        else
            accumulator <= accumulator + active_step;
        stage1_bypass <= (in_first ? next_bypass : active_bypass) | !cfg_phase_en;
        stage1_index <= phase_index;
        stage1_ref <= in_ref;
        stage1_i <= in_i;
        stage1_q <= in_q;
    end

    // STAGE 2: SINE AND COSINE
    // The quarter table holds sin at odd multiples of half an index step, so the
    // mirrored quadrants read it at the bitwise inverted index.
    logic [6:0]         sin_index;
    logic [6:0]         cos_index;
    logic [11:0]        sin_magnitude;
    logic [11:0]        cos_magnitude;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;
    logic               stage2_valid;
    logic               stage2_bypass;
    logic               stage2_ref;
    logic signed [11:0] stage2_cos;
    logic signed [12:0] stage2_cos_minus_sin;
    logic signed [12:0] stage2_cos_plus_sin;
    logic signed [12:0] stage2_sum;
    logic signed [11:0] stage2_i;
    logic signed [11:0] stage2_q;

    assign sin_index = stage1_index[6:0] ^ {7{stage1_index[7]}};
    assign cos_index = stage1_index[6:0] ^ {7{!stage1_index[7]}};
    assign sin_magnitude = sine_quarter(sin_index);
    assign cos_magnitude = sine_quarter(cos_index);
    assign sine = stage1_index[8] ? -sin_magnitude : sin_magnitude;
    assign cosine = (stage1_index[8] ^ stage1_index[7]) ? -cos_magnitude : cos_magnitude;

    // The complex product takes three multipliers: c (i + q), q (c - s) and i (c + s).
    always_ff @(posedge clk) begin
        stage2_cos <= cosine;
        stage2_cos_minus_sin <= 13'(cosine) - 13'(sine);
        stage2_cos_plus_sin <= 13'(cosine) + 13'(sine);
        stage2_sum <= 13'($signed(stage1_i)) + 13'($signed(stage1_q));
        stage2_bypass <= stage1_bypass;
        stage2_ref <= stage1_ref;
        stage2_i <= stage1_i;
        stage2_q <= stage1_q;
    end

    // STAGE 3: PRODUCTS
    logic signed [24:0] common;
    logic signed [24:0] q_product;
    logic signed [24:0] i_product;
    logic               stage3_valid;
    logic               stage3_bypass;
    logic               stage3_ref;
    logic [11:0]        stage3_i;
    logic [11:0]        stage3_q;

    always_ff @(posedge clk) begin
        common <= stage2_cos * stage2_sum;
        q_product <= stage2_q * stage2_cos_minus_sin;
        i_product <= stage2_i * stage2_cos_plus_sin;
        stage3_bypass <= stage2_bypass;
        stage3_ref <= stage2_ref;
        stage3_i <= stage2_i;
        stage3_q <= stage2_q;
    end

    // STAGE 4: SUMS, ROUNDING AND SATURATION
    // yi = i cos + q sin and yq = q cos - i sin, rounded by 2^11.
    logic signed [13:0] wide_i;
    logic signed [13:0] wide_q;
    logic [11:0]        rotated_i;
    logic [11:0]        rotated_q;

    assign wide_i = 14'((26'(common) - 26'(q_product) + 26'sd1024) >>> 11);
    assign wide_q = 14'((26'(common) - 26'(i_product) + 26'sd1024) >>> 11);

    always_comb begin
        if (wide_i > 14'sd2047)
            rotated_i = 12'h7FF;
        else if (wide_i < -14'sd2048)
            rotated_i = 12'h800;
        else
            rotated_i = wide_i[11:0];
        if (wide_q > 14'sd2047)
            rotated_q = 12'h7FF;
        else if (wide_q < -14'sd2048)
            rotated_q = 12'h800;
        else
            rotated_q = wide_q[11:0];
    end

    always_ff @(posedge clk) begin
        out_i <= stage3_bypass ? stage3_i : rotated_i;
        out_q <= stage3_bypass ? stage3_q : rotated_q;
        out_pilot <= stage3_ref;
    end

    // VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            out_valid <= 1'b0;
        end else if (!cfg_run) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            out_valid <= stage3_valid;
        end
    end

endmodule
