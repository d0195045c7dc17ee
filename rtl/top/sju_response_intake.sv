// Response port and drop rules of one lane
module sju_response_intake #(
  parameter int COLUMN           = 0,
  parameter int LANE             = 0,
  parameter int TILES_PER_COLUMN = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         rsp_valid,
  input  logic [201:0] rsp_data,
  input  logic         request_taken,
  input  logic [3:0]   request_index,
  output logic         chunk_valid,
  output logic [199:0] chunk_data,
  output logic         drop_lane,
  output logic         drop_unsolicited
);

  localparam logic [3:0] BUILT = 4'((1 << TILES_PER_COLUMN) - 1);

  logic [199:0] port_data;
  logic [6:0]   tag;
  logic         arriving;
  logic         lane_match;
  logic [3:0]   response_index;
  logic [15:0]  outstanding;
  logic [15:0]  outstanding_next;
  logic         accept;

  // Judge the response on its way into the port register, so the chunk
  // slot toward tile 0 leaves straight from a flop
  // Tag bits 9:3: column, tile, stream, slot
  assign tag            = rsp_data[201:195];
  assign arriving       = rsp_valid & ~core_reset;
  assign lane_match     = tag[6:5] == 2'(COLUMN) && BUILT[tag[4:3]] && tag[3] == 1'(LANE);
  assign response_index = {tag[4], tag[2:1], tag[0]};
  assign accept         = arriving & lane_match & outstanding[response_index];

  assign drop_lane        = arriving & ~lane_match;
  assign drop_unsolicited = arriving & lane_match & ~outstanding[response_index];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= accept;
    end
  end

  // The column bits are checked, so the register holds the rest
  sju_gated_bank #(.WIDTH(200)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rsp_valid),
    .d       (rsp_data[199:0]),
    .q       (port_data)
  );

  // Track one request a slot, indexed by {tile k div 2, stream, slot}. A
  // response of this lane clears its slot without looking at the slot first,
  // which keeps the lookup off the path from the port.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (request_taken && request_index == 4'(index)) begin
        outstanding_next[index] = 1'b1;
      end else if (arriving && lane_match && response_index == 4'(index)) begin
        outstanding_next[index] = 1'b0;
      end else begin
        outstanding_next[index] = outstanding[index];
      end
    end
  end

  sju_gated_reset_bank #(.WIDTH(16)) u_outstanding (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (request_taken | (arriving & lane_match)),
    .d       (outstanding_next),
    .q       (outstanding)
  );

  // Chunk slot: chunk, then tag bits 7:0
  assign chunk_data = port_data;

endmodule
