// Fetch state of a column
module sju_fetch_state #(
  parameter int TILES_PER_COLUMN = 4
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Descriptors from the job sequencer
  input  logic             push_valid,
  input  logic [1:0]       push_tile,
  input  logic [1:0]       push_stream,
  input  logic [37:0]      push_address,
  input  logic [10:0]      push_chunks,
  input  logic [1:0]       push_fill,

  // Per lane, indexed by {tile k div 2, stream}
  input  logic [1:0]       room,
  input  logic [1:0][7:0]  issue,
  output logic [1:0][7:0]  servable,
  output logic [1:0][7:0]  busy,
  output logic [1:0][37:0] request_address,
  output logic [1:0][1:0]  request_fill,
  output logic [1:0]       request_end,
  output logic [1:0]       request_slot
);

  logic [1:0][7:0]       entry_valid;
  logic [1:0][7:0][37:0] entry_address;
  logic [1:0][7:0][10:0] entry_chunks;
  logic [1:0][7:0]       entry_last;
  logic [1:0][7:0][1:0]  entry_fill;
  logic [1:0][7:0]       entry_slot;
  logic [1:0][10:0]      request_chunks;
  logic [1:0][7:0]       written;
  logic [1:0][37:0]      written_address;
  logic [1:0][10:0]      written_chunks;
  logic [1:0]            written_last;
  logic [1:0][48:0]      written_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < 8; index++) begin : g_entry
      localparam int TILE   = 2 * (index / 4) + lane;
      localparam int STREAM = index % 4;

      if (TILE < TILES_PER_COLUMN) begin : g_built
        logic push;

        assign push = push_valid && push_tile == 2'(TILE) && push_stream == 2'(STREAM);

        sju_fetch_entry u_entry (
          .clk          (clk),
          .core_reset   (core_reset),
          .scan_en      (scan_en),
          .push         (push),
          .push_address (push_address),
          .push_chunks  (push_chunks),
          .push_fill    (push_fill),
          .issue        (issue[lane][index]),
          .update       (written[lane][index]),
          .update_last  (written_last[lane]),
          .update_next  (written_next[lane]),
          .valid        (entry_valid[lane][index]),
          .address      (entry_address[lane][index]),
          .chunks       (entry_chunks[lane][index]),
          .last         (entry_last[lane][index]),
          .fill         (entry_fill[lane][index]),
          .slot         (entry_slot[lane][index])
        );
      end else begin : g_absent
        assign entry_valid[lane][index]   = 1'b0;
        assign entry_address[lane][index] = '0;
        assign entry_chunks[lane][index]  = '0;
        assign entry_last[lane][index]    = 1'b0;
        assign entry_fill[lane][index]    = '0;
        assign entry_slot[lane][index]    = 1'b0;
      end
    end

    // Select the issued entry by the one-hot issue
    always_comb begin
      request_address[lane] = '0;
      request_chunks[lane]  = '0;
      request_fill[lane]    = '0;
      request_end[lane]     = 1'b0;
      request_slot[lane]    = 1'b0;
      for (int index = 0; index < 8; index++) begin
        request_address[lane] |= {38{issue[lane][index]}} & entry_address[lane][index];
        request_chunks[lane]  |= {11{issue[lane][index]}} & entry_chunks[lane][index];
        request_fill[lane]    |= {2{issue[lane][index]}} & entry_fill[lane][index];
        request_end[lane]     |= issue[lane][index] & entry_last[lane][index];
        request_slot[lane]    |= issue[lane][index] & entry_slot[lane][index];
      end
    end

    // Write the issued entry back one cycle later, with one adder for the
    // lane. The entry is busy in that cycle and is not issued, so it is never
    // read stale. The bank loads whenever the port has room, because the
    // issue comes too late for the setup of a clock gate's enable.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        written[lane] <= '0;
      end else begin
        written[lane] <= issue[lane];
      end
    end

    sju_gated_bank #(.WIDTH(50)) u_written (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (room[lane]),
      .d       ({request_end[lane], request_chunks[lane], request_address[lane]}),
      .q       ({written_last[lane], written_chunks[lane], written_address[lane]})
    );

    assign written_next[lane] = {written_address[lane] + 38'd1, written_chunks[lane] - 11'd1};
    assign servable[lane]     = entry_valid[lane];
    assign busy[lane]         = written[lane];
  end

endmodule
