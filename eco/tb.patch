diff --git a/tb/wde_case_pkg.sv b/tb/wde_case_pkg.sv
index ef9ae26..3a24920 100644
--- a/tb/wde_case_pkg.sv
+++ b/tb/wde_case_pkg.sv
@@ -44,6 +44,7 @@ package wde_case_pkg;
   int    case_error_tile = -1;
   int    case_good_rows = 0;
   int    case_aborts [$];
+  int    case_unused_words [$];
   int    router_count = 0;
 
   // ==========================================================================
@@ -194,6 +195,7 @@ package wde_case_pkg;
       return 0;
     end
     case_aborts.delete();
+    case_unused_words.delete();
     while (!$feof(handle)) begin
       line = "";
       void'($fgets(line, handle));
@@ -211,6 +213,7 @@ package wde_case_pkg;
           "error_tile": case_error_tile = values[0];
           "good_rows":  case_good_rows  = values[0];
           "aborts":     case_aborts     = values;
+          "unused_words": case_unused_words = values;
           default: ;
         endcase
       end
@@ -350,6 +353,105 @@ package wde_case_pkg;
     return real'(total) / real'(case_tiles);
   endfunction
 
+  // ==========================================================================
+  // Tiles of a second case
+  // ==========================================================================
+
+  bit [511:0] more_memory   [MEMORY_BEATS / 2];
+  bit [511:0] more_expected [EXPECT_BEATS / 4];
+  bit [19:0]  more_tiles    [POOL_TILES];
+  bit [87:0]  more_experts  [CASE_EXPERTS];
+  int         more_pool = 0;
+
+  // Lays a second case's tiles past the current extents and adds them to
+  // the pool after every line of the first case, in the order of its
+  // tiles.hex. The first case's settings and the tiles that pool_pick
+  // gives stay as they were. Returns the pool line of the first tile, or -1.
+  function automatic int add_case_tiles(string folder);
+    int saved_streams = streams;
+    int saved_rows = rows;
+    int saved_tiles = case_tiles;
+    int saved_experts = case_experts;
+    int saved_beats = case_beats;
+    int saved_latency = case_latency;
+    int saved_aborts [$] = case_aborts;
+    int tiles;
+    int experts;
+    int first;
+    int line;
+    int beat;
+    int length;
+    int target;
+
+    if (!read_settings({folder, "/case.txt"})) begin
+      return -1;
+    end
+    tiles = case_tiles;
+    experts = case_experts;
+    streams = saved_streams;
+    rows = saved_rows;
+    case_tiles = saved_tiles;
+    case_experts = saved_experts;
+    case_beats = saved_beats;
+    case_latency = saved_latency;
+    case_aborts = saved_aborts;
+
+    first = case_tiles + more_pool;
+    if (first + tiles > POOL_TILES || (first + tiles) * rows > EXPECT_BEATS || tiles * rows > EXPECT_BEATS / 4
+        || experts > CASE_EXPERTS) begin
+      mismatch($sformatf("case %s does not fit beside the bench's case", folder));
+      return -1;
+    end
+    foreach (more_memory[index]) begin
+      more_memory[index] = '0;
+    end
+    $readmemh({folder, "/mem.hex"}, more_memory);
+    $readmemh({folder, "/expect.hex"}, more_expected);
+    $readmemh({folder, "/tiles.hex"}, more_tiles);
+    $readmemh({folder, "/experts.hex"}, more_experts);
+
+    // Tiles in the order of tiles.hex, found through each expert's headers
+    for (int index = 0; index < tiles; index++) begin
+      line = first + index;
+      pool_expert[line] = int'(more_tiles[index][17:12]);
+      pool_tile[line] = int'(more_tiles[index][11:0]);
+      pool_start[line] = -1;
+      for (int expert = 0; expert < experts; expert++) begin
+        if (int'(more_experts[expert][87:80]) == pool_expert[line]) begin
+          beat = int'(more_experts[expert][63:32]) * BEATS_PER_PAGE;
+          for (int tile = 0; tile <= pool_tile[line] && beat < MEMORY_BEATS / 2; tile++) begin
+            length = tile_beats(more_memory[beat]);
+            if (length < lane_words_min() || length > lane_words_max()) begin
+              break;
+            end
+            if (tile == pool_tile[line]) begin
+              pool_start[line] = beat;
+              pool_length[line] = length;
+            end
+            beat += length;
+          end
+        end
+      end
+      if (pool_start[line] < 0) begin
+        mismatch($sformatf("tiles.hex line %0d of %s belongs to no expert of the case", index, folder));
+        return -1;
+      end
+
+      // A page apart from the extents, so that no read runs into it
+      target = next_free_page * BEATS_PER_PAGE;
+      for (int offset = 0; offset < pool_length[line]; offset++) begin
+        memory[target + offset] = more_memory[pool_start[line] + offset];
+      end
+      pool_start[line] = target;
+      next_free_page += (pool_length[line] + BEATS_PER_PAGE - 1) / BEATS_PER_PAGE + 1;
+      for (int row = 0; row < rows; row++) begin
+        expected[line * rows + row] = more_expected[index * rows + row];
+      end
+    end
+    more_pool += tiles;
+    return first;
+  endfunction
+
   // ==========================================================================
   // Extents
   // ==========================================================================
diff --git a/tb/wde_lane_tb.sv b/tb/wde_lane_tb.sv
index 74d30e3..e3c5132 100644
--- a/tb/wde_lane_tb.sv
+++ b/tb/wde_lane_tb.sv
@@ -385,6 +385,13 @@ module wde_lane_tb;
   bit     junk_words = 0;
   bit     reset_sampled = 0;
 
+  // A word held back on purpose, the end of the words to send, and the
+  // cycle in which a watched word goes out
+  int     hold_word = -1;
+  int     feed_end = -1;
+  int     watch_word = -1;
+  longint watch_cycle = -1;
+
   initial begin
     in_valid = 1'b0;
     in_data  = '0;
@@ -424,9 +431,13 @@ module wde_lane_tb;
       in_valid <= 1'b1;
       in_data  <= {$urandom, $urandom, $urandom, $urandom};
     end else if (feeding && feed_index < feed.size() && credits > 0 && gap_left == 0
-        && !(random_gaps && $urandom_range(99) < 30)) begin
+        && !(random_gaps && $urandom_range(99) < 30) && feed_index != hold_word
+        && (feed_end < 0 || feed_index < feed_end)) begin
       in_valid <= 1'b1;
       in_data  <= feed[feed_index];
+      if (feed_index == watch_word) begin
+        watch_cycle = cycle;
+      end
       feed_index++;
       credits--;
     end else begin
@@ -484,6 +495,7 @@ module wde_lane_tb;
   longint error_rows_seen_first = -1;
   longint error_rows_seen_last = -1;
   longint last_out_activity = 0;
+  longint tile_end_cycle = -1;
 
   always @(posedge core_clk) begin
     if (judge && sts_code_error === 1'b1) begin
@@ -525,6 +537,7 @@ module wde_lane_tb;
       words_out++;
       want_index++;
       if (out_last === 1'b1) begin
+        tile_end_cycle = cycle;
         in_tile = 0;
         grant_later(late_grants ? $urandom_range(400) : 0);
       end
@@ -616,6 +629,151 @@ module wde_lane_tb;
     core_rst_n = 1'b1;
   endtask
 
+  // ==========================================================================
+  // Chunk lengths that overstate the data
+  // ==========================================================================
+
+  // The last step of such a tile waits until all N words are in the FIFO.
+  // Once the last word is sent, the input register, the FIFO write, the
+  // arrival flag, the step and the index, table and merge stages bring the
+  // last row out within this many cycles.
+  localparam int OVERSTATE_HOLD    = 400;
+  localparam int OVERSTATE_RESUME  = 12;
+
+  int overstate_words = 0;
+  int overstate_rows = 0;
+  int overstate_unused = 0;
+
+  // Flush between two passes, as at the end of an abort
+  task automatic flush_lane(string what);
+    feeding = 0;
+    wait_cycles(4);
+    @(posedge core_clk);
+    flush_cycle = cycle;
+    #(DRIVE_SKEW);
+    ctl_flush = 1'b1;
+    grant_due.delete();
+    grant_cycles.delete();
+    grants_to_give = 0;
+    in_tile = 0;
+    note($sformatf("flush after %s", what));
+    @(posedge core_clk);
+    #(DRIVE_SKEW);
+    ctl_flush = 1'b0;
+    wait_cycles(FLUSH_GRACE + 2);
+    credits = CREDITS;
+  endtask
+
+  // One pass over the overstated case, with the words from first_held on
+  // held back until the tile has stood at its last row for a while. Every
+  // row but the last must leave, and the last only after the tile's last
+  // word has been written.
+  task automatic overstate_pass(int first_held, string what);
+    int     tile_start;
+    int     last_word;
+    int     last_row;
+    longint start;
+
+    tile_start = int'(feed[0][103:88]);
+    last_word = tile_start + int'(feed[tile_start][103:88]) - 1;
+    last_row = 2 * rows - 1;
+    feed_index = 0;
+    want_index = 0;
+    feed_end = overstate_words;
+    hold_word = first_held;
+    watch_word = last_word;
+    watch_cycle = -1;
+    tile_end_cycle = -1;
+    note($sformatf("%s: words %0d to %0d held back", what, first_held, last_word));
+    start_lane();
+
+    // Tile stands at its last row
+    start = cycle;
+    while (want_index < last_row && cycle - start < 20000 && !stop_requested) begin
+      @(posedge core_clk);
+    end
+    if (want_index != last_row) begin
+      mismatch($sformatf("%s: %0d output words with the last words held back, expected %0d", what, want_index,
+                         last_row));
+    end
+    tile_end_cycle = -1;
+    wait_cycles(OVERSTATE_HOLD);
+    if (want_index != last_row || tile_end_cycle >= 0) begin
+      mismatch($sformatf("%s: the tile ended with its last word held back (%0d output words)", what,
+                         want_index));
+      hold_word = -1;
+      return;
+    end
+
+    // Words released
+    hold_word = -1;
+    start = cycle;
+    while (want_index < overstate_rows && cycle - start < 2000 && !stop_requested) begin
+      @(posedge core_clk);
+    end
+    if (watch_cycle < 0 || tile_end_cycle < 0) begin
+      mismatch($sformatf("%s: the last word or the last row never went", what));
+    end else if (tile_end_cycle <= watch_cycle + 1 || tile_end_cycle > watch_cycle + OVERSTATE_RESUME) begin
+      mismatch($sformatf("%s: last row %0d cycles after the last word, expected 2 to %0d", what,
+                         tile_end_cycle - watch_cycle, OVERSTATE_RESUME));
+    end else begin
+      note($sformatf("%s: last row %0d cycles after the last word", what, tile_end_cycle - watch_cycle));
+    end
+    watch_word = -1;
+  endtask
+
+  task automatic run_overstate();
+    int tile_start;
+    int first_unused;
+
+    tile_start = int'(feed[0][103:88]);
+    first_unused = tile_start + int'(feed[tile_start][103:88]) - overstate_unused;
+
+    // Last word late, then every unread word late
+    overstate_pass(overstate_words - 1, "last word late");
+    flush_lane("the first pass");
+    overstate_pass(first_unused, "unread words late");
+    flush_lane("the second pass");
+
+    // The lane goes on with other tiles
+    feed_index = overstate_words;
+    want_index = overstate_rows;
+    feed_end = -1;
+    start_lane();
+  endtask
+
+  // More unread words than the FIFO can spare (design review, row C12):
+  // the overstated tile must still end with every row, in a bounded time.
+  // A flush then clears the unread words, and the lane goes on with other
+  // tiles. This test is a listed miss of release 1.3, outside the sign-off
+  // runs: the tile's last step waits for ever.
+  localparam int UNREAD_LIMIT = 20000;
+
+  task automatic run_unread();
+    longint start;
+
+    feed_index = 0;
+    want_index = 0;
+    feed_end = overstate_words;
+    note($sformatf("overstated tile with %0d unread words", overstate_unused));
+    start_lane();
+    start = cycle;
+    while (want_index < overstate_rows && cycle - start < UNREAD_LIMIT && !stop_requested) begin
+      @(posedge core_clk);
+    end
+    if (want_index != overstate_rows) begin
+      mismatch($sformatf("%0d unread words: %0d of %0d output words after %0d cycles", overstate_unused,
+                         want_index, overstate_rows, UNREAD_LIMIT));
+    end
+    flush_lane("the overstated tile");
+
+    // The lane goes on with other tiles
+    feed_index = overstate_words;
+    want_index = overstate_rows;
+    feed_end = -1;
+    start_lane();
+  endtask
+
   initial begin
     bit loaded;
     core_rst_n = 1'b0;
@@ -642,6 +800,20 @@ module wde_lane_tb;
                  && append_encoded(2, 1, 1, 12, 1, 1'b1);
       end
       "code_error": loaded = append_case("lane_error") && append_case("lane_stream");
+      "overstate", "overstate_next": begin
+        loaded = append_case("lane_overstate") && case_unused_words.size() == 2;
+        overstate_words = feed.size();
+        overstate_rows = want_data.size();
+        overstate_unused = loaded ? case_unused_words[1] : 0;
+        loaded = loaded && append_case("lane_stream");
+      end
+      "unread": begin
+        loaded = append_case("lane_unread") && case_unused_words.size() == 2;
+        overstate_words = feed.size();
+        overstate_rows = want_data.size();
+        overstate_unused = loaded ? case_unused_words[1] : 0;
+        loaded = loaded && append_case("lane_stream");
+      end
       default: begin
         mismatch($sformatf("unknown test %s", test));
         loaded = 0;
@@ -655,7 +827,13 @@ module wde_lane_tb;
       core_rst_n = 1'b1;
       judge = 1;
       wait_cycles(4);
-      start_lane();
+      if (test == "overstate") begin
+        run_overstate();
+      end else if (test == "unread") begin
+        run_unread();
+      end else begin
+        start_lane();
+      end
       if (test == "flush") begin
         flush_and_replay();
         reset_and_replay();
diff --git a/tb/wde_noc_model.sv b/tb/wde_noc_model.sv
index 0a708c2..a5d3fbd 100644
--- a/tb/wde_noc_model.sv
+++ b/tb/wde_noc_model.sv
@@ -49,6 +49,11 @@ module wde_noc_model (
   int     fault_kind [$];
   int     faults_sent = 0;
 
+  // Beats offered only some cycles after they are due
+  int     delay_beat   [$];
+  int     delay_cycles [$];
+  longint delay_until = -1;
+
   // Expected read requests in order. Bursts after the one that holds an
   // extent's last data beat are optional, but only as a whole tail.
   longint expected_reads    [$];
@@ -77,6 +82,30 @@ module wde_noc_model (
     fault_kind.push_back(kind);
   endfunction
 
+  function automatic void delay(int beat, int cycles);
+    delay_beat.push_back(beat);
+    delay_cycles.push_back(cycles);
+  endfunction
+
+  // A delayed beat holds back the beats behind it as well.
+  function automatic bit delayed(int beat);
+    foreach (delay_beat[index]) begin
+      if (delay_beat[index] == beat) begin
+        if (delay_until < 0) begin
+          delay_until = cycle + delay_cycles[index];
+        end
+        if (cycle < delay_until) begin
+          return 1;
+        end
+        delay_beat.delete(index);
+        delay_cycles.delete(index);
+        delay_until = -1;
+        return 0;
+      end
+    end
+    return 0;
+  endfunction
+
   // With no data end known, every burst of the extent is required.
   function automatic void expect_extent_reads(longint base_page, int pages, int data_beats);
     int last_needed;
@@ -235,7 +264,8 @@ module wde_noc_model (
       if (axi_rvalid === 1'b1 && axi_rready !== 1'b1) begin
         // Hold the beat until it is taken
       end else if (burst_address.size() > 0 && burst_due[0] <= cycle && gap_left == 0
-                   && !(gap_per_mille > 0 && $urandom_range(999) < gap_per_mille)) begin
+                   && !(gap_per_mille > 0 && $urandom_range(999) < gap_per_mille)
+                   && !delayed(int'(burst_address[0] / 64) + beat_in_burst)) begin
         beat = int'(burst_address[0] / 64) + beat_in_burst;
         axi_rvalid <= 1'b1;
         axi_rdata  <= (beat < MEMORY_BEATS) ? memory[beat] : '0;
diff --git a/tb/wde_top_env.sv b/tb/wde_top_env.sv
index b58c3db..aaf2099 100644
--- a/tb/wde_top_env.sv
+++ b/tb/wde_top_env.sv
@@ -578,6 +578,69 @@ module wde_top_env (
     tie_round('{57, 41, 54, 33, 60, 49, 38, 44}, single);
     check(DROPS, 4, 32'hFFFF_FFFF, "DROPS after equal scores");
     check(TILES, u_sink.tiles_done, 32'hFFFF_FFFF, "TILES after equal scores");
+
+    // Long runs of drops at the fabric clock's highest and lowest rates
+    drop_run("400 MHz", single);
+    @(posedge fab_clk);
+    fab_period = 10.0;
+    drop_run("100 MHz", single);
+  endtask
+
+  // ==========================================================================
+  // Long runs of dropped scores
+  // ==========================================================================
+
+  // The queue takes a message every four cycles at most, so a run of drops
+  // at that rate outpaces the crossing's handshakes at any fabric clock.
+  localparam int DROP_RUN      = 1200;
+  localparam int MESSAGE_CYCLES = 4;
+
+  // After the last drop the waiting count drains an event a handshake,
+  // under 11 fabric cycles and a few core cycles each.
+  localparam int DRAIN_HANDSHAKES = 130;
+
+  task automatic drop_run(string what, int extents [16]);
+    logic [31:0] count_before;
+    longint      start;
+    longint      span;
+    int          sent_before;
+
+    write(CTRL, 32'h0);
+    settle();
+    read(DROPS, count_before);
+
+    // Eight pending entries that outrank every later score
+    for (int index = 0; index < 8; index++) begin
+      score(40 + index, 900 - 10 * index, extents[index]);
+    end
+
+    // One score a message, each dropped
+    sent_before = u_router.messages_sent;
+    for (int index = 0; index < DROP_RUN; index++) begin
+      u_router.queue_message(score_message(48 + index % 8, 100, extents[8 + index % 8]), 0, 1'b0);
+    end
+    wait (u_router.messages_sent == sent_before + 1);
+    start = u_router.last_accept_cycle;
+    wait (u_router.messages_sent == sent_before + DROP_RUN);
+    span = u_router.last_accept_cycle - start;
+    note($sformatf("drops at %s: %0d messages in %0d cycles", what, DROP_RUN, span));
+    if (span > MESSAGE_CYCLES * DROP_RUN) begin
+      mismatch($sformatf("drops at %s: %0d messages took %0d cycles, above one every %0d", what, DROP_RUN,
+                         span, MESSAGE_CYCLES));
+    end
+
+    #(DRAIN_HANDSHAKES * (11.0 * fab_period + 8.0 * core_period));
+    settle();
+    check(DROPS, count_before + DROP_RUN, 32'hFFFF_FFFF, $sformatf("DROPS after %0d dropped scores at %s", DROP_RUN,
+                                                          what));
+    check(ERR, ERR_DROPPED, ERR_ALL, $sformatf("ERR after dropped scores at %s", what));
+    write(ERR, ERR_ALL);
+    settle();
+    check(ERR, 32'h0, ERR_ALL, $sformatf("ERR cleared after dropped scores at %s", what));
+    for (int index = 0; index < 8; index++) begin
+      retire(40 + index);
+    end
+    settle();
   endtask
 
   // Eight equal scores while no fetch starts, then the fetches in order of
@@ -1088,6 +1151,112 @@ module wde_top_env (
     count_episode("chunk longer than 20 bits a symbol", victim, 0, 3, good[2]);
 
     check(TILES, u_sink.tiles_done, 32'hFFFF_FFFF, "TILES after bad headers");
+
+    run_overstate(good);
+  endtask
+
+  // ==========================================================================
+  // Chunk lengths that overstate a tile's data
+  // ==========================================================================
+
+  // Such a tile passes the header checks, and its last beats carry only
+  // words that no stream reads. An error response on a beat at a given
+  // offset from the tile's last beat cuts the fetch there: at or before the
+  // last beat the tile must be dropped, after it the tile must be sent whole
+  // and correct, and either way before me_abort and never ahead of its last
+  // beat. A beat held back for a while, the faulty one or the last, gives
+  // the lanes time to finish all that they can decode before it comes.
+  localparam int OVERSTATE_DELAY = 1500;
+  localparam int NO_DELAY        = 1000;
+
+  task automatic overstate_episode(string what, int tile, int offset, int late_offset, int good);
+    int     victim_expert = new_expert();
+    int     good_expert = new_expert();
+    int     victim;
+    int     last_beat;
+    int     sent;
+    int     faults_before = u_noc.faults_sent;
+    int     accepts_start = u_noc.accept_log_cycle.size();
+    int     ends_start = u_sink.tile_end_cycles.size();
+    longint last_accept = -1;
+    longint first_send;
+
+    if (stop_requested) return;
+    victim = extent_of_tiles('{tile, tile + 1}, 0, 0);
+    last_beat = tile_end(victim, 0) - 1;
+    sent = (offset > 0) ? 1 : 0;
+    if (late_offset == NO_DELAY) begin
+      note($sformatf("%s: fault %0d beats from the tile's last beat", what, offset));
+    end else begin
+      note($sformatf("%s: fault %0d beats from the tile's last beat, beat %0d from it late", what, offset,
+                     late_offset));
+      u_noc.delay(extent_beat(victim, last_beat + late_offset), OVERSTATE_DELAY);
+    end
+    check_planted_overstate(what, victim);
+    u_noc.inject(extent_beat(victim, last_beat + offset), FAULT_SLVERR);
+    u_sink.expect_tiles(victim_expert, victim, sent);
+    u_sink.expect_abort(victim_expert);
+    u_sink.expect_extent(good_expert, good);
+    score(victim_expert, 900, victim);
+    score(good_expert, 800, good);
+    wait_done(20000, what);
+    wait_quiet(20000);
+    if (u_noc.faults_sent != faults_before + 1) begin
+      mismatch($sformatf("%s: the faulty beat was never read", what));
+    end
+
+    // A sent tile leaves only after its last beat came in
+    if (sent > 0 && u_sink.tile_end_cycles.size() > ends_start) begin
+      first_send = u_sink.tile_end_cycles[ends_start] - rows + 1;
+      for (int index = accepts_start; index < u_noc.accept_log_cycle.size(); index++) begin
+        if (u_noc.accept_log_beat[index] == extent_beat(victim, last_beat)) begin
+          last_accept = u_noc.accept_log_cycle[index];
+        end
+      end
+      if (last_accept < 0 || first_send <= last_accept) begin
+        mismatch($sformatf("%s: tile sent from cycle %0d, its last beat accepted at %0d", what, first_send,
+                           last_accept));
+      end
+    end
+
+    aborts_expected++;
+    check_error_bits(ERR_RESPONSE, what);
+    check(ABORTS, aborts_expected, 32'hFFFF_FFFF, what);
+    check(TILES, u_sink.tiles_done, 32'hFFFF_FFFF, what);
+  endtask
+
+  // Every lane passes the checks of H0 and H1.
+  function automatic void check_planted_overstate(string what, int victim);
+    int words;
+    for (int lane = 0; lane < 4; lane++) begin
+      words = get_header_words(victim, 0, lane);
+      if (words < lane_words_min() || words > lane_words_max() || !lengths_agree(victim, 0, lane)) begin
+        mismatch($sformatf("%s: lane %0d fails the header checks", what, lane));
+      end
+    end
+  endfunction
+
+  task automatic run_overstate(int good [3]);
+    int first;
+    int cuts [6] = '{-3, -2, -1, 0, 1, 2};
+
+    first = add_case_tiles("tests/cases/overstate");
+    if (first < 0) return;
+
+    // Cuts around the last beat of the first expert's overstated tile, the
+    // faulty beat late
+    foreach (cuts[index]) begin
+      overstate_episode("overstated chunk lengths", first, cuts[index], cuts[index], good[index % 3]);
+    end
+
+    // The second expert's, one lane over by other streams
+    overstate_episode("overstated chunk lengths, other lane", first + 2, -5, -5, good[0]);
+    overstate_episode("overstated chunk lengths, other lane", first + 2, -2, NO_DELAY, good[1]);
+    overstate_episode("overstated chunk lengths, other lane", first + 2, 1, NO_DELAY, good[2]);
+
+    // The last beat late, the tile sent whole, the cut in the next tile
+    overstate_episode("overstated chunk lengths, last beat late", first, 20, 0, good[0]);
+    overstate_episode("overstated chunk lengths, other lane, last beat late", first + 2, 3, 0, good[1]);
   endtask
 
   // ==========================================================================
