// Fetch request port of one lane
module sju_fetch_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [47:0] request_data,
  output logic        room,
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [47:0] fetch_data,
  output logic        taken,
  output logic [3:0]  taken_index
);

  logic        held;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic [47:0] port_next;
  logic        port_enable;

  // The issue logic looks only at the skid entry, never at fetch_ready
  assign room = ~skid_valid;

  // fetch_ready reaches the port bank's gate through this one gate
  assign port_enable = fetch_ready | ~held;
  assign port_next   = skid_valid ? skid_data : request_data;

  sju_gated_bank #(.WIDTH(48)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_enable),
    .d       (port_next),
    .q       (fetch_data)
  );

  // Copy of the port's valid and slot index for the logic inside, so the
  // port flops drive their pins alone
  sju_gated_bank #(.WIDTH(4)) u_taken_index (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_enable),
    .d       ({port_next[45], port_next[43:42], port_next[41]}),
    .q       (taken_index)
  );

  sju_gated_bank #(.WIDTH(48)) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (~skid_valid),
    .d       (request_data),
    .q       (skid_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
      held        <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      fetch_valid <= ~port_enable | skid_valid | request_valid;
      held        <= ~port_enable | skid_valid | request_valid;
      skid_valid  <= ~port_enable & (skid_valid | request_valid);
    end
  end

  assign taken = held & fetch_ready;

endmodule
