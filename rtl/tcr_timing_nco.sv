// Timing NCO that turns the loop step into interpolant strobes, base indices and fractional intervals.
module tcr_timing_nco (
    input  logic        clk,
    // The position keeps its multiplexer for the one-cycle update and nothing else of 8 bits holds, so no clock gate takes the scan enable.
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic [31:0] cfg_step,
    input  logic [31:0] tim_prop,
    input  logic [31:0] tim_integ,
    input  logic        tim_upd,
    input  logic        win_valid,
    output logic [1:0]  lane_emit,      // lanes decided this cycle, for the carrier NCO
    output logic [1:0]  nco_valid,
    output logic [1:0]  nco_ontime,
    output logic [1:0]  nco_base0,      // floor of the lane 0 position, -1 to 1
    output logic        nco_base1,      // floor of the lane 1 position, 0 or 1
    output logic [9:0]  mu_copy_i0,
    output logic [9:0]  mu_copy_q0,
    output logic [9:0]  mu_copy_i1,
    output logic [9:0]  mu_copy_q1,
    output logic [31:0] step_now
);

    // Positions are signed 6.28 samples from w[2], steps unsigned 4.28.
    localparam logic signed [33:0] POSITION_TWO  = 34'sh0_2000_0000;
    localparam logic signed [33:0] POSITION_HALF = 34'sh0_0800_0000;
    localparam logic signed [33:0] STEP_MIN      = 34'sh0_1400_0000;
    localparam logic signed [33:0] STEP_MAX      = 34'sh0_F000_0000;
    localparam logic signed [36:0] CORR_HALF     = 37'sh0_0800_0000;
    localparam logic signed [35:0] CORR_MAX      = 36'sh7_FFFF_FFFF;
    localparam logic signed [35:0] CORR_MIN      = 36'sh8_0000_0000;

    logic signed [33:0] position;
    logic signed [35:0] corr_acc;       // proportional corrections not yet applied
    logic               ontime_next;    // the next interpolant is on-time

    // STEP IN USE
    logic signed [33:0] step_sum;
    logic signed [33:0] step_use;

    assign step_sum = {2'b00, cfg_step} + {{2{tim_integ[31]}}, tim_integ};

    always_comb begin
        if (step_sum < STEP_MIN)
            step_use = STEP_MIN;
        else if (step_sum > STEP_MAX)
            step_use = STEP_MAX;
        else
            step_use = step_sum;
    end

    // CORRECTION FOR THIS PAIR
    logic signed [36:0] corr_in;
    logic signed [36:0] corr_total;
    logic               corr_high;
    logic               corr_low;
    logic signed [33:0] corr_clamped;
    logic signed [36:0] corr_left;

    assign corr_in = tim_upd ? {{5{tim_prop[31]}}, tim_prop} : 37'sd0;
    assign corr_total = {corr_acc[35], corr_acc} + corr_in;
    assign corr_high = corr_total > CORR_HALF;
    assign corr_low = corr_total < -CORR_HALF;

    always_comb begin
        if (corr_high)
            corr_clamped = POSITION_HALF;
        else if (corr_low)
            corr_clamped = -POSITION_HALF;
        else
            corr_clamped = corr_total[33:0];
    end

    // A taken pair leaves either nothing or the excess over half a sample.
    always_comb begin
        if (!win_valid)
            corr_left = corr_total;
        else if (corr_high)
            corr_left = corr_total - CORR_HALF;
        else if (corr_low)
            corr_left = corr_total + CORR_HALF;
        else
            corr_left = 37'sd0;
    end

    // CANDIDATE POSITIONS
    // All five sums start from registers and the clamped terms, so the two
    // compares and the three next positions settle side by side.
    logic signed [33:0] step_double;
    logic signed [33:0] lane0_position;
    logic signed [33:0] lane1_position;
    logic signed [33:0] next_none;
    logic signed [33:0] next_one;
    logic signed [33:0] next_two;
    logic signed [33:0] position_next;

    assign step_double = {step_use[32:0], 1'b0};
    assign lane0_position = position - POSITION_TWO;
    assign lane1_position = position + step_use - POSITION_TWO;
    assign next_none = position + corr_clamped - POSITION_TWO;
    assign next_one = position + step_use + corr_clamped - POSITION_TWO;
    assign next_two = position + step_double + corr_clamped - POSITION_TWO;

    // LANE SELECTION
    assign lane_emit[0] = win_valid & cfg_run & (lane0_position < POSITION_TWO);
    assign lane_emit[1] = lane_emit[0] & (lane1_position < POSITION_TWO);

    always_comb begin
        if (!win_valid)
            position_next = position;
        else if (!lane_emit[0])
            position_next = next_none;
        else if (!lane_emit[1])
            position_next = next_one;
        else
            position_next = next_two;
    end

    // NCO STATE
    // The position rests at two, so the first take after RUN emits an
    // on-time interpolant at w[2] of the first full window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            position <= POSITION_TWO;
        else if (!cfg_run)
            position <= POSITION_TWO;
        else
            position <= position_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            corr_acc <= 36'sd0;
        else if (!cfg_run)
            corr_acc <= 36'sd0;
        else if (corr_left[36] != corr_left[35])
            corr_acc <= corr_left[36] ? CORR_MIN : CORR_MAX;
        else
            corr_acc <= corr_left[35:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ontime_next <= 1'b1;
        else if (!cfg_run)
            ontime_next <= 1'b1;
        else if (lane_emit[0] & !lane_emit[1])
            ontime_next <= !ontime_next;
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            nco_valid <= 2'b00;
        else
            nco_valid <= lane_emit;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_now <= 32'd0;
        else
            step_now <= step_use[31:0];
    end

    // Each Farrow multiplier group has its own interval register, which cuts
    // the fan-out of the position logic. Synthesis must keep the copies.
    always_ff @(posedge clk) begin
        nco_ontime <= {!ontime_next, ontime_next};
        nco_base0 <= lane0_position[29:28];
        nco_base1 <= lane1_position[28];
        mu_copy_i0 <= lane0_position[27:18];
        mu_copy_q0 <= lane0_position[27:18];
        mu_copy_i1 <= lane1_position[27:18];
        mu_copy_q1 <= lane1_position[27:18];
    end

endmodule
