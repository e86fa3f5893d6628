package hv_pkg;

  // thread numbers are three bits for every THREADS from 4 to 6
  localparam int TID_W = 3;

  // slots
  localparam int SLOT_MAC0 = 0;
  localparam int SLOT_MAC1 = 1;
  localparam int SLOT_SHUF = 2;
  localparam int SLOT_LS = 3;

  // multiply-add opcodes
  localparam logic [3:0] OP_MAC_NOP = 4'd0;
  localparam logic [3:0] OP_MAC4 = 4'd1;
  localparam logic [3:0] OP_MACP = 4'd2;
  localparam logic [3:0] OP_MACD = 4'd3;

  // shuffle and control opcodes
  localparam logic [3:0] OP_SHF_NOP = 4'd0;
  localparam logic [3:0] OP_SHUF = 4'd1;
  localparam logic [3:0] OP_BR = 4'd8;
  localparam logic [3:0] OP_LOOP = 4'd9;
  localparam logic [3:0] OP_END = 4'd10;

  // load/store opcodes
  localparam logic [3:0] OP_LS_NOP = 4'd0;
  localparam logic [3:0] OP_LD = 4'd1;
  localparam logic [3:0] OP_LDW = 4'd2;
  localparam logic [3:0] OP_ST = 4'd3;
  localparam logic [3:0] OP_SETA = 4'd4;

  // branch conditions
  localparam logic [1:0] COND_ALWAYS = 2'd0;
  localparam logic [1:0] COND_NONZERO = 2'd1;
  localparam logic [1:0] COND_ZERO = 2'd2;
  localparam logic [1:0] COND_NEGATIVE = 2'd3;

  // thread states, as THREAD_STATE shows them
  localparam logic [1:0] THREAD_IDLE = 2'd0;
  localparam logic [1:0] THREAD_RUNNING = 2'd1;
  localparam logic [1:0] THREAD_RETIRING = 2'd2;

  // retire status codes
  localparam logic [3:0] STATUS_ENDED = 4'd0;
  localparam logic [3:0] STATUS_ILLEGAL = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_NO_THREAD = 4'd3;

  // field extraction
  function automatic logic [3:0] opcode(input logic [31:0] op);
    return op[31:28];
  endfunction

  function automatic logic [2:0] field_rd(input logic [31:0] op);
    return op[27:25];
  endfunction

  function automatic logic [2:0] field_ra(input logic [31:0] op);
    return op[24:22];
  endfunction

  function automatic logic [2:0] field_rb(input logic [31:0] op);
    return op[21:19];
  endfunction

  function automatic logic [2:0] field_rs(input logic [31:0] op);
    return op[10:8];
  endfunction

  function automatic logic [1:0] field_an(input logic [31:0] op);
    return op[24:23];
  endfunction

  function automatic logic [11:0] field_inc(input logic [31:0] op);
    return op[22:11];
  endfunction

endpackage
