// Refill selector
module sju_refill_select (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       refill,
  input  logic             hold,
  input  logic [3:0]       head_valid,
  input  logic [3:0][16:0] head_last_key,
  output logic [2:0]       lane
);

  logic [3:0][1:0] pending;
  logic [3:0]      candidate;
  logic [3:0][3:0] order_next;
  logic [3:0][3:0] order;
  logic [3:0]      first;
  logic [3:0]      pick;
  logic [1:0]      pick_stream;

  // Order the streams a cycle ahead: an empty head first, then the
  // smaller last key, then the lower stream number. Only the pairs with
  // s below t are compared, and order[t][s] is the complement.
  always_comb begin
    order_next = '0;
    for (int s = 0; s < 4; s++) begin
      for (int t = s + 1; t < 4; t++) begin
        if (head_valid[s] != head_valid[t])
          order_next[s][t] = !head_valid[s];
        else if (head_valid[s])
          order_next[s][t] = !(head_last_key[t] < head_last_key[s]);
        else
          order_next[s][t] = 1'b1;
        order_next[t][s] = !order_next[s][t];
      end
    end
  end

  always_ff @(posedge clk)
    order <= order_next;

  // Count the freed slots of each stream that have not gone out yet
  for (genvar s = 0; s < 4; s++) begin : g_candidate
    assign candidate[s] = refill[s] | (pending[s] != 2'd0);
  end

  // Find the first candidate in order
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first[s] = candidate[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && candidate[t] && !order[s][t])
          first[s] = 1'b0;
      end
    end
  end

  always_comb begin
    pick_stream = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (first[s])
        pick_stream = s[1:0];
    end
  end

  // Send one choice a cycle while the lane is not held. The hold comes
  // from the south pins late in the cycle, so it only gates the pick.
  assign pick = hold ? 4'd0 : first;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      lane    <= 3'd0;
    end else begin
      for (int s = 0; s < 4; s++)
        pending[s] <= pending[s] + {1'b0, refill[s]} - {1'b0, pick[s]};
      lane <= {!hold & (candidate != 4'd0), pick_stream};
    end
  end

  // Judge each cycle CHECK_DELAY cycles later, and only if the tile was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // A stream never has more than its two slots free
  for (genvar s = 0; s < 4; s++) begin : g_check
    a_pending_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(rst === 1'b0 && (pending[s] > 2'd2) !== 1'b0, CHECK_DELAY) !== 1'b1);
  end

endmodule
