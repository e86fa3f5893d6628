module hv_lsu
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rd_valid,
  input  logic [2:0]       rd_thread,
  input  logic [31:0]      rd_op,
  input  logic             rd_wport,
  input  logic [63:0]      rd_opb,
  output logic             wb_valid,
  output logic             wb_port,
  output logic             wb_valid2,
  output logic             wb_port2,
  output logic [2:0]       wb_thread,
  output logic [2:0]       wb_reg,
  output logic [2:0]       wb_reg2,
  output logic [63:0]      wb_data,
  output logic [63:0]      wb_data2,
  input  logic             launch_valid,
  input  logic [2:0]       launch_thread,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      launch_arg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       lm_ce,
  output logic [3:0]       lm_we,
  output logic [3:0][7:0]  lm_addr,
  output logic [3:0][63:0] lm_wdata,
  input  logic [3:0][63:0] lm_rdata,
  input  logic             dma_ls_req,
  input  logic             dma_ls_write,
  input  logic             dma_ls_pair,
  input  logic [7:0]       dma_ls_row,
  input  logic [127:0]     dma_ls_wdata,
  output logic             dma_ls_grant,
  output logic             ls_hold,
  output logic [63:0]      fwd_e3_data,
  output logic [63:0]      fwd_e3_data2
);

  logic [THREADS-1:0][3:0][11:0] addr_reg;

  logic        e1_valid;
  logic        e1_load;
  logic        e1_pair;
  logic        e1_store;
  logic        e1_seta;
  logic [3:0]  e1_bank_use;
  logic [3:0]  e1_bank_read;
  logic [2:0]  e1_thread;
  logic [1:0]  e1_an;
  logic [11:0] e1_inc;
  logic [11:0] e1_addr;
  logic [2:0]  e1_reg;
  logic        e1_port;
  logic [63:0] e1_opb;

  // decode in RD
  logic [3:0] rd_code;
  logic       rd_load;
  logic       rd_pair;
  logic       rd_store;
  logic       rd_access;

  assign rd_code = opcode(rd_op);
  assign rd_load = rd_code == OP_LD || rd_code == OP_LDW;
  assign rd_pair = rd_code == OP_LDW;
  assign rd_store = rd_code == OP_ST;
  assign rd_access = rd_valid && (rd_load || rd_store);

  // address register update of the operation in E1
  logic        e1_update;
  logic [11:0] e1_next;

  assign e1_update = e1_valid && (e1_load || e1_store || e1_seta);
  assign e1_next = e1_seta ? e1_inc : e1_addr + e1_inc;

  // address register of the operation in RD, bypassing the E1 update
  logic        addr_bypass;
  logic [11:0] rd_addr;
  logic [1:0]  rd_word_bank;
  logic [3:0]  rd_bank_use;
  logic [3:0]  rd_bank_read;

  assign addr_bypass = e1_update && e1_thread == rd_thread && e1_an == field_an(rd_op);

  always_comb begin
    rd_addr = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int n = 0; n < 4; n++) begin
        rd_addr = rd_addr | ({12{rd_thread == 3'(t) && field_an(rd_op) == 2'(n)}} & addr_reg[t][n]);
      end
    end
    if (addr_bypass) begin
      rd_addr = e1_next;
    end
  end

  assign rd_word_bank = rd_addr[3:2];

  always_comb begin
    rd_bank_use = '0;
    if (rd_access) begin
      rd_bank_use[rd_word_bank] = 1'b1;
    end
    if (rd_valid && rd_load) begin
      rd_bank_use[rd_word_bank+2'd1] = 1'b1;
    end
  end

  // an LD of lanes 0 to 3 of its word holds the pair for DMA but reads only its first bank
  always_comb begin
    rd_bank_read = rd_bank_use;
    if (rd_valid && rd_load && !rd_pair && rd_addr[1:0] == 2'd0) begin
      rd_bank_read[rd_word_bank+2'd1] = 1'b0;
    end
  end

  // unit input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_bank_use <= '0;
      e1_bank_read <= '0;
    end else begin
      e1_valid <= rd_valid;
      e1_bank_use <= rd_bank_use;
      e1_bank_read <= rd_bank_read;
    end
  end

  always_ff @(posedge clk) begin
    e1_load <= rd_load;
    e1_pair <= rd_pair;
    e1_store <= rd_store;
    e1_seta <= rd_code == OP_SETA;
    e1_thread <= rd_thread;
    e1_an <= field_an(rd_op);
    e1_inc <= field_inc(rd_op);
    e1_addr <= rd_addr;
    e1_reg <= field_rd(rd_op);
    e1_port <= rd_wport;
    e1_opb <= rd_opb;
  end

  // address registers; a launch sets a0 and a1
  logic [3:0][11:0] launch_value;
  logic [3:0]       launch_sets;

  assign launch_value = {24'd0, launch_arg[27:16], launch_arg[11:0]};
  assign launch_sets = 4'b0011;

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      for (int n = 0; n < 4; n++) begin
        if (!rst_n) begin
          addr_reg[t][n] <= '0;
        end else if (launch_valid && launch_thread == 3'(t) && launch_sets[n]) begin
          addr_reg[t][n] <= launch_value[n];
        end else if (e1_update && e1_thread == 3'(t) && e1_an == 2'(n)) begin
          addr_reg[t][n] <= e1_next;
        end
      end
    end
  end

  // DMA takes its pair when the E1 access leaves both banks free
  logic       pair_busy;
  logic [3:0] dma_bank;

  assign pair_busy = dma_ls_pair ? |e1_bank_use[3:2] : |e1_bank_use[1:0];
  assign dma_ls_grant = dma_ls_req && !pair_busy;

  // bank pins; word w + 1 moves to the next row past bank 3
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dma_bank[b] = dma_ls_grant && dma_ls_pair == b[1];
      lm_ce[b] = e1_bank_read[b] || dma_bank[b];
      if (dma_bank[b]) begin
        lm_we[b] = dma_ls_write;
        lm_addr[b] = dma_ls_row;
        lm_wdata[b] = dma_ls_wdata[64*(b%2)+:64];
      end else begin
        lm_we[b] = e1_store && e1_bank_use[b];
        lm_addr[b] = e1_addr[11:4] + 8'(2'(b) < e1_addr[3:2]);
        lm_wdata[b] = e1_opb;
      end
    end
  end

  // DMA wait count and packer hold
  logic [2:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      ls_hold <= 1'b0;
    end else begin
      if (!dma_ls_req || dma_ls_grant) begin
        wait_count <= '0;
      end else if (wait_count != 3'd4) begin
        wait_count <= wait_count + 3'd1;
      end
      ls_hold <= dma_ls_req && !dma_ls_grant && wait_count == 3'd3;
    end
  end

  // E2: read data of words w and w + 1, aligned to lanes x to x + 3
  logic        e2_load;
  logic        e2_pair;
  logic [1:0]  e2_bank;
  logic [1:0]  e2_offset;
  logic [2:0]  e2_thread;
  logic [2:0]  e2_reg;
  logic        e2_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_load <= 1'b0;
    end else begin
      e2_load <= e1_valid && e1_load;
    end
  end

  always_ff @(posedge clk) begin
    e2_pair <= e1_pair;
    e2_bank <= e1_addr[3:2];
    e2_offset <= e1_pair ? 2'd0 : e1_addr[1:0];
    e2_thread <= e1_thread;
    e2_reg <= e1_reg;
    e2_port <= e1_port;
  end

  // the sixteen lanes of the four banks, where word w + 1 follows word w
  logic [15:0][15:0] read_lanes;
  logic [3:0]        first_lane;
  logic [3:0][15:0]  aligned;
  logic [63:0]       second;

  assign read_lanes = lm_rdata;
  assign first_lane = {e2_bank, e2_offset};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      aligned[j] = read_lanes[first_lane+4'(j)];
    end
  end

  assign second = lm_rdata[e2_bank+2'd1];

  // E3: forwarding source
  logic        e3_load;
  logic        e3_pair;
  logic [2:0]  e3_thread;
  logic [2:0]  e3_reg;
  logic        e3_port;
  logic [63:0] e3_data;
  logic [63:0] e3_data2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_load <= 1'b0;
    end else begin
      e3_load <= e2_load;
    end
  end

  always_ff @(posedge clk) begin
    e3_pair <= e2_pair;
    e3_thread <= e2_thread;
    e3_reg <= e2_reg;
    e3_port <= e2_port;
    e3_data <= aligned;
    e3_data2 <= second;
  end

  assign fwd_e3_data = e3_data;
  assign fwd_e3_data2 = e3_data2;

  // write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_valid2 <= 1'b0;
    end else begin
      wb_valid <= e3_load;
      wb_valid2 <= e3_load && e3_pair;
    end
  end

  always_ff @(posedge clk) begin
    wb_thread <= e3_thread;
    wb_reg <= e3_reg;
    wb_reg2 <= e3_reg + 3'd1;
    wb_port <= e3_port;
    wb_port2 <= !e3_port;
    wb_data <= e3_data;
    wb_data2 <= e3_data2;
  end

  // never both on one bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(e1_bank_use & dma_bank)));
    end
  end

  // address registers are read in RD, where a launch in the same cycle is not seen, so a launched thread must have no access in RD or E1
  always_ff @(posedge clk) begin
    if (rst_n && launch_valid) begin
      assert (!(rd_valid && rd_code inside {OP_LD, OP_LDW, OP_ST, OP_SETA} && rd_thread == launch_thread));
      assert (!(e1_update && e1_thread == launch_thread));
    end
  end

endmodule
