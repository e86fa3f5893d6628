module hauyne_vpu
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic         dma_req_write,
  input  logic [9:0]   dma_req_addr,
  input  logic [127:0] dma_req_wdata,
  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [127:0] dma_rsp_rdata,

  input  logic         disp_launch_valid,
  output logic         disp_launch_ready,
  input  logic [47:0]  disp_launch_data,
  output logic         disp_retire_valid,
  input  logic         disp_retire_ready,
  output logic [47:0]  disp_retire_data,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int LOCAL0 = (THREADS + 1) / 2;
  localparam int LOCAL1 = THREADS / 2;

  // chains are stitched after placement
  assign scan_out = 8'b0;

  // resets
  logic core_rst_n;
  logic cfg_side_rst_n;
  logic cfg_core_rst_n;

  hv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  hv_reset_sync u_cfg_side_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_side_rst_n)
  );

  hv_reset_sync u_cfg_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (cfg_side_rst_n),
    .rst_out_n (cfg_core_rst_n)
  );

  // dma port
  logic [1:0]          im_req;
  logic [1:0]          im_write;
  logic [1:0][7:0]     im_row;
  logic [1:0][127:0]   im_wdata;
  logic [1:0]          im_grant;
  logic [1:0][127:0]   im_rdata;
  logic                dma_ls_req;
  logic                dma_ls_write;
  logic                dma_ls_pair;
  logic [7:0]          dma_ls_row;
  logic [127:0]        dma_ls_wdata;
  logic                dma_ls_grant;
  logic [3:0][63:0]    lm_rdata;
  logic                dma_writes_pending;

  hv_dma_port u_dma (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .dma_req_valid      (dma_req_valid),
    .dma_req_write      (dma_req_write),
    .dma_rsp_ready      (dma_rsp_ready),
    .dma_req_ready      (dma_req_ready),
    .dma_rsp_valid      (dma_rsp_valid),
    .dma_req_addr       (dma_req_addr),
    .dma_req_wdata      (dma_req_wdata),
    .dma_rsp_rdata      (dma_rsp_rdata),
    .im_req             (im_req),
    .im_write           (im_write),
    .im_row             (im_row),
    .im_wdata           (im_wdata),
    .im_grant           (im_grant),
    .im_rdata           (im_rdata),
    .dma_ls_req         (dma_ls_req),
    .dma_ls_write       (dma_ls_write),
    .dma_ls_pair        (dma_ls_pair),
    .dma_ls_row         (dma_ls_row),
    .dma_ls_wdata       (dma_ls_wdata),
    .dma_ls_grant       (dma_ls_grant),
    .lm_rdata           (lm_rdata),
    .dma_writes_pending (dma_writes_pending)
  );

  // dispatch
  logic [THREADS-1:0][1:0] thread_state;
  logic                    launch_valid;
  logic [2:0]              launch_thread;
  logic [7:0]              launch_pc;
  logic [31:0]             launch_arg;
  logic [THREADS-1:0]      retire_req;
  logic [THREADS-1:0][3:0] retire_status;
  logic [THREADS-1:0][7:0] retire_pc;
  logic [THREADS-1:0]      retire_taken;
  logic [THREADS-1:0]      thread_error;
  logic                    launch_refused;
  logic [1:0][THREADS-1:0] mac_sat_set;

  hv_dispatch #(
    .THREADS (THREADS)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .disp_launch_valid  (disp_launch_valid),
    .disp_retire_ready  (disp_retire_ready),
    .disp_launch_ready  (disp_launch_ready),
    .disp_retire_valid  (disp_retire_valid),
    .disp_launch_data   (disp_launch_data),
    .disp_retire_data   (disp_retire_data),
    .thread_state       (thread_state),
    .launch_valid       (launch_valid),
    .launch_thread      (launch_thread),
    .launch_pc          (launch_pc),
    .launch_arg         (launch_arg),
    .retire_req         (retire_req),
    .retire_status      (retire_status),
    .retire_pc          (retire_pc),
    .retire_taken       (retire_taken),
    .dma_writes_pending (dma_writes_pending),
    .sat_set            (mac_sat_set[0] | mac_sat_set[1]),
    .launch_refused     (launch_refused)
  );

  // register port
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [2:0]  ops_count;

  hv_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_side_rst_n (cfg_side_rst_n),
    .clk            (clk),
    .cfg_core_rst_n (cfg_core_rst_n),
    .core_rst_n     (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_ack        (cfg_ack),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  hv_cfg_regs #(
    .THREADS (THREADS)
  ) u_cfg_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .ops_count      (ops_count),
    .thread_state   (thread_state),
    .thread_error   (thread_error),
    .launch_refused (launch_refused)
  );

  // instruction banks and fetch
  logic [THREADS-1:0]       fetch_req;
  logic [THREADS-1:0][7:0]  fetch_pc;
  logic [THREADS-1:0]       fetch_grant;
  logic [1:0][127:0]        fetch_bundle;
  logic [LOCAL0-1:0]        fetch0_req;
  logic [LOCAL0-1:0][7:0]   fetch0_pc;
  logic [LOCAL0-1:0]        fetch0_grant;
  logic [LOCAL1-1:0]        fetch1_req;
  logic [LOCAL1-1:0][7:0]   fetch1_pc;
  logic [LOCAL1-1:0]        fetch1_grant;
  logic [1:0]               imem_ce;
  logic [1:0]               imem_we;
  logic [1:0][7:0]          imem_addr;
  logic [1:0][127:0]        imem_wdata;

  for (genvar k = 0; k < LOCAL0; k++) begin : gen_fetch0_thread
    assign fetch0_req[k] = fetch_req[2 * k];
    assign fetch0_pc[k] = fetch_pc[2 * k];
    assign fetch_grant[2 * k] = fetch0_grant[k];
  end

  for (genvar k = 0; k < LOCAL1; k++) begin : gen_fetch1_thread
    assign fetch1_req[k] = fetch_req[2 * k + 1];
    assign fetch1_pc[k] = fetch_pc[2 * k + 1];
    assign fetch_grant[2 * k + 1] = fetch1_grant[k];
  end

  hv_fetch #(
    .THREADS (THREADS),
    .BANK    (0)
  ) u_fetch0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch0_req),
    .fetch_pc     (fetch0_pc),
    .fetch_grant  (fetch0_grant),
    .fetch_bundle (fetch_bundle[0]),
    .im_req       (im_req[0]),
    .im_write     (im_write[0]),
    .im_row       (im_row[0]),
    .im_wdata     (im_wdata[0]),
    .im_grant     (im_grant[0]),
    .mem_ce       (imem_ce[0]),
    .mem_we       (imem_we[0]),
    .mem_addr     (imem_addr[0]),
    .mem_wdata    (imem_wdata[0]),
    .mem_rdata    (im_rdata[0])
  );

  hv_fetch #(
    .THREADS (THREADS),
    .BANK    (1)
  ) u_fetch1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch1_req),
    .fetch_pc     (fetch1_pc),
    .fetch_grant  (fetch1_grant),
    .fetch_bundle (fetch_bundle[1]),
    .im_req       (im_req[1]),
    .im_write     (im_write[1]),
    .im_row       (im_row[1]),
    .im_wdata     (im_wdata[1]),
    .im_grant     (im_grant[1]),
    .mem_ce       (imem_ce[1]),
    .mem_we       (imem_we[1]),
    .mem_addr     (imem_addr[1]),
    .mem_wdata    (imem_wdata[1]),
    .mem_rdata    (im_rdata[1])
  );

  hv_sram_256x128 u_imem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (imem_ce[0]),
    .we      (imem_we[0]),
    .addr    (imem_addr[0]),
    .wdata   (imem_wdata[0]),
    .rdata   (im_rdata[0])
  );

  hv_sram_256x128 u_imem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (imem_ce[1]),
    .we      (imem_we[1]),
    .addr    (imem_addr[1]),
    .wdata   (imem_wdata[1]),
    .rdata   (im_rdata[1])
  );

  // thread contexts
  logic                           br_valid;
  logic                           br_taken;
  logic [2:0]                     br_thread;
  logic [7:0]                     br_target;
  logic [THREADS-1:0][3:0]        issue;
  logic [THREADS-1:0]             head_valid;
  logic [THREADS-1:0][3:0]        head_pend;
  logic [THREADS-1:0][3:0][7:0]   head_reads;
  logic [THREADS-1:0][3:0][7:0]   head_writes;
  logic [THREADS-1:0][3:0][3:0]   head_order;
  logic [THREADS-1:0][3:0][31:0]  head_op;
  logic [THREADS-1:0][2:0][1:0]   head_rport_a;
  logic [THREADS-1:0][3:0][1:0]   head_rport_b;
  logic [THREADS-1:0][3:0]        head_wport;
  logic [THREADS-1:0][3:0][2:0]   head_rsel;
  logic [THREADS-1:0][2:0][2:0]   head_fwd_a;
  logic [THREADS-1:0][3:0][2:0]   head_fwd_b;
  logic [THREADS-1:0]             next_valid;
  logic [THREADS-1:0][3:0]        next_has;
  logic [THREADS-1:0][3:0][7:0]   next_reads;
  logic [THREADS-1:0][3:0]        next_free;
  logic [THREADS-1:0][2:0][2:0]   next_fwd_a;
  logic [THREADS-1:0][3:0][2:0]   next_fwd_b;
  logic [THREADS-1:0][7:0]        busy_late;

  for (genvar t = 0; t < THREADS; t++) begin : gen_thread
    hv_thread #(
      .INDEX (t)
    ) u_thread (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .fetch_req     (fetch_req[t]),
      .fetch_pc      (fetch_pc[t]),
      .fetch_grant   (fetch_grant[t]),
      .fetch_bundle  (fetch_bundle[t % 2]),
      .launch_valid  (launch_valid),
      .launch_thread (launch_thread),
      .launch_pc     (launch_pc),
      .br_valid      (br_valid),
      .br_taken      (br_taken),
      .br_thread     (br_thread),
      .br_target     (br_target),
      .issue         (issue[t]),
      .head_valid    (head_valid[t]),
      .head_pend     (head_pend[t]),
      .head_reads    (head_reads[t]),
      .head_writes   (head_writes[t]),
      .head_order    (head_order[t]),
      .head_op       (head_op[t]),
      .head_rport_a  (head_rport_a[t]),
      .head_rport_b  (head_rport_b[t]),
      .head_wport    (head_wport[t]),
      .head_rsel     (head_rsel[t]),
      .head_fwd_a    (head_fwd_a[t]),
      .head_fwd_b    (head_fwd_b[t]),
      .next_valid    (next_valid[t]),
      .next_has      (next_has[t]),
      .next_reads    (next_reads[t]),
      .next_free     (next_free[t]),
      .next_fwd_a    (next_fwd_a[t]),
      .next_fwd_b    (next_fwd_b[t]),
      .busy_late     (busy_late[t]),
      .thread_state  (thread_state[t]),
      .retire_req    (retire_req[t]),
      .retire_status (retire_status[t]),
      .retire_pc     (retire_pc[t]),
      .retire_taken  (retire_taken[t]),
      .thread_error  (thread_error[t])
    );
  end

  // slot packer
  logic                          ls_hold;
  logic [3:0]                    iw_valid;
  logic [3:0][2:0]               iw_thread;
  logic [3:0][31:0]              iw_op;
  logic [2:0][1:0]               iw_rport_a;
  logic [3:0][1:0]               iw_rport_b;
  logic [3:0]                    iw_wport;
  logic [2:0][2:0]               iw_fwd_a;
  logic [3:0][2:0]               iw_fwd_b;
  logic [THREADS-1:0][3:0][2:0]  iw_rsel;

  hv_packer #(
    .THREADS (THREADS)
  ) u_packer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_pend    (head_pend),
    .head_reads   (head_reads),
    .head_writes  (head_writes),
    .head_order   (head_order),
    .head_op      (head_op),
    .head_rport_a (head_rport_a),
    .head_rport_b (head_rport_b),
    .head_wport   (head_wport),
    .head_rsel    (head_rsel),
    .head_fwd_a   (head_fwd_a),
    .head_fwd_b   (head_fwd_b),
    .next_valid   (next_valid),
    .next_has     (next_has),
    .next_reads   (next_reads),
    .next_free    (next_free),
    .next_fwd_a   (next_fwd_a),
    .next_fwd_b   (next_fwd_b),
    .busy_late    (busy_late),
    .ls_hold      (ls_hold),
    .issue        (issue),
    .iw_valid     (iw_valid),
    .iw_thread    (iw_thread),
    .iw_op        (iw_op),
    .iw_rport_a   (iw_rport_a),
    .iw_rport_b   (iw_rport_b),
    .iw_wport     (iw_wport),
    .iw_fwd_a     (iw_fwd_a),
    .iw_fwd_b     (iw_fwd_b),
    .iw_rsel      (iw_rsel),
    .ops_count    (ops_count)
  );

  // register banks and operand network
  logic [THREADS-1:0][3:0][63:0] bank_rdata;
  logic [4:0]                    res_valid;
  logic [4:0][2:0]               res_thread;
  logic [4:0][2:0]               res_reg;
  logic [4:0]                    res_port;
  logic [4:0][63:0]              res_data;
  logic [6:0][2:0]               op_thread;
  logic [6:0][1:0]               op_port;
  logic [6:0][2:0]               op_fwd;
  logic [5:0][63:0]              fwd_data;
  logic [6:0][63:0]              operand;

  for (genvar t = 0; t < THREADS; t++) begin : gen_bank
    hv_regbank #(
      .BANK (t)
    ) u_regbank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rsel       (iw_rsel[t]),
      .rdata      (bank_rdata[t]),
      .res_valid  (res_valid),
      .res_thread (res_thread),
      .res_reg    (res_reg),
      .res_port   (res_port),
      .res_data   (res_data)
    );
  end

  for (genvar s = 0; s < 3; s++) begin : gen_operand
    assign op_thread[2 * s] = iw_thread[s];
    assign op_port[2 * s] = iw_rport_a[s];
    assign op_thread[2 * s + 1] = iw_thread[s];
    assign op_port[2 * s + 1] = iw_rport_b[s];
    assign op_fwd[2 * s] = iw_fwd_a[s];
    assign op_fwd[2 * s + 1] = iw_fwd_b[s];
  end
  assign op_thread[6] = iw_thread[SLOT_LS];
  assign op_port[6] = iw_rport_b[SLOT_LS];
  assign op_fwd[6] = iw_fwd_b[SLOT_LS];

  // forwarding sources in the order of the codes 1 to 6
  logic [63:0] lsu_fwd_first;
  logic [63:0] lsu_fwd_second;
  logic [63:0] shuffle_fwd;

  assign fwd_data[0] = lsu_fwd_first;
  assign fwd_data[1] = lsu_fwd_second;
  assign fwd_data[2] = res_data[3];
  assign fwd_data[3] = res_data[4];
  assign fwd_data[4] = shuffle_fwd;
  assign fwd_data[5] = res_data[2];

  hv_operand_xbar #(
    .THREADS (THREADS)
  ) u_xbar (
    .bank_rdata (bank_rdata),
    .op_thread  (op_thread),
    .op_port    (op_port),
    .op_fwd     (op_fwd),
    .fwd_data   (fwd_data),
    .operand    (operand)
  );

  // units
  hv_mac #(
    .THREADS (THREADS)
  ) u_mac0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (iw_valid[SLOT_MAC0]),
    .rd_thread (iw_thread[SLOT_MAC0]),
    .rd_op     (iw_op[SLOT_MAC0]),
    .rd_wport  (iw_wport[SLOT_MAC0]),
    .rd_opa    (operand[0]),
    .rd_opb    (operand[1]),
    .wb_valid  (res_valid[0]),
    .wb_thread (res_thread[0]),
    .wb_reg    (res_reg[0]),
    .wb_port   (res_port[0]),
    .wb_data   (res_data[0]),
    .sat_set   (mac_sat_set[0])
  );

  hv_mac #(
    .THREADS (THREADS)
  ) u_mac1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (iw_valid[SLOT_MAC1]),
    .rd_thread (iw_thread[SLOT_MAC1]),
    .rd_op     (iw_op[SLOT_MAC1]),
    .rd_wport  (iw_wport[SLOT_MAC1]),
    .rd_opa    (operand[2]),
    .rd_opb    (operand[3]),
    .wb_valid  (res_valid[1]),
    .wb_thread (res_thread[1]),
    .wb_reg    (res_reg[1]),
    .wb_port   (res_port[1]),
    .wb_data   (res_data[1]),
    .sat_set   (mac_sat_set[1])
  );

  hv_shuffle #(
    .THREADS (THREADS)
  ) u_shuffle (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_valid    (iw_valid[SLOT_SHUF]),
    .rd_thread   (iw_thread[SLOT_SHUF]),
    .rd_op       (iw_op[SLOT_SHUF]),
    .rd_wport    (iw_wport[SLOT_SHUF]),
    .rd_opa      (operand[4]),
    .rd_opb      (operand[5]),
    .wb_valid    (res_valid[2]),
    .wb_thread   (res_thread[2]),
    .wb_reg      (res_reg[2]),
    .wb_port     (res_port[2]),
    .wb_data     (res_data[2]),
    .fwd_e3_data (shuffle_fwd),
    .br_valid    (br_valid),
    .br_taken    (br_taken),
    .br_thread   (br_thread),
    .br_target   (br_target)
  );

  // load/store and local store
  logic [3:0]       lm_ce;
  logic [3:0]       lm_we;
  logic [3:0][7:0]  lm_addr;
  logic [3:0][63:0] lm_wdata;
  logic [2:0]       lsu_thread;

  hv_lsu #(
    .THREADS (THREADS)
  ) u_lsu (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_valid      (iw_valid[SLOT_LS]),
    .rd_thread     (iw_thread[SLOT_LS]),
    .rd_op         (iw_op[SLOT_LS]),
    .rd_wport      (iw_wport[SLOT_LS]),
    .rd_opb        (operand[6]),
    .wb_valid      (res_valid[3]),
    .wb_port       (res_port[3]),
    .wb_valid2     (res_valid[4]),
    .wb_port2      (res_port[4]),
    .wb_thread     (lsu_thread),
    .wb_reg        (res_reg[3]),
    .wb_reg2       (res_reg[4]),
    .wb_data       (res_data[3]),
    .wb_data2      (res_data[4]),
    .fwd_e3_data   (lsu_fwd_first),
    .fwd_e3_data2  (lsu_fwd_second),
    .launch_valid  (launch_valid),
    .launch_thread (launch_thread),
    .launch_arg    (launch_arg),
    .lm_ce         (lm_ce),
    .lm_we         (lm_we),
    .lm_addr       (lm_addr),
    .lm_wdata      (lm_wdata),
    .lm_rdata      (lm_rdata),
    .dma_ls_req    (dma_ls_req),
    .dma_ls_write  (dma_ls_write),
    .dma_ls_pair   (dma_ls_pair),
    .dma_ls_row    (dma_ls_row),
    .dma_ls_wdata  (dma_ls_wdata),
    .dma_ls_grant  (dma_ls_grant),
    .ls_hold       (ls_hold)
  );

  assign res_thread[3] = lsu_thread;
  assign res_thread[4] = lsu_thread;

  hv_sram_256x64 u_lmem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lm_ce[0]),
    .we      (lm_we[0]),
    .addr    (lm_addr[0]),
    .wdata   (lm_wdata[0]),
    .rdata   (lm_rdata[0])
  );

  hv_sram_256x64 u_lmem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lm_ce[1]),
    .we      (lm_we[1]),
    .addr    (lm_addr[1]),
    .wdata   (lm_wdata[1]),
    .rdata   (lm_rdata[1])
  );

  hv_sram_256x64 u_lmem2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lm_ce[2]),
    .we      (lm_we[2]),
    .addr    (lm_addr[2]),
    .wdata   (lm_wdata[2]),
    .rdata   (lm_rdata[2])
  );

  hv_sram_256x64 u_lmem3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lm_ce[3]),
    .we      (lm_we[3]),
    .addr    (lm_addr[3]),
    .wdata   (lm_wdata[3]),
    .rdata   (lm_rdata[3])
  );

endmodule
