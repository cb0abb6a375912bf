// Quarter-wave sine and cosine lookup for both interpolator lanes.
module tcr_sine_table (
    input  logic        clk,
    // Every register here loads in each cycle, so no clock gate takes the scan enable.
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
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
        sin1_index <= phase_index1[6:0] ^ {7{phase_index1[7]}};
        cos1_index <= phase_index1[6:0] ^ {7{!phase_index1[7]}};
        sin0_negative <= phase_index0[8];
        cos0_negative <= phase_index0[8] ^ phase_index0[7];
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

    always_ff @(posedge clk) begin
        sin0 <= sin0_negative ? -sin0_magnitude : sin0_magnitude;
        cos0 <= cos0_negative ? -cos0_magnitude : cos0_magnitude;
        sin1 <= sin1_negative ? -sin1_magnitude : sin1_magnitude;
        cos1 <= cos1_negative ? -cos1_magnitude : cos1_magnitude;
    end

endmodule
