// Loop chain testbench: band-edge filters, detector and both loop filters against the model's outputs.
module tcr_loops_chain_tb #(
    parameter int BE_TAPS = 7
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int COEFS   = (BE_TAPS + 1) / 2;
    localparam int CYCLES  = 3000;                     // as written by the vector generator
    localparam int RESULTS = 2 * CYCLES;

    logic                clk;
    logic                rst_n;
    logic                cfg_run;
    logic [12*COEFS-1:0] cfg_be_coef;
    logic [15:0]         cfg_freq_trim;
    logic [4:0]          tim_kp;
    logic [4:0]          tim_ki;
    logic [4:0]          car_kp;
    logic [4:0]          car_ki;
    logic [1:0]          rot_valid;
    logic [1:0]          rot_ontime;
    logic [11:0]         rot_i0;
    logic [11:0]         rot_q0;
    logic [11:0]         rot_i1;
    logic [11:0]         rot_q1;

    logic                be_valid;
    logic [15:0]         be_upper_i;
    logic [15:0]         be_upper_q;
    logic [15:0]         be_lower_i;
    logic [15:0]         be_lower_q;
    logic                det_valid;
    logic [15:0]         det_et;
    logic [15:0]         det_ef;
    logic [31:0]         tim_prop;
    logic [31:0]         tim_integ;
    logic                tim_upd;
    logic [31:0]         car_prop;
    logic [31:0]         car_integ;
    logic                car_upd;

    tcr_band_edge #(
        .BE_TAPS (BE_TAPS)
    ) u_band_edge (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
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
        .rst_n         (rst_n),
        .scan_en       (1'b0),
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

    tcr_loop_filter u_timing_filter (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .run       (cfg_run),
        .enable    (1'b1),
        .prop_clear (1'b0),
        .kp_shift  (tim_kp),
        .ki_shift  (tim_ki),
        .err_valid (det_valid),
        .err       (det_et),
        .prop      (tim_prop),
        .integ     (tim_integ),
        .upd       (tim_upd)
    );

    tcr_loop_filter u_carrier_filter (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .run       (cfg_run),
        .enable    (1'b1),
        .prop_clear (1'b0),
        .kp_shift  (car_kp),
        .ki_shift  (car_ki),
        .err_valid (det_valid),
        .err       (det_ef),
        .prop      (car_prop),
        .integ     (car_integ),
        .upd       (car_upd)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [51:0]  stimulus [CYCLES];
    logic [159:0] expected [RESULTS];
    int           count;
    int           detector_outputs;
    int           filter_outputs;
    int           errors;

    // OUTPUT CHECK
    // A detector output and the filter update that it causes two cycles later carry one index.
    always @(negedge clk) begin
        if (rst_n && det_valid === 1'b1) begin
            if ({det_et, det_ef} !== expected[detector_outputs][159:128]) begin
                $error("output %0d: et %h ef %h, model %h %h", detector_outputs, det_et, det_ef,
                       expected[detector_outputs][159:144], expected[detector_outputs][143:128]);
                errors++;
            end
            detector_outputs++;
        end
        if (rst_n && tim_upd === 1'b1) begin
            if (car_upd !== 1'b1 || {tim_prop, tim_integ, car_prop, car_integ} !== expected[filter_outputs][127:0]) begin
                $error("update %0d: timing %h %h carrier %h %h, model %h", filter_outputs,
                       tim_prop, tim_integ, car_prop, car_integ, expected[filter_outputs][127:0]);
                errors++;
            end
            filter_outputs++;
        end
    end

    // STIMULUS
    initial begin
        string        folder;
        int           file;
        int           fields;
        logic [131:0] coefficient_word;
        logic [15:0]  trim_word;
        int           gains [4];

        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors folder");
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        file = $fopen({folder, "/params.txt"}, "r");
        if (file == 0)
            $fatal(1, "no params.txt in %s", folder);
        fields = $fscanf(file, "%h %h %d %d %d %d %d", coefficient_word, trim_word, count,
                         gains[0], gains[1], gains[2], gains[3]);
        $fclose(file);
        if (fields != 7)
            $fatal(1, "params.txt holds %0d fields", fields);

        errors           = 0;
        detector_outputs = 0;
        filter_outputs   = 0;
        cfg_be_coef      = coefficient_word[12*COEFS-1:0];
        cfg_freq_trim    = trim_word;
        tim_kp           = 5'(gains[0]);
        tim_ki           = 5'(gains[1]);
        car_kp           = 5'(gains[2]);
        car_ki           = 5'(gains[3]);
        rst_n            = 1'b0;
        cfg_run          = 1'b0;
        rot_valid        = 2'b00;
        rot_ontime       = 2'b00;
        rot_i0           = '0;
        rot_q0           = '0;
        rot_i1           = '0;
        rot_q1           = '0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        cfg_run = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            {rot_valid, rot_ontime, rot_i0, rot_q0, rot_i1, rot_q1} = stimulus[cycle];
            @(negedge clk);
        end
        rot_valid = 2'b00;
        repeat (12) @(negedge clk);

        if (detector_outputs != count || filter_outputs != count)
            errors++;
        $display("tcr_loops_chain BE_TAPS=%0d: %0d detector outputs and %0d filter updates of %0d from the model, %0d errors",
                 BE_TAPS, detector_outputs, filter_outputs, count, errors);
        if (errors != 0)
            $fatal(1, "tcr_loops_chain BE_TAPS=%0d FAIL", BE_TAPS);
        $display("PASS");
        $finish;
    end

endmodule
