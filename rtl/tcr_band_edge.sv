// Upper and lower band-edge filters on the T/2 interpolant stream, evaluated once per symbol.
module tcr_band_edge #(
    parameter int BE_TAPS = 7                          // odd, 5 to 11
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          cfg_run,
    input  logic [12*((BE_TAPS+1)/2)-1:0] cfg_be_coef,
    input  logic [1:0]                    rot_valid,
    input  logic [1:0]                    rot_ontime,
    input  logic [11:0]                   rot_i0,
    input  logic [11:0]                   rot_q0,
    input  logic [11:0]                   rot_i1,
    input  logic [11:0]                   rot_q1,
    output logic                          be_valid,
    output logic [15:0]                   be_upper_i,
    output logic [15:0]                   be_upper_q,
    output logic [15:0]                   be_lower_i,
    output logic [15:0]                   be_lower_q
);

    localparam int CENTRE = (BE_TAPS - 1) / 2;
    localparam int LINE   = BE_TAPS - 1;

    // DELAY LINE
    // The line keeps the BE_TAPS-1 newest interpolants, entry 0 newest. The window is the line
    // shifted by one or by two arrivals, so the line itself never needs the oldest tap.
    logic signed [11:0] line_i [LINE];
    logic signed [11:0] line_q [LINE];
    logic [LINE-1:0]    line_valid;
    logic [LINE-1:0]    line_ontime;

    logic signed [11:0] shift1_i [BE_TAPS];
    logic signed [11:0] shift1_q [BE_TAPS];
    logic signed [11:0] shift2_i [BE_TAPS];
    logic signed [11:0] shift2_q [BE_TAPS];

    logic arrive_one;
    logic arrive_two;
    logic line_clk;

    assign arrive_one = rot_valid[0];
    assign arrive_two = rot_valid[1];

    always_comb begin
        shift1_i[0] = rot_i0;
        shift1_q[0] = rot_q0;
        shift2_i[0] = rot_i1;
        shift2_q[0] = rot_q1;
        shift2_i[1] = rot_i0;
        shift2_q[1] = rot_q0;
        for (int k = 1; k < BE_TAPS; k++) begin
            shift1_i[k] = line_i[k-1];
            shift1_q[k] = line_q[k-1];
        end
        for (int k = 2; k < BE_TAPS; k++) begin
            shift2_i[k] = line_i[k-2];
            shift2_q[k] = line_q[k-2];
        end
    end

    tcr_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (arrive_one),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        for (int k = 0; k < LINE; k++) begin
            if (arrive_two) begin
                line_i[k] <= shift2_i[k];
                line_q[k] <= shift2_q[k];
            end else begin
                line_i[k] <= shift1_i[k];
                line_q[k] <= shift1_q[k];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid  <= '0;
            line_ontime <= '0;
        end else if (!cfg_run) begin
            line_valid  <= '0;
            line_ontime <= '0;
        end else if (arrive_two) begin
            line_valid  <= {line_valid[LINE-3:0], 2'b11};
            line_ontime <= {line_ontime[LINE-3:0], rot_ontime[0], rot_ontime[1]};
        end else if (arrive_one) begin
            line_valid  <= {line_valid[LINE-2:0], 1'b1};
            line_ontime <= {line_ontime[LINE-2:0], rot_ontime[0]};
        end
    end

    // WINDOW SELECT AND PRE-ADD
    // Two arrivals can carry the on-time interpolant to the centre of either candidate, so the
    // centre flag of each is tested before the line moves.
    logic fire_shift1;
    logic fire_shift2;
    logic fire;
    logic window_clk;

    assign fire_shift1 = arrive_one & line_ontime[CENTRE-1] & line_valid[BE_TAPS-2];
    assign fire_shift2 = arrive_two & line_ontime[CENTRE-2] & line_valid[BE_TAPS-3];
    assign fire        = cfg_run & (fire_shift1 | fire_shift2);

    // Taps d places either side of the centre share one product in both filters, because
    // j^-d equals j^d for even d and -j^d for odd d. The newer tap is therefore added to the
    // older one for even d and subtracted for odd d, exactly, before the multiply.
    logic signed [11:0] tap_i [BE_TAPS];
    logic signed [11:0] tap_q [BE_TAPS];
    logic signed [12:0] pair_i_next [1:CENTRE];
    logic signed [12:0] pair_q_next [1:CENTRE];

    always_comb begin
        for (int k = 0; k < BE_TAPS; k++) begin
            if (fire_shift2) begin
                tap_i[k] = shift2_i[k];
                tap_q[k] = shift2_q[k];
            end else begin
                tap_i[k] = shift1_i[k];
                tap_q[k] = shift1_q[k];
            end
        end
        for (int d = 1; d <= CENTRE; d++) begin
            if (d % 2 == 0) begin
                pair_i_next[d] = 13'(tap_i[CENTRE+d]) + 13'(tap_i[CENTRE-d]);
                pair_q_next[d] = 13'(tap_q[CENTRE+d]) + 13'(tap_q[CENTRE-d]);
            end else begin
                pair_i_next[d] = 13'(tap_i[CENTRE+d]) - 13'(tap_i[CENTRE-d]);
                pair_q_next[d] = 13'(tap_q[CENTRE+d]) - 13'(tap_q[CENTRE-d]);
            end
        end
    end

    logic signed [11:0] centre_i;
    logic signed [11:0] centre_q;
    logic signed [12:0] pair_i [1:CENTRE];
    logic signed [12:0] pair_q [1:CENTRE];
    logic               window_valid;

    tcr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        centre_i <= tap_i[CENTRE];
        centre_q <= tap_q[CENTRE];
        for (int d = 1; d <= CENTRE; d++) begin
            pair_i[d] <= pair_i_next[d];
            pair_q[d] <= pair_q_next[d];
        end
    end

    // SHARED PRODUCTS
    // Coefficient p[c-d] serves the pair d places from the centre.
    logic signed [11:0] coef [CENTRE+1];
    logic signed [23:0] centre_full_i;
    logic signed [23:0] centre_full_q;
    logic signed [24:0] pair_full_i [1:CENTRE];
    logic signed [24:0] pair_full_q [1:CENTRE];

    always_comb begin
        for (int k = 0; k <= CENTRE; k++)
            coef[k] = cfg_be_coef[12*k +: 12];
        centre_full_i = coef[CENTRE] * centre_i;
        centre_full_q = coef[CENTRE] * centre_q;
        for (int d = 1; d <= CENTRE; d++) begin
            pair_full_i[d] = coef[CENTRE-d] * pair_i[d];
            pair_full_q[d] = coef[CENTRE-d] * pair_q[d];
        end
    end

    logic signed [12:0] centre_product_i;
    logic signed [12:0] centre_product_q;
    logic signed [13:0] pair_product_i [1:CENTRE];
    logic signed [13:0] pair_product_q [1:CENTRE];
    logic               product_valid;
    logic               product_clk;

    tcr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // Rounded, a 12-bit by 12-bit product with 11 fraction bits lies in -2047 to 2048 and a
    // 12-bit by 13-bit one in -4095 to 4096.
    always_ff @(posedge product_clk) begin
        centre_product_i <= 13'((centre_full_i + 24'sd1024) >>> 11);
        centre_product_q <= 13'((centre_full_q + 24'sd1024) >>> 11);
        for (int d = 1; d <= CENTRE; d++) begin
            pair_product_i[d] <= 14'((pair_full_i[d] + 25'sd1024) >>> 11);
            pair_product_q[d] <= 14'((pair_full_q[d] + 25'sd1024) >>> 11);
        end
    end

    // ROTATION AND FIRST ADDER LEVEL
    // The upper filter turns pair d by j^d and the lower one by (-j)^d. Even pairs carry +1 or
    // -1 in both, odd pairs +j or -j with opposite signs in the two, so two partial sums serve
    // both filters. At most 11 taps give 2048 + 2 x 4096 and 3 x 4096, inside 15 bits.
    logic signed [14:0] even_i_next;
    logic signed [14:0] even_q_next;
    logic signed [14:0] odd_i_next;
    logic signed [14:0] odd_q_next;
    logic signed [14:0] even_i;
    logic signed [14:0] even_q;
    logic signed [14:0] odd_i;
    logic signed [14:0] odd_q;
    logic               partial_valid;
    logic               partial_clk;

    always_comb begin
        even_i_next = 15'(centre_product_i);
        even_q_next = 15'(centre_product_q);
        odd_i_next  = '0;
        odd_q_next  = '0;
        for (int d = 1; d <= CENTRE; d++) begin
            if (d % 4 == 1) begin
                odd_i_next = odd_i_next + 15'(pair_product_i[d]);
                odd_q_next = odd_q_next + 15'(pair_product_q[d]);
            end else if (d % 4 == 2) begin
                even_i_next = even_i_next - 15'(pair_product_i[d]);
                even_q_next = even_q_next - 15'(pair_product_q[d]);
            end else if (d % 4 == 3) begin
                odd_i_next = odd_i_next - 15'(pair_product_i[d]);
                odd_q_next = odd_q_next - 15'(pair_product_q[d]);
            end else begin
                even_i_next = even_i_next + 15'(pair_product_i[d]);
                even_q_next = even_q_next + 15'(pair_product_q[d]);
            end
        end
    end

    tcr_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        even_i <= even_i_next;
        even_q <= even_q_next;
        odd_i  <= odd_i_next;
        odd_q  <= odd_q_next;
    end

    // FINAL SUMS
    // The partial sums add to at most 22,528, so the 17-bit sum never leaves the 16-bit range
    // and its saturation is left out.
    logic output_clk;

    tcr_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        be_upper_i <= 16'(even_i) - 16'(odd_q);
        be_upper_q <= 16'(even_q) + 16'(odd_i);
        be_lower_i <= 16'(even_i) + 16'(odd_q);
        be_lower_q <= 16'(even_q) - 16'(odd_i);
    end

    // STAGE VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid  <= 1'b0;
            product_valid <= 1'b0;
            partial_valid <= 1'b0;
            be_valid      <= 1'b0;
        end else if (!cfg_run) begin
            window_valid  <= 1'b0;
            product_valid <= 1'b0;
            partial_valid <= 1'b0;
            be_valid      <= 1'b0;
        end else begin
            window_valid  <= fire;
            product_valid <= window_valid;
            partial_valid <= product_valid;
            be_valid      <= partial_valid;
        end
    end

endmodule
