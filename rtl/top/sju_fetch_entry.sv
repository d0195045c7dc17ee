// Fetch state of one tile stream
module sju_fetch_entry (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [37:0] push_address,
  input  logic [10:0] push_chunks,
  input  logic [1:0]  push_fill,
  input  logic        issue,
  output logic        servable,
  output logic [37:0] address,
  output logic        last,
  output logic [1:0]  fill,
  output logic        slot
);

  // Entry: chunk address, chunks left behind this one, fill of the last chunk
  localparam int ENTRY = 51;

  logic             current_valid;
  logic             queued_valid;
  logic [ENTRY-1:0] current;
  logic [ENTRY-1:0] queued;
  logic [ENTRY-1:0] pushed;
  logic [ENTRY-1:0] advanced;
  logic [ENTRY-1:0] current_next;
  logic             current_free;
  logic             current_load;

  assign pushed   = {push_address, push_chunks, push_fill};
  assign address  = current[50:13];
  assign last     = current[12:2] == 11'd0;
  assign fill     = last ? current[1:0] : 2'd3;
  assign servable = current_valid;

  // Step to the next chunk of the stream
  assign advanced = {current[50:13] + 38'd1, current[12:2] - 11'd1, current[1:0]};

  // Free the running entry after its last chunk
  assign current_free = ~current_valid | (issue & last);
  assign current_load = issue | (push & ~current_valid);

  always_comb begin
    if (issue & last) begin
      current_next = queued_valid ? queued : pushed;
    end else if (issue) begin
      current_next = advanced;
    end else begin
      current_next = pushed;
    end
  end

  sju_gated_bank #(.WIDTH(ENTRY)) u_current (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (current_load),
    .d       (current_next),
    .q       (current)
  );

  // A push always writes the queued entry; it only counts when the running one stays
  sju_gated_bank #(.WIDTH(ENTRY)) u_queued (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push),
    .d       (pushed),
    .q       (queued)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_valid <= 1'b0;
      queued_valid  <= 1'b0;
      slot          <= 1'b0;
    end else begin
      if (current_free) begin
        current_valid <= queued_valid | push;
        queued_valid  <= queued_valid & push;
      end else begin
        queued_valid  <= queued_valid | push;
      end
      if (issue) begin
        slot <= ~slot;
      end
    end
  end

  // A tile holds two jobs, so a stream never has more than two entries
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && queued_valid && !current_free));
      assert (!(issue && !current_valid));
    end
  end

endmodule
