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

  logic         port_valid;
  logic [201:0] port_data;
  logic [9:0]   tag;
  logic         lane_match;
  logic [3:0]   response_index;
  logic [15:0]  outstanding;
  logic         accept;

  // Port register; rsp_valid is ignored in reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rsp_valid;
    end
  end

  sju_gated_bank #(.WIDTH(202)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rsp_valid),
    .d       (rsp_data),
    .q       (port_data)
  );

  // Check the lane rule, then the outstanding slot
  assign tag            = port_data[201:192];
  assign lane_match     = tag[9:8] == 2'(COLUMN) && BUILT[tag[7:6]] && tag[6] == 1'(LANE);
  assign response_index = {tag[7], tag[5:4], tag[3]};
  assign accept         = port_valid & lane_match & outstanding[response_index];

  assign drop_lane        = port_valid & ~lane_match;
  assign drop_unsolicited = port_valid & lane_match & ~outstanding[response_index];

  // Track one request a slot, indexed by {tile k div 2, stream, slot}
  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (request_taken && request_index == 4'(index)) begin
          outstanding[index] <= 1'b1;
        end else if (accept && response_index == 4'(index)) begin
          outstanding[index] <= 1'b0;
        end
      end
    end
  end

  // Chunk slot toward tile 0: chunk, then tag bits 7:0
  assign chunk_valid = accept;
  assign chunk_data  = {tag[7:0], port_data[191:0]};

endmodule
