// Single-port 64x64 SRAM macro with its read data register.
module sram_64x64 (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire [5:0]  addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output reg  [63:0] dout
);

  wire [63:0] macro_dout;
  reg        read_pending;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  always @(posedge clk) begin
    read_pending <= men & ~wen;
  end

  always @(posedge clk) begin
    if (read_pending) begin
      dout <= macro_dout;
    end
  end

endmodule
