// Slot schedule, correlator and Doppler CORDIC, with every other input free.
module dopp_context (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         frame_start,
  input  wire         sweep_active,
  input  wire [8:0]   sweep_addr,
  input  wire [27:0]  bin_re,
  input  wire [27:0]  bin_im,
  input  wire [255:0] bb_dout,
  input  wire [3:0]   cfg_bin_shift,
  input  wire [15:0]  cfg_sync_thresh,
  input  wire [15:0]  cfg_resync_thresh,
  input  wire         chan_pend,
  input  wire         chan_en,
  input  wire         tail_in_burst,
  input  wire [37:0]  peak_tail,
  input  wire [39:0]  lane0_prod,
  input  wire [39:0]  lane1_prod,
  output wire         eng_done,
  output wire         bin_rd,
  output wire [4:0]   bin_addr,
  output wire [3:0]   bb_men,
  output wire [3:0]   bb_wen,
  output wire [35:0]  bb_addr,
  output wire [255:0] bb_din,
  output wire [255:0] bb_bm,
  output wire [4:0]   slot_chan,
  output wire         ring_shift,
  output wire         demod_go,
  output wire [37:0]  peak_head,
  output wire         lane_req,
  output wire [19:0]  lane0_a,
  output wire [19:0]  lane0_b,
  output wire [19:0]  lane1_a,
  output wire [19:0]  lane1_b,
  output wire         pend_take,
  output wire         peak_event,
  output wire         confirm,
  output wire         clear,
  output wire [13:0]  confirm_dw
);

  wire        slot_run;
  wire [6:0]  slot_phase;
  wire [31:0] new_sample;
  wire [31:0] rd_sample;
  wire [18:0] corr_re;
  wire [18:0] corr_im;
  wire        dopp_start;
  wire [13:0] dopp_word;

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
    .tail_in_burst     (tail_in_burst),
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

endmodule
