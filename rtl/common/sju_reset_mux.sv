// Test-mode reset mux
module sju_reset_mux (
  input  logic test_mode,
  input  logic direct_reset,
  input  logic synced_reset,
  output logic reset
);

  logic func_mode;

  // Build the mux from kit cells, which synthesis keeps as they stand. A mux
  // that synthesis builds itself from an asynchronous input gets a consensus
  // term, through which the direct reset still reaches the registers while
  // case analysis holds test_mode at 0.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (direct_reset),
    .B1 (func_mode),
    .B2 (synced_reset),
    .Y  (reset)
  );

endmodule
