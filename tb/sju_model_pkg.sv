// Row reference model
package sju_model_pkg;

  typedef bit [47:0] element_t;
  typedef bit [207:0] word_t;

  // Random numbers that repeat in every simulator
  class sju_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic element_t make_element(int unsigned coordinate, int unsigned value);
    element_t element;
    element[15:0] = coordinate[15:0];
    element[47:16] = value;
    return element;
  endfunction

  function automatic string element_text(element_t element);
    return $sformatf("%0d:%08h", element[15:0], element[47:16]);
  endfunction

  function automatic string word_text(word_t word);
    string text;
    int count;
    count = word[194:192];
    text = $sformatf("row %0d count %0d last %0d (", word[206:195], count, word[207]);
    for (int i = 0; i < 4; i++) begin
      if (i > 0) text = {text, " "};
      text = {text, element_text(word[48*i +: 48])};
    end
    return {text, ")"};
  endfunction

  // One stream of a job, as the memory holds it
  class sju_stream;
    int id;
    int job_id;
    int index;
    longint address;
    int count;
    element_t elements[$];
    element_t pads[3];
    int next_chunk;
    bit dead;

    function new(int id, int index);
      this.id = id;
      this.index = index;
      next_chunk = 0;
      dead = 0;
      for (int i = 0; i < 3; i++) pads[i] = '0;
    endfunction

    function int chunks();
      return (count + 3) / 4;
    endfunction

    function int fill(int chunk);
      if (chunk == chunks() - 1) return (count - 1) % 4;
      return 3;
    endfunction

    function bit [191:0] chunk_data(int chunk);
      bit [191:0] data;
      int pad;
      pad = 0;
      for (int i = 0; i < 4; i++) begin
        int position;
        position = 4 * chunk + i;
        if (position < count) begin
          data[48*i +: 48] = elements[position];
        end else begin
          data[48*i +: 48] = pads[pad];
          pad++;
        end
      end
      return data;
    endfunction

    function bit ascending();
      for (int i = 1; i < count; i++) begin
        if (elements[i][15:0] <= elements[i-1][15:0]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Row result: merge, fold and group by four positions
  class sju_row_model;

    static function void merge(sju_stream streams[$], ref element_t merged[$]);
      int position[4];
      merged.delete();
      foreach (position[s]) position[s] = 0;
      forever begin
        int best;
        int unsigned best_coordinate;
        best = -1;
        best_coordinate = 0;
        foreach (streams[s]) begin
          if (position[s] < streams[s].count) begin
            int unsigned coordinate;
            coordinate = streams[s].elements[position[s]][15:0];
            if (best < 0 || coordinate < best_coordinate) begin
              best = s;
              best_coordinate = coordinate;
            end
          end
        end
        if (best < 0) break;
        merged.push_back(streams[best].elements[position[best]]);
        position[best]++;
      end
    endfunction

    // Fold runs of equal coordinates into the group of their first position
    static function void fold(element_t merged[$], bit [11:0] row, ref word_t words[$]);
      word_t word;
      int group;
      int count;
      words.delete();
      word = '0;
      group = -1;
      count = 0;
      foreach (merged[i]) begin
        if (i > 0 && merged[i][15:0] == merged[i-1][15:0]) begin
          word[48*(count-1)+16 +: 32] = word[48*(count-1)+16 +: 32] + merged[i][47:16];
          continue;
        end
        if (i / 4 != group) begin
          if (count > 0) words.push_back(word);
          word = '0;
          word[206:195] = row;
          count = 0;
          group = i / 4;
        end
        word[48*count +: 48] = merged[i];
        count++;
        word[194:192] = count;
      end
      if (count > 0) words.push_back(word);
      if (words.size() == 0) begin
        word = '0;
        word[206:195] = row;
        words.push_back(word);
      end
      words[words.size()-1][207] = 1'b1;
    endfunction

    static function void row_result(sju_stream streams[$], bit [11:0] row, ref word_t words[$]);
      element_t merged[$];
      merge(streams, merged);
      fold(merged, row, words);
    endfunction
  endclass

  // Merge node take rule
  // Returns 2'b01 to take input 0, 2'b10 to take input 1 and 2'b00 to wait.
  // The bounds are the last keys taken from each input in the current row.
  function automatic bit [1:0] merge_take(bit [1:0] taking_part, bit [1:0] head_valid,
                                          bit [1:0][16:0] head_first, bit [1:0] bound_valid,
                                          bit [1:0][16:0] bound_key);
    if (taking_part != 2'b11) return taking_part & head_valid;
    if (head_valid == 2'b11) return (head_first[1] < head_first[0]) ? 2'b10 : 2'b01;
    if (head_valid[0] && bound_valid[1] && head_first[0] <= bound_key[1]) return 2'b01;
    if (head_valid[1] && bound_valid[0] && head_first[1] <= bound_key[0]) return 2'b10;
    return 2'b00;
  endfunction

  // Take check instances and their one start line
  int take_check_nodes = 0;
  bit take_check_announced = 1'b0;

  // A job: up to four streams and the words it must give
  class sju_job;
    int id;
    bit [11:0] row;
    sju_stream streams[$];
    bit no_last;
    word_t expected[$];
    bit [11:0] ignored_rows[4];
    int tile;
    int sent;
    bit dead;

    function new(int id, bit [11:0] row);
      this.id = id;
      this.row = row;
      tile = -1;
      sent = 0;
      dead = 0;
      no_last = 0;
      foreach (ignored_rows[i]) ignored_rows[i] = row;
    endfunction

    function bit [63:0] descriptor(int index);
      bit [63:0] descriptor_word;
      descriptor_word[37:0] = streams[index].address[37:0];
      descriptor_word[50:38] = streams[index].count[12:0];
      // only the first descriptor's row counts
      descriptor_word[62:51] = index == 0 ? row : ignored_rows[index];
      descriptor_word[63] = (index == streams.size() - 1) && !no_last;
      return descriptor_word;
    endfunction

    function void compute();
      sju_row_model::row_result(streams, row, expected);
    endfunction
  endclass

endpackage
