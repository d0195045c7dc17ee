// Match, fold and compaction
module sju_fold (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_end,
  input  logic [3:0][48:0] in_elements,
  input  logic [1:0][11:0] job_row,

  output logic             release_slot,
  output logic             write_valid,
  output logic [211:0]     write_entry
);

  logic             current_valid;
  logic             current_end;
  logic             row_job;
  logic [3:0][48:0] current;
  logic             current_clk;
  logic             previous_valid;
  logic [16:0]      previous_key;
  logic             previous_clk;
  logic             last_sent;

  logic             resolve;
  logic             look_ahead;
  logic [7:0]       equal;
  logic [3:0]       keep;
  logic [3:0]       ahead_keep;
  logic             is_last;
  logic             write_chunk;
  logic             write_empty;
  logic [3:0][2:0]  run;

  logic             fold_valid;
  logic             fold_last;
  logic             fold_index;
  logic [3:0]       fold_keep;
  logic [3:0][2:0]  fold_run;
  logic [3:0][15:0] fold_coordinate;
  logic [3:0][31:0] fold_value;
  logic             fold_clk;

  logic [6:0][31:0] term;
  logic [3:0][31:0] sum;
  logic [3:0][47:0] element;
  logic [2:0]       count;
  logic             sum_valid;
  logic [211:0]     sum_entry;
  logic             sum_clk;

  // Hold each chunk until the next chunk of its row, or its row end, is here
  assign resolve    = current_valid & (current_end | in_valid);
  assign look_ahead = in_valid & !current_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_end   <= 1'b0;
    end else begin
      current_valid <= in_valid | (current_valid & !resolve);
      if (in_valid)
        current_end <= in_end;
    end
  end

  sju_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk)
    current <= in_elements;

  // Compare whole keys of neighbours: equal[0] is the previous chunk's
  // last element against element 0, equal[4] element 3 against the next
  // chunk's element 0, and so on. Pads carry key 1ffff and never match a
  // real element.
  assign equal[0] = previous_valid & (current[0][16:0] == previous_key);
  assign equal[1] = current[1][16:0] == current[0][16:0];
  assign equal[2] = current[2][16:0] == current[1][16:0];
  assign equal[3] = current[3][16:0] == current[2][16:0];
  assign equal[4] = look_ahead & (in_elements[0][16:0] == current[3][16:0]);
  assign equal[5] = look_ahead & (in_elements[1][16:0] == in_elements[0][16:0]);
  assign equal[6] = look_ahead & (in_elements[2][16:0] == in_elements[1][16:0]);
  assign equal[7] = look_ahead & (in_elements[3][16:0] == in_elements[2][16:0]);

  // Keep the first element of each run
  for (genvar i = 0; i < 4; i++) begin : g_keep
    assign keep[i]       = !current[i][16] & !equal[i];
    assign ahead_keep[i] = !in_elements[i][16] & !equal[i + 4];
  end

  // Element i gathers the next one, two or three positions of its run
  for (genvar i = 0; i < 4; i++) begin : g_run
    assign run[i][0] = equal[i + 1];
    assign run[i][1] = equal[i + 1] & equal[i + 2];
    assign run[i][2] = equal[i + 1] & equal[i + 2] & equal[i + 3];
  end

  // Put the row end on the last write. A next chunk that holds a pad ends
  // the real elements, so if it keeps nothing this chunk is the last write.
  assign is_last     = current_end | (look_ahead & in_elements[3][16] & (ahead_keep == 4'd0));
  assign write_chunk = resolve & (keep != 4'd0) & !last_sent;
  assign write_empty = resolve & current_end & (keep == 4'd0) & !last_sent;
  assign release_slot = resolve & !write_chunk & !write_empty;

  // A row whose streams are not ascending still ends in exactly one last
  // word: writes after it are dropped, and a row end without one writes an
  // empty word. Rows leave the root in job order, so the job entry of the
  // current row is a toggle.
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      last_sent      <= 1'b0;
      row_job        <= 1'b0;
    end else if (resolve) begin
      previous_valid <= !current_end;
      last_sent      <= !current_end & (last_sent | (write_chunk & is_last));
      row_job        <= row_job ^ current_end;
    end
  end

  sju_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk)
    previous_key <= current[3][16:0];

  // Register the fold decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
      fold_last  <= 1'b0;
      fold_index <= 1'b0;
      fold_keep  <= 4'd0;
      fold_run   <= '0;
    end else begin
      fold_valid <= write_chunk | write_empty;
      fold_last  <= is_last;
      fold_index <= row_job;
      fold_keep  <= write_empty ? 4'd0 : keep;
      fold_run   <= run;
    end
  end

  sju_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_fold_data
    always_ff @(posedge fold_clk) begin
      fold_coordinate[i] <= current[i][15:0];
      fold_value[i]      <= current[i][48:17];
    end
  end

  // Sum each run modulo 2^32. The look-ahead values are read from the
  // current chunk register, which holds the next chunk by now.
  assign term[0] = fold_value[0];
  assign term[1] = fold_value[1];
  assign term[2] = fold_value[2];
  assign term[3] = fold_value[3];
  assign term[4] = current[0][48:17];
  assign term[5] = current[1][48:17];
  assign term[6] = current[2][48:17];

  for (genvar i = 0; i < 4; i++) begin : g_sum
    assign sum[i] = term[i]
                  + (fold_run[i][0] ? term[i + 1] : 32'd0)
                  + (fold_run[i][1] ? term[i + 2] : 32'd0)
                  + (fold_run[i][2] ? term[i + 3] : 32'd0);
    assign element[i] = {sum[i], fold_coordinate[i]};
  end

  // Register the folded chunk with its keep mask, then write it. The sums
  // get a cycle of their own, and the output queue packs the kept elements
  // as it reads.
  assign count = {2'b00, fold_keep[0]} + {2'b00, fold_keep[1]}
               + {2'b00, fold_keep[2]} + {2'b00, fold_keep[3]};

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= fold_valid;
  end

  sju_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum_entry <= {fold_last, job_row[fold_index], count, fold_keep, element};

  assign write_valid = sum_valid;
  assign write_entry = sum_entry;

endmodule
