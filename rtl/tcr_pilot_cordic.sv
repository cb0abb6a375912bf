// Serial vectoring CORDIC: angle and scaled magnitude of one reference sum or slope product.
module tcr_pilot_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               cfg_run,
    input  logic               start,
    input  logic signed [23:0] in_x,
    input  logic signed [23:0] in_y,
    output logic               busy,        // iterating; a start now would restart it
    output logic               done,        // one cycle, with angle and magnitude
    output logic [15:0]        angle,       // 2^16 a turn
    output logic [24:0]        magnitude    // 1.6468 times the vector length
);

    localparam int ITERATIONS = 14;

    // ARCTANGENT TABLE
    // round(2^16 atan(2^-i) / 2 pi)
    function automatic logic [15:0] arctangent(input logic [3:0] i);
        logic [15:0] value;
        case (i)
            4'd0:    value = 16'd8192;
            4'd1:    value = 16'd4836;
            4'd2:    value = 16'd2555;
            4'd3:    value = 16'd1297;
            4'd4:    value = 16'd651;
            4'd5:    value = 16'd326;
            4'd6:    value = 16'd163;
            4'd7:    value = 16'd81;
            4'd8:    value = 16'd41;
            4'd9:    value = 16'd20;
            4'd10:   value = 16'd10;
            4'd11:   value = 16'd5;
            4'd12:   value = 16'd3;
            default: value = 16'd1;
        endcase
        return value;
    endfunction

    // SEQUENCE
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else if (!cfg_run) begin
            busy <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= busy & (step == 4'(ITERATIONS - 1));
            if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (busy) begin
                step <= step + 4'd1;
                if (step == 4'(ITERATIONS - 1))
                    busy <= 1'b0;
            end
        end
    end

    // ROTATIONS
    // A vector in the left half-plane is turned by half a turn first, so that the
    // iterations, which reach about a quarter turn either way, always converge.
    logic               gated_clk;
    logic signed [24:0] x;
    logic signed [24:0] y;
    logic signed [24:0] x_shifted;
    logic signed [24:0] y_shifted;

    tcr_clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    always_ff @(posedge gated_clk) begin
        if (start) begin
            if (in_x[23]) begin
                x <= -25'(in_x);
                y <= -25'(in_y);
                angle <= 16'h8000;
            end else begin
                x <= 25'(in_x);
                y <= 25'(in_y);
                angle <= 16'h0000;
            end
        end else if (busy) begin
            if (!y[24]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                angle <= angle + arctangent(step);
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                angle <= angle - arctangent(step);
            end
        end
    end

    assign magnitude = x;

endmodule
