// Complex derotation of both interpolator lanes by the carrier NCO phase.
module tcr_derotator (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic [1:0]  far_valid,
    input  logic [1:0]  far_ontime,
    input  logic [11:0] far_i0,
    input  logic [11:0] far_q0,
    input  logic [11:0] far_i1,
    input  logic [11:0] far_q1,
    input  logic [11:0] sin0,
    input  logic [11:0] cos0,
    input  logic [11:0] sin1,
    input  logic [11:0] cos1,
    output logic [1:0]  rot_valid,
    output logic [1:0]  rot_ontime,
    output logic [11:0] rot_i0,
    output logic [11:0] rot_q0,
    output logic [11:0] rot_i1,
    output logic [11:0] rot_q1
);

    // STAGE 1: PRE-ADDS AND PRODUCTS
    // Three products serve each lane: yi = cos (xi + xq) - xq (cos - sin) and
    // yq = cos (xi + xq) - xi (cos + sin). Both are exact, so the sums equal the four-product form.
    logic signed [11:0] in_i [2];
    logic signed [11:0] in_q [2];
    logic signed [11:0] sine [2];
    logic signed [11:0] cosine [2];

    assign in_i[0] = far_i0;
    assign in_q[0] = far_q0;
    assign in_i[1] = far_i1;
    assign in_q[1] = far_q1;
    assign sine[0] = sin0;
    assign cosine[0] = cos0;
    assign sine[1] = sin1;
    assign cosine[1] = cos1;

    logic signed [12:0] in_sum [2];                    // xi + xq
    logic signed [12:0] cos_minus_sin [2];
    logic signed [12:0] cos_plus_sin [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            in_sum[lane]        = 13'(in_i[lane]) + 13'(in_q[lane]);
            cos_minus_sin[lane] = 13'(cosine[lane]) - 13'(sine[lane]);
            cos_plus_sin[lane]  = 13'(cosine[lane]) + 13'(sine[lane]);
        end
    end

    logic signed [24:0] common0;                       // cos (xi + xq)
    logic signed [24:0] q_term0;                       // xq (cos - sin)
    logic signed [24:0] i_term0;                       // xi (cos + sin)
    logic signed [24:0] common1;
    logic signed [24:0] q_term1;
    logic signed [24:0] i_term1;
    logic [1:0]         stage1_valid;
    logic [1:0]         stage1_ontime;
    logic               lane1_product_clk;

    always_ff @(posedge clk) begin
        common0 <= cosine[0] * in_sum[0];
        q_term0 <= in_q[0] * cos_minus_sin[0];
        i_term0 <= in_i[0] * cos_plus_sin[0];
        stage1_ontime <= far_ontime;
    end

    // LANE 1 PRODUCTS
    // The Farrow output and the sine table hold their lane 1 values while the lane is idle,
    // which keeps these multipliers still.
    tcr_clock_gate u_lane1_product_gate (
        .clk         (clk),
        .enable      (far_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (lane1_product_clk)
    );

    always_ff @(posedge lane1_product_clk) begin
        common1 <= cosine[1] * in_sum[1];
        q_term1 <= in_q[1] * cos_minus_sin[1];
        i_term1 <= in_i[1] * cos_plus_sin[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 2'b00;
        else if (!cfg_run)
            stage1_valid <= 2'b00;
        else
            stage1_valid <= far_valid;
    end

    // STAGE 2: SUMS, ROUNDING AND SATURATION
    logic signed [24:0] sum_i [2];
    logic signed [24:0] sum_q [2];
    logic signed [13:0] wide_i [2];
    logic signed [13:0] wide_q [2];
    logic signed [11:0] out_i [2];
    logic signed [11:0] out_q [2];

    always_comb begin
        sum_i[0] = common0 - q_term0 + 25'sd1024;
        sum_q[0] = common0 - i_term0 + 25'sd1024;
        sum_i[1] = common1 - q_term1 + 25'sd1024;
        sum_q[1] = common1 - i_term1 + 25'sd1024;
        for (int lane = 0; lane < 2; lane++) begin
            wide_i[lane] = sum_i[lane][24:11];
            wide_q[lane] = sum_q[lane][24:11];
            if (wide_i[lane] > 14'sd2047)
                out_i[lane] = 12'sd2047;
            else if (wide_i[lane] < -14'sd2048)
                out_i[lane] = -12'sd2048;
            else
                out_i[lane] = wide_i[lane][11:0];
            if (wide_q[lane] > 14'sd2047)
                out_q[lane] = 12'sd2047;
            else if (wide_q[lane] < -14'sd2048)
                out_q[lane] = -12'sd2048;
            else
                out_q[lane] = wide_q[lane][11:0];
        end
    end

    always_ff @(posedge clk) begin
        rot_i0 <= out_i[0];
        rot_q0 <= out_q[0];
        rot_ontime <= stage1_ontime;
    end

    // LANE 1 OUTPUT REGISTERS
    logic lane1_output_clk;

    tcr_clock_gate u_lane1_output_gate (
        .clk         (clk),
        .enable      (stage1_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (lane1_output_clk)
    );

    always_ff @(posedge lane1_output_clk) begin
        rot_i1 <= out_i[1];
        rot_q1 <= out_q[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rot_valid <= 2'b00;
        else if (!cfg_run)
            rot_valid <= 2'b00;
        else
            rot_valid <= stage1_valid;
    end

endmodule
