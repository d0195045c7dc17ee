// Stream buffer
module sju_stream_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic             write_slot,
  input  logic             write_end,
  input  logic [3:0][48:0] write_elements,

  input  logic             pop,
  output logic             head_valid,
  output logic             head_end,
  output logic [3:0][48:0] head_elements,
  output logic             refill
);

  logic [1:0]            slot_full;
  logic [1:0]            slot_end;
  logic [1:0][3:0][48:0] slot_elements;
  logic [1:0]            slot_clk;
  logic                  read_slot;
  logic                  move;
  logic                  move_announced;
  logic                  direct;
  logic                  direct_done;
  logic                  head_clk;

  // Move the next chunk in request order to an empty head. When the head
  // and that slot are both empty, a response for the slot is written
  // straight into the head, which saves a cycle when the stream runs dry.
  assign move   = !head_valid & slot_full[read_slot];
  assign direct = write_valid & (write_slot == read_slot) & !head_valid & !slot_full[read_slot];

  // A pop with the next slot full moves that chunk on the following edge,
  // so its refill is announced now, one cycle before the slot is free.
  // A chunk that reaches an empty head otherwise is announced as it moves.
  assign refill = (pop & slot_full[read_slot]) | (move & !move_announced) | direct_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full      <= 2'b00;
      read_slot      <= 1'b0;
      head_valid     <= 1'b0;
      move_announced <= 1'b0;
      direct_done    <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (write_valid && write_slot == k[0] && !direct)
          slot_full[k] <= 1'b1;
        else if (move && read_slot == k[0])
          slot_full[k] <= 1'b0;
      end
      if (move || direct)
        read_slot <= !read_slot;
      head_valid     <= (head_valid & !pop) | move | direct;
      move_announced <= pop & slot_full[read_slot];
      direct_done    <= direct;
    end
  end

  // Write the slot named by the tag
  for (genvar k = 0; k < 2; k++) begin : g_slot
    sju_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot == k[0] && !direct),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [3:0][48:0] elements;
    logic             stream_end;

    always_ff @(posedge slot_clk[k]) begin
      elements   <= write_elements;
      stream_end <= write_end;
    end

    assign slot_elements[k] = elements;
    assign slot_end[k]      = stream_end;
  end

  // Load the head
  sju_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (move | direct),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_elements <= direct ? write_elements : slot_elements[read_slot];
    head_end      <= direct ? write_end : slot_end[read_slot];
  end

  // The base never fetches into a full slot
  a_no_overwrite : assert property (@(posedge clk) disable iff (rst)
    !write_valid || !slot_full[write_slot]);

endmodule
