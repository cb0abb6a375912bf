// Serial computation of a period's start phase and per-symbol phase step.
module tcr_phase_step (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic        cmd_valid,          // the command stays unchanged until ready
    input  logic [1:0]  cmd_mode,           // 0 bypass, 1 hold the left phase, 2 interpolate
    input  logic [15:0] cmd_left,
    input  logic [15:0] cmd_right,
    input  logic [12:0] cmd_distance,       // half symbols between the two block centres
    input  logic        cmd_left_header,    // the left reference is a header, else a pilot block
    output logic        ready,
    output logic        bypass,
    output logic [31:0] start_phase,        // phase of the first symbol, 2^32 a turn
    output logic [31:0] step                // added for every later symbol
);

    localparam logic [1:0] MODE_BYPASS = 2'd0;
    localparam logic [1:0] MODE_HOLD   = 2'd1;

    // SEQUENCE
    typedef enum logic [1:0] {
        IDLE,
        DIVIDE,
        OFFSET
    } state_t;

    state_t     state;
    logic [4:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 5'd0;
            ready <= 1'b0;
        end else if (!cfg_run) begin
            state <= IDLE;
            count <= 5'd0;
            ready <= 1'b0;
        end else if (cmd_valid) begin
            count <= 5'd0;
            if (cmd_mode == MODE_BYPASS || cmd_mode == MODE_HOLD || cmd_distance == 13'd0) begin
                state <= IDLE;
                ready <= 1'b1;
            end else begin
                state <= DIVIDE;
                ready <= 1'b0;
            end
        end else begin
            case (state)
                DIVIDE: begin
                    count <= count + 5'd1;
                    if (count == 5'd31)
                        state <= OFFSET;
                end
                OFFSET: begin
                    count <= count + 5'd1;
                    if (count == 5'd7) begin
                        state <= IDLE;
                        ready <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // DIVISION
    // Rounded division of |right - left| * 2^16 by the distance, one quotient bit a cycle;
    // the dividend shifts out of the top of work while quotient bits enter at the bottom.
    logic [15:0] delta;
    logic [15:0] magnitude;
    logic        negative;
    logic [31:0] work;
    logic [12:0] remainder;
    logic [13:0] shifted;
    logic        fits;

    assign delta = cmd_right - cmd_left;
    assign magnitude = delta[15] ? 16'(-delta) : delta;
    assign shifted = {remainder, work[31]};
    assign fits = (shifted >= {1'b0, cmd_distance});

    // OFFSET TO THE FIRST SYMBOL
    // The first symbol after a reference of length n, measured over its first u symbols,
    // lies 2n - u + 1 half symbols after its centre: 37 after a pilot block and 155 after a
    // header, whose centre lies in its SOF. The quotient shifts up in work, one multiplier
    // bit a cycle, and is added to the start phase with the sign of the step.
    logic [7:0] multiplier;
    logic       multiplier_bit;

    assign multiplier = cmd_left_header ? 8'd155 : 8'd37;
    assign multiplier_bit = multiplier[count[2:0]];

    // COMMAND FIELDS
    always_ff @(posedge clk) begin
        if (cmd_valid) begin
            negative <= delta[15];
            bypass <= (cmd_mode == MODE_BYPASS);
        end
    end

    // DIVIDEND AND QUOTIENT
    logic work_load;
    logic work_clk;

    assign work_load = cmd_valid | (state == DIVIDE) | (state == OFFSET);

    tcr_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_load),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
        if (cmd_valid)
            work <= {magnitude, 16'h0000} + {20'd0, cmd_distance[12:1]};
        else if (state == DIVIDE)
            work <= {work[30:0], fits};
        else
            work <= {work[30:0], 1'b0};
    end

    // REMAINDER
    logic remainder_load;
    logic remainder_clk;

    assign remainder_load = cmd_valid | (state == DIVIDE);

    tcr_clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (remainder_load),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    always_ff @(posedge remainder_clk) begin
        if (cmd_valid)
            remainder <= 13'd0;
        else if (fits)
            remainder <= 13'(shifted - {1'b0, cmd_distance});
        else
            remainder <= shifted[12:0];
    end

    // STEP
    logic step_load;
    logic step_clk;

    assign step_load = cmd_valid | ((state == DIVIDE) & (count == 5'd31));

    tcr_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (cmd_valid)
            step <= 32'd0;
        else
            step <= negative ? 32'(-{work[29:0], fits, 1'b0}) : {work[29:0], fits, 1'b0};
    end

    // START PHASE
    logic start_load;
    logic start_clk;

    assign start_load = cmd_valid | ((state == OFFSET) & multiplier_bit);

    tcr_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (cmd_valid)
            start_phase <= {cmd_left, 16'h0000};
        else
            start_phase <= negative ? start_phase - work : start_phase + work;
    end

endmodule
