// Toggle-handshake transfer between clocks
module sju_toggle_transfer #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_en,

  // Source side
  input  logic             src_clk,
  input  logic             src_clear,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_accept,
  output logic             src_busy,

  // Destination side
  input  logic             dst_clk,
  input  logic             dst_clear,
  input  logic             dst_data_reset,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             src_toggle;
  logic             src_ack;
  logic [WIDTH-1:0] src_hold;
  logic             dst_request;
  logic             dst_toggle;
  logic             dst_capture;

  // Source half
  sju_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (src_clk),
    .async_in (dst_toggle),
    .sync_out (src_ack)
  );

  assign src_busy   = src_toggle ^ src_ack;
  assign src_accept = src_start & ~src_busy & ~src_clear;

  // src_clear is the destination's clear seen through a synchronizer, so
  // the toggle only returns to 0 once the destination half is held clear.
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      src_toggle <= 1'b0;
    end else if (src_accept) begin
      src_toggle <= ~src_toggle;
    end
  end

  // Hold the data until the destination has taken it
  sju_gated_bank #(.WIDTH(WIDTH)) u_hold (
    .clk     (src_clk),
    .scan_en (scan_en),
    .enable  (src_accept),
    .d       (src_data),
    .q       (src_hold)
  );

  // Destination half
  sju_sync #(.WIDTH(1)) u_request_sync (
    .clk      (dst_clk),
    .async_in (src_toggle),
    .sync_out (dst_request)
  );

  assign dst_capture = ~dst_clear & (dst_request ^ dst_toggle);

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      dst_toggle <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_toggle <= dst_request;
      dst_update <= dst_capture;
    end
  end

  // Capture the held data, which is stable while the toggles differ
  sju_gated_reset_bank #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) u_data (
    .clk     (dst_clk),
    .scan_en (scan_en),
    .reset   (dst_data_reset),
    .enable  (dst_capture),
    .d       (src_hold),
    .q       (dst_data)
  );

endmodule
