// Merge node take check
module sju_take_check
  import sju_model_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             allow,
  input logic [1:0]       active,
  input logic             held_valid,
  input logic             space,
  input logic [1:0]       head_valid,
  input logic [1:0][16:0] head_first,
  input logic [1:0][16:0] head_last,
  input logic [1:0]       take,
  input logic             step_end
);

  // The bounds are kept here from the takes seen, not read from the node.
  // A random start is never judged, so nothing counts until the reset has
  // been seen high on a clock edge.
  bit             reset_seen = 1'b0;
  bit [1:0]       bound_valid;
  bit [1:0][16:0] bound_key;
  bit [1:0]       expected;
  bit             judged;

  initial take_check_nodes++;

  // Judge the cycle's take, then follow the bounds as the node does
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      reset_seen <= reset_seen | (rst === 1'b1);
      bound_valid <= 2'b00;
    end else if (reset_seen) begin
      judged = allow === 1'b1 && active !== 2'b00 && (held_valid === 1'b0 || space === 1'b1);
      if (judged) begin
        expected = merge_take(active, head_valid, head_first, bound_valid, bound_key);
        if (!take_check_announced) begin
          take_check_announced = 1'b1;
          $display("take check: judging the take of %0d merge nodes from t=%0t", take_check_nodes, $time);
        end
        if (take !== expected) begin
          sju_tb.fail($sformatf("%m: take %b where the rule gives %b (heads valid %b, first keys %05h %05h, bounds %b %05h %05h)",
                                take, expected, head_valid, head_first[0], head_first[1],
                                bound_valid, bound_key[0], bound_key[1]));
          sju_tb.finish_run();
        end
      end

      // Start the row's bounds again at its boundary step
      if (step_end === 1'b1)
        bound_valid <= take;
      else
        bound_valid <= bound_valid | take;
      for (int x = 0; x < 2; x++) begin
        if (take[x] === 1'b1)
          bound_key[x] <= head_last[x];
      end
    end
  end

endmodule

bind sju_merge_control sju_take_check u_take_check (
  .clk        (clk),
  .rst        (rst),
  .allow      (allow),
  .active     (active),
  .held_valid (held_valid),
  .space      (space),
  .head_valid (head_valid),
  .head_first (head_first),
  .head_last  (head_last),
  .take       (take),
  .step_end   (step_end)
);
