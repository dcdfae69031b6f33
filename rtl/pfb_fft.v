// In-place 32-point radix-2 FFT on the FFT store, with the bin read port.
module pfb_fft (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        frame_start,
  input  wire        sweep_active,
  input  wire [8:0]  sweep_addr,
  input  wire        branch_valid,
  input  wire [4:0]  branch_index,
  input  wire [21:0] branch_re,
  input  wire [21:0] branch_im,
  input  wire        bin_rd,
  input  wire [4:0]  bin_addr,
  output wire [27:0] bin_re,
  output wire [27:0] bin_im,
  output reg         fft_ram_men,
  output reg         fft_ram_wen,
  output reg  [5:0]  fft_ram_addr,
  output wire [63:0] fft_ram_din,
  output wire [63:0] fft_ram_bm,
  input  wire [63:0] fft_ram_dout
);

  // TWIDDLE TABLE
  function [31:0] twiddle;
    input [3:0] index;
    begin
      case (index)
        4'd0:    twiddle = {16'sd16384,  16'sd0};
        4'd1:    twiddle = {16'sd16069,  16'sd3196};
        4'd2:    twiddle = {16'sd15137,  16'sd6270};
        4'd3:    twiddle = {16'sd13623,  16'sd9102};
        4'd4:    twiddle = {16'sd11585,  16'sd11585};
        4'd5:    twiddle = {16'sd9102,   16'sd13623};
        4'd6:    twiddle = {16'sd6270,   16'sd15137};
        4'd7:    twiddle = {16'sd3196,   16'sd16069};
        4'd8:    twiddle = {16'sd0,      16'sd16384};
        4'd9:    twiddle = {-16'sd3196,  16'sd16069};
        4'd10:   twiddle = {-16'sd6270,  16'sd15137};
        4'd11:   twiddle = {-16'sd9102,  16'sd13623};
        4'd12:   twiddle = {-16'sd11585, 16'sd11585};
        4'd13:   twiddle = {-16'sd13623, 16'sd9102};
        4'd14:   twiddle = {-16'sd15137, 16'sd6270};
        default: twiddle = {-16'sd16069, 16'sd3196};
      endcase
    end
  endfunction

  // FRAME HALF
  reg         half;           // f mod 2 of the frame being transformed

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b1;
    end else if (frame_start) begin
      half <= ~half;
    end
  end

  // BRANCH INPUT
  reg         branch_pending;
  reg  [4:0]  branch_slot;
  reg  [27:0] branch_hold_re;
  reg  [27:0] branch_hold_im;
  wire        branch_write = branch_pending & ~bin_rd & ~sweep_active;
  wire        branch_clk;

  clk_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_valid),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  always @(posedge branch_clk) begin
    branch_slot    <= branch_index;
    branch_hold_re <= {{6{branch_re[21]}}, branch_re};
    branch_hold_im <= {{6{branch_im[21]}}, branch_im};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_pending <= 1'b0;
    end else if (branch_valid) begin
      branch_pending <= 1'b1;
    end else if (branch_write) begin
      branch_pending <= 1'b0;
    end
  end

  // STEP COUNTER
  // Slot j has four steps of one port cycle each. Step 0 reads a of
  // butterfly j, step 1 writes a + b of butterfly j - 2, step 2 writes the
  // twiddled a - b of butterfly j - 3 and step 3 reads b of butterfly j.
  // The lags put the last twiddle product on its write step. A bin read
  // takes the port and holds every step register for its cycle.
  reg         running;
  reg  [2:0]  stage;
  reg  [3:0]  group;          // butterfly within the stage
  reg  [1:0]  phase;
  wire        advance    = running & ~bin_rd;
  wire        slot_end   = advance & (phase == 2'd3);
  wire        fft_start  = branch_write & (&branch_slot);
  wire        fft_end    = advance & (stage == 3'd5) & (group == 4'd2) & (phase == 2'd2);
  wire        read_valid = (stage != 3'd5);
  wire        sum_valid  = ~((stage == 3'd0) & (group[3:1] == 3'd0)) & ~((stage == 3'd5) & (group == 4'd2));
  wire        diff_valid = ~((stage == 3'd0) & (group < 4'd3));
  wire        step_clk;
  wire        slot_clk;

  clk_gate u_step_gate (
    .clk         (clk),
    .enable      (advance | fft_start),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (fft_start) begin
      running <= 1'b1;
    end else if (fft_end) begin
      running <= 1'b0;
    end
  end

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'd0;
      group <= 4'd0;
      phase <= 2'd0;
    end else if (fft_start) begin
      stage <= 3'd0;
      group <= 4'd0;
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        group <= group + 4'd1;
        if (&group) begin
          stage <= stage + 3'd1;
        end
      end
    end
  end

  // BUTTERFLY ADDRESSES
  reg  [4:0]  addr_a;
  reg  [3:0]  twiddle_index;
  reg  [4:0]  sum_addr_1;
  reg  [4:0]  sum_addr_2;
  reg  [4:0]  diff_addr_1;
  reg  [4:0]  diff_addr_2;
  reg  [4:0]  diff_addr_3;
  reg  [3:0]  twiddle_1;
  reg  [3:0]  twiddle_2;
  wire [4:0]  addr_b = addr_a | (5'd16 >> stage);

  always @(*) begin
    case (stage)
      3'd0:    addr_a = {1'b0, group};
      3'd1:    addr_a = {group[3], 1'b0, group[2:0]};
      3'd2:    addr_a = {group[3:2], 1'b0, group[1:0]};
      3'd3:    addr_a = {group[3:1], 1'b0, group[0]};
      default: addr_a = {group, 1'b0};
    endcase
    case (stage)
      3'd0:    twiddle_index = group;
      3'd1:    twiddle_index = {group[2:0], 1'b0};
      3'd2:    twiddle_index = {group[1:0], 2'b00};
      3'd3:    twiddle_index = {group[0], 3'b000};
      default: twiddle_index = 4'd0;
    endcase
  end

  always @(posedge slot_clk) begin
    sum_addr_1  <= addr_a;
    sum_addr_2  <= sum_addr_1;
    diff_addr_1 <= addr_b;
    diff_addr_2 <= diff_addr_1;
    diff_addr_3 <= diff_addr_2;
    twiddle_1   <= twiddle_index;
    twiddle_2   <= twiddle_1;
  end

  // READ CAPTURE
  // The returning words are taken on their own timing, three cycles after
  // the issue, because a bin read in between would replace them on dout.
  reg  [2:0]  tag_a;
  reg  [2:0]  tag_b;
  reg  [55:0] word_a;
  reg  [27:0] sum_re;
  reg  [27:0] sum_im;
  reg  [27:0] diff_re;
  reg  [27:0] diff_im;
  wire [27:0] dout_re = fft_ram_dout[55:28];
  wire [27:0] dout_im = fft_ram_dout[27:0];
  wire        issue_a = advance & (phase == 2'd0) & read_valid;
  wire        issue_b = advance & (phase == 2'd3) & read_valid;
  wire        word_a_clk;
  wire        pair_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= 3'd0;
      tag_b <= 3'd0;
    end else begin
      tag_a <= {tag_a[1:0], issue_a};
      tag_b <= {tag_b[1:0], issue_b};
    end
  end

  clk_gate u_word_a_gate (
    .clk         (clk),
    .enable      (tag_a[2]),
    .test_enable (scan_en),
    .gated_clk   (word_a_clk)
  );

  clk_gate u_pair_gate (
    .clk         (clk),
    .enable      (tag_b[2]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge word_a_clk) begin
    word_a <= fft_ram_dout[55:0];
  end

  always @(posedge pair_clk) begin
    sum_re  <= word_a[55:28] + dout_re;
    sum_im  <= word_a[27:0] + dout_im;
    diff_re <= word_a[55:28] - dout_re;
    diff_im <= word_a[27:0] - dout_im;
  end

  // BUTTERFLY HOLD
  reg  [55:0] sum_hold;
  reg  [27:0] diff_hold_re;
  reg  [27:0] diff_hold_im;

  always @(posedge slot_clk) begin
    sum_hold     <= {sum_re, sum_im};
    diff_hold_re <= diff_re;
    diff_hold_im <= diff_im;
  end

  // TWIDDLE PRODUCT
  // Each 28x16 product is split at bit 14 into two multipliers and joined in
  // the next stage. Phase 0 to 3 feed d.re*W.re, d.im*W.im, d.re*W.im and
  // d.im*W.re of butterfly j - 2. One adder forms the real part as a
  // difference in phase 0 and the imaginary part as a sum in phase 2.
  reg  signed [27:0] operand_d;
  reg  signed [15:0] operand_w;
  reg  signed [29:0] partial_high;
  reg  signed [30:0] partial_low;
  reg  signed [42:0] product;
  reg  signed [42:0] product_first;
  reg  [27:0] twiddled_re;
  wire [31:0] twiddle_value = twiddle(twiddle_2);
  wire signed [43:0] product_sum;
  wire signed [13:0] operand_high = operand_d[27:14];
  wire signed [14:0] operand_low  = {1'b0, operand_d[13:0]};
  wire [43:0] twiddle_addend = phase[1] ? {product[42], product} : ~{product[42], product};
  wire [43:0] twiddled_sum    = {product_first[42], product_first} + twiddle_addend + {43'd0, ~phase[1]};
  wire        first_clk;
  wire        re_clk;

  always @(posedge step_clk) begin
    operand_d    <= phase[0] ? diff_hold_im : diff_hold_re;
    operand_w    <= (phase[0] ^ phase[1]) ? twiddle_value[15:0] : twiddle_value[31:16];
    partial_high <= operand_high * operand_w;
    partial_low  <= operand_low * operand_w;
    product      <= product_sum[42:0];
  end

  // The product of a 28-bit part and a twiddle fits 43 bits, so the top
  // bit of the join is dropped.
  assign product_sum = {partial_high, 14'd0} + {{13{partial_low[30]}}, partial_low};

  clk_gate u_first_gate (
    .clk         (clk),
    .enable      (advance & phase[0]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clk_gate u_re_gate (
    .clk         (clk),
    .enable      (advance & (phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (re_clk)
  );

  always @(posedge first_clk) begin
    product_first <= product;
  end

  always @(posedge re_clk) begin
    twiddled_re <= twiddled_sum[41:14];
  end

  // PORT
  reg  [55:0] write_data;
  reg  [5:0]  next_addr;
  reg  [55:0] next_data;
  reg         next_men;
  reg         next_wen;
  wire        port_clk;

  always @(*) begin
    next_men  = 1'b0;
    next_wen  = 1'b0;
    next_addr = {half, addr_a};
    next_data = 56'd0;
    if (bin_rd) begin
      next_men  = 1'b1;
      next_addr = {~half, bin_addr[0], bin_addr[1], bin_addr[2], bin_addr[3], bin_addr[4]};
    end else if (sweep_active) begin
      next_men  = 1'b1;
      next_wen  = 1'b1;
      next_addr = sweep_addr[5:0];
    end else if (branch_pending) begin
      next_men  = 1'b1;
      next_wen  = 1'b1;
      next_addr = {half, branch_slot};
      next_data = {branch_hold_re, branch_hold_im};
    end else if (running) begin
      case (phase)
        2'd0: begin
          next_men  = read_valid;
        end
        2'd1: begin
          next_men  = sum_valid;
          next_wen  = 1'b1;
          next_addr = {half, sum_addr_2};
          next_data = sum_hold;
        end
        2'd2: begin
          next_men  = diff_valid;
          next_wen  = 1'b1;
          next_addr = {half, diff_addr_3};
          next_data = {twiddled_re, twiddled_sum[41:14]};
        end
        default: begin
          next_men  = read_valid;
          next_addr = {half, addr_b};
        end
      endcase
    end
  end

  clk_gate u_port_gate (
    .clk         (clk),
    .enable      (next_men),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ram_men <= 1'b0;
      fft_ram_wen <= 1'b0;
    end else begin
      fft_ram_men <= next_men;
      fft_ram_wen <= next_wen;
    end
  end

  always @(posedge port_clk) begin
    fft_ram_addr <= next_addr;
    write_data   <= next_data;
  end

  assign fft_ram_din = {8'd0, write_data};
  assign fft_ram_bm  = 64'hFFFF_FFFF_FFFF_FFFF;

  // BIN READ
  assign bin_re = fft_ram_dout[55:28];
  assign bin_im = fft_ram_dout[27:0];

endmodule
