// Deliberate mutant 19 for its proof: u_back.u_lower01.first[34] stuck at 0 in the high output
module sju_leaf_pair_mutant (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [1:0]            job_count,
  input  logic [1:0][3:0]       job_mask,

  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_end,
  input  logic [3:0][3:0]       head_pad,
  input  logic [3:0][3:0][48:0] head_elements,
  input  logic [3:0][16:0]      head_last,
  output logic [3:0]            take,

  input  logic [1:0]            space,
  output logic [1:0]            reserve,
  output logic [1:0]            out_valid,
  output logic                  out_end,
  output logic [3:0][48:0]      out_elements
);

  logic             phase;
  logic [1:0]       step;
  logic [1:0]       step_merge;
  logic [1:0]       step_pad;
  logic [1:0]       step_write_held;
  logic [1:0]       step_end;
  logic [3:0][16:0] head_first;
  logic [3:0][48:0] chosen;
  logic [3:0]       chosen_pad;

  logic             a_valid;
  logic             a_leaf;
  logic             a_merge;
  logic             a_write_held;
  logic             a_emit;
  logic             a_end;
  logic             b_leaf;
  logic             b_write_held;
  logic             b_emit;
  logic             b_end;

  logic [3:0][48:0] incoming;
  logic [3:0][48:0] incoming_next;
  logic [3:0][48:0] active;
  logic [3:0][48:0] other;
  logic [3:0][48:0] front_lower;
  logic [3:0][48:0] front_upper;
  logic [3:0][48:0] mid_lower_next;
  logic [3:0][48:0] mid_upper_next;
  logic [3:0][48:0] mid_lower;
  logic [3:0][48:0] mid_upper;
  logic [3:0][48:0] held_next;
  logic             incoming_clk;
  logic             mid_clk;

  // Leaf A may start a step in even cycles and leaf B in odd ones, so each
  // keeps its two-cycle recurrence and the network is never asked twice
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Element 0 of a chunk is never a pad
  for (genvar s = 0; s < 4; s++) begin : g_keys
    assign head_first[s] = head_elements[s][0][16:0];
  end

  // Leaf A merges streams 0 and 1, leaf B streams 2 and 3
  for (genvar l = 0; l < 2; l++) begin : g_leaf
    sju_merge_control #(
      .ROOT (1'b0)
    ) u_control (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .allow           (phase == l[0]),
      .job_count       (job_count),
      .job_mask_0      (job_mask[0][2*l +: 2]),
      .job_mask_1      (job_mask[1][2*l +: 2]),
      .head_valid      (head_valid[2*l +: 2]),
      .head_end        (head_end[2*l +: 2]),
      .head_first      (head_first[2*l +: 2]),
      .head_last       (head_last[2*l +: 2]),
      .space           (space[l]),
      .take            (take[2*l +: 2]),
      .reserve         (reserve[l]),
      .step            (step[l]),
      .step_merge      (step_merge[l]),
      .step_pad        (step_pad[l]),
      .step_write_held (step_write_held[l]),
      .step_end        (step_end[l])
    );
  end

  // Carry the step through the two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid      <= 1'b0;
      a_leaf       <= 1'b0;
      a_merge      <= 1'b0;
      a_write_held <= 1'b0;
      a_emit       <= 1'b0;
      a_end        <= 1'b0;
      b_leaf       <= 1'b0;
      b_write_held <= 1'b0;
      b_emit       <= 1'b0;
      b_end        <= 1'b0;
    end else begin
      a_valid      <= step != 2'b00;
      a_leaf       <= phase;
      a_merge      <= step_merge != 2'b00;
      a_write_held <= step_write_held != 2'b00;
      a_emit       <= reserve != 2'b00;
      a_end        <= step_end != 2'b00;
      b_leaf       <= a_leaf;
      b_write_held <= a_valid & a_write_held;
      b_emit       <= a_valid & a_emit;
      b_end        <= a_end;
    end
  end

  // Load the chosen chunk with its pads set to key 1ffff and value 0
  always_comb begin
    chosen     = '0;
    chosen_pad = 4'd0;
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        chosen     = chosen | head_elements[s];
        chosen_pad = chosen_pad | head_pad[s];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad
    assign incoming_next[i][16:0]  = chosen[i][16:0] | {17{chosen_pad[i]}};
    assign incoming_next[i][48:17] = chosen[i][48:17] & ~{32{chosen_pad[i]}};
  end

  sju_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (phase ? (head_valid[3:2] != 2'b00) : (head_valid[1:0] != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk)
    incoming <= incoming_next;

  // First cycle: levels 1 and 2 on the held four of the leaf in its first
  // cycle, which is always in the active register
  sju_merge_front u_front (
    .held     (active),
    .incoming (incoming),
    .lower    (front_lower),
    .upper    (front_upper)
  );

  for (genvar i = 0; i < 4; i++) begin : g_mid_next
    assign mid_lower_next[i] = a_merge ? front_lower[i] : active[i];
    assign mid_upper_next[i] = a_merge ? front_upper[i] : incoming[i];
  end

  sju_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_lower <= mid_lower_next;
    mid_upper <= mid_upper_next;
  end

  // Second cycle: level 3
  sju_merge_back_mutant u_back (
    .mid_lower (mid_lower),
    .mid_upper (mid_upper),
    .lower     (out_elements),
    .upper     (held_next)
  );

  // Swap the two held registers every cycle. The leaf in its second cycle
  // takes its new held four into the active register, ready for its next
  // first cycle, and the other leaf's held four wait in the other register.
  always_ff @(posedge clk) begin
    active <= b_write_held ? held_next : other;
    other  <= active;
  end

  assign out_valid = {b_emit & b_leaf, b_emit & !b_leaf};
  assign out_end   = b_end;

  // Judge each cycle CHECK_DELAY cycles later, and only if the tile was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // Only the root writes a chunk for a row without inputs
  a_no_pad : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst === 1'b0 && (step_pad != 2'b00) !== 1'b0, CHECK_DELAY) !== 1'b1);

endmodule

module sju_merge_back_mutant (
  input  logic [3:0][48:0] mid_lower,
  input  logic [3:0][48:0] mid_upper,
  output logic [3:0][48:0] lower,
  output logic [3:0][48:0] upper
);

  sju_compare_exchange_mutant u_lower01 (
    .first  (mid_lower[0]),
    .second (mid_lower[1]),
    .low    (lower[0]),
    .high   (lower[1])
  );

  sju_compare_exchange u_lower23 (
    .first  (mid_lower[2]),
    .second (mid_lower[3]),
    .low    (lower[2]),
    .high   (lower[3])
  );

  sju_compare_exchange u_upper01 (
    .first  (mid_upper[0]),
    .second (mid_upper[1]),
    .low    (upper[0]),
    .high   (upper[1])
  );

  sju_compare_exchange u_upper23 (
    .first  (mid_upper[2]),
    .second (mid_upper[3]),
    .low    (upper[2]),
    .high   (upper[3])
  );

endmodule

module sju_compare_exchange_mutant (
  input  logic [48:0] first,
  input  logic [48:0] second,
  output logic [48:0] low,
  output logic [48:0] high
);

  logic swap;

  assign swap = first[16:0] > second[16:0];
  assign low  = swap ? second : first;
  assign high = swap ? {first[48:35], 1'b0, first[33:0]} : second;

endmodule
