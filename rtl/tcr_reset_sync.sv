// Reset synchronizer: asserts at once, releases two clock edges after rst_n rises.
module tcr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    output logic rst_n_sync
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Shift mode holds the synchronized reset inactive so that chains shift through every flop.
    assign rst_n_sync = stage2 | scan_en;

endmodule
