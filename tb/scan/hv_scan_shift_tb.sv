`timescale 1ns / 1ps

module hv_scan_shift_tb;

  localparam int Chains = 8;
  localparam int Extra = 256;
  localparam real HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  hauyne_vpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .dma_req_valid(1'b0),
    .dma_req_ready(),
    .dma_req_write(1'b0),
    .dma_req_addr('0),
    .dma_req_wdata('0),
    .dma_rsp_valid(),
    .dma_rsp_ready(1'b0),
    .dma_rsp_rdata(),
    .disp_launch_valid(1'b0),
    .disp_launch_ready(),
    .disp_launch_data('0),
    .disp_retire_valid(),
    .disp_retire_ready(1'b0),
    .disp_retire_data(),
    .cfg_req(1'b0),
    .cfg_ack(),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks run in phase at the shift period
  always #(HalfPeriod) clk = ~clk;
  always #(HalfPeriod) cfg_clk = ~cfg_clk;

  int length [Chains];
  int longest;
  bit pattern [Chains][$];
  int checked [Chains];
  int errors;

  // chain lengths from the chain file of the layout
  initial begin
    string path;
    string line;
    int handle;
    int chain;
    int position;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    foreach (length[index]) length[index] = 0;
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d", chain, position) != 2) $fatal(1, "unread line in %s: %s", path, line);
      if (chain < 0 || chain >= Chains) $fatal(1, "chain %0d out of range", chain);
      if (position + 1 > length[chain]) length[chain] = position + 1;
    end
    $fclose(handle);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] == 0) $fatal(1, "chain %0d has no flop in %s", index, path);
      if (length[index] > longest) longest = length[index];
    end
  end

  // a pseudo-random pattern goes in on the falling edge, and each output is compared with the bit that
  // went in one chain length earlier, inverted once for each flop
  initial begin
    logic [31:0] state;
    logic expected;
    errors = 0;
    state = 32'h1d87_2b41;
    foreach (checked[index]) checked[index] = 0;
    #1;
    for (int cycle = 0; cycle < longest + Extra; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < Chains; index++) begin
        if (cycle >= length[index]) begin
          expected = pattern[index][cycle - length[index]] ^ length[index][0];
          if (scan_out[index] !== expected) begin
            if (errors < 20) $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            errors++;
          end
          checked[index]++;
        end
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[index].push_back(state[0]);
        scan_in[index] = state[0];
      end
    end
    for (int index = 0; index < Chains; index++) begin
      $display("chain %0d: %0d flops, %0d bits compared", index, length[index], checked[index]);
    end
    if (errors != 0) $fatal(1, "scan shift: %0d mismatches", errors);
    $display("scan shift: %0d chains pass", Chains);
    $finish;
  end

endmodule
