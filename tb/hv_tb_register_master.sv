module hv_tb_register_master
  import hv_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        req,
  input  logic        ack,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  int unsigned timeout_cycles = 400;
  int unsigned accesses = 0;
  int unsigned repeats = 0;
  realtime ack_time = 0;
  realtime edge_time = -1.0;
  realtime drive_delay = 1.0;
  event ack_seen;

  int unsigned reset_cycles = 0;
  logic read_pending = 1'b0;
  logic ack_before = 1'b0;
  logic held_ack = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [11:0] read_address = '0;
  logic check_rdata = 1'b0;
  logic [31:0] expected_rdata = '0;

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
  end

  // port rules seen from the master
  always @(posedge cfg_clk) begin
    reset_cycles = cfg_rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 3 && ack)
      bench_fail("cfg_ack high during a register-port reset");
    if (cfg_rst_n && $isunknown(ack))
      bench_fail("cfg_ack unknown");
    if (cfg_rst_n && ack && !ack_before && !req)
      bench_fail("cfg_ack raised without a request");
    ack_before = ack;
  end

  // a read's data stays valid while its acknowledge is high
  always @(posedge cfg_clk) begin
    if (read_pending && ack && $isunknown(rdata))
      bench_fail($sformatf("register read of 0x%03h: cfg_rdata unknown", read_address));
    if (check_rdata && read_pending && ack && rdata !== expected_rdata)
      bench_fail($sformatf("register read of 0x%03h: cfg_rdata 0x%08h while cfg_ack high, expected 0x%08h",
                           read_address, rdata, expected_rdata));
    if (held_ack && read_pending && ack && rdata !== held_rdata)
      bench_fail($sformatf("register read of 0x%03h: cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack high",
                           read_address, held_rdata, rdata));
    held_ack = read_pending && ack;
    held_rdata = rdata;
  end

  // one four-phase access, repeated when a register-port reset aborts it. Outputs change a little
  // after the cfg_clk edge, inside the input-delay budget, so that every simulator sees them at
  // the next edge.
  task automatic access(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int unsigned cycles;
    logic done;

    if ($realtime != edge_time)
      @(posedge cfg_clk);
    done = 1'b0;
    while (!done) begin
      while (!cfg_rst_n || ack)
        @(posedge cfg_clk);

      #(drive_delay);
      write = is_write;
      addr = address;
      wdata = data;
      req = 1'b1;
      read_pending = !is_write;
      read_address = address;

      cycles = 0;
      @(posedge cfg_clk);
      while (cfg_rst_n && !ack) begin
        @(posedge cfg_clk);
        cycles++;
        if (cycles > timeout_cycles)
          bench_fail($sformatf("register access to 0x%03h not acknowledged", address));
      end

      if (ack) begin
        result = rdata;
        ack_time = $realtime;
        -> ack_seen;
        done = 1'b1;
      end else begin
        repeats++;
      end

      #(drive_delay);
      req = 1'b0;
      cycles = 0;
      @(posedge cfg_clk);
      while (ack) begin
        @(posedge cfg_clk);
        cycles++;
        if (cycles > timeout_cycles)
          bench_fail($sformatf("register acknowledge for 0x%03h not lowered", address));
      end
      read_pending = 1'b0;
    end
    edge_time = $realtime;
    accesses++;
  endtask

  // expected read data, checked on every edge with cfg_ack high
  task automatic expect_rdata(input logic enable, input logic [31:0] value);
    check_rdata = enable;
    expected_rdata = value;
  endtask

endmodule
