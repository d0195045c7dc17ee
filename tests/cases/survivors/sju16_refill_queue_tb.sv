// Refill queue bench
module sju16_refill_queue_tb;

  logic            clk = 1'b0;
  logic            core_reset = 1'b1;
  logic [1:0]      arrival_valid = '0;
  logic [1:0][1:0] arrival_stream = '0;
  logic [7:0]      servable = '0;
  logic [7:0]      busy = '0;
  logic            room = 1'b1;
  logic [7:0]      issue;
  logic            issue_valid;
  logic [2:0]      issue_code;

  int errors = 0;
  int cycle = 0;

  // Lane 1 of a column with four tiles: tiles 1 and 3, two on the lane
  sju_refill_queue #(
    .TILES_ON_LANE (2)
  ) dut (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .arrival_valid  (arrival_valid),
    .arrival_stream (arrival_stream),
    .servable       (servable),
    .busy           (busy),
    .room           (room),
    .issue          (issue),
    .issue_valid    (issue_valid),
    .issue_code     (issue_code)
  );

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // A stream issued in one cycle is in its write-back in the next, as the
  // fetch state marks it
  always @(posedge clk)
    busy <= issue_valid ? issue : '0;

  function automatic void fail(string reason);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, reason);
  endfunction

  // Wait for the next edge, then set inputs in the low half
  task automatic next_cycle();
    @(posedge clk);
    #0.5;
  endtask

  // Drain the queue, expecting every code exactly as often as counted
  task automatic drain(int expected[8], int bound, string what);
    int seen[8];
    int left;
    foreach (seen[code]) seen[code] = 0;
    left = 0;
    foreach (expected[code]) left += expected[code];
    for (int step = 0; step < bound && left > 0; step++) begin
      #0.5;
      if (issue_valid) begin
        seen[issue_code]++;
        left--;
      end
      next_cycle();
    end
    next_cycle();
    foreach (seen[code])
      if (seen[code] != expected[code])
        fail($sformatf("%s: code %0d issued %0d times, expected %0d", what, code, seen[code], expected[code]));
    $display("refill queue bench: %s drained", what);
  endtask

  // Offer one cycle of arrivals and return what is issued in that cycle
  task automatic offer(logic [1:0] valid, logic [1:0] stream_far, logic [1:0] stream_near,
                       output logic issued, output logic [2:0] code);
    arrival_valid  = valid;
    arrival_stream = {stream_far, stream_near};
    #0.5;
    issued = issue_valid;
    code   = issue_code;
    next_cycle();
    arrival_valid = '0;
  endtask

  // A lone choice with nothing older servable must be issued at once. The
  // callers leave a cycle free after each issue, because the queue holds a
  // tile's choices in the cycle after one of its issues.
  task automatic lone_choice(int tile, logic [1:0] stream);
    logic       issued;
    logic [2:0] code;
    offer(2'b01 << tile, stream, stream, issued, code);
    if (!issued)
      fail($sformatf("lone choice of tile %0d stream %0d was not issued in its arrival cycle", tile, stream));
    else if (code != {1'(tile), stream})
      fail($sformatf("lone choice of tile %0d stream %0d issued as code %0d", tile, stream, code));
    else
      $display("refill queue bench: lone choice of tile %0d stream %0d issued at once", tile, stream);
    next_cycle();
  endtask

  // Both tiles in one cycle: one straight through, the other next, and the
  // order alternates
  task automatic both_tiles(int expected_first);
    logic       issued;
    logic [2:0] code;
    offer(2'b11, 2'd1, 2'd2, issued, code);
    if (!issued || code[2] != 1'(expected_first))
      fail($sformatf("pair: tile %0d expected first, issued %0d code %0d", expected_first, issued, code));
    #0.5;
    if (!issue_valid || issue_code[2] == 1'(expected_first))
      fail($sformatf("pair: the second choice was not issued in the next cycle (valid %0d code %0d)", issue_valid, issue_code));
    next_cycle();
    next_cycle();
    $display("refill queue bench: pair issued with tile %0d first", expected_first);
  endtask

  initial begin
    int initial_codes[8];
    int none[8];
    logic       issued;
    logic [2:0] code;

    $display("refill queue bench: start");
    repeat (4) next_cycle();
    core_reset = 1'b0;

    // After reset the queue holds two choices a stream
    servable = '1;
    foreach (initial_codes[c]) initial_codes[c] = 2;
    drain(initial_codes, 40, "reset content");

    // Lone choices of each tile, before and after the order flips
    lone_choice(1, 2'd2);
    lone_choice(0, 2'd3);
    both_tiles(0);
    lone_choice(1, 2'd0);
    lone_choice(0, 2'd1);
    both_tiles(1);
    lone_choice(1, 2'd3);
    lone_choice(0, 2'd2);

    // A choice whose stream has no chunks left waits, and a newer one of
    // the other tile goes ahead of it
    servable = 8'b1111_1110;
    offer(2'b01, 2'd0, 2'd0, issued, code);
    if (issued) fail("a choice of a stream with no chunks left was issued");
    offer(2'b10, 2'd1, 2'd0, issued, code);
    if (!issued || code != 3'd5)
      fail($sformatf("tile 1 stream 1 did not pass a waiting choice that cannot be served (valid %0d code %0d)", issued, code));
    else
      $display("refill queue bench: a newer choice passed one that cannot be served");
    next_cycle();
    servable = '1;
    foreach (none[c]) none[c] = 0;
    none[0] = 1;
    drain(none, 4, "waiting choice");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("refill queue bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("BENCH FAIL");
    $error("refill queue bench: watchdog");
    $finish;
  end

endmodule
