// Stream buffer
module sju_stream_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic             write_slot,
  input  logic             write_end,
  input  logic [1:0]       write_fill,
  input  logic [3:0][48:0] write_elements,

  input  logic             pop,
  output logic             head_valid,
  output logic             head_end,
  output logic [3:0]       head_pad,
  output logic [3:0][48:0] head_elements,
  output logic [16:0]      head_last_key,
  output logic             refill
);

  logic [1:0]            slot_full;
  logic [1:0]            slot_end;
  logic [1:0][1:0]       slot_fill;
  logic [1:0][3:0][48:0] slot_elements;
  logic [1:0]            slot_clk;
  logic                  read_slot;
  logic                  move;
  logic                  move_announced;
  logic [3:0]            pad_next;
  logic                  head_clk;

  // Move the next chunk in request order to an empty head
  assign move = !head_valid & slot_full[read_slot];

  // Announce every freed slot at once. A pop with the next slot full moves
  // that chunk on the following edge, so its refill goes out one cycle
  // before the slot is free. A chunk that reaches an empty head otherwise
  // is announced as it moves.
  assign refill = (pop & slot_full[read_slot]) | (move & !move_announced);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full      <= 2'b00;
      read_slot      <= 1'b0;
      head_valid     <= 1'b0;
      move_announced <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (write_valid && write_slot == k[0])
          slot_full[k] <= 1'b1;
        else if (move && read_slot == k[0])
          slot_full[k] <= 1'b0;
      end
      if (move)
        read_slot <= !read_slot;
      head_valid     <= (head_valid & !pop) | move;
      move_announced <= pop & slot_full[read_slot];
    end
  end

  // Write the slot named by the tag. The chunk goes in as it arrives, so
  // that the south pins drive no more than the slot registers.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [3:0][48:0] elements;
    logic             stream_end;
    logic [1:0]       fill;

    sju_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot == k[0]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      elements   <= write_elements;
      stream_end <= write_end;
      fill       <= write_fill;
    end

    assign slot_elements[k] = elements;
    assign slot_end[k]      = stream_end;
    assign slot_fill[k]     = fill;
  end

  // Mark the pads of the moving chunk: the slots past the fill count
  always_comb begin
    case (slot_fill[read_slot])
      2'd0:    pad_next = 4'b1110;
      2'd1:    pad_next = 4'b1100;
      2'd2:    pad_next = 4'b1000;
      default: pad_next = 4'b0000;
    endcase
  end

  // Load the head
  sju_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_elements <= slot_elements[read_slot];
    head_end      <= slot_end[read_slot];
    head_pad      <= pad_next;
  end

  assign head_last_key = head_pad[3] ? 17'h1ffff : head_elements[3][16:0];

  // Judge each cycle CHECK_DELAY cycles later, and only if the tile was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // The base never fetches into a full slot
  a_no_overwrite : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst === 1'b0 && (write_valid && slot_full[write_slot]) !== 1'b0, CHECK_DELAY) !== 1'b1);

endmodule
