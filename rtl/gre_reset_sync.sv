// Reset synchronizer that asserts and releases on its own clock.
module gre_reset_sync #(
  parameter int DELAY = 3,       // cycles from port close to logic reset
  parameter int COPIES = 1       // close outputs, one per group of ports
) (
  input  logic              clk,
  input  logic              rst_async_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] close_n,     // 0: interfaces must refuse new transfers
  output logic              rst_n        // synchronous reset of the logic behind
);

  logic [COPIES-1:0] sync_meta;
  logic [COPIES-1:0] sync_stable;
  logic [DELAY-1:0]  delay_q;

  // SYNCHRONIZERS
  // Each group of ports closes from a two-flop synchronizer of its own near
  // its pins. The copies can resolve a metastable first flop one cycle apart.
  always_ff @(posedge clk) begin
    sync_meta   <= {COPIES{rst_async_n}};
    sync_stable <= sync_meta;
  end

  // LOGIC RESET DELAY
  // The logic enters reset DELAY cycles after the last copy closes, so the
  // other clock domain has registered the closing before any state is cleared.
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[DELAY-2:0], |sync_stable};
  end

  // SCAN BYPASS
  assign close_n = scan_mode ? {COPIES{rst_async_n}} : sync_stable;
  assign rst_n   = scan_mode ? rst_async_n : delay_q[DELAY-1];

endmodule
