// Burst buffer ports and the fixed slot schedule of the channel engine.
module bb_ctrl (
  input  wire         clk,
  input  wire         rst_n,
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
  input  wire [3:0]   cfg_bin_shift,
  output reg          slot_run,
  output reg  [4:0]   slot_chan,
  output reg  [6:0]   slot_phase,
  output reg  [31:0]  new_sample,   // r_c[f] of the slot channel
  output wire [31:0]  rd_sample,    // sample read two cycles ago
  output wire         ring_shift,
  output wire         demod_go
);

  localparam PHASE_BIN   = 7'd0;
  localparam PHASE_CONV  = 7'd3;
  localparam PHASE_SHIFT = 7'd4;
  localparam PHASE_WRITE = 7'd5;
  localparam PHASE_DEMOD = 7'd63;
  localparam PHASE_LAST  = 7'd67;
  localparam DEMOD_LAG   = 7'd77;

  // SLOT COUNTER
  // The first frame_start after reset carries no engine frame, so it only
  // answers with eng_done in the next cycle.
  reg       primed;
  reg       first_done;
  reg [6:0] frame;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed     <= 1'b0;
      first_done <= 1'b0;
      frame      <= 7'h7f;
      slot_run   <= 1'b0;
      slot_chan  <= 5'd0;
      slot_phase <= 7'd0;
    end else begin
      first_done <= 1'b0;
      if (frame_start) begin
        primed <= 1'b1;
        if (!primed) begin
          first_done <= 1'b1;
        end else begin
          slot_run   <= 1'b1;
          slot_chan  <= 5'd0;
          slot_phase <= 7'd0;
          frame      <= frame + 7'd1;
        end
      end else if (slot_run) begin
        if (slot_phase == PHASE_LAST) begin
          slot_phase <= 7'd0;
          slot_chan  <= slot_chan + 5'd1;
          if (slot_chan == 5'd31) begin
            slot_run <= 1'b0;
          end
        end else begin
          slot_phase <= slot_phase + 7'd1;
        end
      end
    end
  end

  // ACCESS SCHEDULE
  // The demodulator read also shifts the rings and starts stage B, so it is
  // decoded a cycle early into a register to keep its large fanout off the
  // counter.
  reg demod_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_read <= 1'b0;
    end else begin
      demod_read <= slot_run && !frame_start && (slot_phase == PHASE_DEMOD - 7'd1);
    end
  end

  wire corr_read  = slot_run && !slot_phase[0] && (slot_phase >= 7'd2) && (slot_phase <= 7'd32);
  wire write_now  = slot_run && (slot_phase == PHASE_WRITE);
  wire access     = corr_read | write_now | demod_read;

  reg [6:0] offset;

  always @(*) begin
    case (slot_phase[5:1])
      5'd1:    offset = 7'd5;
      5'd2:    offset = 7'd10;
      5'd3:    offset = 7'd14;
      5'd4:    offset = 7'd19;
      5'd5:    offset = 7'd24;
      5'd6:    offset = 7'd29;
      5'd7:    offset = 7'd33;
      5'd8:    offset = 7'd38;
      5'd9:    offset = 7'd43;
      5'd10:   offset = 7'd48;
      5'd11:   offset = 7'd52;
      5'd12:   offset = 7'd57;
      5'd13:   offset = 7'd62;
      5'd14:   offset = 7'd67;
      5'd15:   offset = 7'd71;
      5'd16:   offset = 7'd76;
      default: offset = 7'd0;
    endcase
    if (write_now) begin
      offset = 7'd0;
    end
    if (demod_read) begin
      offset = DEMOD_LAG;
    end
  end

  wire [6:0] sample_index = frame - offset;
  wire [8:0] slot_addr    = {slot_chan[4:2], sample_index[6:1]};
  wire [63:0] half_mask   = sample_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  // MACRO PORTS
  // The clear sweep drives every macro directly in its own cycle.
  wire [3:0] slot_men = access ? (4'd1 << slot_chan[1:0]) : 4'd0;

  assign bb_men  = sweep_active ? 4'hf : slot_men;
  assign bb_wen  = {4{sweep_active | write_now}};
  assign bb_addr = {4{sweep_active ? sweep_addr : slot_addr}};
  assign bb_din  = sweep_active ? 256'd0 : {8{new_sample}};
  assign bb_bm   = sweep_active ? {256{1'b1}} : {4{half_mask}};

  // READ DATA SELECT
  // The macro and half of the read are decoded into a one-hot register in
  // the cycle before the data arrives, so the select starts from flops.
  reg [1:0] read_macro;
  reg       read_half;
  reg [7:0] read_pick;

  always @(posedge clk) begin
    read_macro <= slot_chan[1:0];
    read_half  <= sample_index[0];
    read_pick  <= 8'd1 << {read_macro, read_half};
  end

  reg [31:0] read_sample;
  integer    word_index;

  always @(*) begin
    read_sample = 32'd0;
    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
      read_sample = read_sample | ({32{read_pick[word_index]}} & bb_dout[32 * word_index +: 32]);
    end
  end

  assign rd_sample = read_sample;

  // BIN CONVERSION
  // The negation is registered at phase 3 and the shift and saturation at
  // phase 4, so new_sample is valid from phase 5.
  wire negate = slot_chan[0] & frame[0];

  reg signed [28:0] bin_re_n;
  reg signed [28:0] bin_im_n;

  always @(posedge clk) begin
    if (slot_run && (slot_phase == PHASE_CONV)) begin
      bin_re_n <= negate ? -$signed({bin_re[27], bin_re}) : $signed({bin_re[27], bin_re});
      bin_im_n <= negate ? -$signed({bin_im[27], bin_im}) : $signed({bin_im[27], bin_im});
    end
  end

  wire signed [28:0] shift_re = bin_re_n >>> cfg_bin_shift;
  wire signed [28:0] shift_im = bin_im_n >>> cfg_bin_shift;

  function [15:0] sat16;
    input signed [28:0] value;
    begin
      if (value > 29'sd32767) begin
        sat16 = 16'h7fff;
      end else if (value < -29'sd32768) begin
        sat16 = 16'h8000;
      end else begin
        sat16 = value[15:0];
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_sample <= 32'd0;
    end else if (slot_run && (slot_phase == PHASE_SHIFT)) begin
      new_sample <= {sat16(shift_re), sat16(shift_im)};
    end
  end

  // SLOT EVENTS
  assign bin_rd     = slot_run && (slot_phase == PHASE_BIN);
  assign bin_addr   = slot_chan + 5'd16;
  assign ring_shift = demod_read;
  assign demod_go   = demod_read;
  assign eng_done   = (demod_read && (slot_chan == 5'd31)) | first_done;

endmodule
