module hv_dma_port (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  dma_req_valid,
  input  logic                  dma_req_write,
  input  logic                  dma_rsp_ready,
  output logic                  dma_req_ready,
  output logic                  dma_rsp_valid,
  input  logic [9:0]            dma_req_addr,
  input  logic [127:0]          dma_req_wdata,
  output logic [127:0]          dma_rsp_rdata,
  output logic [1:0]            im_req,
  output logic [1:0]            im_write,
  output logic [1:0][7:0]       im_row,
  output logic [1:0][127:0]     im_wdata,
  input  logic [1:0]            im_grant,
  input  logic [1:0][127:0]     im_rdata,
  output logic                  dma_ls_req,
  output logic                  dma_ls_write,
  output logic                  dma_ls_pair,
  output logic [7:0]            dma_ls_row,
  output logic [127:0]          dma_ls_wdata,
  input  logic                  dma_ls_grant,
  input  logic [3:0][63:0]      lm_rdata,
  output logic                  dma_writes_pending
);

  localparam int QUEUE_DEPTH = 2;
  localparam int MAX_READS = 4;
  localparam int BUFFER_DEPTH = MAX_READS - 1;

  // edge registers
  logic         in_valid;
  logic         in_write;
  logic [9:0]   in_addr;
  logic [127:0] in_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dma_req_valid & dma_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= dma_req_write;
    in_addr <= dma_req_addr;
    in_wdata <= dma_req_wdata;
  end

  // request queue
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0]        queue_write;
  logic [QUEUE_DEPTH-1:0][9:0]   queue_addr;
  logic [QUEUE_DEPTH-1:0][127:0] queue_wdata;
  logic                          queue_head;
  logic                          queue_tail;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          queue_empty;

  assign queue_empty = ~|queue_valid;

  // next request in order, from the queue or straight from the edge
  logic         next_valid;
  logic         next_write;
  logic [9:0]   next_addr;
  logic [127:0] next_wdata;

  always_comb begin
    if (!queue_empty) begin
      next_valid = 1'b1;
      next_write = queue_write[queue_head];
      next_addr = queue_addr[queue_head];
      next_wdata = queue_wdata[queue_head];
    end else begin
      next_valid = in_valid;
      next_write = in_write;
      next_addr = in_addr;
      next_wdata = in_wdata;
    end
  end

  // memory stages: 0 and 1 instruction banks, 2 local store
  logic [2:0] stage_valid;
  logic [2:0] stage_write;
  logic [2:0] stage_grant;
  logic [2:0] next_target;
  logic       stage_free;
  logic       issue;
  logic [2:0] stage_load;

  assign stage_grant = {dma_ls_grant, im_grant} & stage_valid;

  // one busy stage at a time keeps reads behind writes and responses in order
  assign stage_free = ~|stage_valid | |stage_grant;
  assign issue = next_valid & stage_free;

  assign next_target[0] = next_addr[9:8] == 2'd0;
  assign next_target[1] = next_addr[9:8] == 2'd1;
  assign next_target[2] = next_addr[9];
  assign stage_load = {3{issue}} & next_target;

  assign queue_pop = issue & ~queue_empty;
  assign queue_push = in_valid & ~(issue & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
    end
  end

  // wide registers below are clocked only when they load
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic         gclk;
    logic         write;
    logic [9:0]   addr;
    logic [127:0] wdata;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 1'(entry)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      write <= in_write;
      addr <= in_addr;
      wdata <= in_wdata;
    end

    assign queue_write[entry] = write;
    assign queue_addr[entry] = addr;
    assign queue_wdata[entry] = wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~stage_grant);
    end
  end

  // instruction bank stages
  for (genvar bank = 0; bank < 2; bank++) begin : gen_im_stage
    logic         gclk;
    logic         write;
    logic [7:0]   row;
    logic [127:0] wdata;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[bank]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      write <= next_write;
      row <= next_addr[7:0];
      wdata <= next_wdata;
    end

    assign im_write[bank] = write;
    assign im_row[bank] = row;
    assign im_wdata[bank] = wdata;

    assign im_req[bank] = stage_valid[bank];
    assign stage_write[bank] = im_write[bank];
  end

  // local-store stage
  logic ls_stage_clock;

  hv_clock_gate u_ls_stage_clock_gate (
    .clk         (clk),
    .enable      (stage_load[2]),
    .test_enable (scan_en),
    .gclk        (ls_stage_clock)
  );

  always_ff @(posedge ls_stage_clock) begin
    dma_ls_write <= next_write;
    dma_ls_row <= next_addr[8:1];
    dma_ls_pair <= next_addr[0];
    dma_ls_wdata <= next_wdata;
  end

  assign dma_ls_req = stage_valid[2];
  assign stage_write[2] = dma_ls_write;

  assign dma_writes_pending = (in_valid & in_write) | |(queue_valid & queue_write) | |(stage_valid & stage_write);

  // read capture, one cycle after the grant
  logic       capture_valid;
  logic [1:0] capture_source;
  logic       capture_pair;
  logic [127:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= |(stage_grant & ~stage_write);
    end
  end

  always_ff @(posedge clk) begin
    capture_source <= stage_grant[1:0];
    capture_pair <= dma_ls_pair;
  end

  always_comb begin
    if (capture_source[0]) begin
      capture_data = im_rdata[0];
    end else if (capture_source[1]) begin
      capture_data = im_rdata[1];
    end else if (capture_pair) begin
      capture_data = {lm_rdata[3], lm_rdata[2]};
    end else begin
      capture_data = {lm_rdata[1], lm_rdata[0]};
    end
  end

  // response buffer, one-hot pointers
  logic [BUFFER_DEPTH-1:0][127:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]        buffer_head;
  logic [BUFFER_DEPTH-1:0]        buffer_tail;
  logic [1:0]                     buffer_count;
  logic                           buffer_pop;
  logic [127:0]                   buffer_out;
  logic                           output_load;

  always_comb begin
    buffer_out = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_out = buffer_out | ({128{buffer_head[entry]}} & buffer_data[entry]);
    end
  end

  // dma_rsp_ready only enables the output register
  assign output_load = ~dma_rsp_valid | dma_rsp_ready;
  assign buffer_pop = output_load & (buffer_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= BUFFER_DEPTH'(1);
      buffer_tail <= BUFFER_DEPTH'(1);
      buffer_count <= 2'd0;
    end else begin
      if (capture_valid) begin
        buffer_tail <= {buffer_tail[BUFFER_DEPTH-2:0], buffer_tail[BUFFER_DEPTH-1]};
      end
      if (buffer_pop) begin
        buffer_head <= {buffer_head[BUFFER_DEPTH-2:0], buffer_head[BUFFER_DEPTH-1]};
      end
      buffer_count <= buffer_count + 2'(capture_valid) - 2'(buffer_pop);
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_buffer
    logic         gclk;
    logic [127:0] data;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_valid && buffer_tail[entry]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= capture_data;
    end

    assign buffer_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rsp_valid <= 1'b0;
    end else if (output_load) begin
      dma_rsp_valid <= buffer_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      dma_rsp_rdata <= buffer_out;
    end
  end

  // reads held, from the edge register until the response is taken
  logic       response_taken;
  logic       read_arrived;
  logic [2:0] reads;
  logic [2:0] reads_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= dma_rsp_valid & dma_rsp_ready;
    end
  end

  assign read_arrived = in_valid & ~in_write;
  assign reads_next = reads + 3'(read_arrived) - 3'(response_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
    end else begin
      reads <= reads_next;
    end
  end

  // ready is decided a cycle ahead, so room is kept for the beat that may
  // arrive while it is still high
  logic [1:0] queue_count_next;
  logic [1:0] held_next;

  assign queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_push) - 2'(queue_pop);
  assign held_next = queue_count_next + 2'(|(stage_load | (stage_valid & ~stage_grant)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_req_ready <= 1'b0;
    end else begin
      dma_req_ready <= (3'(held_next) + 3'(dma_req_ready) <= 3'(QUEUE_DEPTH)) && (reads_next + 3'(dma_req_ready) < 3'(MAX_READS));
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_valid[queue_tail]));
      assert (!(capture_valid && buffer_count == 2'(BUFFER_DEPTH) && !buffer_pop));
      assert ((stage_valid & (stage_valid - 3'd1)) == 3'd0);
      assert (reads <= 3'(MAX_READS));
    end
  end

endmodule
