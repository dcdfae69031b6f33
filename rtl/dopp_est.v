// Iterative vectoring CORDIC of the correlation and the Doppler word.
module dopp_est (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [18:0] corr_re,
  input  wire [18:0] corr_im,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [13:0] dopp_word
);

  // START
  wire signed [19:0] in_x = {{2{corr_re[18]}}, corr_re[18:1]};
  wire signed [19:0] in_y = {{2{corr_im[18]}}, corr_im[18:1]};

  reg signed [19:0] x;
  reg signed [19:0] y;
  reg        [15:0] z;
  reg        [3:0]  iter;
  reg               busy;
  reg               finish;

  // ITERATION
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

  wire signed [19:0] x_shift = x >>> iter;
  wire signed [19:0] y_shift = y >>> iter;

  // DOPPLER WORD
  // 862 theta is formed as 896 theta - 34 theta over phases 60 and 61. The
  // CORDIC registers are free after the last iteration, so x takes 7 theta
  // and y takes 17 theta without its low bit, which is z[0] because 17 is
  // odd. z holds theta until the next start.
  wire signed [18:0] theta_x7  = {z, 3'd0} - {{3{z[15]}}, z};
  // verilator lint_off UNUSEDSIGNAL
  wire signed [20:0] theta_x17 = {z[15], z, 4'd0} + {{5{z[15]}}, z};
  wire signed [25:0] scaled = {x[18:0], 7'd0} - {{4{y[19]}}, y, z[0], 1'b0};
  // verilator lint_on UNUSEDSIGNAL

  reg part_valid;

  // CORDIC AND WORD REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x          <= 20'sd0;
      y          <= 20'sd0;
      z          <= 16'd0;
      iter       <= 4'd0;
      busy       <= 1'b0;
      finish     <= 1'b0;
      part_valid <= 1'b0;
      dopp_word  <= 14'd0;
    end else begin
      finish     <= 1'b0;
      part_valid <= finish;
      if (start) begin
        x    <= in_x[19] ? -in_x : in_x;
        y    <= in_x[19] ? -in_y : in_y;
        z    <= in_x[19] ? 16'd32768 : 16'd0;
        iter <= 4'd0;
        busy <= 1'b1;
      end else if (busy) begin
        if (y[19]) begin
          x <= x - y_shift;
          y <= y + x_shift;
          z <= z - atan;
        end else begin
          x <= x + y_shift;
          y <= y - x_shift;
          z <= z + atan;
        end
        iter <= iter + 4'd1;
        if (iter == 4'd13) begin
          busy   <= 1'b0;
          finish <= 1'b1;
        end
      end else if (finish) begin
        x <= {theta_x7[18], theta_x7};
        y <= theta_x17[20:1];
      end
      if (part_valid) begin
        dopp_word <= scaled[25:12];
      end
    end
  end

endmodule
