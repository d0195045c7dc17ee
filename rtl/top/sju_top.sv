// Join unit top
// The tiles a column come from the configuration's design file: the released
// block builds three, and the derivative sju16 defines SJU_TILES_PER_COLUMN
// as 4.
`ifndef SJU_TILES_PER_COLUMN
`define SJU_TILES_PER_COLUMN 3
`endif
module sju_top #(
  parameter int TILES_PER_COLUMN = `SJU_TILES_PER_COLUMN
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic [63:0]   job_data,

  output logic [7:0]    fetch_valid,
  input  logic [7:0]    fetch_ready,
  output logic [383:0]  fetch_data,

  input  logic [7:0]    rsp_valid,
  input  logic [1615:0] rsp_data,

  output logic [7:0]    out_valid,
  input  logic [7:0]    out_ready,
  output logic [1671:0] out_data,

  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;
  logic core_clear;
  logic core_clear_ring;
  logic status_clear_core;

  // Resets in their own domains
  sju_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  sju_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .reset       (ring_reset)
  );

  // Each reset seen in the other domain
  sju_sync #(.WIDTH(1)) u_core_reset_to_ring (
    .clk      (ring_clk),
    .async_in (~rst_n),
    .sync_out (core_reset_ring)
  );

  sju_sync #(.WIDTH(1)) u_ring_reset_to_core (
    .clk      (clk),
    .async_in (~ring_rst_n),
    .sync_out (ring_reset_core)
  );

  // Either reset clears both halves of the control handshake
  assign core_clear = core_reset | ring_reset_core;

  // A source half waits for its destination's clear, so it changes nothing
  // that an uncleared destination could take for a transfer.
  sju_sync #(.WIDTH(1)) u_core_clear_to_ring (
    .clk      (ring_clk),
    .async_in (core_clear),
    .sync_out (core_clear_ring)
  );

  // The status copy is cleared by the core reset alone, so that it runs on
  // through a ring reset. Its source half waits for the destination's clear.
  sju_sync #(.WIDTH(1)) u_status_clear_to_core (
    .clk      (clk),
    .async_in (core_reset_ring),
    .sync_out (status_clear_core)
  );

  // Core domain
  logic            control_update;
  logic            control_valid;
  logic            core_job_enable;
  logic            allow;
  logic            head_valid;
  logic [63:0]     head_data;
  logic            head_pop;
  logic            port_empty;
  logic            sequencer_busy;
  logic [3:0]      forward_valid;
  logic [1:0]      forward_tile;
  logic [1:0]      forward_stream;
  logic [37:0]     forward_address;
  logic [10:0]     forward_chunks;
  logic [1:0]      forward_fill;
  logic            forward_nonzero;
  logic            forward_job_end;
  logic [11:0]     forward_row;
  logic [3:0]      forward_mask;
  logic [3:0]      base_ready;
  logic [3:0][3:0] tile_done;
  logic [3:0]      lanes_empty;
  logic [3:0][1:0] drop_lane_count;
  logic [3:0][1:0] drop_unsolicited_count;
  logic [3:0][1:0] rows_left_count;
  logic [15:0]     drop_lane;
  logic [15:0]     drop_unsolicited;
  logic [15:0]     rows_done;
  logic            idle;

  // The core has control values once the first transfer after its reset lands
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_valid <= 1'b0;
    end else if (control_update) begin
      control_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allow <= 1'b0;
    end else begin
      allow <= control_valid & core_job_enable & (&base_ready);
    end
  end

  sju_job_port u_job_port (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .allow      (allow),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_data   (job_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .empty      (port_empty)
  );

  sju_job_sequencer #(
    .TILES_PER_COLUMN (TILES_PER_COLUMN)
  ) u_sequencer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .tile_done       (tile_done),
    .forward_valid   (forward_valid),
    .forward_tile    (forward_tile),
    .forward_stream  (forward_stream),
    .forward_address (forward_address),
    .forward_chunks  (forward_chunks),
    .forward_fill    (forward_fill),
    .forward_nonzero (forward_nonzero),
    .forward_job_end (forward_job_end),
    .forward_row     (forward_row),
    .forward_mask    (forward_mask),
    .busy            (sequencer_busy)
  );

  // Columns: base, then the tiles stacked above it
  for (genvar column = 0; column < 4; column++) begin : g_column
    // Level k is the edge below tile k, and level TILES_PER_COLUMN the margin above the column
    logic [TILES_PER_COLUMN:0][1:0]   chunk_valid;
    logic [TILES_PER_COLUMN:0][399:0] chunk_data;
    logic [TILES_PER_COLUMN:0]        job_lane_valid;
    logic [TILES_PER_COLUMN:0][17:0]  job_lane_data;
    logic [TILES_PER_COLUMN:0][1:0]   credit_valid;
    logic [TILES_PER_COLUMN:0][3:0]   credit_tile;
    logic [TILES_PER_COLUMN:0][1:0]   fetch_hold;
    logic [TILES_PER_COLUMN:0][1:0]   result_valid;
    logic [TILES_PER_COLUMN:0][419:0] result_data;
    logic [TILES_PER_COLUMN:0][11:0]  refill;
    logic [TILES_PER_COLUMN:0][1:0]   tile_id;
    logic [TILES_PER_COLUMN:0]        tile_reset;
    logic [TILES_PER_COLUMN:0][3:0]   scan_up;
    logic [TILES_PER_COLUMN:0][3:0]   scan_down;
    logic [TILES_PER_COLUMN:0]        tile_scan_en;
    logic [TILES_PER_COLUMN:0]        tile_test_mode;

    sju_column_base #(
      .COLUMN           (column),
      .TILES_PER_COLUMN (TILES_PER_COLUMN)
    ) u_base (
      .clk                    (clk),
      .core_reset             (core_reset),
      .scan_en                (scan_en),
      .test_mode              (test_mode),
      .forward_valid          (forward_valid[column]),
      .forward_tile           (forward_tile),
      .forward_stream         (forward_stream),
      .forward_address        (forward_address),
      .forward_chunks         (forward_chunks),
      .forward_fill           (forward_fill),
      .forward_nonzero        (forward_nonzero),
      .forward_job_end        (forward_job_end),
      .forward_row            (forward_row),
      .forward_mask           (forward_mask),
      .ready                  (base_ready[column]),
      .tile_done              (tile_done[column]),
      .lanes_empty            (lanes_empty[column]),
      .drop_lane_count        (drop_lane_count[column]),
      .drop_unsolicited_count (drop_unsolicited_count[column]),
      .rows_left_count        (rows_left_count[column]),
      .fetch_valid            (fetch_valid[2*column +: 2]),
      .fetch_ready            (fetch_ready[2*column +: 2]),
      .fetch_data             (fetch_data[96*column +: 96]),
      .rsp_valid              (rsp_valid[2*column +: 2]),
      .rsp_data               (rsp_data[404*column +: 404]),
      .out_valid              (out_valid[2*column +: 2]),
      .out_ready              (out_ready[2*column +: 2]),
      .out_data               (out_data[418*column +: 418]),
      .chunk_valid            (chunk_valid[0]),
      .chunk_data             (chunk_data[0]),
      .job_valid              (job_lane_valid[0]),
      .job_data               (job_lane_data[0]),
      .credit_valid           (credit_valid[0]),
      .credit_tile            (credit_tile[0]),
      .fetch_hold             (fetch_hold[0]),
      .result_valid           (result_valid[0]),
      .result_data            (result_data[0]),
      .refill                 (refill[0]),
      .tile_id                (tile_id[0]),
      .tile_reset             (tile_reset[0]),
      .tile_scan_en           (tile_scan_en[0]),
      .tile_test_mode         (tile_test_mode[0])
    );

    // Scan chains 4c to 4c + 3 run up the column and back down
    assign scan_up[0]                = scan_in[4*column +: 4];
    assign scan_out[4*column +: 4]   = scan_down[0];

    for (genvar tile = 0; tile < TILES_PER_COLUMN; tile++) begin : g_tile
      sju_tile u_tile (
        .clk            (clk),
        .s_chunk_valid  (chunk_valid[tile]),
        .n_chunk_valid  (chunk_valid[tile+1]),
        .s_chunk_data   (chunk_data[tile]),
        .n_chunk_data   (chunk_data[tile+1]),
        .s_job_valid    (job_lane_valid[tile]),
        .n_job_valid    (job_lane_valid[tile+1]),
        .s_job_data     (job_lane_data[tile]),
        .n_job_data     (job_lane_data[tile+1]),
        .s_credit_valid (credit_valid[tile]),
        .n_credit_valid (credit_valid[tile+1]),
        .s_credit_tile  (credit_tile[tile]),
        .n_credit_tile  (credit_tile[tile+1]),
        .s_fetch_hold   (fetch_hold[tile]),
        .n_fetch_hold   (fetch_hold[tile+1]),
        .n_result_valid (result_valid[tile+1]),
        .s_result_valid (result_valid[tile]),
        .n_result_data  (result_data[tile+1]),
        .s_result_data  (result_data[tile]),
        .n_refill       (refill[tile+1]),
        .s_refill       (refill[tile]),
        .s_tile_id      (tile_id[tile]),
        .n_tile_id      (tile_id[tile+1]),
        .s_reset        (tile_reset[tile]),
        .n_reset        (tile_reset[tile+1]),
        .s_scan_in      (scan_up[tile]),
        .n_scan_out     (scan_up[tile+1]),
        .n_scan_ret_in  (scan_down[tile+1]),
        .s_scan_ret_out (scan_down[tile]),
        .s_scan_en      (tile_scan_en[tile]),
        .n_scan_en      (tile_scan_en[tile+1]),
        .s_test_mode    (tile_test_mode[tile]),
        .n_test_mode    (tile_test_mode[tile+1])
      );
    end

    // Ties and scan loop-backs above the top tile
    assign result_valid[TILES_PER_COLUMN] = '0;
    assign result_data[TILES_PER_COLUMN]  = '0;
    assign refill[TILES_PER_COLUMN]       = '0;
    assign scan_down[TILES_PER_COLUMN]    = scan_up[TILES_PER_COLUMN];
  end

  sju_status_counters u_status_counters (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .drop_lane_count        (drop_lane_count),
    .drop_unsolicited_count (drop_unsolicited_count),
    .rows_left_count        (rows_left_count),
    .drop_lane              (drop_lane),
    .drop_unsolicited       (drop_unsolicited),
    .rows_done              (rows_done)
  );

  // No job anywhere: port, sequencer, tiles and output lanes all empty
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b1;
    end else begin
      idle <= port_empty & ~sequencer_busy & (&lanes_empty);
    end
  end

  // Ring domain and the transfers between the clocks
  logic        ring_job_enable;
  logic        control_start;
  logic        control_accept;
  logic        control_busy;
  logic        status_idle;
  logic [15:0] status_drop_lane;
  logic [15:0] status_drop_unsolicited;
  logic [15:0] status_rows_done;

  sju_toggle_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_control_transfer (
    .scan_en        (scan_en),
    .src_clk        (ring_clk),
    .src_clear      (core_clear_ring),
    .src_start      (control_start),
    .src_data       (ring_job_enable),
    .src_accept     (control_accept),
    .src_busy       (control_busy),
    .dst_clk        (clk),
    .dst_clear      (core_clear),
    .dst_data_reset (core_reset),
    .dst_data       (core_job_enable),
    .dst_update     (control_update)
  );

  // Status runs continuously, except while the core is in reset, and a ring
  // reset leaves it running, so the first frame after one reads live values.
  sju_toggle_transfer #(
    .WIDTH       (49),
    .RESET_VALUE ({1'b1, 48'd0})
  ) u_status_transfer (
    .scan_en        (scan_en),
    .src_clk        (clk),
    .src_clear      (status_clear_core),
    .src_start      (~core_reset),
    .src_data       ({idle, rows_done, drop_unsolicited, drop_lane}),
    .src_accept     (),
    .src_busy       (),
    .dst_clk        (ring_clk),
    .dst_clear      (core_reset_ring),
    .dst_data_reset (core_reset_ring),
    .dst_data       ({status_idle, status_rows_done, status_drop_unsolicited, status_drop_lane}),
    .dst_update     ()
  );

  sju_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .control_held_clear (core_clear_ring),
    .control_accept     (control_accept),
    .control_busy       (control_busy),
    .control_start      (control_start),
    .job_enable         (ring_job_enable),
    .core_in_reset      (core_reset_ring),
    .idle               (status_idle),
    .drop_lane          (status_drop_lane),
    .drop_unsolicited   (status_drop_unsolicited),
    .rows_done          (status_rows_done)
  );

  // Chain 16 on ring_clk
  assign scan_out[16] = scan_in[16];

endmodule
