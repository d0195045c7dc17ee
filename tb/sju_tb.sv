// Join unit testbench
module sju_tb;
  import sju_model_pkg::*;

  localparam int LANES = 8;
  localparam int TILE_IDS = 16;
  localparam int MAX_LATENCY = 64;

  // Ports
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
  logic [7:0] out_ready = '0;
  wire [8*209-1:0] out_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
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
    .out_ready(out_ready),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register addresses
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_DROP_LANE = 8'h02;
  localparam bit [7:0] REG_DROP_UNSOLICITED = 8'h03;
  localparam bit [7:0] REG_ROWS_DONE = 8'h04;
  localparam bit [7:0] REG_SCRATCH = 8'h05;

  // Run settings
  string test_name = "sustained";
  int seed = 1;
  real period_ns = 0.68;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.3;
  bit configured = 1'b0;

  sju_random core_random;
  sju_random ring_random;
  sju_random job_random;

  // Errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string reason);
    errors++;
    $display("ERROR t=%0t: %s", $time, reason);
    if (errors == 1) first_error = reason;
    if (errors >= 10) begin
      $display("BENCH FAIL %s", first_error);
      $error("sju_tb: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    // a failed run also ends on $error, so every simulator exits with a fault
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("sju_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Clocks
  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int reset_edges = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
  end

  longint ring_cycle_count = 0;
  always @(posedge ring_clk) ring_cycle_count <= ring_cycle_count + 1;

  // Jobs, streams and the memory of chunks
  sju_job jobs_by_id[int];
  sju_stream streams_by_id[int];
  int owner[longint];
  sju_job source_jobs[$];
  sju_job pending[$];
  int next_job_id = 0;
  int next_stream_id = 0;
  longint allocation_next = 64'h0000_0100;

  // Tile bookkeeping, tile id = 4 * column + position
  int max_position = -1;
  bit outstanding[TILE_IDS][4][2];
  int slot_next[TILE_IDS][4];
  word_t open_words[TILE_IDS][$];
  int rows_done = 0;
  int longest_row = 1;
  int rows_since_reset = 0;
  int interleaved_same_row = 0;

  // Response schedule, key = edge * 8 + lane
  typedef enum int {RSP_REAL, RSP_LANE, RSP_UNSOLICITED, RSP_JUNK} response_kind_t;
  typedef struct {
    bit [201:0] data;
    response_kind_t kind;
    int tile;
    int stream;
    int slot;
  } response_t;
  response_t rsp_schedule[longint];
  int latency_min = 4;
  int latency_max = 4;
  int late_percent = 0;
  bit rsp_junk = 1'b0;
  int drop_lane_expected = 0;
  int drop_unsolicited_expected = 0;
  int lane_inject_percent = 0;

  // Ready generators
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_BURSTY} ready_mode_t;
  ready_mode_t fetch_mode = READY_HIGH;
  ready_mode_t out_mode = READY_HIGH;
  int fetch_percent = 50;
  int out_percent = 50;
  int fetch_allow[LANES];
  int out_allow[LANES];
  int fetch_burst_left[LANES];
  bit fetch_burst_level[LANES];
  int out_burst_left[LANES];
  bit out_burst_level[LANES];
  bit toggle_level = 1'b0;

  // Job source and handshake state
  int job_gap_percent = 0;
  bit job_taken_last = 1'b0;
  bit fetch_held[LANES];
  bit [47:0] fetch_held_word[LANES];
  bit out_held[LANES];
  bit [208:0] out_held_word[LANES];
  bit first_reset_done = 1'b0;
  int held_into_reset = 0;
  bit expect_job_ready_low = 1'b0;
  string job_ready_low_reason = "";
  int jobs_taken_total = 0;

  // Measurement
  bit measuring = 1'b0;
  longint measure_cycles = 0;
  longint chunks_measured[TILE_IDS];
  bit out_back_to_back = 1'b0;
  bit fetch_back_to_back = 1'b0;
  bit out_taken_last[LANES];
  bit fetch_taken_last[LANES];

  // Request log for the refill order run
  bit log_requests = 1'b0;
  int logged_tile[$];
  int logged_stream[$];
  int logged_chunk[$];

  // Responses kept back until the bench answers them, and the edge at
  // which each lane's allowance ran out
  bit defer_responses = 1'b0;
  response_t deferred[$];
  longint deferred_edge[$];
  int deferred_lane[$];
  longint fetch_low_edge[LANES];

  // Progress watchdog
  longint last_progress = 0;
  bit watchdog_paused = 1'b0;
  int watchdog_cycles = 6000;

  // Job generation settings
  int gen_streams_min = 1;
  int gen_streams_max = 4;
  int gen_count_min = 0;
  int gen_count_max = 40;
  int gen_cluster_percent = 60;
  int gen_zero_percent = 5;
  int gen_same_row_percent = 5;
  int gen_no_last_percent = 0;
  bit [11:0] last_row = 12'd0;

  // Memory allocation of streams
  function automatic longint allocate(int chunks);
    longint address;
    if (job_random.chance(2) && allocation_next < 64'h0_FFFF_FF00) allocation_next = 64'h0_FFFF_FFF0 - longint'(job_random.range(0, 8));
    if (job_random.chance(2) && allocation_next < 64'h30_0000_0000) allocation_next += longint'(job_random.next()) << 4;
    address = allocation_next;
    allocation_next += longint'(chunks + job_random.range(0, 3));
    return address;
  endfunction

  function automatic int unsigned random_value();
    int choice;
    choice = job_random.range(0, 9);
    case (choice)
      0: return job_random.range(0, 15);
      1: return 32'hFFFF_FFFF - job_random.range(0, 15);
      2: return 32'h8000_0000 + job_random.range(0, 3);
      3: return 32'h7FFF_FFFF - job_random.range(0, 3);
      default: return job_random.next();
    endcase
  endfunction

  function automatic sju_stream new_stream(int index);
    sju_stream stream;
    stream = new(next_stream_id, index);
    next_stream_id++;
    streams_by_id[stream.id] = stream;
    return stream;
  endfunction

  // Add a stream with the given coordinates and values
  function automatic sju_stream add_stream(sju_job job, int coordinates[$], int unsigned values[$]);
    sju_stream stream;
    stream = new_stream(job.streams.size());
    stream.job_id = job.id;
    stream.count = coordinates.size();
    foreach (coordinates[i]) begin
      int unsigned value;
      value = (i < values.size()) ? values[i] : random_value();
      stream.elements.push_back(make_element(coordinates[i], value));
    end
    for (int i = 0; i < 3; i++) stream.pads[i] = {job_random.next(), job_random.next()};
    job.streams.push_back(stream);
    return stream;
  endfunction

  // Place every stream of the job in memory and compute its result
  function automatic void place_job(sju_job job);
    foreach (job.streams[s]) begin
      sju_stream stream;
      stream = job.streams[s];
      if (!stream.ascending()) fail($sformatf("bench error: stream %0d of job %0d is not ascending", s, job.id));
      if (stream.count == 0) begin
        stream.address = {job_random.next(), job_random.next()} & 64'h3F_FFFF_FFFF;
      end else begin
        stream.address = allocate(stream.chunks());
        for (int chunk = 0; chunk < stream.chunks(); chunk++) owner[stream.address + chunk] = stream.id;
      end
    end
    foreach (job.ignored_rows[i]) job.ignored_rows[i] = job_random.chance(70) ? job_random.next() : job.row;
    job.compute();
    if (job.expected.size() > longest_row) longest_row = job.expected.size();
  endfunction

  function automatic sju_job new_job(bit [11:0] row);
    sju_job job;
    job = new(next_job_id, row);
    next_job_id++;
    jobs_by_id[job.id] = job;
    last_row = row;
    return job;
  endfunction

  // Coordinates: strictly ascending, spread over the range or drawn from a shared window
  function automatic void spread_coordinates(int count, ref int coordinates[$]);
    int previous;
    int gap;
    coordinates.delete();
    if (count == 0) return;
    gap = (65536 / count) * 2 - 1;
    if (gap < 1) gap = 1;
    previous = job_random.range(0, 65535 / count) - 1;
    for (int i = 0; i < count; i++) begin
      int limit;
      int coordinate;
      limit = 65535 - (count - 1 - i);
      coordinate = previous + 1 + job_random.range(0, gap - 1);
      if (coordinate > limit) coordinate = previous + 1;
      coordinates.push_back(coordinate);
      previous = coordinate;
    end
  endfunction

  function automatic void window_coordinates(int count, int base, int size, ref int coordinates[$]);
    int needed;
    coordinates.delete();
    needed = count;
    for (int position = 0; position < size && needed > 0; position++) begin
      if (job_random.range(0, size - position - 1) < needed) begin
        coordinates.push_back(base + position);
        needed--;
      end
    end
  endfunction

  // Pads that look like real elements
  function automatic void tricky_pads(sju_job job);
    foreach (job.streams[s]) begin
      sju_stream stream;
      int mode;
      stream = job.streams[s];
      if (stream.count == 0) continue;
      mode = job_random.range(0, 5);
      for (int i = 0; i < 3; i++) begin
        case (mode)
          0: stream.pads[i][15:0] = stream.elements[stream.count-1][15:0];
          1: stream.pads[i][15:0] = 16'hFFFF;
          2: stream.pads[i][15:0] = '0;
          3: begin
            sju_stream other;
            other = job.streams[job_random.range(0, job.streams.size() - 1)];
            if (other.count > 0) stream.pads[i][15:0] = other.elements[job_random.range(0, other.count - 1)][15:0];
          end
          default: ;
        endcase
        if (job_random.chance(80)) stream.pads[i][47:16] = job_random.next() | 32'h1;
      end
    end
  endfunction

  function automatic bit [11:0] next_row();
    if (job_random.chance(gen_same_row_percent)) return last_row;
    return job_random.next();
  endfunction

  function automatic int random_count();
    if (job_random.chance(gen_zero_percent)) return 0;
    return job_random.range(gen_count_min, gen_count_max);
  endfunction

  // Random job from the generation settings
  function automatic sju_job random_job();
    sju_job job;
    int stream_count;
    int counts[4];
    int largest;
    bit cluster;
    int window_base;
    int window_size;
    job = new_job(next_row());
    stream_count = job_random.range(gen_streams_min, gen_streams_max);
    largest = 1;
    for (int s = 0; s < stream_count; s++) begin
      counts[s] = random_count();
      if (counts[s] > largest) largest = counts[s];
    end
    cluster = job_random.chance(gen_cluster_percent);
    window_size = largest + job_random.range(0, largest) + job_random.range(0, 4);
    window_base = job_random.range(0, 65536 - window_size);
    for (int s = 0; s < stream_count; s++) begin
      int coordinates[$];
      int unsigned values[$];
      if (cluster) window_coordinates(counts[s], window_base, window_size, coordinates);
      else spread_coordinates(counts[s], coordinates);
      void'(add_stream(job, coordinates, values));
    end
    // make some equal coordinates cancel
    for (int s = 1; s < stream_count; s++) begin
      sju_stream stream;
      sju_stream first;
      stream = job.streams[s];
      first = job.streams[0];
      for (int i = 0; i < stream.count; i++) begin
        if (!job_random.chance(15)) continue;
        for (int j = 0; j < first.count; j++) begin
          if (first.elements[j][15:0] == stream.elements[i][15:0]) begin
            stream.elements[i][47:16] = -first.elements[j][47:16];
            break;
          end
        end
      end
    end
    if (job_random.chance(50)) tricky_pads(job);
    if (stream_count == 4 && job_random.chance(gen_no_last_percent)) job.no_last = 1'b1;
    place_job(job);
    return job;
  endfunction

  function automatic void enqueue(sju_job job);
    source_jobs.push_back(job);
  endfunction

  // Core reset: everything in flight is forgotten
  function automatic void core_reset_begin();
    foreach (pending[i]) begin
      pending[i].dead = 1'b1;
      foreach (pending[i].streams[s]) pending[i].streams[s].dead = 1'b1;
    end
    foreach (source_jobs[i]) begin
      source_jobs[i].dead = 1'b1;
      foreach (source_jobs[i].streams[s]) source_jobs[i].streams[s].dead = 1'b1;
    end
    pending.delete();
    source_jobs.delete();
    for (int t = 0; t < TILE_IDS; t++) begin
      open_words[t].delete();
      for (int s = 0; s < 4; s++) begin
        slot_next[t][s] = 0;
        outstanding[t][s][0] = 1'b0;
        outstanding[t][s][1] = 1'b0;
      end
    end
    drop_lane_expected = 0;
    drop_unsolicited_expected = 0;
    rows_since_reset = 0;
    job_taken_last = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      fetch_held[l] = 1'b0;
      out_held[l] = 1'b0;
    end
  endfunction

  // Ready value of one lane
  function automatic bit ready_value(bit fetch_side, int lane);
    ready_mode_t mode;
    int percent;
    int left;
    bit level;
    mode = fetch_side ? fetch_mode : out_mode;
    percent = fetch_side ? fetch_percent : out_percent;
    left = fetch_side ? fetch_burst_left[lane] : out_burst_left[lane];
    level = fetch_side ? fetch_burst_level[lane] : out_burst_level[lane];
    case (mode)
      READY_HIGH: level = 1'b1;
      READY_LOW: level = 1'b0;
      READY_RANDOM: level = core_random.chance(percent);
      READY_TOGGLE: level = toggle_level;
      default: begin
        if (left <= 0) begin
          level = !level;
          if (level) left = core_random.range(1, 120);
          else if (core_random.chance(20)) left = core_random.range(100, 400);
          else left = core_random.range(1, 6);
        end
        left--;
        if (fetch_side) begin
          fetch_burst_left[lane] = left;
          fetch_burst_level[lane] = level;
        end else begin
          out_burst_left[lane] = left;
          out_burst_level[lane] = level;
        end
      end
    endcase
    return level;
  endfunction

  // Schedule a response on a lane, at most 64 edges after the request
  function automatic bit schedule_response(int lane, longint request_edge, int latency, response_t entry);
    for (longint edge_number = request_edge + latency; edge_number <= request_edge + MAX_LATENCY; edge_number++) begin
      if (!rsp_schedule.exists(edge_number * 8 + lane)) begin
        rsp_schedule[edge_number * 8 + lane] = entry;
        return 1'b1;
      end
    end
    for (longint edge_number = request_edge + latency - 1; edge_number > request_edge; edge_number--) begin
      if (!rsp_schedule.exists(edge_number * 8 + lane)) begin
        rsp_schedule[edge_number * 8 + lane] = entry;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int draw_latency();
    if (latency_max <= latency_min) return latency_min;
    if (core_random.chance(late_percent)) return core_random.range(MAX_LATENCY - 8, MAX_LATENCY);
    return core_random.range(latency_min, latency_max);
  endfunction

  // One fetch request taken at this edge
  function automatic void handle_request(int lane, bit [47:0] request, longint edge_number);
    longint address;
    bit [9:0] tag;
    int fill;
    bit last_chunk;
    int slot;
    int stream_index;
    int position;
    int column;
    int tile;
    sju_stream stream;
    sju_job job;
    int chunk;
    response_t entry;
    address = request[37:0];
    tag = request[47:38];
    fill = tag[1:0];
    last_chunk = tag[2];
    slot = tag[3];
    stream_index = tag[5:4];
    position = tag[7:6];
    column = tag[9:8];
    tile = 4 * column + position;
    if (column != lane / 2 || position % 2 != lane % 2) begin
      fail($sformatf("fetch on lane %0d names column %0d tile %0d", lane, column, position));
      return;
    end
    if (position > max_position) max_position = position;
    if (!owner.exists(address)) begin
      fail($sformatf("fetch of address %h on lane %0d, which no stream holds", address, lane));
      return;
    end
    stream = streams_by_id[owner[address]];
    job = jobs_by_id[stream.job_id];
    chunk = int'(address - stream.address);
    if (stream.dead) begin
      fail($sformatf("fetch of job %0d stream %0d chunk %0d, a job forgotten by the core reset", job.id, stream.index, chunk));
      return;
    end
    if (stream_index != stream.index)
      fail($sformatf("fetch of job %0d stream %0d tagged as stream %0d", job.id, stream.index, stream_index));
    if (chunk != stream.next_chunk)
      fail($sformatf("fetch of job %0d stream %0d chunk %0d, expected chunk %0d next", job.id, stream.index, chunk, stream.next_chunk));
    if (fill != stream.fill(chunk) || last_chunk != (chunk == stream.chunks() - 1))
      fail($sformatf("fetch of job %0d stream %0d chunk %0d has fill %0d end %0d, expected fill %0d end %0d", job.id, stream.index, chunk,
                     fill, last_chunk, stream.fill(chunk), chunk == stream.chunks() - 1));
    if (job.tile < 0) job.tile = tile;
    else if (job.tile != tile)
      fail($sformatf("job %0d fetched by tile (%0d,%0d) and tile (%0d,%0d)", job.id, job.tile / 4, job.tile % 4, column, position));
    if (slot != slot_next[tile][stream_index])
      fail($sformatf("fetch of tile (%0d,%0d) stream %0d names slot %0d out of turn", column, position, stream_index, slot));
    if (outstanding[tile][stream_index][slot])
      fail($sformatf("fetch of tile (%0d,%0d) stream %0d slot %0d while that slot has a request outstanding", column, position, stream_index, slot));
    slot_next[tile][stream_index] = 1 - slot;
    outstanding[tile][stream_index][slot] = 1'b1;
    stream.next_chunk = chunk + 1;
    if (log_requests) begin
      logged_tile.push_back(tile);
      logged_stream.push_back(stream_index);
      logged_chunk.push_back(chunk);
    end
    entry.data = {tag, stream.chunk_data(chunk)};
    entry.kind = RSP_REAL;
    entry.tile = tile;
    entry.stream = stream_index;
    entry.slot = slot;
    if (defer_responses) begin
      deferred.push_back(entry);
      deferred_edge.push_back(edge_number);
      deferred_lane.push_back(lane);
    end else if (!schedule_response(lane, edge_number, draw_latency(), entry)) begin
      fail("bench error: no free response cycle");
    end
    if (lane_inject_percent > 0 && core_random.chance(lane_inject_percent)) inject_wrong_lane(lane, tag, edge_number);
  endfunction

  // A copy of a real response on a lane that must drop it
  function automatic void inject_wrong_lane(int lane, bit [9:0] tag, longint edge_number);
    response_t entry;
    int target;
    target = core_random.range(0, LANES - 2);
    if (target >= lane) target++;
    entry.data = {tag, core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next()};
    entry.kind = RSP_LANE;
    entry.tile = -1;
    entry.stream = 0;
    entry.slot = 0;
    void'(schedule_response(target, edge_number, core_random.range(1, 30), entry));
  endfunction

  function automatic bit same_words(word_t a[$], word_t b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch(int tile, word_t words[$], sju_job job);
    $display("  tile (%0d,%0d) gave row %0d in %0d words:", tile / 4, tile % 4, words[0][206:195], words.size());
    foreach (words[i]) if (i < 12) $display("    got      %s", word_text(words[i]));
    if (job == null) return;
    $display("  model for job %0d (%0d streams, counts %s):", job.id, job.streams.size(), count_text(job));
    foreach (job.expected[i]) if (i < 12) $display("    expected %s", word_text(job.expected[i]));
    foreach (words[i]) begin
      if (i >= job.expected.size() || words[i] != job.expected[i]) begin
        $display("  first difference at word %0d", i);
        break;
      end
    end
  endfunction

  function automatic string count_text(sju_job job);
    string text;
    text = "";
    foreach (job.streams[s]) text = {text, $sformatf("%0d%s", job.streams[s].count, s + 1 < job.streams.size() ? "," : "")};
    return text;
  endfunction

  // A row finished on a tile: match it against the jobs in flight
  function automatic void finish_row(int tile);
    word_t words[$];
    bit [11:0] row;
    int match;
    sju_job candidate;
    words = open_words[tile];
    open_words[tile].delete();
    row = words[0][206:195];
    foreach (words[i]) begin
      if (words[i][206:195] != row) begin
        fail($sformatf("tile (%0d,%0d) changed the row field within a row", tile / 4, tile % 4));
        report_mismatch(tile, words, null);
        return;
      end
    end
    match = -1;
    candidate = null;
    foreach (pending[i]) begin
      if (pending[i].row != row) continue;
      if (pending[i].tile >= 0 && pending[i].tile != tile) continue;
      if (candidate == null) candidate = pending[i];
      if (same_words(words, pending[i].expected)) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      fail($sformatf("tile (%0d,%0d) gave row %0d that matches no job in flight", tile / 4, tile % 4, row));
      report_mismatch(tile, words, candidate);
      return;
    end
    if (pending[match].tile == tile) begin
      for (int i = 0; i < match; i++) begin
        if (pending[i].tile == tile) begin
          fail($sformatf("tile (%0d,%0d) finished job %0d before job %0d, which it received first", tile / 4, tile % 4, pending[match].id, pending[i].id));
          break;
        end
      end
    end
    if (pending[match].tile < 0) pending[match].tile = tile;
    pending.delete(match);
    rows_done++;
    rows_since_reset++;
    last_progress = cycle;
  endfunction

  // One output word taken at this edge
  function automatic void handle_output(int lane, bit [208:0] word);
    int source;
    int column;
    int position;
    int tile;
    int other;
    source = word[208];
    column = lane / 2;
    position = 2 * source + lane % 2;
    tile = 4 * column + position;
    other = tile ^ 2;
    if (open_words[other].size() > 0 && open_words[other][0][206:195] == word[206:195]) interleaved_same_row++;
    open_words[tile].push_back(word[207:0]);
    if (word[194:192] > 4) fail($sformatf("output lane %0d word with count %0d", lane, word[194:192]));
    if (word[207]) finish_row(tile);
    else if (open_words[tile].size() == longest_row + 1) fail($sformatf("tile (%0d,%0d) row longer than any job", column, position));
    last_progress = cycle;
  endfunction

  // Drive the responses that fall on this edge
  function automatic void drive_responses(longint edge_number, bit in_reset);
    for (int lane = 0; lane < LANES; lane++) begin
      longint key;
      key = edge_number * 8 + lane;
      if (rsp_schedule.exists(key)) begin
        response_t entry;
        entry = rsp_schedule[key];
        rsp_schedule.delete(key);
        rsp_valid[lane] = 1'b1;
        rsp_data[202*lane +: 202] = entry.data;
        if (!in_reset) begin
          case (entry.kind)
            RSP_REAL: begin
              outstanding[entry.tile][entry.stream][entry.slot] = 1'b0;
              if (measuring) chunks_measured[entry.tile]++;
            end
            RSP_LANE: drop_lane_expected++;
            RSP_UNSOLICITED: drop_unsolicited_expected++;
            default: ;
          endcase
        end
      end else if (in_reset && rsp_junk && reset_edges >= 3 && core_random.chance(60)) begin
        rsp_valid[lane] = 1'b1;
        rsp_data[202*lane +: 202] = {core_random.next(), core_random.next(), core_random.next(), core_random.next(),
                                     core_random.next(), core_random.next(), core_random.next()};
      end else begin
        rsp_valid[lane] = 1'b0;
        rsp_data[202*lane +: 202] = '0;
      end
    end
  endfunction

  // Everything the bench does in one clk cycle, between edges
  function automatic void core_cycle();
    longint edge_number;
    edge_number = cycle + 1;
    toggle_level = !toggle_level;

    // hold everything at rest in reset
    if (!rst_n) begin
      int effect_edge;

      // The reset takes effect at the third edge after rst_n falls, or at the
      // first in test mode, where rst_n bypasses the synchronizer. Words held
      // before the third edge must stay unchanged until then. The power-on reset
      // is left out, since the outputs hold no word before it.
      effect_edge = test_mode ? 1 : 3;
      if (reset_edges >= effect_edge) begin
        if (job_ready !== 1'b0 || fetch_valid !== 8'h00 || out_valid !== 8'h00)
          fail($sformatf("core reset: job_ready %b fetch_valid %b out_valid %b from edge %0d after rst_n fell", job_ready, fetch_valid, out_valid, effect_edge));
      end
      job_valid = 1'b0;
      job_data = '0;
      fetch_ready = '0;
      out_ready = '0;
      job_taken_last = 1'b0;

      // check words held into the reset
      for (int l = 0; l < LANES; l++) begin
        bit [47:0] fetch_word;
        bit [208:0] out_word;
        fetch_word = fetch_data[48*l +: 48];
        out_word = out_data[209*l +: 209];
        if (first_reset_done && !test_mode && reset_edges < effect_edge) begin
          if (fetch_held[l] && (fetch_valid[l] !== 1'b1 || fetch_word !== fetch_held_word[l]))
            fail($sformatf("fetch lane %0d dropped or changed a request %0d edges after rst_n fell, before the reset takes effect", l, reset_edges));
          if (out_held[l] && (out_valid[l] !== 1'b1 || out_word !== out_held_word[l]))
            fail($sformatf("output lane %0d dropped or changed a word %0d edges after rst_n fell, before the reset takes effect", l, reset_edges));
        end
        fetch_held[l] = first_reset_done && !test_mode && reset_edges + 1 < effect_edge && fetch_valid[l] === 1'b1;
        fetch_held_word[l] = fetch_word;
        out_held[l] = first_reset_done && !test_mode && reset_edges + 1 < effect_edge && out_valid[l] === 1'b1;
        out_held_word[l] = out_word;
        if (fetch_held[l]) held_into_reset++;
        if (out_held[l]) held_into_reset++;
      end
      drive_responses(edge_number, 1'b1);
      last_progress = cycle;
      return;
    end

    if (first_reset_done && $isunknown({job_ready, fetch_valid, out_valid}))
      fail($sformatf("unknown output: job_ready %b fetch_valid %b out_valid %b", job_ready, fetch_valid, out_valid));

    // readies
    for (int l = 0; l < LANES; l++) begin
      if (fetch_allow[l] >= 0) fetch_ready[l] = fetch_allow[l] > 0;
      else fetch_ready[l] = ready_value(1'b1, l);
      if (out_allow[l] >= 0) out_ready[l] = out_allow[l] > 0;
      else out_ready[l] = ready_value(1'b0, l);
    end

    // job descriptor, held until taken
    if (!(job_valid && !job_taken_last)) begin
      if (source_jobs.size() > 0 && !core_random.chance(job_gap_percent)) begin
        job_valid = 1'b1;
        job_data = source_jobs[0].descriptor(source_jobs[0].sent);
      end else begin
        job_valid = 1'b0;
        job_data = {core_random.next(), core_random.next()};
      end
    end

    drive_responses(edge_number, 1'b0);

    // fetch requests
    for (int l = 0; l < LANES; l++) begin
      bit [47:0] word;
      word = fetch_data[48*l +: 48];
      if (fetch_held[l] && (fetch_valid[l] !== 1'b1 || word !== fetch_held_word[l]))
        fail($sformatf("fetch lane %0d dropped or changed a request before it was taken", l));
      fetch_held[l] = 1'b0;
      if (fetch_valid[l] === 1'b1) begin
        if (fetch_ready[l]) begin
          handle_request(l, word, edge_number);
          if (fetch_allow[l] > 0) begin
            fetch_allow[l]--;
            if (fetch_allow[l] == 0) fetch_low_edge[l] = edge_number + 1;
          end
          if (fetch_taken_last[l]) fetch_back_to_back = 1'b1;
          fetch_taken_last[l] = 1'b1;
          last_progress = cycle;
        end else begin
          fetch_held[l] = 1'b1;
          fetch_held_word[l] = word;
          fetch_taken_last[l] = 1'b0;
        end
      end else begin
        fetch_taken_last[l] = 1'b0;
      end
    end

    // output words
    for (int l = 0; l < LANES; l++) begin
      bit [208:0] word;
      word = out_data[209*l +: 209];
      if (out_held[l] && (out_valid[l] !== 1'b1 || word !== out_held_word[l]))
        fail($sformatf("output lane %0d dropped or changed a word before it was taken", l));
      out_held[l] = 1'b0;
      if (out_valid[l] === 1'b1) begin
        if (out_ready[l]) begin
          handle_output(l, word);
          if (out_allow[l] > 0) out_allow[l]--;
          if (out_taken_last[l]) out_back_to_back = 1'b1;
          out_taken_last[l] = 1'b1;
        end else begin
          out_held[l] = 1'b1;
          out_held_word[l] = word;
          out_taken_last[l] = 1'b0;
        end
      end else begin
        out_taken_last[l] = 1'b0;
      end
    end

    // job handshake
    if (expect_job_ready_low && job_ready === 1'b1) begin
      fail($sformatf("job_ready high %s", job_ready_low_reason));
      expect_job_ready_low = 1'b0;
    end
    job_taken_last = job_valid && job_ready === 1'b1;
    if (job_taken_last) begin
      sju_job job;
      job = source_jobs[0];
      job.sent++;
      jobs_taken_total++;
      last_progress = cycle;
      if (job.sent == job.streams.size()) begin
        pending.push_back(job);
        void'(source_jobs.pop_front());
      end
    end

    if (measuring) measure_cycles++;

    if (!watchdog_paused && (pending.size() > 0 || source_jobs.size() > 0) && cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("no progress for %0d cycles with %0d jobs in flight and %0d waiting", watchdog_cycles, pending.size(), source_jobs.size()));
      last_progress = cycle;
    end
  endfunction

  always @(negedge clk) if (configured) core_cycle();

  // Register ring master
  bit [15:0] ring_tx[$];
  bit [15:0] ring_rx[$];
  int ring_gap_percent = 0;
  int ring_words_sent = 0;
  int ring_latency_errors = 0;
  longint ring_taken_edges[$];
  int ring_junk_percent = 0;
  bit ring_junk_on = 1'b0;

  // Ring reset window, counted in ring_clk edges: from the third edge after
  // ring_rst_n falls to the third edge after it rises
  int ring_fall_edges = 0;
  int ring_rise_edges = 0;
  bit ring_in_window = 1'b0;
  bit ring_window_edge = 1'b0;
  realtime ring_edge_time = 0.0;
  longint ring_window_checks = 0;
  int ring_first_edge = 0;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    if (!ring_rst_n) begin
      ring_fall_edges++;
      ring_rise_edges = 0;
      if (ring_fall_edges >= 3) ring_in_window = 1'b1;
    end else begin
      ring_fall_edges = 0;
      if (ring_rise_edges < 1000) ring_rise_edges++;
      if (ring_rise_edges > 3) ring_in_window = 1'b0;
    end
    ring_window_edge = ring_in_window;
  end

  // Keep a ring reset edge clear of ring_clk, so that the bench and the
  // synchronizer count the same edges
  task automatic clear_of_ring_edge();
    realtime since;
    since = $realtime - ring_edge_time;
    if (since < 0.2 || since > ring_period_ns - 0.2) #(0.4);
  endtask

  // At the falling edge after edge E: a word driven now is taken at edge
  // E + 1, and the word on the output is taken by the next node at E + 1
  function automatic void ring_cycle();
    longint next_edge;
    next_edge = ring_cycle_count + 1;

    if (ring_window_edge) begin
      ring_window_checks++;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring reset: ring_out_valid %b at edge %0d, inside the reset window (%0d edges after the fall, %0d after the rise)",
                       ring_out_valid, ring_cycle_count, ring_fall_edges, ring_rise_edges));
    end

    if (!ring_rst_n) begin
      ring_first_edge = 0;
      ring_in_valid = ring_junk_on && ring_fall_edges >= 2 && ring_random.chance(ring_junk_percent);
      ring_in_data = ring_random.next();
      ring_tx.delete();
      ring_rx.delete();
      ring_taken_edges.delete();
      return;
    end

    // every word taken at edge n is taken by the next node at edge n + 2
    if (!ring_window_edge) begin
      if (ring_out_valid === 1'b1) begin
        ring_rx.push_back(ring_out_data);
        if (ring_taken_edges.size() == 0) begin
          ring_latency_errors++;
          if (ring_latency_errors == 1) fail($sformatf("ring word %04h for edge %0d with no word taken for it", ring_out_data, next_edge));
        end else if (ring_taken_edges[0] + 2 != next_edge) begin
          ring_latency_errors++;
          if (ring_latency_errors == 1)
            fail($sformatf("ring word taken at edge %0d is passed on for edge %0d, expected edge %0d", ring_taken_edges[0], next_edge, ring_taken_edges[0] + 2));
          void'(ring_taken_edges.pop_front());
        end else begin
          void'(ring_taken_edges.pop_front());
        end
      end else if (ring_out_valid === 1'b0) begin
        if (ring_taken_edges.size() > 0 && ring_taken_edges[0] + 2 <= next_edge) begin
          ring_latency_errors++;
          if (ring_latency_errors == 1) fail($sformatf("ring word taken at edge %0d is not passed on for edge %0d", ring_taken_edges[0], ring_taken_edges[0] + 2));
          void'(ring_taken_edges.pop_front());
        end
      end else begin
        fail("ring_out_valid unknown");
      end
    end

    // words are taken from the third edge after the release on
    if (ring_rise_edges >= 2 && ring_tx.size() > 0 && !ring_random.chance(ring_gap_percent)) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx.pop_front();
      ring_words_sent++;
      ring_taken_edges.push_back(next_edge);
      if (ring_first_edge == 0) ring_first_edge = ring_rise_edges + 1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = ring_random.next();
    end
  endfunction

  always @(negedge ring_clk) if (configured) ring_cycle();

  function automatic bit [15:0] header(bit write, bit done, int hop, bit [7:0] address);
    return {write, done, hop[5:0], address};
  endfunction

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  endtask

  task automatic ring_collect(output bit [15:0] out_header, output bit [15:0] out_data, output bit ok);
    int waited;
    waited = 0;
    while (ring_rx.size() < 2 && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    ok = ring_rx.size() >= 2;
    if (!ok) begin
      fail("ring frame did not come back");
      out_header = '0;
      out_data = '0;
      ring_rx.delete();
      return;
    end
    out_header = ring_rx.pop_front();
    out_data = ring_rx.pop_front();
  endtask

  task automatic ring_frame(bit [15:0] header_word, bit [15:0] data_word, output bit [15:0] out_header, output bit [15:0] out_data);
    bit ok;
    ring_tx.push_back(header_word);
    ring_tx.push_back(data_word);
    ring_collect(out_header, out_data, ok);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    bit [15:0] out_header;
    ring_frame(header(0, 0, 0, address), ring_random.next(), out_header, value);
    if (out_header != header(0, 1, 0, address))
      fail($sformatf("ring read of %02h came back with header %04h", address, out_header));
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] value);
    bit [15:0] out_header;
    bit [15:0] out_data;
    ring_frame(header(1, 0, 0, address), value, out_header, out_data);
    if (out_header != header(1, 1, 0, address) || out_data != value)
      fail($sformatf("ring write of %04h to %02h came back as %04h %04h", value, address, out_header, out_data));
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    if (value != expected) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  // Sequencing helpers, a quarter period after the edge
  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_job_ready(int bound, string what);
    int waited;
    waited = 0;
    while (job_ready !== 1'b1 && waited < bound) begin
      clk_cycles(1);
      waited++;
    end
    if (job_ready !== 1'b1) fail($sformatf("job_ready still low %0d cycles %s", bound, what));
  endtask

  task automatic drain(int bound, string what);
    longint start;
    start = cycle;
    while ((source_jobs.size() > 0 || pending.size() > 0) && cycle - start < bound) clk_cycles(1);
    if (source_jobs.size() > 0 || pending.size() > 0) begin
      fail($sformatf("%s: %0d jobs in flight and %0d waiting after %0d cycles", what, pending.size(), source_jobs.size(), bound));
      foreach (pending[i]) if (i < 6) $display("  job %0d row %0d tile %0d counts %s", pending[i].id, pending[i].row, pending[i].tile, count_text(pending[i]));
    end
    clk_cycles(20);
    foreach (open_words[t]) if (open_words[t].size() > 0) fail($sformatf("%s: tile (%0d,%0d) left a row without its last word", what, t / 4, t % 4));
  endtask

  // Resets last exactly their length, from wherever they start
  task automatic core_reset(int length);
    rst_n = 1'b0;
    core_reset_begin();
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  function automatic int tiles_built();
    return 4 * (max_position + 1);
  endfunction

  // Wait until the core's copies in the ring domain are current, at most 40 clk and 4 ring_clk cycles old
  task automatic settle();
    clk_cycles(60);
    ring_cycles(5);
  endtask

  // Registers against the bench's counts, once the copies have settled
  task automatic check_registers(string what, bit [15:0] control);
    settle();
    expect_register(REG_STATUS, 16'h0002, {what, ", STATUS"});
    expect_register(REG_CONTROL, control, {what, ", CONTROL"});
    expect_register(REG_DROP_LANE, drop_lane_expected > 16'hFFFF ? 16'hFFFF : drop_lane_expected, {what, ", DROP_LANE"});
    expect_register(REG_DROP_UNSOLICITED, drop_unsolicited_expected > 16'hFFFF ? 16'hFFFF : drop_unsolicited_expected, {what, ", DROP_UNSOLICITED"});
    expect_register(REG_ROWS_DONE, rows_since_reset[15:0], {what, ", ROWS_DONE"});
  endtask

  task automatic configure_ready_random();
    ready_mode_t modes[4];
    modes = '{READY_HIGH, READY_RANDOM, READY_BURSTY, READY_TOGGLE};
    fetch_mode = modes[job_random.range(0, 3)];
    out_mode = modes[job_random.range(0, 3)];
    fetch_percent = job_random.range(10, 95);
    out_percent = job_random.range(10, 95);
  endtask

  task automatic configure_latency_random();
    case (job_random.range(0, 4))
      0: begin latency_min = 4; latency_max = 4; late_percent = 0; end
      1: begin latency_min = 1; latency_max = 64; late_percent = 0; end
      2: begin latency_min = 1; latency_max = 12; late_percent = 10; end
      3: begin latency_min = 30; latency_max = 64; late_percent = 30; end
      default: begin latency_min = 1; latency_max = 3; late_percent = 0; end
    endcase
  endtask

  // Model check on known rows before any traffic
  task automatic check_model();
    sju_job job;
    int coordinates[$];
    int unsigned values[$];
    word_t expected[$];
    job = new_job(12'd7);
    coordinates = '{3, 5, 9, 12, 15};
    values = '{10, 20, 30, 40, 50};
    void'(add_stream(job, coordinates, values));
    coordinates = '{5, 12, 14};
    values = '{1, 2, 3};
    void'(add_stream(job, coordinates, values));
    job.compute();
    expected.push_back({1'b0, 12'd7, 3'd3, 48'd0, make_element(9, 30), make_element(5, 21), make_element(3, 10)});
    expected.push_back({1'b1, 12'd7, 3'd3, 48'd0, make_element(15, 50), make_element(14, 3), make_element(12, 42)});
    if (!same_words(job.expected, expected)) fail("model gives the wrong row for the specification's example");

    job = new_job(12'd1);
    job.compute();
    expected.delete();
    expected.push_back({1'b1, 12'd1, 3'd0, 192'd0});
    if (!same_words(job.expected, expected)) fail("model gives the wrong empty row");

    // run of four from position 3 whose sum wraps to zero
    job = new_job(12'd2);
    coordinates = '{1, 2, 3, 8};
    values = '{1, 2, 3, 32'hFFFF_FFFF};
    void'(add_stream(job, coordinates, values));
    coordinates = '{8, 9};
    values = '{1, 5};
    void'(add_stream(job, coordinates, values));
    coordinates = '{8};
    values = '{7};
    void'(add_stream(job, coordinates, values));
    coordinates = '{8};
    values = '{32'hFFFF_FFF9};
    void'(add_stream(job, coordinates, values));
    job.compute();
    expected.delete();
    expected.push_back({1'b0, 12'd2, 3'd4, make_element(8, 0), make_element(3, 3), make_element(2, 2), make_element(1, 1)});
    expected.push_back({1'b1, 12'd2, 3'd1, 144'd0, make_element(9, 5)});
    if (!same_words(job.expected, expected)) fail("model gives the wrong row for a run across a group boundary");
    jobs_by_id.delete();
  endtask

  // Rate of the measured window, per tile and per position
  function automatic real measured_rate(bit print_positions, string label);
    real total;
    real rate;
    total = 0.0;
    for (int t = 0; t < TILE_IDS; t++) total += chunks_measured[t];
    if (tiles_built() == 0 || measure_cycles == 0) return 0.0;
    rate = 4.0 * total / (real'(tiles_built()) * real'(measure_cycles));
    if (print_positions) begin
      for (int k = 0; k <= max_position; k++) begin
        real sum;
        sum = 0.0;
        for (int c = 0; c < 4; c++) sum += chunks_measured[4 * c + k];
        $display("%s position %0d: %0.3f elements per tile and cycle", label, k, 4.0 * sum / (4.0 * real'(measure_cycles)));
      end
    end
    return rate;
  endfunction

  task automatic measure_start();
    for (int t = 0; t < TILE_IDS; t++) chunks_measured[t] = 0;
    measure_cycles = 0;
    measuring = 1'b1;
  endtask

  // Keep the job source full for a number of cycles
  task automatic feed(int cycles, int depth);
    for (int i = 0; i < cycles; i++) begin
      while (source_jobs.size() < depth) enqueue(random_job());
      clk_cycles(1);
    end
  endtask

  task automatic enqueue_random(int count);
    for (int i = 0; i < count; i++) enqueue(random_job());
  endtask

  // Long rows on four streams at one latency
  task automatic sustained_phase(int latency, int warm_up, int window, string label, output real rate);
    latency_min = latency;
    latency_max = latency;
    late_percent = 0;
    fetch_mode = READY_HIGH;
    out_mode = READY_HIGH;
    job_gap_percent = 0;
    gen_streams_min = 4;
    gen_streams_max = 4;
    gen_count_min = 112;
    gen_count_max = 144;
    gen_cluster_percent = 0;
    gen_zero_percent = 0;
    gen_same_row_percent = 0;
    feed(warm_up, 6);
    measure_start();
    feed(window, 6);
    measuring = 1'b0;
    rate = measured_rate(1'b1, label);
    drain(4000, label);
  endtask

  task automatic test_sustained();
    real rate;
    real lowest;
    int slowest;
    sustained_phase(4, 700, 3000, "L=4", rate);
    $display("tiles built: %0d (%0d a column)", tiles_built(), max_position + 1);
    $display("FIGURE elements_per_tile_cycle %0.3f", rate);

    // hold every tile near the stated two elements a cycle, with room for row changes
    lowest = 4.0;
    slowest = 0;
    for (int t = 0; t < TILE_IDS; t++) begin
      real tile_rate;
      if (t % 4 > max_position) continue;
      tile_rate = 4.0 * real'(chunks_measured[t]) / real'(measure_cycles);
      if (tile_rate < lowest) begin
        lowest = tile_rate;
        slowest = t;
      end
    end
    $display("slowest tile (%0d,%0d): %0.3f elements per cycle", slowest / 4, slowest % 4, lowest);
    if (lowest < 1.9) fail($sformatf("tile (%0d,%0d) took %0.3f elements a cycle at L=4, below 1.9", slowest / 4, slowest % 4, lowest));
    if (!fetch_back_to_back) fail("no fetch lane moved requests on two consecutive cycles");
    if (!out_back_to_back) fail("no output lane moved words on two consecutive cycles");
    check_registers("after the sustained run", 16'h0001);
  endtask

  task automatic test_latency();
    real rate;
    sustained_phase(8, 600, 2000, "L=8", rate);
    $display("FIGURE elements_per_tile_cycle_latency_8 %0.3f", rate);
    sustained_phase(12, 600, 2000, "L=12", rate);
    $display("FIGURE elements_per_tile_cycle_latency_12 %0.3f", rate);
    check_registers("after the latency run", 16'h0001);
  endtask

  task automatic test_single_stream();
    real rate;
    gen_streams_min = 1;
    gen_streams_max = 1;
    gen_zero_percent = 8;
    gen_same_row_percent = 10;
    gen_cluster_percent = 50;
    measure_start();
    for (int phase = 0; phase < 3; phase++) begin
      gen_count_min = phase == 0 ? 1 : phase == 1 ? 1 : 100;
      gen_count_max = phase == 0 ? 12 : phase == 1 ? 64 : 300;
      if (phase == 2) configure_ready_random();
      enqueue_random(phase == 2 ? 30 : 60);
      drain(20000, $sformatf("single-stream phase %0d", phase));
      if (phase == 1) begin
        measuring = 1'b0;
        rate = measured_rate(1'b0, "");
        $display("single-stream rows: %0.3f elements per tile and cycle over short rows", rate);
      end
    end
    fetch_mode = READY_HIGH;
    out_mode = READY_HIGH;
    check_registers("after the single-stream run", 16'h0001);
  endtask

  task automatic test_random();
    gen_streams_min = 1;
    gen_streams_max = 4;
    gen_count_min = 0;
    gen_count_max = 36;
    gen_cluster_percent = 70;
    gen_zero_percent = 8;
    gen_same_row_percent = 8;
    gen_no_last_percent = 10;
    for (int phase = 0; phase < 10; phase++) begin
      configure_ready_random();
      configure_latency_random();
      job_gap_percent = job_random.chance(50) ? 0 : job_random.range(5, 80);
      $display("random phase %0d: fetch ready %s, output ready %s, latency %0d to %0d", phase, fetch_mode.name(), out_mode.name(), latency_min, latency_max);
      enqueue_random(job_random.range(15, 35));
      while (source_jobs.size() > 0) clk_cycles(1);
    end
    drain(30000, "random run");
    fetch_mode = READY_HIGH;
    out_mode = READY_HIGH;
    $display("random run: %0d rows checked", rows_done);
    check_registers("after the random run", 16'h0001);
  endtask

  // Job from explicit coordinate lists
  function automatic sju_job listed_job(bit [11:0] row, int lists[$][$]);
    sju_job job;
    int unsigned values[$];
    job = new_job(row);
    foreach (lists[s]) void'(add_stream(job, lists[s], values));
    return job;
  endfunction

  function automatic void ascending_list(int first, int step, int count, ref int list[$]);
    list.delete();
    for (int i = 0; i < count; i++) list.push_back(first + step * i);
  endfunction

  task automatic run_case(string name, sju_job jobs[$], int bound);
    foreach (jobs[i]) begin
      place_job(jobs[i]);
      enqueue(jobs[i]);
    end
    drain(bound, name);
    $display("directed: %s, %0d rows", name, jobs.size());
  endtask

  task automatic test_directed();
    sju_job jobs[$];
    sju_job job;
    int lists[$][$];
    int list[$];
    int unsigned values[$];
    int none[$];
    sju_job ended[$];
    bit ended_on[int];
    int followed;

    // heads that a single four-way node cannot merge
    lists = '{'{1, 90, 91, 92}, '{2, 93, 94, 95}, '{3, 96, 97, 98}, '{4, 5, 6, 7}};
    jobs = '{listed_job(12'd100, lists)};
    lists = '{'{1, 90, 91, 92, 200, 201}, '{2, 93, 94, 95, 202}, '{3, 96, 97, 98}, '{4, 5, 6, 7, 8, 9, 10, 11, 300}};
    jobs.push_back(listed_job(12'd101, lists));
    run_case("D0 heads", jobs, 3000);

    // single four-stream job with one chunk a stream, then idle
    lists = '{'{10, 20, 30, 40}, '{11, 21, 31, 41}, '{12, 22, 32, 42}, '{13, 23, 33, 43}};
    jobs = '{listed_job(12'd110, lists)};
    run_case("R3 single job then idle", jobs, 3000);

    // a two-stream row after a four-stream row, then idle
    lists = '{'{1, 2, 3, 4}, '{5, 6, 7, 8}, '{9, 10, 11, 12}, '{13, 14, 15, 16}};
    jobs = '{listed_job(12'd111, lists)};
    lists = '{'{1, 3}, '{2, 4}};
    jobs.push_back(listed_job(12'd112, lists));
    run_case("R3 four then two streams", jobs, 3000);

    // bursts of four-stream rows, then two-stream rows, then alternating
    gen_count_min = 3;
    gen_count_max = 14;
    gen_zero_percent = 0;
    gen_same_row_percent = 0;
    gen_cluster_percent = 50;
    jobs.delete();
    gen_streams_min = 4;
    gen_streams_max = 4;
    repeat (36) jobs.push_back(random_job());
    gen_streams_min = 2;
    gen_streams_max = 2;
    repeat (36) jobs.push_back(random_job());
    foreach (jobs[i]) enqueue(jobs[i]);
    drain(8000, "R3 four-stream rows then two-stream rows");
    jobs.delete();
    for (int i = 0; i < 64; i++) begin
      gen_streams_min = i % 2 ? 2 : 4;
      gen_streams_max = gen_streams_min;
      jobs.push_back(random_job());
    end
    foreach (jobs[i]) enqueue(jobs[i]);
    drain(8000, "R3 alternating rows");
    $display("directed: R3 bursts and alternation, 136 rows");

    // fold that would hold five elements, and a row end on padding
    lists.delete();
    ascending_list(1, 1, 8, list);
    lists.push_back(list);
    jobs = '{listed_job(12'd120, lists)};
    lists = '{'{3}, '{5}};
    jobs.push_back(listed_job(12'd121, lists));
    lists = '{'{5}, '{5}, '{5}};
    jobs.push_back(listed_job(12'd122, lists));
    lists = '{'{1, 2, 3, 4, 5}, '{5, 6}, '{4, 5}, '{5}};
    jobs.push_back(listed_job(12'd123, lists));
    run_case("R4 fold and row end", jobs, 3000);

    // rows that start at the coordinate where the tile's last row ended
    // Which tile takes a job is not specified, so 24 rows of each kind are
    // sent, and the case counts only where one tile ran both kinds.
    jobs.delete();
    repeat (24) begin
      ascending_list(997, 1, 4, list);
      lists = '{list};
      jobs.push_back(listed_job(12'd190, lists));
    end
    run_case("rows ending at coordinate 1000", jobs, 4000);
    ended = jobs;
    jobs.delete();
    repeat (24) begin
      ascending_list(1000, 1, 8, list);
      lists = '{list};
      jobs.push_back(listed_job(12'd191, lists));
    end
    run_case("rows starting at coordinate 1000", jobs, 4000);
    foreach (ended[i]) ended_on[ended[i].tile] = 1'b1;
    followed = 0;
    foreach (jobs[i]) if (ended_on.exists(jobs[i].tile)) followed++;
    $display("directed: %0d rows started at 1000 on a tile whose last row ended there", followed);
    if (followed == 0) fail("no tile took a row starting at 1000 after a row ending at 1000");

    // padding that repeats the last real coordinate
    lists = '{'{10, 20, 30}};
    jobs = '{listed_job(12'd130, lists)};
    jobs[0].streams[0].pads[0] = make_element(30, 32'h0000_1234);
    lists = '{'{10, 20, 30}, '{30, 40}};
    jobs.push_back(listed_job(12'd131, lists));
    jobs[1].streams[0].pads[0] = make_element(30, 32'h0BAD_0001);
    jobs[1].streams[1].pads[0] = make_element(40, 32'h0BAD_0002);
    jobs[1].streams[1].pads[1] = make_element(40, 32'h0BAD_0003);
    lists = '{'{65533, 65535}, '{0, 65535}};
    jobs.push_back(listed_job(12'd132, lists));
    jobs[2].streams[0].pads[0] = make_element(65535, 32'h1);
    jobs[2].streams[0].pads[1] = make_element(65535, 32'h2);
    jobs[2].streams[1].pads[0] = make_element(0, 32'h3);
    run_case("R5 pads equal to real coordinates", jobs, 3000);

    // count-zero streams and empty rows
    lists = '{none, '{1, 2, 3, 4, 5}, none, '{2, 4, 6}};
    jobs = '{listed_job(12'd140, lists)};
    lists = '{none};
    jobs.push_back(listed_job(12'd141, lists));
    lists = '{none, none, none, none};
    jobs.push_back(listed_job(12'd142, lists));
    lists = '{none, none, '{7, 8, 9}};
    jobs.push_back(listed_job(12'd143, lists));
    lists = '{none, none};
    jobs.push_back(listed_job(12'd144, lists));
    lists = '{none};
    jobs.push_back(listed_job(12'd145, lists));
    lists = '{'{100}, none};
    jobs.push_back(listed_job(12'd146, lists));
    run_case("L5 count-zero streams and empty rows", jobs, 3000);

    // five descriptors without a last flag: the job ends at the fourth
    lists = '{'{1, 5}, '{2, 6}, '{3, 7}, '{4, 8}};
    jobs = '{listed_job(12'd150, lists)};
    jobs[0].no_last = 1'b1;
    lists = '{'{9, 10, 11}};
    jobs.push_back(listed_job(12'd151, lists));
    lists = '{'{1, 2}, '{2, 3}, '{3, 4}, '{4, 5}};
    jobs.push_back(listed_job(12'd152, lists));
    jobs[2].no_last = 1'b1;
    lists = '{none};
    jobs.push_back(listed_job(12'd153, lists));
    run_case("five descriptors without a last flag", jobs, 3000);

    // a row longer than one stream, given as two streams of one job
    ascending_list(0, 7, 8191, list);
    lists = '{list};
    ascending_list(57400, 3, 20, list);
    lists.push_back(list);
    jobs = '{listed_job(12'd160, lists)};
    run_case("one row in two passes of 8191 and 20 elements", jobs, 20000);

    // two jobs of one row, one after the other
    lists = '{'{1, 3, 5, 7, 9}, '{2, 4}};
    jobs = '{listed_job(12'd170, lists)};
    lists = '{'{1, 3, 5}, '{2, 4, 6, 8, 10, 12}};
    jobs.push_back(listed_job(12'd170, lists));
    run_case("two jobs of one row", jobs, 3000);

    // many long jobs of one row, so that the two tiles of a lane interleave
    gen_streams_min = 4;
    gen_streams_max = 4;
    gen_count_min = 30;
    gen_count_max = 50;
    gen_cluster_percent = 50;
    jobs.delete();
    interleaved_same_row = 0;
    out_back_to_back = 1'b0;
    repeat (40) begin
      job = random_job();
      job.row = 12'd777;
      job.compute();
      if (job.expected.size() > longest_row) longest_row = job.expected.size();
      jobs.push_back(job);
    end
    foreach (jobs[i]) enqueue(jobs[i]);
    drain(8000, "same row on the two tiles of a lane");
    $display("directed: same row on every tile, %0d interleaved words", interleaved_same_row);
    if (max_position < 2) $display("directed: one tile a lane, so no lane can interleave two tiles");
    else if (interleaved_same_row == 0) fail("the two tiles of a lane never interleaved words of one row");
    if (!out_back_to_back) fail("no output lane moved words on two consecutive cycles");

    // full overlap: every coordinate on all four streams
    ascending_list(500, 2, 21, list);
    lists = '{list, list, list, list};
    jobs = '{listed_job(12'd180, lists)};
    ascending_list(0, 1, 3, list);
    lists = '{list, '{3, 4}, '{3}, '{3, 65535}};
    jobs.push_back(listed_job(12'd181, lists));
    run_case("full overlap of four streams", jobs, 3000);

    check_registers("after the directed run", 16'h0001);
  endtask

  // Wrong-lane and unsolicited responses
  task automatic inject_unsolicited(int lane, int position, int stream, int slot, int gap);
    response_t entry;
    bit [9:0] tag;
    tag = {lane[2:1], position[1:0], stream[1:0], slot[0], 1'b1, 2'd3};
    entry.data = {tag, core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next()};
    entry.kind = RSP_UNSOLICITED;
    entry.tile = -1;
    entry.stream = 0;
    entry.slot = 0;
    void'(schedule_response(lane, cycle + 1, gap, entry));
  endtask

  task automatic inject_lane_case(int lane, int column, int position);
    response_t entry;
    bit [9:0] tag;
    bit [3:0] stream_slot;
    stream_slot = job_random.next();
    tag = {column[1:0], position[1:0], stream_slot, 2'd3};
    entry.data = {tag, core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next(), core_random.next()};
    entry.kind = RSP_LANE;
    entry.tile = -1;
    entry.stream = 0;
    entry.slot = 0;
    void'(schedule_response(lane, cycle + 1, 2, entry));
  endtask

  task automatic test_lanes();
    int positions;
    // traffic without stream 3, so its slots never have a request outstanding
    gen_streams_min = 1;
    gen_streams_max = 3;
    gen_count_min = 4;
    gen_count_max = 40;
    gen_zero_percent = 3;
    latency_min = 4;
    latency_max = 40;
    enqueue_random(40);
    drain(20000, "lanes warm-up");
    positions = max_position + 1;
    $display("lanes: %0d tile positions a column seen", positions);

    lane_inject_percent = 20;
    for (int i = 0; i < 600; i++) begin
      if (source_jobs.size() < 4) enqueue(random_job());
      if (job_random.chance(8)) begin
        int lane;
        lane = job_random.range(0, 7);
        case (job_random.range(0, 2))
          0: inject_lane_case(lane, (lane / 2 + job_random.range(1, 3)) % 4, 2 * job_random.range(0, 1) + lane % 2);
          1: inject_lane_case(lane, lane / 2, 2 * job_random.range(0, 1) + 1 - lane % 2);
          default: inject_unsolicited(lane, 2 * job_random.range(0, (positions - 1 - lane % 2) / 2) + lane % 2, 3, job_random.range(0, 1), 1);
        endcase
      end
      if (positions < 4 && job_random.chance(3)) begin
        int lane;
        int position;
        lane = job_random.range(0, 7);
        position = positions;
        if (position % 2 != lane % 2) position++;
        if (position <= 3) inject_lane_case(lane, lane / 2, position);
      end
      clk_cycles(1);
    end
    lane_inject_percent = 0;
    drain(20000, "lanes with injected responses");
    $display("lanes: %0d dropped by the lane rule, %0d unsolicited expected", drop_lane_expected, drop_unsolicited_expected);
    if (positions == 4) $display("lanes: all four tile positions are built, so no tag names a position not built");
    check_registers("after injected responses", 16'h0001);

    // unsolicited responses to an idle block, including stream 0
    for (int i = 0; i < 40; i++) begin
      int lane;
      lane = job_random.range(0, 7);
      inject_unsolicited(lane, 2 * job_random.range(0, (positions - 1 - lane % 2) / 2) + lane % 2, job_random.range(0, 3), job_random.range(0, 1), 1);
      clk_cycles(2);
    end
    check_registers("after unsolicited responses to an idle block", 16'h0001);

    // an idle block has no request outstanding, so these break both rules and count once as lane drops
    for (int i = 0; i < 40; i++) begin
      int lane;
      lane = job_random.range(0, 7);
      if (i % 2 == 0) inject_lane_case(lane, (lane / 2 + job_random.range(1, 3)) % 4, job_random.range(0, 3));
      else inject_lane_case(lane, lane / 2, 2 * job_random.range(0, 1) + 1 - lane % 2);
      clk_cycles(2);
    end
    check_registers("after responses that break both rules", 16'h0001);

    // one unsolicited response to every slot of every built tile
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = lane % 2; position < positions; position += 2) begin
        for (int stream = 0; stream < 4; stream++) begin
          for (int slot = 0; slot < 2; slot++) begin
            inject_unsolicited(lane, position, stream, slot, 1);
            clk_cycles(1);
          end
        end
      end
    end
    check_registers("after an unsolicited response to every slot", 16'h0001);

    // saturate both counters, eight responses a cycle
    for (int i = 0; i < 16500; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (i < 8250) inject_lane_case(lane, (lane / 2 + 1) % 4, lane % 2);
        else inject_unsolicited(lane, lane % 2, job_random.range(0, 3), job_random.range(0, 1), 1);
      end
      clk_cycles(1);
    end
    clk_cycles(10);
    $display("lanes: %0d and %0d responses injected to saturate the counters", drop_lane_expected, drop_unsolicited_expected);
    check_registers("after saturating the drop counters", 16'h0001);
    enqueue_random(20);
    drain(20000, "traffic after saturation");
    check_registers("after traffic with saturated counters", 16'h0001);
  endtask

  // Check that job_ready stays low while jobs are offered
  task automatic hold_off(int cycles, string reason);
    int taken;
    taken = jobs_taken_total;
    job_ready_low_reason = reason;
    expect_job_ready_low = 1'b1;
    clk_cycles(cycles);
    expect_job_ready_low = 1'b0;
    if (jobs_taken_total != taken) fail($sformatf("%0d descriptors taken %s", jobs_taken_total - taken, reason));
  endtask

  // Start a ring write and return once its data word is on the ring edge
  task automatic ring_write_start(bit [7:0] address, bit [15:0] value);
    int sent;
    sent = ring_words_sent;
    ring_tx.push_back(header(1, 0, 0, address));
    ring_tx.push_back(value);
    while (ring_words_sent < sent + 2) @(posedge ring_clk);
  endtask

  task automatic ring_write_finish(bit [7:0] address, bit [15:0] value);
    bit [15:0] out_header;
    bit [15:0] out_data;
    bit ok;
    ring_collect(out_header, out_data, ok);
    if (ok && (out_header != header(1, 1, 0, address) || out_data != value))
      fail($sformatf("ring write of %04h to %02h came back as %04h %04h", value, address, out_header, out_data));
  endtask

  task automatic offer_small_job();
    gen_streams_min = 1;
    gen_streams_max = 2;
    gen_count_min = 1;
    gen_count_max = 6;
    gen_zero_percent = 0;
    enqueue(random_job());
  endtask

  task automatic traffic_settings();
    gen_streams_min = 1;
    gen_streams_max = 4;
    gen_count_min = 8;
    gen_count_max = 60;
    gen_zero_percent = 3;
    gen_cluster_percent = 50;
  endtask

  task automatic test_reset_core();
    bit [15:0] value;
    int transfer_cycles;

    // mid-traffic, with requests in flight and the memory answering through the reset
    for (int round = 0; round < 3; round++) begin
      int in_flight;
      traffic_settings();
      latency_min = 20;
      latency_max = 64;
      late_percent = 40;
      fetch_mode = round == 1 ? READY_RANDOM : READY_HIGH;
      out_mode = round == 2 ? READY_RANDOM : READY_HIGH;
      feed(300 + 150 * round, 8);
      in_flight = 0;
      for (int t = 0; t < TILE_IDS; t++) for (int s = 0; s < 4; s++) in_flight += outstanding[t][s][0] + outstanding[t][s][1];
      $display("reset_core round %0d: core reset with %0d requests outstanding and %0d jobs in flight", round, in_flight, pending.size());
      if (in_flight == 0) fail("reset_core: no request outstanding at the reset");
      rst_n = 1'b0;
      core_reset_begin();
      clk_cycles(48);
      enqueue_random(20);
      clk_cycles(48);
      fetch_mode = READY_HIGH;
      out_mode = READY_HIGH;
      latency_min = 4;
      latency_max = 12;
      late_percent = 0;
      rst_n = 1'b1;
      drain(20000, "traffic after a core reset");
      check_registers("after a core reset in mid-traffic", 16'h0001);
    end

    // a core reset in test mode, where rst_n bypasses the synchronizer
    traffic_settings();
    latency_min = 4;
    latency_max = 30;
    feed(300, 8);
    test_mode = 1'b1;
    clk_cycles(4);
    core_reset(96);
    clk_cycles(4);
    test_mode = 1'b0;
    drain(20000, "traffic after a core reset in test mode");
    check_registers("after a core reset in test mode", 16'h0001);
    $display("reset_core: core reset in test mode");

    // a long reset read from the ring
    rst_n = 1'b0;
    core_reset_begin();
    clk_cycles(150);
    ring_read(REG_STATUS, value);
    $display("reset_core: STATUS reads %04h during a core reset", value);
    if (value != 16'h0007) fail($sformatf("STATUS reads %04h during a core reset, expected 0007", value));
    clk_cycles(20);
    rst_n = 1'b1;
    wait_job_ready(600, "after a long core reset");
    check_registers("after a long core reset", 16'h0001);

    // the control value comes back after the reset
    ring_write(REG_CONTROL, 16'h0000);
    clk_cycles(60);
    offer_small_job();
    hold_off(100, "with job_enable 0");
    core_reset(96);
    hold_off(500, "after a core reset with job_enable 0");
    ring_write(REG_CONTROL, 16'h0001);
    drain(2000, "job_enable 1 after the reset");

    // a core reset starting in each cycle of a control transfer
    transfer_cycles = int'(3.0 * ring_period_ns / period_ns) + 8;
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      bit [15:0] control;
      control = offset % 2;
      ring_write(REG_CONTROL, 16'h0001 - control);
      clk_cycles(60);
      ring_write_start(REG_CONTROL, control);
      #(period_ns / 4.0);
      clk_cycles(offset);
      if (control == 0) offer_small_job();
      core_reset(96);
      ring_write_finish(REG_CONTROL, control);
      if (control == 0) begin
        hold_off(300, $sformatf("after a core reset %0d cycles into a transfer of job_enable 0", offset));
        ring_write(REG_CONTROL, 16'h0001);
      end else begin
        offer_small_job();
      end
      drain(3000, $sformatf("core reset %0d cycles into a control transfer", offset));
      settle();
      expect_register(REG_STATUS, 16'h0002, "STATUS after a core reset during a control transfer");
    end
    $display("reset_core: core reset in each of %0d cycles of a control transfer", transfer_cycles + 1);
    enqueue_random(20);
    drain(20000, "traffic after the transfer sweep");
    check_registers("after the core reset runs", 16'h0001);

    // require words held across the synchronizer's edges
    $display("reset_core: %0d lane-edges held between a core reset's fall and its effect", held_into_reset);
    if (held_into_reset == 0) fail("reset_core: no word was held when a core reset began, so the synchronizer's delay went unchecked");
  endtask

  // Junk on the inputs stops a cycle before release, so no edge after release can take it
  task automatic ring_reset(int ring_length);
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    ring_junk_on = 1'b1;
    #((ring_length - 1) * ring_period_ns);
    ring_junk_on = 1'b0;
    #(ring_period_ns);
    clear_of_ring_edge();
    ring_rst_n = 1'b1;
  endtask

  task automatic test_reset_ring();
    bit [15:0] value;
    int transfer_cycles;

    // mid-traffic and mid-frame, then a read in the first ring cycle
    traffic_settings();
    configure_ready_random();
    latency_min = 4;
    latency_max = 20;
    ring_junk_percent = 50;
    ring_write(REG_SCRATCH, 16'h5A3C);
    enqueue_random(60);
    clk_cycles(200);
    for (int round = 0; round < 3; round++) begin
      int sent;
      ring_write(REG_SCRATCH, 16'h1111 * (round + 1));
      sent = ring_words_sent;
      ring_tx.push_back(header(round == 1, 0, 0, REG_SCRATCH));
      ring_tx.push_back(16'hDEAD);
      while (ring_words_sent < sent + 1) @(posedge ring_clk);
      #(ring_period_ns / 4.0);
      ring_reset(4);
      ring_read(REG_CONTROL, value);
      if (ring_first_edge != 3) fail($sformatf("bench error: first ring word after the reset taken at edge %0d after the release", ring_first_edge));
      if (value != 16'h0001) fail($sformatf("CONTROL reads %04h in the first ring cycle after a ring reset", value));
      expect_register(REG_SCRATCH, 16'h0000, "SCRATCH after a ring reset");
      if (source_jobs.size() < 20) enqueue_random(20);
      clk_cycles(100);
    end
    drain(30000, "traffic through ring resets");
    fetch_mode = READY_HIGH;
    out_mode = READY_HIGH;
    check_registers("after ring resets in mid-traffic", 16'h0001);

    // the core keeps job_enable 0 through the reset, then takes the default
    ring_write(REG_CONTROL, 16'h0000);
    clk_cycles(60);
    offer_small_job();
    hold_off(100, "with job_enable 0");
    job_ready_low_reason = "during a ring reset with job_enable 0";
    expect_job_ready_low = 1'b1;
    ring_reset(4);
    expect_job_ready_low = 1'b0;
    drain(3000, "default control after a ring reset");
    check_registers("after the default control value", 16'h0001);

    // a ring reset starting in each cycle of a control transfer
    transfer_cycles = int'(3.0 * ring_period_ns / period_ns) + 8;
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      ring_write_start(REG_CONTROL, 16'h0000);
      #(period_ns / 4.0);
      clk_cycles(offset);
      offer_small_job();
      ring_reset(4);
      drain(3000, $sformatf("ring reset %0d cycles into a control transfer", offset));
      settle();
      expect_register(REG_CONTROL, 16'h0001, "CONTROL after a ring reset during a transfer");
      expect_register(REG_STATUS, 16'h0002, "STATUS after a ring reset during a transfer");
    end
    $display("reset_ring: ring reset in each of %0d cycles of a control transfer", transfer_cycles + 1);
    $display("reset_ring: ring_out_valid checked low at %0d edges inside reset windows", ring_window_checks);
    enqueue_random(20);
    drain(20000, "traffic after the ring reset sweep");
    check_registers("after the ring reset runs", 16'h0001);
  endtask

  // The core's copies in the first frame after a ring reset
  task automatic test_reset_ring_status();
    bit [15:0] value;

    // a drop count to read
    latency_min = 4;
    latency_max = 8;
    for (int index = 0; index < 30; index++) begin
      inject_lane_case(0, 1, 0);
      clk_cycles(3);
    end
    settle();
    expect_register(REG_DROP_LANE, 16'(drop_lane_expected), "DROP_LANE before the ring resets");

    // a counter first, at the minimum length
    ring_reset(4);
    ring_read(REG_DROP_LANE, value);
    if (value != 16'(drop_lane_expected))
      fail($sformatf("DROP_LANE reads %04h in the first frame after a ring reset, expected %04h", value, 16'(drop_lane_expected)));

    // STATUS first while rows are held in the block
    traffic_settings();
    out_mode = READY_LOW;
    enqueue_random(8);
    clk_cycles(300);
    ring_reset(4);
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATUS reads %04h in the first frame after a ring reset, with rows held in the block", value));

    // drops early in a longer ring reset, none in its last 200 clk cycles
    fork
      ring_reset(40);
      begin
        for (int index = 0; index < 20; index++) begin
          inject_lane_case(2, 3, 1);
          clk_cycles(3);
        end
      end
    join
    ring_read(REG_DROP_LANE, value);
    if (value != 16'(drop_lane_expected))
      fail($sformatf("DROP_LANE reads %04h in the first frame after a 40-cycle ring reset, expected %04h", value, 16'(drop_lane_expected)));

    out_mode = READY_HIGH;
    drain(30000, "rows held through ring resets");
    check_registers("after the ring resets", 16'h0001);
  endtask

  // Both resets from wherever the bench happens to be
  task automatic both_resets(bit core_first, int jobs);
    realtime start;
    rsp_junk = 1'b1;
    ring_junk_on = 1'b1;
    clear_of_ring_edge();
    start = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_begin();
    enqueue_random(jobs);
    if (core_first) begin
      #(95 * period_ns);
      rsp_junk = 1'b0;
      #(period_ns);
      rst_n = 1'b1;
      #(ring_period_ns);
      ring_junk_on = 1'b0;
      #(ring_period_ns);
      clear_of_ring_edge();
      ring_rst_n = 1'b1;
    end else begin
      #(3.0 * ring_period_ns);
      ring_junk_on = 1'b0;
      #(ring_period_ns);
      clear_of_ring_edge();
      ring_rst_n = 1'b1;
      #(start + 95 * period_ns - $realtime);
      rsp_junk = 1'b0;
      #(period_ns);
      rst_n = 1'b1;
    end
  endtask

  task automatic test_reset_both();
    bit [15:0] value;
    ring_junk_percent = 50;
    for (int round = 0; round < 4; round++) begin
      bit core_first;
      traffic_settings();
      configure_ready_random();
      configure_latency_random();
      job_gap_percent = job_random.range(0, 40);
      ring_gap_percent = job_random.range(0, 50);
      if (job_random.chance(50)) ring_write(REG_CONTROL, 16'h0000);
      ring_write(REG_SCRATCH, job_random.next());
      enqueue_random(job_random.range(5, 30));
      clk_cycles(job_random.range(20, 600));
      ring_tx.push_back(header(job_random.next() % 2, 0, 0, REG_SCRATCH));
      #(job_random.range(0, 4000) / 1000.0);
      core_first = job_random.chance(50);
      $display("reset_both round %0d: %s released first", round, core_first ? "core" : "ring");
      both_resets(core_first, 30);
      ring_gap_percent = 0;
      ring_read(REG_CONTROL, value);
      if (value != 16'h0001) fail($sformatf("CONTROL reads %04h after both resets", value));
      expect_register(REG_SCRATCH, 16'h0000, "SCRATCH after both resets");
      drain(30000, "traffic after both resets");
      fetch_mode = READY_HIGH;
      out_mode = READY_HIGH;
      check_registers("after both resets", 16'h0001);
    end
  endtask

  // Back-to-back STATUS reads while status_watch is set
  bit status_watch = 1'b0;
  bit status_watch_done = 1'b0;
  int status_reads = 0;

  task automatic watch_status(bit [15:0] expected, string what);
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    status_reads = 0;
    while ((status_watch || status_reads < sent) && waited < 400) begin
      if (status_watch && ring_tx.size() < 4) begin
        ring_tx.push_back(header(0, 0, 0, REG_STATUS));
        ring_tx.push_back(ring_random.next());
        sent++;
      end
      ring_cycles(1);
      if (!status_watch) waited++;
      while (ring_rx.size() >= 2) begin
        bit [15:0] out_header;
        bit [15:0] out_data;
        out_header = ring_rx.pop_front();
        out_data = ring_rx.pop_front();
        status_reads++;
        if (out_header != header(0, 1, 0, REG_STATUS) || out_data != expected)
          fail($sformatf("STATUS read %0d %s came back as %04h %04h, expected %04h", status_reads, what, out_header, out_data, expected));
      end
    end
    if (status_reads < sent) fail($sformatf("%0d of %0d STATUS reads %s did not come back", sent - status_reads, sent, what));
    status_watch_done = 1'b1;
  endtask

  // Wait for a row's last word held at the output, and return its lane
  task automatic wait_held_last(output int lane);
    lane = -1;
    for (int i = 0; i < 400 && lane < 0; i++) begin
      clk_cycles(1);
      for (int l = 0; l < LANES; l++) if (out_valid[l] === 1'b1 && out_data[209*l + 207] === 1'b1) lane = l;
    end
    if (lane < 0) fail("idle handover: no row's last word held at the output");
  endtask

  // Each row's descriptor is taken at the edge where the row before it leaves,
  // so the block is never without a job and STATUS must never read idle
  task automatic idle_handover(int handovers);
    int lane;
    int taken;
    int done;
    gen_streams_min = 1;
    gen_streams_max = 1;
    gen_count_min = 1;
    gen_count_max = 4;
    gen_zero_percent = 30;
    gen_cluster_percent = 50;
    job_gap_percent = 0;
    latency_min = 4;
    latency_max = 4;
    late_percent = 0;
    for (int l = 0; l < LANES; l++) out_allow[l] = 0;
    enqueue(random_job());
    wait_held_last(lane);

    // watch once the copies have seen the first row
    settle();
    status_watch = 1'b1;
    status_watch_done = 1'b0;
    fork
      watch_status(16'h0000, "while rows hand over without a gap");
    join_none
    // Hold each last word for a random time, so that the handovers fall at
    // every phase of the status copy, which samples the core every few cycles
    for (int i = 0; i < handovers && lane >= 0; i++) begin
      clk_cycles(job_random.range(1, 40));
      while (job_ready !== 1'b1) clk_cycles(1);
      if (pending.size() != 1 || source_jobs.size() != 0)
        fail($sformatf("bench error: idle handover with %0d jobs in flight and %0d waiting", pending.size(), source_jobs.size()));
      taken = jobs_taken_total;
      done = rows_done;
      enqueue(random_job());
      out_allow[lane] = 1;
      clk_cycles(1);
      if (jobs_taken_total != taken + 1 || rows_done != done + 1)
        fail($sformatf("bench error: handover %0d took %0d descriptors and %0d rows at one edge", i, jobs_taken_total - taken, rows_done - done));
      wait_held_last(lane);
    end

    // stop watching before the last row leaves
    status_watch = 1'b0;
    wait (status_watch_done);
    for (int l = 0; l < LANES; l++) out_allow[l] = -1;
    drain(2000, "idle handover");
    $display("ring: %0d rows handed over without a gap, STATUS read %0d times without idle", handovers, status_reads);
  endtask

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] out_header;
    bit [15:0] out_data;
    bit [15:0] patterns[$];
    bit ok;

    // reset values
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after reset");
    expect_register(REG_STATUS, 16'h0002, "STATUS after reset");
    expect_register(REG_DROP_LANE, 16'h0000, "DROP_LANE after reset");
    expect_register(REG_DROP_UNSOLICITED, 16'h0000, "DROP_UNSOLICITED after reset");
    expect_register(REG_ROWS_DONE, 16'h0000, "ROWS_DONE after reset");
    expect_register(REG_SCRATCH, 16'h0000, "SCRATCH after reset");

    // read-write registers
    patterns = '{16'hFFFF, 16'hA5A5, 16'h5A5A, 16'h0001, 16'h8000, 16'h0000, 16'h1234};
    foreach (patterns[i]) begin
      ring_write(REG_SCRATCH, patterns[i]);
      expect_register(REG_SCRATCH, patterns[i], "SCRATCH after a write");
    end
    ring_write(REG_CONTROL, 16'hFFFE);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after writing FFFE");
    ring_write(REG_CONTROL, 16'hFFFF);
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after writing FFFF");

    // STATUS read in the frame right after a CONTROL write, at several phases of clk
    for (int i = 0; i < 6; i++) begin
      bit [15:0] control;
      control = i < 4 ? 16'(i % 2) : 16'h0001;
      ring_cycles(i);
      ring_tx.push_back(header(1, 0, 0, REG_CONTROL));
      ring_tx.push_back(control);
      ring_tx.push_back(header(0, 0, 0, REG_STATUS));
      ring_tx.push_back(ring_random.next());
      ring_collect(out_header, out_data, ok);
      if (out_header != header(1, 1, 0, REG_CONTROL) || out_data != control)
        fail($sformatf("ring write of %04h to CONTROL came back as %04h %04h", control, out_header, out_data));
      ring_collect(out_header, out_data, ok);
      if (out_header != header(0, 1, 0, REG_STATUS) || out_data != 16'h0006)
        fail($sformatf("STATUS in the frame right after a CONTROL write of %04h came back as %04h %04h, expected control_pending set (0006)",
                       control, out_header, out_data));
      settle();
      expect_register(REG_STATUS, 16'h0002, "STATUS once the CONTROL write has reached the core");
    end
    $display("ring: STATUS read right after 6 CONTROL writes");

    // read-only registers ignore writes
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_DROP_LANE, 16'hFFFF);
    ring_write(REG_DROP_UNSOLICITED, 16'h1234);
    ring_write(REG_ROWS_DONE, 16'h00FF);
    check_registers("after writes to read-only registers", 16'h0001);

    // unused addresses, sent back to back
    ring_write(REG_SCRATCH, 16'h3C3C);
    for (int address = 6; address < 256; address++) begin
      ring_tx.push_back(header(0, 0, 0, address));
      ring_tx.push_back(ring_random.next());
      if (address % 5 == 0 || address == 255) begin
        ring_tx.push_back(header(1, 0, 0, address));
        ring_tx.push_back(16'hFFFF);
      end
    end
    for (int address = 6; address < 256; address++) begin
      ring_collect(out_header, out_data, ok);
      if (out_header != header(0, 1, 0, address) || out_data != 16'h0000)
        fail($sformatf("read of unused address %02h came back as %04h %04h", address, out_header, out_data));
      if (address % 5 == 0 || address == 255) begin
        ring_collect(out_header, out_data, ok);
        if (out_header != header(1, 1, 0, address) || out_data != 16'hFFFF)
          fail($sformatf("write to unused address %02h came back as %04h %04h", address, out_header, out_data));
      end
    end
    expect_register(REG_SCRATCH, 16'h3C3C, "SCRATCH after writes to unused addresses");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after writes to unused addresses");
    $display("ring: 250 unused addresses read, 51 written");

    // frames for later nodes and frames already done
    ring_gap_percent = 40;
    for (int i = 0; i < 40; i++) begin
      int hop;
      bit write;
      bit [7:0] address;
      bit [15:0] data;
      hop = i < 6 ? (i == 0 ? 1 : i == 1 ? 2 : i == 2 ? 31 : i == 3 ? 32 : i == 4 ? 62 : 63) : ring_random.range(1, 63);
      write = ring_random.chance(50);
      address = i % 3 == 0 ? REG_SCRATCH : i % 3 == 1 ? REG_CONTROL : ring_random.next();
      data = ring_random.next() & 16'hFFFE;
      ring_frame(header(write, 0, hop, address), data, out_header, out_data);
      if (out_header != header(write, 0, hop - 1, address) || out_data != data)
        fail($sformatf("frame with hop %0d came back as %04h %04h, expected %04h %04h", hop, out_header, out_data, header(write, 0, hop - 1, address), data));
      hop = ring_random.range(0, 63);
      ring_frame(header(write, 1, hop, address), data, out_header, out_data);
      if (out_header != header(write, 1, hop, address) || out_data != data)
        fail($sformatf("done frame came back changed as %04h %04h", out_header, out_data));
    end
    ring_gap_percent = 0;
    expect_register(REG_SCRATCH, 16'h3C3C, "SCRATCH after frames for other nodes");
    expect_register(REG_CONTROL, 16'h0001, "CONTROL after frames for other nodes");
    $display("ring: 40 frames for other nodes and 40 done frames passed");

    // a frame whose data word comes late
    ring_tx.push_back(header(1, 0, 0, REG_SCRATCH));
    ring_cycles(30);
    ring_tx.push_back(16'h6789);
    ring_collect(out_header, out_data, ok);
    expect_register(REG_SCRATCH, 16'h6789, "SCRATCH after a frame with a late data word");

    // job_enable stops and resumes job intake
    traffic_settings();
    enqueue_random(30);
    clk_cycles(100);
    ring_write(REG_CONTROL, 16'h0000);
    clk_cycles(60);
    hold_off(800, "with job_enable 0");
    for (int i = 0; i < 5000 && pending.size() > 0; i++) clk_cycles(1);
    settle();
    expect_register(REG_STATUS, 16'h0002, "STATUS idle with job_enable 0");
    ring_write(REG_CONTROL, 16'h0001);
    drain(20000, "traffic after job_enable 1");

    // idle reads 0 while a long job runs
    gen_streams_min = 4;
    gen_streams_max = 4;
    gen_count_min = 400;
    gen_count_max = 400;
    gen_zero_percent = 0;
    enqueue(random_job());
    clk_cycles(150);
    expect_register(REG_STATUS, 16'h0000, "STATUS while a long job runs");
    drain(5000, "long job");

    // idle stays 0 while each row's descriptor arrives as the row before it leaves
    idle_handover(200);
    check_registers("after the ring run", 16'h0001);
  endtask

  // Refill order after a stall of the fetch lanes
  int refill_tile = -1;

  task automatic refill_case(int small_a, int small_b, int near, int far, bit [11:0] row);
    sju_job job;
    int lists[$][$];
    int list[$];
    int lane;
    int tile;
    int counts[4];
    int first_near;
    int first_far;
    longint answer_edge;
    string order;
    int none[$];
    lists = '{none, none, none, none};
    ascending_list(0, 1, 64, list);
    lists[small_a] = list;
    ascending_list(100, 1, 64, list);
    lists[small_b] = list;
    ascending_list(10000, 1, 64, list);
    lists[near] = list;
    ascending_list(30000, 1, 64, list);
    lists[far] = list;
    job = listed_job(row, lists);
    place_job(job);

    // row start with every fetch lane held
    for (int l = 0; l < LANES; l++) fetch_allow[l] = 0;
    watchdog_paused = 1'b1;
    enqueue(job);
    lane = -1;
    for (int i = 0; i < 400 && lane < 0; i++) begin
      clk_cycles(1);
      for (int l = 0; l < LANES; l++) if (fetch_valid[l] === 1'b1) lane = l;
    end
    if (lane < 0) begin
      fail("refill order: no fetch request after the job was offered");
      return;
    end
    clk_cycles(40);
    logged_tile.delete();
    logged_stream.delete();
    logged_chunk.delete();
    deferred.delete();
    deferred_edge.delete();
    deferred_lane.delete();
    log_requests = 1'b1;
    defer_responses = 1'b1;
    fetch_allow[lane] = 8;
    for (int i = 0; i < 100 && fetch_allow[lane] > 0; i++) clk_cycles(1);
    defer_responses = 1'b0;
    tile = logged_tile.size() > 0 ? logged_tile[0] : -1;
    refill_tile = tile;
    if (fetch_allow[lane] > 0 || tile < 0) begin
      fail($sformatf("refill order: %0d of the first eight requests left in 100 cycles", logged_tile.size()));
      fetch_allow[lane] = -1;
      watchdog_paused = 1'b0;
      log_requests = 1'b0;
      foreach (deferred[i]) void'(schedule_response(deferred_lane[i], cycle + 1, 1, deferred[i]));
      drain(5000, "refill order row");
      return;
    end

    // answer the row start only once the tile sees the hold, k + 2 cycles after
    // fetch_ready fell, so that the tile keeps every refill choice it makes
    answer_edge = fetch_low_edge[lane] + tile % 4 + 3;
    foreach (deferred[i]) begin
      longint key;
      key = (answer_edge + i) * 8 + deferred_lane[i];
      if (answer_edge + i - deferred_edge[i] > MAX_LATENCY || rsp_schedule.exists(key))
        fail($sformatf("bench error: no response edge for request %0d of the row start", i));
      else rsp_schedule[key] = deferred[i];
    end
    $display("refill order: fetch_ready low from edge %0d, row start answered from edge %0d, %0d to %0d cycles after the requests",
             fetch_low_edge[lane], answer_edge, answer_edge - deferred_edge[deferred.size() - 1], answer_edge + deferred.size() - 1 - deferred_edge[0]);
    clk_cycles(200);
    foreach (counts[s]) counts[s] = 0;
    foreach (logged_stream[i]) counts[logged_stream[i]]++;
    $display("refill order: row %0d on tile (%0d,%0d), first eight requests by stream %0d %0d %0d %0d", row, tile / 4, tile % 4, counts[0], counts[1], counts[2], counts[3]);
    foreach (counts[s]) if (counts[s] != 2) fail($sformatf("refill order: stream %0d has %0d of the first eight requests at a row start", s, counts[s]));

    // after the stall: the two dry streams first, then the nearer head
    logged_tile.delete();
    logged_stream.delete();
    logged_chunk.delete();
    fetch_allow[lane] = -1;
    clk_cycles(60);
    log_requests = 1'b0;
    watchdog_paused = 1'b0;
    first_near = -1;
    first_far = -1;
    foreach (logged_stream[i]) begin
      if (i < 4 && logged_stream[i] != small_a && logged_stream[i] != small_b)
        fail($sformatf("refill order: request %0d after the stall is for stream %0d, which still has a head chunk", i, logged_stream[i]));
      if (logged_stream[i] == near && first_near < 0) first_near = i;
      if (logged_stream[i] == far && first_far < 0) first_far = i;
    end
    order = "";
    foreach (logged_stream[i]) if (i < 8) order = {order, $sformatf(" %0d", logged_stream[i])};
    $display("refill order: streams of the first requests after the stall:%s", order);
    $display("refill order: after the stall, first request of stream %0d at %0d and of stream %0d at %0d", near, first_near, far, first_far);
    if (first_near < 0 || (first_far >= 0 && first_far < first_near))
      fail($sformatf("refill order: stream %0d (head ends at 30003) refilled before stream %0d (head ends at 10003)", far, near));
    drain(5000, "refill order row");
  endtask

  task automatic test_refill_order();
    int arrangements[8][4];
    bit tested[TILE_IDS];
    int untested;
    latency_min = 4;
    latency_max = 4;

    // the same case on every built tile, with the streams in turn in each role; the two
    // short streams always sit on different leaves (streams 0 and 1, 2 and 3), because
    // only then do both run dry during the stall
    arrangements = '{'{0, 2, 1, 3}, '{1, 3, 2, 0}, '{2, 0, 3, 1}, '{3, 1, 0, 2},
                     '{0, 3, 1, 2}, '{1, 2, 3, 0}, '{2, 1, 0, 3}, '{3, 0, 2, 1}};
    foreach (tested[t]) tested[t] = 1'b0;
    // jobs go round the idle tiles, so a row on a tile already tested means every tile has had one
    for (int i = 0; i < 20; i++) begin
      bit again;
      refill_case(arrangements[i % 8][0], arrangements[i % 8][1], arrangements[i % 8][2], arrangements[i % 8][3], 12'(200 + i));
      again = refill_tile >= 0 && tested[refill_tile];
      if (refill_tile >= 0) tested[refill_tile] = 1'b1;
      untested = 0;
      for (int t = 0; t < TILE_IDS; t++) if (t % 4 <= max_position && !tested[t]) untested++;
      if (again && untested == 0) break;
    end
    $display("refill order: %0d built tiles tested, %0d not reached", tiles_built() - untested, untested);
    if (untested > 0) fail($sformatf("refill order: %0d built tiles never took a refill order row", untested));
    for (int l = 0; l < LANES; l++) fetch_allow[l] = -1;

    // output ready toggling every cycle
    out_mode = READY_TOGGLE;
    traffic_settings();
    gen_streams_min = 3;
    gen_count_min = 30;
    enqueue_random(50);
    drain(20000, "output ready toggling every cycle");
    out_mode = READY_HIGH;
    check_registers("after the refill order run", 16'h0001);
  endtask

  // Run
  initial begin
    for (int l = 0; l < LANES; l++) begin
      fetch_allow[l] = -1;
      out_allow[l] = -1;
      fetch_low_edge[l] = 0;
      fetch_burst_left[l] = 0;
      fetch_burst_level[l] = 1'b0;
      out_burst_left[l] = 0;
      out_burst_level[l] = 1'b0;
      fetch_held[l] = 1'b0;
      out_held[l] = 1'b0;
      out_taken_last[l] = 1'b0;
      fetch_taken_last[l] = 1'b0;
    end
    for (int t = 0; t < TILE_IDS; t++) chunks_measured[t] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.68;
    core_random = new(64'(seed) * 3 + 1);
    ring_random = new(64'(seed) * 5 + 2);
    job_random = new(64'(seed) * 7 + 3);
    if (test_name == "reset_both") ring_phase_ns = job_random.range(0, 4999) / 1000.0;
    $display("sju_tb: test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, period_ns, ring_period_ns);
    check_model();
    configured = 1'b1;

    // first reset, both at their minimum length in the reset run
    if (test_name == "reset_both") begin
      both_resets(job_random.chance(50), 0);
    end else begin
      #(120 * period_ns);
      clear_of_ring_edge();
      ring_rst_n = 1'b1;
      #(4 * period_ns);
      rst_n = 1'b1;
    end
    first_reset_done = 1'b1;
    wait_job_ready(1000, "after the first reset");

    case (test_name)
      "sustained": test_sustained();
      "latency": test_latency();
      "single_stream": test_single_stream();
      "random": test_random();
      "directed": test_directed();
      "lanes": test_lanes();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_ring_status": test_reset_ring_status();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "refill_order": test_refill_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("sju_tb: %0d rows checked, %0d cycles", rows_done, cycle);
    finish_run();
  end

  // Watchdog over the whole run
  initial begin
    wait (configured);
    #(400000.0);
    fail("watchdog: the run took longer than 400 us");
    finish_run();
  end

endmodule
