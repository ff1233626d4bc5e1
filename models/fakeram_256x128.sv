// simulation model of the way macro for the project's own runs
// writes store the whole word, and a write cycle reads the old word
// +way_sram_flip=K stores the K-th write of each instance with bit 64
// inverted, which is the only way to make a parity error in simulation
// +way_sram_flip_from=K does the same to every write from the K-th on, up to
// the L-th with +way_sram_flip_to=L, so that one run can corrupt a word in
// every set
module fakeram_256x128 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);

   output reg [127:0] rd_out;
   input [7:0] addr_in;
   input we_in;
   input [127:0] wd_in;
   input clk;
   input ce_in;

   reg [127:0] mem [0:255];
   integer flip_target;
   integer flip_from;
   integer flip_to;
   integer write_count;

   initial begin
      write_count = 0;
      if (!$value$plusargs("way_sram_flip=%d", flip_target)) flip_target = 0;
      if (!$value$plusargs("way_sram_flip_from=%d", flip_from)) flip_from = 0;
      if (!$value$plusargs("way_sram_flip_to=%d", flip_to)) flip_to = 32'h7fffffff;
   end

   always @(posedge clk) begin
      if (ce_in) begin
         rd_out <= mem[addr_in];
         if (we_in) begin
            write_count <= write_count + 1;
            if (write_count + 1 == flip_target ||
                (flip_from > 0 && write_count + 1 >= flip_from && write_count + 1 <= flip_to))
               mem[addr_in] <= wd_in ^ {63'b0, 1'b1, 64'b0};
            else mem[addr_in] <= wd_in;
         end
      end
   end

endmodule
