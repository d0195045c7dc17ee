// Output collection of one lane
module sju_output_lane #(
  parameter int LANE             = 0,
  parameter int TILES_PER_COLUMN = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         start,

  // Result slot from tile 0, with the source bit k div 2 on top
  input  logic         result_valid,
  input  logic [208:0] result_word,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [208:0] out_data,

  // Credit slot toward tile 0
  output logic         credit_valid,
  output logic [1:0]   credit_tile,

  output logic         row_left,
  output logic         empty
);

  // A credit returns 2k + 4 cycles after tile k spends it (k stops down,
  // the port, the credit register, k + 1 stops up and the tile's own
  // insertion), and a tile writes at most every second cycle.
  localparam int TILES_ON_LANE = (TILES_PER_COLUMN - LANE + 1) / 2;
  localparam int CREDITS_NEAR  = LANE + 2;
  localparam int CREDITS_FAR   = TILES_ON_LANE > 1 ? LANE + 4 : 0;
  localparam int STORAGE       = CREDITS_NEAR + CREDITS_FAR;
  localparam int DEPTH         = STORAGE - 1;
  localparam int COUNT_BITS    = DEPTH < 2 ? 1 : DEPTH < 4 ? 2 : 3;

  logic [DEPTH-1:0][208:0] entry;
  logic [DEPTH-1:0]        head;
  logic [DEPTH-1:0]        tail;
  logic [COUNT_BITS-1:0]   count;
  logic [208:0]            head_word;
  logic                    queued;
  logic                    held;
  logic                    held_source;
  logic                    held_last;
  logic [208:0]            port_next;
  logic                    port_enable;
  logic                    pop;
  logic                    push;
  logic                    take;
  logic [DEPTH-1:0]        head_next;
  logic [DEPTH-1:0]        tail_next;
  logic [COUNT_BITS-1:0]   count_next;
  logic [1:0][2:0]         initial_left;
  logic [1:0][2:0]         initial_next;
  logic                    initial_send;
  logic                    initial_far;

  // Queue entries are written at the tail whenever a word arrives
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    sju_gated_bank #(.WIDTH(209)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (result_valid & tail[index]),
      .d       (result_word),
      .q       (entry[index])
    );
  end

  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word |= {209{head[index]}} & entry[index];
    end
  end

  assign queued = count != '0;

  // out_ready reaches the port bank's gate through this one gate
  assign port_enable = out_ready | ~held;
  assign pop         = port_enable & queued;
  assign push        = result_valid & ~(port_enable & ~queued);
  assign take        = held & out_ready;
  assign port_next   = queued ? head_word : result_word;

  sju_gated_bank #(.WIDTH(209)) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_enable),
    .d       (port_next),
    .q       (out_data)
  );

  // Copy of the port's valid, source and last bits for the logic inside, so
  // the port flops drive their pins alone
  sju_gated_bank #(.WIDTH(2)) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (port_enable),
    .d       (port_next[208:207]),
    .q       ({held_source, held_last})
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      held      <= 1'b0;
    end else begin
      out_valid <= ~port_enable | queued | result_valid;
      held      <= ~port_enable | queued | result_valid;
    end
  end

  // Queue pointers, one-hot, and the fill count
  assign head_next  = pop ? (head << 1) | (head >> (DEPTH - 1)) : head;
  assign tail_next  = push ? (tail << 1) | (tail >> (DEPTH - 1)) : tail;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  sju_gated_reset_bank #(
    .WIDTH       (2 * DEPTH + COUNT_BITS),
    .RESET_VALUE ({DEPTH'(1), DEPTH'(1), COUNT_BITS'(0)})
  ) u_pointers (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (pop | push),
    .d       ({head_next, tail_next, count_next}),
    .q       ({head, tail, count})
  );

  // Send every tile its first credits once the column is out of reset
  assign initial_send = start & ~take & (initial_left[0] != '0 | initial_left[1] != '0);
  assign initial_far  = initial_left[0] == '0;

  assign initial_next[0] = initial_far ? initial_left[0] : initial_left[0] - 3'd1;
  assign initial_next[1] = initial_far ? initial_left[1] - 3'd1 : initial_left[1];

  sju_gated_reset_bank #(
    .WIDTH       (6),
    .RESET_VALUE ({3'(CREDITS_FAR), 3'(CREDITS_NEAR)})
  ) u_initial (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (initial_send),
    .d       (initial_next),
    .q       (initial_left)
  );

  // Return a credit for every word that leaves the block
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= take | initial_send;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      credit_tile <= {held_source, 1'(LANE)};
    end else begin
      credit_tile <= {initial_far, 1'(LANE)};
    end
  end

  assign row_left = take & held_last;
  assign empty    = ~held & ~queued;

  // Judge each cycle CHECK_DELAY cycles later, and only if the core was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // Credits bound the words in flight to the storage
  a_no_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(core_reset === 1'b0 && (push && !pop && count == COUNT_BITS'(DEPTH)) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

endmodule
