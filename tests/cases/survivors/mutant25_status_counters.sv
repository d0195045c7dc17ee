// Deliberate mutant 25 for its proof: u_drop_unsolicited.enable stuck at 1
module sju_status_counters_mutant (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic [3:0][1:0] drop_lane_count,
  input  logic [3:0][1:0] drop_unsolicited_count,
  input  logic [3:0][1:0] rows_left_count,
  output logic [15:0]     drop_lane,
  output logic [15:0]     drop_unsolicited,
  output logic [15:0]     rows_done
);

  logic [3:0]  drop_lane_step;
  logic [3:0]  drop_unsolicited_step;
  logic [3:0]  rows_step;
  logic [16:0] drop_lane_sum;
  logic [16:0] drop_unsolicited_sum;

  // Add up the columns' events, one cycle ahead of the counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_lane_step        <= '0;
      drop_unsolicited_step <= '0;
      rows_step             <= '0;
    end else begin
      drop_lane_step        <= 4'(drop_lane_count[0]) + 4'(drop_lane_count[1])
                               + 4'(drop_lane_count[2]) + 4'(drop_lane_count[3]);
      drop_unsolicited_step <= 4'(drop_unsolicited_count[0]) + 4'(drop_unsolicited_count[1])
                               + 4'(drop_unsolicited_count[2]) + 4'(drop_unsolicited_count[3]);
      rows_step             <= 4'(rows_left_count[0]) + 4'(rows_left_count[1])
                               + 4'(rows_left_count[2]) + 4'(rows_left_count[3]);
    end
  end

  // Drop counters saturate, the row counter wraps
  assign drop_lane_sum        = 17'(drop_lane) + 17'(drop_lane_step);
  assign drop_unsolicited_sum = 17'(drop_unsolicited) + 17'(drop_unsolicited_step);

  sju_gated_reset_bank #(.WIDTH(16)) u_drop_lane (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (drop_lane_step != 4'd0),
    .d       (drop_lane_sum[16] ? 16'hffff : drop_lane_sum[15:0]),
    .q       (drop_lane)
  );

  sju_gated_reset_bank #(.WIDTH(16)) u_drop_unsolicited (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (1'b1),
    .d       (drop_unsolicited_sum[16] ? 16'hffff : drop_unsolicited_sum[15:0]),
    .q       (drop_unsolicited)
  );

  sju_gated_reset_bank #(.WIDTH(16)) u_rows_done (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (rows_step != 4'd0),
    .d       (rows_done + 16'(rows_step)),
    .q       (rows_done)
  );

endmodule
