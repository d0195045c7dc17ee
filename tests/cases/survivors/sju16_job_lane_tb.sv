// Back-to-back jobs on one column's job lane
module sju16_job_lane_tb;
  import sju_model_pkg::*;

  localparam int LANES = 8;
  localparam real PERIOD_NS = 0.68;
  localparam real RING_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic job_valid = 1'b0;
  wire job_ready;
  logic [63:0] job_data = '0;
  wire [7:0] fetch_valid;
  logic [7:0] fetch_ready = '0;
  wire [8*48-1:0] fetch_data;
  logic [7:0] rsp_valid = '0;
  logic [8*202-1:0] rsp_data = '0;
  wire [7:0] out_valid;
  wire [8*209-1:0] out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [16:0] scan_out;

  sju_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .out_valid(out_valid),
    .out_ready(8'hFF),
    .out_data(out_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  longint edge_count = 0;

  function automatic void fail(string reason);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, reason);
  endfunction

  // Memory of chunks, the responses due (key edge * 8 + lane) and the words
  // returned
  bit [191:0] memory[longint];
  bit [201:0] due[longint];
  word_t returned[int][$];
  int returned_lane[int];
  int returned_source[int];
  longint job_taken_edge = -1;
  longint next_address = 64'h100;

  // Sample the handshakes at each edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (job_valid && job_ready)
      job_taken_edge = edge_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fetch_valid[lane] && fetch_ready[lane]) begin
        bit [47:0] request;
        request = fetch_data[48*lane +: 48];
        if (!memory.exists(request[37:0]))
          fail($sformatf("lane %0d requested address %0h, which holds no chunk", lane, request[37:0]));
        due[(edge_count + 5) * LANES + lane] = {request[47:38], memory[request[37:0]]};
      end
      if (out_valid[lane]) begin
        bit [208:0] word;
        int row;
        word = out_data[209*lane +: 209];
        row = word[206:195];
        returned[row].push_back(word[207:0]);
        returned_lane[row] = lane;
        returned_source[row] = word[208];
      end
    end
  end

  // Drive the responses due at the next edge, so that a request taken at
  // edge n is answered at edge n + 4
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (due.exists((edge_count + 1) * LANES + lane)) begin
        rsp_valid[lane] = 1'b1;
        rsp_data[202*lane +: 202] = due[(edge_count + 1) * LANES + lane];
      end else begin
        rsp_valid[lane] = 1'b0;
        rsp_data[202*lane +: 202] = '0;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // A job of one stream with the given number of elements
  function automatic sju_job make_job(bit [11:0] row, int count);
    sju_job job;
    sju_stream stream;
    job = new(row, row);
    stream = new(row, 0);
    stream.job_id = row;
    stream.count = count;
    stream.address = next_address;
    for (int i = 0; i < count; i++)
      stream.elements.push_back(make_element(16 * row + 3 * i + 1, 1000 * row + i));
    for (int chunk = 0; chunk < stream.chunks(); chunk++)
      memory[next_address + chunk] = stream.chunk_data(chunk);
    next_address += stream.chunks() + 8;
    job.streams.push_back(stream);
    job.compute();
    return job;
  endfunction

  // Offer one descriptor and return once it is taken
  task automatic send(sju_job job, int bound);
    job_valid = 1'b1;
    job_data = job.descriptor(0);
    for (int waited = 0; waited < bound; waited++) begin
      @(posedge clk);
      if (job_valid && job_ready) break;
    end
    #(PERIOD_NS / 4.0);
    if (job_taken_edge != edge_count) fail($sformatf("job of row %0d not taken within %0d cycles", job.row, bound));
    job_valid = 1'b0;
  endtask

  // Wait for a row's last word and check where it came from
  task automatic expect_row(sju_job job, int lane, int source, int bound, string what);
    for (int waited = 0; waited < bound; waited++) begin
      if (returned.exists(job.row) && returned[job.row].size() > 0 && returned[job.row][$][207]) break;
      cycles(1);
    end
    if (!returned.exists(job.row) || returned[job.row].size() == 0 || !returned[job.row][$][207]) begin
      fail($sformatf("%s: row %0d did not return within %0d cycles", what, job.row, bound));
      return;
    end
    if (returned_lane[job.row] != lane || returned_source[job.row] != source)
      fail($sformatf("%s: row %0d came on lane %0d source %0d, expected lane %0d source %0d",
                     what, job.row, returned_lane[job.row], returned_source[job.row], lane, source));
    if (returned[job.row].size() != job.expected.size())
      fail($sformatf("%s: row %0d gave %0d words, expected %0d", what, job.row, returned[job.row].size(), job.expected.size()));
    else
      foreach (job.expected[i])
        if (returned[job.row][i] != job.expected[i])
          fail($sformatf("%s: row %0d word %0d is %s, expected %s", what, job.row, i,
                         word_text(returned[job.row][i]), word_text(job.expected[i])));
    $display("job lane: %s, row %0d on lane %0d source %0d", what, job.row, lane, source);
  endtask

  initial begin
    sju_job first[16];
    sju_job job_a;
    sju_job job_b;
    sju_job job_c;
    longint edge_b;

    $display("job lane: start, %0d tiles a column", `SJU_TILES_PER_COLUMN);
    if (`SJU_TILES_PER_COLUMN != 4) begin
      $display("BENCH FAIL");
      $error("job lane: the case needs tile (0,3), so SJU_TILES_PER_COLUMN must be 4");
      $finish;
    end
    cycles(120);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int waited = 0; waited < 3000 && job_ready !== 1'b1; waited++) cycles(1);
    if (job_ready !== 1'b1) fail("job_ready did not rise after reset");

    // Fill every tile with one job while no fetch is taken. Tiles are
    // chosen in the order 4k + c, so job i goes to tile (i mod 4, i div 4).
    // The jobs of tiles (0,2) and (0,3) are empty and finish, the others
    // wait for their chunks.
    for (int i = 0; i < 16; i++) begin
      first[i] = make_job(12'(i + 1), (i == 8 || i == 12) ? 0 : 6);
      send(first[i], 50);
    end
    expect_row(first[8], 0, 1, 500, "empty job on tile (0,2)");
    expect_row(first[12], 1, 1, 500, "empty job on tile (0,3)");
    cycles(20);

    // Tiles (0,2) and (0,3) are the only idle ones. The next job goes to
    // (0,2), so the turn then starts after it.
    job_a = make_job(12'd100, 0);
    send(job_a, 50);
    expect_row(job_a, 0, 1, 500, "job A on tile (0,2)");
    cycles(20);

    // Job B goes to (0,3) and job C, in the next cycle, back to (0,2). On
    // the job lane C follows B one cycle behind, so tile (0,2) passes B
    // north while it takes C.
    job_b = make_job(12'd101, 0);
    job_c = make_job(12'd102, 0);
    send(job_b, 50);
    edge_b = job_taken_edge;
    job_valid = 1'b1;
    job_data = job_c.descriptor(0);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    job_valid = 1'b0;
    if (job_taken_edge != edge_b + 1)
      fail("jobs B and C were not taken at consecutive edges, so the lane case was not reached");
    expect_row(job_b, 1, 1, 500, "job B on tile (0,3), one cycle ahead of C");
    expect_row(job_c, 0, 1, 500, "job C on tile (0,2), one cycle behind B");

    // Let the waiting tiles fetch, and check every row
    fetch_ready = '1;
    for (int i = 0; i < 16; i++)
      if (i != 8 && i != 12)
        expect_row(first[i], 2 * (i % 4) + (i / 4) % 2, i / 8, 2000, $sformatf("job on tile (%0d,%0d)", i % 4, i / 4));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("job lane: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL");
    $error("job lane: watchdog");
    $finish;
  end

endmodule
