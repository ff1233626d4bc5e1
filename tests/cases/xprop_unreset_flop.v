// stand-in for jambolan_tlb whose pg_ack comes from a toggling flip-flop
// that no reset reaches, so it stays unknown. The readies are high and the
// other outputs low.
module jambolan_tlb(clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out, if_req_valid,
    if_req_ready, if_req_va, if_req_asid, if_req_type, if_req_id, if_rsp_valid, if_rsp_id, if_rsp_status,
    if_rsp_rpn, if_rsp_key, if_rsp_prot, if_rsp_seg, if_wake_valid, if_wake_id, if_wake_status, op_req_valid,
    op_req_ready, op_req_va, op_req_asid, op_req_type, op_req_id, op_rsp_valid, op_rsp_id, op_rsp_status,
    op_rsp_rpn, op_rsp_key, op_rsp_prot, op_rsp_seg, op_wake_valid, op_wake_id, op_wake_status, l2_req_valid,
    l2_req_ready, l2_req_cmd, l2_req_addr, l2_req_bits, l2_rsp_valid, l2_rsp_ready, l2_rsp_data, l2_rsp_error,
    l2_cancel, pg_req_valid, pg_req_ready, pg_req_kind, pg_req_vpn, pg_req_asid, pg_ack, pg_cancel,
    ring_in_valid, ring_in_start, ring_in_data, ring_out_valid, ring_out_start, ring_out_data);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input if_req_valid;
  output if_req_ready;
  input [63:0] if_req_va;
  input [11:0] if_req_asid;
  input [1:0] if_req_type;
  input [3:0] if_req_id;
  output if_rsp_valid;
  output [3:0] if_rsp_id;
  output [2:0] if_rsp_status;
  output [39:0] if_rsp_rpn;
  output [3:0] if_rsp_key;
  output [2:0] if_rsp_prot;
  output [3:0] if_rsp_seg;
  output if_wake_valid;
  output [3:0] if_wake_id;
  output [1:0] if_wake_status;
  input op_req_valid;
  output op_req_ready;
  input [63:0] op_req_va;
  input [11:0] op_req_asid;
  input [1:0] op_req_type;
  input [3:0] op_req_id;
  output op_rsp_valid;
  output [3:0] op_rsp_id;
  output [2:0] op_rsp_status;
  output [39:0] op_rsp_rpn;
  output [3:0] op_rsp_key;
  output [2:0] op_rsp_prot;
  output [3:0] op_rsp_seg;
  output op_wake_valid;
  output [3:0] op_wake_id;
  output [1:0] op_wake_status;
  output l2_req_valid;
  input l2_req_ready;
  output l2_req_cmd;
  output [39:0] l2_req_addr;
  output [1:0] l2_req_bits;
  input l2_rsp_valid;
  output l2_rsp_ready;
  input [255:0] l2_rsp_data;
  input l2_rsp_error;
  output l2_cancel;
  input pg_req_valid;
  output pg_req_ready;
  input [1:0] pg_req_kind;
  input [51:0] pg_req_vpn;
  input [11:0] pg_req_asid;
  output pg_ack;
  output pg_cancel;
  input ring_in_valid;
  input ring_in_start;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output ring_out_start;
  output [7:0] ring_out_data;
  wire toggle;

  DFFHQNx1_ASAP7_75t_L ack_reg (.CLK(clk), .D(toggle), .QN(toggle));
  BUFx2_ASAP7_75t_SL ack_buffer (.A(toggle), .Y(pg_ack));

  assign scan_out = 8'b0;
  assign if_req_ready = 1'b1;
  assign {if_rsp_valid, if_rsp_id, if_rsp_status, if_rsp_rpn, if_rsp_key, if_rsp_prot, if_rsp_seg} = 0;
  assign {if_wake_valid, if_wake_id, if_wake_status} = 0;
  assign op_req_ready = 1'b1;
  assign {op_rsp_valid, op_rsp_id, op_rsp_status, op_rsp_rpn, op_rsp_key, op_rsp_prot, op_rsp_seg} = 0;
  assign {op_wake_valid, op_wake_id, op_wake_status} = 0;
  assign {l2_req_valid, l2_req_cmd, l2_req_addr, l2_req_bits, l2_rsp_ready, l2_cancel} = 0;
  assign pg_req_ready = 1'b1;
  assign pg_cancel = 1'b0;
  assign {ring_out_valid, ring_out_start, ring_out_data} = 0;
endmodule
