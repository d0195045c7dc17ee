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

  assign reset = test_mode ? ~rst_n_async : reset_sync;

endmodule
