// Leaf network environment for survivor 19
module survivor19_formal (
  input  logic                  clk,
  input  logic                  job_write_next,
  input  logic [15:0]           job_fields_next,
  input  logic [3:0]            head_load_next,
  input  logic [3:0]            head_end_next,
  input  logic [3:0][1:0]       head_fill_next,
  input  logic [3:0][3:0][48:0] head_elements_next,
  input  logic [1:0]            space_next
);

  logic [1:0]            startup = 2'd0;
  logic                  rst;
  logic                  job_write;
  logic [15:0]           job_fields;
  logic [1:0]            job_count;
  logic [1:0][11:0]      job_row;
  logic [1:0][3:0]       job_mask;
  logic [1:0]            space;

  logic [3:0]            head_valid;
  logic [3:0]            head_end;
  logic [3:0][1:0]       head_fill;
  logic [3:0][3:0]       head_pad;
  logic [3:0][3:0][48:0] head_elements;
  logic [3:0][16:0]      head_last;
  logic [3:0]            taken_end;
  logic [3:0][16:0]      taken_last;

  logic [3:0]            take;
  logic [1:0]            reserve;
  logic [1:0]            out_valid;
  logic                  out_end;
  logic [3:0][48:0]      out_elements;
  logic [3:0][48:0]      mutant_elements;

  // Probes into the network, connected after flattening
  logic                  probe_swap;
  logic [1:0]            probe_read_a;
  logic [1:0]            probe_read_b;
  logic [3:0][48:0]      probe_mid_lower;
  logic [3:0][48:0]      probe_mid_upper;

  // Hold the reset for the first three cycles
  always_ff @(posedge clk) begin
    if (startup != 2'd3)
      startup <= startup + 2'd1;
  end

  assign rst = startup != 2'd3;

  // Register every free input, so that it changes at clock edges only
  always_ff @(posedge clk) begin
    job_write  <= job_write_next & !rst;
    job_fields <= job_fields_next;
    space      <= space_next;
  end

  sju_job_table u_job_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .write_valid  (job_write),
    .write_fields (job_fields),
    .count        (job_count),
    .row          (job_row),
    .mask         (job_mask)
  );

  // Heads as the stream buffers present them: stable until taken, empty
  // for at least one cycle after a take, pads and last key from the fill
  for (genvar s = 0; s < 4; s++) begin : g_head
    always_ff @(posedge clk) begin
      if (rst)
        head_valid[s] <= 1'b0;
      else
        head_valid[s] <= head_valid[s] ? !take[s] : head_load_next[s];
      if (!head_valid[s]) begin
        head_end[s]      <= head_end_next[s];
        head_fill[s]     <= head_fill_next[s];
        head_elements[s] <= head_elements_next[s];
      end
    end

    always_comb begin
      case (head_fill[s])
        2'd0:    head_pad[s] = 4'b1110;
        2'd1:    head_pad[s] = 4'b1100;
        2'd2:    head_pad[s] = 4'b1000;
        default: head_pad[s] = 4'b0000;
      endcase
    end

    assign head_last[s] = head_pad[s][3] ? 17'h1ffff : head_elements[s][3][16:0];

    // Remember the last chunk taken from the stream
    always_ff @(posedge clk) begin
      if (rst) begin
        taken_end[s] <= 1'b1;
      end else if (take[s]) begin
        taken_end[s]  <= head_end[s];
        taken_last[s] <= head_last[s];
      end
    end
  end

  // Assume what the specification and the column stop give a head
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (head_valid[s]) begin
        for (int i = 0; i < 4; i++)
          assume (head_elements[s][i][16] == 1'b0);
        for (int i = 1; i < 4; i++)
          if (!head_pad[s][i])
            assume (head_elements[s][i][16:0] > head_elements[s][i-1][16:0]);
        if (!head_end[s])
          assume (head_fill[s] == 2'd3);
        if (!taken_end[s])
          assume (head_elements[s][0][16:0] > taken_last[s]);
      end
    end
  end

  // Assume at most two jobs for each leaf, the running and the queued one
  always_comb begin
    if (job_write) begin
      assume (2'(job_count - probe_read_a) <= 2'd1);
      assume (2'(job_count - probe_read_b) <= 2'd1);
    end
  end

  sju_leaf_pair u_leaves (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .job_count     (job_count),
    .job_mask      (job_mask),
    .head_valid    (head_valid),
    .head_end      (head_end),
    .head_pad      (head_pad),
    .head_elements (head_elements),
    .head_last     (head_last),
    .take          (take),
    .space         (space),
    .reserve       (reserve),
    .out_valid     (out_valid),
    .out_end       (out_end),
    .out_elements  (out_elements)
  );

  // The mutant's level 3 on the same registers. The mutation reaches
  // out_elements alone, so both networks hold the same state.
  sju_merge_back_mutant u_mutant_back (
    .mid_lower (probe_mid_lower),
    .mid_upper (probe_mid_upper),
    .lower     (mutant_elements),
    .upper     ()
  );

  // Check every chunk that the network writes
  always_comb begin
    if (!rst && out_valid != 2'b00) begin
      a_no_swap : assert (!probe_swap);
      a_same_chunk : assert (mutant_elements == out_elements);
    end
  end

  // Show that merged chunks are written at all
  always_comb begin
    c_merge_a : cover (!rst && out_valid[0] && !out_end);
    c_merge_b : cover (!rst && out_valid[1] && !out_end);
  end

endmodule
