diff --git a/model/ipw_model.sv b/model/ipw_model.sv
index 67014c8..4007de0 100644
--- a/model/ipw_model.sv
+++ b/model/ipw_model.sv
@@ -107,6 +107,7 @@ package ipw_model;
     int pins;
     int release_base;
     bit verifying;
+    int counted_ahead;
 
     function bit nobody();
       return body_cells == 0;
@@ -131,6 +132,12 @@ package ipw_model;
     int pins;
     int due;
     int desc_cycle;
+    bit head_only;
+
+    // whether the copy's release still takes a decrement of the chain count
+    function bit counts();
+      return !packet.nobody() && !head_only;
+    endfunction
   endclass
 
   class ipw_rewrite_record;
@@ -499,6 +506,7 @@ package ipw_model;
       copy.state = COPY_HELD;
       copy.due = NEVER;
       copy.desc_cycle = cycle;
+      copy.head_only = index < packet.counted_ahead;
       rewrite_allowed(dest, packet.header_cycle, cycle, copy.fields);
       if (copy.fields.size() == 0) begin
         return $sformatf("%s: rewrite entry %0d was never written", where, dest);
@@ -520,6 +528,32 @@ package ipw_model;
       return "";
     endfunction
 
+    // Releases of the chain taken before the packet's descriptors, at a time
+    // when they reach the count unit while the chain's last body write is
+    // still in the bank's write pipeline. The bank holds each such count
+    // operation until that write has retired, so they count like any later
+    // release, and the copies whose count part went ahead free their head
+    // slots only. The first count copies of the packet are these.
+    //
+    // Before the late change the bank did not hold them. With B = 1 the
+    // chain's first cell is the one in flight, which the bank takes for an
+    // unwritten cell: the release is dropped and counted in DROP_RELEASE,
+    // and the count stays above zero after the last copy, so the cell never
+    // returns to the free list. Longer chains came out right, because their
+    // first cell was written earlier and a walk reaches the last cell only
+    // several cycles after its write.
+    function string count_ahead(ipw_packet packet, int count);
+      if (packet.descriptors > 0) begin
+        return $sformatf("packet %0d: count part sent ahead after its first descriptor", packet.id);
+      end
+      if (packet.nobody() || packet.counted_ahead + count > packet.dest_count) begin
+        return $sformatf("packet %0d: %0d counts ahead of a chain of %0d copies", packet.id,
+                         packet.counted_ahead + count, packet.dest_count);
+      end
+      packet.counted_ahead += count;
+      return "";
+    endfunction
+
     // A copy's release has been taken by the block.
     function void released(ipw_copy copy, int cycle);
       ipw_packet packet;
diff --git a/tb/ipw_tb.sv b/tb/ipw_tb.sv
index f30fff5..9d5df04 100644
--- a/tb/ipw_tb.sv
+++ b/tb/ipw_tb.sv
@@ -169,6 +169,9 @@ module ipw_tb;
     logic [10:0] chain;
     bit nobody;
     bit counted;
+    bit pair;
+    logic [8:0] pair_head;
+    int due;
   } raw_release_t;
 
   class eg_walk;
@@ -267,6 +270,7 @@ module ipw_tb;
   bit rel_lane_raw[2];
   bit rel_holding;
   int releases_taken;
+  int raw_taken[$];
   int first_release_tick;
   int rel_offer_tick;
   int rel_longest_wait;
@@ -430,6 +434,7 @@ module ipw_tb;
     in_holding = 0;
     qm_copies.delete();
     raw_releases.delete();
+    raw_taken.delete();
     rel_holding = 0;
     desc_held = 0;
     eg_manual.delete();
@@ -867,11 +872,11 @@ module ipw_tb;
     // releases
     if (!rel_holding) begin
       rel_offer_tick = tick;
-      if (raw_releases.size() > 0) begin
-        qm_rel_valid = 2'b01;
-        qm_rel_head = {9'(rng.next()), raw_releases[0].head};
-        qm_rel_chain = {11'(rng.next()), raw_releases[0].chain};
-        qm_rel_nobody = {1'(rng.next()), raw_releases[0].nobody};
+      if (raw_releases.size() > 0 && raw_releases[0].due <= tick) begin
+        qm_rel_valid = raw_releases[0].pair ? 2'b11 : 2'b01;
+        qm_rel_head = {raw_releases[0].pair ? raw_releases[0].pair_head : 9'(rng.next()), raw_releases[0].head};
+        qm_rel_chain = {raw_releases[0].pair ? raw_releases[0].chain : 11'(rng.next()), raw_releases[0].chain};
+        qm_rel_nobody = {raw_releases[0].pair ? raw_releases[0].nobody : 1'(rng.next()), raw_releases[0].nobody};
         rel_lane_raw[0] = 1;
         rel_lane_raw[1] = 0;
         rel_lane[0] = null;
@@ -886,8 +891,8 @@ module ipw_tb;
         qm_rel_valid[lane] = rel_lane[lane] != null;
         if (rel_lane[lane] != null) begin
           qm_rel_head[lane*9 +: 9] = rel_lane[lane].head;
-          qm_rel_chain[lane*11 +: 11] = rel_lane[lane].packet.nobody() ? 11'd0 : rel_lane[lane].packet.chain;
-          qm_rel_nobody[lane] = rel_lane[lane].packet.nobody();
+          qm_rel_chain[lane*11 +: 11] = rel_lane[lane].counts() ? rel_lane[lane].packet.chain : 11'd0;
+          qm_rel_nobody[lane] = !rel_lane[lane].counts();
         end else begin
           qm_rel_head[lane*9 +: 9] = 9'(rng.next());
           qm_rel_chain[lane*11 +: 11] = 11'(rng.next());
@@ -912,9 +917,10 @@ module ipw_tb;
     end
     if (rel_lane_raw[0]) begin
       if (raw_releases[0].counted) begin
-        model.drop_release = ipw_model::saturate(model.drop_release + 1);
+        model.drop_release = ipw_model::saturate(model.drop_release + (raw_releases[0].pair ? 2 : 1));
       end
       void'(raw_releases.pop_front());
+      raw_taken.push_back(tick);
       releases_taken++;
     end
     for (int lane = 0; lane < 2; lane++) begin
@@ -950,6 +956,24 @@ module ipw_tb;
     release_entry.chain = chain;
     release_entry.nobody = nobody;
     release_entry.counted = !nobody;
+    release_entry.pair = 0;
+    release_entry.pair_head = '0;
+    release_entry.due = 0;
+    raw_releases.push_back(release_entry);
+  endfunction
+
+  // The count part of copies whose descriptors have not come yet, taken at
+  // tick due: one release, or two of one chain on both lanes, which the block
+  // merges. The heads name free slots, which a release leaves alone.
+  function automatic void send_early_release(logic [10:0] chain, bit pair, int due);
+    raw_release_t release_entry;
+    release_entry.head = free_head_slot(NUM_BANKS - 1);
+    release_entry.chain = chain;
+    release_entry.nobody = 0;
+    release_entry.counted = 0;
+    release_entry.pair = pair;
+    release_entry.pair_head = free_head_slot(NUM_BANKS - 2);
+    release_entry.due = due;
     raw_releases.push_back(release_entry);
   endfunction
 
@@ -2780,6 +2804,129 @@ module ipw_tb;
              rel_longest_wait);
   endtask
 
+  // Releases that reach their chain while its last body write is still in
+  // the bank's write pipeline. No queue manager can release a copy before
+  // its descriptor, so we stand in for a top that lets releases come that
+  // early: the count part of one or two copies goes ahead as a raw release
+  // on the chain that the allocator will give the packet. After a core reset
+  // each bank hands out its cells from index 0 up, so that chain follows
+  // from the cells sent since.
+  //
+  // A release taken at an edge is checked by the count unit four edges
+  // later (port register, release launch, bank input register, lane queue,
+  // operation register). The last body write stands in the bank's input
+  // register in the cycle that ends with the packet's first descriptor
+  // transfer, when nothing holds the descriptors. A release taken five
+  // cycles before that transfer therefore meets the write in the bank.
+  localparam int LATE_LEAD = 5;
+
+  int late_rounds;
+  int late_stripe;
+  int late_allocated[NUM_BANKS];
+
+  function automatic void late_send(int body_cells, int dest_count, int tag);
+    send_packet(bytes_for(body_cells), rng.dest_set(dest_count), POLICY_HOLD, tag);
+    for (int k = 0; k < body_cells; k++) begin
+      late_allocated[(late_stripe + k) % NUM_BANKS]++;
+    end
+    late_stripe = (late_stripe + body_cells) % NUM_BANKS;
+  endfunction
+
+  // One round from a core reset. Lanes: 1 for one release ahead, 2 for a
+  // merged pair, 3 for two releases a cycle apart. The release is taken
+  // offset cycles after the one that meets the write.
+  task automatic late_round(int body_cells, int dest_count, int lanes, int offset);
+    ipw_packet calibration;
+    ipw_packet packet;
+    logic [10:0] chain;
+    int filler;
+    int lead;
+    int planned;
+    int ahead;
+
+    // fresh start
+    rst_n = 1'b0;
+    wait_ticks(3);
+    rst_n = 1'b1;
+    wait_ready();
+    late_stripe = 0;
+    foreach (late_allocated[b]) begin
+      late_allocated[b] = 0;
+    end
+
+    // A filler moves the chain to another bank, and a packet of the same
+    // shape gives the descriptor's delay after the last cell.
+    filler = late_rounds % NUM_BANKS;
+    if (filler > 0) begin
+      late_send(filler, 1, 0);
+      wait_for("descriptors", 500);
+    end
+    late_send(body_cells, dest_count, 41);
+    wait_for("descriptors", 500);
+    calibration = model.by_tag[41];
+    lead = calibration.copies[0].desc_cycle - calibration.last_cycle;
+
+    // the packet and its releases ahead
+    chain = {3'(late_stripe), 8'(late_allocated[late_stripe])};
+    late_send(body_cells, dest_count, 42);
+    while (in_queue.size() > 0 || in_holding) begin
+      step();
+    end
+    packet = model.by_tag[42];
+    planned = packet.last_cycle + lead - LATE_LEAD + offset;
+    if (planned <= tick) begin
+      fail($sformatf("release ahead planned for tick %0d at tick %0d", planned, tick));
+    end
+    ahead = (lanes == 1) ? 1 : 2;
+    expect_ok(model.count_ahead(packet, ahead));
+    send_early_release(chain, lanes == 2, planned);
+    if (lanes == 3) begin
+      send_early_release(chain, 0, planned + 1);
+    end
+    wait_for("descriptors", 500);
+
+    // the timing that the round was planned on
+    if (raw_taken.size() == 0 || raw_taken[0] != planned) begin
+      fail($sformatf("release ahead taken at tick %0d, planned for %0d", (raw_taken.size() > 0) ? raw_taken[0] : -1,
+                     planned));
+    end
+    if (packet.chain != chain) begin
+      fail($sformatf("packet %0d has chain 0x%03h, expected 0x%03h", packet.id, packet.chain, chain));
+    end
+    if (packet.copies[0].desc_cycle - packet.last_cycle != lead) begin
+      fail($sformatf("descriptor %0d cycles after the last cell, %0d in the calibration",
+                     packet.copies[0].desc_cycle - packet.last_cycle, lead));
+    end
+
+    // every cell while a copy still counts, then every copy
+    if (ahead < dest_count) begin
+      verify_packet(packet);
+      wait_for("reads", 1000);
+    end
+    release_all();
+    wait_for("releases", 1000);
+    check_free();
+    check_counters();
+    $display("late_release round %0d: B = %0d, D = %0d, %0d ahead on %s, chain 0x%03h, taken at tick %0d, %0d before the descriptor",
+             late_rounds, body_cells, dest_count, ahead, (lanes == 2) ? string'("a merged pair") : string'("single releases"),
+             chain, planned, packet.copies[0].desc_cycle - planned);
+    late_rounds++;
+  endtask
+
+  // Longer chains first, then chains of one cell, whose first cell is the
+  // one in flight. One call site keeps the round from being built nine times.
+  task automatic run_late_release();
+    int body_cells[9] = '{2, 3, 9, 2, 1, 1, 1, 1, 1};
+    int dest_count[9] = '{2, 3, 2, 2, 2, 2, 3, 3, 2};
+    int lanes[9] = '{1, 2, 1, 2, 1, 1, 2, 3, 2};
+    int offset[9] = '{0, 0, 0, 0, 1, 0, 0, 0, 0};
+    late_rounds = 0;
+    foreach (body_cells[i]) begin
+      late_round(body_cells[i], dest_count[i], lanes[i], offset[i]);
+    end
+    finish_run($sformatf("%s, %0d rounds of releases ahead of their descriptors", model_counts(), late_rounds));
+  endtask
+
   initial begin
     started = 0;
     failed = 0;
@@ -2809,6 +2956,7 @@ module ipw_tb;
       "reset_axi": run_reset_axi();
       "reset_both": run_reset_both();
       "count_wb": run_count_wb();
+      "late_release": run_late_release();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
