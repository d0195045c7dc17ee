// Top two column stops of a column for survivors 6 and 100
module sju16_column_top_formal #(
  parameter logic [1:0] POSITION = 2'd2,
  parameter bit         TIE_NORTH = 1'b1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   s_chunk_valid,
  input  logic [399:0] s_chunk_data,
  input  logic         s_job_valid,
  input  logic [17:0]  s_job_data,
  input  logic [1:0]   s_credit_valid,
  input  logic [3:0]   s_credit_tile,
  input  logic [1:0]   s_fetch_hold,
  input  logic         s_reset,
  input  logic         lower_request,
  input  logic [207:0] lower_word,
  input  logic         upper_request,
  input  logic [207:0] upper_word,
  input  logic [1:0]   open_north_valid,
  input  logic [419:0] open_north_data
);

  logic [1:0] edges = 2'd0;

  // Buses between the two stops
  logic [1:0]   chunk_valid;
  logic [399:0] chunk_data;
  logic         job_valid;
  logic [17:0]  job_data;
  logic [1:0]   credit_valid;
  logic [3:0]   credit_tile;
  logic [1:0]   fetch_hold;
  logic [1:0]   result_valid;
  logic [419:0] result_data;
  logic [1:0]   tile_id;
  logic         tile_reset;
  logic [1:0]   north_valid;
  logic [419:0] north_data;

  // Probes into the stops, connected after flattening
  logic       probe_lower_own_slot;
  logic       probe_lower_north_own_valid;
  logic       probe_upper_own_slot;
  logic       probe_upper_result_insert;
  logic [1:0] probe_upper_insert_slot;

  // Count the first three clock edges
  always_ff @(posedge clk)
    if (edges != 2'd3)
      edges <= edges + 2'd1;

  // The top ties the north inputs of the column's top tile to 0
  assign north_valid = TIE_NORTH ? 2'b00 : open_north_valid;
  assign north_data  = TIE_NORTH ? '0 : open_north_data;

  // Tile (c, 2), whose position comes up the column
  sju_column_stop u_lower (
    .clk            (clk),
    .scan_en        (scan_en),
    .s_chunk_valid  (s_chunk_valid),
    .s_chunk_data   (s_chunk_data),
    .s_job_valid    (s_job_valid),
    .s_job_data     (s_job_data),
    .s_credit_valid (s_credit_valid),
    .s_credit_tile  (s_credit_tile),
    .s_fetch_hold   (s_fetch_hold),
    .s_result_valid (),
    .s_result_data  (),
    .s_tile_id      (POSITION),
    .s_reset        (s_reset),
    .n_chunk_valid  (chunk_valid),
    .n_chunk_data   (chunk_data),
    .n_job_valid    (job_valid),
    .n_job_data     (job_data),
    .n_credit_valid (credit_valid),
    .n_credit_tile  (credit_tile),
    .n_fetch_hold   (fetch_hold),
    .n_result_valid (result_valid),
    .n_result_data  (result_data),
    .n_tile_id      (tile_id),
    .n_reset        (tile_reset),
    .reset          (),
    .chunk_take     (),
    .chunk_stream   (),
    .chunk_slot     (),
    .chunk_end      (),
    .chunk_fill     (),
    .chunk_elements (),
    .job_take       (),
    .job_fields     (),
    .credit_take    (),
    .fetch_hold     (),
    .result_request (lower_request),
    .result_word    (lower_word),
    .result_insert  ()
  );

  // Tile (c, 3), the top of the column
  sju_column_stop u_upper (
    .clk            (clk),
    .scan_en        (scan_en),
    .s_chunk_valid  (chunk_valid),
    .s_chunk_data   (chunk_data),
    .s_job_valid    (job_valid),
    .s_job_data     (job_data),
    .s_credit_valid (credit_valid),
    .s_credit_tile  (credit_tile),
    .s_fetch_hold   (fetch_hold),
    .s_result_valid (result_valid),
    .s_result_data  (result_data),
    .s_tile_id      (tile_id),
    .s_reset        (tile_reset),
    .n_chunk_valid  (),
    .n_chunk_data   (),
    .n_job_valid    (),
    .n_job_data     (),
    .n_credit_valid (),
    .n_credit_tile  (),
    .n_fetch_hold   (),
    .n_result_valid (north_valid),
    .n_result_data  (north_data),
    .n_tile_id      (),
    .n_reset        (),
    .reset          (),
    .chunk_take     (),
    .chunk_stream   (),
    .chunk_slot     (),
    .chunk_end      (),
    .chunk_fill     (),
    .chunk_elements (),
    .job_take       (),
    .job_fields     (),
    .credit_take    (),
    .fetch_hold     (),
    .result_request (upper_request),
    .result_word    (upper_word),
    .result_insert  ()
  );

  // Check that each mutant's net carries the original's value. Survivor 6
  // reads 0 for slot 0 from the north, survivor 100 inverts the insert in
  // the slot-0 term.
  always_comb begin
    if (edges == 2'd3) begin
      a_mutant6   : assert (probe_lower_north_own_valid == (probe_lower_own_slot ? result_valid[1] : 1'b0));
      a_mutant100 : assert (probe_upper_insert_slot[0] == (!probe_upper_own_slot & !probe_upper_result_insert));
    end
  end

endmodule
