// Lock detector: one loop-state record per reference block, history walk and lock decision.
module tcr_lock_detect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_run,
    input  logic [15:0] cfg_est_min,
    input  logic [7:0]  cfg_lock_phase_step,
    input  logic [5:0]  cfg_lock_history,

    input  logic        est_valid,
    input  logic [15:0] est_phase,
    input  logic [15:0] est_mag,
    input  logic        det_valid,
    input  logic [15:0] det_et,
    input  logic [15:0] det_ef,

    input  logic        lock_rd_req,
    input  logic [5:0]  lock_rd_addr,
    output logic        lock_rd_valid,
    output logic [63:0] lock_rd_data,

    output logic        lock
);

    localparam logic [2:0] ST_IDLE   = 3'd0;
    localparam logic [2:0] ST_DIVIDE = 3'd1;
    localparam logic [2:0] ST_FINISH = 3'd2;
    localparam logic [2:0] ST_WRITE  = 3'd3;
    localparam logic [2:0] ST_WALK   = 3'd4;

    logic        lock_clk;
    logic        run_q;
    logic [2:0]  state;
    logic        busy;
    logic        run_change;

    assign busy       = (state != ST_IDLE);
    assign run_change = (cfg_run != run_q);

    // Open in reset as well, so the clear of every flop behind the gate meets a clock edge.
    tcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (det_valid | est_valid | busy | run_change | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lock_clk)
    );

    // PERIOD ACCUMULATORS
    // The sums carry no reset; a zero count marks them empty, so the first error of a period
    // loads them instead of adding.
    logic               new_estimate;
    logic               accumulate;
    logic [15:0]        acc_count;
    logic signed [31:0] acc_et;
    logic signed [31:0] acc_ef;
    logic signed [31:0] acc_et_base;
    logic signed [31:0] acc_ef_base;
    logic signed [31:0] det_et_wide;
    logic signed [31:0] det_ef_wide;

    assign new_estimate = cfg_run & est_valid;
    assign accumulate   = cfg_run & det_valid & (acc_count != 16'hFFFF);
    assign acc_et_base  = (acc_count == 16'd0) ? 32'sd0 : acc_et;
    assign acc_ef_base  = (acc_count == 16'd0) ? 32'sd0 : acc_ef;
    assign det_et_wide  = 32'(signed'(det_et));
    assign det_ef_wide  = 32'(signed'(det_ef));

    always_ff @(posedge lock_clk) begin
        if (new_estimate) begin
            acc_et <= det_et_wide;
            acc_ef <= det_ef_wide;
        end else if (accumulate) begin
            acc_et <= acc_et_base + det_et_wide;
            acc_ef <= acc_ef_base + det_ef_wide;
        end
    end

    always_ff @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_count <= 16'd0;
        end else if (!cfg_run) begin
            acc_count <= 16'd0;
        end else if (new_estimate) begin
            acc_count <= {15'd0, det_valid};
        end else if (accumulate) begin
            acc_count <= acc_count + 16'd1;
        end
    end

    // MEAN ERRORS
    // Two restoring dividers take the magnitude of each sum, 16 quotient bits in 16 cycles. The
    // quotient fits because no error exceeds 2^15, so the high half of a sum stays below the count.
    logic [31:0] magnitude_et;
    logic [31:0] magnitude_ef;
    logic [15:0] div_count;
    logic [3:0]  div_step;
    logic        sign_et;
    logic        sign_ef;
    logic [15:0] rem_et;
    logic [15:0] rem_ef;
    logic [15:0] quo_et;
    logic [15:0] quo_ef;
    logic [16:0] trial_et;
    logic [16:0] trial_ef;
    logic [16:0] diff_et;
    logic [16:0] diff_ef;
    logic        fits_et;
    logic        fits_ef;

    assign magnitude_et = acc_et[31] ? 32'd0 - acc_et : acc_et;
    assign magnitude_ef = acc_ef[31] ? 32'd0 - acc_ef : acc_ef;
    assign trial_et     = {rem_et, quo_et[15]};
    assign trial_ef     = {rem_ef, quo_ef[15]};
    assign diff_et      = trial_et - {1'b0, div_count};
    assign diff_ef      = trial_ef - {1'b0, div_count};
    assign fits_et      = ~diff_et[16];
    assign fits_ef      = ~diff_ef[16];

    always_ff @(posedge lock_clk) begin
        if (new_estimate) begin
            div_count <= acc_count;
            sign_et   <= acc_et[31];
            sign_ef   <= acc_ef[31];
            rem_et    <= magnitude_et[31:16];
            rem_ef    <= magnitude_ef[31:16];
            quo_et    <= magnitude_et[15:0];
            quo_ef    <= magnitude_ef[15:0];
        end else if (state == ST_DIVIDE) begin
            rem_et <= fits_et ? diff_et[15:0] : trial_et[15:0];
            rem_ef <= fits_ef ? diff_ef[15:0] : trial_ef[15:0];
            quo_et <= {quo_et[14:0], fits_et};
            quo_ef <= {quo_ef[14:0], fits_ef};
        end
    end

    // RECORD
    logic [15:0] rec_phase;
    logic [15:0] rec_mag;
    logic [15:0] rec_et;
    logic [15:0] rec_ef;

    always_ff @(posedge lock_clk) begin
        if (new_estimate) begin
            rec_phase <= est_phase;
            rec_mag   <= est_mag;
        end
        if (state == ST_FINISH) begin
            if (div_count == 16'd0) begin
                rec_et <= 16'd0;
                rec_ef <= 16'd0;
            end else begin
                rec_et <= sign_et ? 16'd0 - quo_et : quo_et;
                rec_ef <= sign_ef ? 16'd0 - quo_ef : quo_ef;
            end
        end
    end

    // RAM ACCESS SELECTION
    // The record write goes first, then a read-back request, then the walk, so a walk may pause
    // for a read-back but never delays it by more than the write.
    logic       write_issue;
    logic       walk_issue;
    logic       read_issue;
    logic       read_pending;
    logic [5:0] read_addr;
    logic [5:0] block;
    logic [5:0] walk_base;
    logic [6:0] walk_total;
    logic [6:0] walk_issued;
    logic [5:0] walk_addr;
    logic       ram_en;
    logic       ram_we;
    logic [5:0] ram_addr;
    logic [2:0] read_tag;
    logic [2:0] walk_tag;

    assign write_issue = (state == ST_WRITE) & ~new_estimate & cfg_run;
    assign read_issue  = read_pending & ~write_issue;
    assign walk_issue  = (state == ST_WALK) & (walk_issued != walk_total) & ~read_issue;
    assign walk_addr   = walk_base - walk_issued[5:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_addr    <= 6'd0;
            ram_en       <= 1'b0;
            ram_we       <= 1'b0;
            ram_addr     <= 6'd0;
            read_tag     <= 3'd0;
            walk_tag     <= 3'd0;
        end else begin
            if (lock_rd_req) begin
                read_pending <= 1'b1;
                read_addr    <= lock_rd_addr;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            ram_en   <= write_issue | read_issue | walk_issue;
            ram_we   <= write_issue;
            read_tag <= {read_tag[1:0], read_issue};
            walk_tag <= {walk_tag[1:0], walk_issue};
            if (write_issue) begin
                ram_addr <= block;
            end else if (read_issue) begin
                ram_addr <= read_addr;
            end else if (walk_issue) begin
                ram_addr <= walk_addr;
            end
        end
    end

    logic [63:0] ram_rd_data;

    tcr_sram_1p_64x64 u_state_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_en),
        .we      (ram_we),
        .addr    (ram_addr),
        .wr_data ({rec_ef, rec_et, rec_mag, rec_phase}),
        .rd_data (ram_rd_data)
    );

    assign lock_rd_valid = read_tag[2];
    assign lock_rd_data  = ram_rd_data;

    // HISTORY WALK
    // The walk reads the newest record back first. Each record from the second on closes the
    // phase step of the one before it; the oldest record is read only for that step.
    logic [6:0]  written;
    logic [6:0]  written_after;
    logic [5:0]  walk_history;
    logic [6:0]  walk_returned;
    logic        walk_ok;
    logic [15:0] prev_phase;
    logic        walk_return;
    logic [15:0] ret_phase;
    logic [15:0] ret_mag;
    logic [15:0] step;
    logic [16:0] step_size;
    logic [16:0] step_limit;
    logic        mag_ok;
    logic        step_ok;
    logic        record_ok;
    logic        walk_done;

    assign written_after = (written == 7'd64) ? 7'd64 : written + 7'd1;
    assign walk_return   = walk_tag[2] & (state == ST_WALK);
    assign ret_phase     = ram_rd_data[15:0];
    assign ret_mag       = ram_rd_data[31:16];
    assign step          = prev_phase - ret_phase;
    assign step_size     = step[15] ? 17'd0 - {1'b1, step} : {1'b0, step};
    assign step_limit    = {3'd0, cfg_lock_phase_step, 6'd0};
    assign mag_ok        = (walk_returned >= {1'b0, walk_history}) | (ret_mag >= cfg_est_min);
    assign step_ok       = (walk_returned == 7'd0) | (step_size <= step_limit);
    assign record_ok     = walk_ok & mag_ok & step_ok;
    assign walk_done     = walk_return & (walk_returned == walk_total - 7'd1);

    // CONTROL
    always_ff @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q         <= 1'b0;
            state         <= ST_IDLE;
            div_step      <= 4'd0;
            block         <= 6'd0;
            written       <= 7'd0;
            walk_base     <= 6'd0;
            walk_total    <= 7'd0;
            walk_history  <= 6'd0;
            walk_issued   <= 7'd0;
            walk_returned <= 7'd0;
            walk_ok       <= 1'b0;
            prev_phase    <= 16'd0;
            lock          <= 1'b0;
        end else begin
            run_q <= cfg_run;
            if (!cfg_run) begin
                state   <= ST_IDLE;
                block   <= 6'd0;
                written <= 7'd0;
                lock    <= 1'b0;
            end else if (new_estimate) begin
                // A new estimate before the last record is written or walked replaces it.
                state    <= ST_DIVIDE;
                div_step <= 4'd0;
            end else begin
                case (state)
                    ST_DIVIDE: begin
                        div_step <= div_step + 4'd1;
                        if (div_step == 4'd15) begin
                            state <= ST_FINISH;
                        end
                    end
                    ST_FINISH: begin
                        state <= ST_WRITE;
                    end
                    ST_WRITE: begin
                        block         <= block + 6'd1;
                        written       <= written_after;
                        walk_base     <= block;
                        walk_history  <= cfg_lock_history;
                        walk_total    <= {1'b0, cfg_lock_history} + ((written_after > {1'b0, cfg_lock_history}) ? 7'd1 : 7'd0);
                        walk_issued   <= 7'd0;
                        walk_returned <= 7'd0;
                        walk_ok       <= 1'b1;
                        if (cfg_lock_history == 6'd0) begin
                            lock  <= 1'b1;
                            state <= ST_IDLE;
                        end else if (written_after < {1'b0, cfg_lock_history}) begin
                            lock  <= 1'b0;
                            state <= ST_IDLE;
                        end else begin
                            state <= ST_WALK;
                        end
                    end
                    ST_WALK: begin
                        if (walk_issue) begin
                            walk_issued <= walk_issued + 7'd1;
                        end
                        if (walk_return) begin
                            walk_returned <= walk_returned + 7'd1;
                            walk_ok       <= record_ok;
                            prev_phase    <= ret_phase;
                        end
                        if (walk_done) begin
                            lock  <= record_ok;
                            state <= ST_IDLE;
                        end
                    end
                    default: begin
                        state <= ST_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
