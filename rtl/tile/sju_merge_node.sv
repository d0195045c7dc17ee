// Root merge node
module sju_merge_node (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [1:0]            job_count,
  input  logic [1:0]            job_mask_0,
  input  logic [1:0]            job_mask_1,

  input  logic [1:0]            head_valid,
  input  logic [1:0]            head_end,
  input  logic [1:0][3:0][48:0] head_elements,
  output logic [1:0]            take,

  input  logic                  space,
  output logic                  reserve,
  output logic                  out_valid,
  output logic                  out_end,
  output logic [3:0][48:0]      out_elements
);

  localparam logic [48:0] PAD_ELEMENT = {32'd0, 17'h1ffff};

  logic             busy;
  logic             step;
  logic             step_merge;
  logic             step_pad;
  logic             step_write_held;
  logic             step_end;
  logic [1:0][16:0] head_first;
  logic [1:0][16:0] head_last;

  logic             a_valid;
  logic             a_merge;
  logic             a_pad;
  logic             a_write_held;
  logic             a_emit;
  logic             a_end;
  logic             b_write_held;
  logic             b_emit;
  logic             b_end;

  logic [3:0][48:0] incoming;
  logic [3:0][48:0] held;
  logic [3:0][48:0] front_lower;
  logic [3:0][48:0] front_upper;
  logic [3:0][48:0] mid_lower_next;
  logic [3:0][48:0] mid_upper_next;
  logic [3:0][48:0] mid_lower;
  logic [3:0][48:0] mid_upper;
  logic [3:0][48:0] held_next;
  logic             incoming_clk;
  logic             mid_clk;
  logic             held_clk;

  // Choose a step at most every second cycle
  for (genvar x = 0; x < 2; x++) begin : g_keys
    assign head_first[x] = head_elements[x][0][16:0];
    assign head_last[x]  = head_elements[x][3][16:0];
  end

  sju_merge_control #(
    .ROOT (1'b1)
  ) u_control (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .allow           (!busy),
    .job_count       (job_count),
    .job_mask_0      (job_mask_0),
    .job_mask_1      (job_mask_1),
    .head_valid      (head_valid),
    .head_end        (head_end),
    .head_first      (head_first),
    .head_last       (head_last),
    .space           (space),
    .take            (take),
    .reserve         (reserve),
    .step            (step),
    .step_merge      (step_merge),
    .step_pad        (step_pad),
    .step_write_held (step_write_held),
    .step_end        (step_end)
  );

  // Carry the step through the two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      a_valid      <= 1'b0;
      a_merge      <= 1'b0;
      a_pad        <= 1'b0;
      a_write_held <= 1'b0;
      a_emit       <= 1'b0;
      a_end        <= 1'b0;
      b_write_held <= 1'b0;
      b_emit       <= 1'b0;
      b_end        <= 1'b0;
    end else begin
      busy         <= step;
      a_valid      <= step;
      a_merge      <= step_merge;
      a_pad        <= step_pad;
      a_write_held <= step_write_held;
      a_emit       <= reserve;
      a_end        <= step_end;
      b_write_held <= a_valid & a_write_held;
      b_emit       <= a_valid & a_emit;
      b_end        <= a_end;
    end
  end

  // Load the chosen chunk. The register is read only in the cycle after a
  // take, so the gate opens whenever a take is possible: its enable then
  // comes from registers and not from the end of the choice.
  sju_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (!busy && head_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk)
    incoming <= take[1] ? head_elements[1] : head_elements[0];

  // First cycle: levels 1 and 2
  sju_merge_front u_front (
    .held     (held),
    .incoming (incoming),
    .lower    (front_lower),
    .upper    (front_upper)
  );

  // A flush or a load bypasses the exchanges. Level 3 passes a sorted
  // chunk through unchanged, so the bypass needs no mux behind it.
  for (genvar i = 0; i < 4; i++) begin : g_mid_next
    assign mid_lower_next[i] = a_merge ? front_lower[i] : (a_pad ? PAD_ELEMENT : held[i]);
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
  sju_merge_back u_back (
    .mid_lower (mid_lower),
    .mid_upper (mid_upper),
    .lower     (out_elements),
    .upper     (held_next)
  );

  sju_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (b_write_held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk)
    held <= held_next;

  assign out_valid = b_emit;
  assign out_end   = b_end;

endmodule
