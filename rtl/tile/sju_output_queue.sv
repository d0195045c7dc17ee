// Output queue and result credits
module sju_output_queue #(
  parameter int DEPTH       = 4,
  parameter int INDEX_WIDTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         release_slot,
  output logic         space,

  input  logic         write_valid,
  input  logic [211:0] write_entry,

  input  logic         credit_take,
  output logic         request,
  output logic [207:0] head_word,
  input  logic         insert
);

  logic [INDEX_WIDTH-1:0]    write_index;
  logic [INDEX_WIDTH-1:0]    read_index;
  logic [INDEX_WIDTH:0]      used;
  logic [INDEX_WIDTH:0]      reserved;
  logic [4:0]                credits;
  logic [INDEX_WIDTH-1:0]    read_index_advanced;
  logic [INDEX_WIDTH:0]      used_written;
  logic [INDEX_WIDTH:0]      reserved_kept;
  logic [DEPTH-1:0][211:0]   entry;
  logic [211:0]              head;
  logic [3:0]                keep;
  logic [3:0][1:0]           position;
  logic [3:0][47:0]          packed_element;
  logic [DEPTH-1:0]          entry_clk;

  // Count entries, reservations and credits. The insert and the credit
  // come from the pins late in the cycle, so they only select between
  // values that are ready by then.
  assign read_index_advanced = (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign used_written        = used + write_valid;
  assign reserved_kept       = reserved + reserve - release_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      used        <= '0;
      reserved    <= '0;
      credits     <= 5'd0;
    end else begin
      if (write_valid)
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (insert)
        read_index <= read_index_advanced;
      used     <= insert ? used_written - 1'b1 : used_written;
      reserved <= insert ? reserved_kept - 1'b1 : reserved_kept;
      if (credit_take && !insert)
        credits <= credits + 5'd1;
      else if (insert && !credit_take)
        credits <= credits - 5'd1;
    end
  end

  // The root reserves an entry for every chunk it emits, because the fold
  // and compaction behind it cannot stall
  assign space = reserved < (INDEX_WIDTH + 1)'(DEPTH);

  // Store words
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [211:0] stored;

    sju_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == e[INDEX_WIDTH-1:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e])
      stored <= write_entry;

    assign entry[e] = stored;
  end

  assign request = (used != '0) & (credits != 5'd0);

  // Read the head, from built entries only, and pack its kept elements
  // from element 0 with the rest zero
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == e[INDEX_WIDTH-1:0])
        head = entry[e];
    end
  end
  assign keep = head[195:192];

  assign position[0] = 2'd0;
  assign position[1] = {1'b0, keep[0]};
  assign position[2] = {1'b0, keep[0]} + {1'b0, keep[1]};
  assign position[3] = {1'b0, keep[0]} + {1'b0, keep[1]} + {1'b0, keep[2]};

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      packed_element[o] = 48'd0;
      for (int i = 0; i < 4; i++) begin
        if (keep[i] && position[i] == o[1:0])
          packed_element[o] = packed_element[o] | head[48*i +: 48];
      end
    end
  end

  assign head_word = {head[211:196], packed_element};

  // Judge each cycle CHECK_DELAY cycles later, and only if the tile was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst === 1'b0 && (write_valid && used >= (INDEX_WIDTH + 1)'(DEPTH) && !insert) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

  // A tile holds at most 31 credits
  a_credit_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst === 1'b0 && (credit_take && credits == 5'd31 && !insert) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

endmodule
