// both edges of the reset are synchronized, so every output of the
// domain changes only at its own clock edge
module tlb_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    assign reset = !stage2;

endmodule
