// ============================================================================
// tb_feed.sv : entry producer unit testbench
// ============================================================================

module tb_feed;

  import mdp_pkg::*;

  // ==========================================================================
  // Options
  // ==========================================================================
  string mode;
  string case_path;
  string expect_path;
  int    stall_percent;
  int    stall_length;
  int    gap_percent;
  int    rate_limit;
  int    slot_cycles;
  int    timeout_cycles;
  int    reset_channel;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "encoder";
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "tb_feed: no +case given");
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = case_path;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("rate=%d", rate_limit)) rate_limit = 0;
    if (!$value$plusargs("slot=%d", slot_cycles)) slot_cycles = 0;
    if (!$value$plusargs("chan_reset=%d", reset_channel)) reset_channel = -1;
    timeout_cycles = 4000;
  end

  // ==========================================================================
  // Run limit
  // ==========================================================================
  localparam int CYCLE_LIMIT = 2_000_000;


  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Check counters
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int failed_by_check [string];

  // Print the first 20 failures of every check, so a flood of one check
  // cannot hide another.
  function automatic void check(input bit ok, input string name, input string detail);
    if (ok)
      passed++;
    else begin
      failed++;
      if (!failed_by_check.exists(name)) failed_by_check[name] = 0;
      failed_by_check[name]++;
      if (failed_by_check[name] <= 20)
        $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic        ev_valid;
  logic        ev_ready;
  event_t      ev;
  logic        rec_valid;
  logic        rec_ready;
  record_t     rec;

  logic        enc_valid, pass_valid, snap_valid;
  logic [63:0] enc_data, pass_data, snap_data;
  logic [3:0]  enc_bytes, pass_bytes, snap_bytes;
  logic        enc_last, pass_last, snap_last;
  logic        enc_close, pass_close, snap_close;
  logic [6:0]  enc_tid, pass_tid, snap_tid;
  logic        ent_ready;

  feed_encoder encoder (
    .clk(clk), .rst(rst),
    .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
    .ent_valid(enc_valid), .ent_ready(ent_ready && mode == "encoder"), .ent_data(enc_data),
    .ent_bytes(enc_bytes), .ent_last(enc_last), .ent_close(enc_close), .ent_tid(enc_tid));

  pass_through pass (
    .clk(clk), .rst(rst),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec(rec),
    .ent_valid(pass_valid), .ent_ready(ent_ready && mode == "pass"), .ent_data(pass_data),
    .ent_bytes(pass_bytes), .ent_last(pass_last), .ent_close(pass_close), .ent_tid(pass_tid));

  logic        snap_enable;
  logic [2:0]  chan_rst;
  logic        snap_req_valid [3];
  logic        snap_req_ready [3];
  logic [7:0]  snap_instrument [3];
  logic        walk_req_valid [3];
  logic        walk_req_taken [3];
  logic [7:0]  walk_instrument;
  logic        snap_done [3];
  logic [31:0] snap_iseq [3];
  logic [63:0] snap_cseq [3];
  logic [3:0]  snap_status [3];
  logic [4:0]  snap_read_index;
  level_t      snap_level [3];

  snapshot_publisher snapshot (
    .clk(clk), .rst(rst), .enable(snap_enable), .chan_rst(chan_rst),
    .snap_req_valid(walk_req_valid), .snap_req_taken(walk_req_taken),
    .snap_instrument(walk_instrument), .snap_done(snap_done),
    .snap_iseq(snap_iseq), .snap_cseq(snap_cseq), .snap_status(snap_status),
    .snap_read_index(snap_read_index), .snap_level(snap_level),
    .ent_valid(snap_valid), .ent_ready(ent_ready && mode == "snapshot"), .ent_data(snap_data),
    .ent_bytes(snap_bytes), .ent_last(snap_last), .ent_close(snap_close), .ent_tid(snap_tid),
    .walk_idle());

  // request stage of each validator, as in the top level
  for (genvar c = 0; c < 3; c++) begin : request
    request_stage #(.WIDTH(8)) stage (
      .clk(clk), .rst(rst || chan_rst[c]),
      .request_valid(walk_req_valid[c]), .request_data(walk_instrument),
      .request_taken(walk_req_taken[c]),
      .stage_valid(snap_req_valid[c]), .stage_data(snap_instrument[c]),
      .stage_ready(snap_req_ready[c]));
  end

  // selected entry stream
  logic        ent_valid;
  logic [63:0] ent_data;
  logic [3:0]  ent_bytes;
  logic        ent_last;
  logic        ent_close;
  logic [6:0]  ent_tid;

  always_comb begin
    ent_valid = enc_valid;  ent_data = enc_data;  ent_bytes = enc_bytes;
    ent_last  = enc_last;   ent_close = enc_close; ent_tid = enc_tid;
    if (mode == "pass") begin
      ent_valid = pass_valid; ent_data = pass_data;  ent_bytes = pass_bytes;
      ent_last  = pass_last;  ent_close = pass_close; ent_tid = pass_tid;
    end else if (mode == "snapshot") begin
      ent_valid = snap_valid; ent_data = snap_data;  ent_bytes = snap_bytes;
      ent_last  = snap_last;  ent_close = snap_close; ent_tid = snap_tid;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  typedef logic [63:0] field_list_t [12];

  function automatic logic [63:0] hex64(input string word, input string path);
    logic [63:0] value;
    byte         digit;
    value = '0;
    if (word.len() == 0 || word.len() > 16) $fatal(1, "tb_feed: bad number %s in %s", word, path);
    for (int i = 0; i < word.len(); i++) begin
      digit = word[i];
      if (digit >= "0" && digit <= "9")      value = {value[59:0], 4'(int'(digit) - 48)};
      else if (digit >= "a" && digit <= "f") value = {value[59:0], 4'(int'(digit) - 87)};
      else $fatal(1, "tb_feed: bad number %s in %s", word, path);
    end
    return value;
  endfunction

  function automatic void split(input string line, ref string words [$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++)
      if (line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else
        word = {word, string'(line[i])};
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic int read_rows(input string path, ref field_list_t rows [$]);
    int          fd;
    string       line;
    string       words [$];
    field_list_t row;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_feed: cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, words);
      if (words.size() == 0 || words.size() > 12)
        $fatal(1, "tb_feed: unparsed line in %s: %s", path, line);
      row = '{default: '0};
      foreach (words[i]) row[i] = hex64(words[i], path);
      rows.push_back(row);
    end
    $fclose(fd);
    return rows.size();
  endfunction

  typedef struct {
    logic [6:0] tid;
    logic       close;
    byte        data [$];
  } entry_t;

  entry_t expected [$];

  task automatic read_expect(input string path);
    int     fd;
    string  line;
    string  words [$];
    entry_t entry;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_feed: cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, words);
      if (words.size() < 3 || words.size() != 3 + int'(hex64(words[2], path)))
        $fatal(1, "tb_feed: unparsed line in %s: %s", path, line);
      entry.tid   = 7'(hex64(words[0], path));
      entry.close = 1'(hex64(words[1], path));
      entry.data.delete();
      for (int i = 3; i < words.size(); i++)
        entry.data.push_back(byte'(hex64(words[i], path)));
      expected.push_back(entry);
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Entry monitor
  // ==========================================================================
  entry_t      received;
  int          entries_seen = 0;
  int          last_output = 0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  logic [3:0]  held_bytes;
  logic        held_last, held_close;
  logic [6:0]  held_tid;

  int expected_index = 0;
  int match_index;
  int skipped = 0;
  int first_entry_end = -1;
  int last_entry_end = -1;

  // Snapshot entries are found by channel and instrument, because a channel
  // reset may skip instruments of the reset channel and of no other. The
  // restart mark is the one status entry of the walk.
  function automatic int snapshot_key(input byte data [$], input logic [6:0] tid);
    if (tid != 7'd3) return -2;
    if (data.size() < 4) return -1;
    if (data[2][7]) return 256*int'(data[1][6:0]) + int'(data[2][6:0]);
    return 256*int'(data[1][6:0]) + 128*int'(data[2][6:0]) + int'(data[3][6:0]);
  endfunction

  function automatic int next_match(input entry_t entry);
    int key;
    if (mode != "snapshot") return expected_index;
    key = snapshot_key(entry.data, entry.tid);
    for (int p = expected_index; p < expected.size(); p++) begin
      if (snapshot_key(expected[p].data, expected[p].tid) == key) return p;
      check(reset_channel >= 0 && int'(expected[p].data[1][6:0]) == reset_channel,
            "snapshot skip", $sformatf("entry %0d skipped", p));
      skipped++;
    end
    return expected.size();
  endfunction

  function automatic string hex_bytes(input byte data [$]);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      check(!ent_valid && !ev_ready && !rec_ready, "reset", "a port is ready or valid in reset");
      received.data.delete();
    end else begin
      // outputs hold while stalled
      if (held_valid)
        check(ent_valid && ent_data == held_data && ent_bytes == held_bytes &&
              ent_last == held_last && ent_close == held_close && ent_tid == held_tid,
              "stall hold", $sformatf("beat changed under stall at cycle %0d", cycle));
      held_valid = ent_valid && !ent_ready;
      held_data  = ent_data;  held_bytes = ent_bytes; held_last = ent_last;
      held_close = ent_close; held_tid = ent_tid;

      if (ent_valid && ent_ready) begin
        last_output = cycle;
        if (ent_bytes == 0 || ent_bytes > 8 || (!ent_last && ent_bytes != 8) ||
            (ent_close && !ent_last) ||
            (ent_bytes < 8 && (ent_data << (8*ent_bytes)) != 64'd0) ||
            (received.data.size() != 0 && ent_tid != received.tid))
          check(1'b0, "beat format", $sformatf("bytes %0d last %0d close %0d data %016x tid %0d",
                ent_bytes, ent_last, ent_close, ent_data, ent_tid));
        received.tid = ent_tid;
        for (int i = 0; i < int'(ent_bytes) && i < 8; i++)
          received.data.push_back(byte'(ent_data[63 - 8*i -: 8]));
        if (ent_last) begin
          if (first_entry_end < 0) first_entry_end = cycle;
          last_entry_end = cycle;
          received.close = ent_close;
          match_index = next_match(received);
          if (match_index < expected.size()) begin
            check(received.data == expected[match_index].data, "entry bytes",
                  $sformatf("entry %0d\n  got      %s\n  expected %s", match_index,
                            hex_bytes(received.data), hex_bytes(expected[match_index].data)));
            check(received.close == expected[match_index].close, "close flag",
                  $sformatf("entry %0d close %0d expected %0d", match_index,
                            received.close, expected[match_index].close));
            check(received.tid == expected[match_index].tid, "template id",
                  $sformatf("entry %0d tid %0d expected %0d", match_index,
                            received.tid, expected[match_index].tid));
            expected_index = match_index + 1;
          end else if (mode != "snapshot" || expected_index < expected.size())
            check(1'b0, "entry count", $sformatf("extra entry %0d: %s", entries_seen,
                                                 hex_bytes(received.data)));
          entries_seen++;
          received.data.delete();
        end
      end
    end
  end

  // packer stalls of stall_length cycles
  int stall_left = 0;

  always @(posedge clk)
    if (stall_left > 0) begin
      ent_ready  <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < stall_percent) begin
      ent_ready  <= 1'b0;
      stall_left <= stall_length - 1;
    end else
      ent_ready <= 1'b1;

  // ==========================================================================
  // Snapshot port model
  // ==========================================================================
  // Every accepted request poisons the model's capture register and the
  // header outputs until snap_done, so a read across requests shows as
  // wrong bytes. The bid row is loaded two cycles before snap_done and the
  // ask row one cycle before, as the validator does, and a read index is
  // answered one cycle later.
  localparam logic [63:0] POISON = 64'hDEAD_BEEF_DEAD_BEEF;

  level_t      capture [3][32];

  level_t      books [3][256][32];
  logic [31:0] book_iseq [3][256];
  logic [63:0] book_cseq [3][256];
  logic [3:0]  book_status [3][256];
  int          capture_delay [3];
  logic [7:0]  capture_instrument [3];
  int          disabled_requests = 0;

  initial begin
    for (int c = 0; c < 3; c++) begin
      snap_req_ready[c] = 1'b0;
      snap_done[c]      = 1'b0;
      capture_delay[c]  = 0;
      chan_rst[c]       = 1'b0;
    end
    snap_enable = 1'b0;
  end

  // Channel reset pulses: while a request waits, while a capture is pending
  // and while the capture register is being read. A reset stops the load
  // strobes, as it clears the validator's pipeline.
  int requests_seen [3] = '{0, 0, 0};
  int reset_cycles = 0;
  int wait_resets = 0;

  // The first pulse drops the third request untaken, so the walk's next
  // request is the third again. The pulse is therefore sent once only.
  bit request_reset_sent = 1'b0;

  // The walk sees a take only through the request stage and its own take
  // register, so a pulse timed from the take lands before the walk waits.
  // The pending-capture pulse is therefore sent in the walk's WAIT state,
  // from the tenth take on, at the first capture still pending there.
  logic wait_reset_due;

  assign wait_reset_due = reset_channel >= 0 && wait_resets == 0 &&
                          requests_seen[reset_channel] >= 10 &&
                          snapshot.state.name() == "WAIT" &&
                          int'(snapshot.channel) == reset_channel &&
                          capture_delay[reset_channel] > 1;

  always @(posedge clk) begin
    if (reset_channel >= 0 && !rst) begin
      if (reset_cycles > 0)
        reset_cycles <= reset_cycles - 1;
      else if (chan_rst[reset_channel])
        chan_rst[reset_channel] <= 1'b0;
      else if ((requests_seen[reset_channel] == 3 && snap_req_valid[reset_channel] && !request_reset_sent) ||
               wait_reset_due ||
               (requests_seen[reset_channel] == 20 && snap_done[reset_channel])) begin
        chan_rst[reset_channel] <= 1'b1;
        reset_cycles            <= 12;
        if (wait_reset_due)
          wait_resets <= wait_resets + 1;
        if (requests_seen[reset_channel] == 3)
          request_reset_sent <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      snap_done[c]  <= 1'b0;
      snap_level[c] <= capture[c][snap_read_index];
      if (chan_rst[c]) begin
        snap_req_ready[c] <= 1'b0;
        capture_delay[c]  <= 0;
      end else if (snap_req_valid[c] && snap_req_ready[c]) begin
        requests_seen[c] <= requests_seen[c] + 1;
        capture_instrument[c] <= snap_instrument[c];
        capture_delay[c]      <= 3 + int'($urandom_range(20));
        for (int k = 0; k < 32; k++)
          capture[c][k] <= POISON;
        snap_iseq[c]   <= POISON[31:0];
        snap_cseq[c]   <= POISON;
        snap_status[c] <= 4'hF;
        snap_req_ready[c] <= 1'b0;
      end else if (capture_delay[c] > 1) begin
        capture_delay[c] <= capture_delay[c] - 1;
        if (capture_delay[c] <= 3)
          for (int j = 0; j < LEVELS; j++)
            capture[c][(3 - capture_delay[c]) * LEVELS + j] <=
              books[c][capture_instrument[c]][(3 - capture_delay[c]) * LEVELS + j];
      end else if (capture_delay[c] == 1) begin
        capture_delay[c] <= 0;
        snap_iseq[c]   <= book_iseq[c][capture_instrument[c]];
        snap_cseq[c]   <= book_cseq[c][capture_instrument[c]];
        snap_status[c] <= book_status[c][capture_instrument[c]];
        snap_done[c]   <= 1'b1;
      end else
        // records have priority, so a request waits for a free slot
        snap_req_ready[c] <= $urandom_range(99) >= gap_percent;
      if (!snap_enable && snap_req_valid[c] && !rst)
        disabled_requests++;
    end
  end

  task automatic load_books(input string path);
    field_list_t rows [$];
    int          index;
    int          channel;
    int          instrument;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 256; i++) begin
        book_iseq[c][i]   = POISON[31:0];
        book_cseq[c][i]   = POISON;
        book_status[c][i] = 4'hF;
        for (int k = 0; k < 32; k++) books[c][i][k] = '0;
      end
    void'(read_rows(path, rows));
    index = 0;
    while (index < rows.size()) begin
      channel    = int'(rows[index][0]);
      instrument = int'(rows[index][1]);
      book_status[channel][instrument] = 4'(rows[index][2]);
      book_iseq[channel][instrument]   = 32'(rows[index][3]);
      book_cseq[channel][instrument]   = rows[index][4];
      for (int k = 0; k < int'(rows[index][5]); k++)
        books[channel][instrument][int'(rows[index + 1 + k][0])] =
          '{price: 32'(rows[index + 1 + k][1]), size: 32'(rows[index + 1 + k][2])};
      index += 1 + int'(rows[index][5]);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int first_accept = -1;
  int last_accept  = -1;
  int accepted     = 0;

  // Inputs change on the falling edge, and the registered ready seen there
  // decides the transfer at the next rising edge.
  // A row whose first field is ff resets the unit once its output has
  // drained, and the next input is offered in the first cycle after reset.
  localparam logic [63:0] RESET_ROW = 64'hFF;

  task automatic mid_reset();
    repeat (300) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // With +slot=N the event of slot k is offered at the start of the slot and
  // must be taken before the next one begins, as the validator issues.
  int slot_first = -1;
  int slot_index = 0;

  task automatic send_events(input field_list_t rows [$]);
    bit ready_now;
    int slot_end;
    int taken_cycle;
    foreach (rows[n]) begin
      if (rows[n][0] == RESET_ROW) begin
        mid_reset();
        slot_first = -1;
        continue;
      end
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) @(negedge clk);
      if (slot_cycles > 0) begin
        if (slot_first < 0) begin
          slot_first = cycle;
          slot_index = 0;
        end
        while (cycle < slot_first + slot_cycles * slot_index) @(negedge clk);
        slot_end = slot_first + slot_cycles * (slot_index + 1);
      end
      ev_valid = 1'b1;
      ev = '{kind: 2'(rows[n][0]), eom: 1'(rows[n][1]), action: 2'(rows[n][2]),
             side: 1'(rows[n][3]), level: 4'(rows[n][4]), instrument: 8'(rows[n][5]),
             price: 32'(rows[n][6]), size: 32'(rows[n][7]), iseq: 32'(rows[n][8]),
             status: 4'(rows[n][9]), reason: 4'(rows[n][10])};
      do begin
        #1 ready_now = ev_ready;
        taken_cycle = cycle;
        @(posedge clk);
        if (!ready_now) @(negedge clk);
      end while (!ready_now);
      if (slot_cycles > 0) begin
        check(taken_cycle < slot_end, "slot",
              $sformatf("event %0d taken %0d cycles into its slot of %0d", n,
                        taken_cycle - slot_end + slot_cycles, slot_cycles));
        slot_index++;
      end
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      accepted++;
      #1 ev_valid = 1'b0;
    end
  endtask

  task automatic send_records(input field_list_t rows [$]);
    bit ready_now;
    foreach (rows[n]) begin
      if (rows[n][0] == RESET_ROW) begin
        mid_reset();
        continue;
      end
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) @(negedge clk);
      rec_valid = 1'b1;
      rec = '{action: 2'(rows[n][0]), side: 1'(rows[n][1]), eom: 1'(rows[n][2]),
              level: 4'(rows[n][3]), instrument: 8'(rows[n][4]), price: 32'(rows[n][5]),
              size: 32'(rows[n][6]), iseq: 32'(rows[n][7]), cseq: rows[n][8]};
      do begin
        #1 ready_now = rec_ready;
        @(posedge clk);
        if (!ready_now) @(negedge clk);
      end while (!ready_now);
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      accepted++;
      #1 rec_valid = 1'b0;
    end
  endtask

  initial begin
    field_list_t rows [$];
    real         per_input;

    ev_valid  = 1'b0;
    ev        = '0;
    rec_valid = 1'b0;
    rec       = '0;
    #1;
    read_expect({expect_path, ".expect"});

    // inputs offered during reset must not be taken
    repeat (4) @(negedge clk);
    ev_valid  = mode == "encoder";
    rec_valid = mode == "pass";
    @(negedge clk);
    check(!ev_ready && !rec_ready && !snap_req_valid[0], "reset",
          "an input port is ready in reset");
    ev_valid  = 1'b0;
    rec_valid = 1'b0;
    @(negedge clk);
    rst = 1'b0;

    if (mode == "encoder") begin
      void'(read_rows({case_path, ".events"}, rows));
      send_events(rows);
    end else if (mode == "pass") begin
      void'(read_rows({case_path, ".records"}, rows));
      send_records(rows);
    end else if (mode == "snapshot") begin
      load_books({case_path, ".books"});
      repeat (300) @(posedge clk);
      check(disabled_requests == 0, "snapshot enable",
            $sformatf("%0d request cycles while disabled", disabled_requests));
      check(entries_seen == 0 && !ent_valid, "snapshot enable",
            $sformatf("%0d entries sent while disabled", entries_seen));
      snap_enable <= 1'b1;
      wait (expected_index >= expected.size() || cycle > CYCLE_LIMIT);
      snap_enable <= 1'b0;
    end else
      $fatal(1, "tb_feed: unknown mode %s", mode);

    last_output = cycle;
    while (cycle - last_output < timeout_cycles && cycle <= CYCLE_LIMIT) @(posedge clk);
    check(cycle <= CYCLE_LIMIT, "run limit",
          $sformatf("output still running after %0d cycles", CYCLE_LIMIT));

    check(expected_index >= expected.size(), "entry count",
          $sformatf("%0d entries received, %0d expected", entries_seen, expected.size()));
    if (reset_channel >= 0) begin
      check(skipped > 0 && skipped <= 3*(12/2 + 2), "snapshot skip",
            $sformatf("%0d entries skipped by the channel resets", skipped));
      check(wait_resets == 1, "reset phase",
            $sformatf("%0d channel resets while the walk waited for a capture", wait_resets));
    end
    if (mode != "snapshot")
      check(received.data.size() == 0, "entry count",
            $sformatf("%0d bytes of an unfinished entry", received.data.size()));

    if (rate_limit > 0) begin
      per_input = real'(last_accept - first_accept) / real'(accepted - 1);
      check(per_input <= real'(rate_limit), "rate",
            $sformatf("%0.2f cycles per input, limit %0d", per_input, rate_limit));
      $display("rate: %0d inputs in %0d cycles, %0.2f cycles each", accepted,
               last_accept - first_accept, per_input);
    end

    if (slot_cycles > 0) begin
      per_input = real'(last_entry_end - first_entry_end) / real'(entries_seen - 1);
      check(entries_seen > 1 && per_input <= real'(slot_cycles), "slot output",
            $sformatf("%0.2f cycles per entry out, slot %0d", per_input, slot_cycles));
      $display("slot: %0d events, one per %0d cycles, %0d entries out in %0d cycles",
               accepted, slot_cycles, entries_seen, last_entry_end - first_entry_end);
    end

    $display("%s: %0d entries, %0d passed, %0d failed", case_path, entries_seen, passed, failed);
    $finish;
  end

endmodule
