// Column stop with mutant 23: clock inverted at the job gate's cell in tile (0,2)
module sju_column_stop (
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

  // Invert the job gate's clock in the one instance of tile (0,2), which is
  // found by its path, since the stop does not know its column
  logic job_gate_clk;
  bit   mutant_place;

  initial begin
    mutant_place = $sformatf("%m") == "sju16_job_lane_tb.dut.g_column[0].g_tile[2].u_tile.u_column_stop";
    if (mutant_place) $display("mutant 23: job gate clock inverted in %m");
  end

  assign job_gate_clk = mutant_place ? !clk : clk;

  sju_clock_gate u_job_gate (
    .clk         (job_gate_clk),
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
  assign north_own_valid    = own_slot ? n_result_valid[1] : n_result_valid[0];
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
