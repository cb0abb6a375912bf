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

    // WINDOW SELECT
    // Two arrivals can carry the on-time interpolant to the centre of either candidate, so the
    // centre flag of each is tested before the line moves.
    logic fire_shift1;
    logic fire_shift2;
    logic fire;
    logic window_clk;

    assign fire_shift1 = arrive_one & line_ontime[CENTRE-1] & line_valid[BE_TAPS-2];
    assign fire_shift2 = arrive_two & line_ontime[CENTRE-2] & line_valid[BE_TAPS-3];
    assign fire        = cfg_run & (fire_shift1 | fire_shift2);

    logic signed [11:0] window_i [BE_TAPS];
    logic signed [11:0] window_q [BE_TAPS];
    logic               window_valid;

    tcr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int k = 0; k < BE_TAPS; k++) begin
            if (fire_shift2) begin
                window_i[k] <= shift2_i[k];
                window_q[k] <= shift2_q[k];
            end else begin
                window_i[k] <= shift1_i[k];
                window_q[k] <= shift1_q[k];
            end
        end
    end

    // SHARED PRODUCTS
    logic signed [11:0] coef [BE_TAPS];
    logic signed [23:0] full_i [BE_TAPS];
    logic signed [23:0] full_q [BE_TAPS];
    logic signed [12:0] product_i [BE_TAPS];
    logic signed [12:0] product_q [BE_TAPS];
    logic               product_valid;
    logic               product_clk;

    always_comb begin
        for (int k = 0; k < BE_TAPS; k++) begin
            if (k <= CENTRE)
                coef[k] = cfg_be_coef[12*k +: 12];
            else
                coef[k] = cfg_be_coef[12*(BE_TAPS-1-k) +: 12];
            full_i[k] = coef[k] * window_i[k];
            full_q[k] = coef[k] * window_q[k];
        end
    end

    tcr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // The rounded product of two 12-bit values with 11 fraction bits lies in -2047 to 2048.
    always_ff @(posedge product_clk) begin
        for (int k = 0; k < BE_TAPS; k++) begin
            product_i[k] <= 13'((full_i[k] + 24'sd1024) >>> 11);
            product_q[k] <= 13'((full_q[k] + 24'sd1024) >>> 11);
        end
    end

    // ROTATION AND FIRST ADDER LEVEL
    // The rotation of tap k is j^(k-c) in the upper filter and (-j)^(k-c) in the lower one.
    // Taps at an even distance from the centre carry +1 or -1 in both filters, the others +j
    // or -j with opposite signs in the two, so four partial sums serve both.
    function automatic int quarter_turns(input int k);
        return (k + 4 - CENTRE % 4) % 4;
    endfunction

    logic signed [15:0] even_i_next;
    logic signed [15:0] even_q_next;
    logic signed [15:0] odd_i_next;
    logic signed [15:0] odd_q_next;
    logic signed [15:0] even_i;
    logic signed [15:0] even_q;
    logic signed [15:0] odd_i;
    logic signed [15:0] odd_q;
    logic               partial_valid;
    logic               partial_clk;

    always_comb begin
        even_i_next = '0;
        even_q_next = '0;
        odd_i_next  = '0;
        odd_q_next  = '0;
        for (int k = 0; k < BE_TAPS; k++) begin
            if (quarter_turns(k) == 0) begin
                even_i_next = even_i_next + 16'(product_i[k]);
                even_q_next = even_q_next + 16'(product_q[k]);
            end else if (quarter_turns(k) == 1) begin
                odd_i_next = odd_i_next + 16'(product_i[k]);
                odd_q_next = odd_q_next + 16'(product_q[k]);
            end else if (quarter_turns(k) == 2) begin
                even_i_next = even_i_next - 16'(product_i[k]);
                even_q_next = even_q_next - 16'(product_q[k]);
            end else begin
                odd_i_next = odd_i_next - 16'(product_i[k]);
                odd_q_next = odd_q_next - 16'(product_q[k]);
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
    // At most 11 taps of magnitude 2048 give 22,528, so the 17-bit sum never leaves the 16-bit
    // range and its saturation is left out.
    logic output_clk;

    tcr_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        be_upper_i <= even_i - odd_q;
        be_upper_q <= even_q + odd_i;
        be_lower_i <= even_i + odd_q;
        be_lower_q <= even_q - odd_i;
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
