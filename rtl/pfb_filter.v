// Polyphase filter over the delay line and the coefficient store.
module pfb_filter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        coef_block,
  input  wire        cfg_run,
  input  wire        fifo_valid,
  input  wire [28:0] fifo_data,
  output wire        fifo_read,
  output reg         sample_written,
  output reg         overflow_event,
  input  wire        frame_start,
  input  wire        sweep_active,
  input  wire [8:0]  sweep_addr,
  input  wire        coef_req,
  input  wire        coef_write,
  input  wire [8:0]  coef_addr,
  input  wire [15:0] coef_wdata,
  output wire        coef_ack,
  output wire [15:0] coef_rdata,
  output wire        branch_valid,
  output reg  [4:0]  branch_index,
  output wire [21:0] branch_re,
  output wire [21:0] branch_im,
  output reg         dl_ram_men,
  output reg         dl_ram_wen,
  output reg  [8:0]  dl_ram_addr,
  output reg  [31:0] dl_ram_din,
  output wire [31:0] dl_ram_bm,
  input  wire [31:0] dl_ram_dout,
  output reg         coef_ram_men,
  output reg         coef_ram_wen,
  output reg  [8:0]  coef_ram_addr,
  output reg  [15:0] coef_ram_din,
  output wire [15:0] coef_ram_bm,
  input  wire [15:0] coef_ram_dout
);

  // WINDOW STATE
  reg         window_active;
  reg  [3:0]  tap;            // k of the tap being read
  reg  [4:0]  branch;         // m of the tap being read
  reg  [4:0]  frame_index;    // f mod 32
  wire [8:0]  coef_index = {tap, branch};
  wire [8:0]  newest     = {frame_index, 4'hF};
  wire        window_last = (tap == 4'd11) & (&branch);

  // SAMPLE SIDE
  reg         read_last;
  reg  [8:0]  write_pointer;
  wire        port_free    = ~window_active & ~frame_start & ~sweep_active;
  wire        sample_write;

  assign fifo_read    = fifo_valid & ~read_last & (port_free | ~cfg_run);
  assign sample_write = fifo_read & cfg_run;

  // COEFFICIENT REQUESTS
  reg         coef_busy;
  reg  [2:0]  coef_stage;
  wire        coef_issue = coef_req & ~coef_busy & ~window_active;

  // MAC PIPELINE
  reg  [3:0]  tap_valid;
  reg  [3:0]  tap_first;
  reg  [4:0]  tap_last;
  reg  signed [29:0] product_re;
  reg  signed [29:0] product_im;
  reg  signed [31:0] acc_re;
  reg  signed [31:0] acc_im;
  wire signed [13:0] sample_re = dl_ram_dout[27:14];
  wire signed [13:0] sample_im = dl_ram_dout[13:0];
  wire signed [15:0] coef_tap  = coef_ram_dout;

  // CLOCK GATES
  wire window_clk;
  wire pointer_clk;
  wire dl_port_clk;
  wire coef_port_clk;
  wire mac_clk;

  clk_gate u_window_gate (
    .clk         (clk),
    .enable      (window_active | frame_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clk_gate u_pointer_gate (
    .clk         (clk),
    .enable      (sample_write),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  clk_gate u_dl_port_gate (
    .clk         (clk),
    .enable      (sweep_active | window_active | sample_write),
    .test_enable (scan_en),
    .gated_clk   (dl_port_clk)
  );

  clk_gate u_coef_port_gate (
    .clk         (clk),
    .enable      (window_active | coef_issue),
    .test_enable (scan_en),
    .gated_clk   (coef_port_clk)
  );

  clk_gate u_mac_gate (
    .clk         (clk),
    .enable      (tap_valid[2] | tap_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  // TAP COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
    end else if (frame_start) begin
      window_active <= 1'b1;
    end else if (window_last) begin
      window_active <= 1'b0;
    end
  end

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap         <= 4'd0;
      branch      <= 5'd0;
      frame_index <= 5'd0;
    end else if (frame_start) begin
      tap    <= 4'd0;
      branch <= 5'd0;
    end else if (tap == 4'd11) begin
      tap    <= 4'd0;
      branch <= branch + 5'd1;
      if (&branch) begin
        frame_index <= frame_index + 5'd1;
      end
    end else begin
      tap <= tap + 4'd1;
    end
  end

  // SAMPLE WRITES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last      <= 1'b0;
      sample_written <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      read_last      <= fifo_read;
      sample_written <= sample_write;
      overflow_event <= fifo_read & fifo_data[28];
    end
  end

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // DELAY LINE PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_ram_men <= 1'b0;
      dl_ram_wen <= 1'b0;
    end else begin
      dl_ram_men <= sweep_active | window_active | sample_write;
      dl_ram_wen <= sweep_active | sample_write;
    end
  end

  always @(posedge dl_port_clk) begin
    if (sweep_active) begin
      dl_ram_addr <= sweep_addr;
      dl_ram_din  <= 32'd0;
    end else if (window_active) begin
      dl_ram_addr <= newest - coef_index;
      dl_ram_din  <= 32'd0;
    end else begin
      dl_ram_addr <= write_pointer;
      dl_ram_din  <= {4'd0, fifo_data[27:0]};
    end
  end

  assign dl_ram_bm = 32'hFFFF_FFFF;

  // COEFFICIENT PORT
  // These registers have no reset, so that a core reset cannot change the
  // macro inputs in the cycle it clears the core. coef_block lowers the
  // enable one cycle earlier through the normal D path.
  always @(posedge clk) begin
    coef_ram_men <= (window_active | coef_issue) & ~coef_block;
    coef_ram_wen <= coef_issue & coef_write;
  end

  always @(posedge coef_port_clk) begin
    coef_ram_addr <= window_active ? coef_index : coef_addr;
    coef_ram_din  <= coef_wdata;
  end

  assign coef_ram_bm = 16'hFFFF;

  // Read data is on the macro register two cycles after the address cycle,
  // so the acknowledge comes three cycles after the issue for reads and
  // writes alike. The request must fall before the next one is taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy  <= 1'b0;
      coef_stage <= 3'd0;
    end else begin
      coef_stage <= {coef_stage[1:0], coef_issue};
      if (coef_issue) begin
        coef_busy <= 1'b1;
      end else if (~coef_req) begin
        coef_busy <= 1'b0;
      end
    end
  end

  assign coef_ack   = coef_stage[2];
  assign coef_rdata = coef_ram_dout;

  // MULTIPLY AND ACCUMULATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 4'd0;
      tap_first <= 4'd0;
      tap_last  <= 5'd0;
    end else begin
      tap_valid <= {tap_valid[2:0], window_active};
      tap_first <= {tap_first[2:0], window_active & (tap == 4'd0)};
      tap_last  <= {tap_last[3:0], window_active & (tap == 4'd11)};
    end
  end

  always @(posedge mac_clk) begin
    product_re <= sample_re * coef_tap;
    product_im <= sample_im * coef_tap;
    if (tap_first[3]) begin
      acc_re <= {{2{product_re[29]}}, product_re};
      acc_im <= {{2{product_im[29]}}, product_im};
    end else begin
      acc_re <= acc_re + {{2{product_re[29]}}, product_re};
      acc_im <= acc_im + {{2{product_im[29]}}, product_im};
    end
  end

  // BRANCH OUTPUT
  // The accumulators are 32 bits wide because only bits 31 to 10 are kept.
  assign branch_valid = tap_last[4];
  assign branch_re    = acc_re[31:10];
  assign branch_im    = acc_im[31:10];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_index <= 5'd0;
    end else if (branch_valid) begin
      branch_index <= branch_index + 5'd1;
    end
  end

endmodule
