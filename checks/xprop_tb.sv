`timescale 1ns/1ps

module xprop_tb;

  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_REPORTS = 20;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  logic         if_req_valid = 0;
  logic         if_req_ready;
  logic [63:0]  if_req_va = 0;
  logic [11:0]  if_req_asid = 0;
  logic [1:0]   if_req_type = 0;
  logic [3:0]   if_req_id = 0;
  logic         if_rsp_valid;
  logic [3:0]   if_rsp_id;
  logic [2:0]   if_rsp_status;
  logic [39:0]  if_rsp_rpn;
  logic [3:0]   if_rsp_key;
  logic [2:0]   if_rsp_prot;
  logic [3:0]   if_rsp_seg;
  logic         if_wake_valid;
  logic [3:0]   if_wake_id;
  logic [1:0]   if_wake_status;

  logic         op_req_valid = 0;
  logic         op_req_ready;
  logic [63:0]  op_req_va = 0;
  logic [11:0]  op_req_asid = 0;
  logic [1:0]   op_req_type = 0;
  logic [3:0]   op_req_id = 0;
  logic         op_rsp_valid;
  logic [3:0]   op_rsp_id;
  logic [2:0]   op_rsp_status;
  logic [39:0]  op_rsp_rpn;
  logic [3:0]   op_rsp_key;
  logic [2:0]   op_rsp_prot;
  logic [3:0]   op_rsp_seg;
  logic         op_wake_valid;
  logic [3:0]   op_wake_id;
  logic [1:0]   op_wake_status;

  logic         l2_req_valid;
  logic         l2_req_ready = 1;
  logic         l2_req_cmd;
  logic [39:0]  l2_req_addr;
  logic [1:0]   l2_req_bits;
  logic         l2_rsp_valid = 0;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data = 0;
  logic         l2_rsp_error = 0;
  logic         l2_cancel;

  logic         pg_req_valid = 0;
  logic         pg_req_ready;
  logic [1:0]   pg_req_kind = 0;
  logic [51:0]  pg_req_vpn = 0;
  logic [11:0]  pg_req_asid = 0;
  logic         pg_ack;
  logic         pg_cancel;

  logic         ring_in_valid = 0;
  logic         ring_in_start = 0;
  logic [7:0]   ring_in_data = 0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [7:0]   ring_out_data;

  jambolan_tlb dut (.*);

  always #0.5555 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // control outputs of each domain
  wire [23:0] core_controls = {if_req_ready, if_rsp_valid, if_rsp_status, if_wake_valid, if_wake_status,
                               op_req_ready, op_rsp_valid, op_rsp_status, op_wake_valid, op_wake_status,
                               l2_req_valid, l2_req_cmd, l2_rsp_ready, l2_cancel,
                               pg_req_ready, pg_ack, pg_cancel};
  wire [9:0]  ring_controls = {ring_out_valid, ring_out_start, scan_out};

  int core_settled = 0;
  int ring_settled = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  int responses = 0;
  int wakes = 0;
  int l2_requests = 0;
  int acks = 0;
  int ring_bytes = 0;

  task automatic report_unknown(string domain, string names);
    unknown_samples++;
    if (unknown_samples <= MAX_REPORTS) begin
      $error("xprop: unknown %s control output at %.3f ns: %s", domain, $realtime, names);
    end
  endtask

  always @(posedge clk) begin
    core_settled <= rst_n ? core_settled + 1 : 0;
    if (core_settled >= SETTLE_CYCLES) begin
      core_samples++;
      responses += (if_rsp_valid === 1'b1) + (op_rsp_valid === 1'b1);
      wakes += (if_wake_valid === 1'b1) + (op_wake_valid === 1'b1);
      l2_requests += l2_req_valid === 1'b1 && l2_req_ready;
      acks += pg_ack === 1'b1;
      if ($isunknown(core_controls)) begin
        report_unknown("clk", $sformatf("if %b%b%b%b%b op %b%b%b%b%b l2 %b%b%b%b pg %b%b%b",
            if_req_ready, if_rsp_valid, if_rsp_status, if_wake_valid, if_wake_status,
            op_req_ready, op_rsp_valid, op_rsp_status, op_wake_valid, op_wake_status,
            l2_req_valid, l2_req_cmd, l2_rsp_ready, l2_cancel, pg_req_ready, pg_ack, pg_cancel));
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_settled <= ring_rst_n ? ring_settled + 1 : 0;
    if (ring_settled >= SETTLE_CYCLES) begin
      ring_samples++;
      ring_bytes += ring_out_valid === 1'b1;
      if ($isunknown(ring_controls)) begin
        report_unknown("ring_clk", $sformatf("ring_out %b%b scan_out %b", ring_out_valid, ring_out_start, scan_out));
      end
    end
  end

  // l2 answers every read a cycle later with an empty entry, so that walks end in a page fault
  int l2_owed = 0;
  always @(posedge clk) begin
    if (l2_cancel !== 1'b0) begin
      l2_owed <= 0;
    end else begin
      l2_owed <= l2_owed + (l2_req_valid && l2_req_ready) - (l2_rsp_valid && l2_rsp_ready);
    end
  end
  always @(negedge clk) begin
    l2_rsp_valid = l2_owed > 0 && l2_cancel === 1'b0;
  end

  task automatic lookup(bit op, logic [51:0] page, logic [1:0] kind, logic [3:0] id);
    @(negedge clk);
    if (op) begin
      {op_req_valid, op_req_va, op_req_asid, op_req_type, op_req_id} = {1'b1, page, 12'h000, 12'h005, kind, id};
      do @(posedge clk); while (op_req_ready !== 1'b1);
      @(negedge clk) op_req_valid = 0;
    end else begin
      {if_req_valid, if_req_va, if_req_asid, if_req_type, if_req_id} = {1'b1, page, 12'h000, 12'h005, kind, id};
      do @(posedge clk); while (if_req_ready !== 1'b1);
      @(negedge clk) if_req_valid = 0;
    end
  endtask

  task automatic ring_write(logic [5:0] address, logic [31:0] data);
    logic [7:0] frame [7];
    frame = '{8'h00, {2'b10, address}, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    frame[6] = frame[1] ^ frame[2] ^ frame[3] ^ frame[4] ^ frame[5];
    foreach (frame[index]) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_start, ring_in_data} = {1'b1, index == 0, frame[index]};
    end
    @(negedge ring_clk);
    {ring_in_valid, ring_in_start, ring_in_data} = 0;
  endtask

  task automatic purge_page(logic [51:0] page);
    @(negedge clk);
    {pg_req_valid, pg_req_kind, pg_req_vpn, pg_req_asid} = {1'b1, 2'd0, page, 12'h005};
    do @(posedge clk); while (pg_req_ready !== 1'b1);
    @(negedge clk) pg_req_valid = 0;
  endtask

  task automatic traffic(int seed);
    for (int index = 0; index < 4; index++) begin
      lookup(0, 52'h10 + seed + index, 2'd0, index);
      lookup(1, 52'h20 + seed + index, index == 3 ? 2'd2 : 2'd1, index);
    end
    purge_page(52'h10 + seed);
    repeat (200) @(posedge clk);
  endtask

  initial begin
    // both domains in reset
    repeat (8) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (100) @(posedge clk);

    traffic(0);
    ring_write(6'h06, 32'h3);
    traffic(8);

    // core domain alone, in mid-traffic
    fork
      traffic(16);
      begin
        repeat (20) @(posedge clk);
        @(negedge clk) rst_n = 0;
        repeat (6) @(posedge clk);
        @(negedge clk) rst_n = 1;
      end
    join

    // ring domain alone
    @(negedge ring_clk) ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1;
    traffic(24);
    ring_write(6'h06, 32'h3);
    traffic(32);

    $display("xprop: traffic %0d responses, %0d wake-ups, %0d l2 requests, %0d purge acks, %0d ring bytes",
             responses, wakes, l2_requests, acks, ring_bytes);
    $display("xprop: %0d clk samples, %0d ring_clk samples, %0d unknown", core_samples, ring_samples, unknown_samples);
    if (core_samples == 0 || ring_samples == 0) begin
      $error("xprop: no samples taken");
    end
    $display("XPROP %s", unknown_samples == 0 && core_samples > 0 && ring_samples > 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200us;
    $error("xprop: watchdog");
    $finish;
  end

endmodule
