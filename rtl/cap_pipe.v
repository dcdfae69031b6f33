// Two-stage capture stream pipeline from the west to the east edge.
module cap_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cap_in_valid,
  input  wire [127:0] cap_in_data,
  output wire         cap_out_valid,
  output wire [127:0] cap_out_data
);

  reg         cap_stage1_valid;
  reg [127:0] cap_stage1_data;
  reg         cap_stage2_valid;
  reg [127:0] cap_stage2_data;
  wire        cap_stage1_clk;
  wire        cap_stage2_clk;

  // STAGE 1, WEST EDGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cap_stage1_valid <= 1'b0;
    else
      cap_stage1_valid <= cap_in_valid;
  end

  clk_gate u_cap_stage1_gate (
    .clk         (clk),
    .enable      (cap_in_valid),
    .test_enable (scan_en),
    .gated_clk   (cap_stage1_clk)
  );

  always @(posedge cap_stage1_clk) begin
    cap_stage1_data <= cap_in_data;
  end

  // STAGE 2, EAST EDGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cap_stage2_valid <= 1'b0;
    else
      cap_stage2_valid <= cap_stage1_valid;
  end

  clk_gate u_cap_stage2_gate (
    .clk         (clk),
    .enable      (cap_stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (cap_stage2_clk)
  );

  always @(posedge cap_stage2_clk) begin
    cap_stage2_data <= cap_stage1_data;
  end

  assign cap_out_valid = cap_stage2_valid;
  assign cap_out_data  = cap_stage2_data;

endmodule
