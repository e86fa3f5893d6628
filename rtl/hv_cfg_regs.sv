module hv_cfg_regs
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_access,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,
  input  logic [2:0]              ops_count,
  input  logic [THREADS-1:0][1:0] thread_state,
  input  logic [THREADS-1:0]      thread_error,
  input  logic                    launch_refused
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_SCRATCH = 10'h002;
  localparam logic [9:0] WORD_THREAD_STATE = 10'h004;
  localparam logic [9:0] WORD_ERROR = 10'h005;
  localparam logic [9:0] WORD_CYCLES = 10'h008;
  localparam logic [9:0] WORD_OPS = 10'h009;

  localparam logic [31:0] ID_VALUE = {24'h485601, 5'd0, 3'(THREADS)};

  // byte offset bits 1:0 are ignored
  logic [9:0] word;

  assign word = reg_addr[11:2];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] byte_offset;
  assign byte_offset = reg_addr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  logic write_control;
  logic write_scratch;
  logic write_error;
  logic write_cycles;
  logic write_ops;

  assign write_control = reg_access && reg_write && word == WORD_CONTROL;
  assign write_scratch = reg_access && reg_write && word == WORD_SCRATCH;
  assign write_error = reg_access && reg_write && word == WORD_ERROR;
  assign write_cycles = reg_access && reg_write && word == WORD_CYCLES;
  assign write_ops = reg_access && reg_write && word == WORD_OPS;

  logic                control;
  logic [31:0]         scratch;
  logic [THREADS-1:0]  thread_failed;
  logic                refused;
  logic [31:0]         cycles;
  logic [31:0]         ops;
  logic                active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 1'b1;
      scratch <= '0;
    end else begin
      if (write_control) begin
        control <= reg_wdata[0];
      end
      if (write_scratch) begin
        scratch <= reg_wdata;
      end
    end
  end

  // write one to clear; a new event in the same cycle stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_failed <= '0;
      refused <= 1'b0;
    end else if (write_error) begin
      thread_failed <= (thread_failed & ~reg_wdata[THREADS-1:0]) | thread_error;
      refused <= (refused & ~reg_wdata[16]) | launch_refused;
    end else begin
      thread_failed <= thread_failed | thread_error;
      refused <= refused | launch_refused;
    end
  end

  // performance counters, a write wins over counting
  always_comb begin
    active = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      active = active | (thread_state[t] != THREAD_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (write_cycles) begin
      cycles <= reg_wdata;
    end else if (control && active) begin
      cycles <= cycles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops <= '0;
    end else if (write_ops) begin
      ops <= reg_wdata;
    end else if (control) begin
      ops <= ops + 32'(ops_count);
    end
  end

  // read data in the access cycle
  always_comb begin
    reg_rdata = '0;
    case (word)
      WORD_ID: reg_rdata = ID_VALUE;
      WORD_CONTROL: reg_rdata[0] = control;
      WORD_SCRATCH: reg_rdata = scratch;
      WORD_THREAD_STATE: reg_rdata[2*THREADS-1:0] = thread_state;
      WORD_ERROR: reg_rdata = {15'd0, refused, 16'(thread_failed)};
      WORD_CYCLES: reg_rdata = cycles;
      WORD_OPS: reg_rdata = ops;
      default: reg_rdata = '0;
    endcase
  end

endmodule
