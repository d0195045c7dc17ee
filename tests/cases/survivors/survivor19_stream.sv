// Stream buffer head rules for survivor 19
module survivor19_stream (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  input  logic             write_slot,
  input  logic             write_end,
  input  logic [1:0]       write_fill,
  input  logic [3:0][48:0] write_elements,
  input  logic             pop
);

  logic             reset_seen = 1'b0;
  logic             head_valid;
  logic             head_end;
  logic [3:0]       head_pad;
  logic [3:0][48:0] head_elements;
  logic [16:0]      head_last_key;
  logic             past_rst;
  logic             past_valid;
  logic             past_pop;
  logic             past_end;
  logic [3:0]       past_pad;
  logic [3:0][48:0] past_elements;

  sju_stream_buffer u_stream (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_end      (write_end),
    .write_fill     (write_fill),
    .write_elements (write_elements),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_pad       (head_pad),
    .head_elements  (head_elements),
    .head_last_key  (head_last_key),
    .refill         ()
  );

  // Keep the last cycle's head
  always_ff @(posedge clk) begin
    reset_seen    <= reset_seen | rst;
    past_rst      <= rst;
    past_valid    <= head_valid;
    past_pop      <= pop;
    past_end      <= head_end;
    past_pad      <= head_pad;
    past_elements <= head_elements;
  end

  // Check, once a reset has passed, that a head stays until taken, leaves
  // for a cycle after it, and carries its pads and last key as the leaf
  // network reads them
  always_comb begin
    if (reset_seen && !past_rst && past_valid) begin
      if (past_pop) begin
        a_gone : assert (!head_valid);
      end else begin
        a_kept : assert (head_valid);
        a_same : assert (head_end == past_end && head_pad == past_pad && head_elements == past_elements);
      end
    end
    if (reset_seen && head_valid) begin
      a_pads : assert (head_pad == 4'b0000 || head_pad == 4'b1000 || head_pad == 4'b1100 || head_pad == 4'b1110);
      a_last : assert (head_last_key == (head_pad[3] ? 17'h1ffff : head_elements[3][16:0]));
    end
  end

endmodule
