// APB slave and register bank under nominal clocks and legal resets.
module apb_context (
  input  wire        phase_pick,      // the clocks start once it is high
  input  wire [13:0] phase_start,     // their starting phase
  input  wire [5:0]  core_jitter,
  input  wire [6:0]  apb_jitter,
  input  wire        core_rst_n,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire        coef_ack,
  input  wire [15:0] coef_rdata,
  input  wire        overrun_event,
  input  wire        overflow_event,
  input  wire [31:0] frame_count,
  input  wire [15:0] frame_cycles,
  input  wire [15:0] drop_count,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        coef_req,
  output wire        coef_write,
  output wire [8:0]  coef_addr,
  output wire [15:0] coef_wdata,
  output wire        frame_cycles_clear,
  output wire        drop_clear,
  output wire        cfg_run,
  output wire [31:0] cfg_chan_en,
  output wire [15:0] cfg_sync_thresh,
  output wire [15:0] cfg_resync_thresh,
  output wire [9:0]  cfg_carrier_thresh,
  output wire [15:0] cfg_max_symbols,
  output wire [3:0]  cfg_bin_shift
);

  // CLOCKS
  // Every event is two global steps: the clocks due rise, then both fall. Time counts
  // in 5 ps units, so 8.695 ns is 1739 and 20 ns is 4000, and each period may stretch
  // or shrink by up to 1%. The distance from the next core edge to the next APB edge
  // decides which clock rises.
  localparam signed [13:0] CORE_LOW = 14'sd1722;
  localparam signed [13:0] APB_LOW  = 14'sd3960;

  reg               started = 1'b0;
  reg               rise    = 1'b0;
  reg               core_clk = 1'b0;
  reg               apb_clk  = 1'b0;
  reg signed [13:0] ahead = 14'sd0;   // APB edge time minus core edge time

  wire signed [13:0] core_period = CORE_LOW + {8'd0, core_jitter % 6'd35};
  wire signed [13:0] apb_period  = APB_LOW + {7'd0, apb_jitter % 7'd81};
  wire               core_due    = ahead >= 0;
  wire               apb_due     = ahead <= 0;

  always @($global_clock) begin
    if (!started) begin
      started <= phase_pick;
      ahead   <= (phase_start % 14'd5740) - 14'sd1739;
    end else if (!rise) begin
      rise     <= 1'b1;
      core_clk <= core_due;
      apb_clk  <= apb_due;
      if (core_due & apb_due)
        ahead <= apb_period - core_period;
      else if (core_due)
        ahead <= ahead - core_period;
      else
        ahead <= ahead + apb_period;
    end else begin
      rise     <= 1'b0;
      core_clk <= 1'b0;
      apb_clk  <= 1'b0;
    end
  end

  wire core_edge = started & !rise & core_due;
  wire apb_edge  = started & !rise & apb_due;

  // RESET LENGTHS
  // A reset must stay low for eight edges of both clocks. A step that breaks this rule,
  // and every step after it, compares no output.
  reg [3:0] core_low_core = 4'd0;
  reg [3:0] core_low_apb  = 4'd0;
  reg [3:0] apb_low_core  = 4'd0;
  reg [3:0] apb_low_apb   = 4'd0;
  reg       core_was_low  = 1'b1;
  reg       apb_was_low   = 1'b1;
  reg       legal         = 1'b1;

  wire core_short = core_rst_n & core_was_low & ((core_low_core < 4'd8) | (core_low_apb < 4'd8));
  wire apb_short  = apb_rst_n & apb_was_low & ((apb_low_core < 4'd8) | (apb_low_apb < 4'd8));
  wire legal_now  = legal & !core_short & !apb_short;

  always @($global_clock) begin
    core_was_low  <= !core_rst_n;
    apb_was_low   <= !apb_rst_n;
    core_low_core <= core_rst_n ? 4'd0 : core_low_core + {3'd0, core_edge & (core_low_core < 4'd8)};
    core_low_apb  <= core_rst_n ? 4'd0 : core_low_apb + {3'd0, apb_edge & (core_low_apb < 4'd8)};
    apb_low_core  <= apb_rst_n ? 4'd0 : apb_low_core + {3'd0, core_edge & (apb_low_core < 4'd8)};
    apb_low_apb   <= apb_rst_n ? 4'd0 : apb_low_apb + {3'd0, apb_edge & (apb_low_apb < 4'd8)};
    legal         <= legal_now;
  end

  // DESIGN
  wire        core_rst_early_n;
  wire        core_rst_sync_n;
  wire        apb_rst_sync_n;
  wire        reg_req;
  wire        reg_req_write;
  wire [9:0]  reg_req_addr;
  wire [31:0] reg_req_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        req;
  wire        write;
  wire [8:0]  addr;
  wire [15:0] wdata;
  wire        cycles_clear;
  wire        drops_clear;
  wire        run;
  wire [31:0] chan_en;
  wire [15:0] sync_thresh;
  wire [15:0] resync_thresh;
  wire [9:0]  carrier_thresh;
  wire [15:0] max_symbols;
  wire [3:0]  bin_shift;

  rst_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (0)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_early_n)
  );

  rst_sync #(
    .STAGES       (1),
    .ASYNC_ASSERT (0)
  ) u_core_rst_hold (
    .clk       (core_clk),
    .rst_n     (core_rst_early_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_sync_n)
  );

  apb_if u_apb_if (
    .clk           (apb_clk),
    .rst_n         (apb_rst_sync_n),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (1'b0),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .reg_req       (reg_req),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  reg_bank u_reg_bank (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (1'b0),
    .apb_rst_n          (apb_rst_sync_n),
    .reg_req            (reg_req),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .coef_req           (req),
    .coef_write         (write),
    .coef_addr          (addr),
    .coef_wdata         (wdata),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata),
    .overrun_event      (overrun_event),
    .overflow_event     (overflow_event),
    .frame_count        (frame_count),
    .frame_cycles       (frame_cycles),
    .frame_cycles_clear (cycles_clear),
    .drop_count         (drop_count),
    .metal_rev          (8'h00),
    .drop_clear         (drops_clear),
    .cfg_run            (run),
    .cfg_chan_en        (chan_en),
    .cfg_sync_thresh    (sync_thresh),
    .cfg_resync_thresh  (resync_thresh),
    .cfg_carrier_thresh (carrier_thresh),
    .cfg_max_symbols    (max_symbols),
    .cfg_bin_shift      (bin_shift)
  );

  // PORTS
  assign apb_prdata         = legal_now ? prdata : 32'd0;
  assign apb_pready         = legal_now & pready;
  assign apb_pslverr        = legal_now & pslverr;
  assign coef_req           = legal_now & req;
  assign coef_write         = legal_now & write;
  assign coef_addr          = legal_now ? addr : 9'd0;
  assign coef_wdata         = legal_now ? wdata : 16'd0;
  assign frame_cycles_clear = legal_now & cycles_clear;
  assign drop_clear         = legal_now & drops_clear;
  assign cfg_run            = legal_now & run;
  assign cfg_chan_en        = legal_now ? chan_en : 32'd0;
  assign cfg_sync_thresh    = legal_now ? sync_thresh : 16'd0;
  assign cfg_resync_thresh  = legal_now ? resync_thresh : 16'd0;
  assign cfg_carrier_thresh = legal_now ? carrier_thresh : 10'd0;
  assign cfg_max_symbols    = legal_now ? max_symbols : 16'd0;
  assign cfg_bin_shift      = legal_now ? bin_shift : 4'd0;

endmodule
