--- a/tb/cram_tb.sv
+++ b/tb/cram_tb.sv
@@ -1027,8 +1027,6 @@
       #(period_ns * 0.1);
       if (!upd_ready)
         model.fail("even stream: upd_ready low during a stream of one update per cycle");
-      if (model.requests.size() == first + 2 && last_update_taken_edge == core_edge && req_ready)
-        model.fail("even stream: req_ready high with both starved requests queued");
     end
     stream_end = last_update_taken_edge;
     wait_requests();
@@ -1036,8 +1034,53 @@
     second_waiting = request_at(first + 1);
     check(first_waiting.accept_edge == model.update_edge[updates_before], "even stream: first request not taken with the first update");
     check(second_waiting.accept_edge == first_waiting.accept_edge + 1, "even stream: second request not taken on the next edge");
-    check(first_waiting.beats == 1 && first_waiting.first_beat_edge - 4 > stream_end, "even stream: first request granted during the stream");
-    check(second_waiting.beats == 1 && second_waiting.first_beat_edge - 4 > stream_end, "even stream: second request granted during the stream");
+    check(first_waiting.beats == 1 && first_waiting.first_beat_edge - 4 < stream_end,
+          "even stream: first request not granted while fewer than three lines were queued");
+    check(second_waiting.beats == 1 && second_waiting.first_beat_edge - 4 < stream_end,
+          "even stream: second request not granted while fewer than three lines were queued");
+  endtask
+
+  task automatic case_b0_stream();
+    cram_request two_pass;
+    cram_request first_waiting;
+    cram_request second_waiting;
+    int first;
+    int stalled_cycles;
+    longint stream_end;
+    wait_updates();
+    wait_requests();
+    first = model.requests.size();
+    @(posedge clk);
+    send_request(request_exact({9'd2, 9'd4, 9'd6, 9'd8, 9'd0}, 0));
+    send_request(request_exact({9'd0, 9'd0}, 0));
+    send_request(request_exact({9'd0, 9'd0}, 2));
+    send_update(0, 1);
+    for (int k = 0; k < 19; k++)
+      send_update(0, 0);
+    stalled_cycles = 0;
+    while (update_plan.size() > 0 || update_offered) begin
+      @(posedge clk);
+      if (upd_valid && !upd_ready)
+        stalled_cycles++;
+    end
+    stream_end = last_update_taken_edge;
+    wait_requests();
+    two_pass = request_at(first);
+    first_waiting = request_at(first + 1);
+    second_waiting = request_at(first + 2);
+    check(stalled_cycles == 0, "B0 stream: upd_ready low during a stream of one update per cycle");
+    check(first_waiting.accept_edge == two_pass.accept_edge + 1 && second_waiting.accept_edge == two_pass.accept_edge + 4,
+          "B0 stream: requests not taken at edges 0, 1 and 4");
+    check(model.update_edge[model.update_line.size() - 20] == two_pass.accept_edge + 1 && stream_end == two_pass.accept_edge + 20,
+          "B0 stream: updates not taken at edges 1 to 20");
+    check(two_pass.beats == 2 && two_pass.beat_edges[0] - two_pass.accept_edge == 6 && two_pass.beat_edges[1] - two_pass.accept_edge == 8,
+          "B0 stream: the warp ahead of the updates did not keep its even slots on both passes");
+    if (two_pass.beats == 2)
+      check(two_pass.beat_masks[0] == 32'h0000_000f && two_pass.beat_masks[1] == 32'h0000_0010,
+            "B0 stream: passes of the warp ahead of the updates serve the wrong lanes");
+    check(first_waiting.beats == 1 && first_waiting.first_beat_edge - 4 > stream_end, "B0 stream: first waiting request granted during the stream");
+    check(second_waiting.beats == 1 && second_waiting.first_beat_edge - 4 > stream_end, "B0 stream: second waiting request granted during the stream");
+    check(second_waiting.first_beat_edge - 4 <= stream_end + 12, "B0 stream: waiting requests not served once the stream paused");
   endtask
 
   // ordering: transfers that meet
@@ -1248,6 +1291,26 @@
     send_request(request_on({even_pool[1]}, 0, 0));
     wait_requests();
 
+    // lanes off the mask whose index names the line of the leader d lanes above, every pair in each entry
+    lines = {even_pool[0:15], odd_pool[0:15]};
+    for (int distance = 1; distance < 32; distance++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        item = request_exact(lines, 0);
+        for (int lane = 0; lane + distance < 32; lane++) begin
+          if ((lane / distance) % 2 == phase) begin
+            item.mask[lane] = 0;
+            item.index[11 * lane +: 11] = {lines[lane + distance], 2'(random.below(4))};
+          end
+        end
+        first = model.requests.size();
+        send_request(item);
+        send_request(item);
+        wait_requests();
+        for (int k = first; k < first + 2; k++)
+          check(request_at(k).done, $sformatf("lanes off the mask %0d below a leader: request %0d not served", distance, k));
+      end
+    end
+
     // leader ranks across the blocks of the rank count
     first = model.requests.size();
     send_request(request_rank_edge(odd_pool, even_pool, 0));
@@ -1262,7 +1325,7 @@
       send_request(request_leaders(even_pool, odd_pool));
     wait_requests();
 
-    // update issued in a pass: that parity is left out and replays
+    // odd update taken after a one-pass warp waits for its pass
     lines = {even_pool[20:23], odd_pool[20:23]};
     first = model.requests.size();
     @(posedge clk);
@@ -1271,10 +1334,7 @@
     wait_requests();
     wait_updates();
     first_request = request_at(first);
-    check(first_request.beats == 2, "odd update issued in the pass of a one-pass warp: expected two beats");
-    if (first_request.beats == 2)
-      check(first_request.beat_masks[0] == lanes_of_parity(first_request, 32'hffff_ffff, 0),
-            "odd update in the pass: first beat does not carry exactly the even lanes");
+    check(first_request.beats == 1, "odd update younger than a one-pass warp took its odd slots with one line queued");
 
     item = request_on(even_pool[0:31], 32'hffff_ffff, 0);
     for (int lane = 0; lane < 32; lane++)
@@ -1309,8 +1369,9 @@
     pick_lines(even_pool, 32, 0);
     pick_lines(odd_pool, 8, 1);
     fill({even_pool, odd_pool});
-    fill({9'd0});
+    fill({9'd0, 9'd2, 9'd4, 9'd6, 9'd8});
     case_even_stream();
+    case_b0_stream();
 
     stalled_cycles = 0;
     updates_before = model.update_line.size();
@@ -1916,6 +1977,138 @@
     expect_status(2, model.counter_now[0], "WARPS at the end");
   endtask
 
+  // revision B0: an update yields to older warps below three queued lines
+
+  task automatic case_lone_warp_keeps_slots(bit [8:0] even_pool [$], bit [8:0] odd_pool [$]);
+    cram_request warp;
+    cram_request behind;
+    int first;
+    int updates_before;
+    wait_updates();
+    wait_requests();
+    first = model.requests.size();
+    updates_before = model.update_line.size();
+    @(posedge clk);
+    send_request(request_exact(even_pool[0:31], 0));
+    send_request(request_exact({odd_pool[0], odd_pool[1]}, 4));
+    send_update(even_pool[32], 2);
+    send_update(even_pool[33], 0);
+    wait_requests();
+    wait_updates();
+    warp = request_at(first);
+    behind = request_at(first + 1);
+    check(model.update_line.size() == updates_before + 2, "lone warp: updates not taken");
+    check(model.update_edge[updates_before] > warp.accept_edge && model.update_edge[updates_before + 1] < behind.accept_edge,
+          "lone warp: updates not taken between the two requests");
+    check(warp.beats == 8, $sformatf("lone warp with two younger updates: %0d beats, expected 8", warp.beats));
+    foreach (warp.beat_masks[k])
+      check(count_ones(warp.beat_masks[k]) == 4, $sformatf("lone warp: beat %0d serves %0d lanes, expected 4", k, count_ones(warp.beat_masks[k])));
+    check_pass_spacing(warp, 2, "lone warp with two younger updates");
+    check(behind.done && behind.first_beat_edge < warp.last_beat_edge,
+          "lone warp: updates held back in the cycles when stage 1 was free");
+  endtask
+
+  task automatic case_update_priority_at_three(bit [8:0] even_pool [$]);
+    cram_request warp;
+    int first;
+    int updates_before;
+    int stalled_cycles;
+    int lost;
+    longint lost_stage_edge;
+    wait_updates();
+    wait_requests();
+    first = model.requests.size();
+    updates_before = model.update_line.size();
+    @(posedge clk);
+    send_request(request_exact(even_pool[0:31], 0));
+    send_update(even_pool[32], 2);
+    for (int k = 1; k < 8; k++)
+      send_update(even_pool[32 + k], 0);
+    stalled_cycles = 0;
+    while (update_plan.size() > 0 || update_offered) begin
+      @(posedge clk);
+      if (upd_valid && !upd_ready)
+        stalled_cycles++;
+    end
+    wait_requests();
+    wait_updates();
+    warp = request_at(first);
+    check(stalled_cycles == 0, "update burst: upd_ready low with at most three lines queued");
+    check(warp.beats == 8, $sformatf("lone warp under an update burst: %0d beats, expected 8", warp.beats));
+    foreach (warp.beat_masks[k])
+      check(count_ones(warp.beat_masks[k]) == 4, $sformatf("update burst: beat %0d serves %0d lanes, expected 4", k, count_ones(warp.beat_masks[k])));
+    lost = 0;
+    lost_stage_edge = -1;
+    for (int k = 1; k < warp.beat_edges.size(); k++) begin
+      if (warp.beat_edges[k] - warp.beat_edges[k - 1] > 2) begin
+        lost += (warp.beat_edges[k] - warp.beat_edges[k - 1] - 2) / 2;
+        if (lost_stage_edge < 0)
+          lost_stage_edge = warp.beat_edges[k - 1] - 2;
+      end
+    end
+    check(lost > 0, "update burst: updates never took the warp's slots with three lines queued");
+    check(lost_stage_edge < 0 || lost_stage_edge > model.update_edge[updates_before + 2],
+          $sformatf("update burst: a pass lost at stage edge %0d, before the third update was taken at edge %0d",
+                    lost_stage_edge, model.update_edge[updates_before + 2]));
+  endtask
+
+  // STATUS bit 4: a request needs a fifth pass
+
+  task automatic case_fifth_pass(bit [8:0] even_pool [$]);
+    bit [31:0] reply;
+    wait_updates();
+    wait_requests();
+    ring_write(0, 4, reply);
+    ring_cycles(20);
+    ring_write(0, 0, reply);
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0000, "STATUS after STATUS_CLEAR");
+
+    // four passes or fewer, in both entries, after shorter warps in the same entries
+    send_request(request_exact(even_pool[0:4], 0));
+    wait_requests();
+    send_request(request_exact(even_pool[0:15], 0));
+    wait_requests();
+    send_request(request_exact(even_pool[0:11], 0));
+    send_request(request_exact(even_pool[12:16], 0));
+    wait_requests();
+    send_request(request_exact(even_pool[0:15], 0));
+    send_request(request_exact(even_pool[16:31], 0));
+    wait_requests();
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0001, "STATUS after warps of four passes or fewer");
+
+    // five passes in the second entry
+    send_request(request_exact(even_pool[0:0], 0));
+    send_request(request_exact(even_pool[0:16], 0));
+    wait_requests();
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0011, "STATUS after a warp of five passes in the second entry");
+
+    // cleared by STATUS_CLEAR and set again from the first entry
+    ring_write(0, 4, reply);
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0000, "STATUS under STATUS_CLEAR");
+    ring_write(0, 0, reply);
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0000, "STATUS after STATUS_CLEAR is released");
+    send_request(request_exact(even_pool[4:20], 0));
+    wait_requests();
+    ring_cycles(20);
+    expect_status(1, 32'h0000_0011, "STATUS after a warp of five passes in the first entry");
+  endtask
+
+  task automatic run_b0();
+    bit [8:0] even_pool [$];
+    bit [8:0] odd_pool [$];
+    pick_lines(even_pool, 40, 0);
+    pick_lines(odd_pool, 8, 1);
+    fill({even_pool, odd_pool});
+    case_lone_warp_keeps_slots(even_pool, odd_pool);
+    case_update_priority_at_three(even_pool);
+    case_fifth_pass(even_pool);
+  endtask
+
   // main
 
   initial begin : main
@@ -1939,6 +2132,7 @@
       "ring": run_ring();
       "ring_release": run_ring_release();
       "refill": run_refill();
+      "b0": run_b0();
       default: model.fail($sformatf("unknown test '%s'", test_name));
     endcase
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,7 +24,7 @@
 status=0
 for plusargs in "+test=workload" "+test=random +seed=1" "+test=random +seed=2" "+test=ordering" \
                 "+test=replay" "+test=stream" "+test=hold" "+test=core_reset" "+test=ring_reset" \
-                "+test=ring" "+test=ring_release" "+test=refill"; do
+                "+test=ring" "+test=ring_release" "+test=refill" "+test=b0"; do
   start=$(date +%s%N)
   "$build/cram_tb" $plusargs +period_ns=1.0 > "$build/run.log" 2>&1 || true
   milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
