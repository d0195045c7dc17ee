// Job sequencer
module sju_job_sequencer #(
  parameter int TILES_PER_COLUMN = 4
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,

  // Descriptor head of the job port
  input  logic            head_valid,
  input  logic [63:0]     head_data,
  output logic            head_pop,

  // Rows finished, per column and tile position
  input  logic [3:0][3:0] tile_done,

  // Descriptor toward one column base
  output logic [3:0]      forward_valid,
  output logic [1:0]      forward_tile,
  output logic [1:0]      forward_stream,
  output logic [37:0]     forward_address,
  output logic [10:0]     forward_chunks,
  output logic [1:0]      forward_fill,
  output logic            forward_nonzero,
  output logic            forward_job_end,
  output logic [11:0]     forward_row,
  output logic [3:0]      forward_mask,

  output logic            busy
);

  // Tiles are ordered k * 4 + c, so consecutive choices fall in different columns
  localparam int TILES = 4 * TILES_PER_COLUMN;

  logic [TILES-1:0][1:0] jobs;
  logic [TILES-1:0][1:0] jobs_next;
  logic [TILES-1:0]      assigned;
  logic [TILES-1:0]      finished;
  logic [TILES-1:0]      idle_tile;
  logic [TILES-1:0]      open_tile;
  logic [TILES-1:0]      from_pointer;
  logic [TILES-1:0]      chosen;
  logic [3:0]            chosen_index;
  logic                  any_open;
  logic [TILES-1:0]      above_chosen;
  logic                  in_job;
  logic [1:0]            stream;
  logic [1:0]            job_column;
  logic [1:0]            job_tile;
  logic [3:0]            job_mask;
  logic [11:0]           job_row;
  logic                  accept;
  logic                  start;
  logic [1:0]            column_now;
  logic [1:0]            tile_now;
  logic [1:0]            stream_now;
  logic [3:0]            mask_now;
  logic [11:0]           row_now;
  logic                  nonzero;
  logic                  job_end;
  logic [12:0]           count_less;
  logic [72:0]           forward_next;

  // Descriptor fields
  logic [37:0] head_address;
  logic [12:0] head_count;
  logic [11:0] head_row;
  logic        head_last;

  assign head_address = head_data[37:0];
  assign head_count   = head_data[50:38];
  assign head_row     = head_data[62:51];
  assign head_last    = head_data[63];

  // Prefer an idle tile, then one with a single job, rotating from the pointer
  for (genvar index = 0; index < TILES; index++) begin : g_class
    assign idle_tile[index] = jobs[index] == 2'd0;
    assign open_tile[index] = jobs[index] != 2'd2;
  end

  function automatic logic [TILES-1:0] first_of(logic [TILES-1:0] mask);
    logic [TILES-1:0] result;
    logic             seen;
    result = '0;
    seen   = 1'b0;
    for (int index = 0; index < TILES; index++) begin
      result[index] = mask[index] & ~seen;
      seen          = seen | mask[index];
    end
    return result;
  endfunction

  always_comb begin : choose
    logic [TILES-1:0] preferred;
    preferred = idle_tile != '0 ? idle_tile : open_tile;
    if ((preferred & from_pointer) != '0) begin
      chosen = first_of(preferred & from_pointer);
    end else begin
      chosen = first_of(preferred);
    end
  end

  always_comb begin
    chosen_index = '0;
    for (int index = 0; index < TILES; index++) begin
      chosen_index |= {4{chosen[index]}} & 4'(index);
    end
  end

  assign any_open = open_tile != '0;

  // The pointer is a mask of the tiles after the last one chosen
  always_comb begin : mark_after
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < TILES; index++) begin
      above_chosen[index] = seen;
      seen                = seen | chosen[index];
    end
  end

  // Take a descriptor, and for the first one of a job a tile with a free slot
  assign start    = ~in_job;
  assign accept   = head_valid & (in_job | any_open);
  assign head_pop = accept;

  assign column_now = in_job ? job_column : chosen_index[1:0];
  assign tile_now   = in_job ? job_tile : chosen_index[3:2];
  assign stream_now = in_job ? stream : 2'd0;
  assign row_now    = in_job ? job_row : head_row;
  assign nonzero    = head_count != 13'd0;
  assign mask_now   = (in_job ? job_mask : 4'd0) | ({3'd0, nonzero} << stream_now);
  assign job_end    = head_last | stream_now == 2'd3;
  assign count_less = head_count - 13'd1;

  // Job being collected
  sju_gated_reset_bank #(.WIDTH(23)) u_job (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (accept),
    .d       ({~job_end, stream_now + 2'd1, column_now, tile_now, mask_now, row_now}),
    .q       ({in_job, stream, job_column, job_tile, job_mask, job_row})
  );

  sju_gated_reset_bank #(
    .WIDTH       (TILES),
    .RESET_VALUE ('1)
  ) u_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  (accept & start),
    .d       (above_chosen != '0 ? above_chosen : '1),
    .q       (from_pointer)
  );

  // Count jobs per tile: running and queued
  for (genvar index = 0; index < TILES; index++) begin : g_jobs
    assign assigned[index]  = accept & start & chosen[index];
    assign finished[index]  = tile_done[index % 4][index / 4];
    assign jobs_next[index] = jobs[index] + 2'(assigned[index]) - 2'(finished[index]);
  end

  sju_gated_reset_bank #(.WIDTH(2 * TILES)) u_jobs (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (core_reset),
    .enable  ((accept & start) | finished != '0),
    .d       (jobs_next),
    .q       (jobs)
  );

  // Forward register toward the column bases
  always_ff @(posedge clk) begin
    if (core_reset) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= {4{accept}} & (4'd1 << column_now);
    end
  end

  assign forward_next = {tile_now, stream_now, head_address, count_less[12:2], count_less[1:0],
                         nonzero, job_end, row_now, mask_now};

  sju_gated_bank #(.WIDTH(73)) u_forward (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (forward_next),
    .q       ({forward_tile, forward_stream, forward_address, forward_chunks, forward_fill,
               forward_nonzero, forward_job_end, forward_row, forward_mask})
  );

  always_comb begin
    busy = in_job | forward_valid != '0;
    for (int index = 0; index < TILES; index++) begin
      busy = busy | jobs[index] != 2'd0;
    end
  end

  // Judge each cycle CHECK_DELAY cycles later, and only if the core was out
  // of reset then and still is. A reset that is on at the block's pins from
  // the start reaches every unit within that time, so a random or unknown
  // start is never judged.
  localparam int CHECK_DELAY = 8;

  // A tile finishes only jobs that it was given
  for (genvar index = 0; index < TILES; index++) begin : g_check
    a_done_counted : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
      $past(core_reset === 1'b0 && (jobs[index] == 2'd0 && tile_done[index % 4][index / 4]) !== 1'b0,
            CHECK_DELAY) !== 1'b1);
  end

endmodule
