`timescale 1ns/1ps

module tb_channelizer;

  localparam int FRAMES        = 40;
  localparam int RESET_FRAMES  = 6;
  localparam int DISCARDED     = 5;
  localparam int REWRITE_FRAME = 12;
  localparam int REWRITE_TAPS  = 48;
  localparam int SAMPLE_PERIOD = 144;
  localparam int ENGINE_CYCLES = 1800;
  localparam int LATE_SCHEDULE = 20;    // its eng_done comes after the next frame is due
  localparam int LATE_CYCLES   = 2700;
  localparam int CLEAR_FRAME   = 25;    // FRAME_CYCLES is cleared here
  localparam int EXACT_SCHEDULE = 30;   // ends in the cycle that completes the next frame
  localparam int WATCHDOG      = 200000;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg coef_block = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #4.3475 clk = ~clk;

  // DUT NETS
  reg         cfg_run = 1'b0;
  reg         eng_done = 1'b0;
  reg         frame_cycles_clear = 1'b0;
  reg         coef_req = 1'b0;
  reg         coef_write = 1'b0;
  reg  [8:0]  coef_addr = 9'd0;
  reg  [15:0] coef_wdata = 16'd0;
  reg         bin_rd = 1'b0;
  reg  [4:0]  bin_addr = 5'd0;
  wire        fifo_valid;
  wire [28:0] fifo_data;
  wire        fifo_read;
  wire        sample_written;
  wire        overflow_event;
  wire        frame_start;
  wire        sweep_active;
  wire [8:0]  sweep_addr;
  wire [31:0] frame_count;
  wire [15:0] frame_cycles;
  wire        overrun_event;
  wire        coef_ack;
  wire [15:0] coef_rdata;
  wire        branch_valid;
  wire [4:0]  branch_index;
  wire [21:0] branch_re;
  wire [21:0] branch_im;
  wire [27:0] bin_re;
  wire [27:0] bin_im;
  wire        dl_ram_men, dl_ram_wen;
  wire [8:0]  dl_ram_addr;
  wire [31:0] dl_ram_din, dl_ram_bm, dl_ram_dout;
  wire        coef_ram_men, coef_ram_wen;
  wire [8:0]  coef_ram_addr;
  wire [15:0] coef_ram_din, coef_ram_bm, coef_ram_dout;
  wire        fft_ram_men, fft_ram_wen;
  wire [5:0]  fft_ram_addr;
  wire [63:0] fft_ram_din, fft_ram_bm, fft_ram_dout;

  // UNITS
  frame_seq u_frame_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_run            (cfg_run),
    .sample_written     (sample_written),
    .eng_done           (eng_done),
    .frame_cycles_clear (frame_cycles_clear),
    .frame_start        (frame_start),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .frame_count        (frame_count),
    .frame_cycles       (frame_cycles),
    .overrun_event      (overrun_event)
  );

  pfb_filter u_pfb_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .coef_block     (coef_block),
    .cfg_run        (cfg_run),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .sample_written (sample_written),
    .overflow_event (overflow_event),
    .frame_start    (frame_start),
    .sweep_active   (sweep_active),
    .sweep_addr     (sweep_addr),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .branch_valid   (branch_valid),
    .branch_index   (branch_index),
    .branch_re      (branch_re),
    .branch_im      (branch_im),
    .dl_ram_men     (dl_ram_men),
    .dl_ram_wen     (dl_ram_wen),
    .dl_ram_addr    (dl_ram_addr),
    .dl_ram_din     (dl_ram_din),
    .dl_ram_bm      (dl_ram_bm),
    .dl_ram_dout    (dl_ram_dout),
    .coef_ram_men   (coef_ram_men),
    .coef_ram_wen   (coef_ram_wen),
    .coef_ram_addr  (coef_ram_addr),
    .coef_ram_din   (coef_ram_din),
    .coef_ram_bm    (coef_ram_bm),
    .coef_ram_dout  (coef_ram_dout)
  );

  pfb_fft u_pfb_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_re    (branch_re),
    .branch_im    (branch_im),
    .bin_rd       (bin_rd),
    .bin_addr     (bin_addr),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .fft_ram_men  (fft_ram_men),
    .fft_ram_wen  (fft_ram_wen),
    .fft_ram_addr (fft_ram_addr),
    .fft_ram_din  (fft_ram_din),
    .fft_ram_bm   (fft_ram_bm),
    .fft_ram_dout (fft_ram_dout)
  );

  sram_512x32 u_dl (
    .clk  (clk),
    .men  (dl_ram_men),
    .wen  (dl_ram_wen),
    .addr (dl_ram_addr),
    .din  (dl_ram_din),
    .bm   (dl_ram_bm),
    .dout (dl_ram_dout)
  );

  sram_512x16 u_coef (
    .clk  (clk),
    .men  (coef_ram_men),
    .wen  (coef_ram_wen),
    .addr (coef_ram_addr),
    .din  (coef_ram_din),
    .bm   (coef_ram_bm),
    .dout (coef_ram_dout)
  );

  sram_64x64 u_fft (
    .clk  (clk),
    .men  (fft_ram_men),
    .wen  (fft_ram_wen),
    .addr (fft_ram_addr),
    .din  (fft_ram_din),
    .bm   (fft_ram_bm),
    .dout (fft_ram_dout)
  );

  // VECTORS
  reg [28:0] sample_words [0:16*(FRAMES+4)+DISCARDED-1];
  reg [15:0] taps_first [0:383];
  reg [15:0] taps_second [0:383];
  reg [8:0]  taps_changed [0:REWRITE_TAPS-1];
  reg [7:0]  marker_total [0:0];
  reg [43:0] main_branch [0:32*FRAMES-1];
  reg [55:0] main_bin [0:32*FRAMES-1];
  reg [43:0] reset_branch [0:32*RESET_FRAMES-1];
  reg [55:0] reset_bin [0:32*RESET_FRAMES-1];
  reg [15:0] taps_now [0:383];

  initial begin
    $readmemh("build/chan/vectors/samples.hex", sample_words);
    $readmemh("build/chan/vectors/taps_first.hex", taps_first);
    $readmemh("build/chan/vectors/taps_second.hex", taps_second);
    $readmemh("build/chan/vectors/taps_changed.hex", taps_changed);
    $readmemh("build/chan/vectors/markers.hex", marker_total);
    $readmemh("build/chan/vectors/main_branch.hex", main_branch);
    $readmemh("build/chan/vectors/main_bin.hex", main_bin);
    $readmemh("build/chan/vectors/reset_branch.hex", reset_branch);
    $readmemh("build/chan/vectors/reset_bin.hex", reset_bin);
  end

  // SAMPLE FIFO
  // Show-ahead FIFO of eight words like smp_if, filled at the sample rate.
  reg [28:0] fifo_word [0:7];
  reg [3:0]  fifo_head = 4'd0;
  reg [3:0]  fifo_tail = 4'd0;
  reg        read_before = 1'b0;
  int        source_next = 0;
  int        source_end = 0;
  int        source_timer = 0;
  int        overflow_seen = 0;
  reg        source_rewind = 1'b0;
  reg        source_hold = 1'b0;
  int        written_total = 0;

  assign fifo_valid = (fifo_head != fifo_tail);
  assign fifo_data  = fifo_word[fifo_tail[2:0]];

  always @(posedge clk) begin
    read_before <= fifo_read;
    if (fifo_read) begin
      fifo_tail <= fifo_tail + 4'd1;
      if (!fifo_valid) begin
        $display("ERROR fifo_read on an empty FIFO at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (read_before) begin
        $display("ERROR fifo_read in two cycles in a row at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
    if (source_rewind) begin
      source_next = DISCARDED;
      source_timer = 0;
    end else if (source_next < source_end && !source_hold) begin
      if (source_timer == 0) begin
        if ((fifo_head - fifo_tail) == 4'd8) begin
          $display("ERROR FIFO overflow at cycle %0d", cycle);
          errors = errors + 1;
        end
        fifo_word[fifo_head[2:0]] <= sample_words[source_next];
        fifo_head <= fifo_head + 4'd1;
        source_next = source_next + 1;
        source_timer = SAMPLE_PERIOD - 1;
      end else begin
        source_timer = source_timer - 1;
      end
    end
    if (overflow_event) begin
      overflow_seen = overflow_seen + 1;
    end
    if (sample_written) begin
      written_total = written_total + 1;
    end
  end

  // COEFFICIENT ENABLE IN RESET
  always @(posedge clk) begin
    if (!rst_n && coef_ram_men) begin
      $display("ERROR u_coef enabled in core reset at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // FRAME AND OVERRUN TRACKING
  int starts = 0;
  int overruns = 0;
  int longest = 0;
  int phase = 0;

  always @(posedge clk) begin
    if (frame_start) begin
      starts = starts + 1;
    end
    if (overrun_event) begin
      overruns = overruns + 1;
    end
    if (frame_start && !cfg_run) begin
      $display("ERROR frame start with RUN low at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // SCHEDULE MEASURES
  // The FFT of a frame must be finished before the next frame starts.
  int since_start = 0;
  int fft_done_latest = 0;
  int window_end_latest = 0;
  int reads_in_fft = 0;
  int reads_on_branch = 0;
  int reads_in_window = 0;
  reg fft_was_running = 1'b0;

  always @(posedge clk) begin
    since_start <= frame_start ? 1 : since_start + 1;
    fft_was_running <= u_pfb_fft.running;
    if (fft_was_running && !u_pfb_fft.running && since_start > fft_done_latest) begin
      fft_done_latest = since_start;
    end
    if (u_pfb_filter.window_active && u_pfb_filter.window_last && since_start > window_end_latest) begin
      window_end_latest = since_start;
    end
    if (frame_start && (u_pfb_fft.running || u_pfb_fft.branch_pending || u_pfb_filter.window_active)) begin
      $display("ERROR frame start at cycle %0d before the previous FFT ended", cycle);
      errors = errors + 1;
    end
    if (bin_rd && u_pfb_fft.running) begin
      reads_in_fft = reads_in_fft + 1;
    end
    if (bin_rd && u_pfb_fft.branch_pending) begin
      reads_on_branch = reads_on_branch + 1;
    end
    if (bin_rd && u_pfb_filter.window_active) begin
      reads_in_window = reads_in_window + 1;
    end
  end

  // BRANCH CHECK
  int branch_frame = 0;
  int branch_expected_index = 0;
  int branch_checked = 0;

  always @(posedge clk) begin
    if (branch_valid) begin : check_branch
      reg [43:0] expected;
      if (phase == 0) begin
        expected = main_branch[32 * (starts - 1) + branch_expected_index];
      end else begin
        expected = reset_branch[32 * (starts - 1) + branch_expected_index];
      end
      if (branch_index != branch_expected_index[4:0] || {branch_re, branch_im} != expected) begin
        $display("ERROR frame %0d branch %0d: got index %0d v %h %h, expected %h %h",
                 starts - 1, branch_expected_index, branch_index, branch_re, branch_im,
                 expected[43:22], expected[21:0]);
        errors = errors + 1;
      end
      branch_checked = branch_checked + 1;
      branch_expected_index = (branch_expected_index + 1) % 32;
    end
  end

  // ENGINE
  // The bench drives at falling edges and checks at rising edges, where it
  // sees the values of the cycle that ends. Reads the 32 bins of the previous frame with uneven gaps, back to back
  // at times, and ends its schedule after a set number of cycles.
  reg [55:0] bin_expected;
  reg [55:0] bin_expected_1;
  reg [55:0] bin_expected_2;
  reg [55:0] bin_expected_3;
  reg [2:0]  bin_pending = 3'd0;
  int        bin_checked = 0;
  int        engine_schedule = 0;

  always @(posedge clk) begin
    if (bin_pending[2]) begin
      if ({bin_re, bin_im} != bin_expected_3) begin
        $display("ERROR schedule %0d bin read: got %h %h, expected %h %h", engine_schedule,
                 bin_re, bin_im, bin_expected_3[55:28], bin_expected_3[27:0]);
        errors = errors + 1;
      end
      bin_checked = bin_checked + 1;
    end
    bin_pending <= {bin_pending[1:0], bin_rd};
    bin_expected_1 <= bin_expected;
    bin_expected_2 <= bin_expected_1;
    bin_expected_3 <= bin_expected_2;
  end

  task automatic engine_run(input int schedule, input int begin_cycle, input int length);
    int gap;
    repeat (20) @(negedge clk);
    for (int b = 0; b < 32; b++) begin
      bin_rd <= 1'b1;
      bin_addr <= b[4:0];
      if (schedule == 0) begin
        bin_expected <= 56'd0;
      end else if (phase == 0) begin
        bin_expected <= main_bin[32 * (schedule - 1) + b];
      end else begin
        bin_expected <= reset_bin[32 * (schedule - 1) + b];
      end
      @(negedge clk);
      bin_rd <= 1'b0;
      gap = (b % 7 == 3) ? 0 : ((b % 5 == 1) ? 1 : 6 + (b * 13) % 40);
      repeat (gap) @(negedge clk);
    end
    if (phase == 0 && schedule == EXACT_SCHEDULE) begin
      while (!(sample_written && written_total == 16 * (schedule + 2) - 1)) @(negedge clk);
    end else begin
      while (cycle < begin_cycle + length) @(negedge clk);
    end
    eng_done <= (schedule > 0 || phase == 0);
    if (schedule > 0 && cycle - begin_cycle > longest) begin
      longest = cycle - begin_cycle;
    end
    @(negedge clk);
    eng_done <= 1'b0;
  endtask

  initial begin : engine
    int schedule_begin;
    forever begin
      @(negedge clk);
      if (frame_start && rst_n) begin
        schedule_begin = cycle;
        engine_schedule = starts;
        engine_run(engine_schedule, schedule_begin,
                   (phase == 0 && engine_schedule == LATE_SCHEDULE) ? LATE_CYCLES : ENGINE_CYCLES);
      end
    end
  end

  // COEFFICIENT ACCESS
  // The request falls one cycle after the acknowledge, as a registered
  // requester would drop it.
  // Every acknowledge must answer a request that is still open.
  reg ack_open = 1'b0;

  always @(posedge clk) begin
    if (coef_ack) begin
      if (!ack_open) begin
        $display("ERROR coef_ack with no open request at cycle %0d", cycle);
        errors = errors + 1;
      end
      ack_open = 1'b0;
    end
  end

  task automatic coef_access(input bit write, input [8:0] addr, input [15:0] data,
                             output [15:0] rdata);
    ack_open = 1'b1;
    coef_req <= 1'b1;
    coef_write <= write;
    coef_addr <= addr;
    coef_wdata <= data;
    do @(negedge clk); while (!coef_ack);
    rdata = coef_rdata;
    @(negedge clk);
    coef_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic check_taps(input string label);
    reg [15:0] value;
    int bad;
    bad = 0;
    for (int t = 0; t < 384; t++) begin
      coef_access(1'b0, t[8:0], 16'd0, value);
      if (value != taps_now[t]) begin
        bad = bad + 1;
      end
    end
    if (bad != 0) begin
      $display("ERROR %s: %0d taps read back wrong", label, bad);
      errors = errors + 1;
    end
  endtask

  task automatic core_reset();
    coef_block <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b0;
    coef_req <= 1'b0;
    ack_open = 1'b0;
    repeat (6) @(negedge clk);
    coef_block <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // WATCHDOG
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d: %0d starts, %0d branches, %0d bins",
               cycle, starts, branch_checked, bin_checked);
      $finish;
    end
  end

  // SEQUENCE
  initial begin : sequence_main
    reg [15:0] value;
    int target;
    // a falling edge, so that four-state simulators apply the reset
    #1 rst_n <= 1'b0;
    repeat (5) @(negedge clk);
    coef_block <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;

    // words popped while RUN is low are dropped
    source_end = DISCARDED;
    for (int t = 0; t < 384; t++) begin
      coef_access(1'b1, t[8:0], taps_first[t], value);
      taps_now[t] = taps_first[t];
    end
    check_taps("first taps");
    if (sweep_active || source_next != DISCARDED || fifo_valid || sample_written !== 1'b0) begin
      $display("ERROR start-up state: sweep %0d, source %0d", sweep_active, source_next);
      errors = errors + 1;
    end

    // MAIN RUN
    cfg_run <= 1'b1;
    source_end = DISCARDED + 16 * FRAMES;

    // new taps after the window of REWRITE_FRAME, in effect from the next frame
    wait (starts == REWRITE_FRAME + 1 && branch_checked == 32 * (REWRITE_FRAME + 1));
    @(negedge clk);
    for (int c = 0; c < REWRITE_TAPS; c++) begin
      coef_access(1'b1, taps_changed[c], taps_second[taps_changed[c]], value);
      taps_now[taps_changed[c]] = taps_second[taps_changed[c]];
    end

    // a read issued inside a window waits for its end
    wait (starts == REWRITE_FRAME + 3);
    repeat (10) @(negedge clk);
    target = cycle;
    coef_access(1'b0, 9'd200, 16'd0, value);
    if (value != taps_now[200] || cycle - target < 300) begin
      $display("ERROR read in a window: %h after %0d cycles", value, cycle - target);
      errors = errors + 1;
    end

    // RUN low while a frame waits for the late schedule: the start waits
    // for RUN too. The source pauses, so no sample is dropped.
    wait (starts == LATE_SCHEDULE + 1);
    wait (written_total == 16 * (LATE_SCHEDULE + 2));
    @(negedge clk);
    source_hold <= 1'b1;
    cfg_run <= 1'b0;
    wait (eng_done);
    repeat (40) @(negedge clk);
    if (starts != LATE_SCHEDULE + 1) begin
      $display("ERROR frame started while RUN was low");
      errors = errors + 1;
    end
    cfg_run <= 1'b1;
    source_hold <= 1'b0;

    wait (starts == CLEAR_FRAME);
    @(negedge clk);
    frame_cycles_clear <= 1'b1;
    longest = 0;
    @(negedge clk);
    frame_cycles_clear <= 1'b0;

    wait (branch_checked == 32 * FRAMES && starts == FRAMES);
    wait (eng_done);
    repeat (4) @(negedge clk);
    if (bin_checked != 32 * FRAMES) begin
      $display("ERROR %0d bins checked, expected %0d", bin_checked, 32 * FRAMES);
      errors = errors + 1;
    end
    if (frame_count != FRAMES) begin
      $display("ERROR frame_count %0d", frame_count);
      errors = errors + 1;
    end
    if (overruns != 1) begin
      $display("ERROR %0d overrun events, expected 1", overruns);
      errors = errors + 1;
    end
    if (frame_cycles != longest[15:0]) begin
      $display("ERROR frame_cycles %0d, expected %0d", frame_cycles, longest);
      errors = errors + 1;
    end
    if (overflow_seen != marker_total[0]) begin
      $display("ERROR %0d overflow events, expected %0d", overflow_seen, marker_total[0]);
      errors = errors + 1;
    end
    $display("main run: %0d branches, %0d bins, %0d frames, frame_cycles %0d, errors %0d",
             branch_checked, bin_checked, frame_count, frame_cycles, errors);

    // CORE RESETS DURING COEFFICIENT WRITES
    // Each write is cut by the reset at a different distance from its
    // request. It either lands or not, and no other tap changes.
    cfg_run <= 1'b0;
    for (int offset = 0; offset < 6; offset++) begin
      target = 17 + 61 * offset;
      ack_open = 1'b1;
      coef_req <= 1'b1;
      coef_write <= 1'b1;
      coef_addr <= target[8:0];
      coef_wdata <= ~taps_now[target];
      repeat (offset) @(negedge clk);
      core_reset();
      repeat (3) @(negedge clk);
      coef_access(1'b0, target[8:0], 16'd0, value);
      if (value != taps_now[target] && value != ~taps_now[target]) begin
        $display("ERROR tap %0d reads %h after a reset", target, value);
        errors = errors + 1;
      end
      taps_now[target] = value;
    end
    check_taps("taps after resets");
    $display("reset checks done at cycle %0d, errors %0d", cycle, errors);
    for (int t = 0; t < 384; t++) begin
      if (taps_now[t] != taps_second[t]) begin
        coef_access(1'b1, t[8:0], taps_second[t], value);
        taps_now[t] = taps_second[t];
      end
    end

    // RUN AFTER RESET
    // The store and the delay line must read as cleared again.
    @(negedge clk);
    core_reset();
    phase = 1;
    starts = 0;
    branch_checked = 0;
    branch_expected_index = 0;
    bin_checked = 0;
    wait (!sweep_active);
    @(negedge clk);
    source_rewind <= 1'b1;
    @(negedge clk);
    source_rewind <= 1'b0;
    cfg_run <= 1'b1;
    source_end = DISCARDED + 16 * RESET_FRAMES;
    wait (branch_checked == 32 * RESET_FRAMES && starts == RESET_FRAMES);
    wait (eng_done);
    repeat (4) @(negedge clk);
    if (bin_checked != 32 * RESET_FRAMES || frame_count != RESET_FRAMES) begin
      $display("ERROR after reset: %0d bins, frame_count %0d", bin_checked, frame_count);
      errors = errors + 1;
    end
    $display("reset run: %0d branches, %0d bins, errors %0d", branch_checked, bin_checked, errors);
    $display("window ends %0d cycles and FFT ends %0d cycles after frame_start at the latest",
             window_end_latest, fft_done_latest);
    $display("bin reads: %0d during FFT steps, %0d against a branch write, %0d in windows",
             reads_in_fft, reads_on_branch, reads_in_window);
    if (reads_in_fft == 0 || reads_on_branch == 0) begin
      $display("ERROR bin reads never met the FFT steps or a branch write");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
