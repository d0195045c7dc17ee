// Bitonic merge, level 3
module sju_merge_back (
  input  logic [3:0][48:0] mid_lower,
  input  logic [3:0][48:0] mid_upper,
  output logic [3:0][48:0] lower,
  output logic [3:0][48:0] upper
);

  sju_compare_exchange u_lower01 (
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
