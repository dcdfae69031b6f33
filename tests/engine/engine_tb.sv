`timescale 1ns / 1ps

module engine_tb;

  localparam MAX_FRAMES  = 1024;
  localparam FRAME_GAP   = 2300;
  localparam DONE_LIMIT  = 2200;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // BOUNDARY NETS
  reg          frame_start = 1'b0;
  reg          sweep_active = 1'b0;
  reg  [8:0]   sweep_addr = 9'd0;
  wire         eng_done;
  wire         bin_rd;
  wire [4:0]   bin_addr;
  reg  [27:0]  bin_re;
  reg  [27:0]  bin_im;
  wire [3:0]   bb_men;
  wire [3:0]   bb_wen;
  wire [35:0]  bb_addr;
  wire [255:0] bb_din;
  wire [255:0] bb_bm;
  wire [255:0] bb_dout;
  reg  [31:0]  cfg_chan_en = 32'd0;
  reg  [15:0]  cfg_sync_thresh;
  reg  [15:0]  cfg_resync_thresh;
  reg  [9:0]   cfg_carrier_thresh;
  reg  [15:0]  cfg_max_symbols;
  reg  [3:0]   cfg_bin_shift;
  reg          chan_clear_all = 1'b0;
  wire         word_valid;
  wire [31:0]  word_data;
  reg          scan_en = 1'b0;

  // ENGINE
  wire        slot_run;
  wire [4:0]  slot_chan;
  wire [6:0]  slot_phase;
  wire [31:0] new_sample;
  wire [31:0] rd_sample;
  wire        ring_shift;
  wire        demod_go;
  wire [18:0] corr_re;
  wire [18:0] corr_im;
  wire        dopp_start;
  wire [13:0] dopp_word;
  wire        pend_take;
  wire        peak_event;
  wire        confirm;
  wire        clear;
  wire [13:0] confirm_dw;
  wire        chan_pend;
  wire        chan_en;
  wire [37:0] peak_head;
  wire [37:0] peak_tail;
  wire [209:0] demod_head;
  wire [209:0] demod_tail;
  wire         lane_req;
  wire [19:0]  lane0_a;
  wire [19:0]  lane0_b;
  wire [19:0]  lane1_a;
  wire [19:0]  lane1_b;
  wire [39:0]  lane0_prod;
  wire [39:0]  lane1_prod;

  bb_ctrl u_bb_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_addr),
    .eng_done      (eng_done),
    .bin_rd        (bin_rd),
    .bin_addr      (bin_addr),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .bb_men        (bb_men),
    .bb_wen        (bb_wen),
    .bb_addr       (bb_addr),
    .bb_din        (bb_din),
    .bb_bm         (bb_bm),
    .bb_dout       (bb_dout),
    .cfg_bin_shift (cfg_bin_shift),
    .slot_run      (slot_run),
    .slot_chan     (slot_chan),
    .slot_phase    (slot_phase),
    .new_sample    (new_sample),
    .rd_sample     (rd_sample),
    .ring_shift    (ring_shift),
    .demod_go      (demod_go)
  );

  sync_corr u_sync_corr (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_run          (slot_run),
    .slot_phase        (slot_phase),
    .new_sample        (new_sample),
    .rd_sample         (rd_sample),
    .cfg_sync_thresh   (cfg_sync_thresh),
    .cfg_resync_thresh (cfg_resync_thresh),
    .chan_pend         (chan_pend),
    .chan_en           (chan_en),
    .tail_in_burst     (demod_tail[209]),
    .ring_shift        (ring_shift),
    .peak_tail         (peak_tail),
    .peak_head         (peak_head),
    .corr_re           (corr_re),
    .corr_im           (corr_im),
    .dopp_start        (dopp_start),
    .dopp_word         (dopp_word),
    .lane_req          (lane_req),
    .lane0_a           (lane0_a),
    .lane0_b           (lane0_b),
    .lane1_a           (lane1_a),
    .lane1_b           (lane1_b),
    .lane0_prod        (lane0_prod),
    .lane1_prod        (lane1_prod),
    .pend_take         (pend_take),
    .peak_event        (peak_event),
    .confirm           (confirm),
    .clear             (clear),
    .confirm_dw        (confirm_dw)
  );

  dopp_est u_dopp_est (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (dopp_start),
    .corr_re   (corr_re),
    .corr_im   (corr_im),
    .dopp_word (dopp_word)
  );

  demod_dp u_demod_dp (
    .clk                (clk),
    .rst_n              (rst_n),
    .demod_go           (demod_go),
    .slot_chan          (slot_chan),
    .ring_shift         (ring_shift),
    .rd_sample          (rd_sample),
    .peak_event         (peak_event),
    .confirm            (confirm),
    .clear              (clear),
    .confirm_dw         (confirm_dw),
    .cfg_carrier_thresh (cfg_carrier_thresh),
    .cfg_max_symbols    (cfg_max_symbols),
    .lane_req           (lane_req),
    .req_lane0_a        (lane0_a),
    .req_lane0_b        (lane0_b),
    .req_lane1_a        (lane1_a),
    .req_lane1_b        (lane1_b),
    .lane0_prod         (lane0_prod),
    .lane1_prod         (lane1_prod),
    .state_tail         (demod_tail),
    .state_head         (demod_head),
    .word_valid         (word_valid),
    .word_data          (word_data)
  );

  chan_state u_chan_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_shift     (ring_shift),
    .slot_chan      (slot_chan),
    .pend_take      (pend_take),
    .cfg_chan_en    (cfg_chan_en),
    .chan_clear_all (chan_clear_all),
    .peak_head      (peak_head),
    .peak_tail      (peak_tail),
    .demod_head     (demod_head),
    .demod_tail     (demod_tail),
    .chan_pend      (chan_pend),
    .chan_en        (chan_en)
  );

  // BURST BUFFERS
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_bb
      sram_512x64 u_bb (
        .clk  (clk),
        .men  (bb_men[m]),
        .wen  (bb_wen[m]),
        .addr (bb_addr[9 * m +: 9]),
        .din  (bb_din[64 * m +: 64]),
        .bm   (bb_bm[64 * m +: 64]),
        .dout (bb_dout[64 * m +: 64])
      );
    end
  endgenerate

  // CASE DATA
  reg [55:0] bin_table [0:32 * MAX_FRAMES - 1];
  reg [15:0] regs [0:4];
  reg [31:0] enable_first [0:MAX_FRAMES - 1];
  reg [31:0] enable_second [0:MAX_FRAMES - 1];
  reg        clear_flag [0:MAX_FRAMES - 1];

  integer frames;
  integer gap;
  integer frame;
  integer word_file;
  integer words;
  integer errors;

  // FFT BIN PORT
  // Read data is valid exactly three cycles after bin_rd and is garbage
  // otherwise, so a wrong sampling cycle shows up as a word mismatch.
  reg [55:0] bin_pipe_1;
  reg [55:0] bin_pipe_2;
  reg        bin_rd_1;
  reg        bin_rd_2;
  integer    bin_reads;

  always @(posedge clk) begin
    bin_rd_1   <= bin_rd;
    bin_rd_2   <= bin_rd_1;
    bin_pipe_1 <= bin_rd ? bin_table[32 * frame + bin_addr] : 56'h5a5a5a5_a5a5a5a;
    bin_pipe_2 <= bin_pipe_1;
    {bin_re, bin_im} <= bin_rd_2 ? bin_pipe_2 : {$random, $random};
    if (bin_rd) begin
      bin_reads = bin_reads + 1;
    end
  end

  // WORD MONITOR
  always @(posedge clk) begin
    if (word_valid) begin
      $fwrite(word_file, "%08x\n", word_data);
      words = words + 1;
    end
  end

  // SCHEDULE CHECKS
  integer since_start;
  integer done_seen;
  integer done_latency;

  always @(posedge clk) begin
    since_start = since_start + 1;
    if (eng_done) begin
      done_seen = done_seen + 1;
      if (since_start > done_latency) begin
        done_latency = since_start;
      end
      if (since_start > DONE_LIMIT) begin
        $display("ERROR: eng_done %0d cycles after frame_start", since_start);
        errors = errors + 1;
      end
    end
  end

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done;
    integer guard;
    guard = 0;
    while (!eng_done) begin
      @(posedge clk);
      guard = guard + 1;
      if (guard > 3000) begin
        $display("ERROR: no eng_done");
        $finish;
      end
    end
  endtask

  task automatic start_frame;
    @(negedge clk);
    frame_start = 1'b1;
    since_start = 0;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  string folder;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/eng/case";
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 700;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = FRAME_GAP;
    end
    $readmemh({folder, "/bins.hex"}, bin_table);
    $readmemh({folder, "/regs.hex"}, regs);
    begin : read_events
      integer handle;
      integer index;
      integer first;
      integer second;
      integer flag;
      handle = $fopen({folder, "/events.hex"}, "r");
      if (handle == 0) begin
        $display("ERROR: no events file");
        $finish;
      end
      for (index = 0; index < frames; index = index + 1) begin
        if ($fscanf(handle, "%h %h %h\n", first, second, flag) != 3) begin
          $display("ERROR: events file short at frame %0d", index);
          $finish;
        end
        enable_first[index]  = first;
        enable_second[index] = second;
        clear_flag[index]    = flag[0];
      end
      $fclose(handle);
    end

    cfg_sync_thresh    = regs[0];
    cfg_resync_thresh  = regs[1];
    cfg_carrier_thresh = regs[2][9:0];
    cfg_max_symbols    = regs[3];
    cfg_bin_shift      = regs[4][3:0];

    word_file   = $fopen({folder, "/words_rtl.hex"}, "w");
    words       = 0;
    errors      = 0;
    bin_reads   = 0;
    frame       = 0;
    since_start = 0;
    done_seen   = 0;
    done_latency = 0;

    // RESET AND CLEAR SWEEP
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    sweep_active = 1'b1;
    repeat (512) begin
      @(negedge clk);
      sweep_addr = sweep_addr + 9'd1;
    end
    sweep_active = 1'b0;
    wait_cycles(4);

    // FIRST SCHEDULE, NO ENGINE FRAME
    start_frame();
    wait_done();

    // ENGINE FRAMES
    for (frame = 0; frame < frames; frame = frame + 1) begin
      bin_reads = 0;
      if (gap == 0) begin
        // Back to back: frame_start in the cycle after eng_done.
        @(posedge clk);
        @(negedge clk);
        cfg_chan_en    = enable_first[frame];
        chan_clear_all = clear_flag[frame];
        frame_start    = 1'b1;
        since_start    = 0;
        @(negedge clk);
        frame_start    = 1'b0;
        chan_clear_all = 1'b0;
        cfg_chan_en    = enable_second[frame];
      end else begin
        @(negedge clk);
        cfg_chan_en = enable_first[frame];
        wait_cycles(2);
        @(negedge clk);
        cfg_chan_en = enable_second[frame];
        if (clear_flag[frame]) begin
          chan_clear_all = 1'b1;
          @(negedge clk);
          chan_clear_all = 1'b0;
        end
        wait_cycles(2);
        start_frame();
      end
      wait_done();
      if (bin_reads != 32) begin
        $display("ERROR: %0d bin reads in frame %0d", bin_reads, frame);
        errors = errors + 1;
      end
      while (since_start < gap - 8) begin
        @(posedge clk);
      end
    end
    wait_cycles(400);

    $fclose(word_file);
    $display("frames %0d words %0d eng_done %0d longest schedule %0d errors %0d",
             frames, words, done_seen, done_latency, errors);
    if (errors == 0) begin
      $display("BENCH DONE");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
