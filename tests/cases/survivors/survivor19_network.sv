// Leaf network steps for survivor 19
module survivor19_network (
  input  logic [3:0][48:0] held,
  input  logic [3:0][48:0] incoming
);

  logic [3:0][48:0] front_lower;
  logic [3:0][48:0] front_upper;
  logic [3:0][48:0] lower;
  logic [3:0][48:0] upper;
  logic [3:0][48:0] flush_lower;
  logic [3:0][48:0] flush_upper;

  // Assume sorted fours, the held four starting no higher than the chunk
  always_comb begin
    for (int i = 1; i < 4; i++) begin
      assume (held[i][16:0] >= held[i-1][16:0]);
      assume (incoming[i][16:0] >= incoming[i-1][16:0]);
    end
    assume (held[0][16:0] <= incoming[0][16:0]);
  end

  // Merge step: levels 1 to 3
  sju_merge_front u_front (
    .held     (held),
    .incoming (incoming),
    .lower    (front_lower),
    .upper    (front_upper)
  );

  sju_merge_back u_back (
    .mid_lower (front_lower),
    .mid_upper (front_upper),
    .lower     (lower),
    .upper     (upper)
  );

  // Flush step: level 3 on the held four alone
  sju_merge_back u_flush (
    .mid_lower (held),
    .mid_upper (incoming),
    .lower     (flush_lower),
    .upper     (flush_upper)
  );

  // Check that lower01 keeps its order and that both fours leave sorted
  always_comb begin
    a_merge_no_swap : assert (front_lower[0][16:0] <= front_lower[1][16:0]);
    a_flush_no_swap : assert (held[0][16:0] <= held[1][16:0]);
    for (int i = 1; i < 4; i++) begin
      assert (lower[i][16:0] >= lower[i-1][16:0]);
      assert (upper[i][16:0] >= upper[i-1][16:0]);
    end
    a_halves : assert (lower[3][16:0] <= upper[0][16:0]);
  end

endmodule
