diff -ru a/model/potto_mfi_ref.sv b/model/potto_mfi_ref.sv
--- a/model/potto_mfi_ref.sv
+++ b/model/potto_mfi_ref.sv
@@ -27,6 +27,7 @@
   // register map
   localparam bit [15:0] ADDRESS_ID = 16'h0000;
   localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
+  localparam bit [15:0] ADDRESS_INJECT = 16'h0008;
   localparam bit [15:0] ADDRESS_LOG_COUNT = 16'h0020;
   localparam bit [15:0] ADDRESS_LOG_DROPPED = 16'h0024;
   localparam bit [15:0] ADDRESS_LOG_POP = 16'h0028;
@@ -103,6 +104,7 @@
     int alternatives;
     corruption_t first;
     corruption_t second;
+    int tentative;
   } queue_entry_t;
 
   // value and care hold words 3..0; timestamp fields are judged apart
@@ -112,6 +114,7 @@
     bit loose;
     bit [127:0] value;
     bit [127:0] care;
+    int tentative;
   } record_t;
 
   // address and hash
@@ -528,6 +531,21 @@
     int counters [COUNTERS];
     queue_entry_t queue [$];
 
+    // INJECT bit of the subchannel, and the value that a write in flight brings
+    bit armed;
+    bit inject_open;
+    bit inject_next;
+
+    // Commands looked up while a write to INJECT is in flight may see either value. Each is
+    // looked up armed, its entry keeps the unarmed outcome as the second one, and its data
+    // show later which value it saw.
+    longint tentative_cycle [$];
+    longint tentative_first [$];
+    bit tentative_recorded [$];
+    bit [1:0] tentative_seen [$];
+    longint tentative_returned [$];
+    int serial_tentative [int];
+
     // framing at the dimm input
     int run_length;
     bit burst_matched;
@@ -585,6 +603,10 @@
       race_open = 1'b0;
       race_all = 1'b0;
       guard_open = 1'b0;
+      armed = 1'b1;
+      inject_open = 1'b0;
+      inject_next = 1'b1;
+      settle_done();
     endfunction
 
     function void clear_tables();
@@ -715,6 +737,8 @@
       command_t command /*verilator public*/;
       queue_entry_t entry /*verilator public*/;
       bit lookup /*verilator public*/;
+      bit recorded /*verilator public*/;
+      bit lasting /*verilator public*/;
       command = tracker.step(phase, cs_n, ca);
       if (command.kind == CMD_NONE) begin
         return;
@@ -732,8 +756,30 @@
       entry.alternatives = 1;
       entry.first = '0;
       entry.second = '0;
-      if (lookup) begin
-        look_up(command, cycle, entry);
+      entry.tentative = -1;
+      if (lookup && inject_open && inject_next != armed) begin
+        look_up(command, cycle, tentative_cycle.size(), entry, recorded, lasting);
+        if (lasting) begin
+          note($sformatf("command at cycle %0d changes the overlay or is refused while a write to INJECT is in flight", cycle));
+        end
+        if (entry.alternatives == 2) begin
+          note($sformatf("read at cycle %0d meets both an overlay clear and a write to INJECT", cycle));
+        end
+        if (recorded || entry.first != '0) begin
+          entry.alternatives = 2;
+          entry.second = '0;
+          entry.tentative = tentative_cycle.size();
+          tentative_cycle.push_back(cycle + 2);
+          tentative_first.push_back(command.phase / 2);
+          tentative_recorded.push_back(recorded);
+          tentative_seen.push_back(2'b11);
+          tentative_returned.push_back(-1);
+          if (command.kind != CMD_READ) begin
+            note($sformatf("write at cycle %0d records while a write to INJECT is in flight", cycle));
+          end
+        end
+      end else if (lookup && armed) begin
+        look_up(command, cycle, -1, entry, recorded, lasting);
       end
       if ((command.kind == CMD_READ || command.kind == CMD_MRR) && !command.spacing_error) begin
         if (queue.size() >= QUEUE_DEPTH) begin
@@ -744,7 +790,7 @@
       end
     endfunction
 
-    function void look_up(command_t command, longint cycle, inout queue_entry_t entry);
+    function void look_up(command_t command, longint cycle, int tentative, inout queue_entry_t entry, output bit recorded, output bit lasting);
       bit read /*verilator public*/;
       bit [30:0] address /*verilator public*/;
       int winner /*verilator public*/;
@@ -844,12 +890,15 @@
       if (refused) begin
         count(REFUSED);
       end
+      lasting = changed || refused;
+      recorded = 1'b0;
 
       // record
       if ((read && (range_hit || cell_hit != 0 || existing != 0)) || (!read && stuck.size() > 0)) begin
         record.subchannel = index;
         record.cycle = cycle;
         record.loose = entry.alternatives == 2;
+        record.tentative = tentative;
         record.value = '0;
         record.care = '1;
         record.care[48:0] = '0;
@@ -873,9 +922,35 @@
         end
         count(INJECTIONS);
         log.add(record);
+        recorded = 1'b1;
+      end
+    endfunction
+
+    // a command that met a write to INJECT keeps its record only if it was armed
+    function void settle_tentative(int k, bit seen_armed);
+      for (int i = log.entries.size() - 1; i >= 0; i--) begin
+        if (log.entries[i].subchannel == index && log.entries[i].tentative == k) begin
+          if (seen_armed) begin
+            log.entries[i].tentative = -1;
+          end else begin
+            log.entries.delete(i);
+          end
+        end
+      end
+      if (!seen_armed && tentative_recorded[k] && counters[INJECTIONS] > 0) begin
+        counters[INJECTIONS]--;
       end
     endfunction
 
+    function void settle_done();
+      tentative_cycle.delete();
+      tentative_first.delete();
+      tentative_recorded.delete();
+      tentative_seen.delete();
+      tentative_returned.delete();
+      serial_tentative.delete();
+    endfunction
+
     function corruption_t overlay_corruption(corruption_t transient, int way, int set, bit [15:0] stuck [$]);
       corruption_t corruption /*verilator public*/;
       corruption = transient;
@@ -950,6 +1025,10 @@
           if (phase >= due - 1 && phase <= due + 1) begin
             burst_entry = queue.pop_front();
             burst_matched = 1'b1;
+            if (burst_entry.tentative >= 0) begin
+              serial_tentative[burst_serial] = burst_entry.tentative;
+              tentative_returned[burst_entry.tentative] = phase / 2;
+            end
           end
         end
         if (!burst_matched) begin
diff -ru a/tb/potto_mfi_bench.sv b/tb/potto_mfi_bench.sv
--- a/tb/potto_mfi_bench.sv
+++ b/tb/potto_mfi_bench.sv
@@ -50,6 +50,7 @@
   localparam int CHECK_LOG_COUNT = 8;
   localparam int CHECK_DROPPED = 9;
   localparam int CHECK_STATUS = 10;
+  localparam int CHECK_INJECT = 11;
 
   typedef struct {
     int id;
@@ -262,6 +263,10 @@
       if (!error && !aborted) begin
         apb_effect(op.write, op.address, op.data);
       end
+      if (op.write && op.address == ADDRESS_INJECT && !aborted) begin
+        model[0].inject_open = 1'b0;
+        model[1].inject_open = 1'b0;
+      end
       if (op.check == CHECK_NONE) begin
         return;
       end
@@ -294,6 +299,7 @@
         CHECK_LOG_COUNT: expected = log_model.entries.size();
         CHECK_DROPPED: expected = log_model.dropped;
         CHECK_STATUS: expected = {27'h0, log_model.full(), log_model.empty(), 1'b0, 2'b00};
+        CHECK_INJECT: expected = {30'h0, model[1].armed, model[0].armed};
         default: begin
         end
       endcase
@@ -402,6 +408,89 @@
       void'(apb_push(1'b0, ADDRESS_STATUS, 0, CHECK_STATUS, 0, "STATUS apart from ts_valid"));
     endfunction
 
+    // the value that the next INJECT write brings; commands from here until it completes may see either
+    function void inject_plan(bit [1:0] value);
+      for (int sc = 0; sc < 2; sc++) begin
+        model[sc].inject_open = 1'b1;
+        model[sc].inject_next = value[sc];
+      end
+    endfunction
+
+    // Reads that met an INJECT write show by their data which value they saw. One clk_core edge
+    // must split them, the same for both subchannels, and each keeps its record only if armed.
+    // Only a command whose first cycle lies between window_from and window_until may see the
+    // other value. Gives the reads that saw the old value and returned their data after that edge.
+    function int settle_inject(string what, longint window_from, longint window_until);
+      longint last_old /*verilator public*/;
+      longint first_new /*verilator public*/;
+      longint last_old_first /*verilator public*/;
+      longint first_new_first /*verilator public*/;
+      int late /*verilator public*/;
+      int seen_old /*verilator public*/;
+      int seen_new /*verilator public*/;
+      bit [1:0] seen /*verilator public*/;
+      bit seen_armed /*verilator public*/;
+      last_old = -1;
+      first_new = 64'h7fffffffffffffff;
+      last_old_first = -1;
+      first_new_first = 64'h7fffffffffffffff;
+      seen_old = 0;
+      seen_new = 0;
+      for (int sc = 0; sc < 2; sc++) begin
+        for (int k = 0; k < model[sc].tentative_cycle.size(); k++) begin
+          seen = model[sc].tentative_seen[k];
+          if (model[sc].tentative_returned[k] < 0) begin
+            mismatch($sformatf("%s: sc%0d read of cycle %0d that met it got no burst", what, sc, model[sc].tentative_first[k]));
+          end else if (seen == 2'b11) begin
+            mismatch($sformatf("bench stimulus: %s: sc%0d read of cycle %0d looks the same armed and not", what, sc, model[sc].tentative_first[k]));
+          end else if (seen == 2'b01 || seen == 2'b10) begin
+            seen_armed = seen == 2'b01;
+            if (seen_armed == model[sc].armed) begin
+              seen_new++;
+              if (model[sc].tentative_cycle[k] < first_new) begin
+                first_new = model[sc].tentative_cycle[k];
+              end
+              if (model[sc].tentative_first[k] < first_new_first) begin
+                first_new_first = model[sc].tentative_first[k];
+              end
+            end else begin
+              seen_old++;
+              if (model[sc].tentative_cycle[k] > last_old) begin
+                last_old = model[sc].tentative_cycle[k];
+              end
+              if (model[sc].tentative_first[k] > last_old_first) begin
+                last_old_first = model[sc].tentative_first[k];
+              end
+            end
+          end
+        end
+      end
+      checks++;
+      if (last_old >= first_new) begin
+        mismatch($sformatf("%s: a command whose lookup cycle 2 was %0d saw the new value and one of cycle %0d the old", what, first_new, last_old));
+      end
+      checks++;
+      if (first_new_first < window_from || last_old_first > window_until) begin
+        mismatch($sformatf("%s: commands from cycle %0d saw the new value and up to cycle %0d the old, outside cycles %0d to %0d", what, first_new_first, last_old_first, window_from, window_until));
+      end
+      late = 0;
+      for (int sc = 0; sc < 2; sc++) begin
+        for (int k = 0; k < model[sc].tentative_cycle.size(); k++) begin
+          seen = model[sc].tentative_seen[k];
+          if (seen == 2'b01 || seen == 2'b10) begin
+            seen_armed = seen == 2'b01;
+            if (seen_armed != model[sc].armed && model[sc].tentative_returned[k] >= first_new) begin
+              late++;
+            end
+            model[sc].settle_tentative(k, seen_armed);
+          end
+        end
+        model[sc].settle_done();
+      end
+      $display("%s, apb window cycles %0d to %0d: %0d reads saw the old value and %0d the new, switching after lookup cycle 2 at %0d; %0d returned after it with the old value", what, window_from, window_until, seen_old, seen_new, last_old, late);
+      return late;
+    endfunction
+
     // descriptors that the traffic of default_banks meets
     function void default_descriptors(int sc);
       set_range(sc, 0, address_of(work_banks[sc][0], 0), ROW_MASK, make_target(0, 0, 3, 17 + sc, 0), 1'b1);
@@ -1010,7 +1099,7 @@
             note_outcome(sc);
             checked_serial[sc] = serial;
             burst_alive[sc] = expect_alternatives[sc][j][p] == 2 ? 2'b11 : 2'b01;
-            burst_double[sc] = expect_alternatives[sc][j][p] == 2;
+            burst_double[sc] = expect_alternatives[sc][j][p] == 2 && !model[sc].serial_tentative.exists(serial);
             burst_reported[sc] = 1'b0;
           end
           if (seen !== expect_first[sc][j][80 * p +: 80]) begin
@@ -1019,6 +1108,9 @@
           if (seen !== expect_second[sc][j][80 * p +: 80]) begin
             burst_alive[sc][1] = 1'b0;
           end
+          if (model[sc].serial_tentative.exists(serial)) begin
+            model[sc].tentative_seen[model[sc].serial_tentative[serial]] = burst_alive[sc];
+          end
           if (burst_alive[sc] == 2'b00 && !burst_reported[sc]) begin
             burst_reported[sc] = 1'b1;
             mismatch($sformatf("host_sc%0d_rddata phase %0d of read burst (dimm cycle %0d): expected %h seen %h,%s", sc, p, m - 5, expect_first[sc][j][80 * p +: 80], seen, beat_difference(expect_first[sc][j][80 * p +: 80], seen)));
@@ -1343,6 +1435,9 @@
         end
       end else if (address == ADDRESS_LOG_DROPPED) begin
         log_model.dropped = 0;
+      end else if (address == ADDRESS_INJECT) begin
+        model[0].armed = data[0];
+        model[1].armed = data[1];
       end else if (address >= 16'h1000 && address < 16'h1800) begin
         sc = (address - 16'h1000) / 16'h400;
         offset = (address - 16'h1000) % 16'h400;
diff -ru a/tb/potto_mfi_tb.sv b/tb/potto_mfi_tb.sv
--- a/tb/potto_mfi_tb.sv
+++ b/tb/potto_mfi_tb.sv
@@ -225,6 +225,8 @@
   real apb_disturbed;
   bit apb_strict;
   int apb_reset_samples;
+  longint apb_setup_edge;
+  longint apb_ready_edge;
 
   function automatic void apb_finish(bit aborted);
     env.apb_complete(apb_current, apb_data, apb_error, aborted);
@@ -312,10 +314,14 @@
         env.mismatch($sformatf("apb_pslverr %b without apb_pready", apb_pslverr));
       end
     end
+    if (apb_state == 1) begin
+      apb_setup_edge = env.edge_count;
+    end
     if (apb_state != 2) begin
       return;
     end
     if (apb_pready === 1'b1) begin
+      apb_ready_edge = env.edge_count;
       apb_data = apb_prdata;
       apb_error = apb_pslverr;
       apb_state = 3;
@@ -2057,6 +2063,15 @@
 
     // register map
     reg_check(ADDRESS_ID, ID_VALUE, "ID");
+    check_inject("INJECT reset value");
+    set_inject(2'b01);
+    check_inject("INJECT with sc0 armed");
+    write_inject(32'hFFFF_FFFE);
+    check_inject("INJECT with sc1 armed and upper bits written");
+    write_inject(32'hFFFF_FFFC);
+    check_inject("INJECT after a write of upper bits alone");
+    write_inject(32'hFFFF_FFFF);
+    check_inject("INJECT after a write of all ones");
     for (int sc = 0; sc < 2; sc++) begin
       reg_check(latency_address(sc), READ_LATENCY_RESET, "READ_LATENCY reset value");
       reg_write(latency_address(sc), 24);
@@ -2081,7 +2096,7 @@
     reg_check(ADDRESS_LOG_POP, 0, "LOG_POP read");
     reg_check(overlay_clear_address(0), 0, "OVERLAY_CLEAR read");
     reg_check(overlay_clear_address(1), 0, "OVERLAY_CLEAR read");
-    bad_addresses = '{16'h0008, 16'h001C, 16'h002C, 16'h0040, 16'h00FC, 16'h0120, 16'h017C, 16'h01A0, 16'h0200, 16'h0FFC,
+    bad_addresses = '{16'h000C, 16'h001C, 16'h002C, 16'h0040, 16'h00FC, 16'h0120, 16'h017C, 16'h01A0, 16'h0200, 16'h0FFC,
                       16'h100C, 16'h0000, 16'h13F0, 16'h0000, 16'h1800, 16'h3FFC, 16'h8014, 16'hFFFC};
     bad_addresses[11] = range_address(0, DESCRIPTORS, 0);
     bad_addresses[13] = range_address(1, DESCRIPTORS, 1);
@@ -2276,6 +2291,323 @@
     join
   endtask
 
+  // an INJECT write with no command near it, so every command is on one side of it
+  task automatic write_inject(bit [31:0] data);
+    env.inject_plan(data[1:0]);
+    void'(env.apb_push(1'b1, ADDRESS_INJECT, data, CHECK_OK, 0, "INJECT write"));
+    apb_sync();
+    if (env.model[0].tentative_cycle.size() + env.model[1].tentative_cycle.size() > 0) begin
+      env.mismatch("bench stimulus: a command met an INJECT write made on a quiet bus");
+      env.model[0].settle_done();
+      env.model[1].settle_done();
+    end
+  endtask
+
+  task automatic set_inject(bit [1:0] value);
+    write_inject({env.next_random()[31:2], value});
+  endtask
+
+  task automatic check_inject(string what);
+    void'(env.apb_push(1'b0, ADDRESS_INJECT, 0, CHECK_INJECT, 0, what));
+    apb_sync();
+  endtask
+
+  task automatic check_injections();
+    for (int sc = 0; sc < 2; sc++) begin
+      void'(env.apb_push(1'b0, counter_address(sc, INJECTIONS), 0, CHECK_COUNTER, 0, $sformatf("sc%0d INJECTIONS", sc)));
+    end
+    apb_sync();
+  endtask
+
+  // both subchannels from one cursor, so their commands share each cycle
+  task automatic align_both(int parity);
+    align(0, parity);
+    align(1, parity);
+    if (cursor[1] > cursor[0]) begin
+      cursor[0] = cursor[1];
+    end
+    cursor[1] = cursor[0];
+  endtask
+
+  task automatic read_both(bit [30:0] address, int order, int gap);
+    read_now(0, address, order, gap);
+    read_now(1, address, order, gap);
+  endtask
+
+  task automatic write_both(bit [30:0] address, int gap);
+    write_now(0, address, gap);
+    write_now(1, address, gap);
+  endtask
+
+  task automatic reach_both();
+    reach(0);
+    reach(1);
+  endtask
+
+  // INJECT: reset value, one subchannel armed, re-arming, writes that meet reads, each reset alone
+  task automatic test_inject();
+    bit [30:0] range_hit;
+    bit [30:0] cell_hit;
+    bit [30:0] mixed;
+    bit [30:0] stuck;
+    bit [30:0] late;
+    bit [30:0] taken [$];
+    bit [31:0] count_before;
+    int count_kept [2];
+    bit [31:0] rdata;
+    bit error;
+    bit aborted;
+    longint from_edge;
+    longint to_edge;
+    int tries;
+    int cleared_way;
+    int late_armed;
+    int late_unarmed;
+    bit meeting_done;
+    bit reading;
+    longint running;
+    check_inject("INJECT reset value");
+
+    // one row carries every target, the same on both subchannels
+    range_hit = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
+    taken.push_back(range_hit);
+    cell_hit = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
+    taken.push_back(cell_hit);
+    mixed = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
+    taken.push_back(mixed);
+    stuck = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
+    taken.push_back(stuck);
+    late = env.pick_address(0, 1, 3, 1, 18'h05A5A, taken);
+    for (int sc = 0; sc < 2; sc++) begin
+      env.set_range(sc, 0, range_hit, FULL_MASK, make_target(0, 1, 3, 4, 4'h6), 1'b1);
+      env.set_range(sc, 2, mixed, FULL_MASK, make_target(0, 0, 14, 33, 0), 1'b1);
+      env.set_range(sc, 3, stuck, FULL_MASK, env.symbol_against(sc, stuck, 1'b1, 6, 3), 1'b0);
+      env.set_range(sc, 4, late, FULL_MASK, env.symbol_against(sc, late, 1'b1, 11, 8), 1'b0);
+      env.write_cell_at(sc, 1, set_hash(cell_hit, 1), {1'b1, cell_hit}, make_target(0, 0, 7, 21, 0));
+      env.write_cell_at(sc, 3, set_hash(cell_hit, 3), {1'b1, cell_hit}, make_target(0, 1, 12, 9, 4'hA));
+      env.write_cell_at(sc, 0, set_hash(mixed, 0), {1'b1, mixed}, make_target(0, 1, 1, 7, 4'h5));
+      env.write_cell_at(sc, 2, set_hash(mixed, 2), {1'b1, mixed}, env.symbol_against(sc, mixed, 1'b1, 9, 4));
+    end
+    apb_sync();
+
+    // an overlay entry made while armed, then kept as the only stuck source
+    align_both(0);
+    open_row(0, range_hit);
+    open_row(1, range_hit);
+    cursor[0] += 6;
+    cursor[1] += 6;
+    read_both(mixed, 1, 8);
+    reach_both();
+    repeat (20) @(negedge clk_phy);
+    for (int sc = 0; sc < 2; sc++) begin
+      env.write_cell_at(sc, 2, set_hash(mixed, 2), {1'b0, mixed}, 16'h0);
+    end
+    apb_sync();
+
+    // sc1 armed alone: sc0 passes every read unchanged, logs nothing and allocates nothing
+    set_inject(2'b10);
+    check_inject("INJECT with sc1 armed");
+    reg_read(counter_address(0, INJECTIONS), count_before);
+    for (int sc = 0; sc < 2; sc++) begin
+      env.enable_range(sc, 3, 1'b1);
+    end
+    apb_sync();
+    align_both(1);
+    read_both(range_hit, 0, 8);
+    read_both(cell_hit, 1, 8);
+    read_both(mixed, 3, 8);
+    write_both(stuck, 8);
+    read_both(stuck, 1, 4);
+    read_both(range_hit, 2, 8);
+    reach_both();
+    repeat (60) @(negedge clk_phy);
+    reg_read(counter_address(0, INJECTIONS), rdata);
+    env.expect_equal("sc0 INJECTIONS while sc0 is not armed", rdata, count_before);
+    check_overlay(0, 0, set_hash(stuck, 0));
+    check_overlay(1, 0, set_hash(stuck, 0));
+    check_log_state();
+    while (env.log_model.entries.size() > 0) begin
+      drain_record(4, 1'b1);
+    end
+
+    // neither armed: old entries are not forced, a stuck hit allocates nothing, a clear still works
+    set_inject(2'b00);
+    check_inject("INJECT with neither armed");
+    for (int sc = 0; sc < 2; sc++) begin
+      env.enable_range(sc, 3, 1'b0);
+      env.enable_range(sc, 4, 1'b1);
+    end
+    apb_sync();
+    align_both(0);
+    read_both(mixed, 2, 8);
+    read_both(late, 3, 8);
+    write_both(late, 8);
+    read_both(stuck, 0, 8);
+    reach_both();
+    repeat (40) @(negedge clk_phy);
+    for (int sc = 0; sc < 2; sc++) begin
+      check_overlay(sc, 0, set_hash(late, 0));
+      check_overlay(sc, 1, set_hash(late, 0));
+    end
+    cleared_way = env.overlay_way(1, stuck);
+    clear_overlay(1, cleared_way, set_hash(stuck, 0));
+    check_overlay(1, cleared_way, set_hash(stuck, 0));
+
+    // armed again: the entries made before are forced again and the stuck hit allocates
+    set_inject(2'b11);
+    check_inject("INJECT armed again");
+    align_both(1);
+    read_both(mixed, 1, 8);
+    read_both(stuck, 2, 8);
+    read_both(late, 3, 8);
+    read_both(late, 0, 8);
+    reach_both();
+    repeat (20) @(negedge clk_phy);
+    for (int sc = 0; sc < 2; sc++) begin
+      env.enable_range(sc, 4, 1'b0);
+    end
+    apb_sync();
+    for (int sc = 0; sc < 2; sc++) begin
+      check_overlay(sc, 0, set_hash(late, 0));
+    end
+    check_counters(0);
+    check_counters(1);
+    check_log_state();
+
+    // Writes under back-to-back reads at the longest read latency, the same reads on both
+    // subchannels in each cycle. Each write starts at one pclk phase and the reads move by a
+    // cycle from write to write, so that some pair of reads has its lookup in the cycle where
+    // INJECT changes. A read seen armed before a disarm returns its burst after the write.
+    for (int sc = 0; sc < 2; sc++) begin
+      set_read_latency(sc, 88);
+      env.dimm_latency[sc] = 88;
+    end
+    late_armed = 0;
+    late_unarmed = 0;
+    reading = 1'b0;
+    meeting_done = 1'b0;
+    fork
+      begin
+        int pick;
+        while (!meeting_done) begin
+          if (!reading || cursor[0] > env.now_phase() + 24) begin
+            @(negedge clk_phy);
+          end else begin
+            pick = env.random_below(3);
+            read_both(pick == 0 ? range_hit : pick == 1 ? cell_hit : mixed, env.random_below(4), 8);
+          end
+        end
+      end
+      begin
+        for (int t = 0; t < 8; t++) begin
+          bit [1:0] value;
+          longint base;
+          value = t % 2 == 0 ? 2'b00 : 2'b11;
+          @(apb_sample);
+          base = env.edge_count;
+          env.inject_plan(value);
+          cursor[0] = 2 * (base + 8 + t % 4) + t / 4;
+          cursor[1] = cursor[0];
+          reading = 1'b1;
+          repeat (2) @(apb_sample);
+          void'(env.apb_push(1'b1, ADDRESS_INJECT, {env.next_random()[31:2], value}, CHECK_OK, 0, "INJECT write under traffic"));
+          apb_sync();
+          reading = 1'b0;
+          repeat (80) @(negedge clk_phy);
+
+          // pclk samples psel and completes the access about a core cycle after these marks
+          if (value == 2'b00) begin
+            late_armed += env.settle_inject($sformatf("INJECT write %0d (disarm)", t), apb_setup_edge - 16, apb_ready_edge + 2);
+          end else begin
+            late_unarmed += env.settle_inject($sformatf("INJECT write %0d (arm)", t), apb_setup_edge - 16, apb_ready_edge + 2);
+          end
+        end
+        meeting_done = 1'b1;
+      end
+    join
+    reach_both();
+    repeat (60) @(negedge clk_phy);
+    env.checks++;
+    if (late_armed == 0 || late_unarmed == 0) begin
+      env.mismatch($sformatf("bench stimulus: %0d armed reads returned after a disarm and %0d unarmed ones after an arm", late_armed, late_unarmed));
+    end
+    for (int sc = 0; sc < 2; sc++) begin
+      set_read_latency(sc, READ_LATENCY_RESET);
+      env.dimm_latency[sc] = READ_LATENCY_RESET;
+    end
+    check_inject("INJECT after the writes under traffic");
+    check_injections();
+    check_log_state();
+    for (int k = 0; k < 2; k++) begin
+      drain_record(4, 1'b1);
+    end
+
+    // each reset alone with INJECT at 0, under traffic that an armed subchannel would corrupt
+    for (int sc = 0; sc < 2; sc++) begin
+      env.default_banks(sc);
+      env.set_range(sc, 5, '0, '0, make_target(0, 0, 4, 20, 0), 1'b1);
+    end
+    apb_sync();
+    set_inject(2'b00);
+    for (int sc = 0; sc < 2; sc++) begin
+      count_kept[sc] = env.model[sc].counters[INJECTIONS];
+    end
+    start_traffic(0, 1'b1);
+    start_traffic(1, 1'b1);
+    repeat (100) @(negedge clk_phy);
+
+    // the first apb access after a timestamp reset
+    ts_reset_cycles = 10;
+    wait (rst_ts_n == 1'b0);
+    wait (rst_ts_n == 1'b1);
+    check_inject("INJECT at once after the timestamp reset");
+    repeat (60) @(negedge clk_phy);
+
+    // the queued read starts in the first cycle that the slave samples after its reset
+    apb_reset_cycles = 4;
+    check_inject("INJECT in the first access after the apb reset");
+    repeat (60) @(negedge clk_phy);
+    for (int sc = 0; sc < 2; sc++) begin
+      reg_read(counter_address(sc, INJECTIONS), rdata);
+      env.expect_equal($sformatf("sc%0d INJECTIONS over the timestamp and apb resets", sc), rdata, count_kept[sc]);
+    end
+
+    // a core reset in traffic; INJECT is read from the first access that the core takes
+    running = env.edge_count + 40;
+    core_reset_at(env.edge_count + 4, running);
+    tries = 0;
+    do begin
+      apb_access(1'b0, ADDRESS_INJECT, 0, rdata, error, aborted, from_edge, to_edge);
+      tries++;
+    end while ((error || aborted) && tries < 12);
+    env.expect_equal("pslverr of the first INJECT read taken after the core reset", error, 0);
+    env.expect_equal("INJECT after the core reset", rdata, 3);
+    $display("INJECT read after the core reset: taken at try %0d, %0d cycles after the release", tries, from_edge - running);
+    stop_traffic(0);
+    stop_traffic(1);
+    for (int sc = 0; sc < 2; sc++) begin
+      env.enable_range(sc, 5, 1'b1);
+    end
+    apb_sync();
+    start_traffic(0, 1'b1);
+    start_traffic(1, 1'b1);
+    repeat (80) @(negedge clk_phy);
+    stop_traffic(0);
+    stop_traffic(1);
+    settle();
+    poll_walk();
+    env.checks++;
+    if (env.model[0].counters[INJECTIONS] == 0 || env.model[1].counters[INJECTIONS] == 0) begin
+      env.mismatch("bench stimulus: no read was injected after the core reset");
+    end
+    check_inject("INJECT at the end");
+    check_injections();
+    check_log_state();
+    for (int k = 0; k < 2; k++) begin
+      drain_record(4, 1'b1);
+    end
+  endtask
+
   // the event log: full, dropped, popped, emptied by a core reset
   task automatic test_log();
     longint running;
@@ -2464,6 +2796,7 @@
       "tables": test_tables();
       "log": test_log();
       "timestamp": test_timestamp();
+      "inject": test_inject();
       default: env.mismatch($sformatf("no test named %s", test_name));
     endcase
     finish_run();
