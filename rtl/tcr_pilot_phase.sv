// Reference phase estimator: frame grid, coherent half sums of each reference, slope, shared CORDIC and estimate queue.
module tcr_pilot_phase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic        cfg_phase_en,
    input  logic [15:0] cfg_est_min,
    input  logic [17:0] cfg_scramble_a,
    input  logic [17:0] cfg_scramble_b,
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
    output logic        slope_valid,        // one cycle per reference whose slope passes EST_MIN
    output logic [15:0] slope_err,          // held until the next valid slope
    output logic [15:0] phase_est,
    output logic [15:0] frame_count,
    output logic        desc_full,
    output logic        desc_empty
);

    localparam logic [15:0]        QUARTER     = 16'd8192;   // every turned reference symbol lies at pi/4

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
    logic       grid_measure;
    logic       grid_measure_last;
    logic       grid_half;
    logic [1:0] grid_rotation;

    tcr_frame_grid u_frame_grid (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_run           (cfg_run),
        .cfg_phase_en      (cfg_phase_en),
        .cfg_scramble_a    (cfg_scramble_a),
        .cfg_scramble_b    (cfg_scramble_b),
        .desc_push         (desc_push),
        .desc_data         ({desc_data[15:12], desc_data[9:0]}),
        .origin_write      (origin_write),
        .origin_value      (origin_value),
        .in_valid          (take_valid),
        .in_i              (take_i),
        .in_q              (take_q),
        .grid_valid        (grid_valid),
        .grid_i            (grid_i),
        .grid_q            (grid_q),
        .grid_ref_first    (grid_ref_first),
        .grid_header       (grid_header),
        .grid_measure      (grid_measure),
        .grid_measure_last (grid_measure_last),
        .grid_half         (grid_half),
        .grid_rotation     (grid_rotation),
        .grid_last         (grid_last),
        .grid_cut          (grid_cut),
        .grid_tag          (grid_tag),
        .grid_wait         (grid_wait),
        .grid_open_tag     (grid_open_tag),
        .desc_full         (desc_full),
        .desc_empty        (desc_empty),
        .frame_count       (frame_count)
    );

    // BLOCK TRACKING
    // A cut before the last known symbol voids the reference, so it gives neither an
    // estimate nor a slope. A cut after it, in the rest of a header, does not.
    logic measured;
    logic measure_end;
    logic block_whole;

    assign measured = grid_valid & grid_measure;
    assign measure_end = measured & grid_measure_last & (block_whole | grid_ref_first);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            block_whole <= 1'b0;
        else if (!cfg_run | grid_cut)
            block_whole <= 1'b0;
        else if (measured & grid_ref_first)
            block_whole <= 1'b1;
    end

    // STAGE 1: TURNED SYMBOL
    // d = z (-j)^q takes every known symbol to pi/4 plus the carrier phase.
    logic               turn_gclk;
    logic signed [12:0] z_i;
    logic signed [12:0] z_q;
    logic signed [12:0] d_i;
    logic signed [12:0] d_q;
    logic signed [12:0] turned_i;
    logic signed [12:0] turned_q;
    logic               turned_valid;
    logic               turned_first;
    logic               turned_half;
    logic               turned_end;
    logic               turned_header;
    logic [3:0]         turned_tag;

    assign z_i = 13'($signed(grid_i));
    assign z_q = 13'($signed(grid_q));

    always_comb begin
        case (grid_rotation)
            2'd0: begin
                d_i = z_i;
                d_q = z_q;
            end
            2'd1: begin
                d_i = z_q;
                d_q = -z_i;
            end
            2'd2: begin
                d_i = -z_i;
                d_q = -z_q;
            end
            default: begin
                d_i = -z_q;
                d_q = z_i;
            end
        endcase
    end

    tcr_clock_gate u_turn_gate (
        .clk         (clk),
        .enable      (measured),
        .test_enable (scan_en),
        .gated_clk   (turn_gclk)
    );

    always_ff @(posedge turn_gclk) begin
        if (measured) begin
            turned_i <= d_i;
            turned_q <= d_q;
            turned_first <= grid_ref_first;
            turned_half <= grid_half;
            turned_end <= measure_end;
            turned_header <= grid_header;
            turned_tag <= grid_tag;
        end
    end

    // STAGE 2: HALF SUMS
    // A1 sums the first m known symbols and A2 the last m, m = 13 for a SOF and 18 for a
    // pilot block.
    logic               sum_gclk;
    logic signed [16:0] first_i;
    logic signed [16:0] first_q;
    logic signed [16:0] second_i;
    logic signed [16:0] second_q;
    logic               sums_done;
    logic               sums_header;
    logic [3:0]         sums_tag;

    tcr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (turned_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_gclk)
    );

    always_ff @(posedge sum_gclk) begin
        if (turned_valid) begin
            if (turned_first) begin
                first_i <= 17'(turned_i);
                first_q <= 17'(turned_q);
                second_i <= 17'sd0;
                second_q <= 17'sd0;
            end else if (turned_half) begin
                second_i <= second_i + 17'(turned_i);
                second_q <= second_q + 17'(turned_q);
            end else begin
                first_i <= first_i + 17'(turned_i);
                first_q <= first_q + 17'(turned_q);
            end
            sums_header <= turned_header;
            sums_tag <= turned_tag;
        end
    end

    // STAGE 3: SLOPE PRODUCTS AND WHOLE SUM
    // P = A2 conj(A1) from four products; A = A1 + A2 waits here for the phase.
    logic               product_gclk;
    logic signed [33:0] product_ii;
    logic signed [33:0] product_qq;
    logic signed [33:0] product_qi;
    logic signed [33:0] product_iq;
    logic signed [17:0] total_i;
    logic signed [17:0] total_q;
    logic               products_valid;
    logic               block_header;
    logic [3:0]         block_tag;

    tcr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (sums_done),
        .test_enable (scan_en),
        .gated_clk   (product_gclk)
    );

    always_ff @(posedge product_gclk) begin
        if (sums_done) begin
            product_ii <= second_i * first_i;
            product_qq <= second_q * first_q;
            product_qi <= second_q * first_i;
            product_iq <= second_i * first_q;
            total_i <= 18'(first_i) + 18'(second_i);
            total_q <= 18'(first_q) + 18'(second_q);
            block_header <= sums_header;
            block_tag <= sums_tag;
        end
    end

    // STAGE 4: ROUNDED AND SATURATED SLOPE PRODUCT
    // saturate22(round(P / 2^12)) per part
    logic               slope_in_gclk;
    logic signed [34:0] wide_real;
    logic signed [34:0] wide_imag;
    logic signed [22:0] rounded_real;
    logic signed [22:0] rounded_imag;
    logic signed [21:0] slope_real;
    logic signed [21:0] slope_imag;
    logic               slope_ready;

    assign wide_real = 35'(product_ii) + 35'(product_qq) + 35'sd2048;
    assign wide_imag = 35'(product_qi) - 35'(product_iq) + 35'sd2048;
    assign rounded_real = 23'(wide_real >>> 12);
    assign rounded_imag = 23'(wide_imag >>> 12);

    tcr_clock_gate u_slope_in_gate (
        .clk         (clk),
        .enable      (products_valid),
        .test_enable (scan_en),
        .gated_clk   (slope_in_gclk)
    );

    always_ff @(posedge slope_in_gclk) begin
        if (products_valid) begin
            if (rounded_real > 23'sd2097151)
                slope_real <= 22'sh1FFFFF;
            else if (rounded_real < -23'sd2097152)
                slope_real <= 22'sh200000;
            else
                slope_real <= 22'(rounded_real);
            if (rounded_imag > 23'sd2097151)
                slope_imag <= 22'sh1FFFFF;
            else if (rounded_imag < -23'sd2097152)
                slope_imag <= 22'sh200000;
            else
                slope_imag <= 22'(rounded_imag);
        end
    end

    // PIPELINE VALID BITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turned_valid <= 1'b0;
            sums_done <= 1'b0;
            products_valid <= 1'b0;
            slope_ready <= 1'b0;
        end else if (!cfg_run) begin
            turned_valid <= 1'b0;
            sums_done <= 1'b0;
            products_valid <= 1'b0;
            slope_ready <= 1'b0;
        end else begin
            turned_valid <= measured;
            sums_done <= turned_valid & turned_end;
            products_valid <= sums_done;
            slope_ready <= products_valid;
        end
    end

    // CORDIC JOBS
    // The slope goes first, since the carrier loop waits for it, and the phase follows as
    // soon as the CORDIC is free. Two references whose last known symbols lie fewer than 30
    // cycles apart, which only an origin write can cause, find the CORDIC still busy with
    // the first one's phase; the second then gives no slope, and its phase waits its turn.
    logic               cordic_busy;
    logic               cordic_done;
    logic               slope_start;
    logic               phase_start;
    logic               phase_pending;
    logic               job_phase;          // the running job is a phase
    logic               phase_header;
    logic [3:0]         phase_tag;
    logic signed [23:0] cordic_x;
    logic signed [23:0] cordic_y;
    logic [15:0]        cordic_angle;
    logic [24:0]        cordic_magnitude;

    assign slope_start = slope_ready & !cordic_busy;
    assign phase_start = phase_pending & !cordic_busy & !slope_start;
    assign cordic_x = slope_start ? 24'(slope_real) : 24'(total_i);
    assign cordic_y = slope_start ? 24'(slope_imag) : 24'(total_q);

    tcr_pilot_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .cfg_run   (cfg_run),
        .start     (slope_start | phase_start),
        .in_x      (cordic_x),
        .in_y      (cordic_y),
        .busy      (cordic_busy),
        .done      (cordic_done),
        .angle     (cordic_angle),
        .magnitude (cordic_magnitude)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_pending <= 1'b0;
            job_phase <= 1'b0;
        end else if (!cfg_run) begin
            phase_pending <= 1'b0;
            job_phase <= 1'b0;
        end else begin
            if (slope_ready)
                phase_pending <= 1'b1;
            else if (phase_start)
                phase_pending <= 1'b0;
            if (slope_start)
                job_phase <= 1'b0;
            else if (phase_start)
                job_phase <= 1'b1;
        end
    end

    // The block registers can change while the phase runs, so its kind and tag move along.
    logic phase_gclk;

    tcr_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_start),
        .test_enable (scan_en),
        .gated_clk   (phase_gclk)
    );

    always_ff @(posedge phase_gclk) begin
        if (phase_start) begin
            phase_header <= block_header;
            phase_tag <= block_tag;
        end
    end

    // MAGNITUDE
    // saturate16(x14 >> 3) for a SOF and saturate16(x14 >> 4) for a pilot block
    logic        done_header;
    logic [21:0] magnitude_shifted;
    logic [15:0] magnitude_scaled;
    logic        magnitude_low;

    assign done_header = job_phase ? phase_header : block_header;
    assign magnitude_shifted = done_header ? 22'(cordic_magnitude >> 3) : 22'(cordic_magnitude >> 4);
    assign magnitude_scaled = (magnitude_shifted > 22'h007FFF) ? 16'h7FFF : 16'(magnitude_shifted);
    assign magnitude_low = (magnitude_scaled < cfg_est_min);

    // SLOPE ERROR
    // round(delta M / 2^12) with the angle read as signed; its magnitude stays below
    // 20,169, so no saturation is needed. M is a constant of the block kind, so the
    // product is two sums of shifted angles: 1820 = 2^11 - 2^8 + 2^5 - 2^2 and
    // 2521 = 2^11 + 2^9 - 2^5 - 2^3 + 1.
    logic               slope_gclk;
    logic               slope_done;
    logic signed [28:0] angle_wide;
    logic signed [28:0] pilot_scaled;
    logic signed [28:0] sof_scaled;
    logic signed [28:0] slope_product;
    logic signed [15:0] slope_rounded;

    assign slope_done = cordic_done & !job_phase;
    assign angle_wide = 29'($signed(cordic_angle));
    assign pilot_scaled = (angle_wide <<< 11) - (angle_wide <<< 8) + (angle_wide <<< 5) - (angle_wide <<< 2);
    assign sof_scaled = (angle_wide <<< 11) + (angle_wide <<< 9) - (angle_wide <<< 5) - (angle_wide <<< 3) + angle_wide;
    assign slope_product = block_header ? sof_scaled : pilot_scaled;
    assign slope_rounded = 16'((slope_product + 29'sd2048) >>> 12);

    tcr_clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (slope_done),
        .test_enable (scan_en),
        .gated_clk   (slope_gclk)
    );

    always_ff @(posedge slope_gclk) begin
        if (slope_done & !magnitude_low)
            slope_err <= slope_rounded;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slope_valid <= 1'b0;
        else if (!cfg_run)
            slope_valid <= 1'b0;
        else
            slope_valid <= slope_done & !magnitude_low;
    end

    // PHASE AND MAGNITUDE CHECK
    // The estimate holds a whole turn, so it needs no unwrap. An estimate below EST_MIN
    // keeps the previous phase, except the first after RUN.
    logic        phase_done;
    logic        first_estimate;
    logic        result_gclk;
    logic        result_held;
    logic [3:0]  result_tag;
    logic        result_valid;

    assign phase_done = cordic_done & job_phase;

    tcr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (phase_done),
        .test_enable (scan_en),
        .gated_clk   (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
        if (phase_done) begin
            est_mag <= magnitude_scaled;
            result_held <= magnitude_low;
            result_tag <= phase_tag;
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
            result_valid <= phase_done;
            if (phase_done) begin
                first_estimate <= 1'b0;
                if (first_estimate | !magnitude_low)
                    phase_est <= cordic_angle - QUARTER;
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
