`timescale 1ns/1ps

module scan_tb;

  // SHIFT CLOCK
  // The tester runs core_clk, smp_clk and apb_clk from one 25 MHz source.
  reg clk = 1'b0;
  always #20.0 clk = ~clk;

  // DUT PORTS
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         cap_out_valid;
  wire [127:0] cap_out_data;
  wire         sym_valid;
  wire [31:0]  sym_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Reset ports are held asserted, since scan_mode alone must release the
  // internal resets.
  vdl2_demod dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .smp_clk       (clk),
    .smp_rst_n     (1'b0),
    .smp_valid     (1'b0),
    .smp_i         (14'd0),
    .smp_q         (14'd0),
    .cap_in_valid  (1'b0),
    .cap_in_data   (128'd0),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (1'b0),
    .apb_clk       (clk),
    .apb_rst_n     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Every falling edge records scan_out and then drives the next random bit
  // of each chain, so a bit driven in cycle t of a chain of length L is
  // recorded in cycle t + L.
  integer cycles;
  integer cycle;
  integer log_file;
  string  log_name;
  reg [31:0] random = 32'h2545f491;  // xorshift32 state
  reg [7:0]  sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_name)) begin
      $display("SHIFT ERROR: +cycles and +log must be given");
      $finish;
    end
    log_file = $fopen(log_name, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      sampled = scan_out;
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      scan_in = random[7:0];
      $fdisplay(log_file, "%0d %02x %02x", cycle, scan_in, sampled);
    end
    $fclose(log_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
