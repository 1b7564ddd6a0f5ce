// Reset synchronizer that asserts and releases on its own clock.
module gre_reset_sync #(
  parameter int DELAY = 3        // cycles from port close to logic reset
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic close_n,          // 0: interfaces must refuse new transfers
  output logic rst_n             // synchronous reset of the logic behind
);

  logic sync_meta;
  logic sync_stable;
  logic [DELAY-1:0] delay_q;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_meta   <= rst_async_n;
    sync_stable <= sync_meta;
  end

  // LOGIC RESET DELAY
  // The logic enters reset DELAY cycles after the ports close, so the other
  // clock domain has registered the closing before any state is cleared.
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[DELAY-2:0], sync_stable};
  end

  // SCAN BYPASS
  assign close_n = scan_mode ? rst_async_n : sync_stable;
  assign rst_n   = scan_mode ? rst_async_n : delay_q[DELAY-1];

endmodule
