// Symbol word FIFO with burst-wise drop rule and registered output.
module sym_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        word_valid,
  input  wire [31:0] word_data,
  output wire        sym_valid,
  output wire [31:0] sym_data,
  input  wire        sym_ready,
  output wire [15:0] drop_count,
  input  wire        drop_clear
);

  // WORD FIELDS
  wire [4:0] word_channel = word_data[31:27];
  wire       word_first   = word_data[23];

  wire [255:0] entries;
  reg  [2:0]  write_ptr;
  reg  [2:0]  read_ptr;
  reg  [3:0]  fill;
  reg  [31:0] dropping;   // one bit a channel, the rest of its burst is dropped
  reg  [15:0] drops;
  reg         show;       // drives sym_valid
  reg         check;      // cycle after a show, ready_q tells whether it was taken
  reg  [31:0] out_word;
  reg         ready_q;

  wire        fifo_empty = (fill == 4'd0);
  wire        out_idle   = ~show & ~check;
  wire        accepted   = check & ready_q;
  wire        load       = ~fifo_empty & (out_idle | accepted);
  wire        pop        = load;
  wire        space      = (fill != 4'd8) | pop;
  wire        burst_drop = dropping[word_channel] & ~word_first;
  wire        push       = word_valid & space & ~burst_drop;
  wire        drop       = word_valid & ~push;

  // READY INPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= sym_ready;
  end

  // FIFO ENTRIES
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [31:0] entry;

      clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_ptr == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= word_data;
      end

      assign entries[index*32 +: 32] = entry;
    end
  endgenerate

  // POINTERS AND FILL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      fill      <= 4'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr + 3'd1;
      if (push & ~pop)
        fill <= fill + 4'd1;
      else if (pop & ~push)
        fill <= fill - 4'd1;
    end
  end

  // BURST DROP STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropping <= 32'd0;
    else if (word_valid)
      dropping[word_channel] <= drop;
  end

  // DROP COUNTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drops <= 16'd0;
    else if (drop_clear)
      drops <= {15'd0, drop};
    else if (drop & (drops != 16'hFFFF))
      drops <= drops + 16'd1;
  end

  // OUTPUT STAGE
  // sym_ready is registered at the port, so a shown word is only known to be
  // taken one cycle later. sym_valid therefore drops after every shown cycle
  // and the word is shown again if it was not taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show  <= 1'b0;
      check <= 1'b0;
    end else begin
      show  <= load | (check & ~ready_q);
      check <= show;
    end
  end

  wire out_clk;

  clk_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_word <= entries[read_ptr*32 +: 32];
  end

  assign sym_valid  = show;
  assign sym_data   = out_word;
  assign drop_count = drops;

endmodule
