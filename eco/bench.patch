diff --git a/tb/efc_tb_env.svh b/tb/efc_tb_env.svh
index b33d5ab..5d23e9e 100644
--- a/tb/efc_tb_env.svh
+++ b/tb/efc_tb_env.svh
@@ -112,6 +112,10 @@ class efc_tb_env;
     int status_uncorrectable;
     bit loss_uncertain;
 
+    // counts that clears took off each status pair, low and high halves
+    int clear_low [PAIRS];
+    int clear_high [PAIRS];
+
     // configuration as written and as the core can hold it
     settings_t fab_settings;
     logic [31:0] fab_inject;
@@ -162,6 +166,10 @@ class efc_tb_env;
         status_corrected = 0;
         status_uncorrectable = 0;
         loss_uncertain = 1'b0;
+        for (int pair = 0; pair < PAIRS; pair++) begin
+            clear_low[pair] = 0;
+            clear_high[pair] = 0;
+        end
     endfunction
 
     function bit untaken(efc_frame_record record);
@@ -1195,14 +1203,98 @@ class efc_tb_env;
         if (epoch_strobes == 0) numbered = 1'b1;
         note($sformatf("status check: %s", where));
         if (numbered) begin
-            ahb_check(ADDRESS_FRAMES, {16'(status_skipped), 16'(taken)}, {where, ", FRAMES"});
+            ahb_check(ADDRESS_FRAMES, {16'(status_skipped - clear_high[0]), 16'(taken - clear_low[0])},
+                      {where, ", FRAMES"});
             ahb_check(ADDRESS_PROGRESS, {16'(taken), 16'(latest)}, {where, ", PROGRESS"});
         end
-        ahb_check(ADDRESS_ECC, {16'(status_uncorrectable), 16'(status_corrected)}, {where, ", ECC"});
-        if (!loss_uncertain) ahb_check(ADDRESS_LOSS, {16'(truncated), 16'(dropped)}, {where, ", LOSS"});
-        ahb_check(ADDRESS_MARKERS, {16'(status_early), 16'(status_forced)}, {where, ", MARKERS"});
-        ahb_check(ADDRESS_DISCARDED, {16'h0000, 16'(status_discarded)}, {where, ", DISCARDED"});
-        ahb_check(ADDRESS_INGRESS, {16'(status_overflow), 16'(status_order)}, {where, ", INGRESS"});
+        ahb_check(ADDRESS_ECC, {16'(status_uncorrectable - clear_high[1]), 16'(status_corrected - clear_low[1])},
+                  {where, ", ECC"});
+        if (!loss_uncertain)
+            ahb_check(ADDRESS_LOSS, {16'(truncated - clear_high[2]), 16'(dropped - clear_low[2])}, {where, ", LOSS"});
+        ahb_check(ADDRESS_MARKERS, {16'(status_early - clear_high[3]), 16'(status_forced - clear_low[3])},
+                  {where, ", MARKERS"});
+        ahb_check(ADDRESS_DISCARDED, {16'h0000, 16'(status_discarded - clear_low[5])}, {where, ", DISCARDED"});
+        ahb_check(ADDRESS_INGRESS, {16'(status_overflow - clear_high[4]), 16'(status_order - clear_low[4])},
+                  {where, ", INGRESS"});
+    endtask
+
+    // Counter clears
+
+    // Counts of one pair since the core reset, before any clear. Frames count once they have left, which at a
+    // quiet point is every frame that check_status counts.
+    function void pair_totals(int pair, output int low, output int high);
+        bit numbered = epoch_offset[epoch] >= 0;
+        low = 0;
+        high = 0;
+        case (pair)
+            0, 2: begin
+                foreach (records[i]) begin
+                    if (!numbered || !records[i].done) continue;
+                    if (records[i].epoch != epoch || records[i].skipped || untaken(records[i])) continue;
+                    if (pair == 0) begin
+                        low++;
+                    end else begin
+                        low += records[i].observed_dropped;
+                        high += records[i].observed_truncated;
+                    end
+                end
+                if (pair == 0) high = status_skipped;
+            end
+            1: begin
+                low = status_corrected;
+                high = status_uncorrectable;
+            end
+            3: begin
+                low = status_forced;
+                high = status_early;
+            end
+            4: begin
+                low = status_order;
+                high = status_overflow;
+            end
+            default: low = status_discarded;
+        endcase
+    endfunction
+
+    function logic [31:0] expected_pair(int pair);
+        int low;
+        int high;
+        pair_totals(pair, low, high);
+        return {16'(high - clear_high[pair]), 16'(low - clear_low[pair])};
+    endfunction
+
+    // a clear taken while nothing counts restarts the selected pairs from the counts so far
+    function void model_clear(logic [5:0] pairs);
+        for (int pair = 0; pair < PAIRS; pair++)
+            if (pairs[pair]) pair_totals(pair, clear_low[pair], clear_high[pair]);
+    endfunction
+
+    // a clear taken in the cycle of a snapshot takes away what the snapshot read
+    function void model_clear_seen(int pair, logic [31:0] snapshot);
+        clear_low[pair] += int'(snapshot[15:0]);
+        clear_high[pair] += int'(snapshot[31:16]);
+    endfunction
+
+    task clear_counters(logic [31:0] value);
+        ahb_write(ADDRESS_CLEAR, value);
+        commit_config();
+        model_clear(value[5:0]);
+    endtask
+
+    // CLEAR write and a status read after it, with gap idle cycles between them
+    task clear_and_read(logic [31:0] value, int pair, int gap, output logic [31:0] snapshot);
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, value));
+        for (int i = 0; i < gap; i++) ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0, 3'd2, 2'b00));
+        ahb_requests.push_back(ahb_request(1'b0, pair_address(pair), '0));
+        ahb_execute();
+        snapshot = '0;
+        if (ahb_results.size() != gap + 2) begin
+            fail("CLEAR write and status read lost responses");
+        end else begin
+            if (ahb_result_errors[0] || ahb_result_waits[0] != 0) fail("CLEAR write not a zero-wait OKAY");
+            if (ahb_result_errors[gap + 1]) fail($sformatf("%s read after a CLEAR write got ERROR", pair_name(pair)));
+            snapshot = ahb_results[gap + 1];
+        end
     endtask
 
     // Stimulus tasks
diff --git a/tb/efc_tb_model.sv b/tb/efc_tb_model.sv
index b2b42cf..d498a76 100644
--- a/tb/efc_tb_model.sv
+++ b/tb/efc_tb_model.sv
@@ -16,6 +16,7 @@ package efc_tb_model;
     localparam real SETTLE_NS = 2000.0;
     localparam real NEVER = 1.0e18;
     localparam int DRAIN_GOAL = 1099;
+    localparam logic [31:0] BLOCK_ID = 32'hEFC0_0002;
 
     // register map
     localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -24,6 +25,7 @@ package efc_tb_model;
     localparam logic [11:0] ADDRESS_GRACE = 12'h00C;
     localparam logic [11:0] ADDRESS_INJECT = 12'h010;
     localparam logic [11:0] ADDRESS_STATE = 12'h014;
+    localparam logic [11:0] ADDRESS_CLEAR = 12'h018;
     localparam logic [11:0] ADDRESS_FRAMES = 12'h040;
     localparam logic [11:0] ADDRESS_ECC = 12'h044;
     localparam logic [11:0] ADDRESS_LOSS = 12'h048;
@@ -32,6 +34,24 @@ package efc_tb_model;
     localparam logic [11:0] ADDRESS_DISCARDED = 12'h054;
     localparam logic [11:0] ADDRESS_PROGRESS = 12'h058;
 
+    // status pairs in CLEAR bit order, from FRAMES
+    localparam int PAIRS = 6;
+
+    function automatic logic [11:0] pair_address(int pair);
+        return ADDRESS_FRAMES + 12'(4 * pair);
+    endfunction
+
+    function automatic string pair_name(int pair);
+        case (pair)
+            0: return "FRAMES";
+            1: return "ECC";
+            2: return "LOSS";
+            3: return "MARKERS";
+            4: return "INGRESS";
+            default: return "DISCARDED";
+        endcase
+    endfunction
+
     // code parameters and limits of one frame
     typedef struct packed {
         logic [2:0]  k_row;
diff --git a/tb/efc_tb_tests.svh b/tb/efc_tb_tests.svh
index c0b2f91..1dd7d62 100644
--- a/tb/efc_tb_tests.svh
+++ b/tb/efc_tb_tests.svh
@@ -1003,7 +1003,7 @@ class efc_tb_tests extends efc_tb_env;
         note("register reset values");
         read_only = '{ADDRESS_ID, ADDRESS_STATE, ADDRESS_FRAMES, ADDRESS_ECC, ADDRESS_LOSS, ADDRESS_MARKERS,
                       ADDRESS_INGRESS, ADDRESS_DISCARDED, ADDRESS_PROGRESS};
-        ahb_check(ADDRESS_ID, 32'hEFC0_0001, "reset value");
+        ahb_check(ADDRESS_ID, BLOCK_ID, "reset value");
         if (ahb_last_waits != 0) fail("ID read has wait states");
         ahb_check(ADDRESS_CODE, 32'h0000_4321, "reset value");
         ahb_check(ADDRESS_BUDGET, 32'h0000_0400, "reset value");
@@ -1042,12 +1042,12 @@ class efc_tb_tests extends efc_tb_env;
             if (!ahb_last_error) accepted = {accepted, $sformatf(" %03h", read_only[i])};
         end
         if (accepted != "") fail({"writes to read-only registers got OKAY at", accepted});
-        ahb_check(ADDRESS_ID, 32'hEFC0_0001, "after a refused write");
+        ahb_check(ADDRESS_ID, BLOCK_ID, "after a refused write");
         ahb_check(ADDRESS_STATE, 32'h0000_0002, "after a refused write");
         ahb_check(ADDRESS_FRAMES, 32'h0, "after a refused write");
 
         // list every unmapped or unaligned access that is taken, in one report a kind
-        unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h060, 12'h0FC, 12'h100, 12'h400, 12'h804, 12'hFFC,
+        unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h060, 12'h0FC, 12'h100, 12'h400, 12'h804, 12'hFFC,
                     12'h005, 12'h006, 12'h007, 12'h042, 12'h011};
         accepted = "";
         foreach (unmapped[i]) begin
@@ -1110,7 +1110,7 @@ class efc_tb_tests extends efc_tb_env;
         if (ahb_results.size() != 10) fail("bursts lost responses");
         else begin
             foreach (ahb_result_errors[i]) if (ahb_result_errors[i]) fail($sformatf("burst transfer %0d got ERROR", i));
-            if (ahb_results[4] !== 32'hEFC0_0001 || ahb_results[5] !== code_image(fab_settings) || ahb_results[6] !== 32'd777
+            if (ahb_results[4] !== BLOCK_ID || ahb_results[5] !== code_image(fab_settings) || ahb_results[6] !== 32'd777
                 || ahb_results[7] !== 32'd50 || ahb_results[8] !== 32'h0 || ahb_results[9] !== 32'h0001_0203)
                 fail($sformatf("burst reads %08h %08h %08h %08h %08h %08h", ahb_results[4], ahb_results[5], ahb_results[6],
                                ahb_results[7], ahb_results[8], ahb_results[9]));
@@ -1221,7 +1221,7 @@ class efc_tb_tests extends efc_tb_env;
         #(1.0);
         release_fab_reset();
         errors_before = ahb_unsolicited;
-        ahb_check(ADDRESS_ID, 32'hEFC0_0001, "first cycle after the fab reset");
+        ahb_check(ADDRESS_ID, BLOCK_ID, "first cycle after the fab reset");
         if (ahb_unsolicited != errors_before)
             fail("ERROR response after the fab reset though no address phase ended in it");
 
@@ -1275,6 +1275,8 @@ class efc_tb_tests extends efc_tb_env;
         wait_frames();
         commit_config();
         check_status("configuration sweep");
+
+        regs_clear();
     endtask
 
     // SEC-DED, order errors and overflow (DR7)
@@ -1536,6 +1538,8 @@ class efc_tb_tests extends efc_tb_env;
         if (bus.dl_valid !== 1'b0) fail("dl_valid high in the first cycle after the downlink reset");
         wait_frames();
         recover("first cycle after each reset");
+
+        resets_clear();
     endtask
 
     // Each cycle of the transfers between clocks
@@ -1605,6 +1609,726 @@ class efc_tb_tests extends efc_tb_env;
             ahb_check(ADDRESS_FRAMES, 32'h1, "after the snapshot cut by a fab reset");
         end
         settle();
+
+        crossings_clear();
+    endtask
+
+    // Counter clear (CLEAR)
+
+    // a frame with an order error, then an early marker and a discarded event
+    task quiet_counts();
+        strobe_frame();
+        push_blocks(4, 40);
+        push_event(0, 0, 0, 3);
+        push_markers();
+        wait_lanes_idle();
+        push_marker(1);
+        push_event(2, 7, 7, 3);
+        wait_lanes_idle();
+        wait_frames();
+    endtask
+
+    // every status counter but the truncation count above zero
+    task fill_counters();
+        int skips = 0;
+        configure(32'h0000_4321, 4, 24);
+
+        // ECC errors, throttle drops, an order error and an overflow, with lane 3 closed by force
+        strobe_frame();
+        push_blocks(6, 40);
+        wait_lanes_idle();
+        inject(0, 9);
+        push_event(0, 900, 1, 7);
+        wait_lanes_idle();
+        inject(1, 2, 30, 1'b1);
+        push_event(1, 900, 2, 7);
+        push_event(2, 0, 0, 5);
+        push_block(3, 258, 20, 800);
+        for (int k = 0; k < 3; k++) push_marker(k);
+        strobe_frame();
+        push_gap(3, 3 * 24);
+        push_blocks(4, 40);
+        push_markers();
+        wait_lanes_idle();
+
+        // early marker and discarded event on closed lanes
+        push_marker(1);
+        push_event(2, 10, 10, 3);
+        wait_lanes_idle();
+        wait_frames();
+
+        // skipped strobe, with four frames waiting behind a stalled downlink
+        downlink_mode = DOWNLINK_STALL;
+        for (int attempt = 0; attempt < 12 && skips == 0; attempt++) begin
+            strobe_frame(40);
+            wait_core(24);
+            ahb_read(ADDRESS_FRAMES);
+            if (int'(ahb_last_data[31:16]) > status_skipped - clear_high[0]) begin
+                model_strobe_undo();
+                skips++;
+            end else begin
+                push_blocks(2, 40);
+                push_markers();
+            end
+        end
+        if (skips == 0) fail("bench: no strobe was skipped with four frames waiting");
+        wait_lanes_idle();
+        downlink_mode = DOWNLINK_READY;
+        wait_frames();
+        configure(32'h0000_4321, 1024, 64);
+    endtask
+
+    task regs_clear();
+        logic [31:0] value;
+        logic [31:0] held;
+
+        note("CLEAR reads zero");
+        ahb_check(ADDRESS_CLEAR, 32'h0, "CLEAR");
+        if (ahb_last_waits != 0) fail("CLEAR read has wait states");
+
+        note("CLEAR: each pair alone, with bits 31:6 set at random");
+        fill_counters();
+        check_status("counts before the clears");
+        for (int pair = 0; pair < PAIRS; pair++) begin
+            held = expected_pair(pair);
+            if (held[15:0] == 0 || (held[31:16] == 0 && pair != 2 && pair != 5))
+                fail($sformatf("bench: %s holds %08h before its clear", pair_name(pair), held));
+            value = (random_word() & 32'hFFFF_FFC0) | (32'd1 << pair);
+            clear_counters(value);
+            check_status($sformatf("CLEAR %08h", value));
+        end
+        frame_burst(1, 6, 40);
+        check_status("frame after the clears");
+
+        note("CLEAR: every pair at once, with CLEAR and STATE read directly after the write");
+        fill_counters();
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'hFFFF_FFFF));
+        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_CLEAR, '0));
+        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_STATE, '0));
+        ahb_execute();
+        if (ahb_results.size() != 3) begin
+            fail("CLEAR write and reads lost responses");
+        end else begin
+            foreach (ahb_result_errors[i])
+                if (ahb_result_errors[i] || ahb_result_waits[i] != 0)
+                    fail($sformatf("transfer %0d not a zero-wait OKAY", i));
+            if (ahb_results[1] !== 32'h0) fail($sformatf("CLEAR read after its write gives %08h", ahb_results[1]));
+            if (ahb_results[2][0] !== 1'b1) fail("STATE bit 0 clear after a CLEAR write");
+        end
+        commit_config();
+        model_clear(6'h3F);
+        check_status("CLEAR of every pair");
+        quiet_counts();
+        check_status("counts after the clear of every pair");
+
+        note("CLEAR: bits 31:6 alone and refused sizes clear nothing");
+        ahb_write(ADDRESS_CLEAR, 32'hFFFF_FFC0);
+        commit_config();
+        for (int size = 0; size < 8; size++) begin
+            if (size != 2) begin
+                ahb_single(1'b1, ADDRESS_CLEAR, 32'h0000_003F, 3'(size));
+                if (!ahb_last_error) fail($sformatf("CLEAR write with hsize %0d was accepted", size));
+            end
+        end
+        write_config(ADDRESS_CODE, code_image(fab_settings));
+        commit_config();
+        check_status("CLEAR without pair bits");
+
+        note("CLEAR: writes while a transfer is pending add up");
+        quiet_counts();
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0010));
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0020));
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0008));
+        ahb_execute();
+        foreach (ahb_result_errors[i]) if (ahb_result_errors[i]) fail($sformatf("write %0d got ERROR", i));
+        commit_config();
+        model_clear(6'h38);
+        check_status("three CLEAR writes in a row");
+
+        note("CLEAR: write in each cycle after a configuration write");
+        for (int gap = 0; gap < 4; gap++) begin
+            push_event(gap, 20, 20, 1);
+            push_event(3 - gap, 21, 21, 1);
+            wait_lanes_idle();
+            wait_core(8);
+            ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
+            for (int i = 0; i < gap; i++) ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0, 3'd2, 2'b00));
+            ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0020));
+            ahb_execute();
+            commit_config();
+            model_clear(6'h20);
+            ahb_check(ADDRESS_DISCARDED, 32'h0, $sformatf("CLEAR %0d idle cycles after a CODE write", gap));
+        end
+
+        note("CLEAR: armed injection in the same transfer acts once");
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_INJECT, 32'h8000_0701));
+        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0002));
+        ahb_execute();
+        fab_inject = inject_image(32'h8000_0701);
+        inject_pending = 1'b1;
+        inject_value = 32'h8000_0701;
+        commit_config();
+        model_clear(6'h02);
+        frame_burst(1, 6, 40);
+        check_status("injection armed with a clear");
+        clear_counters(32'h0000_0008);
+        frame_burst(1, 6, 40);
+        check_status("clear after the injection");
+
+        note("CLEAR: the resend after a fab reset carries no clear");
+        quiet_counts();
+        pulse_fab_reset();
+        settle();
+        check_status("resend after a fab reset");
+
+        note("CLEAR: the resend after a core reset carries no clear");
+        clear_counters(32'h0000_0020);
+        assert_core_reset();
+        #(RESET_MIN_NS);
+        for (int i = 0; i < 20; i++)
+            for (int k = 0; k < LANES; k++) push_event(k, 30, i, 1);
+        release_core_reset();
+        wait_lanes_idle();
+        settle();
+        check_status("resend after a core reset");
+
+        note("CLEAR: saturated DISCARDED restarts");
+        for (int i = 0; i < 16400; i++)
+            for (int k = 0; k < LANES; k++) push_data(k, {10'd40, 10'(i), 20'd0});
+        wait_lanes_idle();
+        wait_core(8);
+        ahb_check(ADDRESS_DISCARDED, 32'h0000_FFFF, "saturated");
+        clear_counters(32'h0000_0020);
+        push_event(1, 41, 1, 1);
+        wait_lanes_idle();
+        wait_core(8);
+        check_status("DISCARDED after its saturation and clear");
+    endtask
+
+    // Clears around resets
+
+    // what a fab reset sweep saw of a clear of FRAMES, MARKERS, INGRESS and DISCARDED
+    int fab_sweep_kept;
+    int fab_sweep_cleared;
+
+    // Compare the pairs that the clear selected with their counts before it, all kept or all cleared, and bring the
+    // model along. A clear still armed at the reset must be dropped.
+    task check_clear_outcome(logic [5:0] pairs, logic [31:0] held [PAIRS], bit armed, string where);
+        int kept = 0;
+        int cleared = 0;
+        for (int pair = 0; pair < PAIRS; pair++) begin
+            if (pairs[pair]) begin
+                ahb_read(pair_address(pair));
+                if (ahb_last_data == held[pair]) kept++;
+                else if (ahb_last_data == 32'h0) cleared++;
+                else fail($sformatf("%s: %s reads %08h, neither its count %08h nor cleared", where, pair_name(pair),
+                                    ahb_last_data, held[pair]));
+            end
+        end
+        if (kept > 0 && cleared > 0) fail($sformatf("%s: %0d pairs kept and %0d cleared", where, kept, cleared));
+        if (armed && cleared > 0) fail($sformatf("%s: a clear armed at the fab reset acted", where));
+        if (cleared > 0) begin
+            model_clear(pairs);
+            fab_sweep_cleared++;
+        end else begin
+            fab_sweep_kept++;
+        end
+        check_status(where);
+    endtask
+
+    // A stream of discarded events from the core's release, with a CLEAR write in the first clk_fab cycle after it
+    // if asked. The clear's take falls inside the stream, so DISCARDED must keep at least what came after the STATE
+    // read that showed the transfer done, and may lose the rest.
+    task stream_after_release(int events, bit write_clear, output int lost);
+        int high;
+        int at_commit;
+        int total;
+        for (int i = 0; i < events; i++)
+            for (int k = 0; k < LANES; k++) push_event(k, 50, i, 1);
+        release_core_reset();
+        if (write_clear) ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
+        commit_config();
+        pair_totals(5, at_commit, high);
+        wait_lanes_idle();
+        wait_core(16);
+        pair_totals(5, total, high);
+        ahb_read(ADDRESS_DISCARDED);
+        lost = total - int'(ahb_last_data[15:0]);
+        if (lost < 0 || int'(ahb_last_data[15:0]) < total - at_commit)
+            fail($sformatf("DISCARDED reads %0d after the core reset, %0d counted and %0d after the transfer ended",
+                           ahb_last_data[15:0], total, total - at_commit));
+        clear_low[5] = lost;
+    endtask
+
+    task resets_clear();
+        logic [31:0] held [PAIRS];
+        int lost;
+        int lost_least = 1 << 30;
+        int lost_most = 0;
+        int lost_sweeps = 0;
+
+        note("CLEAR: fab reset in each cycle after the write, alone and behind a CODE write");
+        fab_sweep_kept = 0;
+        fab_sweep_cleared = 0;
+        for (int round = 0; round < 2; round++) begin
+            for (int delay = 0; delay < 14; delay += round + 1) begin
+                quiet_counts();
+                for (int pair = 0; pair < PAIRS; pair++) held[pair] = expected_pair(pair);
+                if (round > 0) ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
+                ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0039));
+                // The held copy loads from the working copy at an edge after the write's data phase, so the clear
+                // is still armed when the reset falls directly after that phase.
+                ahb_execute();
+                wait_core(delay);
+                pulse_fab_reset();
+                settle();
+                ahb_read(ADDRESS_STATE);
+                if (ahb_last_data[0] !== 1'b0) fail("STATE bit 0 still set after the fab reset settled");
+                check_clear_outcome(6'h39, held, delay == 0,
+                                    $sformatf("fab reset %0d cycles after the CLEAR write", delay));
+            end
+        end
+        check_sweep("CLEAR and fab reset", fab_sweep_kept, fab_sweep_cleared, "kept", "cleared");
+
+        note("CLEAR: core reset in each cycle after the write");
+        for (int delay = 0; delay < 14; delay++) begin
+            ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
+            wait_core(delay);
+            assert_core_reset();
+            #(RESET_MIN_NS);
+            stream_after_release(30, 1'b0, lost);
+            if (lost > 0) lost_sweeps++;
+            if (lost < lost_least) lost_least = lost;
+            if (lost > lost_most) lost_most = lost;
+            check_status($sformatf("core reset %0d cycles after the CLEAR write", delay));
+        end
+        note($sformatf("CLEAR and core reset: %0d of 14 lost counts after the release, %0d to %0d", lost_sweeps,
+                       lost_least, lost_most));
+
+        note("CLEAR: armed behind a pending transfer while the core is in reset");
+        assert_core_reset();
+        wait_fab(8);
+        write_config(ADDRESS_CODE, 32'h0000_3322);
+        ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
+        ahb_check(ADDRESS_CLEAR, 32'h0, "CLEAR armed in the core reset");
+        for (int i = 0; i < 4; i++) begin
+            ahb_read(ADDRESS_STATE);
+            if (ahb_last_data[1:0] !== 2'b01) fail($sformatf("STATE reads %08h with a clear pending in the core reset",
+                                                            ahb_last_data));
+            wait_fab(10);
+        end
+        stream_after_release(40, 1'b0, lost);
+        if (lost == 0) fail("clear armed during the core reset did not act after the release");
+        note($sformatf("clear armed during the core reset took %0d counts made after the release", lost));
+        check_status("clear armed during the core reset");
+
+        note("CLEAR: write in the first cycle after the core reset");
+        assert_core_reset();
+        #(RESET_MIN_NS);
+        @(posedge bus.clk_fab);
+        #(0.5);
+        stream_after_release(40, 1'b1, lost);
+        note($sformatf("clear written as the core left reset took %0d counts", lost));
+        check_status("CLEAR in the first cycle after the core reset");
+
+        note("CLEAR: write in the first cycle after the fab reset, from another slave's HREADY");
+        quiet_counts();
+        assert_fab_reset();
+        #(RESET_MIN_NS);
+        @(posedge bus.clk_fab);
+        #(1.0);
+        release_fab_reset();
+        foreign_ready_access(1'b1, ADDRESS_CLEAR, 32'h0000_003F);
+        if (!ahb_last_error) fail("CLEAR write in the first cycle after the fab reset got OKAY");
+        settle();
+        check_status("CLEAR refused after the fab reset");
+
+        note("CLEAR: write in the first cycle after the fab reset, with HREADY from this slave");
+        quiet_counts();
+        assert_fab_reset();
+        #(RESET_MIN_NS);
+        @(posedge bus.clk_fab);
+        #(1.0);
+        release_fab_reset();
+        ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
+        commit_config();
+        model_clear(6'h20);
+        check_status("CLEAR held by this slave's HREADY after the fab reset");
+
+        note("CLEAR: write after the two reset cycles");
+        pulse_fab_reset();
+        wait_fab(4);
+        foreign_ready_access(1'b1, ADDRESS_CLEAR, 32'h0000_003F);
+        if (ahb_last_error) fail("CLEAR write after the fab reset window got ERROR");
+        commit_config();
+        model_clear(6'h3F);
+        check_status("CLEAR after the fab reset window");
+    endtask
+
+    // Counts that meet the take of a clear
+
+    typedef enum {
+        SWEEP_DISCARDED,
+        SWEEP_INGRESS,
+        SWEEP_MARKERS,
+        SWEEP_FRAMES,
+        SWEEP_SKIPPED,
+        SWEEP_ECC,
+        SWEEP_LOSS
+    } sweep_kind_t;
+
+    // idle bus cycles between a CLEAR write and a status read taken in the clear's cycle
+    int snapshot_gap = 0;
+    int ingress_row = 0;
+
+    function int sweep_pair(sweep_kind_t kind);
+        case (kind)
+            SWEEP_DISCARDED: return 5;
+            SWEEP_INGRESS: return 4;
+            SWEEP_MARKERS: return 3;
+            SWEEP_ECC: return 1;
+            SWEEP_LOSS: return 2;
+            default: return 0;
+        endcase
+    endfunction
+
+    // the sweeps that count in both halves of their pair
+    function bit sweep_both(sweep_kind_t kind);
+        return kind == SWEEP_INGRESS || kind == SWEEP_MARKERS || kind == SWEEP_ECC || kind == SWEEP_SKIPPED;
+    endfunction
+
+    // small frame for the counters of the drain, whose last marker is held back unless complete
+    task sweep_frame(sweep_kind_t kind, bit complete);
+        strobe_frame();
+        push_blocks(4, 40);
+        if (kind == SWEEP_ECC) begin
+            wait_lanes_idle();
+            inject(0, 11);
+            push_event(0, 900, 10, 5);
+            wait_lanes_idle();
+            inject(1, 4, 20, 1'b1);
+            push_event(1, 900, 11, 6);
+        end
+        for (int k = 0; k < LANES; k++) if (complete || k != 3) push_marker(k);
+        wait_lanes_idle();
+        if (complete) wait_frames();
+    endtask
+
+    // counts before the window, so that the snapshot has something to lose
+    task sweep_prepare(sweep_kind_t kind);
+        logic [31:0] held = expected_pair(sweep_pair(kind));
+        case (kind)
+            SWEEP_DISCARDED: push_event(3, 1, 1, 2);
+            SWEEP_INGRESS: begin
+                push_event(0, ingress_row, 0, 4);
+                push_event(1, 1023, 1023, 4);
+            end
+            SWEEP_MARKERS: begin
+                do begin
+                    strobe_frame();
+                    for (int k = 0; k < LANES; k++) begin
+                        push_block(k, 3, 40);
+                        if (k != 2) push_marker(k);
+                    end
+                    wait_lanes_idle();
+                    held = expected_pair(3);
+                end while (held[15:0] == 0);
+                push_marker(1);
+            end
+            SWEEP_SKIPPED: begin
+                if (held[31:16] == 0) begin
+                    strobe_frame(40);
+                    model_strobe_undo();
+                end
+            end
+            default: if (held[15:0] == 0 || (kind == SWEEP_ECC && held[31:16] == 0)) sweep_frame(kind, 1'b1);
+        endcase
+        wait_lanes_idle();
+        wait_core(8);
+    endtask
+
+    task sweep_trigger(sweep_kind_t kind, int step);
+        case (kind)
+            SWEEP_DISCARDED: for (int k = 0; k <= step % LANES; k++) push_event(k, 2, 2, 1);
+            SWEEP_INGRESS: begin
+                push_event(0, ingress_row, 0, 4);
+                push_event(1, 1023, 1023, 4);
+            end
+            SWEEP_MARKERS: begin
+                push_marker(0);
+                strobe_at_once();
+            end
+            SWEEP_SKIPPED: begin
+                strobe_at_once();
+                model_strobe_undo();
+            end
+            default: push_marker(3);
+        endcase
+    endtask
+
+    task sweep_finish(sweep_kind_t kind);
+        if (kind == SWEEP_MARKERS)
+            for (int k = 0; k < LANES; k++) if (k != 2) push_marker(k);
+        wait_lanes_idle();
+        if (kind == SWEEP_FRAMES || kind == SWEEP_ECC || kind == SWEEP_LOSS) wait_frames();
+        wait_core(16);
+    endtask
+
+    // One clear of the kind's pair, with its stimulus delay clk_core cycles and the CLEAR write lead clk_fab cycles
+    // after a common start. The status read that follows the write is taken in the clear's cycle, so the counts
+    // that it reads and the counts left after the clear must add up to every count made.
+    task sweep_probe(sweep_kind_t kind, int lead, int delay, output int left, output int made);
+        int pair = sweep_pair(kind);
+        int low_before;
+        int high_before;
+        int low_after;
+        int high_after;
+        logic [31:0] held;
+        logic [31:0] snapshot;
+        logic [31:0] expected;
+
+        sweep_prepare(kind);
+        held = expected_pair(pair);
+        if (held[15:0] == 0 && kind != SWEEP_SKIPPED || held[31:16] == 0 && sweep_both(kind))
+            fail($sformatf("bench: %s holds %08h before its clear", pair_name(pair), held));
+        pair_totals(pair, low_before, high_before);
+        if (kind == SWEEP_FRAMES || kind == SWEEP_ECC || kind == SWEEP_LOSS) sweep_frame(kind, 1'b0);
+
+        @(negedge bus.clk_fab);
+        fork
+            begin
+                wait_fab(lead);
+                clear_and_read(32'd1 << pair, pair, snapshot_gap, snapshot);
+            end
+            begin
+                wait_core(delay);
+                sweep_trigger(kind, delay);
+            end
+        join
+        sweep_finish(kind);
+        commit_config();
+        model_clear_seen(pair, snapshot);
+
+        // no frame reaches the queue while the downlink is stalled
+        ahb_read(pair_address(pair));
+        expected = expected_pair(pair);
+        if (kind == SWEEP_SKIPPED) expected[15:0] = 16'h0;
+        pair_totals(pair, low_after, high_after);
+
+        // take the count read as the model's after a miss, so that each step is judged alone
+        if (!ahb_last_error && ahb_last_data !== expected) begin
+            fail($sformatf("%s reads %08h after a clear at step %0d, snapshot %08h, expected %08h", pair_name(pair),
+                           ahb_last_data, delay, snapshot, expected));
+            clear_low[pair] = low_after - int'(ahb_last_data[15:0]);
+            clear_high[pair] = high_after - int'(ahb_last_data[31:16]);
+        end
+        made = low_after - low_before + high_after - high_before;
+        left = int'(ahb_last_data[15:0]) + int'(ahb_last_data[31:16]);
+    endtask
+
+    // Move the stimulus across the take, bisecting for the step where counts start to land after it, then take every
+    // step from just before there until every count lands after it.
+    task sweep_take(sweep_kind_t kind, int lead, int span);
+        int low = 0;
+        int high = span;
+        int middle;
+        int left;
+        int made;
+        int earlier = 0;
+        int split = 0;
+        int after = 0;
+        int whole = 0;
+        string name = pair_name(sweep_pair(kind));
+
+        sweep_probe(kind, lead, low, left, made);
+        if (left != 0) fail($sformatf("bench: %s sweep starts after the take", name));
+        sweep_probe(kind, lead, high, left, made);
+        if (left != made) fail($sformatf("bench: %s sweep ends before the take", name));
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            sweep_probe(kind, lead, middle, left, made);
+            if (left == 0) low = middle;
+            else high = middle;
+        end
+        for (int step = low - 3; step < low + 80 && whole < 4; step++) begin
+            sweep_probe(kind, lead, step, left, made);
+            if (left == 0) earlier++;
+            else if (left == made) after++;
+            else split++;
+            if (left == made) whole++;
+        end
+        note($sformatf("%s: take first reached at step %0d, %0d steps before, %0d split, %0d after", name, high,
+                       earlier, split, after));
+        if (earlier == 0 || after == 0) fail($sformatf("bench: %s sweep did not reach both sides of the take", name));
+    endtask
+
+    // Discard on every lane in every cycle across the window. The read is taken in the clear's cycle exactly when
+    // the counts it reads and the counts left add up to all of them.
+    task find_snapshot_gap();
+        int low_before;
+        int high_before;
+        int low_after;
+        int high_after;
+        logic [31:0] held;
+        logic [31:0] snapshot;
+        bit found = 1'b0;
+
+        for (int gap = 0; gap < 3 && !found; gap++) begin
+            push_event(3, 1, 1, 2);
+            wait_lanes_idle();
+            wait_core(8);
+            held = expected_pair(5);
+            pair_totals(5, low_before, high_before);
+            @(negedge bus.clk_fab);
+            for (int i = 0; i < 60; i++)
+                for (int k = 0; k < LANES; k++) push_event(k, 3, i, 1);
+            wait_fab(2);
+            clear_and_read(32'h0000_0020, 5, gap, snapshot);
+            wait_lanes_idle();
+            wait_core(16);
+            commit_config();
+            ahb_read(ADDRESS_DISCARDED);
+            pair_totals(5, low_after, high_after);
+            note($sformatf("read %0d cycles after the CLEAR write: %0d before the clear, %0d after, %0d held, %0d made",
+                           gap + 1, snapshot[15:0], ahb_last_data[15:0], held[15:0], low_after - low_before));
+            if (int'(snapshot[15:0]) + int'(ahb_last_data[15:0]) == int'(held[15:0]) + low_after - low_before) begin
+                found = 1'b1;
+                snapshot_gap = gap;
+            end
+            clear_low[5] = low_after - int'(ahb_last_data[15:0]);
+        end
+        if (!found) fail("no status read after a CLEAR write was taken in the clear's cycle with every count kept");
+    endtask
+
+    // random frames with late, lost and extra markers until the clears are done
+    bit traffic_stop;
+
+    task clear_traffic();
+        bit late [LANES];
+        bit lost [LANES];
+        int choice;
+        int frames = 0;
+        for (int k = 0; k < LANES; k++) begin
+            late[k] = 1'b0;
+            lost[k] = 1'b0;
+        end
+        while (!traffic_stop || frames < 4) begin
+            wait_slot();
+            strobe_frame(16);
+            frames++;
+            for (int k = 0; k < LANES; k++) begin
+                if (late[k]) push_marker(k);
+                if (lost[k]) push_gap(k, 2 * int'(fab_settings.grace) + 16);
+            end
+            for (int k = 0; k < LANES; k++) random_lane(k, 1'b0);
+            for (int k = 0; k < LANES; k++) begin
+                late[k] = 1'b0;
+                lost[k] = 1'b0;
+                choice = random_range(0, 99);
+                if (choice < 6) begin
+                    late[k] = 1'b1;
+                end else if (choice < 11) begin
+                    lost[k] = 1'b1;
+                end else begin
+                    push_marker(k);
+                    if (choice < 20) begin
+                        push_marker(k);
+                        push_event(k, 5, 5, 5);
+                    end
+                end
+            end
+        end
+        wait_slot();
+        strobe_frame(16);
+        for (int k = 0; k < LANES; k++) begin
+            if (late[k]) push_marker(k);
+            if (lost[k]) push_gap(k, 2 * int'(fab_settings.grace) + 16);
+        end
+        push_markers();
+        wait_lanes_idle();
+    endtask
+
+    task crossings_clear();
+        int order [PAIRS];
+        int swap;
+        int pick;
+        logic [31:0] snapshot [PAIRS];
+
+        note("CLEAR: status read in the clear's cycle, with every lane discarding in every cycle");
+        find_snapshot_gap();
+
+        note("CLEAR: counts of each pair across the take");
+        sweep_take(SWEEP_DISCARDED, 2, 40);
+        strobe_frame();
+        push_block(1, 256, 40, 0);
+        push_event(0, 500, 500, 4);
+        ingress_row = 500;
+        wait_lanes_idle();
+        sweep_take(SWEEP_INGRESS, 2, 40);
+        push_markers();
+        wait_lanes_idle();
+        wait_frames();
+        configure(32'h0000_4321, 1024, 0);
+        sweep_take(SWEEP_MARKERS, 2, 40);
+        push_marker(2);
+        wait_lanes_idle();
+        wait_frames();
+        configure(32'h0000_4321, 1024, 64);
+        sweep_take(SWEEP_FRAMES, 40, 160);
+        sweep_take(SWEEP_ECC, 40, 160);
+        configure(32'h0000_4321, 2, 64);
+        sweep_take(SWEEP_LOSS, 40, 160);
+        configure(32'h0000_4321, 1024, 64);
+        check_status("sweeps across the take");
+
+        note("CLEAR: strobes skipped across the take");
+        downlink_mode = DOWNLINK_STALL;
+        for (int attempt = 0; attempt < 12 && status_skipped == clear_high[0]; attempt++) begin
+            strobe_frame(40);
+            wait_core(24);
+            ahb_read(ADDRESS_FRAMES);
+            if (int'(ahb_last_data[31:16]) > status_skipped - clear_high[0]) begin
+                model_strobe_undo();
+            end else begin
+                push_blocks(2, 40);
+                push_markers();
+            end
+        end
+        if (status_skipped == clear_high[0]) fail("bench: no strobe was skipped with four frames waiting");
+        wait_lanes_idle();
+        sweep_take(SWEEP_SKIPPED, 2, 40);
+        downlink_mode = DOWNLINK_READY;
+        wait_frames();
+        check_status("skipped strobes across the take");
+
+        note("CLEAR: each pair once during traffic");
+        for (int pair = 0; pair < PAIRS; pair++) order[pair] = pair;
+        for (int pair = PAIRS - 1; pair > 0; pair--) begin
+            pick = random_range(0, pair);
+            swap = order[pair];
+            order[pair] = order[pick];
+            order[pick] = swap;
+        end
+        inject(2, 17);
+        downlink_mode = DOWNLINK_RANDOM;
+        downlink_percent = 70;
+        traffic_stop = 1'b0;
+        fork
+            clear_traffic();
+            begin
+                foreach (order[i]) begin
+                    wait_core(random_range(150, 500));
+                    clear_and_read(32'd1 << order[i], order[i], snapshot_gap, snapshot[order[i]]);
+                end
+                traffic_stop = 1'b1;
+            end
+        join
+        wait_frames();
+        downlink_mode = DOWNLINK_READY;
+        commit_config();
+        foreach (order[i]) model_clear_seen(order[i], snapshot[order[i]]);
+        check_status("clears during traffic");
     endtask
 
     // Test selection
