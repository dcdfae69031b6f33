// Differential correlator, energies, metric and peak test of one slot.
module sync_corr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        slot_run,
  input  wire [6:0]  slot_phase,
  input  wire [31:0] new_sample,
  input  wire [31:0] rd_sample,
  input  wire [15:0] cfg_sync_thresh,
  input  wire [15:0] cfg_resync_thresh,
  input  wire        chan_pend,
  input  wire        chan_en,
  input  wire        tail_in_burst,
  input  wire        ring_shift,
  input  wire [37:0] peak_tail,
  output wire [37:0] peak_head,
  output reg  [18:0] corr_re,       // C' for the Doppler estimate
  output reg  [18:0] corr_im,
  output wire        dopp_start,
  input  wire [13:0] dopp_word,
  output wire        lane_req,      // product lanes taken this cycle
  output wire [19:0] lane0_a,
  output wire [19:0] lane0_b,
  output wire [19:0] lane1_a,
  output wire [19:0] lane1_b,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0] lane0_prod,
  input  wire [39:0] lane1_prod,
  // verilator lint_on UNUSEDSIGNAL
  output wire        pend_take,
  output wire        peak_event,    // confirming cycle
  output reg         confirm,
  output reg         clear,
  output reg  [13:0] confirm_dw
);

  localparam PHASE_NORM  = 7'd43;
  localparam PHASE_SHIFT = 7'd44;
  localparam PHASE_SQUARE = 7'd45;
  localparam PHASE_PRODUCT = 7'd46;
  localparam PHASE_SQUARED = 7'd47;
  localparam PHASE_SUM   = 7'd48;
  localparam PHASE_DIV   = 7'd49;
  localparam PHASE_TEST  = 7'd61;
  localparam ARM_COUNT   = 7'd77;

  wire [6:0] ph = slot_run ? slot_phase : 7'd127;

  // SAMPLE PAIR
  reg signed [15:0] cur_re;
  reg signed [15:0] cur_im;
  reg signed [15:0] prev_re;
  reg signed [15:0] prev_im;

  wire sample_load = !ph[0] && (ph >= 7'd4) && (ph <= 7'd34);

  always @(posedge clk) begin
    if (sample_load) begin
      prev_re <= cur_re;
      prev_im <= cur_im;
      cur_re  <= rd_sample[31:16];
      cur_im  <= rd_sample[15:0];
    end
  end

  // OPERANDS
  // Odd phases take a[k] * conj(a[k+1]) and even phases square a[k]. The new
  // sample a[0] is valid from phase 5, so it enters the first product there
  // and its own square at phase 37.
  reg signed [15:0] x_re;
  reg signed [15:0] x_im;
  reg signed [15:0] y_re;
  reg signed [15:0] y_im;
  reg               op_valid;
  reg               op_energy;

  wire first_op  = (ph == 7'd5);
  wire square_a0 = (ph == 7'd37);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      op_energy <= 1'b0;
    end else begin
      op_valid  <= (ph >= 7'd5) && (ph <= 7'd37);
      op_energy <= !ph[0] || square_a0;
    end
  end

  always @(posedge clk) begin
    if (first_op || square_a0) begin
      x_re <= new_sample[31:16];
      x_im <= new_sample[15:0];
    end else if (ph[0]) begin
      x_re <= prev_re;
      x_im <= prev_im;
    end else begin
      x_re <= cur_re;
      x_im <= cur_im;
    end
    if (square_a0) begin
      y_re <= new_sample[31:16];
      y_im <= new_sample[15:0];
    end else begin
      y_re <= cur_re;
      y_im <= cur_im;
    end
  end

  // The cross products only count in odd phases, so their x operands get
  // registers of their own that halve the fanout of x.
  reg signed [15:0] cross_x_re;
  reg signed [15:0] cross_x_im;

  always @(posedge clk) begin
    cross_x_re <= first_op ? new_sample[31:16] : prev_re;
    cross_x_im <= first_op ? new_sample[15:0] : prev_im;
  end

  // COMPLEX MULTIPLIER
  reg signed [31:0] prod_rr;
  reg signed [31:0] prod_ii;
  reg signed [31:0] prod_ir;
  reg signed [31:0] prod_ri;
  reg               prod_valid;
  reg               prod_energy;

  always @(posedge clk) begin
    prod_rr <= x_re * y_re;
    prod_ii <= x_im * y_im;
    prod_ir <= cross_x_im * y_re;
    prod_ri <= cross_x_re * y_im;
  end

  reg signed [32:0] d_re;
  reg signed [32:0] d_im;
  reg               d_valid;
  reg               d_energy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid  <= 1'b0;
      prod_energy <= 1'b0;
      d_valid     <= 1'b0;
      d_energy    <= 1'b0;
    end else begin
      prod_valid  <= op_valid;
      prod_energy <= op_energy;
      d_valid     <= prod_valid;
      d_energy    <= prod_energy;
    end
  end

  always @(posedge clk) begin
    d_re <= prod_rr + prod_ii;
    d_im <= prod_ir - prod_ri;
  end

  // ENERGIES
  reg [35:0] energy_a;
  reg [35:0] energy_b;

  always @(posedge clk) begin
    if (ph == 7'd0) begin
      energy_a <= 36'd0;
      energy_b <= 36'd0;
    end else if (d_valid && d_energy) begin
      if (ph != 7'd39) begin
        energy_a <= energy_a + {3'b000, d_re};
      end
      if (ph != 7'd40) begin
        energy_b <= energy_b + {3'b000, d_re};
      end
    end
  end

  // SYNC STEP UNROTATION
  // D_k is valid at phase 2k + 8 and is turned back by D[15 - k]. The step
  // is looked up one phase ahead into a register.
  reg [2:0] step;

  always @(posedge clk) begin
    case (ph[4:1] + 4'd1)
      4'd4:    step <= 3'd3;
      4'd5:    step <= 3'd7;
      4'd6:    step <= 3'd5;
      4'd7:    step <= 3'd6;
      4'd8:    step <= 3'd5;
      4'd9:    step <= 3'd2;
      4'd10:   step <= 3'd7;
      4'd11:   step <= 3'd1;
      4'd12:   step <= 3'd4;
      4'd13:   step <= 3'd6;
      4'd14:   step <= 3'd1;
      4'd15:   step <= 3'd0;
      4'd0:    step <= 3'd4;
      4'd1:    step <= 3'd2;
      4'd2:    step <= 3'd3;
      default: step <= 3'd0;
    endcase
  end

  // A quarter turn swaps and negates the parts, and the odd steps need
  // re + im or im - re, either of them negated. Every negated value is
  // stored inverted with a flag, and the missing one is added later, as a
  // carry into the correlation sum or as 46341 in the scaler. No negation
  // sits in this stage because a wide negation maps to a long chain.
  wire signed [33:0] pair_sum  = {d_re[32], d_re} + {d_im[32], d_im};
  wire signed [33:0] pair_diff = {d_im[32], d_im} - {d_re[32], d_re};
  wire               re_neg    = step[2];
  wire               im_neg    = step[2] ^ step[1];
  wire               sum_neg   = step[2];
  wire               diff_neg  = step[2] ^ step[1];

  reg signed [32:0] turn_re;     // inverted when turn_re_neg is set
  reg signed [32:0] turn_im;
  reg signed [33:0] turn_sum;
  reg signed [33:0] turn_diff;
  reg               turn_re_neg;
  reg               turn_im_neg;
  reg               turn_sum_neg;
  reg               turn_diff_neg;
  reg               turn_odd;

  always @(posedge clk) begin
    if (d_valid && !d_energy) begin
      turn_re       <= (step[1] ? d_im : d_re) ^ {33{re_neg}};
      turn_im       <= (step[1] ? d_re : d_im) ^ {33{im_neg}};
      turn_re_neg   <= re_neg;
      turn_im_neg   <= im_neg;
      turn_sum      <= (step[1] ? pair_diff : pair_sum) ^ {34{sum_neg}};
      turn_diff     <= (step[1] ? pair_sum : pair_diff) ^ {34{diff_neg}};
      turn_sum_neg  <= sum_neg;
      turn_diff_neg <= diff_neg;
      turn_odd      <= step[0];
    end
  end

  // 45 DEGREE SCALING
  // One shift-add multiplier by 46341 serves both parts, the sum in odd
  // phases and the difference in even phases.
  // The parity select is registered a phase ahead, off the slot counter.
  reg scale_odd;

  always @(posedge clk) begin
    scale_odd <= !ph[0];
  end

  wire signed [33:0] scale_in  = scale_odd ? turn_sum : turn_diff;
  wire               scale_neg = scale_odd ? turn_sum_neg : turn_diff_neg;
  wire signed [49:0] scale_x   = {{16{scale_in[33]}}, scale_in};

  reg signed [49:0] scale_a;
  reg signed [49:0] scale_b;
  reg signed [49:0] scale_c;
  reg signed [49:0] scale_d;

  always @(posedge clk) begin
    scale_a <= (scale_x <<< 15) + (scale_x <<< 13);
    scale_b <= (scale_x <<< 12) + (scale_x <<< 10);
    scale_c <= (scale_x <<< 8) + (scale_x <<< 2);
    scale_d <= scale_x + (scale_neg ? 50'sd46341 : 50'sd0);
  end

  // verilator lint_off UNUSEDSIGNAL
  wire signed [49:0] scale_full = (scale_a + scale_b) + (scale_c + scale_d);
  // verilator lint_on UNUSEDSIGNAL

  reg signed [33:0] scale_out;

  always @(posedge clk) begin
    scale_out <= scale_full[49:16];
  end

  // CORRELATION SUM
  reg signed [32:0] hold_re;
  reg signed [32:0] hold_im;
  reg               hold_re_neg;
  reg               hold_im_neg;
  reg               hold_odd;
  reg signed [32:0] late_im;
  reg               late_im_neg;
  reg               late_odd;
  reg signed [37:0] corr_sum_re;
  reg signed [37:0] corr_sum_im;

  always @(posedge clk) begin
    if (ph[0] && (ph >= 7'd9) && (ph <= 7'd39)) begin
      hold_re     <= turn_re;
      hold_im     <= turn_im;
      hold_re_neg <= turn_re_neg;
      hold_im_neg <= turn_im_neg;
      hold_odd    <= turn_odd;
    end
    if (ph[0]) begin
      late_im     <= hold_im;
      late_im_neg <= hold_im_neg;
      late_odd    <= hold_odd;
    end
  end

  wire signed [37:0] term_re  = hold_odd ? {{4{scale_out[33]}}, scale_out} : {{5{hold_re[32]}}, hold_re};
  wire signed [37:0] term_im  = late_odd ? {{4{scale_out[33]}}, scale_out} : {{5{late_im[32]}}, late_im};
  wire               carry_re = !hold_odd && hold_re_neg;
  wire               carry_im = !late_odd && late_im_neg;

  always @(posedge clk) begin
    if (ph == 7'd0) begin
      corr_sum_re <= 38'sd0;
      corr_sum_im <= 38'sd0;
    end else begin
      if (ph[0] && (ph >= 7'd11) && (ph <= 7'd41)) begin
        corr_sum_re <= corr_sum_re + term_re + {37'd0, carry_re};
      end
      if (!ph[0] && (ph >= 7'd12) && (ph <= 7'd42)) begin
        corr_sum_im <= corr_sum_im + term_im + {37'd0, carry_im};
      end
    end
  end

  // NORMALIZATION
  wire [35:0] energy_max = (energy_a > energy_b) ? energy_a : energy_b;

  reg [5:0] length;
  integer   bit_index;

  always @(*) begin
    length = 6'd0;
    for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin
      if (energy_max[bit_index]) begin
        length = bit_index[5:0] + 6'd1;
      end
    end
  end

  reg [5:0] norm_shift;   // 18 + sh, from 1 to 36
  reg       energy_zero;

  always @(posedge clk) begin
    if (ph == PHASE_NORM) begin
      norm_shift  <= length;
      energy_zero <= (energy_max == 36'd0);
    end
  end

  // Shifting x * 2^18 right by 18 + sh covers left and right shifts alike.
  wire signed [55:0] wide_re = {corr_sum_re, 18'd0};
  wire signed [55:0] wide_im = {corr_sum_im, 18'd0};
  wire signed [55:0] norm_re = wide_re >>> norm_shift;
  wire signed [55:0] norm_im = wide_im >>> norm_shift;
  // verilator lint_off UNUSEDSIGNAL
  wire [53:0]        norm_a  = {energy_a, 18'd0} >> norm_shift;
  wire [53:0]        norm_b  = {energy_b, 18'd0} >> norm_shift;
  // verilator lint_on UNUSEDSIGNAL

  function [18:0] sat19;
    input signed [55:0] value;
    begin
      if (value > 56'sd262143) begin
        sat19 = 19'h3ffff;
      end else if (value < -56'sd262144) begin
        sat19 = 19'h40000;
      end else begin
        sat19 = value[18:0];
      end
    end
  endfunction

  reg [17:0] energy_a_n;
  reg [17:0] energy_b_n;

  always @(posedge clk) begin
    if (ph == PHASE_SHIFT) begin
      corr_re    <= sat19(norm_re);
      corr_im    <= sat19(norm_im);
      energy_a_n <= norm_a[17:0];
      energy_b_n <= norm_b[17:0];
    end
  end

  assign dopp_start = (ph == PHASE_SQUARE);

  // METRIC PRODUCTS
  // The two product lanes sit in demod_dp. Their operand registers load in
  // phases 45 and 46, and each product returns two cycles after its load.
  assign lane_req  = (ph == PHASE_SQUARE) || (ph == PHASE_PRODUCT);
  assign lane0_a   = (ph == PHASE_SQUARE) ? {corr_re[18], corr_re} : {2'b00, energy_a_n};
  assign lane0_b   = (ph == PHASE_SQUARE) ? {corr_re[18], corr_re} : {2'b00, energy_b_n};
  assign lane1_a   = {corr_im[18], corr_im};
  assign lane1_b   = {corr_im[18], corr_im};

  reg [37:0] square_re;
  reg [37:0] square_im;
  reg [37:0] numer;
  reg [35:0] denom;

  always @(posedge clk) begin
    if (ph == PHASE_SQUARED) begin
      square_re <= lane0_prod[37:0];
      square_im <= lane1_prod[37:0];
    end
    if (ph == PHASE_SUM) begin
      numer <= square_re + square_im;
      denom <= lane0_prod[35:0];
    end
  end

  // DIVIDER
  // Two quotient bits a cycle. Four times the remainder is compared with Q,
  // 2Q and 3Q side by side, and all four candidates are registered with a
  // one-hot pick from the compare results. The choice is made at the start
  // of the next step, so the compare carry never drives the wide remainder
  // select.
  // Steps run in phases 50 to 57 and their digits enter quot one phase
  // later, in phases 51 to 58.
  reg [35:0] rem_keep;      // 4r, taken for digit 0
  reg [35:0] rem_less_x1;   // 4r - Q
  reg [35:0] rem_less_x2;   // 4r - 2Q
  reg [35:0] rem_less_x3;   // 4r - 3Q
  reg [3:0]  pick;          // one-hot digit of the last step
  reg [37:0] denom_x3;
  reg [15:0] quot;
  reg        quot_zero;
  reg        quot_sat;

  wire [35:0] rem   = ({36{pick[3]}} & rem_less_x3) | ({36{pick[2]}} & rem_less_x2) |
                      ({36{pick[1]}} & rem_less_x1) | ({36{pick[0]}} & rem_keep);
  wire [1:0]  digit = {pick[3] | pick[2], pick[3] | pick[1]};

  // verilator lint_off UNUSEDSIGNAL
  wire [38:0] rem_x4   = {1'b0, rem, 2'b00};
  wire [38:0] diff_x1  = rem_x4 - {3'b000, denom};
  wire [38:0] diff_x2  = rem_x4 - {2'b00, denom, 1'b0};
  wire [38:0] diff_x3  = rem_x4 - {1'b0, denom_x3};
  // verilator lint_on UNUSEDSIGNAL

  // BALANCE TEST
  // A window with its energy at one end scores 0.
  wire [17:0] energy_low  = (energy_a_n < energy_b_n) ? energy_a_n : energy_b_n;
  wire [17:0] energy_high = (energy_a_n < energy_b_n) ? energy_b_n : energy_a_n;
  wire        unbalanced  = {energy_low, 1'b0} < {1'b0, energy_high};

  always @(posedge clk) begin
    if (ph == PHASE_DIV) begin
      rem_keep  <= numer[35:0];
      pick      <= 4'b0001;
      denom_x3  <= {2'b00, denom} + {1'b0, denom, 1'b0};
      quot_zero <= energy_zero || (denom == 36'd0) || unbalanced;
      quot_sat  <= numer >= {2'b00, denom};
    end else if ((ph > PHASE_DIV) && (ph <= PHASE_DIV + 7'd8)) begin
      rem_keep    <= rem_x4[35:0];
      rem_less_x1 <= diff_x1[35:0];
      rem_less_x2 <= diff_x2[35:0];
      rem_less_x3 <= diff_x3[35:0];
      pick[3]     <= !diff_x3[38];
      pick[2]     <= !diff_x2[38] && diff_x3[38];
      pick[1]     <= !diff_x1[38] && diff_x2[38];
      pick[0]     <= diff_x1[38];
    end
    if ((ph > PHASE_DIV + 7'd1) && (ph <= PHASE_DIV + 7'd9)) begin
      quot <= {quot[13:0], digit};
    end
  end

  wire [15:0] metric = quot_zero ? 16'd0 : (quot_sat ? 16'hffff : quot);

  // PEAK TEST
  // The metric comparisons are taken at phase 61 and the enable and pending
  // bits arrive registered, so the decision at phase 62 is a few gates deep.
  reg  [6:0]  fresh;
  reg         cand_valid;
  reg  [15:0] cand_q;
  reg  [13:0] cand_dw;
  reg         peak_now;
  reg         over_thresh;
  reg         below_cand;
  reg         cand_nonzero;

  wire [15:0] threshold = tail_in_burst ? cfg_resync_thresh : cfg_sync_thresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_now <= 1'b0;
    end else begin
      peak_now <= (ph == PHASE_TEST);
    end
  end

  always @(posedge clk) begin
    if (ph == PHASE_TEST) begin
      over_thresh  <= metric >= threshold;
      below_cand   <= metric < cand_q;
      cand_nonzero <= cand_q != 16'd0;
    end
  end

  wire [6:0]  fresh_inc  = (fresh >= ARM_COUNT) ? ARM_COUNT : fresh + 7'd1;
  wire [6:0]  fresh_next = chan_en ? fresh_inc : fresh;
  wire        armed      = chan_en && (fresh >= ARM_COUNT - 7'd1);
  wire        is_cand    = armed && !energy_zero && over_thresh;
  wire        peak_found = cand_valid && (armed ? below_cand : cand_nonzero);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh      <= 7'd0;
      cand_valid <= 1'b0;
      cand_q     <= 16'd0;
      cand_dw    <= 14'd0;
      confirm    <= 1'b0;
      clear      <= 1'b0;
      confirm_dw <= 14'd0;
    end else if (ring_shift) begin
      {cand_dw, cand_q, cand_valid, fresh} <= peak_tail;
    end else if (peak_now) begin
      confirm_dw <= cand_dw;
      if (chan_pend) begin
        fresh      <= {6'd0, chan_en};
        cand_valid <= 1'b0;
        confirm    <= 1'b0;
        clear      <= 1'b1;
      end else begin
        fresh   <= fresh_next;
        confirm <= peak_found;
        clear   <= 1'b0;
        if (peak_found) begin
          cand_valid <= 1'b0;
        end else if (is_cand) begin
          cand_valid <= 1'b1;
          cand_q     <= metric;
          cand_dw    <= dopp_word;
        end else begin
          cand_valid <= 1'b0;
        end
      end
    end
  end

  assign peak_head = {cand_dw, cand_q, cand_valid, fresh};
  assign pend_take  = peak_now && chan_pend;
  assign peak_event = peak_now && !chan_pend && peak_found;

endmodule
