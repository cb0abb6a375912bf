// Pilot phase estimator: frame grid, fourth-power sums over the references, CORDIC, unwrap and estimate queue.
module tcr_pilot_phase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic        cfg_phase_en,
    input  logic [15:0] cfg_est_min,
    input  logic        desc_push,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] desc_data,          // bits 11:10 are reserved
    // verilator lint_on UNUSEDSIGNAL
    input  logic        origin_write,
    input  logic [15:0] origin_value,
    input  logic [1:0]  rot_valid,
    input  logic [1:0]  rot_ontime,
    input  logic [11:0] rot_i0,
    input  logic [11:0] rot_q0,
    input  logic [11:0] rot_i1,
    input  logic [11:0] rot_q1,
    output logic        grid_valid,
    output logic [11:0] grid_i,
    output logic [11:0] grid_q,
    output logic        grid_ref_first,
    output logic        grid_header,
    output logic        grid_last,
    output logic        grid_cut,
    output logic [3:0]  grid_tag,
    output logic        grid_wait,
    output logic [3:0]  grid_open_tag,
    output logic        eq_valid,
    output logic [3:0]  eq_tag,
    output logic [15:0] eq_phase,
    output logic        eq_held,
    input  logic        eq_pop,
    input  logic        eq_flush,
    output logic        eq_overflow,
    output logic        est_valid,
    output logic [15:0] est_phase,
    output logic [15:0] est_mag,
    output logic [15:0] phase_est,
    output logic [15:0] frame_count,
    output logic        desc_full,
    output logic        desc_empty
);

    // ON-TIME LANE
    // The derotator's outputs are registers, so the grid takes the on-time lane directly. A
    // configuration write acts after the symbol that the derotator offers in the same cycle.
    logic        ontime0;
    logic        take_valid;
    logic [11:0] take_i;
    logic [11:0] take_q;

    assign ontime0 = rot_valid[0] & rot_ontime[0];
    assign take_valid = ontime0 | (rot_valid[1] & rot_ontime[1]);
    assign take_i = ontime0 ? rot_i0 : rot_i1;
    assign take_q = ontime0 ? rot_q0 : rot_q1;

    // FRAME GRID
    logic grid_ref;

    tcr_frame_grid u_frame_grid (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_run        (cfg_run),
        .cfg_phase_en   (cfg_phase_en),
        .desc_push      (desc_push),
        .desc_data      ({desc_data[15:12], desc_data[9:0]}),
        .origin_write   (origin_write),
        .origin_value   (origin_value),
        .in_valid       (take_valid),
        .in_i           (take_i),
        .in_q           (take_q),
        .grid_valid     (grid_valid),
        .grid_i         (grid_i),
        .grid_q         (grid_q),
        .grid_ref       (grid_ref),
        .grid_ref_first (grid_ref_first),
        .grid_header    (grid_header),
        .grid_last      (grid_last),
        .grid_cut       (grid_cut),
        .grid_tag       (grid_tag),
        .grid_wait      (grid_wait),
        .grid_open_tag  (grid_open_tag),
        .desc_full      (desc_full),
        .desc_empty     (desc_empty),
        .frame_count    (frame_count)
    );

    // BLOCK TRACKING
    // A cut inside a reference block voids it, so that block gives no estimate.
    logic reference;
    logic block_whole;
    logic block_ends;

    assign reference = grid_valid & grid_ref;
    assign block_ends = reference & grid_last & (block_whole | grid_ref_first);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            block_whole <= 1'b0;
        else if (!cfg_run | grid_cut)
            block_whole <= 1'b0;
        else if (reference & grid_ref_first)
            block_whole <= 1'b1;
    end

    // STAGE 1: SUM AND DIFFERENCE
    // The square of x is (i+q)(i-q) + j 2iq.
    logic signed [11:0] p1_i;
    logic signed [11:0] p1_q;
    logic signed [12:0] p1_sum;
    logic signed [12:0] p1_diff;
    logic               p1_valid;
    logic               p1_first;
    logic               p1_last;
    logic               p1_header;
    logic [3:0]         p1_tag;

    always_ff @(posedge clk) begin
        if (reference) begin
            p1_i <= grid_i;
            p1_q <= grid_q;
            p1_sum <= $signed({grid_i[11], grid_i}) + $signed({grid_q[11], grid_q});
            p1_diff <= $signed({grid_i[11], grid_i}) - $signed({grid_q[11], grid_q});
            p1_first <= grid_ref_first;
            p1_last <= block_ends;
            p1_header <= grid_header;
            p1_tag <= grid_tag;
        end
    end

    // STAGE 2: SQUARE
    logic signed [25:0] p2_real;
    logic signed [23:0] p2_iq;
    logic               p2_valid;
    logic               p2_first;
    logic               p2_last;
    logic               p2_header;
    logic [3:0]         p2_tag;

    always_ff @(posedge clk) begin
        p2_real <= p1_sum * p1_diff;
        p2_iq <= p1_i * p1_q;
        p2_first <= p1_first;
        p2_last <= p1_last;
        p2_header <= p1_header;
        p2_tag <= p1_tag;
    end

    // STAGE 3: ROUNDED SQUARE, SUM AND DIFFERENCE
    // s = round(z^2 / 2^8), with 2iq rounded as iq / 2^7. Twelve-bit symbols keep both parts
    // within 17 bits, so the saturation of the number format never acts here.
    logic signed [16:0] square_real;
    logic signed [16:0] square_imag;
    logic signed [16:0] p3_real;
    logic signed [16:0] p3_imag;
    logic signed [17:0] p3_sum;
    logic signed [17:0] p3_diff;
    logic               p3_valid;
    logic               p3_first;
    logic               p3_last;
    logic               p3_header;
    logic [3:0]         p3_tag;

    assign square_real = 17'((p2_real + 26'sd128) >>> 8);
    assign square_imag = 17'((p2_iq + 24'sd64) >>> 7);

    always_ff @(posedge clk) begin
        p3_real <= square_real;
        p3_imag <= square_imag;
        p3_sum <= 18'(square_real) + 18'(square_imag);
        p3_diff <= 18'(square_real) - 18'(square_imag);
        p3_first <= p2_first;
        p3_last <= p2_last;
        p3_header <= p2_header;
        p3_tag <= p2_tag;
    end

    // STAGE 4: FOURTH POWER
    logic signed [35:0] p4_real;
    logic signed [33:0] p4_half_imag;
    logic               p4_valid;
    logic               p4_first;
    logic               p4_last;
    logic               p4_header;
    logic [3:0]         p4_tag;

    always_ff @(posedge clk) begin
        p4_real <= p3_sum * p3_diff;
        p4_half_imag <= p3_real * p3_imag;
        p4_first <= p3_first;
        p4_last <= p3_last;
        p4_header <= p3_header;
        p4_tag <= p3_tag;
    end

    // STAGE 5: ROUNDED AND SATURATED FOURTH POWER
    // v = saturate16(round(s^2 / 2^10)), with 2 s_re s_im rounded as s_re s_im / 2^9.
    logic signed [26:0] power_real;
    logic signed [25:0] power_imag;
    logic signed [15:0] p5_real;
    logic signed [15:0] p5_imag;
    logic               p5_valid;
    logic               p5_first;
    logic               p5_last;
    logic               p5_header;
    logic [3:0]         p5_tag;

    assign power_real = 27'((p4_real + 36'sd512) >>> 10);
    assign power_imag = 26'((p4_half_imag + 34'sd256) >>> 9);

    always_ff @(posedge clk) begin
        if (power_real > 27'sd32767)
            p5_real <= 16'sd32767;
        else if (power_real < -27'sd32768)
            p5_real <= -16'sd32768;
        else
            p5_real <= 16'(power_real);
        if (power_imag > 26'sd32767)
            p5_imag <= 16'sd32767;
        else if (power_imag < -26'sd32768)
            p5_imag <= -16'sd32768;
        else
            p5_imag <= 16'(power_imag);
        p5_first <= p4_first;
        p5_last <= p4_last;
        p5_header <= p4_header;
        p5_tag <= p4_tag;
    end

    // STAGE 6: BLOCK SUMS
    logic signed [22:0] sum_real;
    logic signed [22:0] sum_imag;
    logic               block_done;
    logic               block_header;
    logic [3:0]         block_tag;

    always_ff @(posedge clk) begin
        if (p5_valid) begin
            sum_real <= (p5_first ? 23'sd0 : sum_real) + 23'(p5_real);
            sum_imag <= (p5_first ? 23'sd0 : sum_imag) + 23'(p5_imag);
            block_header <= p5_header;
            block_tag <= p5_tag;
        end
    end

    // PIPELINE VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
            block_done <= 1'b0;
        end else if (!cfg_run) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
            block_done <= 1'b0;
        end else begin
            p1_valid <= reference;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            p5_valid <= p4_valid;
            block_done <= p5_valid & p5_last;
        end
    end

    // ANGLE AND MAGNITUDE
    // Every reference symbol has a fourth power of -1, so the CORDIC takes the negated sum.
    logic signed [23:0] cordic_x;
    logic signed [23:0] cordic_y;
    logic               cordic_done;
    logic [15:0]        cordic_angle;
    logic [24:0]        cordic_magnitude;

    assign cordic_x = -24'(sum_real);
    assign cordic_y = -24'(sum_imag);

    tcr_pilot_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .cfg_run   (cfg_run),
        .start     (block_done),
        .in_x      (cordic_x),
        .in_y      (cordic_y),
        .done      (cordic_done),
        .angle     (cordic_angle),
        .magnitude (cordic_magnitude)
    );

    // The block's tag and kind wait beside the CORDIC, since the next block cannot end within 36 symbols.
    logic [3:0] cordic_tag;
    logic       cordic_header;

    always_ff @(posedge clk) begin
        if (block_done) begin
            cordic_tag <= block_tag;
            cordic_header <= block_header;
        end
    end

    // UNWRAP AND MAGNITUDE CHECK
    // The raw phase is the angle over four, a quarter turn in units of 2^-16 turn. The
    // first estimate after RUN takes the raw phase, held or not.
    logic [13:0] phase_raw;
    logic [13:0] phase_step;
    logic [15:0] phase_new;
    logic [24:0] magnitude_shifted;
    logic [15:0] magnitude_scaled;
    logic        magnitude_low;
    logic        first_estimate;
    logic        result_gclk;
    logic        result_held;
    logic [3:0]  result_tag;
    logic        result_valid;

    assign phase_raw = 14'(cordic_angle >> 2);
    assign phase_step = first_estimate ? phase_raw : phase_raw - phase_est[13:0];
    assign phase_new = (first_estimate ? 16'd0 : phase_est) + {{2{phase_step[13]}}, phase_step};
    assign magnitude_shifted = cordic_header ? (cordic_magnitude >> 6) : (cordic_magnitude >> 5);
    assign magnitude_scaled = (magnitude_shifted > 25'h007FFF) ? 16'h7FFF : 16'(magnitude_shifted);
    assign magnitude_low = (magnitude_scaled < cfg_est_min);

    tcr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (cordic_done),
        .test_enable (scan_en),
        .gated_clk   (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
        if (cordic_done) begin
            est_mag <= magnitude_scaled;
            result_held <= magnitude_low;
            result_tag <= cordic_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_est <= 16'd0;
            first_estimate <= 1'b1;
            result_valid <= 1'b0;
        end else if (!cfg_run) begin
            phase_est <= 16'd0;
            first_estimate <= 1'b1;
            result_valid <= 1'b0;
        end else begin
            result_valid <= cordic_done;
            if (cordic_done) begin
                first_estimate <= 1'b0;
                if (first_estimate | !magnitude_low)
                    phase_est <= phase_new;
            end
        end
    end

    assign est_valid = result_valid;
    assign est_phase = phase_est;

    // ESTIMATE QUEUE
    // An estimate that finds the queue full is dropped and makes the ring flush. The
    // overflow does not look at the flush, which depends on it in the ring.
    logic        queue_gclk;
    logic [20:0] queue_entry [4];
    logic [1:0]  queue_write_ptr;
    logic [1:0]  queue_read_ptr;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic [2:0]  count_after_pop;

    assign queue_pop = eq_pop & eq_valid;
    assign count_after_pop = queue_count - 3'(queue_pop);
    assign queue_push = result_valid & !eq_flush & (count_after_pop != 3'd4);
    assign eq_overflow = result_valid & (count_after_pop == 3'd4);

    tcr_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_push),
        .test_enable (scan_en),
        .gated_clk   (queue_gclk)
    );

    always_ff @(posedge queue_gclk) begin
        if (queue_push)
            queue_entry[queue_write_ptr] <= {result_held, result_tag, phase_est};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_ptr <= 2'd0;
            queue_read_ptr <= 2'd0;
            queue_count <= 3'd0;
        end else if (!cfg_run | eq_flush) begin
            queue_write_ptr <= 2'd0;
            queue_read_ptr <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push)
                queue_write_ptr <= queue_write_ptr + 2'd1;
            if (queue_pop)
                queue_read_ptr <= queue_read_ptr + 2'd1;
            queue_count <= count_after_pop + 3'(queue_push);
        end
    end

    assign eq_valid = (queue_count != 3'd0);
    assign {eq_held, eq_tag, eq_phase} = queue_entry[queue_read_ptr];

endmodule
