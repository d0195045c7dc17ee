// Leaf output queue
module sju_chunk_queue #(
  parameter int DEPTH       = 2,
  parameter int INDEX_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             reserve,
  output logic             space,

  input  logic             write_valid,
  input  logic             write_end,
  input  logic [3:0][48:0] write_elements,

  output logic             head_valid,
  output logic             head_end,
  output logic [3:0][48:0] head_elements,
  input  logic             pop
);

  logic [INDEX_WIDTH-1:0]    write_index;
  logic [INDEX_WIDTH-1:0]    read_index;
  logic [INDEX_WIDTH:0]      used;
  logic [INDEX_WIDTH:0]      reserved;
  logic [DEPTH-1:0]          entry_end;
  logic [DEPTH-1:0][3:0][48:0] entry_elements;
  logic [DEPTH-1:0]          entry_clk;

  // Count entries and reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      used        <= '0;
      reserved    <= '0;
    end else begin
      if (write_valid)
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      used     <= used + write_valid - pop;
      reserved <= reserved + reserve - pop;
    end
  end

  // A step reserves its entry when it is chosen, three cycles before the
  // write, because the merge pipeline cannot stall
  assign space = reserved < (INDEX_WIDTH + 1)'(DEPTH);

  // Store entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    sju_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == e[INDEX_WIDTH-1:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [3:0][48:0] elements;
    logic             row_end;

    always_ff @(posedge entry_clk[e]) begin
      elements  <= write_elements;
      row_end   <= write_end;
    end

    assign entry_elements[e]  = elements;
    assign entry_end[e]       = row_end;
  end

  // Read the head. The loop reads only built entries, since the index
  // range is larger than the depth.
  always_comb begin
    head_end      = 1'b0;
    head_elements = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == e[INDEX_WIDTH-1:0]) begin
        head_end      = entry_end[e];
        head_elements = entry_elements[e];
      end
    end
  end

  assign head_valid = used != '0;

  // Judge each cycle CHECK_DELAY cycles later, and only if the tile was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst === 1'b0 && (write_valid && used >= (INDEX_WIDTH + 1)'(DEPTH) && !pop) !== 1'b0,
          CHECK_DELAY) !== 1'b1);

endmodule
