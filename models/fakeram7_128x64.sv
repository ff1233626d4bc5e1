// simulation model for the project's own runs; +chain_sram_flip=K stores
// the K-th write of each instance with bit 13 inverted, to give the
// testbench a parity error
module fakeram7_128x64 (
    output reg [63:0] rd_out,
    input      [6:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:127];
    reg [31:0] write_count;
    reg [31:0] flip_write;

    initial begin
        write_count = 0;
        if (!$value$plusargs("chain_sram_flip=%d", flip_write)) begin
            flip_write = 0;
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                write_count <= write_count + 1;
                if (write_count + 1 == flip_write) begin
                    memory[addr_in] <= wd_in ^ 64'h2000;
                end
                else begin
                    memory[addr_in] <= wd_in;
                end
            end
        end
    end

endmodule
