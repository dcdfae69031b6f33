`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  reg core_clk = 1'b0;
  reg smp_clk  = 1'b0;
  reg apb_clk  = 1'b0;

  always #4.3475 core_clk = ~core_clk;
  always #9.7655 smp_clk  = ~smp_clk;
  always #10.0   apb_clk  = ~apb_clk;

  // DUT PORTS
  reg          core_rst_n = 1'b0;
  reg          smp_rst_n  = 1'b0;
  reg          apb_rst_n  = 1'b0;
  reg          smp_valid  = 1'b0;
  reg  [13:0]  smp_i      = 14'd0;
  reg  [13:0]  smp_q      = 14'd0;
  reg          cap_in_valid = 1'b0;
  reg  [127:0] cap_in_data  = 128'd0;
  reg          sym_ready  = 1'b0;
  reg          apb_psel   = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr  = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          scan_en    = 1'b0;
  reg          scan_mode  = 1'b0;
  reg  [7:0]   scan_in    = 8'd0;
  wire         cap_out_valid;
  wire [127:0] cap_out_data;
  wire         sym_valid;
  wire [31:0]  sym_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  vdl2_demod dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OPTIONS
  // +bad=reset never asserts core_rst_n, +bad=cap drives cap_in_valid
  // unknown for one cycle. Both must make the check fail.
  reg [8*16-1:0] bad;
  integer        seed;
  integer        errors;
  reg            checking;
  integer        run_cycles;

  initial begin
    if (!$value$plusargs("bad=%s", bad))
      bad = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    errors   = 0;
    checking = 1'b0;
  end

  // CONTROL OUTPUT CHECK
  wire [11:0] control = {sym_valid, apb_pready, apb_pslverr, cap_out_valid, scan_out};

  task check_control;
    input [8*8-1:0] domain;
    begin
      if (checking && ((^control) === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK ERROR %0t ns %0s: sym_valid=%b apb_pready=%b apb_pslverr=%b cap_out_valid=%b scan_out=%b",
                   $realtime, domain, sym_valid, apb_pready, apb_pslverr, cap_out_valid, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) check_control("core");
  always @(posedge apb_clk)  check_control("apb");
  always @(posedge smp_clk)  check_control("smp");

  // SAMPLE SOURCE
  integer smp_count = 0;

  always @(posedge smp_clk) begin
    smp_count = smp_count + 1;
    smp_valid <= (smp_count % 64) == 0;
    if ((smp_count % 64) == 0) begin
      smp_i <= $random(seed);
      smp_q <= $random(seed);
    end
  end

  // CAPTURE SOURCE AND SYMBOL SINK
  always @(posedge core_clk) begin
    cap_in_valid <= (bad == "cap" && checking) ? 1'bx : $random(seed);
    if (bad == "cap" && checking)
      bad = "none";
    cap_in_data  <= {$random(seed), $random(seed), $random(seed), $random(seed)};
    sym_ready    <= $random(seed);
  end

  integer words_seen = 0;
  integer tap;

  always @(posedge core_clk) begin
    if (sym_valid === 1'b1 && sym_ready === 1'b1)
      words_seen = words_seen + 1;
  end

  // APB TRANSFER
  reg [31:0] read_value;
  reg        read_error;

  task apb_transfer;
    input        write;
    input [11:0] addr;
    input [31:0] wdata;
    integer      wait_cycles;
    begin
      // Once a check has failed, a dead bus would only cost time.
      if (errors != 0)
        disable apb_transfer;
      @(posedge apb_clk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= addr;
      apb_pwdata  <= wdata;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      wait_cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && wait_cycles < 2000) begin
        wait_cycles = wait_cycles + 1;
        @(posedge apb_clk);
      end
      if (wait_cycles >= 2000) begin
        errors = errors + 1;
        $display("XCHECK ERROR %0t ns: APB transfer to 0x%03h never completed", $realtime, addr);
      end
      read_value  = apb_prdata;
      read_error  = apb_pslverr;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    if (bad == "reset")
      core_rst_n = 1'b1;
    repeat (40) @(posedge apb_clk);
    smp_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    if (bad != "reset")
      core_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    checking = 1'b1;

    apb_transfer(1'b0, 12'h000, 32'd0);
    $display("ID read 0x%08h, error %b", read_value, read_error);
    apb_transfer(1'b1, 12'h804, 32'h0000_1234);
    apb_transfer(1'b0, 12'h804, 32'd0);
    $display("COEF[1] read 0x%08h, error %b", read_value, read_error);
    apb_transfer(1'b0, 12'h030, 32'd0);

    // The coefficient store is not reset, so it is loaded with a triangle.
    for (tap = 0; tap < 384; tap = tap + 1)
      apb_transfer(1'b1, 12'h800 + 4 * tap, (tap < 192) ? 16 * tap : 16 * (383 - tap));

    // A low threshold lets noise start bursts, so symbol words flow.
    apb_transfer(1'b1, 12'h010, 32'h0000_0100);
    apb_transfer(1'b1, 12'h014, 32'h0000_0200);
    apb_transfer(1'b1, 12'h00C, 32'hFFFF_FFFF);
    apb_transfer(1'b1, 12'h004, 32'd1);

    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 120000;
    repeat (run_cycles) @(posedge core_clk);

    apb_transfer(1'b0, 12'h02C, 32'd0);
    $display("FRAME_COUNT read %0d, error %b", read_value, read_error);

    // ONE-SIDED RESETS
    smp_rst_n = 1'b0;
    repeat (10) @(posedge smp_clk);
    smp_rst_n = 1'b1;
    repeat (2000) @(posedge core_clk);
    apb_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    apb_transfer(1'b0, 12'h028, 32'd0);
    $display("DROP_COUNT read %0d, error %b", read_value, read_error);
    core_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    apb_transfer(1'b0, 12'h004, 32'd0);
    repeat (2000) @(posedge core_clk);
    $display("symbol words seen %0d", words_seen);

    if (errors == 0)
      $display("XCHECK PASS: no unknown control output after reset");
    else
      $display("XCHECK FAIL: %0d checks saw an unknown control output", errors);
    $finish;
  end

endmodule
