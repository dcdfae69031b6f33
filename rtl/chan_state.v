// Per-channel state ring of the channel engine, one entry per slot.
module chan_state #(
  parameter PEAK_BITS  = 38,
  parameter DEMOD_BITS = 210
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  ring_shift,
  input  wire [4:0]            slot_chan,
  input  wire                  pend_take,   // pending bit of slot_chan consumed
  input  wire [31:0]           cfg_chan_en,
  input  wire                  chan_clear_all,
  input  wire [PEAK_BITS-1:0]  peak_head,
  output wire [PEAK_BITS-1:0]  peak_tail,
  input  wire [DEMOD_BITS-1:0] demod_head,
  output wire [DEMOD_BITS-1:0] demod_tail,
  output reg                   chan_pend,
  output reg                   chan_en
);

  localparam DEPTH = 31;

  // RING
  // The working entry of each group sits in its own unit, so the ring holds
  // 31 of the 32 channels and the head is written from that working entry.
  // Each entry has its own clock gate, so that the clock tree below a gate
  // is no deeper than the ungated register tree (248 registers a gate
  // instead of 7,688 behind one).
  wire [PEAK_BITS-1:0]  peak_ring  [0:DEPTH];
  wire [DEMOD_BITS-1:0] demod_ring [0:DEPTH];

  assign peak_ring[DEPTH]  = peak_head;
  assign demod_ring[DEPTH] = demod_head;

  genvar g;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      wire                  entry_clk;
      reg  [PEAK_BITS-1:0]  peak_q;
      reg  [DEMOD_BITS-1:0] demod_q;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (ring_shift),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          peak_q  <= {PEAK_BITS{1'b0}};
          demod_q <= {DEMOD_BITS{1'b0}};
        end else begin
          peak_q  <= peak_ring[g + 1];
          demod_q <= demod_ring[g + 1];
        end
      end

      assign peak_ring[g]  = peak_q;
      assign demod_ring[g] = demod_q;
    end
  endgenerate

  assign peak_tail  = peak_ring[0];
  assign demod_tail = demod_ring[0];

  // PENDING CLEAR
  reg  [31:0] enable_last;
  reg  [31:0] pend;
  wire [31:0] pend_set  = (enable_last & ~cfg_chan_en) | {32{chan_clear_all}};
  wire [31:0] pend_done = pend_take ? (32'd1 << slot_chan) : 32'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 32'd0;
      pend        <= 32'd0;
    end else begin
      enable_last <= cfg_chan_en;
      pend        <= (pend & ~pend_done) | pend_set;
    end
  end

  // SLOT CHANNEL BITS
  // Both bits are registered, so the peak test sees the values of the cycle
  // before it. The pending bit and the enable keep their order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_pend <= 1'b0;
      chan_en   <= 1'b0;
    end else begin
      chan_pend <= pend[slot_chan];
      chan_en   <= cfg_chan_en[slot_chan];
    end
  end

endmodule
