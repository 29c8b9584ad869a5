--- a/tb/hoopoe_ptw_tb.sv
+++ b/tb/hoopoe_ptw_tb.sv
@@ -2335,7 +2335,8 @@
     expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'hDEADBEEF, "INV_VA_LOW");
     expect_register(INV_VA_HIGH, 32'hFFFFFFFF, 32'hC, "INV_VA_HIGH");
     reg_write_word(CTRL, 32'hFFFFFFFF);
-    expect_register(CTRL, 32'hFFFFFFFF, 32'h3, "CTRL");
+    expect_register(CTRL, 32'hFFFFFFFF, 32'h7, "CTRL");
+    enable(1'b1);
     expect_register(STATUS, 32'hFFFFFFF0, 32'h0, "STATUS unlisted bits");
     foreach (unknown_addresses[index]) begin
       reg_write_word(unknown_addresses[index], 32'hFFFFFFFF);
@@ -2596,6 +2597,347 @@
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
+  endtask
+
   // random mix of everything
   task automatic test_random();
     int slots;
@@ -2664,6 +3006,7 @@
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
