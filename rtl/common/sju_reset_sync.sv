// Reset synchronizer
module sju_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic reset
);

  logic reset_sync;

  // Assertion is synchronized as well as release, because every register behind
  // this output resets synchronously and must see the same edge.
  sju_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (~rst_n_async),
    .sync_out (reset_sync)
  );

  // Take the pin's reset past the synchronizer in test mode
  sju_reset_mux u_bypass (
    .test_mode    (test_mode),
    .direct_reset (~rst_n_async),
    .synced_reset (reset_sync),
    .reset        (reset)
  );

endmodule
