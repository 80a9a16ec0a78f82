// Testbench tests

class efc_tb_tests extends efc_tb_mutant_checks;

    function new(virtual efc_tb_if bus_handle);
        super.new(bus_handle);
    endfunction

    // Workload of sustained full frames, for the drain figure and power

    logic [39:0] plan_data [LANES][$];

    // four rows of 64 events a lane, cheap enough that all 1,024 fit the bank
    task plan_full_frame(settings_t settings, bit lane_runs);
        efc_frame_record plan;
        efc_prediction expected;
        int row;
        int column;
        int excess;
        logic [39:0] data;
        for (int attempt = 0; attempt < 8; attempt++) begin
            plan = new();
            for (int k = 0; k < LANES; k++) begin
                plan_data[k].delete();
                if (lane_runs) begin
                    row = 100 * k + 10;
                    column = random_range(0, 100);
                end else begin
                    row = (k / 2) * 512 + random_range(0, 400);
                    column = (k % 2) * 512 + random_range(0, 300);
                end
                for (int r = 0; r < 4; r++) begin
                    int position = column + random_range(0, 20);
                    for (int i = 0; i < 64; i++) begin
                        excess = chance(75) ? random_range(0, 1) : random_range(2, 5);
                        data = event_data(row, position, excess);
                        plan_data[k].push_back(data);
                        plan.lane_events[k].push_back(make_event(data, k));
                        position += chance(85) ? 1 : 2;
                    end
                    row += random_range(1, 3);
                end
            end
            expected = new(plan, settings, 0);
            if (expected.threshold == 0 && expected.kept.size() == 1024) break;
        end
        if (expected.threshold != 0 || expected.kept.size() != 1024)
            fail("bench: planned full frame does not fit the bank");
        for (int k = 0; k < LANES; k++)
            foreach (plan_data[k][i]) push_data(k, plan_data[k][i]);
    endtask

    task run_workload();
        int previous = -1;
        int current;
        idle_noise = 1'b0;
        time_wander = 1'b0;
        start_run();
        configure(32'h0000_4100);
        for (int frame = 0; frame < 6; frame++) begin
            strobe_frame();
            current = last_record;
            plan_full_frame(fab_settings, 1'b0);
            wait_lanes_idle();

            // close the frame only after the previous one has left
            if (previous >= 0) wait_record(previous);
            push_markers();
            wait_lanes_idle();
            previous = current;
        end
        wait_frames();
        check_status("workload");
        foreach (records[i])
            if (records[i].drain_cycles > drain_worst) drain_worst = records[i].drain_cycles;
        $display("FIGURE drain_cycles %0d", drain_worst);
        if (drain_worst < 0) fail("no drain figure measured");
        else if (drain_worst > DRAIN_GOAL) fail($sformatf("drain of a full frame took %0d cycles, goal %0d", drain_worst, DRAIN_GOAL));
    endtask

    // Directed cases from the reference model

    logic [63:0] case_records [$];

    task run_cases();
        logic [63:0] record;
        int index = 0;
        int cases = 0;
        int waited;
        bit finished = 1'b0;
        cases_mode = 1'b1;
        model_enabled = 1'b0;
        if (case_records.size() == 0 || case_records[0][63:60] != 4'h7) begin
            fail("tests/cases/cases.hex is missing or does not start with a BEGIN record");
            return;
        end
        while (!finished && index < case_records.size()) begin
            record = case_records[index];
            index++;
            case (record[63:60])
                4'h7: begin
                    wait_lanes_idle();
                    if (expected_words.size() != 0) fail($sformatf("%0d expected words left at the end of a case", expected_words.size()));
                    cases++;
                    note($sformatf("case %0d", record[15:0]));
                    stimulus.rst_core_n = 1'b0;
                    stimulus.rst_fab_n = 1'b0;
                    stimulus.rst_dl_n = 1'b0;
                    #(150.0);
                    checks_enabled = 1'b1;
                    #(150.0);
                    stimulus.rst_fab_n = 1'b1;
                    stimulus.rst_core_n = 1'b1;
                    stimulus.rst_dl_n = 1'b1;
                    expected_words.delete();
                end
                4'h1: begin
                    ahb_write(record[43:32], record[31:0]);
                    if (index >= case_records.size() || case_records[index][63:60] != 4'h1) #(3000.0);
                end
                4'h2: begin
                    wait_lanes_idle();
                    wait_core(32);
                    strobe_code = record[31:0];
                    strobe_length = 1;
                    strobe_request = 1'b1;
                    while (strobe_request) @(negedge bus.clk_core);
                end
                4'h3: begin
                    lane_item_t item;
                    item.kind = record[48] ? ITEM_MARKER : ITEM_EVENT;
                    item.data = record[39:0];
                    item.count = '0;
                    lane_queue[record[57:56]].push_back(item);
                end
                4'h5: begin
                    wait_lanes_idle();
                    wait_core(int'(record[31:0]));
                end
                4'h4: expected_words.push_back({record[32], record[31:0]});
                4'h6: begin
                    waited = 0;
                    while ((lanes_busy() || expected_words.size() > 0) && waited < int'(record[31:0])) begin
                        @(negedge bus.clk_core);
                        waited++;
                    end
                    if (lanes_busy() || expected_words.size() > 0) begin
                        fail($sformatf("case drain timed out with %0d words missing", expected_words.size()));
                        expected_words.delete();
                    end
                end
                4'hF: finished = 1'b1;
                default: begin
                    fail($sformatf("case record %0d has unknown type %h", index - 1, record[63:60]));
                    finished = 1'b1;
                end
            endcase
        end
        if (!finished) fail("tests/cases/cases.hex has no END record");
        wait_dl(8);
        note($sformatf("%0d cases, %0d downlink words compared", cases, downlink_words));
        if (cases == 0) fail("no case ran");
    endtask

    // Random traffic with downlink back-pressure

    int shared_rows [$];
    int shared_columns [$];

    function int random_excess();
        int choice = random_range(0, 99);
        if (choice < 45) return random_range(0, 7);
        if (choice < 75) return random_range(8, 100);
        if (choice < 93) return random_range(101, 1000);
        return random_range(1001, 4000);
    endfunction

    function void random_lane(int k, bit copy_previous);
        int choice = random_range(0, 99);
        bit overflow = chance(3);
        int count;
        int order_at = -1;
        int row;
        int column;
        int step;
        int last_row = 0;
        int last_column = 0;
        if (choice < 12) count = 0;
        else if (choice < 35) count = random_range(1, 16);
        else if (choice < 80) count = random_range(17, 150);
        else count = random_range(151, 256);
        if (overflow) count = 256 + random_range(1, 4);
        if (!overflow && count >= 3 && count < 240 && chance(6)) order_at = random_range(1, count - 1);
        row = random_range(0, 300);
        column = random_range(0, 200);
        if (!copy_previous) begin
            shared_rows.delete();
            shared_columns.delete();
        end
        for (int i = 0; i < count; i++) begin
            if (copy_previous && i < shared_rows.size()) begin
                row = shared_rows[i];
                column = shared_columns[i];
            end else if (i > 0) begin
                step = random_range(0, 99);
                if (overflow || step < 70) begin
                    column += random_range(1, 3);
                end else if (step < 95) begin
                    row += random_range(1, 30);
                    column = random_range(0, 300);
                end else begin
                    row += random_range(31, 200);
                    column = random_range(0, 1000);
                end
                if (column > 1023) begin
                    row++;
                    column = random_range(0, 50);
                end
            end
            if (row > 1023) break;
            if (!copy_previous) begin
                shared_rows.push_back(row);
                shared_columns.push_back(column);
            end
            if (i == order_at) push_event(k, last_row, (last_column > 0 && chance(50)) ? last_column - 1 : last_column, random_excess());
            push_event(k, row, column, random_excess());
            last_row = row;
            last_column = column;
            if (chance(15)) push_gap(k, random_range(1, 5));
        end
    endfunction

    task random_config();
        logic [31:0] code = random_word();
        logic [31:0] budget = random_word();
        logic [31:0] grace = random_word();
        code[11:8] = 4'(random_range(0, 12));
        code[15:12] = 4'(random_range(0, 12));
        if (chance(50)) budget[10:0] = 11'd1024;
        grace[15:0] = 16'(random_range(16, 100));
        write_config(ADDRESS_CODE, code);
        write_config(ADDRESS_BUDGET, budget);
        write_config(ADDRESS_GRACE, grace);
        commit_config();
        note($sformatf("configuration K_ROW %0d K_COL %0d K_RICE %0d BIN_SHIFT %0d budget %0d grace %0d",
                       fab_settings.k_row, fab_settings.k_col, fab_settings.k_rice, fab_settings.bin_shift,
                       fab_settings.budget, fab_settings.grace));
    endtask

    task run_random();
        int frames = 60;
        int choice;
        bit late [LANES];
        bit lost [LANES];
        bit copy;
        int percents [4] = '{100, 80, 50, 25};
        longint words_before;
        start_run();
        for (int k = 0; k < LANES; k++) begin
            late[k] = 1'b0;
            lost[k] = 1'b0;
        end
        for (int frame = 0; frame <= frames; frame++) begin
            if (frame % 4 == 0 && frame < frames) random_config();
            downlink_mode = DOWNLINK_RANDOM;
            downlink_percent = percents[random_range(0, 3)];
            wait_slot();
            strobe_frame();

            // close what the previous frame left open
            for (int k = 0; k < LANES; k++) begin
                if (late[k]) push_marker(k);
                if (lost[k]) push_gap(k, 2 * int'(fab_settings.grace) + 16);
            end
            if (frame == frames) begin
                push_markers();
                break;
            end

            // give lane 1 the positions of lane 0 now and then
            copy = chance(10);
            for (int k = 0; k < LANES; k++) random_lane(k, copy && k == 1);
            for (int k = 0; k < LANES; k++) begin
                late[k] = 1'b0;
                lost[k] = 1'b0;
                choice = random_range(0, 99);
                if (choice < 6) begin
                    late[k] = 1'b1;
                end else if (choice < 11) begin
                    lost[k] = 1'b1;
                end else begin
                    push_marker(k);
                    if (choice < 15) push_marker(k);
                end
            end
        end
        wait_lanes_idle();
        wait_frames();
        downlink_mode = DOWNLINK_READY;
        check_status("random traffic");
        configure(32'h0000_4100, 1024, 64);

        note("DR9: back-to-back frames with the downlink ready");
        for (int frame = 0; frame < 4; frame++) begin
            strobe_frame(16);
            push_blocks(170);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("back-to-back frames");

        note("DR9: back-to-back frames with the downlink stalled for three frames");
        downlink_mode = DOWNLINK_STALL;
        words_before = downlink_words;
        for (int frame = 0; frame < 4; frame++) begin
            strobe_frame(16);
            push_blocks(120);
            push_markers();
        end
        wait_lanes_idle();
        wait_core(4000);
        if (downlink_words != words_before) fail("downlink words taken while dl_ready was low");
        downlink_mode = DOWNLINK_READY;
        wait_frames();
        check_status("stall released");
    endtask

    // Frame content (DR1, DR11)

    task run_frames();
        int index;
        start_run();

        note("DR1: frame ending near row 1000, next frame from row 0, configuration written during the drain");
        configure(32'h0000_3212);
        strobe_frame();
        index = last_record;
        for (int k = 0; k < LANES; k++) push_block(k, 200, 12, 996);
        push_markers();
        strobe_frame(4);
        for (int k = 0; k < LANES; k++) push_block(k, 120, 12, k);
        write_config(ADDRESS_CODE, 32'h0000_1530);
        if (records[index].done) fail("bench: DR1 write landed after the frame had left");
        push_markers();
        commit_config();
        strobe_frame();
        push_blocks(60, 20);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        for (int i = index; i < index + 2; i++)
            if (records[i].options.size() != 1 || records[i].options[0].k_row != 3'd2)
                fail("bench: DR1 frames before the write do not hold the old configuration alone");

        note("DR11: frame in which every event is longer than 32 bits");
        configure(32'h0000_B000);
        strobe_frame();
        index = last_record;
        for (int i = 0; i < 150; i++) push_event(i % 4, 100 + i, random_range(0, 1023), random_range(15, 4000));
        push_markers();
        wait_lanes_idle();
        wait_frames();
        if (records[index].observed_dropped != 0 || records[index].observed_truncated != 0)
            fail("DR11: events longer than 32 bits were dropped");
        check_status("frame content");
    endtask

    // Throttle (DR2, DR8)

    task run_throttle();
        int index;
        int first;
        start_run();

        note("DR2: spread frame with the strongest events in the last rows");
        configure(32'h0000_4321);
        strobe_frame();
        first = last_record;
        for (int row = 0; row < 1024; row++)
            push_event(row / 256, row, random_range(0, 1023), (row / 64) * 16 + random_range(0, 15));
        push_markers();

        note("DR2: compact frame kept whole");
        configure(32'h0000_4100);
        strobe_frame();
        plan_full_frame(fab_settings, 1'b0);
        push_markers();

        note("DR2: compact frame limited by the event budget");
        configure(32'h0000_2100, 500);
        strobe_frame();
        for (int k = 0; k < LANES; k++) push_block(k, 200, 40);
        push_markers();

        note("event budget of zero keeps no event");
        configure(32'h0000_4321, 0);
        strobe_frame();
        push_blocks(20, 300);
        push_markers();

        note("DR2: every event in one bin, kept while it fits");
        configure(32'h0000_B321, 1024);
        strobe_frame();
        for (int row = 0; row < 1024; row++)
            push_event(row % 4, row, random_range(0, 1023), random_range(0, 300));
        push_markers();

        note("strong events above a crowded bin");
        configure(32'h0000_6321);
        strobe_frame();
        for (int i = 0; i < 250; i++)
            for (int k = 0; k < LANES; k++) push_event(k, 4 * i + k, random_range(0, 1023), random_range(64, 127));
        for (int i = 0; i < 5; i++)
            for (int k = 0; k < LANES; k++) push_event(k, 1000 + 4 * i + k, random_range(0, 1023), random_range(960, 4000));
        push_markers();
        wait_lanes_idle();
        wait_frames();
        for (int i = first; i < records.size(); i++)
            if (records[i].observed_truncated != 0) fail("DR2: truncation guard acted");
        if (records[first].observed_dropped == 0) fail("DR2: spread frame was not throttled");

        note("DR8: each lane supplies 256 consecutive events of a full frame");
        configure(32'h0000_4100);
        strobe_frame();
        index = last_record;
        plan_full_frame(fab_settings, 1'b1);
        wait_lanes_idle();
        push_markers();
        wait_lanes_idle();
        wait_frames();
        note($sformatf("DR8: drain took %0d cycles", records[index].drain_cycles));
        if (records[index].drain_cycles < 0 || records[index].drain_cycles > DRAIN_GOAL)
            fail($sformatf("DR8: drain took %0d cycles, goal %0d", records[index].drain_cycles, DRAIN_GOAL));
        check_status("throttle");
        throttle_full_bins();
        throttle_exact_bit_limit();
    endtask

    // Markers and grace periods (DR3)

    task run_markers();
        int grace = 24;
        int grace_edges [2] = '{1, 3};
        int index;
        int same_edge;
        start_run();
        configure(32'h0000_4321, 1024, grace);

        note("DR3: lost marker on each lane");
        for (int k = 0; k < LANES; k++) begin
            strobe_frame();
            for (int j = 0; j < LANES; j++) begin
                push_block(j, 12, 40);
                if (j != k) push_marker(j);
            end
            strobe_frame();
            push_gap(k, 3 * grace);
            push_blocks(8, 40);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("lost markers");

        note("DR3: extra marker on each lane");
        for (int k = 0; k < LANES; k++) begin
            strobe_frame();
            for (int j = 0; j < LANES; j++) begin
                push_block(j, 10, 40);
                push_marker(j);
                if (j == k) push_marker(j);
            end
        end
        strobe_frame();
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("extra markers");

        note("late marker within the grace period on each lane");
        for (int k = 0; k < LANES; k++) begin
            strobe_frame();
            for (int j = 0; j < LANES; j++) begin
                push_block(j, 10, 40);
                if (j != k) push_marker(j);
            end
            strobe_frame();
            push_marker(k);
            push_blocks(6, 40);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();

        note("marker and strobe at the same edge");
        strobe_frame();
        index = last_record;
        push_blocks(10, 40);
        strobe_frame(8, 1, 4'hF);
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        same_edge = 0;
        for (int k = 0; k < LANES; k++)
            if (records[index].marker_edge[k] == records[index + 1].strobe_edge) same_edge++;
        if (same_edge == 0) fail("bench: no marker met the strobe at its edge");

        note("DR3: marker stuck low on each lane for three frames");
        for (int k = 0; k < LANES; k++) begin
            for (int frame = 0; frame < 3; frame++) begin
                strobe_frame();
                if (frame > 0) push_gap(k, 3 * grace);
                for (int j = 0; j < LANES; j++) begin
                    push_block(j, 10, 40);
                    if (j != k) push_marker(j);
                end
            end
            strobe_frame();
            push_gap(k, 3 * grace);
            push_blocks(10, 40);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("stuck marker");

        note("DR3: core reset released between the lanes' markers");
        strobe_frame();
        push_blocks(10, 40);
        push_marker(0);
        push_marker(1);
        wait_lanes_idle();
        wait_core(10);
        assert_core_reset();
        #(RESET_MIN_NS / 2.0);
        push_marker(2);
        push_marker(3);
        push_block(3, 3, 40);
        #(RESET_MIN_NS / 2.0);
        release_core_reset();
        settle();
        for (int frame = 0; frame < 2; frame++) begin
            strobe_frame();
            push_blocks(10, 40);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("reset between markers");

        note("grace period ends on its stated edge");
        configure(32'h0000_4321, 1024, 5);
        strobe_frame();
        push_blocks(6, 40);
        for (int k = 0; k < LANES; k++) if (k != 2) push_marker(k);
        wait_lanes_idle();
        push_block(2, 40, 40, 900);
        wait_core(10);
        strobe_at_once();
        wait_lanes_idle();
        push_markers();

        note("grace period of zero closes the frame at the strobe");
        configure(32'h0000_4321, 1024, 0);
        strobe_frame();
        push_blocks(6, 40);
        for (int k = 0; k < LANES; k++) if (k != 2) push_marker(k);
        wait_lanes_idle();
        push_block(2, 20, 40, 900);
        wait_core(5);
        strobe_at_once();
        wait_lanes_idle();
        push_markers();
        wait_lanes_idle();
        wait_frames();

        note("marker later than the grace period closes the following frame");
        configure(32'h0000_4321, 1024, 8);
        strobe_frame();
        for (int k = 0; k < LANES; k++) begin
            push_block(k, 10, 40);
            if (k != 1) push_marker(k);
        end
        strobe_frame();
        push_gap(1, 30);
        push_marker(1);
        push_block(1, 5, 40);
        push_marker(1);
        for (int k = 0; k < LANES; k++) begin
            if (k == 1) continue;
            push_block(k, 10, 40);
            push_marker(k);
        end
        strobe_frame();
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("grace period edges");

        // The late lane sends its events and marker back to back from the strobe's edge, so the marker lands on
        // the last edge of the grace period, on the first edge after it, or on the second.
        note("marker on each edge around the end of the grace period, on every lane");
        foreach (grace_edges[g]) begin
            configure(32'h0000_4321, 1024, grace_edges[g]);
            for (int k = 0; k < LANES; k++) begin
                for (int events = grace_edges[g] - 1; events <= grace_edges[g] + 1; events++) begin
                    wait_slot();
                    strobe_frame();
                    for (int j = 0; j < LANES; j++) begin
                        push_block(j, 6, 40);
                        if (j != k) push_marker(j);
                    end
                    wait_lanes_idle();
                    wait_core(20);
                    if (events > 0) push_block(k, events, 40, 900);
                    push_marker(k);
                    strobe_at_once();
                    for (int j = 0; j < LANES; j++) begin
                        if (j == k) continue;
                        push_block(j, 6, 40);
                        push_marker(j);
                    end
                    wait_lanes_idle();
                    if (lane_record[k] >= 0) push_marker(k);
                    wait_lanes_idle();
                end
            end
        end
        wait_frames();
        check_status("marker around the end of the grace period");

        note("lane held open through two strobes catches up one frame per marker");
        configure(32'h0000_4321, 1024, 1000);
        strobe_frame();
        for (int k = 0; k < LANES; k++) begin
            push_block(k, 10, 40);
            if (k != 1) push_marker(k);
        end
        for (int frame = 0; frame < 2; frame++) begin
            strobe_frame();
            for (int k = 0; k < LANES; k++) begin
                if (k == 1) continue;
                push_block(k, 10, 40);
                push_marker(k);
            end
        end
        wait_lanes_idle();
        for (int frame = 0; frame < 3; frame++) begin
            push_block(1, 10, 40, 300 * frame);
            push_marker(1);
        end
        strobe_frame();
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        configure(32'h0000_4321, 1024, grace);
        check_status("catching up");

        grace_zero_double_close();
        grace_expiry_double_close();
    endtask

    // Time codes and frame numbers (DR4)

    task run_timecode();
        int skips = 0;
        int taken = 0;
        start_run();
        configure(32'h0000_4321, 1024, 24);

        note("DR4: missing strobe");
        strobe_frame();
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_core(40);
        push_blocks(5, 40);
        push_markers();
        strobe_frame();
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("missing strobe");

        note("DR4: doubled strobe");
        strobe_frame();
        push_blocks(6, 40);
        wait_core(20);
        strobe_at_once();
        push_markers();
        push_blocks(6, 40);
        push_markers();
        strobe_frame(32, 3);
        push_blocks(6, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("doubled and long strobes");

        note("DR4: start with strobes running");
        assert_core_reset();
        assert_fab_reset();
        wait_core(4);
        strobe_at_once();
        #(RESET_MIN_NS);
        release_fab_reset();
        release_core_reset();
        for (int i = 0; i < 8; i++) begin
            wait_core((i == 0) ? 4 : 100);
            strobe_at_once();
        end
        for (int frame = 0; frame < 2; frame++) begin
            strobe_frame(100);
            wait_core(2 * int'(fab_settings.grace));
            push_blocks(10, 40);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("strobes running");

        note("DR4: core reset in each part of a frame");
        strobe_frame();
        push_blocks(80, 60);
        wait_core(30);
        pulse_core_reset();
        wait_lanes_idle();
        recover("core reset during ingest");
        strobe_frame();
        push_blocks(80, 60);
        push_markers();
        wait_lanes_idle();
        wait_core(random_range(5, 60));
        pulse_core_reset();
        recover("core reset during the drain");
        downlink_mode = DOWNLINK_RANDOM;
        downlink_percent = 30;
        strobe_frame();
        push_blocks(150, 300);
        push_markers();
        wait_words(random_range(5, 60));
        pulse_core_reset();
        recover("core reset during the downlink transfer");
        wait_core(200);
        pulse_core_reset();
        recover("core reset between frames");

        note("dead lane with the downlink stalled past two strobes");
        configure(32'h0000_4321, 1024, 24);
        downlink_mode = DOWNLINK_STALL;
        for (int frame = 0; frame < 4; frame++) begin
            strobe_frame();
            for (int k = 0; k < 3; k++) begin
                push_block(k, 10, 40);
                push_marker(k);
            end
        end
        wait_lanes_idle();
        wait_core(1500);
        downlink_mode = DOWNLINK_READY;

        // the next strobe lets the dead lane's last frame close by force
        strobe_frame();
        push_gap(3, 3 * 24);
        push_blocks(10, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("dead lane");

        note("DR4: three-frame stall and strobes skipped while the downlink is stalled");
        downlink_mode = DOWNLINK_STALL;
        for (int attempt = 0; attempt < 12 && skips < 2; attempt++) begin
            strobe_frame(40);
            wait_core(24);
            ahb_read(ADDRESS_FRAMES);
            if (int'(ahb_last_data[31:16]) > status_skipped) begin
                model_strobe_undo();
                skips++;
                note($sformatf("strobe with time code %08h skipped", records[last_record].time_code));
                continue;
            end
            taken++;
            if (taken <= 4) push_blocks(20);
            push_markers();
        end
        if (skips == 0) fail("no strobe was skipped with four frames waiting");
        wait_lanes_idle();
        wait_core(200);
        downlink_mode = DOWNLINK_READY;
        wait_frames();
        strobe_frame();
        push_blocks(30);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("after skipped strobes");
    endtask

    // Output queue around resets (DR5)

    function longint last_marker_edge(int index);
        longint edge_index = 0;
        for (int k = 0; k < LANES; k++)
            if (records[index].marker_edge[k] > edge_index) edge_index = records[index].marker_edge[k];
        return edge_index;
    endfunction

    // both outcomes must occur, or the sweep missed the crossing
    function void check_sweep(string name, int first, int second, string first_name, string second_name);
        note($sformatf("%s: %0d %s, %0d %s", name, first, first_name, second, second_name));
        if (first == 0 || second == 0) fail($sformatf("bench: %s did not reach both outcomes", name));
    endfunction

    task run_queue_reset();
        longint target;
        int handoff;
        int swept;
        int first;
        int second;
        start_run();
        configure(32'h0000_3322, 900, 48);

        note("DR5: core reset during a downlink stall");
        downlink_mode = DOWNLINK_READY;
        strobe_frame();
        push_blocks(180, 300);
        push_markers();
        wait_words(20);
        downlink_mode = DOWNLINK_STALL;
        pulse_core_reset();
        settle();
        for (int frame = 0; frame < 2; frame++) begin
            strobe_frame();
            push_blocks(40, 300);
            push_markers();
        end
        wait_lanes_idle();
        wait_core(2000);
        downlink_mode = DOWNLINK_READY;
        wait_frames();
        check_status("core reset during a downlink stall");

        note("DR5: downlink reset with both banks handed");
        downlink_mode = DOWNLINK_STALL;
        for (int frame = 0; frame < 3; frame++) begin
            strobe_frame();
            push_blocks(30, 300);
            push_markers();
        end
        wait_lanes_idle();
        wait_core(1500);
        if (bus.dl_valid !== 1'b1) fail("bench: no frame offered before the downlink reset");
        downlink_mode = DOWNLINK_READY;
        pulse_dl_reset();
        wait_frames();
        frame_burst(1, 30, 60);
        check_status("downlink reset with both banks handed");

        // swap the bank order of the pair with one frame between the rounds
        note("DR5: two frames handed during a long downlink reset leave older first, in both bank orders");
        for (int round = 0; round < 2; round++) begin
            if (round > 0) frame_burst(1, 10, 60);
            stimulus.rst_dl_n = 1'b0;
            for (int frame = 0; frame < 2; frame++) begin
                strobe_frame();
                push_blocks(10, 60);
                push_markers();
            end
            wait_lanes_idle();
            wait_core(800);
            stimulus.rst_dl_n = 1'b1;
            wait_frames();
        end
        check_status("two frames handed during a downlink reset");

        note("queue handoff: calibration");
        frame_burst(1, 6, 60);
        handoff = records[last_record].drain_cycles;
        note($sformatf("first dl_valid %0d cycles after the last marker", handoff));
        if (handoff < 30) begin
            fail("bench: queue handoff not calibrated");
            handoff = 60;
        end

        note("queue handoff: core reset in each cycle");
        first = 0;
        second = 0;
        for (int delay = 0; delay < 30; delay++) begin
            strobe_frame();
            swept = last_record;
            push_blocks(6, 60);
            push_markers();
            wait_lanes_idle();
            target = last_marker_edge(swept) + handoff - 28 + delay;
            while (core_edges < target) @(negedge bus.clk_core);
            pulse_core_reset();
            settle();
            frame_burst(1, 6, 60);
            if (records[swept].received) first++;
            else second++;
        end
        check_sweep("handoff and core reset", first, second, "sent whole", "dropped");

        note("queue handoff: core reset in each cycle during a downlink stall");
        for (int delay = 0; delay < 10; delay++) begin
            downlink_mode = DOWNLINK_READY;
            strobe_frame();
            push_blocks(100, 300);
            push_markers();
            wait_words(10);
            downlink_mode = DOWNLINK_STALL;
            strobe_frame();
            swept = last_record;
            push_blocks(6, 60);
            push_markers();
            wait_lanes_idle();
            target = last_marker_edge(swept) + handoff - 24 + 3 * delay;
            while (core_edges < target) @(negedge bus.clk_core);
            pulse_core_reset();
            settle();
            downlink_mode = DOWNLINK_READY;
            wait_frames();
            frame_burst(1, 6, 60);
        end

        note("queue handoff: downlink reset in each cycle");
        first = 0;
        second = 0;
        for (int delay = 0; delay < 12; delay++) begin
            strobe_frame();
            swept = last_record;
            push_blocks(6, 60);
            push_markers();
            wait_lanes_idle();
            target = last_marker_edge(swept) + handoff - 30 + 3 * delay;
            while (core_edges < target) @(negedge bus.clk_core);
            pulse_dl_reset();
            wait_frames();
            frame_burst(1, 6, 60);
            if (records[swept].received) first++;
            else second++;
        end
        check_sweep("handoff and downlink reset", first, second, "sent whole", "dropped");
        check_status("queue handoff");
    endtask

    // Register map and bus responses (DR6, DR10)

    task frame_burst(int frames, int count = 12, int excess_max = 40);
        for (int frame = 0; frame < frames; frame++) begin
            wait_slot();
            strobe_frame();
            push_blocks(count, excess_max);
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
    endtask

    // a transfer whose address phase ends while another slave holds HREADY high
    task foreign_ready_access(bit write, logic [11:0] address, logic [31:0] data);
        int waits = 0;
        bit error_first = 1'b0;
        logic ready;
        stimulus.hready_override = 1'b1;
        stimulus.hready_forced = 1'b1;
        @(negedge bus.clk_fab);
        stimulus.ahb_hsel = 1'b1;
        stimulus.ahb_haddr = address;
        stimulus.ahb_htrans = 2'b10;
        stimulus.ahb_hwrite = write;
        stimulus.ahb_hsize = 3'd2;
        @(negedge bus.clk_fab);
        stimulus.ahb_hsel = 1'b0;
        stimulus.ahb_htrans = 2'b00;
        stimulus.ahb_hwdata = data;
        stimulus.hready_override = 1'b0;

        // end the data phase at the first rising edge with HREADY high
        while (1) begin
            @(posedge bus.clk_fab);
            ready = bus_hready();
            ahb_last_error = bus.ahb_hresp === 1'b1;
            ahb_last_data = bus.ahb_hrdata;
            if (ready === 1'b1 || waits >= 200) break;
            if (error_first && stimulus.rst_fab_n) fail("ERROR response longer than two cycles");
            error_first = ahb_last_error;
            waits++;
        end
        if (ready !== 1'b1) fail("transfer after a foreign HREADY never completes");
        if (ahb_last_error && !error_first) fail("ERROR response without its first cycle");
    endtask

    task run_regs();
        string accepted;
        logic [31:0] patterns [$];
        logic [31:0] value;
        logic [11:0] unmapped [$];
        logic [11:0] read_only [$];
        int errors_before;
        real start;
        ahb_request_t request;
        start_run();

        note("register reset values");
        read_only = '{ADDRESS_ID, ADDRESS_STATE, ADDRESS_FRAMES, ADDRESS_ECC, ADDRESS_LOSS, ADDRESS_MARKERS,
                      ADDRESS_INGRESS, ADDRESS_DISCARDED, ADDRESS_PROGRESS};
        ahb_check(ADDRESS_ID, BLOCK_ID, "reset value");
        if (ahb_last_waits != 0) fail("ID read has wait states");
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "reset value");
        ahb_check(ADDRESS_BUDGET, 32'h0000_0400, "reset value");
        ahb_check(ADDRESS_GRACE, 32'h0000_0040, "reset value");
        ahb_check(ADDRESS_INJECT, 32'h0000_0000, "reset value");
        ahb_check(ADDRESS_STATE, 32'h0000_0002, "settled");
        if (ahb_last_waits != 0) fail("STATE read has wait states");
        for (int i = 2; i < read_only.size(); i++) begin
            ahb_check(read_only[i], 32'h0, "reset value");
            if (ahb_last_waits < 1 || ahb_last_waits > 40)
                fail($sformatf("core register %03h read with %0d wait states", read_only[i], ahb_last_waits));
        end

        note("register read and write, field masks and clamping");
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_CC00, 32'h0000_0401,
                     32'h0000_0400, 32'h0000_03FF, random_word(), random_word()};
        foreach (patterns[i]) begin
            write_config(ADDRESS_CODE, patterns[i]);
            ahb_check(ADDRESS_CODE, code_image(fab_settings), "CODE");
            write_config(ADDRESS_BUDGET, patterns[i]);
            ahb_check(ADDRESS_BUDGET, {21'h0, fab_settings.budget}, "BUDGET");
            write_config(ADDRESS_GRACE, patterns[i] | 32'h0000_0010);
            ahb_check(ADDRESS_GRACE, {16'h0, fab_settings.grace}, "GRACE");
            ahb_write(ADDRESS_INJECT, patterns[i] & 32'h7FFF_FFFF);
            fab_inject = inject_image(patterns[i]);
            ahb_check(ADDRESS_INJECT, fab_inject, "INJECT");
        end
        write_config(ADDRESS_INJECT, 32'h8000_3C00);
        ahb_check(ADDRESS_INJECT, 32'h0000_3C00, "INJECT arm bit");
        configure(32'h0000_4321, 1024, 64);

        note("read-only registers, unmapped and unaligned addresses, transfer sizes");
        accepted = "";
        foreach (read_only[i]) begin
            ahb_single(1'b1, read_only[i], random_word());
            if (!ahb_last_error) accepted = {accepted, $sformatf(" %03h", read_only[i])};
        end
        if (accepted != "") fail({"writes to read-only registers got OKAY at", accepted});
        ahb_check(ADDRESS_ID, BLOCK_ID, "after a refused write");
        ahb_check(ADDRESS_STATE, 32'h0000_0002, "after a refused write");
        ahb_check(ADDRESS_FRAMES, 32'h0, "after a refused write");

        // list every unmapped or unaligned access that is taken, in one report a kind
        unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h060, 12'h0FC, 12'h100, 12'h400, 12'h804, 12'hFFC,
                    12'h005, 12'h006, 12'h007, 12'h042, 12'h011};
        accepted = "";
        foreach (unmapped[i]) begin
            ahb_single(1'b1, unmapped[i], random_word());
            if (!ahb_last_error) accepted = {accepted, $sformatf(" %03h", unmapped[i])};
        end
        if (accepted != "") fail({"writes to unmapped or unaligned addresses got OKAY at", accepted});
        accepted = "";
        foreach (unmapped[i]) begin
            ahb_single(1'b0, unmapped[i]);
            if (!ahb_last_error) accepted = {accepted, $sformatf(" %03h", unmapped[i])};
        end
        if (accepted != "") fail({"reads of unmapped or unaligned addresses got OKAY at", accepted});
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "after refused writes");
        ahb_check(ADDRESS_BUDGET, 32'h0000_0400, "after refused writes");
        ahb_check(ADDRESS_GRACE, 32'h0000_0040, "after refused writes");

        // restore the registers in case a refused write landed
        write_config(ADDRESS_CODE, 32'h0000_4321);
        write_config(ADDRESS_BUDGET, 32'd1024);
        write_config(ADDRESS_GRACE, 32'd64);
        commit_config();
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            ahb_single(1'b1, ADDRESS_CODE, 32'h0000_0777, 3'(size));
            if (!ahb_last_error) fail($sformatf("write with hsize %0d was accepted", size));
            ahb_single(1'b0, ADDRESS_BUDGET, '0, 3'(size));
            if (!ahb_last_error) fail($sformatf("read with hsize %0d was accepted", size));
        end
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "after refused sizes");

        note("IDLE, BUSY and unselected transfers");
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, 32'h0000_0111, 3'd2, 2'b00));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, 32'h0000_0222, 3'd2, 2'b01));
        request = ahb_request(1'b1, ADDRESS_CODE, 32'h0000_0333);
        request.select = 1'b0;
        ahb_requests.push_back(request);
        ahb_execute();
        foreach (ahb_result_errors[i])
            if (ahb_result_errors[i] || ahb_result_waits[i] != 0) fail($sformatf("idle transfer %0d not a zero-wait OKAY", i));
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "after idle transfers");

        note("bursts and pipelined transfers");
        value = 32'h0000_5376;
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, value));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_BUDGET, 32'd777, 3'd2, 2'b11));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_GRACE, 32'd50, 3'd2, 2'b11));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_INJECT, 32'h0001_0203, 3'd2, 2'b11));
        foreach (ahb_requests[i]) ahb_requests[i].burst = 3'b011;
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_CODE, '0, 3'd2, 2'b11));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_BUDGET, '0, 3'd2, 2'b11));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_GRACE, '0, 3'd2, 2'b11));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_FRAMES, '0));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_INJECT, '0));
        ahb_execute();
        fab_settings = write_grace(write_budget(write_code(fab_settings, value), 32'd777), 32'd50);
        history_push(fab_settings, $realtime - 300.0, $realtime + SETTLE_NS);
        fab_inject = 32'h0001_0203;
        if (ahb_results.size() != 10) fail("bursts lost responses");
        else begin
            foreach (ahb_result_errors[i]) if (ahb_result_errors[i]) fail($sformatf("burst transfer %0d got ERROR", i));
            if (ahb_results[4] !== BLOCK_ID || ahb_results[5] !== code_image(fab_settings) || ahb_results[6] !== 32'd777
                || ahb_results[7] !== 32'd50 || ahb_results[8] !== 32'h0 || ahb_results[9] !== 32'h0001_0203)
                fail($sformatf("burst reads %08h %08h %08h %08h %08h %08h", ahb_results[4], ahb_results[5], ahb_results[6],
                               ahb_results[7], ahb_results[8], ahb_results[9]));
        end
        commit_config();
        frame_burst(2);

        note("read directly after a write");
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, 32'h0000_6243));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_CODE, '0));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_BUDGET, 32'd900));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_STATE, '0));
        ahb_execute();
        fab_settings = write_budget(write_code(fab_settings, 32'h0000_6243), 32'd900);
        history_push(fab_settings, $realtime - 200.0, $realtime + SETTLE_NS);
        if (ahb_results.size() != 4) fail("read after write lost responses");
        else begin
            if (ahb_results[1] !== 32'h0000_6243) fail($sformatf("CODE read after its write gives %08h", ahb_results[1]));
            if (ahb_results[3][0] !== 1'b1) fail("STATE bit 0 clear directly after a configuration write");
        end
        commit_config();

        note("injection armed once");
        inject(0, 3);
        write_config(ADDRESS_CODE, 32'h0000_4321);
        commit_config();
        strobe_frame();
        push_blocks(4, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("one-shot injection");

        note("DR10: four configuration writes on consecutive cycles");
        request = ahb_request(1'b1, ADDRESS_CODE, 32'h0000_2253);
        request.burst = 3'b011;
        ahb_requests.push_back(request);
        request = ahb_request(1'b1, ADDRESS_BUDGET, 32'd60, 3'd2, 2'b11);
        request.burst = 3'b011;
        ahb_requests.push_back(request);
        request = ahb_request(1'b1, ADDRESS_GRACE, 32'd20, 3'd2, 2'b11);
        request.burst = 3'b011;
        ahb_requests.push_back(request);
        request = ahb_request(1'b1, ADDRESS_INJECT, 32'h8000_0701, 3'd2, 2'b11);
        request.burst = 3'b011;
        ahb_requests.push_back(request);
        start = $realtime;
        ahb_execute();
        foreach (ahb_result_errors[i])
            if (ahb_result_errors[i] || ahb_result_waits[i] != 0) fail($sformatf("burst write %0d not a zero-wait OKAY", i));
        fab_settings = write_grace(write_budget(write_code(fab_settings, 32'h0000_2253), 32'd60), 32'd20);
        history_push(fab_settings, start, $realtime + SETTLE_NS);
        fab_inject = inject_image(32'h8000_0701);
        inject_pending = 1'b1;
        inject_value = 32'h8000_0701;
        commit_config();
        ahb_check(ADDRESS_CODE, 32'h0000_2253, "DR10 CODE");
        ahb_check(ADDRESS_BUDGET, 32'd60, "DR10 BUDGET");
        ahb_check(ADDRESS_GRACE, 32'd20, "DR10 GRACE");
        ahb_check(ADDRESS_INJECT, 32'h0000_0701, "DR10 INJECT");
        strobe_frame();
        for (int k = 0; k < LANES; k++) begin
            push_block(k, 50, 70);
            if (k != 3) push_marker(k);
        end
        strobe_frame();
        push_gap(3, 60);
        push_blocks(10, 70);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("DR10");

        note("DR6: core reset alone keeps the written configuration");
        configure(32'h0000_5267, 700, 40);
        assert_core_reset();
        wait_fab(8);
        ahb_read(ADDRESS_STATE);
        if (ahb_last_data[1] !== 1'b0) fail("STATE shows the core out of reset during its reset");
        ahb_read(ADDRESS_ECC, 1'b1);
        ahb_check(ADDRESS_CODE, 32'h0000_5267, "during the core reset");
        ahb_check(ADDRESS_BUDGET, 32'd700, "during the core reset");
        #(RESET_MIN_NS);
        release_core_reset();
        wait_fab(8);
        ahb_check(ADDRESS_ECC, 32'h0, "core register after the core reset");
        settle();
        ahb_check(ADDRESS_STATE, 32'h0000_0002, "after the core reset");
        frame_burst(2, 100, 300);
        check_status("after a core reset");

        note("DR6: fab reset alone restores the defaults");
        configure(32'h0000_2734, 300, 30);
        frame_burst(1, 100, 300);
        pulse_fab_reset();
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "after the fab reset");
        ahb_check(ADDRESS_BUDGET, 32'h0000_0400, "after the fab reset");
        ahb_check(ADDRESS_GRACE, 32'h0000_0040, "after the fab reset");
        ahb_check(ADDRESS_INJECT, 32'h0, "after the fab reset");
        settle();
        frame_burst(2, 100, 300);
        check_status("after a fab reset");

        note("DR6: access in the first cycle after rst_fab_n rises, HREADY from this slave");
        assert_fab_reset();
        #(RESET_MIN_NS);
        @(posedge bus.clk_fab);
        #(1.0);
        release_fab_reset();
        errors_before = ahb_unsolicited;
        ahb_check(ADDRESS_ID, BLOCK_ID, "first cycle after the fab reset");
        if (ahb_unsolicited != errors_before)
            fail("ERROR response after the fab reset though no address phase ended in it");

        note("DR6: write whose address phase ends during rst_fab_n is refused");
        assert_fab_reset();
        wait_fab(3);
        fork
            foreign_ready_access(1'b1, ADDRESS_CODE, 32'h0000_1111);
            begin
                #(RESET_MIN_NS);
                release_fab_reset();
            end
        join
        if (!ahb_last_error) fail("write whose address phase ended during the fab reset got OKAY");
        ahb_check(ADDRESS_CODE, 32'h0000_4321, "after a write lost in the fab reset");

        note("DR6: address phase ending in the two cycles after rst_fab_n rises is refused");
        for (int delay = 0; delay < 2; delay++) begin
            assert_fab_reset();
            #(RESET_MIN_NS);
            @(posedge bus.clk_fab);
            #(1.0);
            release_fab_reset();
            if (delay > 0) @(posedge bus.clk_fab);
            foreign_ready_access(1'b1, ADDRESS_CODE, 32'h0000_2222);
            if (!ahb_last_error) fail($sformatf("write ending %0d cycles after the fab reset got OKAY", delay + 1));
            ahb_check(ADDRESS_CODE, 32'h0000_4321, "after a write in the fab reset window");
        end

        note("address phase after that window is taken");
        pulse_fab_reset();
        wait_fab(4);
        foreign_ready_access(1'b1, ADDRESS_CODE, 32'h0000_3333);
        if (ahb_last_error) fail("write after the fab reset window got ERROR");
        fab_settings = write_code(fab_settings, 32'h0000_3333);
        history_push(fab_settings, $realtime - 100.0, $realtime + SETTLE_NS);
        ahb_check(ADDRESS_CODE, 32'h0000_3333, "write after the fab reset window");
        commit_config();

        note("configuration write while a frame opens, in each cycle");
        for (int delay = 0; delay < 14; delay++) begin
            wait_slot();
            wait_lanes_idle();
            write_config(ADDRESS_CODE, (delay % 2) ? 32'h0000_3120 : 32'h0000_2415);
            wait_core(delay);
            strobe_at_once();
            push_blocks(8, 40);
            push_markers();
            wait_lanes_idle();
        end
        wait_frames();
        commit_config();
        check_status("configuration sweep");

        regs_clear();
    endtask

    // SEC-DED, order errors and overflow (DR7)

    task run_ecc();
        int row = 0;
        int pairs [6][3] = '{'{0, 1, 0}, '{10, 39, 1}, '{40, 47, 2}, '{3, 45, 3}, '{20, 21, 0}, '{39, 40, 1}};
        start_run();
        configure(32'h0000_B211);
        note("SEC-DED: single-bit error in each of the 48 bits");
        strobe_frame();
        for (int position = 0; position < 48; position++) begin
            inject(position % 4, position);
            push_event(position % 4, row, random_range(0, 1023), random_range(0, 300));
            row++;
            wait_lanes_idle();
            wait_core(6);
        end

        // bit numbers of 48 and above flip nothing
        inject(0, 50);
        push_event(0, row++, 7, 9);
        wait_lanes_idle();
        inject(1, 60, 5, 1'b1);
        push_event(1, row++, 8, 10);
        wait_lanes_idle();
        inject(2, 2, 55, 1'b1);
        push_event(2, row++, 9, 11);
        wait_lanes_idle();
        inject(3, 48, 63, 1'b1);
        push_event(3, row++, 10, 12);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("single-bit errors");

        note("SEC-DED: double-bit errors");
        strobe_frame();
        row = 0;
        foreach (pairs[i]) begin
            push_event(pairs[i][2], row++, 100, 5);
            wait_lanes_idle();
            inject(pairs[i][2], pairs[i][0], pairs[i][1], 1'b1);
            push_event(pairs[i][2], row++, 200, 6);
            wait_lanes_idle();
            wait_core(6);
        end
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("double-bit errors");

        note("DR7: uncorrectable word as a lane's only word");
        strobe_frame();
        push_block(0, 20, 30);
        push_block(2, 20, 30);
        push_block(3, 20, 30);
        inject(1, 4, 30, 1'b1);
        push_event(1, 300, 5, 10);
        push_markers();

        note("DR7: uncorrectable word as a lane's first word");
        strobe_frame();
        inject(2, 0, 47, 1'b1);
        push_blocks(30, 30);
        push_markers();

        note("DR7: uncorrectable word as a lane's last word");
        strobe_frame();
        push_blocks(29, 30);
        wait_lanes_idle();
        inject(3, 12, 13, 1'b1);
        push_event(3, block_row + 1, 0, 20);
        push_markers();

        note("DR7: uncorrectable word as the frame's only word");
        strobe_frame();
        inject(0, 7, 8, 1'b1);
        push_event(0, 10, 10, 5);
        push_markers();
        wait_lanes_idle();
        wait_frames();

        note("DR7: head FIFO depth plus two drops over three frames");
        for (int frame = 0; frame < 3; frame++) begin
            strobe_frame();
            for (int k = 0; k < LANES; k++) begin
                push_block(k, 8, 30);
                wait_lanes_idle();
                inject(k, 1 + k, 30 + frame, 1'b1);
                push_event(k, block_row + 1, 3, 7);
                push_event(k, block_row + 1, 4, 8);
                wait_lanes_idle();
            end
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        check_status("uncorrectable words");

        note("order errors");
        strobe_frame();
        push_event(0, 5, 5, 3);
        push_event(0, 5, 5, 4);
        push_event(0, 4, 900, 5);
        push_event(0, 5, 6, 6);
        push_event(1, 0, 0, 7);
        push_event(1, 0, 1, 8);
        wait_lanes_idle();
        for (int k = 0; k < LANES; k++) push_event(k, 20, 20, 9);
        wait_lanes_idle();
        for (int k = 0; k < LANES; k++) push_event(k, 19, 0, 10);
        wait_lanes_idle();
        for (int k = 0; k < LANES; k++) push_event(k, 20, 21, 11);
        push_event(2, 30, 7, 12);
        push_event(3, 30, 7, 13);
        push_event(2, 30, 8, 14);
        push_event(3, 30, 8, 14);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("order errors");

        note("257th and later events of a lane");
        strobe_frame();
        push_block(0, 260, 30);
        push_block(1, 256, 30);
        push_block(2, 3, 30);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("overflow");
        ecc_every_lane();
        ecc_uncorrectable_under_stall();

        injection_across_fab_reset();
        injection_rearmed_in_burst();
    endtask

    // Resets in mid-traffic and at the minimum length

    task wait_words(int count, int limit = 100000);
        int waited = 0;
        while (dl_words.size() < count && waited < limit) begin
            @(negedge bus.clk_core);
            waited++;
        end
        if (dl_words.size() < count) fail($sformatf("downlink did not reach word %0d of a frame", count));
    endtask

    task recover(string where);
        settle();
        downlink_mode = DOWNLINK_READY;
        frame_burst(2, 30, 60);
        check_status(where);
    endtask

    task run_resets();
        int errors_before;
        start_run();
        configure(32'h0000_3322, 900, 48);

        // repeat at other random points of the traffic
        for (int round = 0; round < 3; round++) begin
            note("core reset alone in mid-traffic, at the minimum length");
            frame_burst(1, 40, 60);
            strobe_frame();
            push_blocks(100, 60);
            wait_core(random_range(20, 80));
            pulse_core_reset();
            wait_lanes_idle();
            recover("core reset in mid-traffic");

            note("fab reset alone in mid-traffic, at the minimum length");
            configure(32'h0000_3322, 900, 48);
            strobe_frame();
            push_blocks(100, 60);
            wait_core(random_range(20, 80));
            pulse_fab_reset();
            push_markers();
            wait_lanes_idle();
            recover("fab reset in mid-traffic");

            note("downlink reset alone in mid-traffic, at the minimum length");
            downlink_mode = DOWNLINK_RANDOM;
            downlink_percent = 50;
            strobe_frame();
            push_blocks(150, 300);
            push_markers();
            strobe_frame();
            push_blocks(40, 300);
            push_markers();
            wait_words(random_range(5, 40));
            pulse_dl_reset();
            wait_lanes_idle();
            recover("downlink reset in mid-traffic");

            note("all resets together at the minimum length, in mid-traffic");
            strobe_frame();
            push_blocks(60, 60);
            push_markers();
            strobe_frame();
            push_blocks(60, 60);
            wait_core(random_range(10, 200));
            pulse_all_resets();
            wait_lanes_idle();
            recover("all resets together");
        end

        note("resets with test_mode high reach each domain directly");
        stimulus.test_mode = 1'b1;
        wait_core(3);
        pulse_core_reset();
        wait_core(4);
        pulse_fab_reset();
        settle();
        downlink_mode = DOWNLINK_STALL;
        strobe_frame();
        push_blocks(20, 60);
        push_markers();
        wait_lanes_idle();
        wait_core(1000);
        if (bus.dl_valid !== 1'b1) fail("bench: no frame offered before the downlink reset in test mode");
        pulse_dl_reset();
        wait_dl(4);
        stimulus.test_mode = 1'b0;
        recover("resets in test mode");

        note("access in the first cycle after each reset ends");
        assert_core_reset();
        #(RESET_MIN_NS);
        push_event(0, 5, 5, 5);
        push_marker(1);
        @(posedge bus.clk_core);
        #(0.5);
        release_core_reset();
        wait_lanes_idle();
        settle();
        check_status("lane transfer in the first cycle after the core reset");
        frame_burst(1, 20, 60);
        assert_fab_reset();
        #(RESET_MIN_NS);
        @(posedge bus.clk_fab);
        #(0.5);
        release_fab_reset();
        errors_before = ahb_unsolicited;
        ahb_check(ADDRESS_GRACE, 32'h0000_0040, "first cycle after the fab reset");
        if (ahb_unsolicited != errors_before) fail("ERROR response after the fab reset though no address phase ended in it");
        downlink_mode = DOWNLINK_STALL;
        for (int frame = 0; frame < 2; frame++) begin
            strobe_frame();
            push_blocks(20, 60);
            push_markers();
        end
        wait_lanes_idle();
        wait_core(1000);
        downlink_mode = DOWNLINK_READY;
        stimulus.rst_dl_n = 1'b0;
        #(RESET_MIN_NS);
        @(posedge bus.clk_dl);
        #(0.5);
        stimulus.rst_dl_n = 1'b1;
        @(negedge bus.clk_dl);
        if (bus.dl_valid !== 1'b0) fail("dl_valid high in the first cycle after the downlink reset");
        wait_frames();
        recover("first cycle after each reset");

        resets_clear();
        resets_downlink_bypass();
        fab_reset_in_idle_data_phase();
        core_reads_after_fab_reset();
    endtask

    // Each cycle of the transfers between clocks

    task run_crossings();
        logic [31:0] value;
        int first;
        int second;
        int unsolicited;
        start_run();

        note("configuration handshake: core reset in each cycle");
        for (int delay = 0; delay < 16; delay++) begin
            value = {16'h0, 4'(delay % 12), 4'((delay + 5) % 12), 1'b0, 3'(delay), 1'b0, 3'(delay + 3)};
            write_config(ADDRESS_CODE, value);
            wait_core(delay);
            pulse_core_reset();
            settle();
            frame_burst(1, 10, 60);
        end

        note("configuration handshake: fab reset in each cycle");
        for (int delay = 0; delay < 10; delay++) begin
            value = {16'h0, 4'((delay + 2) % 12), 4'(delay % 12), 1'b0, 3'(delay + 1), 1'b0, 3'(delay)};
            write_config(ADDRESS_CODE, value);
            wait_core(delay);
            pulse_fab_reset();
            settle();
            frame_burst(1, 10, 60);
        end
        check_status("configuration handshake");

        note("status snapshot: core reset in each cycle");
        first = 0;
        second = 0;
        for (int delay = 0; delay < 14; delay++) begin
            frame_burst(1, 10, 60);
            fork
                ahb_single(1'b0, ADDRESS_FRAMES);
                begin
                    wait_fab(1);
                    wait_core(delay);
                    pulse_core_reset();
                end
            join
            if (ahb_last_error) first++;
            else second++;
            if (!ahb_last_error && ahb_last_data !== 32'h1)
                fail($sformatf("snapshot cut by a core reset returned %08h", ahb_last_data));
            settle();
            ahb_check(ADDRESS_FRAMES, 32'h0, "after the snapshot cut by a core reset");
        end
        check_sweep("snapshot and core reset", first, second, "ERROR", "OKAY");

        note("status snapshot: fab reset in each cycle");
        first = 0;
        second = 0;
        frame_burst(1, 10, 60);
        for (int delay = 0; delay < 14; delay++) begin
            unsolicited = ahb_unsolicited;
            fork
                ahb_single(1'b0, ADDRESS_FRAMES);
                begin
                    wait_fab(1);
                    wait_core(delay);
                    pulse_fab_reset();
                end
            join
            if (ahb_last_error) first++;
            else second++;
            if (!ahb_last_error && ahb_last_data !== 32'h1)
                fail($sformatf("snapshot cut by a fab reset returned %08h", ahb_last_data));

            // An address phase held through the reset has not ended, so no ERROR may come before its own response
            if (ahb_unsolicited != unsolicited)
                fail($sformatf("ERROR response on the idle bus around a fab reset at step %0d of a read", delay));

            ahb_check(ADDRESS_FRAMES, 32'h1, "after the snapshot cut by a fab reset");
        end
        check_sweep("snapshot and fab reset", first, second, "ERROR", "OKAY");
        settle();

        crossings_clear();
    endtask

    // Counter clear (CLEAR)

    // a frame with an order error, then an early marker and a discarded event
    task quiet_counts();
        strobe_frame();
        push_blocks(4, 40);
        push_event(0, 0, 0, 3);
        push_markers();
        wait_lanes_idle();
        push_marker(1);
        push_event(2, 7, 7, 3);
        wait_lanes_idle();
        wait_frames();
    endtask

    // every status counter but the truncation count above zero
    task fill_counters();
        int skips = 0;
        configure(32'h0000_4321, 4, 24);

        // ECC errors, throttle drops, an order error and an overflow, with lane 3 closed by force
        strobe_frame();
        push_blocks(6, 40);
        wait_lanes_idle();
        inject(0, 9);
        push_event(0, 900, 1, 7);
        wait_lanes_idle();
        inject(1, 2, 30, 1'b1);
        push_event(1, 900, 2, 7);
        push_event(2, 0, 0, 5);
        push_block(3, 258, 20, 800);
        for (int k = 0; k < 3; k++) push_marker(k);
        strobe_frame();
        push_gap(3, 3 * 24);
        push_blocks(4, 40);
        push_markers();
        wait_lanes_idle();

        // early marker and discarded event on closed lanes
        push_marker(1);
        push_event(2, 10, 10, 3);
        wait_lanes_idle();
        wait_frames();

        // skipped strobe, with four frames waiting behind a stalled downlink
        downlink_mode = DOWNLINK_STALL;
        for (int attempt = 0; attempt < 12 && skips == 0; attempt++) begin
            strobe_frame(40);
            wait_core(24);
            ahb_read(ADDRESS_FRAMES);
            if (int'(ahb_last_data[31:16]) > status_skipped - clear_high[0]) begin
                model_strobe_undo();
                skips++;
            end else begin
                push_blocks(2, 40);
                push_markers();
            end
        end
        if (skips == 0) fail("bench: no strobe was skipped with four frames waiting");
        wait_lanes_idle();
        downlink_mode = DOWNLINK_READY;
        wait_frames();
        configure(32'h0000_4321, 1024, 64);
    endtask

    task regs_clear();
        logic [31:0] value;
        logic [31:0] held;

        note("CLEAR reads zero");
        ahb_check(ADDRESS_CLEAR, 32'h0, "CLEAR");
        if (ahb_last_waits != 0) fail("CLEAR read has wait states");

        note("CLEAR: each pair alone, with bits 31:6 set at random");
        fill_counters();
        check_status("counts before the clears");
        for (int pair = 0; pair < PAIRS; pair++) begin
            held = expected_pair(pair);
            if (held[15:0] == 0 || (held[31:16] == 0 && pair != 2 && pair != 5))
                fail($sformatf("bench: %s holds %08h before its clear", pair_name(pair), held));
            value = (random_word() & 32'hFFFF_FFC0) | (32'd1 << pair);
            clear_counters(value);
            check_status($sformatf("CLEAR %08h", value));
        end
        frame_burst(1, 6, 40);
        check_status("frame after the clears");

        note("CLEAR: every pair at once, with CLEAR and STATE read directly after the write");
        fill_counters();
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'hFFFF_FFFF));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_CLEAR, '0));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_STATE, '0));
        ahb_execute();
        if (ahb_results.size() != 3) begin
            fail("CLEAR write and reads lost responses");
        end else begin
            foreach (ahb_result_errors[i])
                if (ahb_result_errors[i] || ahb_result_waits[i] != 0)
                    fail($sformatf("transfer %0d not a zero-wait OKAY", i));
            if (ahb_results[1] !== 32'h0) fail($sformatf("CLEAR read after its write gives %08h", ahb_results[1]));
            if (ahb_results[2][0] !== 1'b1) fail("STATE bit 0 clear after a CLEAR write");
        end
        commit_config();
        model_clear(6'h3F);
        check_status("CLEAR of every pair");
        quiet_counts();
        check_status("counts after the clear of every pair");

        note("CLEAR: bits 31:6 alone and refused sizes clear nothing");
        ahb_write(ADDRESS_CLEAR, 32'hFFFF_FFC0);
        commit_config();
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ahb_single(1'b1, ADDRESS_CLEAR, 32'h0000_003F, 3'(size));
                if (!ahb_last_error) fail($sformatf("CLEAR write with hsize %0d was accepted", size));
            end
        end
        write_config(ADDRESS_CODE, code_image(fab_settings));
        commit_config();
        check_status("CLEAR without pair bits");

        note("CLEAR: writes while a transfer is pending add up");
        quiet_counts();
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0010));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0020));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0008));
        ahb_execute();
        foreach (ahb_result_errors[i]) if (ahb_result_errors[i]) fail($sformatf("write %0d got ERROR", i));
        commit_config();
        model_clear(6'h38);
        check_status("three CLEAR writes in a row");

        note("CLEAR: write in each cycle after a configuration write");
        for (int gap = 0; gap < 4; gap++) begin
            push_event(gap, 20, 20, 1);
            push_event(3 - gap, 21, 21, 1);
            wait_lanes_idle();
            wait_core(8);
            ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
            for (int i = 0; i < gap; i++) ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0, 3'd2, 2'b00));
            ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0020));
            ahb_execute();
            commit_config();
            model_clear(6'h20);
            ahb_check(ADDRESS_DISCARDED, 32'h0, $sformatf("CLEAR %0d idle cycles after a CODE write", gap));
        end

        note("CLEAR: armed injection in the same transfer acts once");
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_INJECT, 32'h8000_0701));
        ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0002));
        ahb_execute();
        fab_inject = inject_image(32'h8000_0701);
        inject_pending = 1'b1;
        inject_value = 32'h8000_0701;
        commit_config();
        model_clear(6'h02);
        frame_burst(1, 6, 40);
        check_status("injection armed with a clear");
        clear_counters(32'h0000_0008);
        frame_burst(1, 6, 40);
        check_status("clear after the injection");

        note("CLEAR: the resend after a fab reset carries no clear");
        quiet_counts();
        pulse_fab_reset();
        settle();
        check_status("resend after a fab reset");

        note("CLEAR: the resend after a core reset carries no clear");
        clear_counters(32'h0000_0020);
        assert_core_reset();
        #(RESET_MIN_NS);
        for (int i = 0; i < 20; i++)
            for (int k = 0; k < LANES; k++) push_event(k, 30, i, 1);
        release_core_reset();
        wait_lanes_idle();
        settle();
        check_status("resend after a core reset");

        note("CLEAR: saturated DISCARDED restarts");
        for (int i = 0; i < 16400; i++)
            for (int k = 0; k < LANES; k++) push_data(k, {10'd40, 10'(i), 20'd0});
        wait_lanes_idle();
        wait_core(8);
        ahb_check(ADDRESS_DISCARDED, 32'h0000_FFFF, "saturated");
        clear_counters(32'h0000_0020);
        push_event(1, 41, 1, 1);
        wait_lanes_idle();
        wait_core(8);
        check_status("DISCARDED after its saturation and clear");
    endtask

    // Clears around resets

    // what a fab reset sweep saw of a clear of FRAMES, MARKERS, INGRESS and DISCARDED
    int fab_sweep_kept;
    int fab_sweep_cleared;

    // Compare the pairs that the clear selected with their counts before it, all kept or all cleared, and bring the
    // model along. A clear still armed at the reset must be dropped.
    task check_clear_outcome(logic [5:0] pairs, logic [31:0] held [PAIRS], bit armed, string where);
        int kept = 0;
        int cleared = 0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (pairs[pair]) begin
                ahb_read(pair_address(pair));
                if (ahb_last_data == held[pair]) kept++;
                else if (ahb_last_data == 32'h0) cleared++;
                else fail($sformatf("%s: %s reads %08h, neither its count %08h nor cleared", where, pair_name(pair),
                                    ahb_last_data, held[pair]));
            end
        end
        if (kept > 0 && cleared > 0) fail($sformatf("%s: %0d pairs kept and %0d cleared", where, kept, cleared));
        if (armed && cleared > 0) fail($sformatf("%s: a clear armed at the fab reset acted", where));
        if (cleared > 0) begin
            model_clear(pairs);
            fab_sweep_cleared++;
        end else begin
            fab_sweep_kept++;
        end
        check_status(where);
    endtask

    // A stream of discarded events from the core's release, with a CLEAR write in the first clk_fab cycle after it
    // if asked. The clear's take falls inside the stream, so DISCARDED must keep at least what came after the STATE
    // read that showed the transfer done, and may lose the rest.
    task stream_after_release(int events, bit write_clear, output int lost);
        int high;
        int at_commit;
        int total;
        for (int i = 0; i < events; i++)
            for (int k = 0; k < LANES; k++) push_event(k, 50, i, 1);
        release_core_reset();
        if (write_clear) ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
        commit_config();
        pair_totals(5, at_commit, high);
        wait_lanes_idle();
        wait_core(16);
        pair_totals(5, total, high);
        ahb_read(ADDRESS_DISCARDED);
        lost = total - int'(ahb_last_data[15:0]);
        if (lost < 0 || int'(ahb_last_data[15:0]) < total - at_commit)
            fail($sformatf("DISCARDED reads %0d after the core reset, %0d counted and %0d after the transfer ended",
                           ahb_last_data[15:0], total, total - at_commit));
        clear_low[5] = lost;
    endtask

    task resets_clear();
        logic [31:0] held [PAIRS];
        int lost;
        int lost_least = 1 << 30;
        int lost_most = 0;
        int lost_sweeps = 0;

        note("CLEAR: fab reset in each cycle after the write, alone and behind a CODE write");
        fab_sweep_kept = 0;
        fab_sweep_cleared = 0;
        for (int round = 0; round < 2; round++) begin
            for (int delay = 0; delay < 14; delay += round + 1) begin
                quiet_counts();
                for (int pair = 0; pair < PAIRS; pair++) held[pair] = expected_pair(pair);
                if (round > 0) ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CODE, code_image(fab_settings)));
                ahb_requests.push_back(ahb_request(1'b1, ADDRESS_CLEAR, 32'h0000_0039));
                // The held copy loads from the working copy at an edge after the write's data phase, so the clear
                // is still armed when the reset falls directly after that phase.
                ahb_execute();
                wait_core(delay);
                pulse_fab_reset();
                settle();
                ahb_read(ADDRESS_STATE);
                if (ahb_last_data[0] !== 1'b0) fail("STATE bit 0 still set after the fab reset settled");
                check_clear_outcome(6'h39, held, delay == 0,
                                    $sformatf("fab reset %0d cycles after the CLEAR write", delay));
            end
        end
        check_sweep("CLEAR and fab reset", fab_sweep_kept, fab_sweep_cleared, "kept", "cleared");

        note("CLEAR: core reset in each cycle after the write");
        for (int delay = 0; delay < 14; delay++) begin
            ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
            wait_core(delay);
            assert_core_reset();
            #(RESET_MIN_NS);
            stream_after_release(30, 1'b0, lost);
            if (lost > 0) lost_sweeps++;
            if (lost < lost_least) lost_least = lost;
            if (lost > lost_most) lost_most = lost;
            check_status($sformatf("core reset %0d cycles after the CLEAR write", delay));
        end
        note($sformatf("CLEAR and core reset: %0d of 14 lost counts after the release, %0d to %0d", lost_sweeps,
                       lost_least, lost_most));

        note("CLEAR: armed behind a pending transfer while the core is in reset");
        assert_core_reset();
        wait_fab(8);
        write_config(ADDRESS_CODE, 32'h0000_3322);
        ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
        ahb_check(ADDRESS_CLEAR, 32'h0, "CLEAR armed in the core reset");
        for (int i = 0; i < 4; i++) begin
            ahb_read(ADDRESS_STATE);
            if (ahb_last_data[1:0] !== 2'b01) fail($sformatf("STATE reads %08h with a clear pending in the core reset",
                                                            ahb_last_data));
            wait_fab(10);
        end
        stream_after_release(40, 1'b0, lost);
        if (lost == 0) fail("clear armed during the core reset did not act after the release");
        note($sformatf("clear armed during the core reset took %0d counts made after the release", lost));
        check_status("clear armed during the core reset");

        note("CLEAR: write in the first cycle after the core reset");
        assert_core_reset();
        #(RESET_MIN_NS);
        @(posedge bus.clk_fab);
        #(0.5);
        stream_after_release(40, 1'b1, lost);
        note($sformatf("clear written as the core left reset took %0d counts", lost));
        check_status("CLEAR in the first cycle after the core reset");

        note("CLEAR: write in the first cycle after the fab reset, from another slave's HREADY");
        quiet_counts();
        assert_fab_reset();
        #(RESET_MIN_NS);
        @(posedge bus.clk_fab);
        #(1.0);
        release_fab_reset();
        foreign_ready_access(1'b1, ADDRESS_CLEAR, 32'h0000_003F);
        if (!ahb_last_error) fail("CLEAR write in the first cycle after the fab reset got OKAY");
        settle();
        check_status("CLEAR refused after the fab reset");

        note("CLEAR: write in the first cycle after the fab reset, with HREADY from this slave");
        quiet_counts();
        assert_fab_reset();
        #(RESET_MIN_NS);
        @(posedge bus.clk_fab);
        #(1.0);
        release_fab_reset();
        ahb_write(ADDRESS_CLEAR, 32'h0000_0020);
        commit_config();
        model_clear(6'h20);
        check_status("CLEAR held by this slave's HREADY after the fab reset");

        note("CLEAR: write after the two reset cycles");
        pulse_fab_reset();
        wait_fab(4);
        foreign_ready_access(1'b1, ADDRESS_CLEAR, 32'h0000_003F);
        if (ahb_last_error) fail("CLEAR write after the fab reset window got ERROR");
        commit_config();
        model_clear(6'h3F);
        check_status("CLEAR after the fab reset window");
    endtask

    // Counts that meet the take of a clear

    typedef enum {
        SWEEP_DISCARDED,
        SWEEP_INGRESS,
        SWEEP_MARKERS,
        SWEEP_FRAMES,
        SWEEP_SKIPPED,
        SWEEP_ECC,
        SWEEP_LOSS
    } sweep_kind_t;

    // idle bus cycles between a CLEAR write and a status read taken in the clear's cycle
    int snapshot_gap = 0;
    int ingress_row = 0;

    function int sweep_pair(sweep_kind_t kind);
        case (kind)
            SWEEP_DISCARDED: return 5;
            SWEEP_INGRESS: return 4;
            SWEEP_MARKERS: return 3;
            SWEEP_ECC: return 1;
            SWEEP_LOSS: return 2;
            default: return 0;
        endcase
    endfunction

    // the sweeps that count in both halves of their pair
    function bit sweep_both(sweep_kind_t kind);
        return kind == SWEEP_INGRESS || kind == SWEEP_MARKERS || kind == SWEEP_ECC || kind == SWEEP_SKIPPED;
    endfunction

    // small frame for the counters of the drain, whose last marker is held back unless complete
    task sweep_frame(sweep_kind_t kind, bit complete);
        strobe_frame();
        push_blocks(4, 40);
        if (kind == SWEEP_ECC) begin
            wait_lanes_idle();
            inject(0, 11);
            push_event(0, 900, 10, 5);
            wait_lanes_idle();
            inject(1, 4, 20, 1'b1);
            push_event(1, 900, 11, 6);
        end
        for (int k = 0; k < LANES; k++) if (complete || k != 3) push_marker(k);
        wait_lanes_idle();
        if (complete) wait_frames();
    endtask

    // counts before the window, so that the snapshot has something to lose
    task sweep_prepare(sweep_kind_t kind);
        logic [31:0] held = expected_pair(sweep_pair(kind));
        case (kind)
            SWEEP_DISCARDED: push_event(3, 1, 1, 2);
            SWEEP_INGRESS: begin
                push_event(0, ingress_row, 0, 4);
                push_event(1, 1023, 1023, 4);
            end
            SWEEP_MARKERS: begin
                do begin
                    strobe_frame();
                    for (int k = 0; k < LANES; k++) begin
                        push_block(k, 3, 40);
                        if (k != 2) push_marker(k);
                    end
                    wait_lanes_idle();
                    held = expected_pair(3);
                end while (held[15:0] == 0);
                push_marker(1);
            end
            SWEEP_SKIPPED: begin
                if (held[31:16] == 0) begin
                    strobe_frame(40);
                    model_strobe_undo();
                end
            end
            default: if (held[15:0] == 0 || (kind == SWEEP_ECC && held[31:16] == 0)) sweep_frame(kind, 1'b1);
        endcase
        wait_lanes_idle();
        wait_core(8);
    endtask

    task sweep_trigger(sweep_kind_t kind, int step);
        case (kind)
            SWEEP_DISCARDED: for (int k = 0; k <= step % LANES; k++) push_event(k, 2, 2, 1);
            SWEEP_INGRESS: begin
                push_event(0, ingress_row, 0, 4);
                push_event(1, 1023, 1023, 4);
            end
            SWEEP_MARKERS: begin
                push_marker(0);
                strobe_at_once();
            end
            SWEEP_SKIPPED: begin
                strobe_at_once();
                model_strobe_undo();
            end
            default: push_marker(3);
        endcase
    endtask

    task sweep_finish(sweep_kind_t kind);
        if (kind == SWEEP_MARKERS)
            for (int k = 0; k < LANES; k++) if (k != 2) push_marker(k);
        wait_lanes_idle();
        if (kind == SWEEP_FRAMES || kind == SWEEP_ECC || kind == SWEEP_LOSS) wait_frames();
        wait_core(16);
    endtask

    // One clear of the kind's pair, with its stimulus delay clk_core cycles and the CLEAR write lead clk_fab cycles
    // after a common start. The status read that follows the write is taken in the clear's cycle, so the counts
    // that it reads and the counts left after the clear must add up to every count made.
    task sweep_probe(sweep_kind_t kind, int lead, int delay, output int left, output int made);
        int pair = sweep_pair(kind);
        int low_before;
        int high_before;
        int low_after;
        int high_after;
        logic [31:0] held;
        logic [31:0] snapshot;
        logic [31:0] expected;

        sweep_prepare(kind);
        held = expected_pair(pair);
        if (held[15:0] == 0 && kind != SWEEP_SKIPPED || held[31:16] == 0 && sweep_both(kind))
            fail($sformatf("bench: %s holds %08h before its clear", pair_name(pair), held));
        pair_totals(pair, low_before, high_before);
        if (kind == SWEEP_FRAMES || kind == SWEEP_ECC || kind == SWEEP_LOSS) sweep_frame(kind, 1'b0);

        @(negedge bus.clk_fab);
        fork
            begin
                wait_fab(lead);
                clear_and_read(32'd1 << pair, pair, snapshot_gap, snapshot);
            end
            begin
                wait_core(delay);
                sweep_trigger(kind, delay);
            end
        join
        sweep_finish(kind);
        commit_config();
        model_clear_seen(pair, snapshot);

        // no frame reaches the queue while the downlink is stalled
        ahb_read(pair_address(pair));
        expected = expected_pair(pair);
        if (kind == SWEEP_SKIPPED) expected[15:0] = 16'h0;
        pair_totals(pair, low_after, high_after);

        // take the count read as the model's after a miss, so that each step is judged alone
        if (!ahb_last_error && ahb_last_data !== expected) begin
            fail($sformatf("%s reads %08h after a clear at step %0d, snapshot %08h, expected %08h", pair_name(pair),
                           ahb_last_data, delay, snapshot, expected));
            clear_low[pair] = low_after - int'(ahb_last_data[15:0]);
            clear_high[pair] = high_after - int'(ahb_last_data[31:16]);
        end
        made = low_after - low_before + high_after - high_before;
        left = int'(ahb_last_data[15:0]) + int'(ahb_last_data[31:16]);
    endtask

    // Move the stimulus across the take, bisecting for the step where counts start to land after it, then take every
    // step from just before there until every count lands after it.
    task sweep_take(sweep_kind_t kind, int lead, int span);
        int low = 0;
        int high = span;
        int middle;
        int left;
        int made;
        int earlier = 0;
        int split = 0;
        int after = 0;
        int whole = 0;
        string name = pair_name(sweep_pair(kind));

        sweep_probe(kind, lead, low, left, made);
        if (left != 0) fail($sformatf("bench: %s sweep starts after the take", name));
        sweep_probe(kind, lead, high, left, made);
        if (left != made) fail($sformatf("bench: %s sweep ends before the take", name));
        while (high - low > 1) begin
            middle = (low + high) / 2;
            sweep_probe(kind, lead, middle, left, made);
            if (left == 0) low = middle;
            else high = middle;
        end
        for (int step = low - 3; step < low + 80 && whole < 4; step++) begin
            sweep_probe(kind, lead, step, left, made);
            if (left == 0) earlier++;
            else if (left == made) after++;
            else split++;
            if (left == made) whole++;
        end
        note($sformatf("%s: take first reached at step %0d, %0d steps before, %0d split, %0d after", name, high,
                       earlier, split, after));
        if (earlier == 0 || after == 0) fail($sformatf("bench: %s sweep did not reach both sides of the take", name));
    endtask

    // Discard on every lane in every cycle across the window. The read is taken in the clear's cycle exactly when
    // the counts it reads and the counts left add up to all of them.
    task find_snapshot_gap();
        int low_before;
        int high_before;
        int low_after;
        int high_after;
        logic [31:0] held;
        logic [31:0] snapshot;
        bit found = 1'b0;

        for (int gap = 0; gap < 3 && !found; gap++) begin
            push_event(3, 1, 1, 2);
            wait_lanes_idle();
            wait_core(8);
            held = expected_pair(5);
            pair_totals(5, low_before, high_before);
            @(negedge bus.clk_fab);
            for (int i = 0; i < 60; i++)
                for (int k = 0; k < LANES; k++) push_event(k, 3, i, 1);
            wait_fab(2);
            clear_and_read(32'h0000_0020, 5, gap, snapshot);
            wait_lanes_idle();
            wait_core(16);
            commit_config();
            ahb_read(ADDRESS_DISCARDED);
            pair_totals(5, low_after, high_after);
            note($sformatf("read %0d cycles after the CLEAR write: %0d before the clear, %0d after, %0d held, %0d made",
                           gap + 1, snapshot[15:0], ahb_last_data[15:0], held[15:0], low_after - low_before));
            if (int'(snapshot[15:0]) + int'(ahb_last_data[15:0]) == int'(held[15:0]) + low_after - low_before) begin
                found = 1'b1;
                snapshot_gap = gap;
            end
            clear_low[5] = low_after - int'(ahb_last_data[15:0]);
        end
        if (!found) fail("no status read after a CLEAR write was taken in the clear's cycle with every count kept");
    endtask

    // random frames with late, lost and extra markers until the clears are done
    bit traffic_stop;

    task clear_traffic();
        bit late [LANES];
        bit lost [LANES];
        int choice;
        int frames = 0;
        for (int k = 0; k < LANES; k++) begin
            late[k] = 1'b0;
            lost[k] = 1'b0;
        end
        while (!traffic_stop || frames < 4) begin
            wait_slot();
            strobe_frame(16);
            frames++;
            for (int k = 0; k < LANES; k++) begin
                if (late[k]) push_marker(k);
                if (lost[k]) push_gap(k, 2 * int'(fab_settings.grace) + 16);
            end
            for (int k = 0; k < LANES; k++) random_lane(k, 1'b0);
            for (int k = 0; k < LANES; k++) begin
                late[k] = 1'b0;
                lost[k] = 1'b0;
                choice = random_range(0, 99);
                if (choice < 6) begin
                    late[k] = 1'b1;
                end else if (choice < 11) begin
                    lost[k] = 1'b1;
                end else begin
                    push_marker(k);
                    if (choice < 20) begin
                        push_marker(k);
                        push_event(k, 5, 5, 5);
                    end
                end
            end
        end
        wait_slot();
        strobe_frame(16);
        for (int k = 0; k < LANES; k++) begin
            if (late[k]) push_marker(k);
            if (lost[k]) push_gap(k, 2 * int'(fab_settings.grace) + 16);
        end
        push_markers();
        wait_lanes_idle();
    endtask

    task crossings_clear();
        int order [PAIRS];
        int swap;
        int pick;
        logic [31:0] snapshot [PAIRS];

        note("CLEAR: status read in the clear's cycle, with every lane discarding in every cycle");
        find_snapshot_gap();

        note("CLEAR: counts of each pair across the take");
        sweep_take(SWEEP_DISCARDED, 2, 40);
        strobe_frame();
        push_block(1, 256, 40, 0);
        push_event(0, 500, 500, 4);
        ingress_row = 500;
        wait_lanes_idle();
        sweep_take(SWEEP_INGRESS, 2, 40);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        configure(32'h0000_4321, 1024, 0);
        sweep_take(SWEEP_MARKERS, 2, 40);
        push_marker(2);
        wait_lanes_idle();
        wait_frames();
        configure(32'h0000_4321, 1024, 64);
        sweep_take(SWEEP_FRAMES, 40, 160);
        sweep_take(SWEEP_ECC, 40, 160);
        configure(32'h0000_4321, 2, 64);
        sweep_take(SWEEP_LOSS, 40, 160);
        configure(32'h0000_4321, 1024, 64);
        check_status("sweeps across the take");

        note("CLEAR: strobes skipped across the take");
        downlink_mode = DOWNLINK_STALL;
        for (int attempt = 0; attempt < 12 && status_skipped == clear_high[0]; attempt++) begin
            strobe_frame(40);
            wait_core(24);
            ahb_read(ADDRESS_FRAMES);
            if (int'(ahb_last_data[31:16]) > status_skipped - clear_high[0]) begin
                model_strobe_undo();
            end else begin
                push_blocks(2, 40);
                push_markers();
            end
        end
        if (status_skipped == clear_high[0]) fail("bench: no strobe was skipped with four frames waiting");
        wait_lanes_idle();
        sweep_take(SWEEP_SKIPPED, 2, 40);
        downlink_mode = DOWNLINK_READY;
        wait_frames();
        check_status("skipped strobes across the take");

        note("CLEAR: each pair once during traffic");
        for (int pair = 0; pair < PAIRS; pair++) order[pair] = pair;
        for (int pair = PAIRS - 1; pair > 0; pair--) begin
            pick = random_range(0, pair);
            swap = order[pair];
            order[pair] = order[pick];
            order[pick] = swap;
        end
        inject(2, 17);
        downlink_mode = DOWNLINK_RANDOM;
        downlink_percent = 70;
        traffic_stop = 1'b0;
        fork
            clear_traffic();
            begin
                foreach (order[i]) begin
                    wait_core(random_range(150, 500));
                    clear_and_read(32'd1 << order[i], order[i], snapshot_gap, snapshot[order[i]]);
                end
                traffic_stop = 1'b1;
            end
        join
        wait_frames();
        downlink_mode = DOWNLINK_READY;
        commit_config();
        foreach (order[i]) model_clear_seen(order[i], snapshot[order[i]]);
        check_status("clears during traffic");
    endtask

    // Test selection

    task run();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("period_ns=%f", core_period_ns)) note("no +period_ns given, clk_core at 7.142 ns");
        random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        if (random_state == 0) random_state = 64'd1;
        clear_status();
        fork
            count_core_edges();
            track_downlink_edges();
            track_core_release();
            run_watchdog();
            run_core_driver();
            watch_downlink_reset();
            watch_reset_assertion();
            run_downlink_monitor();
        join_none
        note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns));

        case (test_name)
            "workload": run_workload();
            "cases": begin
                watchdog_ns = 2.0e6;
                run_cases();
            end
            "random": run_random();
            "frames": run_frames();
            "throttle": run_throttle();
            "markers": run_markers();
            "timecode": run_timecode();
            "queue_reset": begin
                watchdog_ns = 2.0e6;
                run_queue_reset();
            end
            "regs": run_regs();
            "ecc": run_ecc();
            "resets": run_resets();
            "crossings": begin
                watchdog_ns = 2.0e6;
                run_crossings();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_core(20);
        if (lanes_busy()) fail("lane transfers left at the end of the test");
        if (!cases_mode) begin
            if (dl_words.size() != 0) fail($sformatf("%0d words of an unfinished frame", dl_words.size()));
            if (frames_checked == 0) fail("no frame was checked");
            note($sformatf("%0d frames checked, %0d of them word for word, %0d downlink words, largest frame %0d words",
                           frames_checked, frames_exact, downlink_words, largest_frame));
        end
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", error_count);
        $finish;
    endtask

endclass
