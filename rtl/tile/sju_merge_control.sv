// Merge node choice and row state
module sju_merge_control #(
  parameter bit ROOT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             allow,

  input  logic [1:0]       job_count,
  input  logic [1:0]       job_mask_0,
  input  logic [1:0]       job_mask_1,

  input  logic [1:0]       head_valid,
  input  logic [1:0]       head_end,
  input  logic [1:0][16:0] head_first,
  input  logic [1:0][16:0] head_last,
  input  logic             space,

  output logic [1:0]       take,
  output logic             reserve,
  output logic             step,
  output logic             step_merge,
  output logic             step_pad,
  output logic             step_write_held,
  output logic             step_end
);

  logic [1:0]       job_read;
  logic [1:0]       ended;
  logic             held_valid;
  logic [1:0]       bound_valid;
  logic [1:0][16:0] bound_key;

  logic             job_present;
  logic             job_next_present;
  logic [1:0]       mask_current;
  logic [1:0]       mask_next;
  logic             second_smaller;
  logic             first_below_bound;
  logic             second_below_bound;
  logic [1:0]       pick_both;
  logic [1:0]       active;
  logic [1:0]       pick_current;
  logic [1:0]       active_next;
  logic [1:0]       pick_next;
  logic             ready_next;
  logic             step_take;
  logic             step_flush;
  logic             step_load_next;
  logic             step_empty;
  logic             skip_row;
  logic             advance;
  logic             bound_clk;

  // Find the row at the read pointer and the one after it
  assign job_present      = job_read != job_count;
  assign job_next_present = job_present & ((job_read + 2'd1) != job_count);
  assign mask_current     = job_read[0] ? job_mask_1 : job_mask_0;
  assign mask_next        = job_read[0] ? job_mask_0 : job_mask_1;

  // Choose the input whose first key is smaller
  assign second_smaller = head_first[1] < head_first[0];

  // An input keeps ascending keys across its chunks, so its next chunk
  // starts at or above the last key taken from it. While that chunk is
  // still in flight, the other head can go first when it starts at or
  // below that bound, which is the choice the two heads would give.
  assign first_below_bound  = bound_valid[1] & (head_first[0] <= bound_key[1]);
  assign second_below_bound = bound_valid[0] & (head_first[1] <= bound_key[0]);

  always_comb begin
    pick_both = 2'b00;
    if (head_valid == 2'b11)
      pick_both = {second_smaller, !second_smaller};
    else if (head_valid[0] && first_below_bound)
      pick_both = 2'b01;
    else if (head_valid[1] && second_below_bound)
      pick_both = 2'b10;
  end

  assign active       = job_present ? (mask_current & ~ended) : 2'b00;
  assign pick_current = (active == 2'b11) ? pick_both : (active & head_valid);

  // The next row's first chunk needs the heads of all its inputs
  assign active_next = job_next_present ? mask_next : 2'b00;
  assign pick_next   = (active_next == 2'b11) ? {second_smaller, !second_smaller} : active_next;
  assign ready_next  = (active_next != 2'b00) & ((active_next & ~head_valid) == 2'b00);

  // Decide the step
  assign step_take      = allow & (pick_current != 2'b00) & (!held_valid | space);
  assign step_flush     = allow & job_present & (active == 2'b00) & held_valid & space;
  assign step_load_next = step_flush & ready_next;
  assign step_empty     = ROOT & allow & job_present & (mask_current == 2'b00) & !held_valid & space;
  assign skip_row       = !ROOT & job_present & (mask_current == 2'b00) & !held_valid;

  assign advance         = step_flush | step_empty | skip_row;
  assign step            = step_take | step_flush | step_empty;
  assign reserve         = (step_take & held_valid) | step_flush | step_empty;
  assign step_merge      = step_take & held_valid;
  assign step_pad        = step_empty;
  assign step_write_held = step_take | step_load_next;
  assign step_end        = step_flush | step_empty;

  always_comb begin
    take = 2'b00;
    if (step_take)
      take = pick_current;
    else if (step_load_next)
      take = pick_next;
  end

  // Update row state
  always_ff @(posedge clk) begin
    if (rst) begin
      job_read    <= 2'd0;
      ended       <= 2'b00;
      held_valid  <= 1'b0;
      bound_valid <= 2'b00;
    end else begin
      if (advance)
        job_read <= job_read + 2'd1;
      if (step_take)
        ended <= ended | (pick_current & head_end);
      else if (advance)
        ended <= step_load_next ? (pick_next & head_end) : 2'b00;
      if (step_take)
        held_valid <= 1'b1;
      else if (step_flush)
        held_valid <= step_load_next;
      if (advance)
        bound_valid <= take;
      else
        bound_valid <= bound_valid | take;
    end
  end

  // Keep the last key taken from each input. The gate opens on every
  // cycle that may take, and the take itself selects the new key.
  sju_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (allow && head_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    for (int x = 0; x < 2; x++) begin
      if (take[x])
        bound_key[x] <= head_last[x];
    end
  end

endmodule
