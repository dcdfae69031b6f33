// Clear sweep, frame start and frame statistics of the core.
module frame_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_run,
  input  wire        sample_written,
  input  wire        eng_done,
  input  wire        frame_cycles_clear,
  output reg         frame_start,
  output reg         sweep_active,
  output reg  [8:0]  sweep_addr,
  output reg  [31:0] frame_count,
  output reg  [15:0] frame_cycles,
  output reg         overrun_event
);

  reg  [5:0]  pending;        // samples written and not yet framed
  reg         schedule_busy;
  reg         first_started;  // the first schedule has no engine frame
  reg  [15:0] cycle_count;

  wire frame_ready  = pending[5] | pending[4];
  wire start_now    = frame_ready & ~schedule_busy & cfg_run;
  wire schedule_end = schedule_busy & eng_done;
  wire last_sample  = sample_written & (pending[3:0] == 4'd15);
  wire record       = schedule_end & (cycle_count > frame_cycles);

  // CLOCK GATES
  wire sweep_clk;
  wire count_clk;
  wire cycle_clk;
  wire length_clk;

  clk_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  clk_gate u_count_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clk_gate u_cycle_gate (
    .clk         (clk),
    .enable      (start_now | schedule_busy),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  clk_gate u_length_gate (
    .clk         (clk),
    .enable      (frame_cycles_clear | record),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  // CLEAR SWEEP
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
    end else if (sweep_addr == 9'd511) begin
      sweep_active <= 1'b0;
    end
  end

  always @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 9'd0;
    end else begin
      sweep_addr <= sweep_addr + 9'd1;
    end
  end

  // SAMPLE COUNT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 6'd0;
    end else if (start_now) begin
      pending <= pending - 6'd16 + {5'd0, sample_written};
    end else if (sample_written & ~(&pending)) begin
      pending <= pending + 6'd1;
    end
  end

  // FRAME START
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start   <= 1'b0;
      schedule_busy <= 1'b0;
      first_started <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      frame_start   <= start_now;
      overrun_event <= last_sample & (frame_ready | (schedule_busy & ~eng_done));
      if (start_now) begin
        schedule_busy <= first_started;
        first_started <= 1'b1;
      end else if (eng_done) begin
        schedule_busy <= 1'b0;
      end
    end
  end

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // SCHEDULE LENGTH
  always @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else if (start_now) begin
      cycle_count <= 16'd0;
    end else if (~(&cycle_count)) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= 16'd0;
    end else if (schedule_end) begin
      frame_cycles <= cycle_count;
    end else begin
      frame_cycles <= 16'd0;
    end
  end

endmodule
