// Refill selector
module sju_refill_select (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][1:0]  refill,
  input  logic [3:0]       owed,
  input  logic             arrival,
  output logic             settle,
  input  logic [3:0]       head_valid,
  input  logic [3:0][16:0] head_last_key,
  output logic [2:0]       lane
);

  logic [3:0][1:0] pending;
  logic [3:0]      quiet;
  logic            arrival_seen;
  logic            resumed;
  logic [3:0]      candidate;
  logic [3:0][3:0] order_next;
  logic [3:0][3:0] order;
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

  // Settle the owed refills when a chunk arrives after a quiet spell, which
  // is when the base fetches again. They then go out in order, behind the
  // choices that waited at the base during the spell. A chunk reaches its
  // head in the cycle after it is seen, so the settle in that cycle leaves
  // that chunk's own debt standing.
  assign resumed = arrival_seen & (quiet == 4'd15);
  assign settle  = resumed & (owed != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet        <= 4'd0;
      arrival_seen <= 1'b0;
    end else begin
      arrival_seen <= arrival;
      if (arrival_seen)
        quiet <= 4'd0;
      else if (quiet != 4'd15)
        quiet <= quiet + 4'd1;
    end
  end

  // Pick one freed slot a cycle
  for (genvar s = 0; s < 4; s++) begin : g_candidate
    assign candidate[s] = (refill[s] != 2'd0) | (pending[s] != 2'd0);
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pick[s] = candidate[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && candidate[t] && !order[s][t])
          pick[s] = 1'b0;
      end
    end
  end

  always_comb begin
    pick_stream = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (pick[s])
        pick_stream = s[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      lane    <= 3'd0;
    end else begin
      for (int s = 0; s < 4; s++)
        pending[s] <= pending[s] + refill[s] + {1'b0, settle & owed[s]} - {1'b0, pick[s]};
      lane <= {candidate != 4'd0, pick_stream};
    end
  end

  // A stream never has more than its two slots free
  for (genvar s = 0; s < 4; s++) begin : g_check
    a_pending_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pending[s] <= 2'd2);
  end

endmodule
