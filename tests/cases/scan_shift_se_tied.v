// eight short chains with buffers, an inverter, a clock gate and the ring
// clock. The second flip-flop of chain 5 has its SE tied low, so it
// captures D instead of shifting and chain 5 loses the pattern.
module jambolan_tlb(clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire gated_clk;
  wire chain0_q0, chain0_q1;
  wire chain1_q0, chain1_n0, chain1_q1, chain1_q2;
  wire chain2_q0, chain2_q1, chain2_q2, chain2_q3;
  wire chain3_q0, chain3_q1;
  wire chain4_q0, chain4_q1, chain4_q2;
  wire chain5_q0, chain5_q1, chain5_q2, chain5_q3;
  wire chain6_q0, chain6_q1;
  wire chain7_q0, chain7_q1, chain7_q2;

  ICGx1_ASAP7_75t_L chain3_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L chain0_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_q1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  INVx1_ASAP7_75t_SL chain1_inv (.A(chain1_q0), .Y(chain1_n0));
  SDFHx1_ASAP7_75t_L chain1_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_n0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_reg2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_q2), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L chain2_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_reg2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  SDFHx1_ASAP7_75t_L chain2_reg3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_q3), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L chain3_reg0 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_reg1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_q1), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L chain4_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L chain4_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_reg2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_q2), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L chain5_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_reg1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_reg2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  SDFHx1_ASAP7_75t_L chain5_reg3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q2), .QN(chain5_q3));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_q3), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L chain6_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L chain6_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_q1), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L chain7_reg0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L chain7_reg1 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_reg2 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_q2), .Y(scan_out[7]));
endmodule
