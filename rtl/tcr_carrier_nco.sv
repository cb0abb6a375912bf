// Carrier NCO that advances its phase once for every interpolant emitted.
module tcr_carrier_nco (
    input  logic        clk,
    // The phase loads on the same-cycle strobe and the rest every cycle, so no clock gate takes the scan enable.
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic [31:0] cfg_freq,
    input  logic [31:0] car_prop,
    input  logic [31:0] car_integ,
    input  logic [1:0]  lane_emit,
    output logic [8:0]  phase_index0,   // table index of the lane 0 phase
    output logic [8:0]  phase_index1,   // table index of the lane 1 phase
    output logic [31:0] freq_now
);

    logic [31:0] phase;                 // phase of the next interpolant, 2^32 a turn

    // FREQUENCY IN USE
    logic [31:0] freq_use;

    assign freq_use = cfg_freq + car_integ + car_prop;

    // PHASE CANDIDATES
    logic [31:0] phase_one;
    logic [31:0] phase_two;

    assign phase_one = phase + freq_use;
    assign phase_two = phase + {freq_use[30:0], 1'b0};

    // PHASE ACCUMULATOR
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 32'd0;
        else if (!cfg_run)
            phase <= 32'd0;
        else if (lane_emit[1])
            phase <= phase_two;
        else if (lane_emit[0])
            phase <= phase_one;
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        phase_index0 <= phase[31:23];
        phase_index1 <= phase_one[31:23];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            freq_now <= 32'd0;
        else
            freq_now <= freq_use;
    end

endmodule
