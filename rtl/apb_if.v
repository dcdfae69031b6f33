// APB slave and the APB side of the register handshake.
module apb_if (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] apb_paddr,  // byte lanes not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        reg_req,
  output wire        reg_req_write,
  output wire [9:0]  reg_req_addr,
  output wire [31:0] reg_req_wdata,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata
);

  // BUS INPUT REGISTERS
  reg        bus_access;
  reg        bus_write;
  reg [9:0]  bus_addr;
  reg [31:0] bus_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bus_access <= 1'b0;
    else
      bus_access <= apb_psel & apb_penable;
  end

  // Address and data are loaded only in the setup phase, so they also serve
  // as the request fields that must hold while the request is high.
  wire bus_setup = apb_psel & ~apb_penable;
  wire bus_clk;

  clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_setup),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always @(posedge bus_clk) begin
    bus_write <= apb_pwrite;
    bus_addr  <= apb_paddr[11:2];
    bus_wdata <= apb_pwdata;
  end

  // CORE STATUS AND ACKNOWLEDGE
  wire core_active;
  wire ack_seen;

  // Reset to the in-reset value so that a fresh APB side assumes the core
  // is down until it has seen otherwise.
  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_active)
  );

  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // TRANSFER CONTROL
  localparam ST_IDLE  = 2'd0;
  localparam ST_REQ   = 2'd1;
  localparam ST_DONE  = 2'd2;  // PREADY cycle
  localparam ST_GUARD = 2'd3;  // the registered access phase is still the old one

  reg  [1:0]  state;
  reg         request;
  reg         ready;
  reg         slave_error;
  reg  [31:0] read_data;
  wire        data_clk;
  wire        complete = (state == ST_REQ) & ack_seen;
  wire        abort    = (state == ST_REQ) & ~core_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      request     <= 1'b0;
      ready       <= 1'b0;
      slave_error <= 1'b0;
    end else begin
      ready       <= 1'b0;
      slave_error <= 1'b0;
      case (state)
        ST_IDLE:
          if (bus_access) begin
            if (~core_active) begin
              ready       <= 1'b1;
              slave_error <= 1'b1;
              state       <= ST_DONE;
            end else if (~ack_seen) begin
              request <= 1'b1;
              state   <= ST_REQ;
            end
          end
        ST_REQ:
          if (abort) begin
            request     <= 1'b0;
            ready       <= 1'b1;
            slave_error <= 1'b1;
            state       <= ST_DONE;
          end else if (complete) begin
            request <= 1'b0;
            ready   <= 1'b1;
            state   <= ST_DONE;
          end
        ST_DONE:
          state <= ST_GUARD;
        default:
          state <= ST_IDLE;
      endcase
    end
  end

  // Read data is taken while the acknowledge is high, when the core holds it.
  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (complete & ~abort),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    read_data <= reg_rdata;
  end

  assign apb_prdata    = read_data;
  assign apb_pready    = ready;
  assign apb_pslverr   = slave_error;
  assign reg_req       = request;
  assign reg_req_write = bus_write;
  assign reg_req_addr  = bus_addr;
  assign reg_req_wdata = bus_wdata;

endmodule
