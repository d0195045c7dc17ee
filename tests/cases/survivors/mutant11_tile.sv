// Deliberate mutant 11 for its proof: u_column_stop.own_slot stuck at 1 as the condition of north_own_valid
module sju_tile_mutant (
  input  logic         clk,

  input  logic [1:0]   s_chunk_valid,
  input  logic [399:0] s_chunk_data,
  input  logic         s_job_valid,
  input  logic [17:0]  s_job_data,
  input  logic [1:0]   s_credit_valid,
  input  logic [3:0]   s_credit_tile,
  input  logic [1:0]   s_fetch_hold,
  output logic [1:0]   s_result_valid,
  output logic [419:0] s_result_data,
  output logic [11:0]  s_refill,
  input  logic [1:0]   s_tile_id,
  input  logic         s_reset,
  input  logic [3:0]   s_scan_in,
  output logic [3:0]   s_scan_ret_out,
  input  logic         s_scan_en,
  input  logic         s_test_mode,

  output logic [1:0]   n_chunk_valid,
  output logic [399:0] n_chunk_data,
  output logic         n_job_valid,
  output logic [17:0]  n_job_data,
  output logic [1:0]   n_credit_valid,
  output logic [3:0]   n_credit_tile,
  output logic [1:0]   n_fetch_hold,
  input  logic [1:0]   n_result_valid,
  input  logic [419:0] n_result_data,
  input  logic [11:0]  n_refill,
  output logic [1:0]   n_tile_id,
  output logic         n_reset,
  output logic [3:0]   n_scan_out,
  input  logic [3:0]   n_scan_ret_in,
  output logic         n_scan_en,
  output logic         n_test_mode
);

  localparam int LEAF_QUEUE_DEPTH   = 3;
  localparam int LEAF_QUEUE_INDEX   = 2;
  localparam int OUTPUT_QUEUE_DEPTH = 5;
  localparam int OUTPUT_QUEUE_INDEX = 3;

  logic                  rst;
  logic                  chunk_take;
  logic [1:0]            chunk_stream;
  logic                  chunk_slot;
  logic                  chunk_end;
  logic [1:0]            chunk_fill;
  logic [3:0][48:0]      chunk_elements;
  logic                  job_take;
  logic [15:0]           job_fields;
  logic                  credit_take;
  logic                  fetch_hold;
  logic                  result_request;
  logic [207:0]          result_word;
  logic                  result_insert;

  logic [1:0]            job_count;
  logic [1:0][11:0]      job_row;
  logic [1:0][3:0]       job_mask;

  logic [3:0]            stream_pop;
  logic [3:0]            stream_valid;
  logic [3:0]            stream_end;
  logic [3:0][3:0]       stream_pad;
  logic [3:0][3:0][48:0] stream_elements;
  logic [3:0][16:0]      stream_last_key;
  logic [3:0]            stream_refill;

  logic [1:0]            leaf_reserve;
  logic [1:0]            leaf_space;
  logic [1:0]            leaf_valid;
  logic                  leaf_end;
  logic [3:0][48:0]      leaf_elements;
  logic [1:0]            queue_valid;
  logic [1:0]            queue_end;
  logic [1:0][3:0][48:0] queue_elements;
  logic [1:0]            queue_pop;

  logic                  root_reserve;
  logic                  root_space;
  logic                  root_valid;
  logic                  root_end;
  logic [3:0][48:0]      root_elements;

  logic                  fold_release;
  logic                  fold_write;
  logic [211:0]          fold_entry;

  // Scan and test feedthroughs
  assign n_scan_out     = s_scan_in;
  assign s_scan_ret_out = n_scan_ret_in;
  assign n_scan_en      = s_scan_en;
  assign n_test_mode    = s_test_mode;

  // Column stop
  sju_column_stop_mutant u_column_stop (
    .clk            (clk),
    .scan_en        (s_scan_en),
    .s_chunk_valid  (s_chunk_valid),
    .s_chunk_data   (s_chunk_data),
    .s_job_valid    (s_job_valid),
    .s_job_data     (s_job_data),
    .s_credit_valid (s_credit_valid),
    .s_credit_tile  (s_credit_tile),
    .s_fetch_hold   (s_fetch_hold),
    .s_result_valid (s_result_valid),
    .s_result_data  (s_result_data),
    .s_tile_id      (s_tile_id),
    .s_reset        (s_reset),
    .n_chunk_valid  (n_chunk_valid),
    .n_chunk_data   (n_chunk_data),
    .n_job_valid    (n_job_valid),
    .n_job_data     (n_job_data),
    .n_credit_valid (n_credit_valid),
    .n_credit_tile  (n_credit_tile),
    .n_fetch_hold   (n_fetch_hold),
    .n_result_valid (n_result_valid),
    .n_result_data  (n_result_data),
    .n_tile_id      (n_tile_id),
    .n_reset        (n_reset),
    .reset          (rst),
    .chunk_take     (chunk_take),
    .chunk_stream   (chunk_stream),
    .chunk_slot     (chunk_slot),
    .chunk_end      (chunk_end),
    .chunk_fill     (chunk_fill),
    .chunk_elements (chunk_elements),
    .job_take       (job_take),
    .job_fields     (job_fields),
    .credit_take    (credit_take),
    .fetch_hold     (fetch_hold),
    .result_request (result_request),
    .result_word    (result_word),
    .result_insert  (result_insert)
  );

  // Refill lanes: lane 0 from the own register, the rest shifted from the north
  assign s_refill[11:3] = n_refill[8:0];

  // Jobs
  sju_job_table u_job_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (s_scan_en),
    .write_valid  (job_take),
    .write_fields (job_fields),
    .count        (job_count),
    .row          (job_row),
    .mask         (job_mask)
  );

  // Stream buffers
  for (genvar s = 0; s < 4; s++) begin : g_stream
    sju_stream_buffer u_stream (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (s_scan_en),
      .write_valid    (chunk_take && chunk_stream == s[1:0]),
      .write_slot     (chunk_slot),
      .write_end      (chunk_end),
      .write_fill     (chunk_fill),
      .write_elements (chunk_elements),
      .pop            (stream_pop[s]),
      .head_valid     (stream_valid[s]),
      .head_end       (stream_end[s]),
      .head_pad       (stream_pad[s]),
      .head_elements  (stream_elements[s]),
      .head_last_key  (stream_last_key[s]),
      .refill         (stream_refill[s])
    );
  end

  sju_refill_select u_refill_select (
    .clk           (clk),
    .rst           (rst),
    .refill        (stream_refill),
    .hold          (fetch_hold),
    .head_valid    (stream_valid),
    .head_last_key (stream_last_key),
    .lane          (s_refill[2:0])
  );

  // Leaves
  sju_leaf_pair u_leaves (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (s_scan_en),
    .job_count     (job_count),
    .job_mask      (job_mask),
    .head_valid    (stream_valid),
    .head_end      (stream_end),
    .head_pad      (stream_pad),
    .head_elements (stream_elements),
    .head_last     (stream_last_key),
    .take          (stream_pop),
    .space         (leaf_space),
    .reserve       (leaf_reserve),
    .out_valid     (leaf_valid),
    .out_end       (leaf_end),
    .out_elements  (leaf_elements)
  );

  for (genvar l = 0; l < 2; l++) begin : g_leaf
    sju_chunk_queue #(
      .DEPTH       (LEAF_QUEUE_DEPTH),
      .INDEX_WIDTH (LEAF_QUEUE_INDEX)
    ) u_leaf_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (s_scan_en),
      .reserve        (leaf_reserve[l]),
      .space          (leaf_space[l]),
      .write_valid    (leaf_valid[l]),
      .write_end      (leaf_end),
      .write_elements (leaf_elements),
      .head_valid     (queue_valid[l]),
      .head_end       (queue_end[l]),
      .head_elements  (queue_elements[l]),
      .pop            (queue_pop[l])
    );
  end

  // Root
  sju_merge_node u_root (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (s_scan_en),
    .job_count     (job_count),
    .job_mask_0    ({job_mask[0][3:2] != 2'b00, job_mask[0][1:0] != 2'b00}),
    .job_mask_1    ({job_mask[1][3:2] != 2'b00, job_mask[1][1:0] != 2'b00}),
    .head_valid    (queue_valid),
    .head_end      (queue_end),
    .head_elements (queue_elements),
    .take          (queue_pop),
    .space         (root_space),
    .reserve       (root_reserve),
    .out_valid     (root_valid),
    .out_end       (root_end),
    .out_elements  (root_elements)
  );

  // Fold and compaction
  sju_fold u_fold (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (s_scan_en),
    .in_valid     (root_valid),
    .in_end       (root_end),
    .in_elements  (root_elements),
    .job_row      (job_row),
    .release_slot (fold_release),
    .write_valid  (fold_write),
    .write_entry  (fold_entry)
  );

  // Output queue
  sju_output_queue #(
    .DEPTH       (OUTPUT_QUEUE_DEPTH),
    .INDEX_WIDTH (OUTPUT_QUEUE_INDEX)
  ) u_output_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (s_scan_en),
    .reserve      (root_reserve),
    .release_slot (fold_release),
    .space        (root_space),
    .write_valid  (fold_write),
    .write_entry  (fold_entry),
    .credit_take  (credit_take),
    .request      (result_request),
    .head_word    (result_word),
    .insert       (result_insert)
  );

endmodule

module sju_column_stop_mutant (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [1:0]       s_chunk_valid,
  input  logic [399:0]     s_chunk_data,
  input  logic             s_job_valid,
  input  logic [17:0]      s_job_data,
  input  logic [1:0]       s_credit_valid,
  input  logic [3:0]       s_credit_tile,
  input  logic [1:0]       s_fetch_hold,
  output logic [1:0]       s_result_valid,
  output logic [419:0]     s_result_data,
  input  logic [1:0]       s_tile_id,
  input  logic             s_reset,

  output logic [1:0]       n_chunk_valid,
  output logic [399:0]     n_chunk_data,
  output logic             n_job_valid,
  output logic [17:0]      n_job_data,
  output logic [1:0]       n_credit_valid,
  output logic [3:0]       n_credit_tile,
  output logic [1:0]       n_fetch_hold,
  input  logic [1:0]       n_result_valid,
  input  logic [419:0]     n_result_data,
  output logic [1:0]       n_tile_id,
  output logic             n_reset,

  output logic             reset,
  output logic             chunk_take,
  output logic [1:0]       chunk_stream,
  output logic             chunk_slot,
  output logic             chunk_end,
  output logic [1:0]       chunk_fill,
  output logic [3:0][48:0] chunk_elements,
  output logic             job_take,
  output logic [15:0]      job_fields,
  output logic             credit_take,
  output logic             fetch_hold,
  input  logic             result_request,
  input  logic [207:0]     result_word,
  output logic             result_insert
);

  logic [1:0]       position;
  logic             own_slot;
  logic             slot_valid;
  logic [199:0]     slot_data;
  logic [7:0]       tag;
  logic [1:0]       chunk_clear;
  logic [1:0]       chunk_clk;
  logic             job_clk;
  logic             own_credit_valid;
  logic [1:0]       own_credit_tile;
  logic [1:0]       credit_clear;
  logic             north_own_valid;
  logic [1:0]       result_load;
  logic [1:0]       result_insert_slot;
  logic [1:0]       result_clk;

  // Register the reset chain
  always_ff @(posedge clk)
    reset <= s_reset;

  assign n_reset = reset;

  // Register the position. The own copy keeps the static position off the
  // paths from the south pins to the slot and head clock gates.
  always_ff @(posedge clk) begin
    n_tile_id <= s_tile_id + 2'd1;
    position  <= s_tile_id;
  end

  // Take the own chunk slot at the south pins. The takes and the insert
  // need no reset term: the state they change is reset, and so are the
  // valid bits of both buses.
  assign own_slot   = position[0];
  assign slot_valid = own_slot ? s_chunk_valid[1] : s_chunk_valid[0];
  assign slot_data  = own_slot ? s_chunk_data[399:200] : s_chunk_data[199:0];
  assign tag        = slot_data[199:192];

  assign chunk_take   = slot_valid & (tag[7:6] == position);
  assign chunk_stream = tag[5:4];
  assign chunk_slot   = tag[3];
  assign chunk_end    = tag[2];
  assign chunk_clear  = {own_slot & chunk_take, !own_slot & chunk_take};

  assign chunk_fill   = tag[1:0];

  // Give each element its pad flag, clear here. The pads are marked when
  // the merge takes the chunk.
  for (genvar i = 0; i < 4; i++) begin : g_element
    assign chunk_elements[i] = {slot_data[48*i + 16 +: 32], 1'b0, slot_data[48*i +: 16]};
  end

  // Pass the chunk bus north
  always_ff @(posedge clk) begin
    if (reset)
      n_chunk_valid <= 2'b00;
    else
      n_chunk_valid <= s_chunk_valid & ~chunk_clear;
  end

  for (genvar j = 0; j < 2; j++) begin : g_chunk
    logic [199:0] data;

    sju_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (s_chunk_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk[j])
    );

    always_ff @(posedge chunk_clk[j])
      data <= s_chunk_data[200*j +: 200];

    assign n_chunk_data[200*j +: 200] = data;
  end

  // Take the own job and pass the lane north
  assign job_take   = s_job_valid & (s_job_data[17:16] == position);
  assign job_fields = s_job_data[15:0];

  always_ff @(posedge clk) begin
    if (reset)
      n_job_valid <= 1'b0;
    else
      n_job_valid <= s_job_valid & !job_take;
  end

  sju_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (s_job_valid),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk)
    n_job_data <= s_job_data;

  // Take the own credit and pass the bus north
  assign own_credit_valid = own_slot ? s_credit_valid[1] : s_credit_valid[0];
  assign own_credit_tile  = own_slot ? s_credit_tile[3:2] : s_credit_tile[1:0];
  assign credit_take      = own_credit_valid & (own_credit_tile == position);
  assign credit_clear     = {own_slot & credit_take, !own_slot & credit_take};

  always_ff @(posedge clk) begin
    if (reset)
      n_credit_valid <= 2'b00;
    else
      n_credit_valid <= s_credit_valid & ~credit_clear;
  end

  always_ff @(posedge clk)
    n_credit_tile <= s_credit_tile;

  // Read the own fetch hold bit and pass the bus north
  assign fetch_hold = own_slot ? s_fetch_hold[1] : s_fetch_hold[0];

  always_ff @(posedge clk)
    n_fetch_hold <= s_fetch_hold;

  // Insert a result into the own slot when it arrives empty from the north
  assign north_own_valid    = 1'b1 ? n_result_valid[1] : n_result_valid[0];
  assign result_insert      = result_request & !north_own_valid;
  assign result_insert_slot = {own_slot & result_insert, !own_slot & result_insert};
  assign result_load        = n_result_valid | result_insert_slot;

  always_ff @(posedge clk) begin
    if (reset)
      s_result_valid <= 2'b00;
    else
      s_result_valid <= result_load;
  end

  for (genvar j = 0; j < 2; j++) begin : g_result
    logic [209:0] data;

    sju_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load[j]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[j])
    );

    always_ff @(posedge result_clk[j])
      data <= result_insert_slot[j] ? {position, result_word} : n_result_data[210*j +: 210];

    assign s_result_data[210*j +: 210] = data;
  end

endmodule
