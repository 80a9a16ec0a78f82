// Testbench environment

class efc_tb_env;

    virtual efc_tb_if bus;

    // inputs as requested, copied onto the pins by the top
    stimulus_t stimulus = initial_stimulus();

    string test_name = "workload";
    int seed = 1;
    real core_period_ns = 7.142;

    // Reporting and random numbers

    int error_count = 0;

    function void fail(string message);
        error_count++;
        $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
        if (error_count >= 30) begin
            $display("BENCH FAIL stopping after %0d errors", error_count);
            $finish;
        end
    endfunction

    function void note(string message);
        $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // xorshift generator, so that every simulator start gives the same stimulus
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0];
    endfunction

    function int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    longint core_edges = 0;
    longint dl_posedge_core_edges = 0;

    task count_core_edges();
        forever @(posedge bus.clk_core) core_edges++;
    endtask

    task track_downlink_edges();
        forever @(posedge bus.clk_dl) dl_posedge_core_edges = core_edges;
    endtask

    real watchdog_ns = 1.0e6;

    task run_watchdog();
        forever begin
            #(50000.0);
            if ($realtime > watchdog_ns) begin
                $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
                $finish;
            end
        end
    endtask

    // Model state

    lane_item_t lane_queue [LANES][$];

    bit model_enabled = 1'b1;
    bit checks_enabled = 1'b0;
    bit idle_noise = 1'b1;
    bit time_wander = 1'b1;

    efc_frame_record records [$];
    int record_by_code [logic [31:0]];
    int next_pending = 0;
    int last_record = -1;
    int epoch = 0;
    int epoch_strobes = 0;
    int epoch_offset [int];
    int epoch_maybe [int];
    int epoch_records [$];

    int lane_record [LANES];
    int lane_next [LANES];
    bit lane_grace [LANES];
    int lane_grace_count [LANES];
    int lane_grace_limit [LANES];
    longint lane_grace_start [LANES];
    bit lane_early [LANES];

    // undo of a strobe that the block skipped
    bit undo_possible = 1'b0;
    int undo_index = -1;
    bit undo_early [LANES];

    // status counters as the block should hold them
    int status_forced;
    int status_early;
    int status_order;
    int status_overflow;
    int status_discarded;
    int status_skipped;
    int status_corrected;
    int status_uncorrectable;
    bit loss_uncertain;

    // counts that clears took off each status pair, low and high halves
    int clear_low [PAIRS];
    int clear_high [PAIRS];

    // configuration as written and as the core can hold it
    settings_t fab_settings;
    logic [31:0] fab_inject;
    settings_t history_settings [$];
    real history_write [$];
    real history_certain [$];
    real config_maybe_time = NEVER;
    real config_ready_time = NEVER;
    bit fab_in_reset = 1'b1;

    // pending and armed injection
    bit inject_pending = 1'b0;
    logic [31:0] inject_value;
    bit inject_armed = 1'b0;
    int inject_lane;
    int inject_flips;

    // drain figure
    int drain_worst = -1;

    function new(virtual efc_tb_if bus_handle);
        bus = bus_handle;
        for (int k = 0; k < LANES; k++) begin
            lane_record[k] = -1;
            lane_next[k] = 0;
            lane_grace[k] = 1'b0;
            lane_grace_count[k] = 0;
            lane_grace_limit[k] = 64;
            lane_grace_start[k] = 0;
            lane_early[k] = 1'b0;
        end
        epoch_offset[0] = -1;
        epoch_maybe[0] = 0;
        fab_settings = default_settings();
        fab_inject = '0;
        history_settings.push_back(default_settings());
        history_write.push_back(0.0);
        history_certain.push_back(0.0);
    endfunction

    function void clear_status();
        status_forced = 0;
        status_early = 0;
        status_order = 0;
        status_overflow = 0;
        status_discarded = 0;
        status_skipped = 0;
        status_corrected = 0;
        status_uncorrectable = 0;
        loss_uncertain = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            clear_low[pair] = 0;
            clear_high[pair] = 0;
        end
    endfunction

    function bit untaken(efc_frame_record record);
        if (record.skipped) return 1'b1;
        if (!record.maybe) return 1'b0;
        if (epoch_offset[record.epoch] < 0) return 1'b0;
        return record.epoch_index < epoch_offset[record.epoch];
    endfunction

    // a frame that must still leave the block
    function bit required(efc_frame_record record);
        if (record.done || record.skipped || record.droppable || record.forbidden) return 1'b0;
        if (record.maybe && (epoch_offset[record.epoch] < 0 || untaken(record))) return 1'b0;
        return 1'b1;
    endfunction

    function int outstanding();
        int total = 0;
        for (int i = next_pending; i < records.size(); i++)
            if (required(records[i])) total++;
        return total;
    endfunction

    function int outstanding_in_epoch();
        int total = 0;
        for (int i = next_pending; i < records.size(); i++)
            if (records[i].epoch == epoch && !records[i].done && !records[i].skipped) total++;
        return total;
    endfunction

    function int expected_number(efc_frame_record record);
        return (record.epoch_index - epoch_offset[record.epoch]) & 16'hFFFF;
    endfunction

    // Configuration model

    function void history_push(settings_t settings, real write_time, real certain_time);
        history_settings.push_back(settings);
        history_write.push_back(write_time);
        history_certain.push_back(certain_time);
    endfunction

    // parameters a frame opened now can carry
    function void fill_options(efc_frame_record record, real now);
        int base = 0;
        bit present;
        foreach (history_certain[i])
            if (history_certain[i] <= now) base = i;
        record.options.push_back(history_settings[base]);
        for (int i = base + 1; i < history_settings.size(); i++) begin
            if (history_write[i] > now) continue;
            present = 1'b0;
            foreach (record.options[j])
                if (record.options[j] == history_settings[i]) present = 1'b1;
            if (!present) record.options.push_back(history_settings[i]);
        end
    endfunction

    function int flips_of(logic [31:0] value);
        int first = int'(value[13:8]);
        int second = int'(value[21:16]);
        int flips = 0;
        if (first < 48) flips++;
        if (value[24] && second < 48 && second != first) flips++;
        return flips;
    endfunction

    // Lane model, applied to each clk_core edge before it happens

    // the LANE_GRACE that the core holds now
    function int grace_now();
        int base = 0;
        foreach (history_certain[i])
            if (history_certain[i] <= $realtime) base = i;
        return int'(history_settings[base].grace);
    endfunction

    function void start_grace(int k, longint edge_index);
        lane_grace[k] = 1'b1;
        lane_grace_start[k] = edge_index;
        lane_grace_count[k] = 0;
        lane_grace_limit[k] = grace_now();
    endfunction

    function void lane_close(int k, bit by_force, longint edge_index);
        efc_frame_record record = records[lane_record[k]];
        record.closed[k] = 1'b1;
        if (by_force) begin
            record.forced[k] = 1'b1;
            status_forced++;
        end else begin
            record.by_marker[k] = 1'b1;
            record.marker_edge[k] = edge_index;
        end
        lane_record[k] = -1;
        lane_grace[k] = 1'b0;
    endfunction

    // open a frame for transfers from this edge on
    function void lane_open(int k, int index, longint edge_index);
        efc_frame_record record = records[index];
        record.opened[k] = 1'b1;
        if (lane_early[k]) begin
            record.early[k] = 1'b1;
            lane_early[k] = 1'b0;
        end
        lane_record[k] = index;
        lane_next[k] = record.epoch_index + 1;
        lane_grace[k] = 1'b0;

        // a lane catching up starts its grace when it opens the frame
        if (epoch_records.size() > lane_next[k]) begin
            start_grace(k, edge_index);
            if (lane_grace_limit[k] == 0) begin
                lane_close(k, 1'b1, edge_index);
                lane_open(k, epoch_records[lane_next[k]], edge_index);
            end
        end
    endfunction

    // after a close the lane opens the next frame at the next edge if its strobe was taken
    function void lane_advance(int k, longint edge_index);
        if (lane_next[k] < epoch_records.size()) lane_open(k, epoch_records[lane_next[k]], edge_index + 1);
    endfunction

    function void model_marker(int k, longint edge_index);
        if (lane_record[k] >= 0) begin
            lane_close(k, 1'b0, edge_index);
            lane_advance(k, edge_index);
        end else begin
            status_early++;
            lane_early[k] = 1'b1;
        end
    endfunction

    function void model_strobe(longint edge_index, logic [31:0] code);
        efc_frame_record record = new();
        real now = $realtime;
        record.time_code = code;
        record.strobe_edge = edge_index;
        record.index = records.size();
        record.epoch = epoch;
        if (record_by_code.exists(code)) fail($sformatf("bench: time code %08h used twice", code));
        record_by_code[code] = record.index;
        records.push_back(record);
        last_record = record.index;
        undo_possible = 1'b0;
        if (!stimulus.rst_core_n || now < config_maybe_time) begin
            record.skipped = 1'b1;
            record.done = 1'b1;
            return;
        end
        record.maybe = now < config_ready_time;
        record.epoch_index = epoch_strobes++;
        epoch_records.push_back(record.index);
        fill_options(record, now);
        if (record.maybe) epoch_maybe[epoch]++;
        else if (epoch_offset[epoch] < 0 && epoch_maybe[epoch] == 0) epoch_offset[epoch] = 0;

        undo_possible = 1'b1;
        undo_index = record.index;
        for (int k = 0; k < LANES; k++) begin
            undo_early[k] = lane_early[k];
            if (lane_record[k] >= 0) undo_possible = 1'b0;
        end

        for (int k = 0; k < LANES; k++) begin
            if (lane_record[k] < 0) begin
                if (lane_next[k] == record.epoch_index) lane_open(k, record.index, edge_index);
                else fail($sformatf("bench: lane %0d closed waiting for frame %0d at strobe %0d", k, lane_next[k],
                                    record.epoch_index));
            end else if (records[lane_record[k]].epoch_index == record.epoch_index - 1) begin
                start_grace(k, edge_index);
                if (lane_grace_limit[k] == 0) begin
                    lane_close(k, 1'b1, edge_index);
                    lane_open(k, record.index, edge_index);
                end
            end
        end
    endfunction

    // forget a strobe that the block reports as skipped
    function void model_strobe_undo();
        efc_frame_record record;
        if (!undo_possible) begin
            fail("bench: a skipped strobe found lanes open");
            return;
        end
        record = records[undo_index];
        record.skipped = 1'b1;
        record.done = 1'b1;
        epoch_strobes--;
        void'(epoch_records.pop_back());
        status_skipped++;
        for (int k = 0; k < LANES; k++) begin
            lane_record[k] = -1;
            lane_next[k] = record.epoch_index;
            lane_early[k] = undo_early[k];
        end
        undo_possible = 1'b0;
    endfunction

    function void model_event(int k, logic [39:0] data);
        efc_frame_record record;
        event_t item = make_event(data, k);
        logic [19:0] key = data[39:20];
        if (lane_record[k] < 0) begin
            status_discarded++;
            return;
        end
        record = records[lane_record[k]];
        if (record.lane_count[k] >= LANE_EVENTS_MAX) begin
            record.lane_errors[k]++;
            status_overflow++;
            return;
        end
        if (record.lane_count[k] > 0 && key <= record.lane_last_key[k]) begin
            record.lane_errors[k]++;
            status_order++;
            return;
        end
        if (inject_armed && inject_lane == k) begin
            inject_armed = 1'b0;
            if (inject_flips == 1) status_corrected++;
            if (inject_flips == 2) begin
                item.uncorrectable = 1'b1;
                status_uncorrectable++;
            end
        end
        record.lane_events[k].push_back(item);
        record.lane_count[k]++;
        record.lane_last_key[k] = key;
    endfunction

    // a grace period counts the ready-high edges from its start, that edge included
    function void model_grace(int k, longint edge_index, bit ready);
        if (lane_record[k] < 0 || !lane_grace[k] || edge_index < lane_grace_start[k] || !ready) return;
        lane_grace_count[k]++;
        if (lane_grace_count[k] >= lane_grace_limit[k]) begin
            lane_close(k, 1'b1, edge_index);
            lane_advance(k, edge_index);
        end
    endfunction

    // Reset model

    logic [31:0] dl_words [$];
    longint dl_first_valid_edges = -1;

    // the oldest frame that has not left yet
    function int oldest_pending();
        for (int i = next_pending; i < records.size(); i++)
            if (!records[i].done && !records[i].skipped && !records[i].forbidden) return i;
        return -1;
    endfunction

    function void model_core_reset();
        bit complete;
        int sending;
        if (!model_enabled) return;
        for (int i = next_pending; i < records.size(); i++) begin
            if (records[i].done || records[i].skipped) continue;
            complete = 1'b1;
            for (int k = 0; k < LANES; k++)
                if (!records[i].closed[k]) complete = 1'b0;
            if (complete) records[i].droppable = 1'b1;
            else records[i].forbidden = 1'b1;
        end

        // a frame the downlink side has started is finished
        sending = -1;
        if (dl_words.size() >= 3 && record_by_code.exists(dl_words[2])) sending = record_by_code[dl_words[2]];
        else if (dl_words.size() > 0 || (stimulus.rst_dl_n && bus.dl_valid === 1'b1)) sending = oldest_pending();
        if (sending >= 0 && !records[sending].forbidden) records[sending].droppable = 1'b0;

        epoch++;
        epoch_strobes = 0;
        epoch_offset[epoch] = -1;
        epoch_maybe[epoch] = 0;
        epoch_records.delete();
        for (int k = 0; k < LANES; k++) begin
            lane_record[k] = -1;
            lane_next[k] = 0;
            lane_grace[k] = 1'b0;
            lane_early[k] = 1'b0;
        end
        clear_status();
        inject_armed = 1'b0;
        undo_possible = 1'b0;
        config_maybe_time = NEVER;
        config_ready_time = NEVER;
    endfunction

    function void model_core_release();
        real now = $realtime;
        config_maybe_time = now + 2.0 * core_period_ns;
        config_ready_time = fab_in_reset ? NEVER : now + SETTLE_NS;
    endfunction

    function void model_fab_reset();
        fab_in_reset = 1'b1;
        fab_settings = default_settings();
        fab_inject = '0;
        inject_pending = 1'b0;
        history_push(default_settings(), $realtime, NEVER);
    endfunction

    function void model_fab_release();
        real now = $realtime;
        fab_in_reset = 1'b0;
        history_certain[history_certain.size() - 1] = now + SETTLE_NS;
        if (stimulus.rst_core_n && config_ready_time > now + SETTLE_NS) config_ready_time = now + SETTLE_NS;
    endfunction

    // the frame being read is dropped, the rest still leave
    function void model_dl_reset();
        int reading = -1;
        if (!model_enabled) return;
        if (dl_words.size() >= 3 && record_by_code.exists(dl_words[2])) begin
            reading = record_by_code[dl_words[2]];
            records[reading].done = 1'b1;
            loss_uncertain = 1'b1;
        end else if (dl_words.size() > 0 || bus.dl_valid === 1'b1) begin
            reading = oldest_pending();
            if (reading >= 0) begin
                records[reading].done = 1'b1;
                loss_uncertain = 1'b1;
            end
        end else begin
            reading = oldest_pending();
            if (reading >= 0) records[reading].droppable = 1'b1;
            loss_uncertain = 1'b1;
        end
        dl_words.delete();
        dl_first_valid_edges = -1;
    endfunction

    // Strobe and lane driver, on the falling edge of clk_core

    bit strobe_request = 1'b0;
    logic [31:0] strobe_code;
    int strobe_length = 1;
    int strobe_hold = 0;
    logic [3:0] strobe_markers = '0;
    int strobe_serial = 0;
    longint core_release_edge = 0;
    bit core_reset_seen = 1'b0;

    task track_core_release();
        forever @(posedge stimulus.rst_core_n) core_release_edge = core_edges + 1;
    endtask

    task run_core_driver();
        longint edge_index;
        bit strobe_now;
        bit transfer [LANES];
        bit ready [LANES];
        lane_item_t item [LANES];
        lane_item_t marker;
        forever begin
            @(negedge bus.clk_core);

            edge_index = core_edges + 1;
            for (int k = 0; k < LANES; k++) begin
                ready[k] = bus.lane_ready[k] === 1'b1;
                transfer[k] = 1'b0;
            end

            // ready stays low in reset and for two cycles after
            if (checks_enabled) begin
                for (int k = 0; k < LANES; k++) begin
                    if (bus.lane_ready[k] !== 1'b0 && core_reset_seen && !stimulus.rst_core_n)
                        fail($sformatf("lane%0d_ready is %b during the core reset", k, bus.lane_ready[k]));
                    if (bus.lane_ready[k] !== 1'b0 && stimulus.rst_core_n && !stimulus.test_mode
                        && edge_index <= core_release_edge + 1)
                        fail($sformatf("lane%0d_ready high %0d cycles after the core reset", k, edge_index - core_release_edge + 1));

                    // test_mode bypasses the synchronizer, so the lane leaves reset at the first edge
                    if (bus.lane_ready[k] !== 1'b1 && stimulus.rst_core_n && stimulus.test_mode
                        && edge_index == core_release_edge + 1)
                        fail($sformatf("lane%0d_ready low after the first edge that follows a core reset in test mode", k));
                    if (stimulus.rst_core_n && bus.lane_ready[k] === 1'bx)
                        fail($sformatf("lane%0d_ready unknown", k));
                end
            end
            core_reset_seen = !stimulus.rst_core_n;

            // strobe
            strobe_now = 1'b0;
            if (stimulus.tc_strobe && strobe_hold > 0) begin
                strobe_hold--;
            end else if (strobe_request && !stimulus.tc_strobe) begin
                stimulus.tc_strobe = 1'b1;
                stimulus.tc_time = strobe_code;
                strobe_now = 1'b1;
                strobe_hold = strobe_length - 1;
                strobe_request = 1'b0;
                for (int k = 0; k < LANES; k++) begin
                    if (strobe_markers[k] && lane_queue[k].size() == 0) begin
                        marker.kind = ITEM_MARKER;
                        marker.data = {random_word(), random_word()};
                        marker.count = '0;
                        lane_queue[k].push_back(marker);
                    end
                end
                strobe_markers = '0;
            end else begin
                stimulus.tc_strobe = 1'b0;
                if (time_wander) stimulus.tc_time = random_word();
            end

            // lanes offer their queues back to back
            for (int k = 0; k < LANES; k++) begin
                if (lane_queue[k].size() > 0 && lane_queue[k][0].kind == ITEM_GAP) begin
                    stimulus.lane_valid[k] = 1'b0;
                    if (lane_queue[k][0].count <= 1) void'(lane_queue[k].pop_front());
                    else lane_queue[k][0].count = lane_queue[k][0].count - 1;
                end else if (lane_queue[k].size() > 0) begin
                    item[k] = lane_queue[k][0];
                    stimulus.lane_valid[k] = 1'b1;
                    stimulus.lane_data[k] = item[k].data;
                    stimulus.lane_eof[k] = item[k].kind == ITEM_MARKER;
                    if (ready[k]) begin
                        transfer[k] = 1'b1;
                        void'(lane_queue[k].pop_front());
                    end
                end else begin
                    stimulus.lane_valid[k] = 1'b0;
                    if (idle_noise) begin
                        stimulus.lane_data[k] = {random_word(), random_word()};
                        stimulus.lane_eof[k] = random_word() % 2 == 0;
                    end
                end
            end

            // apply the edge in the order the lanes take it
            if (model_enabled) begin
                for (int k = 0; k < LANES; k++)
                    if (transfer[k] && item[k].kind == ITEM_MARKER) model_marker(k, edge_index);
                if (strobe_now) model_strobe(edge_index, stimulus.tc_time);
                for (int k = 0; k < LANES; k++)
                    if (transfer[k] && item[k].kind == ITEM_EVENT) model_event(k, item[k].data);
                for (int k = 0; k < LANES; k++) model_grace(k, edge_index, ready[k]);
            end
        end
    endtask

    // Downlink monitor, on the falling edge of clk_dl

    downlink_mode_t downlink_mode = DOWNLINK_READY;
    int downlink_percent = 100;
    bit dl_hold = 1'b0;
    logic [31:0] dl_hold_data;
    logic dl_hold_last;
    bit dl_reset_seen = 1'b0;
    bit dl_reset_since_hold = 1'b0;
    longint downlink_words = 0;
    int frames_checked = 0;
    int frames_exact = 0;
    int largest_frame = 0;
    bit cases_mode = 1'b0;
    logic [32:0] expected_words [$];

    // A reset acts on its domain's outputs at once. Check them just after the pin falls, before any clock edge
    // that a synchronized reset would need.
    task watch_reset_assertion();
        fork
            forever begin
                @(negedge stimulus.rst_core_n);
                #(0.05);
                for (int k = 0; k < LANES; k++)
                    if (checks_enabled && !stimulus.rst_core_n && bus.lane_ready[k] !== 1'b0)
                        fail($sformatf("lane%0d_ready is %b just after rst_core_n fell", k, bus.lane_ready[k]));
            end
            forever begin
                @(negedge stimulus.rst_fab_n);
                #(0.05);
                if (checks_enabled && !stimulus.rst_fab_n && bus.ahb_hreadyout !== 1'b0)
                    fail($sformatf("ahb_hreadyout is %b just after rst_fab_n fell", bus.ahb_hreadyout));
            end
            forever begin
                @(negedge stimulus.rst_dl_n);
                #(0.05);
                if (checks_enabled && !stimulus.rst_dl_n && bus.dl_valid !== 1'b0)
                    fail($sformatf("dl_valid is %b just after rst_dl_n fell", bus.dl_valid));
            end
        join
    endtask

    task watch_downlink_reset();
        forever begin
            @(negedge stimulus.rst_dl_n);
            dl_reset_since_hold = 1'b1;
            dl_hold = 1'b0;
            if (cases_mode) dl_words.delete();
            else model_dl_reset();
        end
    endtask

    task run_downlink_monitor();
        bit take;
        forever begin
            @(negedge bus.clk_dl);
            case (downlink_mode)
                DOWNLINK_STALL: stimulus.dl_ready = 1'b0;
                DOWNLINK_RANDOM: stimulus.dl_ready = random_range(0, 99) < downlink_percent;
                default: stimulus.dl_ready = 1'b1;
            endcase

            if (checks_enabled) begin
                if (dl_reset_seen && !stimulus.rst_dl_n && bus.dl_valid !== 1'b0)
                    fail("dl_valid is not low during the downlink reset");
                if (stimulus.rst_dl_n && bus.dl_valid === 1'bx)
                    fail("dl_valid unknown");
                if (dl_hold && !dl_reset_since_hold && stimulus.rst_dl_n) begin
                    if (bus.dl_valid !== 1'b1)
                        fail("dl_valid fell before its word was taken");
                    else if (bus.dl_data !== dl_hold_data || bus.dl_last !== dl_hold_last)
                        fail($sformatf("downlink word changed from %08h to %08h before it was taken", dl_hold_data, bus.dl_data));
                end
                if (stimulus.rst_core_n && stimulus.rst_fab_n && stimulus.rst_dl_n && bus.scan_out !== '0)
                    fail($sformatf("scan_out is %h in functional operation", bus.scan_out));
            end
            dl_reset_seen = !stimulus.rst_dl_n;
            dl_reset_since_hold = 1'b0;

            take = checks_enabled && stimulus.rst_dl_n && bus.dl_valid === 1'b1 && stimulus.dl_ready;
            dl_hold = checks_enabled && stimulus.rst_dl_n && bus.dl_valid === 1'b1 && !stimulus.dl_ready;
            dl_hold_data = bus.dl_data;
            dl_hold_last = bus.dl_last;
            if (checks_enabled && stimulus.rst_dl_n && bus.dl_valid === 1'b1 && dl_words.size() == 0 && dl_first_valid_edges < 0)
                dl_first_valid_edges = dl_posedge_core_edges;
            if (take) downlink_take(bus.dl_data, bus.dl_last);
        end
    endtask

    function void downlink_take(logic [31:0] word, logic last);
        logic [32:0] expected;
        downlink_words++;
        if (cases_mode) begin
            if (expected_words.size() == 0) begin
                fail($sformatf("unexpected downlink word %08h last %b", word, last));
                return;
            end
            expected = expected_words.pop_front();
            if ({last, word} !== expected)
                fail($sformatf("downlink word %08h last %b, expected %08h last %b", word, last, expected[31:0], expected[32]));
            return;
        end
        dl_words.push_back(word);
        if (last) begin
            check_frame(dl_words, dl_first_valid_edges);
            dl_words.delete();
            dl_first_valid_edges = -1;
        end else if (dl_words.size() >= 256) begin
            fail("frame longer than 256 words without dl_last");
            dl_words.delete();
            dl_first_valid_edges = -1;
        end
    endfunction

    // Frame checks

    function void check_frame(logic [31:0] words [$], longint valid_edges);
        int count = words.size();
        logic [31:0] header;
        logic [31:0] trailer;
        logic [15:0] crc;
        int number;
        int shift;
        efc_frame_record record;
        efc_frame_record earlier;

        frames_checked++;
        if (count > largest_frame) largest_frame = count;
        if (count < 6) begin
            fail($sformatf("frame of %0d words", count));
            return;
        end
        header = words[1];
        trailer = words[count - 1];
        if (words[0] !== SYNC_WORD) fail($sformatf("sync word %08h", words[0]));
        if (header[0] !== 1'b0) fail("H1 bit 0 set");
        if (header[5:1] > 5'd16) fail($sformatf("threshold bin %0d in H1", header[5:1]));
        if (words[count - 2][3:0] !== 4'h0) fail("T1 bits 3:0 set");
        if (int'(trailer[31:16]) != count - 6)
            fail($sformatf("T2 gives %0d event words, frame has %0d", trailer[31:16], count - 6));
        crc = 16'hFFFF;
        for (int i = 0; i < count - 1; i++) crc = crc_update(crc, words[i]);
        if (crc !== trailer[15:0]) fail($sformatf("CRC %04h, expected %04h", trailer[15:0], crc));

        // find the strobe that opened it
        if (!record_by_code.exists(words[2])) begin
            fail($sformatf("frame %0d carries time code %08h of no strobe", header[31:16], words[2]));
            return;
        end
        record = records[record_by_code[words[2]]];
        number = int'(header[31:16]);
        if (record.skipped) begin
            fail($sformatf("frame %0d carries the time code of a strobe that opened no frame", number));
            return;
        end
        if (record.done) begin
            fail($sformatf("frame %0d (time code %08h) left twice or out of order", number, words[2]));
            return;
        end

        // numbering after a reset with strobes running
        if (epoch_offset[record.epoch] < 0) begin
            shift = record.epoch_index - number;
            if (shift < 0 || shift > epoch_maybe[record.epoch]) begin
                fail($sformatf("frame number %0d for strobe %0d after the reset", number, record.epoch_index));
                shift = 0;
            end
            epoch_offset[record.epoch] = shift;
            if (epoch_maybe[record.epoch] > 0)
                note($sformatf("first frame after the reset is strobe %0d of %0d that came while the core fetched its configuration",
                               shift + 1, epoch_maybe[record.epoch]));
            for (int i = 0; i < records.size(); i++) begin
                earlier = records[i];
                if (earlier.epoch == record.epoch && earlier.maybe && earlier.epoch_index < shift && record.epoch == epoch)
                    for (int k = 0; k < LANES; k++) if (earlier.forced[k]) status_forced--;
            end
        end
        if (number != expected_number(record))
            fail($sformatf("frame number %0d, expected %0d (time code %08h)", number, expected_number(record), words[2]));

        // earlier frames may be missing only where a reset allows it
        for (int i = next_pending; i < record.index; i++) begin
            earlier = records[i];
            if (earlier.done) continue;
            if (!(earlier.droppable || earlier.forbidden || untaken(earlier)))
                fail($sformatf("frame %0d (time code %08h) never left, frame %0d came first",
                               expected_number(earlier), earlier.time_code, number));
            earlier.done = 1'b1;
        end
        while (next_pending < records.size() && records[next_pending].done) next_pending++;
        record.done = 1'b1;
        record.received = 1'b1;
        while (next_pending < records.size() && records[next_pending].done) next_pending++;
        if (record.forbidden)
            fail($sformatf("frame %0d was open at a core reset and still left", number));

        check_content(record, words, number, valid_edges);
    endfunction

    function bit same_words(logic [31:0] first [$], logic [31:0] second [$]);
        if (first.size() != second.size()) return 1'b0;
        foreach (first[i]) if (first[i] !== second[i]) return 1'b0;
        return 1'b1;
    endfunction

    // Take the candidate whose prediction matches the frame. With none, the first one is reported against and
    // choice_taken is -1.
    function void resolve_choice(efc_frame_record record, logic [31:0] words [$], int number);
        efc_prediction prediction;
        foreach (record.choice_events[choice]) begin
            record.choose(choice);
            foreach (record.options[i]) begin
                prediction = new(record, record.options[i], number);
                if (same_words(prediction.words, words)) return;
            end
        end
        record.choose(0);
        record.choice_taken = -1;
    endfunction

    function void check_content(efc_frame_record record, logic [31:0] words [$], int number, longint valid_edges);
        int count = words.size();
        logic [31:0] header = words[1];
        logic [31:0] trailer0 = words[count - 3];
        logic [31:0] trailer1 = words[count - 2];
        settings_t coded;
        efc_bit_reader reader;
        efc_prediction prediction;
        efc_prediction closest;
        event_t decoded [$];
        event_t candidates [$];
        event_t item;
        int kept;
        int dropped;
        int truncated;
        int threshold;
        int row;
        int column;
        int remaining;
        int position;
        int last_match;
        int readable;
        int uncorrectable;
        int bin;
        bit matched [$];
        bit found;
        bit equal;
        string name;

        name = $sformatf("frame %0d", number);
        if (record.choice_lane >= 0) resolve_choice(record, words, number);
        coded = record.options[0];
        coded.k_rice = header[15:12];
        coded.k_row = header[11:9];
        coded.k_col = header[8:6];
        coded.bin_shift = trailer1[7:4];
        threshold = int'(header[5:1]);
        kept = int'(trailer0[31:16]);
        dropped = int'(trailer0[15:0]);
        truncated = int'(trailer1[31:24]);
        record.observed_dropped = dropped;
        record.observed_truncated = truncated;
        record.observed_kept = kept;
        record.observed_forced = trailer1[15:12];

        // parameters must be one whole configuration
        found = 1'b0;
        foreach (record.options[i]) if (same_code(record.options[i], coded)) found = 1'b1;
        if (!found)
            fail($sformatf("%s coded with K_ROW %0d K_COL %0d K_RICE %0d BIN_SHIFT %0d, configured %0d %0d %0d %0d",
                           name, coded.k_row, coded.k_col, coded.k_rice, coded.bin_shift, record.options[0].k_row,
                           record.options[0].k_col, record.options[0].k_rice, record.options[0].bin_shift));

        // decode the events with the header's parameters
        reader = new();
        for (int i = 3; i < count - 3; i++) reader.words.push_back(words[i]);
        row = 0;
        column = 0;
        for (int i = 0; i < kept; i++) begin
            int row_step = reader.get_eg(int'(coded.k_row));
            if (row_step == 0) begin
                column = column + reader.get_eg(int'(coded.k_col));
            end else begin
                row = row + row_step;
                column = reader.get(10);
            end
            item.row = 10'(row);
            item.column = 10'(column);
            item.excess = 12'(reader.get_rice(int'(coded.k_rice)));
            item.lane = '0;
            item.uncorrectable = 1'b0;
            if (reader.overrun || row > 1023 || column > 1023) begin
                fail($sformatf("%s: event %0d of %0d does not decode", name, i, kept));
                break;
            end
            decoded.push_back(item);
        end
        remaining = 32 * reader.words.size() - reader.position;
        if (!reader.overrun) begin
            if (remaining >= 32) fail($sformatf("%s: %0d event words, %0d bits used", name, reader.words.size(), reader.position));
            else if (remaining > 0 && reader.get(remaining) != 0) fail($sformatf("%s: padding not zero", name));
        end

        // every decoded event was sent in this frame, in merge order
        candidates = record.merged();
        foreach (candidates[i]) matched.push_back(1'b0);
        position = 0;
        last_match = -1;
        foreach (decoded[i]) begin
            found = 1'b0;
            while (position < candidates.size()) begin
                if (!candidates[position].uncorrectable && candidates[position].row == decoded[i].row
                    && candidates[position].column == decoded[i].column && candidates[position].excess == decoded[i].excess) begin
                    found = 1'b1;
                    matched[position] = 1'b1;
                    last_match = position;
                    position++;
                    break;
                end
                position++;
            end
            if (!found) begin
                fail($sformatf("%s: decoded event %0d (row %0d column %0d excess %0d) was not sent in this frame in this order",
                               name, i, decoded[i].row, decoded[i].column, decoded[i].excess));
                break;
            end
        end

        // kept, dropped and truncated add up to the events stored
        readable = 0;
        uncorrectable = 0;
        foreach (candidates[i]) begin
            if (candidates[i].uncorrectable) uncorrectable++;
            else readable++;
        end
        if (kept + dropped + truncated != readable)
            fail($sformatf("%s: kept %0d + dropped %0d + truncated %0d, %0d events stored and readable",
                           name, kept, dropped, truncated, readable));
        if (truncated > 0 && uncorrectable == 0)
            fail($sformatf("%s: %0d events truncated without an uncorrectable word", name, truncated));

        // threshold rule, once the events are matched
        if (threshold <= 16 && found) begin
            foreach (candidates[i]) begin
                if (candidates[i].uncorrectable) continue;
                bin = bin_of(coded, int'(candidates[i].excess));
                if (matched[i] && bin < threshold - 1)
                    fail($sformatf("%s: kept event at row %0d column %0d has bin %0d below T-1 (T %0d)",
                                   name, candidates[i].row, candidates[i].column, bin, threshold));
                if (!matched[i] && bin > threshold - 1 && (truncated == 0 || i < last_match))
                    fail($sformatf("%s: dropped event at row %0d column %0d has bin %0d above T-1 (T %0d)",
                                   name, candidates[i].row, candidates[i].column, bin, threshold));
            end
        end

        // whole frame against the model, under each configuration the frame can hold
        equal = 1'b0;
        closest = null;
        foreach (record.options[i]) begin
            prediction = new(record, record.options[i], number);
            if (closest == null || same_code(record.options[i], coded)) closest = prediction;
            if (prediction.words.size() == count) begin
                equal = 1'b1;
                foreach (words[j]) if (words[j] !== prediction.words[j]) equal = 1'b0;
            end
            if (equal) break;
        end
        if (equal) frames_exact++;
        else report_difference(name, words, decoded, closest);

        // measure the drain from the last marker to the first dl_valid
        found = 1'b1;
        record.drain_cycles = -1;
        for (int k = 0; k < LANES; k++) if (!record.by_marker[k]) found = 1'b0;
        if (found && valid_edges >= 0) begin
            longint last_marker = 0;
            for (int k = 0; k < LANES; k++) if (record.marker_edge[k] > last_marker) last_marker = record.marker_edge[k];
            record.drain_cycles = int'(valid_edges - last_marker);
        end
    endfunction

    function void report_difference(string name, logic [31:0] words [$], event_t decoded [$], efc_prediction expected);
        int count = words.size();
        int expected_count = expected.words.size();
        logic [31:0] trailer0 = words[count - 3];
        logic [31:0] trailer1 = words[count - 2];
        logic [31:0] expected0 = expected.words[expected_count - 3];
        logic [31:0] expected1 = expected.words[expected_count - 2];
        bit reported = 1'b0;

        if (words[1] !== expected.words[1]) begin
            fail($sformatf("%s: H1 %08h, expected %08h (threshold %0d, expected %0d)", name, words[1], expected.words[1],
                           words[1][5:1], expected.threshold));
            reported = 1'b1;
        end
        if (trailer0 !== expected0) begin
            fail($sformatf("%s: T0 kept %0d dropped %0d, expected kept %0d dropped %0d", name, trailer0[31:16],
                           trailer0[15:0], expected0[31:16], expected0[15:0]));
            reported = 1'b1;
        end
        if (trailer1 !== expected1) begin
            fail($sformatf("%s: T1 truncated %0d errors %0d forced %04b early %04b shift %0d, expected %0d %0d %04b %04b %0d",
                           name, trailer1[31:24], trailer1[23:16], trailer1[15:12], trailer1[11:8], trailer1[7:4],
                           expected1[31:24], expected1[23:16], expected1[15:12], expected1[11:8], expected1[7:4]));
            reported = 1'b1;
        end
        foreach (decoded[i]) begin
            if (i >= expected.kept.size()) break;
            if (decoded[i].row != expected.kept[i].row || decoded[i].column != expected.kept[i].column
                || decoded[i].excess != expected.kept[i].excess) begin
                fail($sformatf("%s: event %0d is row %0d column %0d excess %0d, expected row %0d column %0d excess %0d",
                               name, i, decoded[i].row, decoded[i].column, decoded[i].excess, expected.kept[i].row,
                               expected.kept[i].column, expected.kept[i].excess));
                reported = 1'b1;
                break;
            end
        end
        if (!reported)
            fail($sformatf("%s: %0d words differ from the expected %0d words", name, count, expected_count));
    endfunction

    // AHB-Lite master, driven on the falling edge of clk_fab and sampled at the rising edge

    ahb_request_t ahb_requests [$];
    logic [31:0] ahb_results [$];
    bit ahb_result_errors [$];
    int ahb_result_waits [$];
    int ahb_unsolicited = 0;
    logic [31:0] ahb_last_data;
    bit ahb_last_error;
    int ahb_last_waits;

    function ahb_request_t ahb_request(bit write, logic [11:0] address, logic [31:0] data,
                                                 logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
        ahb_request_t request;
        request.select = 1'b1;
        request.write = write;
        request.address = address;
        request.data = data;
        request.size = size;
        request.trans = trans;
        request.burst = 3'd0;
        return request;
    endfunction

    // HREADY as the bus sees it
    function logic bus_hready();
        return stimulus.hready_override ? stimulus.hready_forced : bus.ahb_hreadyout;
    endfunction

    // run the queued requests back to back, pipelined as the bus allows
    task ahb_execute();
        int next = 0;
        int data = -1;
        int waits = 0;
        int guard = 0;
        bit error_first = 1'b0;
        logic ready;
        logic response;
        logic [31:0] read_data;
        ahb_results.delete();
        ahb_result_errors.delete();
        ahb_result_waits.delete();
        @(negedge bus.clk_fab);
        while (1) begin
            // drive the address and write data phases
            if (data >= 0) stimulus.ahb_hwdata = ahb_requests[data].write ? ahb_requests[data].data : random_word();
            if (next < ahb_requests.size()) begin
                stimulus.ahb_hsel = ahb_requests[next].select;
                stimulus.ahb_haddr = ahb_requests[next].address;
                stimulus.ahb_htrans = ahb_requests[next].trans;
                stimulus.ahb_hwrite = ahb_requests[next].write;
                stimulus.ahb_hsize = ahb_requests[next].size;
                stimulus.ahb_hburst = ahb_requests[next].burst;
                stimulus.ahb_hprot = 4'(random_word());
            end else begin
                stimulus.ahb_hsel = 1'b0;
                stimulus.ahb_htrans = 2'b00;
                stimulus.ahb_haddr = 12'(random_word());
                stimulus.ahb_hwrite = 1'b0;
            end

            // Sample HREADY and the response as the slave presents them at the rising edge, before the edge's
            // nonblocking updates. A fabric reset can pull ahb_hreadyout low after the falling edge, and the
            // phases must then be held through it.
            @(posedge bus.clk_fab);
            ready = bus_hready();
            response = bus.ahb_hresp;
            read_data = bus.ahb_hrdata;

            // end the phases or count a wait state
            if (ready === 1'b1) begin
                if (data >= 0) begin
                    if (response === 1'b1 && !error_first) fail("ERROR response without its first cycle");
                    ahb_results.push_back(read_data);
                    ahb_result_errors.push_back(response === 1'b1);
                    ahb_result_waits.push_back(waits);
                end else if (response === 1'b1) begin
                    ahb_unsolicited++;
                end
                error_first = 1'b0;
                waits = 0;
                if (next < ahb_requests.size()) begin
                    data = next;
                    next++;
                end else begin
                    data = -1;
                end
            end else begin
                if (error_first && stimulus.rst_fab_n) fail("ERROR response longer than two cycles");
                error_first = response === 1'b1;
                waits++;
                guard++;
                if (guard > 3000) begin
                    fail("AHB transfer never completes");
                    break;
                end
            end
            if (data < 0 && next >= ahb_requests.size()) break;
            @(negedge bus.clk_fab);
        end
        ahb_requests.delete();
    endtask

    task ahb_single(bit write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2);
        ahb_requests.push_back(ahb_request(write, address, data, size));
        ahb_execute();
        ahb_last_data = ahb_results.size() > 0 ? ahb_results[0] : '0;
        ahb_last_error = ahb_result_errors.size() > 0 ? ahb_result_errors[0] : 1'b1;
        ahb_last_waits = ahb_result_waits.size() > 0 ? ahb_result_waits[0] : -1;
    endtask

    task ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
        ahb_single(1'b1, address, data);
        if (ahb_last_error != expect_error)
            fail($sformatf("write of %08h to %03h: %s response, expected %s", data, address,
                           ahb_last_error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task ahb_read(logic [11:0] address, bit expect_error = 1'b0);
        ahb_single(1'b0, address);
        if (ahb_last_error != expect_error)
            fail($sformatf("read of %03h: %s response, expected %s", address, ahb_last_error ? "ERROR" : "OKAY",
                           expect_error ? "ERROR" : "OKAY"));
    endtask

    task ahb_check(logic [11:0] address, logic [31:0] expected, string what);
        ahb_read(address);
        if (!ahb_last_error && ahb_last_data !== expected)
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, ahb_last_data, expected));
    endtask

    // Configuration and status tasks

    task write_config(logic [11:0] address, logic [31:0] value);
        real start = $realtime;
        ahb_write(address, value);
        case (address)
            ADDRESS_CODE: fab_settings = write_code(fab_settings, value);
            ADDRESS_BUDGET: fab_settings = write_budget(fab_settings, value);
            ADDRESS_GRACE: fab_settings = write_grace(fab_settings, value);
            default: ;
        endcase
        if (address == ADDRESS_INJECT) begin
            fab_inject = inject_image(value);
            if (value[31]) begin
                inject_pending = 1'b1;
                inject_value = value;
            end
        end else begin
            history_push(fab_settings, start, $realtime + SETTLE_NS);
        end
    endtask

    // wait for the core to hold what was written
    task commit_config();
        int polls = 0;
        do begin
            ahb_read(ADDRESS_STATE);
            polls++;
        end while (ahb_last_data[0] && polls < 200);
        if (ahb_last_data[0]) fail("configuration transfer still pending after 200 reads");
        foreach (history_certain[i])
            if (history_certain[i] > $realtime) history_certain[i] = $realtime;
        if (inject_pending) begin
            inject_pending = 1'b0;
            inject_armed = 1'b1;
            inject_lane = int'(inject_value[1:0]);
            inject_flips = flips_of(inject_value);
        end
    endtask

    task configure(logic [31:0] code, int budget = 1024, int grace = 64);
        if (code_image(write_code(fab_settings, code)) != code_image(fab_settings)) write_config(ADDRESS_CODE, code);
        if (write_budget(fab_settings, budget).budget != fab_settings.budget) write_config(ADDRESS_BUDGET, budget);
        if (write_grace(fab_settings, grace).grace != fab_settings.grace) write_config(ADDRESS_GRACE, grace);
        commit_config();
    endtask

    task inject(int lane, int first, int second = 63, bit both = 1'b0);
        write_config(ADDRESS_INJECT, {7'b1000000, both, 2'b00, 6'(second), 2'b00, 6'(first), 6'd0, 2'(lane)});
        commit_config();
    endtask

    // compare the core counters with the model at a quiet point
    task check_status(string where);
        int taken = 0;
        int latest = 0;
        int dropped = 0;
        int truncated = 0;
        bit numbered = epoch_offset[epoch] >= 0;
        foreach (records[i]) begin
            if (records[i].epoch != epoch || records[i].skipped || untaken(records[i])) continue;
            if (!numbered) continue;
            taken++;
            latest = expected_number(records[i]);
            dropped += records[i].observed_dropped;
            truncated += records[i].observed_truncated;
            if (!records[i].done) fail($sformatf("%s: status read with frame %0d outstanding", where, latest));
        end
        if (epoch_strobes == 0) numbered = 1'b1;
        note($sformatf("status check: %s", where));
        if (numbered) begin
            ahb_check(ADDRESS_FRAMES, {16'(status_skipped - clear_high[0]), 16'(taken - clear_low[0])},
                      {where, ", FRAMES"});
            ahb_check(ADDRESS_PROGRESS, {16'(taken), 16'(latest)}, {where, ", PROGRESS"});
        end
        ahb_check(ADDRESS_ECC, {16'(status_uncorrectable - clear_high[1]), 16'(status_corrected - clear_low[1])},
                  {where, ", ECC"});
        if (!loss_uncertain)
            ahb_check(ADDRESS_LOSS, {16'(truncated - clear_high[2]), 16'(dropped - clear_low[2])}, {where, ", LOSS"});
        ahb_check(ADDRESS_MARKERS, {16'(status_early - clear_high[3]), 16'(status_forced - clear_low[3])},
                  {where, ", MARKERS"});
        ahb_check(ADDRESS_DISCARDED, {16'h0000, 16'(status_discarded - clear_low[5])}, {where, ", DISCARDED"});
        ahb_check(ADDRESS_INGRESS, {16'(status_overflow - clear_high[4]), 16'(status_order - clear_low[4])},
                  {where, ", INGRESS"});
    endtask

    // Counter clears

    // Counts of one pair since the core reset, before any clear. Frames count once they have left, which at a
    // quiet point is every frame that check_status counts.
    function void pair_totals(int pair, output int low, output int high);
        bit numbered = epoch_offset[epoch] >= 0;
        low = 0;
        high = 0;
        case (pair)
            0, 2: begin
                foreach (records[i]) begin
                    if (!numbered || !records[i].done) continue;
                    if (records[i].epoch != epoch || records[i].skipped || untaken(records[i])) continue;
                    if (pair == 0) begin
                        low++;
                    end else begin
                        low += records[i].observed_dropped;
                        high += records[i].observed_truncated;
                    end
                end
                if (pair == 0) high = status_skipped;
            end
            1: begin
                low = status_corrected;
                high = status_uncorrectable;
            end
            3: begin
                low = status_forced;
                high = status_early;
            end
            4: begin
                low = status_order;
                high = status_overflow;
            end
            default: low = status_discarded;
        endcase
    endfunction

    function logic [31:0] expected_pair(int pair);
        int low;
        int high;
        pair_totals(pair, low, high);
        return {16'(high - clear_high[pair]), 16'(low - clear_low[pair])};
    endfunction

    // a clear taken while nothing counts restarts the selected pairs from the counts so far
    function void model_clear(logic [5:0] pairs);
        for (int pair = 0; pair < PAIRS; pair++)
            if (pairs[pair]) pair_totals(pair, clear_low[pair], clear_high[pair]);
    endfunction

    // a clear taken in the cycle of a snapshot takes away what the snapshot read
    function void model_clear_seen(int pair, logic [31:0] snapshot);
        clear_low[pair] += int'(snapshot[15:0]);
        clear_high[pair] += int'(snapshot[31:16]);
    endfunction

    task clear_counters(logic [31:0] value);
        ahb_write(ADDRESS_CLEAR, value);
        commit_config();
        model_clear(value[5:0]);
    endtask

    // CLEAR write and a status read after it, with gap idle cycles between them
    task clear_and_read(logic [31:0] value, int pair, int gap, output logic [31:0] snapshot);
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, value));
        for (int i = 0; i < gap; i++) ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0, 3'd2, 2'b00));
        ahb_requests.push_back(ahb_request(1'b0, pair_address(pair), '0));
        ahb_execute();
        snapshot = '0;
        if (ahb_results.size() != gap + 2) begin
            fail("CLEAR write and status read lost responses");
        end else begin
            if (ahb_result_errors[0] || ahb_result_waits[0] != 0) fail("CLEAR write not a zero-wait OKAY");
            if (ahb_result_errors[gap + 1]) fail($sformatf("%s read after a CLEAR write got ERROR", pair_name(pair)));
            snapshot = ahb_results[gap + 1];
        end
    endtask

    // Stimulus tasks

    task wait_core(int cycles);
        repeat (cycles) @(negedge bus.clk_core);
    endtask

    task wait_fab(int cycles);
        repeat (cycles) @(negedge bus.clk_fab);
    endtask

    task wait_dl(int cycles);
        repeat (cycles) @(negedge bus.clk_dl);
    endtask

    function bit lanes_busy();
        for (int k = 0; k < LANES; k++) if (lane_queue[k].size() > 0) return 1'b1;
        return 1'b0;
    endfunction

    task wait_lanes_idle(int limit = 300000);
        int waited = 0;
        while (lanes_busy()) begin
            @(negedge bus.clk_core);
            waited++;
            if (waited > limit) begin
                fail("lane transfers not accepted");
                for (int k = 0; k < LANES; k++) lane_queue[k].delete();
            end
        end
    endtask

    function logic [39:0] event_data(int row, int column, int excess);
        int background = random_range(0, 255);
        int intensity;
        if (background + excess > 4095) background = 4095 - excess;
        if (background < 0) background = 0;
        intensity = background + excess;
        if (excess == 0 && chance(50)) intensity = random_range(0, background);
        return {10'(row), 10'(column), 12'(intensity), 8'(background)};
    endfunction

    function void push_data(int k, logic [39:0] data);
        lane_item_t item;
        item.kind = ITEM_EVENT;
        item.data = data;
        item.count = '0;
        lane_queue[k].push_back(item);
    endfunction

    function void push_event(int k, int row, int column, int excess);
        push_data(k, event_data(row, column, excess));
    endfunction

    // compact run of events in raster order
    int block_row;
    int block_column;

    function void push_block(int k, int count, int excess_max = 3, int row = -1);
        block_row = (row >= 0) ? row : k * 200 + random_range(0, 100);
        block_column = random_range(0, 100);
        for (int i = 0; i < count; i++) begin
            if (i > 0) begin
                block_column += random_range(1, 2);
                if (block_column > 1000) begin
                    block_row++;
                    block_column = random_range(0, 20);
                end
            end
            push_event(k, block_row, block_column, random_range(0, excess_max));
        end
    endfunction

    function void push_blocks(int count, int excess_max = 3);
        for (int k = 0; k < LANES; k++) push_block(k, count, excess_max);
    endfunction

    function void push_marker(int k);
        lane_item_t item;
        item.kind = ITEM_MARKER;
        item.data = {random_word(), random_word()};
        item.count = '0;
        lane_queue[k].push_back(item);
    endfunction

    function void push_gap(int k, int cycles);
        lane_item_t item;
        if (cycles <= 0) return;
        item.kind = ITEM_GAP;
        item.data = '0;
        item.count = 16'(cycles);
        lane_queue[k].push_back(item);
    endfunction

    function void push_markers();
        for (int k = 0; k < LANES; k++) push_marker(k);
    endfunction

    function logic [31:0] new_time_code();
        logic [31:0] value = random_word();
        strobe_serial++;
        return {value[31:16], 16'(strobe_serial)};
    endfunction

    // strobe now, without waiting for the lanes
    task strobe_at_once(int length = 1, logic [3:0] markers = '0);
        strobe_code = new_time_code();
        strobe_length = length;
        strobe_markers = markers;
        strobe_request = 1'b1;
        while (strobe_request) @(negedge bus.clk_core);
    endtask

    task strobe_frame(int settle = 32, int length = 1, logic [3:0] markers = '0);
        wait_lanes_idle();
        wait_core(settle);
        strobe_at_once(length, markers);
    endtask

    task wait_frames(int limit = 60000);
        int waited = 0;
        while (outstanding() > 0) begin
            @(negedge bus.clk_core);
            waited++;
            if (waited > limit) begin
                for (int i = next_pending; i < records.size(); i++)
                    if (required(records[i])) begin
                        fail($sformatf("frame %0d (time code %08h) never left", expected_number(records[i]),
                                       records[i].time_code));
                        records[i].done = 1'b1;
                    end
            end
        end
    endtask

    task wait_record(int index, int limit = 60000);
        int waited = 0;
        while (index >= 0 && !records[index].done && waited < limit) begin
            @(negedge bus.clk_core);
            waited++;
        end
        if (index >= 0 && !records[index].done) fail($sformatf("frame with time code %08h never left", records[index].time_code));
    endtask

    // keep at most three frames waiting, so that no strobe is skipped
    task wait_slot();
        int waited = 0;
        while (outstanding_in_epoch() > 3 && waited < 400000) begin
            @(negedge bus.clk_core);
            waited++;
        end
    endtask

    // Resets

    task assert_core_reset();
        stimulus.rst_core_n = 1'b0;
        model_core_reset();
    endtask

    task release_core_reset();
        stimulus.rst_core_n = 1'b1;
        model_core_release();
    endtask

    task assert_fab_reset();
        stimulus.rst_fab_n = 1'b0;
        model_fab_reset();
    endtask

    task release_fab_reset();
        stimulus.rst_fab_n = 1'b1;
        model_fab_release();
    endtask

    task pulse_core_reset(real length = RESET_MIN_NS);
        assert_core_reset();
        #(length);
        release_core_reset();
    endtask

    task pulse_fab_reset(real length = RESET_MIN_NS);
        assert_fab_reset();
        #(length);
        release_fab_reset();
    endtask

    task pulse_dl_reset(real length = RESET_MIN_NS);
        stimulus.rst_dl_n = 1'b0;
        #(length);
        stimulus.rst_dl_n = 1'b1;
    endtask

    task pulse_all_resets(real length = RESET_MIN_NS);
        stimulus.rst_dl_n = 1'b0;
        assert_fab_reset();
        assert_core_reset();
        #(length);
        release_fab_reset();
        release_core_reset();
        stimulus.rst_dl_n = 1'b1;
    endtask

    // hold the resets from time zero and judge no output until they have acted
    task start_run(real length = RESET_MIN_NS);
        model_core_reset();
        model_fab_reset();
        #(length / 2.0);
        checks_enabled = 1'b1;
        #(length / 2.0);
        release_fab_reset();
        #(3.3);
        release_core_reset();
        #(7.1);
        stimulus.rst_dl_n = 1'b1;
        #(SETTLE_NS + 100.0);
    endtask

    task settle();
        #(SETTLE_NS + 100.0);
    endtask

endclass
