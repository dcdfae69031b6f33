// Reset synchronizer with scan override.
module rst_sync #(
  parameter STAGES       = 2,
  parameter ASYNC_ASSERT = 1
) (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  wire              rst_n_test;
  wire [STAGES-1:0] chain_in;
  reg  [STAGES-1:0] chain;

  // The chain sees a released reset in scan mode so that its flops can be scanned.
  assign rst_n_test = rst_n | scan_mode;

  assign chain_in[0] = (ASYNC_ASSERT != 0) ? 1'b1 : rst_n_test;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      if (stage > 0) begin : g_link
        assign chain_in[stage] = chain[stage - 1];
      end

      if (ASYNC_ASSERT != 0) begin : g_async_assert
        always @(posedge clk or negedge rst_n_test) begin
          if (!rst_n_test)
            chain[stage] <= 1'b0;
          else
            chain[stage] <= chain_in[stage];
        end
      end else begin : g_sync_assert
        always @(posedge clk) begin
          chain[stage] <= chain_in[stage];
        end
      end
    end
  endgenerate

  assign rst_n_out = chain[STAGES-1] | scan_mode;

endmodule
