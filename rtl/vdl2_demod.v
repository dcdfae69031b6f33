// Top of the 32-channel VDL Mode 2 burst demodulator.
module vdl2_demod (
  // CORE CLOCK
  input  wire         core_clk,
  input  wire         core_rst_n,

  // SAMPLE INPUT
  input  wire         smp_clk,
  input  wire         smp_rst_n,
  input  wire         smp_valid,
  input  wire [13:0]  smp_i,
  input  wire [13:0]  smp_q,

  // CAPTURE STREAM
  input  wire         cap_in_valid,
  input  wire [127:0] cap_in_data,
  output wire         cap_out_valid,
  output wire [127:0] cap_out_data,

  // SYMBOL STREAM
  output wire         sym_valid,
  output wire [31:0]  sym_data,
  input  wire         sym_ready,

  // APB
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  // TEST
  input  wire         scan_en,
  input  wire         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,   // stitched in the back end
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  // RESETS
  // The core and APB resets also feed the reset-status synchronizers of the
  // other side as data.
  /* verilator lint_off SYNCASYNCNET */
  wire core_rst_early_n;  // first synchronized stage
  wire core_rst_sync_n;
  wire smp_rst_sync_n;
  wire apb_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  wire coef_block;

  // SAMPLE FIFO
  wire        fifo_valid;
  wire [28:0] fifo_data;
  wire        fifo_read;
  wire        chan_clear_all;

  // FILTER AND FRAME
  wire        sample_written;
  wire        overflow_event;
  wire        frame_start;
  wire        sweep_active;
  wire [8:0]  sweep_addr;
  wire        eng_done;
  wire [31:0] frame_count;
  wire [15:0] frame_cycles;
  wire        frame_cycles_clear;
  wire        overrun_event;

  // FILTER TO FFT
  wire        branch_valid;
  wire [4:0]  branch_index;
  wire [21:0] branch_re;
  wire [21:0] branch_im;

  // FFT BIN PORT
  wire        bin_rd;
  wire [4:0]  bin_addr;
  wire [27:0] bin_re;
  wire [27:0] bin_im;

  // COEFFICIENT PATH
  wire        coef_req;
  wire        coef_write;
  wire [8:0]  coef_addr;
  wire [15:0] coef_wdata;
  wire        coef_ack;
  wire [15:0] coef_rdata;

  // APB HANDSHAKE
  wire        reg_req;
  wire        reg_req_write;
  wire [9:0]  reg_req_addr;
  wire [31:0] reg_req_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  // CONFIGURATION
  wire        cfg_run;
  wire [31:0] cfg_chan_en;
  wire [15:0] cfg_sync_thresh;
  wire [15:0] cfg_resync_thresh;
  wire [9:0]  cfg_carrier_thresh;
  wire [15:0] cfg_max_symbols;
  wire [3:0]  cfg_bin_shift;

  // SYMBOL WORDS
  wire        word_valid;
  wire [31:0] word_data;
  wire [15:0] drop_count;
  wire        drop_clear;

  // MEMORY PORTS
  wire [3:0]   bb_men;
  wire [3:0]   bb_wen;
  wire [35:0]  bb_addr;
  wire [255:0] bb_din;
  wire [255:0] bb_bm;
  wire [255:0] bb_dout;

  wire         dl_ram_men;
  wire         dl_ram_wen;
  wire [8:0]   dl_ram_addr;
  wire [31:0]  dl_ram_din;
  wire [31:0]  dl_ram_bm;
  wire [31:0]  dl_ram_dout;

  wire         coef_ram_men;
  wire         coef_ram_wen;
  wire [8:0]   coef_ram_addr;
  wire [15:0]  coef_ram_din;
  wire [15:0]  coef_ram_bm;
  wire [15:0]  coef_ram_dout;

  wire         fft_ram_men;
  wire         fft_ram_wen;
  wire [5:0]   fft_ram_addr;
  wire [63:0]  fft_ram_din;
  wire [63:0]  fft_ram_bm;
  wire [63:0]  fft_ram_dout;

  // RESET SYNCHRONIZERS
  // The core reset is sampled on assertion too. Its first stage blocks the
  // u_coef enable one cycle before the core registers are cleared.
  rst_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (0)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_early_n)
  );

  rst_sync #(
    .STAGES       (1),
    .ASYNC_ASSERT (0)
  ) u_core_rst_hold (
    .clk       (core_clk),
    .rst_n     (core_rst_early_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  assign coef_block = ~core_rst_early_n;

  rst_sync u_smp_rst_sync (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_rst_sync_n)
  );

  rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // SAMPLE INTERFACE
  smp_if u_smp_if (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_sync_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .chan_clear_all (chan_clear_all)
  );

  // CAPTURE STREAM
  cap_pipe u_cap_pipe (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data)
  );

  // APB SLAVE
  apb_if u_apb_if (
    .clk           (apb_clk),
    .rst_n         (apb_rst_sync_n),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_req       (reg_req),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // METAL REVISION
  // The low byte of ID, from tie cells that a metal-only change rewires.
  wire [7:0] metal_rev_bits;

  metal_rev u_metal_rev (
    .rev (metal_rev_bits)
  );

  // REGISTERS
  reg_bank u_reg_bank (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .apb_rst_n          (apb_rst_sync_n),
    .reg_req            (reg_req),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata),
    .overrun_event      (overrun_event),
    .overflow_event     (overflow_event),
    .frame_count        (frame_count),
    .frame_cycles       (frame_cycles),
    .frame_cycles_clear (frame_cycles_clear),
    .drop_count         (drop_count),
    .drop_clear         (drop_clear),
    .metal_rev          (metal_rev_bits),
    .cfg_run            (cfg_run),
    .cfg_chan_en        (cfg_chan_en),
    .cfg_sync_thresh    (cfg_sync_thresh),
    .cfg_resync_thresh  (cfg_resync_thresh),
    .cfg_carrier_thresh (cfg_carrier_thresh),
    .cfg_max_symbols    (cfg_max_symbols),
    .cfg_bin_shift      (cfg_bin_shift)
  );

  // FRAME SEQUENCER
  frame_seq u_frame_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .cfg_run            (cfg_run),
    .sample_written     (sample_written),
    .eng_done           (eng_done),
    .frame_start        (frame_start),
    .sweep_active       (sweep_active),
    .sweep_addr         (sweep_addr),
    .frame_count        (frame_count),
    .frame_cycles       (frame_cycles),
    .frame_cycles_clear (frame_cycles_clear),
    .overrun_event      (overrun_event)
  );

  // POLYPHASE FILTER
  pfb_filter u_pfb_filter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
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

  // FFT
  pfb_fft u_pfb_fft (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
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

  // CHANNEL ENGINE
  wire         eng_slot_run;
  wire [4:0]   eng_slot_chan;
  wire [6:0]   eng_slot_phase;
  wire [31:0]  eng_new_sample;
  wire [31:0]  eng_rd_sample;
  wire         eng_ring_shift;
  wire         eng_demod_go;
  wire [18:0]  eng_corr_re;
  wire [18:0]  eng_corr_im;
  wire         eng_dopp_start;
  wire [13:0]  eng_dopp_word;
  wire         eng_pend_take;
  wire         eng_peak_event;
  wire         eng_confirm;
  wire         eng_clear;
  wire [13:0]  eng_confirm_dw;
  wire         eng_chan_pend;
  wire         eng_chan_en;
  wire [37:0]  eng_peak_head;
  wire [37:0]  eng_peak_tail;
  wire [209:0] eng_demod_head;
  wire [209:0] eng_demod_tail;
  wire         eng_lane_req;
  wire [19:0]  eng_lane0_a;
  wire [19:0]  eng_lane0_b;
  wire [19:0]  eng_lane1_a;
  wire [19:0]  eng_lane1_b;
  wire [39:0]  eng_lane0_prod;
  wire [39:0]  eng_lane1_prod;

  bb_ctrl u_bb_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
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
    .slot_run      (eng_slot_run),
    .slot_chan     (eng_slot_chan),
    .slot_phase    (eng_slot_phase),
    .new_sample    (eng_new_sample),
    .rd_sample     (eng_rd_sample),
    .ring_shift    (eng_ring_shift),
    .demod_go      (eng_demod_go)
  );

  sync_corr u_sync_corr (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .slot_run          (eng_slot_run),
    .slot_phase        (eng_slot_phase),
    .new_sample        (eng_new_sample),
    .rd_sample         (eng_rd_sample),
    .cfg_sync_thresh   (cfg_sync_thresh),
    .cfg_resync_thresh (cfg_resync_thresh),
    .chan_pend         (eng_chan_pend),
    .chan_en           (eng_chan_en),
    .tail_in_burst     (eng_demod_tail[209]),
    .ring_shift        (eng_ring_shift),
    .peak_tail         (eng_peak_tail),
    .peak_head         (eng_peak_head),
    .corr_re           (eng_corr_re),
    .corr_im           (eng_corr_im),
    .dopp_start        (eng_dopp_start),
    .dopp_word         (eng_dopp_word),
    .lane_req          (eng_lane_req),
    .lane0_a           (eng_lane0_a),
    .lane0_b           (eng_lane0_b),
    .lane1_a           (eng_lane1_a),
    .lane1_b           (eng_lane1_b),
    .lane0_prod        (eng_lane0_prod),
    .lane1_prod        (eng_lane1_prod),
    .pend_take         (eng_pend_take),
    .peak_event        (eng_peak_event),
    .confirm           (eng_confirm),
    .clear             (eng_clear),
    .confirm_dw        (eng_confirm_dw)
  );

  dopp_est u_dopp_est (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .start     (eng_dopp_start),
    .corr_re   (eng_corr_re),
    .corr_im   (eng_corr_im),
    .dopp_word (eng_dopp_word)
  );

  demod_dp u_demod_dp (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .demod_go           (eng_demod_go),
    .slot_chan          (eng_slot_chan),
    .ring_shift         (eng_ring_shift),
    .rd_sample          (eng_rd_sample),
    .peak_event         (eng_peak_event),
    .confirm            (eng_confirm),
    .clear              (eng_clear),
    .confirm_dw         (eng_confirm_dw),
    .cfg_carrier_thresh (cfg_carrier_thresh),
    .cfg_max_symbols    (cfg_max_symbols),
    .lane_req           (eng_lane_req),
    .req_lane0_a        (eng_lane0_a),
    .req_lane0_b        (eng_lane0_b),
    .req_lane1_a        (eng_lane1_a),
    .req_lane1_b        (eng_lane1_b),
    .lane0_prod         (eng_lane0_prod),
    .lane1_prod         (eng_lane1_prod),
    .state_tail         (eng_demod_tail),
    .state_head         (eng_demod_head),
    .word_valid         (word_valid),
    .word_data          (word_data)
  );

  chan_state u_chan_state (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .ring_shift     (eng_ring_shift),
    .slot_chan      (eng_slot_chan),
    .pend_take      (eng_pend_take),
    .cfg_chan_en    (cfg_chan_en),
    .chan_clear_all (chan_clear_all),
    .peak_head      (eng_peak_head),
    .peak_tail      (eng_peak_tail),
    .demod_head     (eng_demod_head),
    .demod_tail     (eng_demod_tail),
    .chan_pend      (eng_chan_pend),
    .chan_en        (eng_chan_en)
  );

  // SYMBOL OUTPUT
  sym_out u_sym_out (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .drop_count (drop_count),
    .drop_clear (drop_clear)
  );

  // SRAM WRAPPERS
  // These instance names are fixed because the floorplan places the macros
  // as u_bb0/u_macro and so on.
  sram_512x64 u_bb0 (
    .clk  (core_clk),
    .men  (bb_men[0]),
    .wen  (bb_wen[0]),
    .addr (bb_addr[8:0]),
    .din  (bb_din[63:0]),
    .bm   (bb_bm[63:0]),
    .dout (bb_dout[63:0])
  );

  sram_512x64 u_bb1 (
    .clk  (core_clk),
    .men  (bb_men[1]),
    .wen  (bb_wen[1]),
    .addr (bb_addr[17:9]),
    .din  (bb_din[127:64]),
    .bm   (bb_bm[127:64]),
    .dout (bb_dout[127:64])
  );

  sram_512x64 u_bb2 (
    .clk  (core_clk),
    .men  (bb_men[2]),
    .wen  (bb_wen[2]),
    .addr (bb_addr[26:18]),
    .din  (bb_din[191:128]),
    .bm   (bb_bm[191:128]),
    .dout (bb_dout[191:128])
  );

  sram_512x64 u_bb3 (
    .clk  (core_clk),
    .men  (bb_men[3]),
    .wen  (bb_wen[3]),
    .addr (bb_addr[35:27]),
    .din  (bb_din[255:192]),
    .bm   (bb_bm[255:192]),
    .dout (bb_dout[255:192])
  );

  sram_512x32 u_dl (
    .clk  (core_clk),
    .men  (dl_ram_men),
    .wen  (dl_ram_wen),
    .addr (dl_ram_addr),
    .din  (dl_ram_din),
    .bm   (dl_ram_bm),
    .dout (dl_ram_dout)
  );

  sram_512x16 u_coef (
    .clk  (core_clk),
    .men  (coef_ram_men),
    .wen  (coef_ram_wen),
    .addr (coef_ram_addr),
    .din  (coef_ram_din),
    .bm   (coef_ram_bm),
    .dout (coef_ram_dout)
  );

  sram_64x64 u_fft (
    .clk  (core_clk),
    .men  (fft_ram_men),
    .wen  (fft_ram_wen),
    .addr (fft_ram_addr),
    .din  (fft_ram_din),
    .bm   (fft_ram_bm),
    .dout (fft_ram_dout)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
