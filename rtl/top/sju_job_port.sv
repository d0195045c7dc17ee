// Job descriptor port
module sju_job_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        allow,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        empty
);

  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [63:0] skid_first;
  logic [63:0] skid_second;
  logic        port_valid_next;
  logic        skid_pop;
  logic        skid_push;
  logic        write_first;
  logic        write_second;

  // Port register
  assign port_valid_next = job_valid & job_ready;

  sju_gated_bank #(.WIDTH(64)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_valid_next),
    .d       (job_data),
    .q       (port_data)
  );

  // The head is the oldest word: the skid buffer's first entry, else the port
  assign head_valid = skid_count != 2'd0 | port_valid;
  assign head_data  = skid_count != 2'd0 ? skid_first : port_data;

  assign skid_pop  = head_pop & skid_count != 2'd0;
  assign skid_push = port_valid & ~(head_pop & skid_count == 2'd0);

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // Two-entry skid buffer behind the port
  assign write_first  = skid_pop ? (skid_count == 2'd2 | skid_push) : (skid_push & skid_count == 2'd0);
  assign write_second = skid_push & (skid_pop ? skid_count == 2'd2 : skid_count == 2'd1);

  sju_gated_bank #(.WIDTH(64)) u_skid_first (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_first),
    .d       ((skid_pop && skid_count == 2'd2) ? skid_second : port_data),
    .q       (skid_first)
  );

  sju_gated_bank #(.WIDTH(64)) u_skid_second (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_second),
    .d       (port_data),
    .q       (skid_second)
  );

  // Raise job_ready from a flop while at most one word is held
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      skid_count <= '0;
      job_ready  <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_count <= skid_count_next;
      job_ready  <= allow & (2'(skid_count_next) + 2'(port_valid_next) <= 2'd1);
    end
  end

  assign empty = ~head_valid;

  // Judge each cycle CHECK_DELAY cycles later, and only if the core was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // The skid never takes a third word
  a_skid_room : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (skid_push && !skid_pop && skid_count == 2'd2) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

endmodule
