// Two-lane quadratic Farrow interpolator for I and Q in Horner form.
module tcr_farrow (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             rst_n,
    input  logic             cfg_run,
    input  logic [5:0][9:0]  win_i,     // window, w[0] oldest
    input  logic [5:0][9:0]  win_q,
    input  logic [1:0]       nco_valid,
    input  logic [1:0]       nco_ontime,
    input  logic [1:0]       nco_base0,
    input  logic             nco_base1,
    input  logic [9:0]       mu_copy_i0,
    input  logic [9:0]       mu_copy_q0,
    input  logic [9:0]       mu_copy_i1,
    input  logic [9:0]       mu_copy_q1,
    output logic [1:0]       far_valid,
    output logic [1:0]       far_ontime,
    output logic [11:0]      far_i0,
    output logic [11:0]      far_q0,
    output logic [11:0]      far_i1,
    output logic [11:0]      far_q1
);

    // Paths are numbered 2*lane + component, component 0 for I and 1 for Q.

    // COEFFICIENT CANDIDATES
    // The window is known a cycle before the lanes' bases, so a, b and x(0)
    // are formed for all three bases while the NCO decides. With the pair
    // sums p[k] = w[k] + w[k+1] and the four-point sum S = p[j] + p[j+2],
    // a = S - 2 p[j+1] and b = 4 w[j+2] - S for base index j.
    logic signed [9:0]  sample [2][6];
    logic signed [10:0] pair_sum [2][5];
    logic signed [11:0] quad_sum [2][3];
    logic signed [12:0] a_wide [2][3];
    logic signed [11:0] a_next [2][3];
    logic signed [12:0] b_next [2][3];

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            sample[0][k] = win_i[k];
            sample[1][k] = win_q[k];
        end
    end

    always_comb begin
        for (int component = 0; component < 2; component++) begin
            for (int k = 0; k < 5; k++)
                pair_sum[component][k] = {sample[component][k][9], sample[component][k]}
                                       + {sample[component][k + 1][9], sample[component][k + 1]};
            for (int base = 0; base < 3; base++) begin
                quad_sum[component][base] = {pair_sum[component][base][10], pair_sum[component][base]}
                                          + {pair_sum[component][base + 2][10], pair_sum[component][base + 2]};
                a_wide[component][base] = {quad_sum[component][base][11], quad_sum[component][base]}
                                        - {pair_sum[component][base + 1][10], pair_sum[component][base + 1], 1'b0};
                a_next[component][base] = a_wide[component][base][11:0];
                b_next[component][base] = {sample[component][base + 2][9], sample[component][base + 2], 2'b00}
                                        - {quad_sum[component][base][11], quad_sum[component][base]};
            end
        end
    end

    logic signed [11:0] cand_a [2][3];
    logic signed [12:0] cand_b [2][3];
    logic signed [9:0]  cand_x0 [2][3];

    always_ff @(posedge clk) begin
        for (int component = 0; component < 2; component++) begin
            for (int base = 0; base < 3; base++) begin
                cand_a[component][base] <= a_next[component][base];
                cand_b[component][base] <= b_next[component][base];
                cand_x0[component][base] <= sample[component][base + 1];
            end
        end
    end

    // STAGE 1: s = round(a mu / 2^8) + 4 b
    // Lane 1 is idle in most cycles. Its a, b, x(0) and mu are then held at zero so that its
    // multipliers stay still.
    logic               lane1_base1;
    logic               lane1_base2;
    logic [9:0]         lane1_mu_i;
    logic [9:0]         lane1_mu_q;
    logic signed [10:0] mu_signed [4];
    logic signed [11:0] a_path [4];
    logic signed [12:0] b_path [4];
    logic signed [9:0]  x0_path [4];
    logic signed [23:0] product1 [4];
    logic signed [23:0] sum1 [4];

    assign lane1_base1 = nco_valid[1] & !nco_base1;
    assign lane1_base2 = nco_valid[1] & nco_base1;
    assign lane1_mu_i = mu_copy_i1 & {10{nco_valid[1]}};
    assign lane1_mu_q = mu_copy_q1 & {10{nco_valid[1]}};
    assign mu_signed[0] = {1'b0, mu_copy_i0};
    assign mu_signed[1] = {1'b0, mu_copy_q0};
    assign mu_signed[2] = {1'b0, lane1_mu_i};
    assign mu_signed[3] = {1'b0, lane1_mu_q};

    always_comb begin
        for (int path = 0; path < 2; path++) begin
            case (nco_base0)
                2'b11: begin
                    a_path[path] = cand_a[path][0];
                    b_path[path] = cand_b[path][0];
                    x0_path[path] = cand_x0[path][0];
                end
                2'b00: begin
                    a_path[path] = cand_a[path][1];
                    b_path[path] = cand_b[path][1];
                    x0_path[path] = cand_x0[path][1];
                end
                default: begin
                    a_path[path] = cand_a[path][2];
                    b_path[path] = cand_b[path][2];
                    x0_path[path] = cand_x0[path][2];
                end
            endcase
        end
        for (int path = 2; path < 4; path++) begin
            a_path[path] = ({12{lane1_base1}} & cand_a[path % 2][1]) | ({12{lane1_base2}} & cand_a[path % 2][2]);
            b_path[path] = ({13{lane1_base1}} & cand_b[path % 2][1]) | ({13{lane1_base2}} & cand_b[path % 2][2]);
            x0_path[path] = ({10{lane1_base1}} & cand_x0[path % 2][1]) | ({10{lane1_base2}} & cand_x0[path % 2][2]);
        end
        for (int path = 0; path < 4; path++) begin
            product1[path] = a_path[path] * mu_signed[path];
            sum1[path] = product1[path] + {b_path[path][12], b_path[path], 10'd0} + 24'sd128;
        end
    end

    logic signed [15:0] stage1_value [2];
    logic signed [9:0]  stage1_x0 [2];
    logic [9:0]         mu_stage2 [2];   // interval copy for the stage 2 multiplier
    logic signed [15:0] lane1_value [2];
    logic signed [9:0]  lane1_x0 [2];
    logic [9:0]         lane1_mu_stage2 [2];
    logic [1:0]         stage1_valid;
    logic [1:0]         stage1_ontime;
    logic               lane1_stage1_clk;

    always_ff @(posedge clk) begin
        for (int path = 0; path < 2; path++) begin
            stage1_value[path] <= sum1[path][23:8];
            stage1_x0[path] <= x0_path[path];
            mu_stage2[path] <= mu_signed[path][9:0];
        end
        stage1_ontime <= nco_ontime;
    end

    // LANE 1 STAGE 1 REGISTERS
    tcr_clock_gate u_lane1_stage1_gate (
        .clk         (clk),
        .enable      (nco_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (lane1_stage1_clk)
    );

    always_ff @(posedge lane1_stage1_clk) begin
        for (int component = 0; component < 2; component++) begin
            lane1_value[component] <= sum1[2 + component][23:8];
            lane1_x0[component] <= x0_path[2 + component];
            lane1_mu_stage2[component] <= mu_signed[2 + component][9:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 2'b00;
        else if (!cfg_run)
            stage1_valid <= 2'b00;
        else
            stage1_valid <= nco_valid;
    end

    // STAGE 2: y = saturate12(round(s mu / 2^12) + 2 x(0))
    logic signed [15:0] value_stage2 [4];
    logic signed [9:0]  x0_stage2 [4];
    logic signed [10:0] mu_stage2_signed [4];
    logic signed [26:0] product2 [4];
    logic signed [26:0] sum2 [4];
    logic signed [14:0] unsaturated [4];
    logic signed [11:0] saturated [4];

    always_comb begin
        for (int component = 0; component < 2; component++) begin
            value_stage2[component] = stage1_value[component];
            value_stage2[2 + component] = lane1_value[component];
            x0_stage2[component] = stage1_x0[component];
            x0_stage2[2 + component] = lane1_x0[component];
            mu_stage2_signed[component] = {1'b0, mu_stage2[component]};
            mu_stage2_signed[2 + component] = {1'b0, lane1_mu_stage2[component]};
        end
        for (int path = 0; path < 4; path++) begin
            product2[path] = value_stage2[path] * mu_stage2_signed[path];
            sum2[path] = product2[path] + {{4{x0_stage2[path][9]}}, x0_stage2[path], 13'd0} + 27'sd2048;
            unsaturated[path] = sum2[path][26:12];
            if (unsaturated[path] > 15'sd2047)
                saturated[path] = 12'sd2047;
            else if (unsaturated[path] < -15'sd2048)
                saturated[path] = -12'sd2048;
            else
                saturated[path] = unsaturated[path][11:0];
        end
    end

    always_ff @(posedge clk) begin
        far_i0 <= saturated[0];
        far_q0 <= saturated[1];
        far_ontime <= stage1_ontime;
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
        far_i1 <= saturated[2];
        far_q1 <= saturated[3];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            far_valid <= 2'b00;
        else if (!cfg_run)
            far_valid <= 2'b00;
        else
            far_valid <= stage1_valid;
    end

endmodule
