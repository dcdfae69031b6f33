// Sample input register and 8-entry asynchronous FIFO into the core clock.
module smp_if (
  input  wire        smp_clk,
  input  wire        smp_rst_n,
  input  wire        smp_valid,
  input  wire [13:0] smp_i,
  input  wire [13:0] smp_q,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  output wire        fifo_valid,
  output wire [28:0] fifo_data,
  input  wire        fifo_read,
  output wire        chan_clear_all
);

  // A one-sided reset must not clear a pointer that the other side still
  // reads. Each side therefore stops, clears its own pointer once the other
  // reports stopped, and runs again once the other reports ready. Each
  // status synchronizer resets to the other side running and ready, so a
  // side in reset, or just out of it, waits for the other side's own report
  // of having stopped before it clears its pointer.

  // WRITE SIDE INPUT REGISTER
  reg         in_valid;
  reg  [13:0] in_i;
  reg  [13:0] in_q;
  wire        in_clk;

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
  end

  clk_gate u_in_gate (
    .clk         (smp_clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // WRITE SIDE STATUS FROM CORE
  reg  [3:0]  rd_gray;
  reg         rd_stopped;
  reg         rd_ready;
  wire [3:0]  rd_gray_wclk;
  wire        rd_stopped_wclk;
  wire        rd_ready_wclk;
  reg         rd_ready_seen;

  cdc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_rd_gray_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wclk)
  );

  // Resets to the core side running and ready: only the core's own report
  // of having stopped lets this side clear its pointer.
  cdc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_rd_status_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     ({rd_stopped, rd_ready}),
    .q     ({rd_stopped_wclk, rd_ready_wclk})
  );

  // The extra stage lets the pointer bits, which may resolve one cycle later
  // than the ready flag, settle before the pointer is used.
  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      rd_ready_seen <= 1'b0;
    else
      rd_ready_seen <= rd_ready_wclk;
  end

  // WRITE SIDE STATE
  reg         wr_stopped;
  reg         wr_ready;
  reg  [3:0]  wr_bin;
  reg  [3:0]  wr_gray;
  reg         overflow_pending;
  wire        wr_run   = ~wr_stopped;
  wire        wr_clear = wr_stopped & ~wr_ready & rd_stopped_wclk;
  wire        wr_full  = (wr_gray == {~rd_gray_wclk[3:2], rd_gray_wclk[1:0]});
  wire        wr_push  = wr_run & in_valid & ~wr_full;
  wire [3:0]  wr_next  = wr_bin + 4'd1;

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_stopped <= 1'b1;
      wr_ready   <= 1'b0;
    end else if (wr_run) begin
      if (~rd_ready_wclk) begin
        wr_stopped <= 1'b1;
        wr_ready   <= 1'b0;
      end
    end else if (wr_ready) begin
      if (rd_ready_seen & rd_ready_wclk)
        wr_stopped <= 1'b0;
    end else if (wr_clear) begin
      wr_ready <= 1'b1;
    end
  end

  // Pointers have no reset. A reset of this side alone must leave them
  // unchanged until the core side has stopped reading them.
  always @(posedge smp_clk) begin
    if (wr_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_push) begin
      wr_bin  <= wr_next;
      wr_gray <= wr_next ^ {1'b0, wr_next[3:1]};
    end
  end

  // OVERFLOW MARKER
  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      overflow_pending <= 1'b0;
    else if (~wr_run)
      overflow_pending <= 1'b0;
    else if (in_valid)
      overflow_pending <= wr_full;
  end

  // FIFO ENTRIES
  wire [8*29-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [28:0] entry;

      clk_gate u_entry_gate (
        .clk         (smp_clk),
        .enable      (wr_push & (wr_bin[2:0] == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {overflow_pending, in_i, in_q};
      end

      assign entries[index*29 +: 29] = entry;
    end
  endgenerate

  // READ SIDE STATUS FROM SAMPLE SIDE
  wire [3:0]  wr_gray_rclk;
  wire        wr_stopped_rclk;
  wire        wr_ready_rclk;
  reg         wr_ready_seen;

  cdc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_wr_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rclk)
  );

  // Resets to the sample side running and ready: only the sample side's own
  // report of having stopped lets the core clear its pointer.
  cdc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_wr_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({wr_stopped, wr_ready}),
    .q     ({wr_stopped_rclk, wr_ready_rclk})
  );

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      wr_ready_seen <= 1'b0;
    else
      wr_ready_seen <= wr_ready_rclk;
  end

  // READ SIDE STATE
  reg  [3:0]  rd_bin;
  reg         core_started;
  reg         clear_pulse;
  reg         read_previous;
  wire        rd_run   = ~rd_stopped;
  wire        rd_clear = rd_stopped & ~rd_ready & wr_stopped_rclk;
  wire        rd_start = rd_stopped & rd_ready & wr_ready_seen & wr_ready_rclk;
  wire        rd_pop   = fifo_read & fifo_valid;
  wire [3:0]  rd_next  = rd_bin + 4'd1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_stopped <= 1'b1;
      rd_ready   <= 1'b0;
    end else if (rd_run) begin
      if (~wr_ready_rclk) begin
        rd_stopped <= 1'b1;
        rd_ready   <= 1'b0;
      end
    end else if (rd_start) begin
      rd_stopped <= 1'b0;
    end else if (rd_clear) begin
      rd_ready <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (rd_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_bin  <= rd_next;
      rd_gray <= rd_next ^ {1'b0, rd_next[3:1]};
    end
  end

  assign fifo_valid = rd_run & (rd_gray != wr_gray_rclk);
  assign fifo_data  = entries[rd_bin[2:0]*29 +: 29];

  // CHANNEL CLEAR
  // The first start after a core reset needs no clear because the core
  // reset already cleared the channels.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_started <= 1'b0;
      clear_pulse  <= 1'b0;
    end else begin
      clear_pulse <= rd_start & core_started;
      if (rd_start)
        core_started <= 1'b1;
    end
  end

  assign chan_clear_all = clear_pulse;

  // READ SPACING
  // The pointer bits are constrained for a read every other cycle only.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_previous <= 1'b0;
    else
      read_previous <= fifo_read;
  end

  always @(posedge core_clk) begin
    if (core_rst_n)
      assert (!(fifo_read && read_previous));
  end

endmodule
