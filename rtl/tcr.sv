// Symbol timing and carrier recovery block for one tuner.
module tcr #(
    parameter int BE_TAPS = 5                          // odd, 5 to 11
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        adc_valid,
    input  logic [9:0]  adc_i0,
    input  logic [9:0]  adc_q0,
    input  logic [9:0]  adc_i1,
    input  logic [9:0]  adc_q1,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [11:0] sym_i,
    output logic [11:0] sym_q,
    output logic        sym_pilot,

    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    input  logic [15:0] cfg_in_data,
    input  logic        cfg_in_first,
    input  logic        cfg_in_last,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,
    output logic [15:0] cfg_out_data,
    output logic        cfg_out_first,
    output logic        cfg_out_last,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int COEFS   = (BE_TAPS + 1) / 2;
    localparam int CREDITS = 8;                        // output queue entries behind the interpolator

    // Scan chains are stitched into the netlist after placement.
    assign scan_out = 8'd0;

    // RESET
    logic rst_n_sync;

    tcr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .rst_n_sync (rst_n_sync)
    );

    // CONFIGURATION AND STATUS
    logic                cfg_run;
    logic                cfg_capture_start;
    logic                cfg_timing_loop;
    logic                cfg_carrier_loop;
    logic                cfg_phase_en;
    logic [7:0]          cfg_lag;
    logic [31:0]         cfg_step;
    logic [31:0]         cfg_freq;
    logic [4:0]          cfg_tim_kp;
    logic [4:0]          cfg_tim_ki;
    logic [4:0]          cfg_car_kp;
    logic [4:0]          cfg_car_ki;
    logic                cfg_fine_freq;
    logic                cfg_fine_switch;
    logic [4:0]          cfg_fine_kp;
    logic [4:0]          cfg_fine_ki;
    logic [17:0]         cfg_scramble_a;
    logic [17:0]         cfg_scramble_b;
    logic [15:0]         cfg_freq_trim;
    logic [15:0]         cfg_est_min;
    logic [7:0]          cfg_lock_phase_step;
    logic [5:0]          cfg_lock_history;
    logic [12*COEFS-1:0] cfg_be_coef;
    logic                desc_push;
    logic [15:0]         desc_data;
    logic                origin_write;
    logic [15:0]         origin_value;

    logic                inc_sample_drop;
    logic                inc_ring_overflow;
    logic                inc_held_release;
    logic                inc_ring_stall;
    logic                inc_output_stall;
    logic                inc_symbol_out;
    logic                capture_busy;
    logic                capture_done;
    logic                lock;
    logic                desc_full;
    logic                desc_empty;
    logic [31:0]         step_now;
    logic [31:0]         freq_now;
    logic [15:0]         phase_est;
    logic [15:0]         frame_count;

    logic                cap_rd_req;
    logic [8:0]          cap_rd_addr;
    logic                cap_rd_valid;
    logic [19:0]         cap_rd_data;
    logic                lock_rd_req;
    logic [5:0]          lock_rd_addr;
    logic                lock_rd_valid;
    logic [63:0]         lock_rd_data;

    tcr_cfg #(
        .BE_TAPS (BE_TAPS)
    ) u_cfg (
        .clk                 (clk),
        .rst_n               (rst_n_sync),
        .scan_en             (scan_en),
        .cfg_in_valid        (cfg_in_valid),
        .cfg_in_ready        (cfg_in_ready),
        .cfg_in_data         (cfg_in_data),
        .cfg_in_first        (cfg_in_first),
        .cfg_in_last         (cfg_in_last),
        .cfg_out_valid       (cfg_out_valid),
        .cfg_out_ready       (cfg_out_ready),
        .cfg_out_data        (cfg_out_data),
        .cfg_out_first       (cfg_out_first),
        .cfg_out_last        (cfg_out_last),
        .cfg_run             (cfg_run),
        .cfg_capture_start   (cfg_capture_start),
        .cfg_timing_loop     (cfg_timing_loop),
        .cfg_carrier_loop    (cfg_carrier_loop),
        .cfg_phase_en        (cfg_phase_en),
        .cfg_fine_freq       (cfg_fine_freq),
        .cfg_fine_switch     (cfg_fine_switch),
        .cfg_lag             (cfg_lag),
        .cfg_step            (cfg_step),
        .cfg_freq            (cfg_freq),
        .cfg_tim_kp          (cfg_tim_kp),
        .cfg_tim_ki          (cfg_tim_ki),
        .cfg_car_kp          (cfg_car_kp),
        .cfg_car_ki          (cfg_car_ki),
        .cfg_fine_kp         (cfg_fine_kp),
        .cfg_fine_ki         (cfg_fine_ki),
        .cfg_scramble_a      (cfg_scramble_a),
        .cfg_scramble_b      (cfg_scramble_b),
        .cfg_freq_trim       (cfg_freq_trim),
        .cfg_est_min         (cfg_est_min),
        .cfg_lock_phase_step (cfg_lock_phase_step),
        .cfg_lock_history    (cfg_lock_history),
        .cfg_be_coef         (cfg_be_coef),
        .desc_push           (desc_push),
        .desc_data           (desc_data),
        .origin_write        (origin_write),
        .origin_value        (origin_value),
        .inc_sample_drop     (inc_sample_drop),
        .inc_ring_overflow   (inc_ring_overflow),
        .inc_held_release    (inc_held_release),
        .inc_ring_stall      (inc_ring_stall),
        .inc_output_stall    (inc_output_stall),
        .inc_symbol_out      (inc_symbol_out),
        .capture_busy        (capture_busy),
        .capture_done        (capture_done),
        .lock                (lock),
        .desc_full           (desc_full),
        .desc_empty          (desc_empty),
        .step_now            (step_now),
        .freq_now            (freq_now),
        .phase_est           (phase_est),
        .frame_count         (frame_count),
        .cap_rd_req          (cap_rd_req),
        .cap_rd_addr         (cap_rd_addr),
        .cap_rd_valid        (cap_rd_valid),
        .cap_rd_data         (cap_rd_data),
        .lock_rd_req         (lock_rd_req),
        .lock_rd_addr        (lock_rd_addr),
        .lock_rd_valid       (lock_rd_valid),
        .lock_rd_data        (lock_rd_data)
    );

    // LOOP OUTPUTS
    logic [31:0] tim_prop;
    logic [31:0] tim_integ;
    logic        tim_upd;
    logic [31:0] car_prop;
    logic [31:0] car_integ;
    logic        car_upd;

    // SAMPLE RING AND WINDOW
    logic            win_valid;
    logic [5:0][9:0] win_i;
    logic [5:0][9:0] win_q;

    tcr_sample_ring u_sample_ring (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .scan_en           (scan_en),
        .adc_valid         (adc_valid),
        .adc_i0            (adc_i0),
        .adc_q0            (adc_q0),
        .adc_i1            (adc_i1),
        .adc_q1            (adc_q1),
        .cfg_run           (cfg_run),
        .cfg_capture_start (cfg_capture_start),
        .cfg_lag           (cfg_lag),
        .cap_rd_req        (cap_rd_req),
        .cap_rd_addr       (cap_rd_addr),
        .cap_rd_valid      (cap_rd_valid),
        .cap_rd_data       (cap_rd_data),
        .win_valid         (win_valid),
        .win_i             (win_i),
        .win_q             (win_q),
        .inc_sample_drop   (inc_sample_drop),
        .capture_busy      (capture_busy),
        .capture_done      (capture_done)
    );

    // TIMING NCO AND INTERPOLATOR
    logic [1:0]  lane_emit;
    logic [1:0]  nco_valid;
    logic [1:0]  nco_ontime;
    logic [1:0]  nco_base0;
    logic        nco_base1;
    logic [9:0]  mu_copy_i0;
    logic [9:0]  mu_copy_q0;
    logic [9:0]  mu_copy_i1;
    logic [9:0]  mu_copy_q1;

    tcr_timing_nco u_timing_nco (
        .clk        (clk),
        .scan_en    (scan_en),
        .rst_n      (rst_n_sync),
        .cfg_run    (cfg_run),
        .cfg_step   (cfg_step),
        .tim_prop   (tim_prop),
        .tim_integ  (tim_integ),
        .tim_upd    (tim_upd),
        .win_valid  (win_valid),
        .lane_emit  (lane_emit),
        .nco_valid  (nco_valid),
        .nco_ontime (nco_ontime),
        .nco_base0  (nco_base0),
        .nco_base1  (nco_base1),
        .mu_copy_i0 (mu_copy_i0),
        .mu_copy_q0 (mu_copy_q0),
        .mu_copy_i1 (mu_copy_i1),
        .mu_copy_q1 (mu_copy_q1),
        .step_now   (step_now)
    );

    logic [1:0]  far_valid;
    logic [1:0]  far_ontime;
    logic [11:0] far_i0;
    logic [11:0] far_q0;
    logic [11:0] far_i1;
    logic [11:0] far_q1;

    tcr_farrow u_farrow (
        .clk        (clk),
        .scan_en    (scan_en),
        .rst_n      (rst_n_sync),
        .cfg_run    (cfg_run),
        .win_i      (win_i),
        .win_q      (win_q),
        .nco_valid  (nco_valid),
        .nco_ontime (nco_ontime),
        .nco_base0  (nco_base0),
        .nco_base1  (nco_base1),
        .mu_copy_i0 (mu_copy_i0),
        .mu_copy_q0 (mu_copy_q0),
        .mu_copy_i1 (mu_copy_i1),
        .mu_copy_q1 (mu_copy_q1),
        .far_valid  (far_valid),
        .far_ontime (far_ontime),
        .far_i0     (far_i0),
        .far_q0     (far_q0),
        .far_i1     (far_i1),
        .far_q1     (far_q1)
    );

    // CARRIER NCO AND DEROTATOR
    logic [8:0]  phase_index0;
    logic [8:0]  phase_index1;
    logic [11:0] sin0;
    logic [11:0] cos0;
    logic [11:0] sin1;
    logic [11:0] cos1;

    tcr_carrier_nco u_carrier_nco (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n_sync),
        .cfg_run      (cfg_run),
        .cfg_freq     (cfg_freq),
        .car_prop     (car_prop),
        .car_integ    (car_integ),
        .lane_emit    (lane_emit),
        .phase_index0 (phase_index0),
        .phase_index1 (phase_index1),
        .freq_now     (freq_now)
    );

    tcr_sine_table u_sine_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .lane1_valid  (nco_valid[1]),
        .phase_index0 (phase_index0),
        .phase_index1 (phase_index1),
        .sin0         (sin0),
        .cos0         (cos0),
        .sin1         (sin1),
        .cos1         (cos1)
    );

    logic [1:0]  rot_valid;
    logic [1:0]  rot_ontime;
    logic [11:0] rot_i0;
    logic [11:0] rot_q0;
    logic [11:0] rot_i1;
    logic [11:0] rot_q1;

    tcr_derotator u_derotator (
        .clk        (clk),
        .scan_en    (scan_en),
        .rst_n      (rst_n_sync),
        .cfg_run    (cfg_run),
        .far_valid  (far_valid),
        .far_ontime (far_ontime),
        .far_i0     (far_i0),
        .far_q0     (far_q0),
        .far_i1     (far_i1),
        .far_q1     (far_q1),
        .sin0       (sin0),
        .cos0       (cos0),
        .sin1       (sin1),
        .cos1       (cos1),
        .rot_valid  (rot_valid),
        .rot_ontime (rot_ontime),
        .rot_i0     (rot_i0),
        .rot_q0     (rot_q0),
        .rot_i1     (rot_i1),
        .rot_q1     (rot_q1)
    );

    // BAND-EDGE FILTERS, DETECTOR AND LOOP FILTERS
    logic        be_valid;
    logic [15:0] be_upper_i;
    logic [15:0] be_upper_q;
    logic [15:0] be_lower_i;
    logic [15:0] be_lower_q;
    logic        det_valid;
    logic [15:0] det_et;
    logic [15:0] det_ef;

    tcr_band_edge #(
        .BE_TAPS (BE_TAPS)
    ) u_band_edge (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .scan_en     (scan_en),
        .cfg_run     (cfg_run),
        .cfg_be_coef (cfg_be_coef),
        .rot_valid   (rot_valid),
        .rot_ontime  (rot_ontime),
        .rot_i0      (rot_i0),
        .rot_q0      (rot_q0),
        .rot_i1      (rot_i1),
        .rot_q1      (rot_q1),
        .be_valid    (be_valid),
        .be_upper_i  (be_upper_i),
        .be_upper_q  (be_upper_q),
        .be_lower_i  (be_lower_i),
        .be_lower_q  (be_lower_q)
    );

    tcr_detector u_detector (
        .clk           (clk),
        .rst_n         (rst_n_sync),
        .scan_en       (scan_en),
        .cfg_run       (cfg_run),
        .cfg_freq_trim (cfg_freq_trim),
        .be_valid      (be_valid),
        .be_upper_i    (be_upper_i),
        .be_upper_q    (be_upper_q),
        .be_lower_i    (be_lower_i),
        .be_lower_q    (be_lower_q),
        .det_valid     (det_valid),
        .det_et        (det_et),
        .det_ef        (det_ef)
    );

    tcr_loop_filter u_timing_loop (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n_sync),
        .run       (cfg_run),
        .enable    (cfg_timing_loop),
        .prop_clear (1'b0),
        .kp_shift  (cfg_tim_kp),
        .ki_shift  (cfg_tim_ki),
        .err_valid (det_valid),
        .err       (det_et),
        .prop      (tim_prop),
        .integ     (tim_integ),
        .upd       (tim_upd)
    );

    // CARRIER ERROR SOURCE
    // The band-edge power difference pulls the carrier in; with FINE_FREQ the phase slope
    // inside the reference blocks takes over, once per block and with its own gains.
    logic        slope_valid;
    logic [15:0] slope_err;
    logic        carrier_err_valid;
    logic [15:0] carrier_err;
    logic [4:0]  carrier_kp;
    logic [4:0]  carrier_ki;

    assign carrier_err_valid = cfg_fine_freq ? slope_valid : det_valid;
    assign carrier_err       = cfg_fine_freq ? slope_err : det_ef;
    assign carrier_kp        = cfg_fine_freq ? cfg_fine_kp : cfg_car_kp;
    assign carrier_ki        = cfg_fine_freq ? cfg_fine_ki : cfg_car_ki;

    // The carrier NCO adds the carrier loop's outputs in every cycle, so its update pulse is
    // not used.
    tcr_loop_filter u_carrier_loop (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n_sync),
        .run       (cfg_run),
        .enable    (cfg_carrier_loop),
        .prop_clear (cfg_fine_switch),
        .kp_shift  (carrier_kp),
        .ki_shift  (carrier_ki),
        .err_valid (carrier_err_valid),
        .err       (carrier_err),
        .prop      (car_prop),
        .integ     (car_integ),
        .upd       (car_upd)
    );

    // REFERENCE PHASE
    logic        grid_valid;
    logic [11:0] grid_i;
    logic [11:0] grid_q;
    logic        grid_ref_first;
    logic        grid_header;
    logic        grid_last;
    logic        grid_cut;
    logic [3:0]  grid_tag;
    logic        grid_wait;
    logic [3:0]  grid_open_tag;
    logic        eq_valid;
    logic [3:0]  eq_tag;
    logic [15:0] eq_phase;
    logic        eq_held;
    logic        eq_pop;
    logic        eq_flush;
    logic        eq_overflow;
    logic        est_valid;
    logic [15:0] est_phase;
    logic [15:0] est_mag;

    tcr_pilot_phase u_pilot_phase (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .cfg_run        (cfg_run),
        .cfg_phase_en   (cfg_phase_en),
        .cfg_est_min    (cfg_est_min),
        .cfg_scramble_a (cfg_scramble_a),
        .cfg_scramble_b (cfg_scramble_b),
        .desc_push      (desc_push),
        .desc_data      (desc_data),
        .origin_write   (origin_write),
        .origin_value   (origin_value),
        .rot_valid      (rot_valid),
        .rot_ontime     (rot_ontime),
        .rot_i0         (rot_i0),
        .rot_q0         (rot_q0),
        .rot_i1         (rot_i1),
        .rot_q1         (rot_q1),
        .grid_valid     (grid_valid),
        .grid_i         (grid_i),
        .grid_q         (grid_q),
        .grid_ref_first (grid_ref_first),
        .grid_header    (grid_header),
        .grid_last      (grid_last),
        .grid_cut       (grid_cut),
        .grid_tag       (grid_tag),
        .grid_wait      (grid_wait),
        .grid_open_tag  (grid_open_tag),
        .eq_valid       (eq_valid),
        .eq_tag         (eq_tag),
        .eq_phase       (eq_phase),
        .eq_held        (eq_held),
        .eq_pop         (eq_pop),
        .eq_flush       (eq_flush),
        .eq_overflow    (eq_overflow),
        .est_valid      (est_valid),
        .est_phase      (est_phase),
        .est_mag        (est_mag),
        .slope_valid    (slope_valid),
        .slope_err      (slope_err),
        .phase_est      (phase_est),
        .frame_count    (frame_count),
        .desc_full      (desc_full),
        .desc_empty     (desc_empty)
    );

    // PILOT RING, PHASE INTERPOLATION AND OUTPUT
    logic        cmd_valid;
    logic [1:0]  cmd_mode;
    logic [15:0] cmd_left;
    logic [15:0] cmd_right;
    logic [12:0] cmd_distance;
    logic        cmd_left_header;
    logic        cmd_ready;
    logic        ring_valid;
    logic        ring_first;
    logic        ring_ref;
    logic [11:0] ring_i;
    logic [11:0] ring_q;
    logic        credit_return;
    logic        interp_valid;
    logic [11:0] interp_i;
    logic [11:0] interp_q;
    logic        interp_pilot;

    tcr_pilot_ring #(
        .CREDITS (CREDITS)
    ) u_pilot_ring (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .scan_en           (scan_en),
        .cfg_run           (cfg_run),
        .cfg_phase_en      (cfg_phase_en),
        .grid_valid        (grid_valid),
        .grid_i            (grid_i),
        .grid_q            (grid_q),
        .grid_ref_first    (grid_ref_first),
        .grid_header       (grid_header),
        .grid_last         (grid_last),
        .grid_cut          (grid_cut),
        .grid_tag          (grid_tag),
        .grid_wait         (grid_wait),
        .grid_open_tag     (grid_open_tag),
        .eq_valid          (eq_valid),
        .eq_tag            (eq_tag),
        .eq_phase          (eq_phase),
        .eq_held           (eq_held),
        .eq_pop            (eq_pop),
        .eq_flush          (eq_flush),
        .eq_overflow       (eq_overflow),
        .cmd_valid         (cmd_valid),
        .cmd_mode          (cmd_mode),
        .cmd_left          (cmd_left),
        .cmd_right         (cmd_right),
        .cmd_distance      (cmd_distance),
        .cmd_left_header   (cmd_left_header),
        .cmd_ready         (cmd_ready),
        .out_valid         (ring_valid),
        .out_first         (ring_first),
        .out_ref           (ring_ref),
        .out_i             (ring_i),
        .out_q             (ring_q),
        .credit_return     (credit_return),
        .inc_ring_overflow (inc_ring_overflow),
        .inc_held_release  (inc_held_release),
        .inc_ring_stall    (inc_ring_stall)
    );

    tcr_phase_interp u_phase_interp (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n_sync),
        .cfg_run         (cfg_run),
        .cfg_phase_en    (cfg_phase_en),
        .cmd_valid       (cmd_valid),
        .cmd_mode        (cmd_mode),
        .cmd_left        (cmd_left),
        .cmd_right       (cmd_right),
        .cmd_distance    (cmd_distance),
        .cmd_left_header (cmd_left_header),
        .cmd_ready       (cmd_ready),
        .in_valid        (ring_valid),
        .in_first        (ring_first),
        .in_ref          (ring_ref),
        .in_i            (ring_i),
        .in_q            (ring_q),
        .out_valid       (interp_valid),
        .out_i           (interp_i),
        .out_q           (interp_q),
        .out_pilot       (interp_pilot)
    );

    tcr_symbol_out #(
        .DEPTH (CREDITS)
    ) u_symbol_out (
        .clk              (clk),
        .scan_en          (scan_en),
        .rst_n            (rst_n_sync),
        .cfg_run          (cfg_run),
        .in_valid         (interp_valid),
        .in_i             (interp_i),
        .in_q             (interp_q),
        .in_pilot         (interp_pilot),
        .credit_return    (credit_return),
        .sym_valid        (sym_valid),
        .sym_i            (sym_i),
        .sym_q            (sym_q),
        .sym_pilot        (sym_pilot),
        .sym_ready        (sym_ready),
        .inc_symbol_out   (inc_symbol_out),
        .inc_output_stall (inc_output_stall)
    );

    // LOCK DETECTOR
    tcr_lock_detect u_lock_detect (
        .clk                 (clk),
        .rst_n               (rst_n_sync),
        .scan_en             (scan_en),
        .cfg_run             (cfg_run),
        .cfg_est_min         (cfg_est_min),
        .cfg_lock_phase_step (cfg_lock_phase_step),
        .cfg_lock_history    (cfg_lock_history),
        .est_valid           (est_valid),
        .est_phase           (est_phase),
        .est_mag             (est_mag),
        .det_valid           (det_valid),
        .det_et              (det_et),
        .det_ef              (det_ef),
        .lock_rd_req         (lock_rd_req),
        .lock_rd_addr        (lock_rd_addr),
        .lock_rd_valid       (lock_rd_valid),
        .lock_rd_data        (lock_rd_data),
        .lock                (lock)
    );

endmodule
