// Control and status registers and the core side of the APB handshake.
module reg_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        apb_rst_n,
  input  wire        reg_req,
  input  wire        reg_req_write,
  input  wire [9:0]  reg_req_addr,
  input  wire [31:0] reg_req_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        coef_req,
  output wire        coef_write,
  output wire [8:0]  coef_addr,
  output wire [15:0] coef_wdata,
  input  wire        coef_ack,
  input  wire [15:0] coef_rdata,
  input  wire        overrun_event,
  input  wire        overflow_event,
  input  wire [31:0] frame_count,
  input  wire [15:0] frame_cycles,
  output wire        frame_cycles_clear,
  input  wire [15:0] drop_count,
  input  wire [7:0]  metal_rev,
  output wire        drop_clear,
  output wire        cfg_run,
  output wire [31:0] cfg_chan_en,
  output wire [15:0] cfg_sync_thresh,
  output wire [15:0] cfg_resync_thresh,
  output wire [9:0]  cfg_carrier_thresh,
  output wire [15:0] cfg_max_symbols,
  output wire [3:0]  cfg_bin_shift
);

  // WORD ADDRESSES
  localparam [9:0] ADDR_ID             = 10'h000;
  localparam [9:0] ADDR_CTRL           = 10'h001;
  localparam [9:0] ADDR_STATUS         = 10'h002;
  localparam [9:0] ADDR_CHAN_EN        = 10'h003;
  localparam [9:0] ADDR_SYNC_THRESH    = 10'h004;
  localparam [9:0] ADDR_RESYNC_THRESH  = 10'h005;
  localparam [9:0] ADDR_CARRIER_THRESH = 10'h006;
  localparam [9:0] ADDR_MAX_SYMBOLS    = 10'h007;
  localparam [9:0] ADDR_BIN_SHIFT      = 10'h008;
  localparam [9:0] ADDR_FRAME_CYCLES   = 10'h009;
  localparam [9:0] ADDR_DROP_COUNT     = 10'h00A;
  localparam [9:0] ADDR_FRAME_COUNT    = 10'h00B;

  // The low byte is the metal revision (module metal_rev).
  localparam [31:0] ID_VALUE = 32'h5644_0200;

  // APB SIDE STATUS AND REQUEST
  wire apb_active;
  wire req_seen;

  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_apb_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_active)
  );

  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_seen)
  );

  // HANDSHAKE
  localparam ST_IDLE = 2'd0;
  localparam ST_EXEC = 2'd1;
  localparam ST_COEF = 2'd2;
  localparam ST_ACK  = 2'd3;

  reg  [1:0]  state;
  reg         ack;
  reg         coef_request;
  reg         coef_cut;
  reg         field_write;
  reg  [9:0]  field_addr;
  reg  [31:0] field_wdata;
  reg  [31:0] read_data;
  wire        accept     = (state == ST_IDLE) & apb_active & req_seen;
  wire        exec       = (state == ST_EXEC);
  wire        coef_space = field_addr[9] & (field_addr[8:7] != 2'b11);
  wire        exec_write = exec & field_write & ~coef_space;
  wire        coef_done  = (state == ST_COEF) & coef_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      ack          <= 1'b0;
      coef_request <= 1'b0;
      coef_cut     <= 1'b0;
    end else begin
      case (state)
        ST_IDLE:
          if (accept)
            state <= ST_EXEC;
        ST_EXEC:
          if (coef_space) begin
            coef_request <= 1'b1;
            coef_cut     <= ~apb_active;
            state        <= ST_COEF;
          end else begin
            ack   <= apb_active;
            state <= apb_active ? ST_ACK : ST_IDLE;
          end
        ST_COEF:
          // The coefficient access always runs to its acknowledge, even when
          // the APB side has gone into reset meanwhile. A reset seen at any
          // time during the access cuts the transfer: its acknowledge is then
          // dropped, so that the next transfer does not take it.
          if (coef_ack) begin
            coef_request <= 1'b0;
            coef_cut     <= 1'b0;
            ack          <= apb_active & ~coef_cut;
            state        <= (apb_active & ~coef_cut) ? ST_ACK : ST_IDLE;
          end else if (~apb_active) begin
            coef_cut     <= 1'b1;
          end
        default:
          if (~req_seen | ~apb_active) begin
            ack   <= 1'b0;
            state <= ST_IDLE;
          end
      endcase
    end
  end

  // REQUEST FIELDS
  wire field_clk;

  clk_gate u_field_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always @(posedge field_clk) begin
    field_write <= reg_req_write;
    field_addr  <= reg_req_addr;
    field_wdata <= reg_req_wdata;
  end

  // CONFIGURATION REGISTERS
  reg        ctrl_run;
  reg [31:0] chan_en;
  reg [15:0] sync_thresh;
  reg [15:0] resync_thresh;
  reg [9:0]  carrier_thresh;
  reg [14:0] max_symbols;
  reg [3:0]  bin_shift;
  wire       ctrl_clk;
  wire       chan_en_clk;
  wire       sync_clk;
  wire       resync_clk;
  wire       carrier_clk;
  wire       max_symbols_clk;
  wire       bin_shift_clk;

  // The gates are held open during reset. A two-state simulator sees no
  // reset edge when rst_n is low from time zero, so the reset values would
  // otherwise never load into these registers.
  wire reset_load        = ~rst_n;
  wire write_ctrl        = exec_write & (field_addr == ADDR_CTRL);
  wire write_chan_en     = exec_write & (field_addr == ADDR_CHAN_EN);
  wire write_sync        = exec_write & (field_addr == ADDR_SYNC_THRESH);
  wire write_resync      = exec_write & (field_addr == ADDR_RESYNC_THRESH);
  wire write_carrier     = exec_write & (field_addr == ADDR_CARRIER_THRESH);
  wire write_max_symbols = exec_write & (field_addr == ADDR_MAX_SYMBOLS);
  wire write_bin_shift   = exec_write & (field_addr == ADDR_BIN_SHIFT);

  clk_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | reset_load),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n)
      ctrl_run <= 1'b0;
    else
      ctrl_run <= field_wdata[0];
  end

  clk_gate u_chan_en_gate (
    .clk         (clk),
    .enable      (write_chan_en | reset_load),
    .test_enable (scan_en),
    .gated_clk   (chan_en_clk)
  );

  always @(posedge chan_en_clk or negedge rst_n) begin
    if (!rst_n)
      chan_en <= 32'd0;
    else
      chan_en <= field_wdata;
  end

  clk_gate u_sync_gate (
    .clk         (clk),
    .enable      (write_sync | reset_load),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  always @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n)
      sync_thresh <= 16'hB000;
    else
      sync_thresh <= field_wdata[15:0];
  end

  clk_gate u_resync_gate (
    .clk         (clk),
    .enable      (write_resync | reset_load),
    .test_enable (scan_en),
    .gated_clk   (resync_clk)
  );

  always @(posedge resync_clk or negedge rst_n) begin
    if (!rst_n)
      resync_thresh <= 16'hE000;
    else
      resync_thresh <= field_wdata[15:0];
  end

  clk_gate u_carrier_gate (
    .clk         (clk),
    .enable      (write_carrier | reset_load),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n)
      carrier_thresh <= 10'd16;
    else
      carrier_thresh <= field_wdata[9:0];
  end

  clk_gate u_max_symbols_gate (
    .clk         (clk),
    .enable      (write_max_symbols | reset_load),
    .test_enable (scan_en),
    .gated_clk   (max_symbols_clk)
  );

  always @(posedge max_symbols_clk or negedge rst_n) begin
    if (!rst_n)
      max_symbols <= 15'd8191;
    else
      max_symbols <= field_wdata[14:0];
  end

  clk_gate u_bin_shift_gate (
    .clk         (clk),
    .enable      (write_bin_shift | reset_load),
    .test_enable (scan_en),
    .gated_clk   (bin_shift_clk)
  );

  always @(posedge bin_shift_clk or negedge rst_n) begin
    if (!rst_n)
      bin_shift <= 4'd4;
    else
      bin_shift <= field_wdata[3:0];
  end

  // STATUS AND CLEAR PULSES
  // An event in the cycle of a W1C write sets its bit again.
  reg  [1:0] status;
  reg        cycles_clear;
  reg        drops_clear;
  wire       status_write = exec_write & (field_addr == ADDR_STATUS);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status       <= 2'b00;
      cycles_clear <= 1'b0;
      drops_clear  <= 1'b0;
    end else begin
      status[0]    <= (status[0] & ~(status_write & field_wdata[0])) | overrun_event;
      status[1]    <= (status[1] & ~(status_write & field_wdata[1])) | overflow_event;
      cycles_clear <= exec_write & (field_addr == ADDR_FRAME_CYCLES);
      drops_clear  <= exec_write & (field_addr == ADDR_DROP_COUNT);
    end
  end

  // READ DATA
  reg  [31:0] register_value;
  wire        data_clk;

  always @(*) begin
    case (field_addr)
      ADDR_ID:             register_value = {ID_VALUE[31:8], metal_rev};
      ADDR_CTRL:           register_value = {31'd0, ctrl_run};
      ADDR_STATUS:         register_value = {30'd0, status};
      ADDR_CHAN_EN:        register_value = chan_en;
      ADDR_SYNC_THRESH:    register_value = {16'd0, sync_thresh};
      ADDR_RESYNC_THRESH:  register_value = {16'd0, resync_thresh};
      ADDR_CARRIER_THRESH: register_value = {22'd0, carrier_thresh};
      ADDR_MAX_SYMBOLS:    register_value = {17'd0, max_symbols};
      ADDR_BIN_SHIFT:      register_value = {28'd0, bin_shift};
      ADDR_FRAME_CYCLES:   register_value = {16'd0, frame_cycles};
      ADDR_DROP_COUNT:     register_value = {16'd0, drop_count};
      ADDR_FRAME_COUNT:    register_value = frame_count;
      default:             register_value = 32'd0;
    endcase
  end

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      ((exec & ~coef_space) | coef_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (coef_done)
      read_data <= {16'd0, coef_rdata};
    else
      read_data <= register_value;
  end

  assign reg_ack            = ack;
  assign reg_rdata          = read_data;
  assign coef_req           = coef_request;
  assign coef_write         = field_write;
  assign coef_addr          = field_addr[8:0];
  assign coef_wdata         = field_wdata[15:0];
  assign frame_cycles_clear = cycles_clear;
  assign drop_clear         = drops_clear;
  assign cfg_run            = ctrl_run;
  assign cfg_chan_en        = chan_en;
  assign cfg_sync_thresh    = sync_thresh;
  assign cfg_resync_thresh  = resync_thresh;
  assign cfg_carrier_thresh = carrier_thresh;
  assign cfg_max_symbols    = {1'b0, max_symbols};
  assign cfg_bin_shift      = bin_shift;

endmodule
