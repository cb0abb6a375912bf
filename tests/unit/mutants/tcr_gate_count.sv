// Edges that a clock gate passes, against the cycles in which its group's load condition holds.
module tcr_gate_count (
    input  logic clk,
    input  logic active,
    input  logic load,          // the group loads at the edge that ends this cycle
    input  logic gated_clk
);

    timeunit 1ns;
    timeprecision 1ps;

    int edges = 0;
    int loads = 0;
    int unknown = 0;

    always @(posedge clk) begin
        if (active) begin
            if ($isunknown(load))
                unknown++;
            else if (load)
                loads++;
        end
    end

    always @(posedge gated_clk) begin
        if (active)
            edges++;
    end

    function automatic bit agrees();
        return edges == loads && unknown == 0;
    endfunction

    function automatic string summary();
        return $sformatf("%0d edges for %0d load cycles%s", edges, loads,
                         (unknown != 0) ? $sformatf(", %0d cycles with the load condition unknown", unknown) : "");
    endfunction

endmodule
