// Tile at position 1 for survivor 11
module survivor11_formal #(
  parameter logic [1:0] POSITION = 2'd1
) (
  input  logic         clk,
  input  logic [1:0]   s_chunk_valid,
  input  logic [399:0] s_chunk_data,
  input  logic         s_job_valid,
  input  logic [17:0]  s_job_data,
  input  logic [1:0]   s_credit_valid,
  input  logic [3:0]   s_credit_tile,
  input  logic [1:0]   s_fetch_hold,
  input  logic         s_reset,
  input  logic [3:0]   s_scan_in,
  input  logic         s_scan_en,
  input  logic         s_test_mode,
  input  logic [1:0]   n_result_valid,
  input  logic [419:0] n_result_data,
  input  logic [11:0]  n_refill,
  input  logic [3:0]   n_scan_ret_in
);

  logic started = 1'b0;

  // Probes into the column stop, connected after flattening
  logic probe_own_slot;
  logic probe_north_own_valid;

  // Mark the cycles after the first edge
  always_ff @(posedge clk)
    started <= 1'b1;

  // Tile (c, 1) gets position 1 from the tile below it
  sju_tile u_tile (
    .clk            (clk),
    .s_chunk_valid  (s_chunk_valid),
    .s_chunk_data   (s_chunk_data),
    .s_job_valid    (s_job_valid),
    .s_job_data     (s_job_data),
    .s_credit_valid (s_credit_valid),
    .s_credit_tile  (s_credit_tile),
    .s_fetch_hold   (s_fetch_hold),
    .s_result_valid (),
    .s_result_data  (),
    .s_refill       (),
    .s_tile_id      (POSITION),
    .s_reset        (s_reset),
    .s_scan_in      (s_scan_in),
    .s_scan_ret_out (),
    .s_scan_en      (s_scan_en),
    .s_test_mode    (s_test_mode),
    .n_chunk_valid  (),
    .n_chunk_data   (),
    .n_job_valid    (),
    .n_job_data     (),
    .n_credit_valid (),
    .n_credit_tile  (),
    .n_fetch_hold   (),
    .n_result_valid (n_result_valid),
    .n_result_data  (n_result_data),
    .n_refill       (n_refill),
    .n_tile_id      (),
    .n_reset        (),
    .n_scan_out     (),
    .n_scan_ret_in  (n_scan_ret_in),
    .n_scan_en      (),
    .n_test_mode    ()
  );

  // Check that the mutant's net carries the original's value
  always_comb begin
    if (started) begin
      a_own_slot : assert (probe_own_slot);
      a_same_net : assert (probe_north_own_valid == n_result_valid[1]);
    end
  end

endmodule
