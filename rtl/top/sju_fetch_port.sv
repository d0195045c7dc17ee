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
  output logic        taken
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        port_enable;

  // The issue logic looks only at the skid entry, never at fetch_ready
  assign room = ~skid_valid;

  // fetch_ready reaches the port bank's gate through this one gate
  assign port_enable = fetch_ready | ~fetch_valid;

  sju_gated_bank #(.WIDTH(48)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_enable),
    .d       (skid_valid ? skid_data : request_data),
    .q       (fetch_data)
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
      skid_valid  <= 1'b0;
    end else begin
      fetch_valid <= ~port_enable | skid_valid | request_valid;
      skid_valid  <= ~port_enable & (skid_valid | request_valid);
    end
  end

  assign taken = fetch_valid & fetch_ready;

endmodule
