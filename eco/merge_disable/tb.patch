--- a/tb/hoopoe_ptw_tb.sv
+++ b/tb/hoopoe_ptw_tb.sv
@@ -194,6 +194,10 @@
   longint last_measured_response = -1;
   longint measured_responses = 0;
 
+  // the last old translation accepted, and the cycle at which chosen tags were answered (-1 until then)
+  longint last_stale_cycle = -1;
+  longint answered_at[bit [23:0]];
+
   // waiters of one walk, to check that they leave on both channels in turn
   int balance_group[bit [23:0]];
   int balance_count[int][2];
@@ -220,13 +224,16 @@
     expected = reference(request, 1'b0);
     if (got != expected) begin
       old_expected = reference(request, 1'b1);
-      if (old_mapping_allowed && got == old_expected)
+      if (old_mapping_allowed && got == old_expected) begin
         stale_in_window++;
-      else
+        last_stale_cycle = cycle;
+      end else
         fail($sformatf("tag %h slot %0d va %h base %h: got %h expected %h (fault %0d level %0d pa %h)",
                        got.tag, request.slot, {request.va_page, 12'h000}, request.base, flit, expected,
                        expected.fault, expected.level, {expected.pa_page, 12'h000}));
     end
+    if (answered_at.exists(got.tag))
+      answered_at[got.tag] = cycle;
     if (balance_group.exists(got.tag)) begin
       balance_count[balance_group[got.tag]][channel]++;
       balance_group.delete(got.tag);
@@ -3040,7 +3047,8 @@
     expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'hDEADBEEF, "INV_VA_LOW");
     expect_register(INV_VA_HIGH, 32'hFFFFFFFF, 32'hC, "INV_VA_HIGH");
     reg_write_word(CTRL, 32'hFFFFFFFF);
-    expect_register(CTRL, 32'hFFFFFFFF, 32'h3, "CTRL");
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h7, "CTRL");
+    enable(1'b1);
     expect_register(STATUS, 32'hFFFFFFF0, 32'h0, "STATUS unlisted bits");
     foreach (unknown_addresses[index]) begin
       reg_write_word(unknown_addresses[index], 32'hFFFFFFFF);
@@ -3303,6 +3311,545 @@
     random_traffic(300, 4, 400);
   endtask
 
+  // MERGE_DISABLE, CTRL bit 2: a miss from the intake never joins while it is set. A miss that would have
+  // joined starts a marked walk, which takes no joins and fills no walk cache. The cases that count walks and
+  // joins change the bit only while no miss is between the intake and MRG.
+  localparam int MERGE_SLOT = 10;
+
+  task automatic merging(bit off);
+    reg_write_word(CTRL, {29'd0, off, 2'b11});
+  endtask
+
+  function automatic bit [35:0] merge_page(int region, int index1, int index3);
+    return va_of(50 + region, 10 + region + index1, 20 + region, index3);
+  endfunction
+
+  // misses of one page and of pages that share its upper levels, on cold caches
+  task automatic merging_off_cold();
+    bit [35:0] pages[8];
+    string what;
+    what = "merging off, cold caches";
+    latency_min = 300;
+    latency_max = 300;
+    pages = '{merge_page(0, 0, 1), merge_page(0, 0, 1), merge_page(0, 0, 2), merge_page(0, 1, 1),
+              merge_page(0, 0, 1), merge_page(0, 0, 2), merge_page(0, 1, 1), merge_page(0, 0, 1)};
+    foreach (pages[index])
+      map(MERGE_SLOT, pages[index]);
+    merging(1'b1);
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h7, "CTRL with merging off");
+    mark_counters();
+    count_reads_start();
+    foreach (pages[index])
+      void'(send_to(MERGE_SLOT, pages[index]));
+    wait_idle(4000, what);
+    expect_reads(32, what);
+    expect_counters(8, 0, 32, what);
+
+    // two walks alone, so that the fill queue drops nothing: the second would have joined the first at depth 0,
+    // so only the first fills the caches
+    map(MERGE_SLOT, va_of(59, 19, 29, 1));
+    map(MERGE_SLOT, va_of(59, 20, 29, 1));
+    mark_counters();
+    void'(send_to(MERGE_SLOT, va_of(59, 19, 29, 1)));
+    void'(send_to(MERGE_SLOT, va_of(59, 20, 29, 1)));
+    wait_idle(2000, "two walks with merging off");
+    expect_counters(2, 0, 8, "two walks with merging off");
+    cache_probe(MERGE_SLOT, va_of(59, 19, 29, 5), 1, "level-2 pointer filled by the first walk");
+    cache_probe(MERGE_SLOT, va_of(59, 20, 29, 5), 3, "no fill by a walk started in place of a join");
+  endtask
+
+  // a full walk table of one page, then misses waiting at the intake for free entries
+  task automatic merging_off_full_table();
+    bit [35:0] page;
+    bit [31:0] value;
+    longint start;
+    string what;
+    what = "merging off, full walk table";
+    page = merge_page(1, 0, 1);
+    cache_probe(MERGE_SLOT, page, 4, "cold walk before a full table");
+    latency_min = 400;
+    latency_max = 400;
+    mark_counters();
+    count_reads_start();
+    start = cycle;
+    for (int index = 0; index < walk_entries + 10; index++)
+      void'(send_to(MERGE_SLOT, page));
+    core_cycles(100);
+    read_counter(OUTSTANDING_READS, value);
+    if (value != WALK_DEPTH)
+      fail($sformatf("%s: OUTSTANDING_READS %0d, expected %0d", what, value, WALK_DEPTH));
+    while (cycle - start < 380)
+      @(posedge core_clk);
+    if (ar_log.size() != WALK_DEPTH)
+      fail($sformatf("%s: %0d reads before the first descriptor returned, expected %0d", what, ar_log.size(),
+                     WALK_DEPTH));
+    expect_register(STATUS, 32'h2, 32'h2, {what, ": INV_BUSY while walks started in place of joins run"});
+    wait_idle(6000, what);
+    expect_reads(WALK_DEPTH + 10, what);
+    expect_counters(WALK_DEPTH + 10, 0, WALK_DEPTH + 10, what);
+  endtask
+
+  // misses accepted per cycle with one-read walks of one page, each taking an entry for a round trip
+  task automatic merging_off_rate();
+    longint start;
+    real rate;
+    latency_min = 128;
+    latency_max = 128;
+    window_samples = 0;
+    first_sample_cycle = -1;
+    start = sent_count;
+    for (int index = 0; index < 400; index++)
+      void'(send_to(MERGE_SLOT, merge_page(1, 0, 1)));
+    while (sent_count < start + 100)
+      @(posedge core_clk);
+    sample_window = 1'b1;
+    while (sent_count < start + 350)
+      @(posedge core_clk);
+    sample_window = 1'b0;
+    wait_idle(6000, "merging off, sustained misses of one page");
+    rate = real'(window_samples - 1) / real'(last_sample_cycle - first_sample_cycle);
+    $display("merging off: %0.3f misses accepted per cycle on one page", rate);
+    if (rate < 0.99 * WALK_DEPTH / 134.0 || rate > 1.01 * WALK_DEPTH / 134.0)
+      fail($sformatf("merging off: %0.3f misses accepted per cycle, expected %0.3f", rate, WALK_DEPTH / 134.0));
+  endtask
+
+  // waiters of a level-0 walk released as continuations while the bit is set, which still join
+  task automatic merging_off_continuations();
+    bit [35:0] first;
+    bit [35:0] other[2];
+    string what;
+    what = "merging off with continuations";
+    first = merge_page(2, 0, 1);
+    other[0] = merge_page(2, 1, 1);
+    other[1] = merge_page(2, 2, 1);
+    map(MERGE_SLOT, first);
+    map(MERGE_SLOT, other[0]);
+    map(MERGE_SLOT, other[1]);
+    latency_min = 400;
+    latency_max = 400;
+    merging(1'b0);
+    mark_counters();
+    count_reads_start();
+    void'(send_to(MERGE_SLOT, first));
+    for (int index = 0; index < 6; index++)
+      void'(send_to(MERGE_SLOT, other[index / 3]));
+    wait_sent();
+    core_cycles(10);
+    merging(1'b1);
+    for (int index = 0; index < 4; index++)
+      void'(send_to(MERGE_SLOT, other[index % 2]));
+    wait_idle(4000, what);
+
+    // six joins at depth 0 before the bit is set, and two joins of each page's continuations after
+    expect_counters(7, 10, 26, what);
+  endtask
+
+  // the bit cleared while walks of one page run beside the one that may take joins
+  task automatic merging_on_again();
+    bit [35:0] page;
+    string what;
+    what = "merging on again with walks of one page running";
+    page = merge_page(3, 0, 1);
+    cache_probe(MERGE_SLOT, page, 4, "cold walk before merging on again");
+    latency_min = 400;
+    latency_max = 400;
+    mark_counters();
+    count_reads_start();
+    for (int index = 0; index < 5; index++)
+      void'(send_to(MERGE_SLOT, page));
+    wait_sent();
+    core_cycles(10);
+    merging(1'b0);
+    for (int index = 0; index < 5; index++)
+      void'(send_to(MERGE_SLOT, page));
+    wait_idle(4000, what);
+    expect_reads(5, what);
+    expect_counters(5, 5, 5, what);
+  endtask
+
+  // bursts of misses over eight pages under one cached level-2 pointer, the bit changed between bursts while
+  // walks run. With no join short of a page there is no continuation, so every miss adds one walk or one join.
+  task automatic merging_toggled();
+    bit [31:0] misses_before;
+    bit [31:0] walks_before;
+    bit [31:0] joins_before;
+    bit [31:0] misses_now;
+    bit [31:0] walks_now;
+    bit [31:0] joins_now;
+    longint start;
+    int count;
+    bit off;
+    cache_probe(MERGE_SLOT, merge_page(4, 0, 0), 4, "cold walk before bursts");
+    for (int page = 1; page < 8; page++)
+      map(MERGE_SLOT, merge_page(4, 0, page));
+    latency_min = 150;
+    latency_max = 350;
+    out_of_order = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      off = (round % 2) == 0;
+      merging(off);
+      reg_write_word(SNAPSHOT, 32'h1);
+      reg_read_word(MISSES, misses_before);
+      reg_read_word(WALKS, walks_before);
+      reg_read_word(JOINS, joins_before);
+      count = 10 + $urandom_range(20);
+      for (int index = 0; index < count; index++)
+        void'(send_to(MERGE_SLOT, merge_page(4, 0, $urandom_range(7))));
+      wait_sent();
+      start = cycle;
+      do begin
+        reg_write_word(SNAPSHOT, 32'h1);
+        reg_read_word(MISSES, misses_now);
+        reg_read_word(WALKS, walks_now);
+        reg_read_word(JOINS, joins_now);
+        if (cycle - start > 4000) begin
+          fail($sformatf("burst %0d: %0d misses, %0d walks and %0d joins after %0d cycles", round,
+                         misses_now - misses_before, walks_now - walks_before, joins_now - joins_before,
+                         cycle - start));
+          break;
+        end
+      end while (misses_now - misses_before != count
+                 || (walks_now - walks_before) + (joins_now - joins_before) != count);
+      if (off && (walks_now - walks_before != count || joins_now != joins_before))
+        fail($sformatf("burst %0d with merging off: %0d misses gave %0d walks and %0d joins", round, count,
+                       walks_now - walks_before, joins_now - joins_before));
+    end
+    out_of_order = 1'b0;
+    wait_idle(4000, "bursts with merging changed between them");
+  endtask
+
+  // the bit changed while an invalidation by context scrubs the caches
+  task automatic merging_during_invalidation();
+    bit [35:0] region;
+    region = merge_page(5, 0, 0);
+    for (int page = 0; page < 16; page++)
+      map(MERGE_SLOT, merge_page(5, 0, page));
+    latency_min = 60;
+    latency_max = 200;
+    void'(send_to(MERGE_SLOT, region));
+    wait_idle(2000, "warm-up before an invalidation");
+    open_remap(MERGE_SLOT, region, 0);
+    fork
+      stream(MERGE_SLOT, region, 150, 0);
+      begin
+        invalidate(1, MERGE_SLOT, '0);
+        merging(1'b1);
+        expect_register(STATUS, 32'h2, 32'h2, "INV_BUSY after CTRL was written during a scrub");
+        core_cycles(300);
+        merging(1'b0);
+      end
+    join
+    wait_invalidation_done(20000, "invalidation with merging changed during its scrub");
+    stream(MERGE_SLOT, region, 50, 0);
+    wait_idle(6000, "after an invalidation with merging changed during its scrub");
+  endtask
+
+  // cfg reset alone with a full table of one page and five misses in the intake: CTRL = 0 reaches the core
+  // before the first walk ends, so of those five the first starts a walk, from level 0 since the caches are
+  // now disabled, and the other four join it
+  task automatic merging_over_cfg_reset();
+    bit [35:0] page;
+    string what;
+    what = "merging off over a cfg reset alone";
+    page = merge_page(6, 0, 1);
+    merging(1'b1);
+    cache_probe(MERGE_SLOT, page, 4, "cold walk before a cfg reset");
+    latency_min = 400;
+    latency_max = 400;
+    mark_counters();
+    count_reads_start();
+    for (int index = 0; index < walk_entries + 5; index++)
+      void'(send_to(MERGE_SLOT, page));
+    wait_sent();
+    core_cycles(10);
+    while (reg_lock)
+      @(posedge cfg_clk);
+    reg_lock = 1'b1;
+    assert_cfg_reset();
+    repeat (4) @(posedge cfg_clk);
+    release_cfg_reset();
+    reg_lock = 1'b0;
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after a cfg reset alone");
+    if (ar_log.size() != WALK_DEPTH || r_log.size() != 0)
+      fail($sformatf("%s: %0d reads and %0d beats when the register side was out of reset", what, ar_log.size(),
+                     r_log.size()));
+    wait_idle(6000, what);
+    expect_reads(WALK_DEPTH + 4, what);
+    expect_counters(WALK_DEPTH + 1, 4, WALK_DEPTH + 4, what);
+    enable(1'b1);
+  endtask
+
+  // core reset alone with the bit set, idle and then in mid-traffic: CTRL keeps its value and the next CTRL
+  // write sets the core's copy again
+  task automatic merging_over_core_reset();
+    bit send_queue_was_empty;
+    reg_write_word(CTRL, 32'h6);
+    wait_status(CORE_ENABLED, 1'b0, 1000, "disable before a core reset");
+    wait_status(READS_IDLE, 1'b1, 2000, "reads idle before a core reset");
+    assert_core_reset();
+    core_cycles(20);
+    release_core_reset();
+    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after a core reset alone");
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h6, "CTRL kept over a core reset alone");
+    latency_min = 300;
+    latency_max = 300;
+    merging(1'b0);
+    map(MERGE_SLOT, merge_page(7, 0, 1));
+    map(MERGE_SLOT, merge_page(7, 0, 2));
+    mark_counters();
+    for (int index = 0; index < 3; index++)
+      void'(send_to(MERGE_SLOT, merge_page(7, 0, 1)));
+    wait_idle(3000, "merging on after a core reset");
+    expect_counters(1, 2, 4, "merging on after a core reset");
+    merging(1'b1);
+    mark_counters();
+    for (int index = 0; index < 3; index++)
+      void'(send_to(MERGE_SLOT, merge_page(7, 0, 2)));
+    wait_idle(3000, "merging off after a core reset");
+    expect_counters(3, 0, 3, "merging off after a core reset");
+
+    // in mid-traffic, with reads held by arready
+    build_worlds(2);
+    latency_min = 20;
+    latency_max = 100;
+    out_of_order = 1'b1;
+    fork
+      random_traffic(400, 2, 64);
+      begin
+        core_cycles(400);
+        arready_percent = 0;
+        core_cycles(100);
+        send_queue_was_empty = send_queue.size() == 0;
+        assert_core_reset();
+        traffic_stop = 1'b1;
+        send_queue.delete();
+        arready_percent = 100;
+        core_cycles(20);
+        release_core_reset();
+      end
+    join
+    if (send_queue_was_empty)
+      fail("core reset with merging off: the traffic ended before the reset");
+    traffic_stop = 1'b0;
+    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after a core reset in mid-traffic");
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h7, "CTRL kept over a core reset in mid-traffic");
+    enable(1'b1);
+    random_traffic(200, 2, 48);
+    wait_idle(10000, "after a core reset with merging off");
+    check_counters("after a core reset with merging off");
+    out_of_order = 1'b0;
+  endtask
+
+  // Polls STATUS until INV_BUSY reads 0 and gives the cycle at which that read was raised. A read raised after
+  // the deadline that still shows 1 fails. A read that shows 0 says that every marked translation had left by
+  // the time it was raised, so an old translation or a watched tag answered after that fails too.
+  task automatic poll_until_complete(longint deadline, string what, output longint fall_read);
+    bit [31:0] value;
+    forever begin
+      reg_read_word(STATUS, value);
+      fall_read = request_cycle;
+      if (!value[INV_BUSY])
+        break;
+      if (fall_read > deadline) begin
+        fail($sformatf("%s: INV_BUSY reads 1 on a STATUS read raised at cycle %0d, %0d cycles past its bound", what,
+                       fall_read, fall_read - deadline));
+        break;
+      end
+    end
+    if (last_stale_cycle > fall_read + 1)
+      fail($sformatf("%s: an old translation left at cycle %0d, after INV_BUSY read 0 on a read raised at %0d", what,
+                     last_stale_cycle, fall_read));
+    foreach (answered_at[tag])
+      if (answered_at[tag] < 0 || answered_at[tag] > fall_read + 1)
+        fail($sformatf("%s: marked translation of tag %h still in the block when INV_BUSY read 0 at cycle %0d", what,
+                       tag, fall_read));
+    answered_at.delete();
+    old_mapping_allowed = 1'b0;
+    old_image.delete();
+  endtask
+
+  // margin for the clear by address, the release of an ended walk and its response channel, with the receivers
+  // taking flits
+  localparam int DRAIN_CYCLES = 32;
+
+  function automatic longint status_late_cycles();
+    return longint'($ceil(3.0 * CFG_PERIOD_NS / period_ns));
+  endfunction
+
+  function automatic longint read_issued_at(bit [39:0] address);
+    foreach (ar_log[index])
+      if (ar_log[index] == address)
+        return ar_cycle_log[index];
+    return -1;
+  endfunction
+
+  // CTRL = 7 and one miss of one page every 50 cycles keep a walk started in place of a join in flight at all
+  // times. The invalidation then follows the sequence for MERGE_DISABLE set: CTRL = 6, the command, STATUS until
+  // INV_BUSY is 0, and CTRL = 7 again. The round trip of 400 cycles outlasts the register writes between the
+  // CTRL write and the command, so that walks are still in flight at its edge.
+  task automatic invalidation_with_merging_off();
+    localparam int ROUND_TRIP = 400;
+    bit [35:0] page;
+    bit [31:0] value;
+    longint command_ack;
+    longint deadline;
+    longint fall_read;
+    int busy_reads;
+    string what;
+    what = "invalidation with merging off";
+    page = merge_page(8, 0, 1);
+    latency_min = ROUND_TRIP;
+    latency_max = ROUND_TRIP;
+    merging(1'b1);
+    cache_probe(MERGE_SLOT, page, 4, "cold walk before the stream");
+    fork
+      for (int index = 0; index < 60; index++) begin
+        void'(send_to(MERGE_SLOT, page));
+        core_cycles(50);
+      end
+      begin
+        core_cycles(800);
+
+        // allowed, not required
+        busy_reads = 0;
+        for (int index = 0; index < 8; index++) begin
+          reg_read_word(STATUS, value);
+          busy_reads += value[INV_BUSY];
+        end
+        $display("merging off: INV_BUSY read 1 on %0d of 8 STATUS reads with no command", busy_reads);
+
+        open_remap(MERGE_SLOT, page, 2);
+        core_cycles(200);
+        reg_write_word(CTRL, 32'h6);
+        invalidate(2, MERGE_SLOT, page);
+        command_ack = ack_cycle;
+
+        // Three register writes lie between the CTRL write and the command, so every miss still unanswered
+        // is past the intake and marked. Each walk of the stream reads only level 3 under the cached level-2
+        // pointer and ends within one round trip of the command edge, which comes before reg_ack. INV_BUSY
+        // must therefore read 0 on any STATUS read raised later than reg_ack + 400 + DRAIN_CYCLES + three
+        // cfg_clk cycles for the synchronizers.
+        if (pending.size() == 0)
+          fail($sformatf("%s: no miss of the stream was in the block at the command", what));
+        $display("merging off: %0d misses of the stream in the block at the command", pending.size());
+        foreach (pending[tag])
+          answered_at[tag] = -1;
+        deadline = command_ack + ROUND_TRIP + DRAIN_CYCLES + status_late_cycles();
+        poll_until_complete(deadline, what, fall_read);
+        $display("merging off: INV_BUSY read 0 on a STATUS read raised %0d cycles after reg_ack of the command",
+                 fall_read - command_ack);
+        reg_write_word(CTRL, 32'h7);
+      end
+    join
+    wait_idle(6000, what);
+  endtask
+
+  // A second command written during the scrub of a first, while the first's marked walk still reads. The core
+  // takes it once the scrub has ended, and INV_BUSY stays 1 until both are complete.
+  task automatic second_command_while_marked_walk_reads();
+    localparam int FIRST_SLOT = 20;
+    localparam int SECOND_SLOT = 21;
+    localparam int FIRST_ROUND_TRIP = 1500;
+    localparam int SECOND_ROUND_TRIP = 900;
+    bit [35:0] first_page;
+    bit [35:0] first_walk_page;
+    bit [35:0] second_page;
+    bit [35:0] second_walk_page;
+    bit [39:0] first_read;
+    bit [39:0] second_read;
+    bit [23:0] first_tag;
+    bit [23:0] second_tag;
+    longint first_request;
+    longint second_request;
+    longint second_ack;
+    longint deadline;
+    longint fall_read;
+    string what;
+    what = "second command while the first's marked walk reads";
+    first_page = va_of(64, 1, 1, 1);
+    first_walk_page = va_of(64, 1, 1, 2);
+    second_page = va_of(65, 1, 1, 1);
+    second_walk_page = va_of(65, 1, 1, 2);
+    latency_min = 30;
+    latency_max = 30;
+    map(FIRST_SLOT, first_walk_page);
+    map(SECOND_SLOT, second_walk_page);
+    cache_probe(FIRST_SLOT, first_page, 4, "cold walk of the first command's context");
+    cache_probe(SECOND_SLOT, second_page, 4, "cold walk of the second command's context");
+
+    // tables changed, and one walk of each context reading the old level-3 table under its cached pointer
+    first_read = address_for(base_for(FIRST_SLOT), first_walk_page, 3);
+    second_read = address_for(base_for(SECOND_SLOT), second_walk_page, 3);
+    latency_at[first_read] = FIRST_ROUND_TRIP;
+    latency_at[second_read] = SECOND_ROUND_TRIP;
+    open_remap(FIRST_SLOT, first_page, 0);
+    open_remap(SECOND_SLOT, second_page, 2);
+    count_reads_start();
+    first_tag = send_to(FIRST_SLOT, first_walk_page);
+    second_tag = send_to(SECOND_SLOT, second_walk_page);
+    answered_at[first_tag] = -1;
+    answered_at[second_tag] = -1;
+    wait_sent();
+    core_cycles(20);
+
+    // by context, then by address during its scrub, with the second's VA written ahead
+    reg_write_word(INV_VA_LOW, second_page[31:0]);
+    reg_write_word(INV_VA_HIGH, {28'd0, second_page[35:32]});
+    invalidate(1, FIRST_SLOT, '0);
+    first_request = request_cycle;
+    reg_write_word(INV_CONTEXT, SECOND_SLOT);
+    reg_write_word(INV_COMMAND, 32'd2);
+    second_request = request_cycle;
+    second_ack = ack_cycle;
+    latency_at.delete(first_read);
+    latency_at.delete(second_read);
+
+    // a scrub by context reads all 256 level-2 sets after the command edge, which follows the request
+    if (second_request - first_request >= 256)
+      fail($sformatf("%s: the second command was written %0d cycles after the first, not during its scrub", what,
+                     second_request - first_request));
+    if (second_ack - first_request < 256)
+      fail($sformatf("%s: the second command was acknowledged %0d cycles after the first's request, %s", what,
+                     second_ack - first_request, "before its scrub could end"));
+    if (answered_at[first_tag] >= 0 && answered_at[first_tag] <= second_ack)
+      fail($sformatf("%s: the second command was acknowledged at cycle %0d, after the first's marked walk ended at %0d",
+                     what, second_ack, answered_at[first_tag]));
+
+    // the first's walk ends last, within its round trip
+    if (read_issued_at(first_read) < 0 || read_issued_at(second_read) < 0)
+      fail($sformatf("%s: a walk made no read of the old level-3 table", what));
+    deadline = read_issued_at(first_read) + FIRST_ROUND_TRIP + DRAIN_CYCLES + status_late_cycles();
+    poll_until_complete(deadline, what, fall_read);
+    $display("second command: acknowledged %0d and INV_BUSY read 0 %0d cycles after the first's request",
+             second_ack - first_request, fall_read - first_request);
+
+    // both contexts walk their new tables from level 0
+    mark_counters();
+    count_reads_start();
+    void'(send_to(FIRST_SLOT, first_page));
+    void'(send_to(SECOND_SLOT, second_page));
+    wait_idle(3000, what);
+    expect_reads(8, {what, ", misses of both contexts after INV_BUSY fell"});
+    expect_counters(2, 0, 8, {what, ", misses of both contexts after INV_BUSY fell"});
+    void'(send_to(FIRST_SLOT, first_walk_page));
+    void'(send_to(SECOND_SLOT, second_walk_page));
+    wait_idle(3000, what);
+  endtask
+
+  task automatic test_merge_disable();
+    merging_off_cold();
+    merging_off_full_table();
+    merging_off_rate();
+    merging_off_continuations();
+    merging_on_again();
+    merging_toggled();
+    merging_during_invalidation();
+    merging_over_cfg_reset();
+    merging_over_core_reset();
+    invalidation_with_merging_off();
+    second_command_while_marked_walk_reads();
+  endtask
+
   // random mix of everything
   task automatic test_random();
     int slots;
@@ -3373,6 +3920,7 @@
       "backpressure": test_backpressure();
       "resets": test_resets();
       "random": test_random();
+      "merge_disable": test_merge_disable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(STALL_CYCLES, "end of run");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=random +seed=7
 +test=random +seed=8
 +test=random +seed=9
++test=merge_disable +seed=10
