// Complex derotation of both interpolator lanes by the carrier NCO phase.
module tcr_derotator (
    input  logic        clk,
    // Every register here loads in each cycle, so no clock gate takes the scan enable.
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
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

    logic signed [24:0] common [2];                    // cos (xi + xq)
    logic signed [24:0] q_term [2];                    // xq (cos - sin)
    logic signed [24:0] i_term [2];                    // xi (cos + sin)
    logic [1:0]         stage1_valid;
    logic [1:0]         stage1_ontime;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            common[lane] <= cosine[lane] * in_sum[lane];
            q_term[lane] <= in_q[lane] * cos_minus_sin[lane];
            i_term[lane] <= in_i[lane] * cos_plus_sin[lane];
        end
        stage1_ontime <= far_ontime;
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
        for (int lane = 0; lane < 2; lane++) begin
            sum_i[lane] = common[lane] - q_term[lane] + 25'sd1024;
            sum_q[lane] = common[lane] - i_term[lane] + 25'sd1024;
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
        rot_i1 <= out_i[1];
        rot_q1 <= out_q[1];
        rot_ontime <= stage1_ontime;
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
