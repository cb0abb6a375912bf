// Quarter-wave sine and cosine lookup for both interpolator lanes.
module tcr_sine_table (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        lane1_valid,    // phase_index1 belongs to a lane 1 interpolant
    input  logic [8:0]  phase_index0,
    input  logic [8:0]  phase_index1,
    output logic [11:0] sin0,
    output logic [11:0] cos0,
    output logic [11:0] sin1,
    output logic [11:0] cos1
);

    `include "tcr_sine_rom.svh"

    // QUADRANT FOLDING
    // The table holds sin at odd multiples of half an index step, so a
    // mirrored quadrant reads it at the bitwise inverted index.
    logic [6:0] sin0_index;
    logic [6:0] cos0_index;
    logic [6:0] sin1_index;
    logic [6:0] cos1_index;
    logic       sin0_negative;
    logic       cos0_negative;
    logic       sin1_negative;
    logic       cos1_negative;

    always_ff @(posedge clk) begin
        sin0_index <= phase_index0[6:0] ^ {7{phase_index0[7]}};
        cos0_index <= phase_index0[6:0] ^ {7{!phase_index0[7]}};
        sin0_negative <= phase_index0[8];
        cos0_negative <= phase_index0[8] ^ phase_index0[7];
    end

    // LANE 1 FOLDING
    // The lane 1 index loads only with a lane 1 interpolant, so the lookup and the derotator
    // behind it stay still while the lane is idle.
    logic lane1_index_clk;

    tcr_clock_gate u_lane1_index_gate (
        .clk         (clk),
        .enable      (lane1_valid),
        .test_enable (scan_en),
        .gated_clk   (lane1_index_clk)
    );

    always_ff @(posedge lane1_index_clk) begin
        sin1_index <= phase_index1[6:0] ^ {7{phase_index1[7]}};
        cos1_index <= phase_index1[6:0] ^ {7{!phase_index1[7]}};
        sin1_negative <= phase_index1[8];
        cos1_negative <= phase_index1[8] ^ phase_index1[7];
    end

    // LOOKUP AND SIGN
    logic [11:0] sin0_magnitude;
    logic [11:0] cos0_magnitude;
    logic [11:0] sin1_magnitude;
    logic [11:0] cos1_magnitude;

    assign sin0_magnitude = sine_quarter(sin0_index);
    assign cos0_magnitude = sine_quarter(cos0_index);
    assign sin1_magnitude = sine_quarter(sin1_index);
    assign cos1_magnitude = sine_quarter(cos1_index);

    // sin1 and cos1 reload an unchanged value while the lane 1 index is held, so they keep the free clock.
    always_ff @(posedge clk) begin
        sin0 <= sin0_negative ? -sin0_magnitude : sin0_magnitude;
        cos0 <= cos0_negative ? -cos0_magnitude : cos0_magnitude;
        sin1 <= sin1_negative ? -sin1_magnitude : sin1_magnitude;
        cos1 <= cos1_negative ? -cos1_magnitude : cos1_magnitude;
    end

endmodule
