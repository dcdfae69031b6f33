// Channel engine on its own, with the boundary nets of the top as ports.
module engine_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         frame_start,
  input  wire         sweep_active,
  input  wire [8:0]   sweep_addr,
  output wire         eng_done,
  output wire         bin_rd,
  output wire [4:0]   bin_addr,
  input  wire [27:0]  bin_re,
  input  wire [27:0]  bin_im,
  output wire [3:0]   bb_men,
  output wire [3:0]   bb_wen,
  output wire [35:0]  bb_addr,
  output wire [255:0] bb_din,
  output wire [255:0] bb_bm,
  input  wire [255:0] bb_dout,
  input  wire [31:0]  cfg_chan_en,
  input  wire [15:0]  cfg_sync_thresh,
  input  wire [15:0]  cfg_resync_thresh,
  input  wire [9:0]   cfg_carrier_thresh,
  input  wire [15:0]  cfg_max_symbols,
  input  wire [3:0]   cfg_bin_shift,
  input  wire         chan_clear_all,
  output wire         word_valid,
  output wire [31:0]  word_data
);

  wire         slot_run;
  wire [4:0]   slot_chan;
  wire [6:0]   slot_phase;
  wire [31:0]  new_sample;
  wire [31:0]  rd_sample;
  wire         ring_shift;
  wire         demod_go;
  wire [18:0]  corr_re;
  wire [18:0]  corr_im;
  wire         dopp_start;
  wire [13:0]  dopp_word;
  wire         pend_take;
  wire         peak_event;
  wire         confirm;
  wire         clear;
  wire [13:0]  confirm_dw;
  wire         chan_pend;
  wire         chan_en;
  wire [37:0]  peak_head;
  wire [37:0]  peak_tail;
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

endmodule
