// Column base
module sju_column_base #(
  parameter int COLUMN           = 0,
  parameter int TILES_PER_COLUMN = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         test_mode,

  // Descriptors from the job sequencer
  input  logic         forward_valid,
  input  logic [1:0]   forward_tile,
  input  logic [1:0]   forward_stream,
  input  logic [37:0]  forward_address,
  input  logic [10:0]  forward_chunks,
  input  logic [1:0]   forward_fill,
  input  logic         forward_nonzero,
  input  logic         forward_job_end,
  input  logic [11:0]  forward_row,
  input  logic [3:0]   forward_mask,

  output logic         ready,
  output logic [3:0]   tile_done,
  output logic         lanes_empty,
  output logic [1:0]   drop_lane_count,
  output logic [1:0]   drop_unsolicited_count,
  output logic [1:0]   rows_left_count,

  // Lanes 2c and 2c + 1
  output logic [1:0]   fetch_valid,
  input  logic [1:0]   fetch_ready,
  output logic [95:0]  fetch_data,
  input  logic [1:0]   rsp_valid,
  input  logic [403:0] rsp_data,
  output logic [1:0]   out_valid,
  input  logic [1:0]   out_ready,
  output logic [417:0] out_data,

  // South side of tile 0
  output logic [1:0]   chunk_valid,
  output logic [399:0] chunk_data,
  output logic         job_valid,
  output logic [17:0]  job_data,
  output logic [1:0]   credit_valid,
  output logic [3:0]   credit_tile,
  output logic [1:0]   fetch_hold,
  input  logic [1:0]   result_valid,
  input  logic [419:0] result_data,
  input  logic [11:0]  refill,
  output logic [1:0]   tile_id,
  output logic         tile_reset,
  output logic         tile_scan_en,
  output logic         tile_test_mode
);

  // Reset reaches the top tile TILES_PER_COLUMN + 1 cycles after the base
  localparam int SETTLE = TILES_PER_COLUMN + 2;

  logic [2:0]       settle_count;
  logic [1:0][7:0]  issue;
  logic [1:0][7:0]  servable;
  logic [1:0][7:0]  busy;
  logic [1:0][37:0] request_address;
  logic [1:0][1:0]  request_fill;
  logic [1:0]       request_end;
  logic [1:0]       request_slot;
  logic [1:0]       request_valid;
  logic [1:0][2:0]  request_code;
  logic [1:0]       room;
  logic [1:0]       taken;
  logic [1:0]       drop_lane;
  logic [1:0]       drop_unsolicited;
  logic [1:0]       row_left;
  logic [1:0]       lane_empty;
  logic [1:0][3:0]  taken_index;
  logic [3:0]       refill_valid;
  logic [3:0][1:0]  refill_stream;
  logic [3:0]       finished;

  // Chain roots
  assign tile_id        = 2'd0;
  assign tile_scan_en   = scan_en;
  assign tile_test_mode = test_mode;

  always_ff @(posedge clk) begin
    tile_reset <= core_reset;
  end

  // Hold the tiles' refill choices while their lane is held
  always_ff @(posedge clk) begin
    fetch_hold <= ~fetch_ready;
  end

  // Wait for the reset to clear the whole column
  sju_gated_reset_bank #(.WIDTH(3)) u_settle (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (~ready),
    .d       (settle_count + 3'd1),
    .q       (settle_count)
  );

  assign ready = settle_count == 3'(SETTLE);

  // Job lane
  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= forward_valid & forward_job_end;
    end
  end

  sju_gated_bank #(.WIDTH(18)) u_job (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (forward_valid & forward_job_end),
    .d       ({forward_tile, forward_mask, forward_row}),
    .q       (job_data)
  );

  // Fetch state, which the floorplan may place apart from the lanes
  sju_fetch_state #(
    .TILES_PER_COLUMN (TILES_PER_COLUMN)
  ) u_fetch_state (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .push_valid      (forward_valid & forward_nonzero),
    .push_tile       (forward_tile),
    .push_stream     (forward_stream),
    .push_address    (forward_address),
    .push_chunks     (forward_chunks),
    .push_fill       (forward_fill),
    .room            (room),
    .issue           (issue),
    .servable        (servable),
    .busy            (busy),
    .request_address (request_address),
    .request_fill    (request_fill),
    .request_end     (request_end),
    .request_slot    (request_slot)
  );

  // Capture refill lane k, which carries tile k's choices. The lanes arrive
  // late through the tiles' feedthroughs, so they are registered before the
  // issue logic. The chunk slots leave straight from the response port
  // registers, which gives that cycle back to the fetch round trip.
  for (genvar tile = 0; tile < 4; tile++) begin : g_refill
    if (tile < TILES_PER_COLUMN) begin : g_built
      always_ff @(posedge clk) begin
        if (core_reset) begin
          refill_valid[tile] <= 1'b0;
        end else begin
          refill_valid[tile] <= refill[3*tile + 2];
        end
      end

      always_ff @(posedge clk) begin
        refill_stream[tile] <= refill[3*tile +: 2];
      end
    end else begin : g_absent
      assign refill_valid[tile]  = 1'b0;
      assign refill_stream[tile] = 2'd0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int TILES_ON_LANE = (TILES_PER_COLUMN - lane + 1) / 2;

    logic [9:0] request_tag;

    sju_refill_queue #(
      .TILES_ON_LANE (TILES_ON_LANE)
    ) u_refill_queue (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .arrival_valid  ({refill_valid[lane + 2], refill_valid[lane]}),
      .arrival_stream ({refill_stream[lane + 2], refill_stream[lane]}),
      .servable       (servable[lane]),
      .busy           (busy[lane]),
      .room           (room[lane]),
      .issue          (issue[lane]),
      .issue_valid    (request_valid[lane]),
      .issue_code     (request_code[lane])
    );

    // Tag: column, tile, stream, slot, end, fill
    assign request_tag = {2'(COLUMN), request_code[lane][2], 1'(lane), request_code[lane][1:0],
                          request_slot[lane], request_end[lane], request_fill[lane]};

    sju_fetch_port u_fetch_port (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .request_valid (request_valid[lane]),
      .request_data  ({request_tag, request_address[lane]}),
      .room          (room[lane]),
      .fetch_valid   (fetch_valid[lane]),
      .fetch_ready   (fetch_ready[lane]),
      .fetch_data    (fetch_data[48*lane +: 48]),
      .taken         (taken[lane]),
      .taken_index   (taken_index[lane])
    );

    sju_response_intake #(
      .COLUMN           (COLUMN),
      .LANE             (lane),
      .TILES_PER_COLUMN (TILES_PER_COLUMN)
    ) u_response_intake (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .rsp_valid        (rsp_valid[lane]),
      .rsp_data         (rsp_data[202*lane +: 202]),
      .request_taken    (taken[lane]),
      .request_index    (taken_index[lane]),
      .chunk_valid      (chunk_valid[lane]),
      .chunk_data       (chunk_data[200*lane +: 200]),
      .drop_lane        (drop_lane[lane]),
      .drop_unsolicited (drop_unsolicited[lane])
    );

    sju_output_lane #(
      .LANE             (lane),
      .TILES_PER_COLUMN (TILES_PER_COLUMN)
    ) u_output_lane (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .start        (ready),
      .result_valid (result_valid[lane]),
      .result_word  ({result_data[210*lane + 209], result_data[210*lane +: 208]}),
      .out_valid    (out_valid[lane]),
      .out_ready    (out_ready[lane]),
      .out_data     (out_data[209*lane +: 209]),
      .credit_valid (credit_valid[lane]),
      .credit_tile  (credit_tile[2*lane +: 2]),
      .row_left     (row_left[lane]),
      .empty        (lane_empty[lane])
    );
  end

  // A job is done when its row's last word reaches the base
  for (genvar tile = 0; tile < 4; tile++) begin : g_done
    localparam int LANE = tile % 2;

    assign finished[tile] = result_valid[LANE] && result_data[210*LANE + 207]
                            && result_data[210*LANE + 208 +: 2] == 2'(tile);
  end

  // Events for the sequencer and the counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_done              <= '0;
      drop_lane_count        <= '0;
      drop_unsolicited_count <= '0;
      rows_left_count        <= '0;
    end else begin
      tile_done              <= finished;
      drop_lane_count        <= 2'(drop_lane[0]) + 2'(drop_lane[1]);
      drop_unsolicited_count <= 2'(drop_unsolicited[0]) + 2'(drop_unsolicited[1]);
      rows_left_count        <= 2'(row_left[0]) + 2'(row_left[1]);
    end
  end

  assign lanes_empty = &lane_empty;

endmodule
