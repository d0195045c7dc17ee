// Fetch state of one tile stream
module sju_fetch_entry (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Descriptor of a later job
  input  logic        push,
  input  logic [37:0] push_address,
  input  logic [10:0] push_chunks,
  input  logic [1:0]  push_fill,

  // Issue of a chunk, and its write-back one cycle later
  input  logic        issue,
  input  logic        update,
  input  logic        update_last,
  input  logic [48:0] update_next,

  output logic        valid,
  output logic [37:0] address,
  output logic [10:0] chunks,
  output logic        last,
  output logic [1:0]  fill,
  output logic        slot
);

  logic        queued_valid;
  logic [48:0] queued_position;
  logic [1:0]  queued_fill;
  logic [48:0] position;
  logic [1:0]  last_fill;
  logic        current_free;
  logic        load;

  // Position: chunk address and chunks left behind this one
  assign address = position[48:11];
  assign chunks  = position[10:0];
  assign last    = position[10:0] == 11'd0;
  assign fill    = last ? last_fill : 2'd3;

  // A descriptor waits in the queued entry until the running one is done
  assign current_free = ~valid | (update & update_last);
  assign load         = current_free & queued_valid;

  sju_gated_bank #(.WIDTH(51)) u_queued (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push),
    .d       ({push_address, push_chunks, push_fill}),
    .q       ({queued_position, queued_fill})
  );

  sju_gated_bank #(.WIDTH(49)) u_position (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load | update),
    .d       (current_free ? queued_position : update_next),
    .q       (position)
  );

  sju_gated_bank #(.WIDTH(2)) u_last_fill (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       (queued_fill),
    .q       (last_fill)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid        <= 1'b0;
      queued_valid <= 1'b0;
      slot         <= 1'b0;
    end else begin
      if (current_free) begin
        valid        <= queued_valid;
        queued_valid <= push;
      end else begin
        queued_valid <= queued_valid | push;
      end
      if (issue) begin
        slot <= ~slot;
      end
    end
  end

  // Judge each cycle CHECK_DELAY cycles later, and only if the core was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // A tile holds two jobs, so a stream never has more than two entries
  a_entries : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (push && queued_valid && !load) !== 1'b0, CHECK_DELAY) !== 1'b1);

  a_issue_valid : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (issue && !valid) !== 1'b0, CHECK_DELAY) !== 1'b1);

endmodule
