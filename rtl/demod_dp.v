// Derotator, interpolator, loops, slicer and symbol words of one channel a slot.
module demod_dp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         demod_go,
  input  wire [4:0]   slot_chan,
  input  wire         ring_shift,
  input  wire [31:0]  rd_sample,
  input  wire         peak_event,   // confirming cycle, for the rewind check
  input  wire         confirm,
  input  wire         clear,
  input  wire [13:0]  confirm_dw,
  input  wire [9:0]   cfg_carrier_thresh,
  input  wire [15:0]  cfg_max_symbols,
  input  wire         lane_req,     // sync_corr takes the product lanes
  input  wire [19:0]  req_lane0_a,
  input  wire [19:0]  req_lane0_b,
  input  wire [19:0]  req_lane1_a,
  input  wire [19:0]  req_lane1_b,
  output wire [39:0]  lane0_prod,
  output wire [39:0]  lane1_prod,
  input  wire [209:0] state_tail,
  output wire [209:0] state_head,
  output reg          word_valid,
  output reg  [31:0]  word_data
);

  localparam SYMBOL_STEP = 17'd13763;
  localparam TAU_START   = 16'd51773;
  localparam STEP_LAST   = 6'd38;

  // SEQUENCER
  // Steps run from demod_go on their own, so the last channel of a frame
  // finishes even when the next frame starts at once.
  reg [5:0] step;
  reg [4:0] chan;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
      chan <= 5'd0;
    end else if (demod_go) begin
      step <= 6'd1;
      chan <= slot_chan;
    end else if (step == STEP_LAST) begin
      step <= 6'd0;
    end else if (step != 6'd0) begin
      step <= step + 6'd1;
    end
  end

  // WORKING ENTRY
  reg               in_burst;
  reg        [15:0] nco;
  reg signed [13:0] dwh;
  reg signed [15:0] fi;
  reg        [15:0] tau;
  reg               tstep_nz;
  reg               tstep_neg;
  reg               tstep_big;
  reg        [15:0] k;
  reg signed [17:0] zprev_re;
  reg signed [17:0] zprev_im;
  reg signed [17:0] smid_re;
  reg signed [17:0] smid_im;
  reg signed [17:0] sprev_re;
  reg signed [17:0] sprev_im;
  reg        [2:0]  dprev;
  reg        [1:0]  low_count;
  reg               held_valid;
  reg        [2:0]  held_tribit;
  reg               held_first;
  reg        [9:0]  held_level;

  assign state_head = {in_burst, nco, dwh, fi, tau, tstep_nz, tstep_neg, tstep_big, k,
                       zprev_re, zprev_im, smid_re, smid_im, sprev_re, sprev_im,
                       dprev, low_count, held_valid, held_tribit, held_first, held_level};

  // STROBES
  wire        [10:0] tstep_mag = tstep_big ? 11'd1024 : 11'd256;
  wire signed [16:0] tstep_val = !tstep_nz ? 17'sd0 :
                                 (tstep_neg ? -$signed({6'd0, tstep_mag}) : $signed({6'd0, tstep_mag}));
  wire        [16:0] t1        = {1'b0, tau} + SYMBOL_STEP + tstep_val;

  reg        strobe_on;
  reg        strobe_mid;
  reg [15:0] tau_next;
  reg [13:0] strobe_t;
  reg [15:0] frac;

  always @(posedge clk) begin
    if (step == 6'd2) begin
      strobe_on  <= t1[16];
      strobe_mid <= !t1[16] && !tau[15] && t1[15];
      tau_next   <= t1[15:0];
      strobe_t   <= t1[13:0];
    end
  end

  // 4876 is taken as 4096 + 512 + 256 + 8 + 4.
  wire [26:0] t_wide  = {13'd0, strobe_t};
  // verilator lint_off UNUSEDSIGNAL
  wire [26:0] t_gain  = (t_wide << 12) + (t_wide << 9) + (t_wide << 8) + (t_wide << 3) + (t_wide << 2);
  // verilator lint_on UNUSEDSIGNAL
  wire [16:0] t_ratio = t_gain[26:10];

  always @(posedge clk) begin
    if (step == 6'd3) begin
      frac <= t_ratio[16] ? 16'hffff : t_ratio[15:0];
    end
  end

  // CORDIC
  // One iterative CORDIC turns the sample by -nco and later finds the angle
  // and magnitude of the symbol.
  reg signed [19:0] cx;
  reg signed [19:0] cy;
  reg        [15:0] cz;
  reg        [3:0]  iter;
  reg               vectoring;

  reg [15:0] atan;

  always @(*) begin
    case (iter)
      4'd0:    atan = 16'd8192;
      4'd1:    atan = 16'd4836;
      4'd2:    atan = 16'd2555;
      4'd3:    atan = 16'd1297;
      4'd4:    atan = 16'd651;
      4'd5:    atan = 16'd326;
      4'd6:    atan = 16'd163;
      4'd7:    atan = 16'd81;
      4'd8:    atan = 16'd41;
      4'd9:    atan = 16'd20;
      4'd10:   atan = 16'd10;
      4'd11:   atan = 16'd5;
      4'd12:   atan = 16'd3;
      default: atan = 16'd1;
    endcase
  end

  wire signed [19:0] r_re = {{4{rd_sample[31]}}, rd_sample[31:16]};
  wire signed [19:0] r_im = {{4{rd_sample[15]}}, rd_sample[15:0]};

  reg signed [17:0] s_re;
  reg signed [17:0] s_im;

  wire signed [19:0] v_re = {{2{s_re[17]}}, s_re};
  wire signed [19:0] v_im = {{2{s_im[17]}}, s_im};

  wire signed [19:0] cx_shift = cx >>> iter;
  wire signed [19:0] cy_shift = cy >>> iter;
  wire               positive = vectoring ? !cy[19] : !cz[15];
  wire               rotating = (step >= 6'd3) && (step <= 6'd16);
  wire               measuring = (step >= 6'd21) && (step <= 6'd34);

  always @(posedge clk) begin
    if (step == 6'd2) begin
      vectoring <= 1'b0;
      iter      <= 4'd0;
      cz        <= {2'b00, nco[13:0]};
      case (nco[15:14])
        2'd0: begin
          cx <= r_re;
          cy <= r_im;
        end
        2'd1: begin
          cx <= r_im;
          cy <= -r_re;
        end
        2'd2: begin
          cx <= -r_re;
          cy <= -r_im;
        end
        default: begin
          cx <= -r_im;
          cy <= r_re;
        end
      endcase
    end else if (step == 6'd20) begin
      vectoring <= 1'b1;
      iter      <= 4'd0;
      cx        <= v_re[19] ? -v_re : v_re;
      cy        <= v_re[19] ? -v_im : v_im;
      cz        <= v_re[19] ? 16'd32768 : 16'd0;
    end else if (rotating || measuring) begin
      iter <= iter + 4'd1;
      if (positive) begin
        cx <= cx + cy_shift;
        cy <= cy - cx_shift;
        cz <= vectoring ? cz + atan : cz - atan;
      end else begin
        cx <= cx - cy_shift;
        cy <= cy + cx_shift;
        cz <= vectoring ? cz - atan : cz + atan;
      end
    end
  end

  // PRODUCT LANES
  // The lane operands are registered, so each lane multiplies from flops.
  // Step 17 loads the interpolation terms, step 20 the timing error terms,
  // and sync_corr loads its metric operands in phases 45 and 46.
  reg signed [17:0] z_re;
  reg signed [17:0] z_im;
  reg signed [19:0] lane0_a;
  reg signed [19:0] lane0_b;
  reg signed [19:0] lane1_a;
  reg signed [19:0] lane1_b;

  wire signed [18:0] z_ext_re = {cx[17], cx[17:0]};
  wire signed [18:0] z_ext_im = {cy[17], cy[17:0]};
  wire signed [18:0] diff_re  = z_ext_re - {zprev_re[17], zprev_re};
  wire signed [18:0] diff_im  = z_ext_im - {zprev_im[17], zprev_im};
  wire signed [18:0] ds_re    = {s_re[17], s_re} - {sprev_re[17], sprev_re};
  wire signed [18:0] ds_im    = {s_im[17], s_im} - {sprev_im[17], sprev_im};

  // smid is taken before its update at step 20. The two differ only on a
  // mid-symbol strobe, whose timing error is never used.
  always @(posedge clk) begin
    if (lane_req) begin
      lane0_a <= req_lane0_a;
      lane0_b <= req_lane0_b;
      lane1_a <= req_lane1_a;
      lane1_b <= req_lane1_b;
    end else if (step == 6'd17) begin
      lane0_a <= {diff_re[18], diff_re};
      lane0_b <= {4'd0, frac};
      lane1_a <= {diff_im[18], diff_im};
      lane1_b <= {4'd0, frac};
    end else if (step == 6'd20) begin
      lane0_a <= {ds_re[18], ds_re};
      lane0_b <= {{2{smid_re[17]}}, smid_re};
      lane1_a <= {ds_im[18], ds_im};
      lane1_b <= {{2{smid_im[17]}}, smid_im};
    end
  end

  reg signed [30:0] lane0_lo;
  reg signed [29:0] lane0_hi;
  reg signed [30:0] lane1_lo;
  reg signed [29:0] lane1_hi;

  always @(posedge clk) begin
    lane0_lo <= lane0_a * $signed({1'b0, lane0_b[9:0]});
    lane0_hi <= lane0_a * $signed(lane0_b[19:10]);
    lane1_lo <= lane1_a * $signed({1'b0, lane1_b[9:0]});
    lane1_hi <= lane1_a * $signed(lane1_b[19:10]);
  end

  assign lane0_prod = {{9{lane0_lo[30]}}, lane0_lo} + {lane0_hi, 10'd0};
  assign lane1_prod = {{9{lane1_lo[30]}}, lane1_lo} + {lane1_hi, 10'd0};

  // verilator lint_off UNUSEDSIGNAL

  // INTERPOLATION
  // verilator lint_off UNUSEDSIGNAL
  wire signed [19:0] s_next_re = $signed({z_re[17], z_re}) - $signed(lane0_prod[35:16]);
  wire signed [19:0] s_next_im = $signed({z_im[17], z_im}) - $signed(lane1_prod[35:16]);
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    if (step == 6'd17) begin
      z_re <= cx[17:0];
      z_im <= cy[17:0];
    end
    if (step == 6'd19) begin
      s_re <= s_next_re[17:0];
      s_im <= s_next_im[17:0];
    end
  end

  // TIMING ERROR
  // The sum of the two lane products is formed in two 20-bit halves at
  // steps 23 and 24, and its sign is taken at step 25.
  reg signed [39:0] g_re;
  reg signed [38:0] g_im;
  reg               g_carry;
  reg               g_pos;
  reg               g_neg;

  wire [20:0] g_low  = {1'b0, g_re[19:0]} + {1'b0, g_im[19:0]};
  wire [19:0] g_high = g_re[39:20] + {g_im[38], g_im[38:20]} + {19'd0, g_carry};

  always @(posedge clk) begin
    if (step == 6'd22) begin
      g_re <= {lane0_prod[38], lane0_prod[38:0]};
      g_im <= lane1_prod[38:0];
    end
    if (step == 6'd23) begin
      g_re[19:0] <= g_low[19:0];
      g_carry    <= g_low[20];
    end
    if (step == 6'd24) begin
      g_re[39:20] <= g_high;
    end
    if (step == 6'd25) begin
      g_pos <= !g_re[39] && (g_re != 40'sd0);
      g_neg <= g_re[39];
    end
  end

  // DECISION
  reg [2:0] sync_step;

  always @(*) begin
    case (k[3:0] - 4'd1)
      4'd0:    sync_step = 3'd0;
      4'd1:    sync_step = 3'd3;
      4'd2:    sync_step = 3'd2;
      4'd3:    sync_step = 3'd4;
      4'd4:    sync_step = 3'd0;
      4'd5:    sync_step = 3'd1;
      4'd6:    sync_step = 3'd6;
      4'd7:    sync_step = 3'd4;
      4'd8:    sync_step = 3'd1;
      4'd9:    sync_step = 3'd7;
      4'd10:   sync_step = 3'd2;
      4'd11:   sync_step = 3'd5;
      4'd12:   sync_step = 3'd6;
      4'd13:   sync_step = 3'd5;
      4'd14:   sync_step = 3'd7;
      default: sync_step = 3'd3;
    endcase
  end

  wire        sync_symbol = (k != 16'd0) && (k <= 16'd16);
  // verilator lint_off UNUSEDSIGNAL
  wire [15:0] theta_bias  = cz + 16'd4096;
  // verilator lint_on UNUSEDSIGNAL
  wire [2:0]  decision    = sync_symbol ? dprev + sync_step : theta_bias[15:13];
  // verilator lint_off UNUSEDSIGNAL
  wire [15:0] error_word  = cz - {decision, 13'd0};
  // verilator lint_on UNUSEDSIGNAL
  wire [13:0] mag_scaled  = cx[19:6];

  reg               sym_data;
  reg        [2:0]  sym_decision;
  reg signed [13:0] sym_error;   // e >>> 2
  reg        [9:0]  sym_level;

  always @(posedge clk) begin
    if (step == 6'd35) begin
      sym_data     <= (k > 16'd16);
      sym_decision <= decision;
      sym_error    <= error_word[15:2];
      sym_level    <= (mag_scaled > 14'd1023) ? 10'd1023 : mag_scaled[9:0];
    end
  end

  // SYMBOL STEPS
  wire signed [16:0] fi_sum    = {fi[15], fi} + {{7{sym_error[13]}}, sym_error[13:4]};
  wire signed [15:0] fi_loop   = (fi_sum > 17'sd32767) ? 16'sh7fff :
                                 ((fi_sum < -17'sd32768) ? 16'sh8000 : fi_sum[15:0]);
  wire [15:0]        nco_loop  = nco + {{2{sym_error[13]}}, sym_error};
  wire [15:0]        nco_step  = nco + {{2{dwh[13]}}, dwh} + {{4{fi[15]}}, fi[15:4]};
  wire [2:0]         step_diff = sym_decision - dprev;
  wire [2:0]         tribit    = step_diff ^ {1'b0, step_diff[2:1]};
  wire [15:0]        data_count = k - 16'd16;
  wire               faint      = sym_level < cfg_carrier_thresh;
  wire               burst_end = (faint && (low_count == 2'd3)) || (data_count == cfg_max_symbols);
  wire               symbol_now = in_burst && strobe_on;

  wire [31:0] held_word = {chan, held_tribit, held_first, 1'b0, dwh[13:2], held_level};

  reg        end_pending;
  reg [31:0] end_word;

  // WORD OUTPUT AND STATE UPDATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {in_burst, nco, dwh, fi, tau, tstep_nz, tstep_neg, tstep_big, k,
       zprev_re, zprev_im, smid_re, smid_im, sprev_re, sprev_im,
       dprev, low_count, held_valid, held_tribit, held_first, held_level} <= 210'd0;
      word_valid  <= 1'b0;
      word_data   <= 32'd0;
      end_pending <= 1'b0;
      end_word    <= 32'd0;
    end else begin
      word_valid <= 1'b0;

      if (ring_shift) begin
        {in_burst, nco, dwh, fi, tau, tstep_nz, tstep_neg, tstep_big, k,
         zprev_re, zprev_im, smid_re, smid_im, sprev_re, sprev_im,
         dprev, low_count, held_valid, held_tribit, held_first, held_level} <= state_tail;
      end

      // Pending clear and rewind. A burst in progress sends its held word
      // with last = 1 before the new state is set.
      if (step == 6'd1 && (clear || confirm)) begin
        if (in_burst && held_valid) begin
          word_valid <= 1'b1;
          word_data  <= held_word | 32'h0040_0000;
        end
        held_valid <= 1'b0;
        in_burst   <= 1'b0;
        if (!clear) begin
          in_burst  <= 1'b1;
          nco       <= 16'd0;
          dwh       <= confirm_dw;
          fi        <= 16'sd0;
          tau       <= TAU_START;
          tstep_nz  <= 1'b0;
          k         <= 16'd0;
          low_count <= 2'd0;
        end
      end

      if (step == 6'd20 && in_burst) begin
        if (strobe_mid) begin
          smid_re <= s_re;
          smid_im <= s_im;
        end
        zprev_re <= z_re;
        zprev_im <= z_im;
        tau      <= tau_next;
        tstep_nz <= 1'b0;
      end

      if (step == 6'd36 && symbol_now) begin
        nco      <= nco_loop;
        fi       <= fi_loop;
        sprev_re <= s_re;
        sprev_im <= s_im;
        dprev    <= sym_decision;
        k        <= k + 16'd1;
        if (k != 16'd0) begin
          tstep_nz  <= g_pos || g_neg;
          tstep_neg <= g_neg;
          tstep_big <= (k < 16'd48);
        end
        if (sym_data) begin
          low_count <= faint ? low_count + 2'd1 : 2'd0;
          if (held_valid) begin
            word_valid <= 1'b1;
            word_data  <= held_word;
          end
          if (burst_end) begin
            end_pending <= 1'b1;
            end_word    <= {chan, tribit, (data_count == 16'd1), 1'b1, dwh[13:2], sym_level};
            in_burst    <= 1'b0;
            held_valid  <= 1'b0;
          end else begin
            held_valid  <= 1'b1;
            held_tribit <= tribit;
            held_first  <= (data_count == 16'd1);
            held_level  <= sym_level;
          end
        end
      end

      if (step == 6'd37) begin
        if (in_burst) begin
          nco <= nco_step;
        end
        if (end_pending) begin
          word_valid  <= 1'b1;
          word_data   <= end_word;
          end_pending <= 1'b0;
        end
      end
    end
  end

  // REWIND CHECK
  // The first reread sample must reach the derotator input at most six
  // cycles after the confirming cycle.
  reg       rewind_wait;
  reg [3:0] rewind_age;

  wire derotator_first = (step == 6'd3) && rewind_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_wait <= 1'b0;
      rewind_age  <= 4'd0;
    end else if (peak_event) begin
      rewind_wait <= 1'b1;
      rewind_age  <= 4'd1;
    end else if (rewind_wait) begin
      if (derotator_first) begin
        rewind_wait <= 1'b0;
      end
      if (rewind_age != 4'hf) begin
        rewind_age <= rewind_age + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (derotator_first) begin
      assert (rewind_age <= 4'd6);
    end
  end

endmodule
