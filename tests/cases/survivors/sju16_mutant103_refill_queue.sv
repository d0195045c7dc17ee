// Refill queue with mutant 103: eligible[earlier_code[1]] held at 0
module sju_refill_queue #(
  parameter int TILES_ON_LANE = 2
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,

  // Choices from the refill lanes, indexed by tile k div 2
  input  logic [1:0]      arrival_valid,
  input  logic [1:0][1:0] arrival_stream,

  // Codes are {tile k div 2, stream}. A busy stream was issued in the last
  // cycle and cannot be served until its write-back is done.
  input  logic [7:0]      servable,
  input  logic [7:0]      busy,
  input  logic            room,
  output logic [7:0]      issue,
  output logic            issue_valid,
  output logic [2:0]      issue_code
);

  // Two buffer slots a stream bound the choices that can wait
  localparam int DEPTH = 8 * TILES_ON_LANE;

  // After reset every slot is free, so the queue starts with two choices a stream
  function automatic logic [4*DEPTH-1:0] initial_state();
    logic [4*DEPTH-1:0] state;
    int                 position;
    state = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      position = entry % (4 * TILES_ON_LANE);
      state[4*entry +: 3] = 3'(TILES_ON_LANE == 2 ? ((position % 2) * 4 + position / 2) : position);
      state[4*entry + 3]  = 1'b1;
    end
    return state;
  endfunction

  logic [4*DEPTH-1:0]    state;
  logic [4*DEPTH-1:0]    state_next;
  logic [DEPTH:0][2:0]   code;
  logic [DEPTH:0]        valid;
  logic [DEPTH-1:0]      match;
  logic [7:0]            eligible;
  logic [1:0]            tile_blocked;
  logic [DEPTH-1:0]      removed_below;
  logic [DEPTH-1:0][2:0] shifted_code;
  logic [DEPTH-1:0]      shifted_valid;
  logic [DEPTH-1:0]      boundary;
  logic [2:0]            queue_code;
  logic                  queue_any;
  logic                  take_queue;
  logic                  favor_far;
  logic [1:0]            earlier_valid;
  logic [1:0][2:0]       earlier_code;
  logic [1:0]            earlier_servable;
  logic [1:0]            bypass;
  logic [1:0]            stay;
  logic [2:0]            first_append;
  logic                  state_enable;

  // Unpack the entries, with an empty one past the end
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_unpack
    assign code[entry]  = state[4*entry +: 3];
    assign valid[entry] = state[4*entry + 3];
  end
  assign code[DEPTH]  = '0;
  assign valid[DEPTH] = 1'b0;

  // Hold every choice of a tile in the cycle after one of its issues, while
  // that stream is in its write-back. Passing its second choice would put a
  // younger choice of the tile ahead of an older one and break the refill
  // order after a stall. A tile needs an issue only every second cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_blocked <= '0;
    end else begin
      tile_blocked[0] <= issue_valid & ~issue_code[2];
      tile_blocked[1] <= issue_valid & issue_code[2];
    end
  end

  // Mark the choices whose stream can be served now
  for (genvar index = 0; index < 8; index++) begin : g_eligible
    assign eligible[index] = servable[index] & ~busy[index] & ~tile_blocked[index / 4];
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign match[entry] = valid[entry] & eligible[code[entry]];
  end

  // Find the oldest match with a tree of pairs, so the code of the issue
  // settles in log2(DEPTH) steps
  always_comb begin : find_oldest
    logic [DEPTH-1:0]      level_any;
    logic [DEPTH-1:0][2:0] level_code;
    level_any  = match;
    level_code = code[DEPTH-1:0];
    for (int width = DEPTH / 2; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        level_code[pair] = level_any[2*pair] ? level_code[2*pair] : level_code[2*pair+1];
        level_any[pair]  = level_any[2*pair] | level_any[2*pair+1];
      end
    end
    queue_any  = level_any[0];
    queue_code = level_code[0];
  end

  // Entries at and above the removed one move down by one
  always_comb begin : mark_removed
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      seen                 = seen | match[entry];
      removed_below[entry] = seen;
    end
  end

  assign take_queue = room & queue_any;

  // Choices of both tiles in one cycle are ordered alternately
  always_ff @(posedge clk) begin
    if (core_reset) begin
      favor_far <= 1'b0;
    end else if (arrival_valid[0] & arrival_valid[1]) begin
      favor_far <= ~favor_far;
    end
  end

  assign earlier_valid[0]    = favor_far ? arrival_valid[1] : arrival_valid[0];
  assign earlier_valid[1]    = favor_far ? arrival_valid[0] : arrival_valid[1];
  assign earlier_code[0]     = favor_far ? {1'b1, arrival_stream[1]} : {1'b0, arrival_stream[0]};
  assign earlier_code[1]     = favor_far ? {1'b0, arrival_stream[0]} : {1'b1, arrival_stream[1]};
  assign earlier_servable[0] = earlier_valid[0] & eligible[earlier_code[0]];
  assign earlier_servable[1] = earlier_valid[1] & 1'b0;

  // A new choice goes straight to the port when nothing older can be served
  assign bypass[0] = room & ~queue_any & earlier_servable[0];
  assign bypass[1] = room & ~queue_any & ~earlier_servable[0] & earlier_servable[1];

  assign issue_valid = take_queue | bypass[0] | bypass[1];

  always_comb begin
    issue = '0;
    if (take_queue) begin
      issue[queue_code] = 1'b1;
    end else if (bypass[0]) begin
      issue[earlier_code[0]] = 1'b1;
    end else if (bypass[1]) begin
      issue[earlier_code[1]] = 1'b1;
    end
  end

  always_comb begin
    issue_code = '0;
    for (int index = 0; index < 8; index++) begin
      issue_code |= {3{issue[index]}} & 3'(index);
    end
  end

  // Close the gap of the removed entry, then append what was not issued
  assign stay[0]      = earlier_valid[0] & ~bypass[0];
  assign stay[1]      = earlier_valid[1] & ~bypass[1];
  assign first_append = stay[0] ? earlier_code[0] : earlier_code[1];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_next
    assign shifted_code[entry]  = (take_queue & removed_below[entry]) ? code[entry+1] : code[entry];
    assign shifted_valid[entry] = (take_queue & removed_below[entry]) ? valid[entry+1] : valid[entry];

    if (entry == 0) begin : g_head
      assign boundary[entry] = ~shifted_valid[entry];
      always_comb begin
        if (boundary[entry] & (stay[0] | stay[1])) begin
          state_next[4*entry +: 4] = {1'b1, first_append};
        end else begin
          state_next[4*entry +: 4] = {shifted_valid[entry], shifted_code[entry]};
        end
      end
    end else begin : g_body
      assign boundary[entry] = ~shifted_valid[entry] & shifted_valid[entry-1];
      always_comb begin
        if (boundary[entry] & (stay[0] | stay[1])) begin
          state_next[4*entry +: 4] = {1'b1, first_append};
        end else if (boundary[entry-1] & stay[0] & stay[1]) begin
          state_next[4*entry +: 4] = {1'b1, earlier_code[1]};
        end else begin
          state_next[4*entry +: 4] = {shifted_valid[entry], shifted_code[entry]};
        end
      end
    end
  end

  assign state_enable = take_queue | arrival_valid[0] | arrival_valid[1];

  sju_gated_reset_bank #(
    .WIDTH       (4 * DEPTH),
    .RESET_VALUE (initial_state())
  ) u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (state_enable),
    .d       (state_next),
    .q       (state)
  );

  // Judge each cycle CHECK_DELAY cycles later, and only if the core was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // More choices than free slots means the tile broke the refill rule
  a_one_room : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (valid[DEPTH-1] && !take_queue && (stay[0] || stay[1])) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

  a_two_room : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (valid[DEPTH-2] && !take_queue && stay[0] && stay[1]) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

endmodule
