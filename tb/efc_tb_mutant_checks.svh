// Directed checks of narrow cases

class efc_tb_mutant_checks extends efc_tb_edge_cases;

    function new(virtual efc_tb_if bus_handle);
        super.new(bus_handle);
    endfunction

    // Throttle

    // Two full lanes of 256 events in one bin, against a budget of 300, so the count of that bin alone sets the
    // threshold. Each lane pair and bin is sent in two frames in a row, one to each bank.
    task throttle_full_bins();
        int first = records.size();
        int levels [2] = '{15, 14};
        note("full lanes in one bin against the event budget, in both banks");
        configure(32'h0000_0400, 300);
        foreach (levels[b]) begin
            for (int pair = 0; pair < LANES; pair += 2) begin
                for (int frame = 0; frame < 2; frame++) begin
                    wait_slot();
                    strobe_frame();
                    for (int k = pair; k < pair + 2; k++)
                        for (int i = 0; i < LANE_EVENTS_MAX; i++) push_event(k, 10 + 100 * k, i, levels[b]);
                    push_markers();
                end
            end
        end
        wait_lanes_idle();
        wait_frames();

        // check that the budget kept 300 of 512
        for (int i = first; i < records.size(); i++)
            if (records[i].received && records[i].observed_dropped != 2 * LANE_EVENTS_MAX - 300)
                fail($sformatf("frame with time code %08h of two full lanes in one bin dropped %0d events, expected %0d",
                               records[i].time_code, records[i].observed_dropped, 2 * LANE_EVENTS_MAX - 300));
        check_status("full lanes in one bin");
    endtask

    // length bound of an event on row 0 against a lane's previous column
    function int row_zero_bound(settings_t settings, int column, int previous, int excess);
        event_t item;
        item.row = '0;
        item.column = 10'(column);
        item.excess = 12'(excess);
        item.lane = '0;
        item.uncorrectable = 1'b0;
        return bound_length(settings, 0, previous, item);
    endfunction

    // A frame whose bounds add up to exactly 8,000 bits, all in bin 15, so that one bit more moves the threshold
    // from 0 to 16. Every lane's first event is taken at the strobe's edge and lies on row 0, where its bound
    // holds EG(K_ROW, 0) and so follows the frame's K_ROW.
    task throttle_exact_bit_limit();
        settings_t settings;
        int remaining = EVENT_BITS_MAX;
        int column [LANES];
        int excess;
        int bound;
        int position;
        int lane = 0;
        note("bounds adding up to the bank exactly, first events at the strobe's edge");
        configure(32'h0000_0400, 1024);
        settings = fab_settings;
        wait_lanes_idle();
        wait_core(32);

        // send the first events with the strobe
        for (int k = 0; k < LANES; k++) begin
            column[k] = 256 * k;
            excess = 15 + 16 * random_range(0, 14);
            remaining -= row_zero_bound(settings, column[k], 0, excess);
            push_event(k, 0, column[k], excess);
        end
        strobe_at_once();

        // fill the lanes in turn with Rice lengths of 5 to 19 bits
        while (remaining > 60) begin
            excess = 15 + 16 * random_range(0, 14);
            remaining -= row_zero_bound(settings, column[lane] + 1, column[lane], excess);
            column[lane]++;
            push_event(lane, 0, column[lane], excess);
            lane = (lane + 1) % LANES;
        end

        // finish on lane 3 with the lengths that leave nothing over
        position = row_zero_bound(settings, column[3] + 1, column[3], 15) - 5;
        while (remaining > 0) begin
            bound = (remaining > position + 19) ? position + 19 : remaining;
            if (remaining - bound > 0 && remaining - bound < position + 5) bound = remaining - position - 5;
            excess = 15 + 16 * (bound - position - 5);
            if (row_zero_bound(settings, column[3] + 1, column[3], excess) != bound) begin
                fail("bench: exact bit limit frame cannot be planned");
                break;
            end
            remaining -= bound;
            column[3]++;
            push_event(3, 0, column[3], excess);
        end
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("bounds at the bank's size");
    endtask

    // SEC-DED

    // Single errors in every bit and double errors pairing every bit with each check bit, on every lane. Each
    // decoder is judged on every syndrome of one and of two flipped bits that includes a check bit.
    task ecc_every_lane();
        int row [LANES];
        int pairs;
        note("SEC-DED: single-bit error in each of the 48 bits on every lane");
        for (int k = 0; k < LANES; k++) row[k] = 0;
        strobe_frame();
        for (int k = 0; k < LANES; k++) begin
            for (int position = 0; position < 48; position++) begin
                inject(k, position);
                push_event(k, row[k]++, random_range(0, 1023), random_range(0, 300));
                wait_lanes_idle();
            end
        end
        push_markers();
        wait_lanes_idle();
        wait_frames();
        check_status("single-bit errors on every lane");

        // split over two frames, so that no lane stores more than 256 events
        note("SEC-DED: each bit paired with every check bit on every lane");
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < LANES; k++) row[k] = 0;
            pairs = 0;
            strobe_frame();
            for (int k = 0; k < LANES; k++) begin
                for (int position = 24 * half; position < 24 * half + 24; position++) begin
                    for (int check = 40; check < 48; check++) begin
                        if (check == position || (position >= 40 && check < position)) continue;
                        inject(k, position, check, 1'b1);
                        push_event(k, row[k]++, random_range(0, 1023), random_range(0, 300));
                        wait_lanes_idle();
                        pairs++;
                    end
                end
            end
            push_markers();
            wait_lanes_idle();
            wait_frames();
            note($sformatf("%0d double-bit errors in the frame", pairs));
        end

        // The merge passes one uncorrectable count a cycle, and four lanes drop up to four words a cycle, so the
        // counter trails the frame by up to about 600 cycles here. Wait for it before the status read.
        wait_core(1200);
        check_status("double-bit errors with a check bit on every lane");
    endtask

    // Back-to-back frames of codes longer than a word, each with one uncorrectable word. The code FIFO stalls the
    // merge for two cycles in every ten, and the frames grow by one event each over that period, so some frame ends
    // just before a stall while the next frame is ready to drain. Its trailer's error count must hold across the
    // next drain's start.
    task ecc_uncorrectable_under_stall();
        int first = records.size();
        note("uncorrectable word in back-to-back frames of long codes");
        configure(32'h0000_B000, 1024, 64);
        for (int frame = 0; frame < 10; frame++) begin
            wait_slot();
            strobe_frame(16);
            inject(frame % LANES, 5, 30 + frame, 1'b1);
            for (int i = 0; i < 30; i++)
                for (int k = 0; k < LANES; k++) push_event(k, 8 * i + 2 * k, random_range(0, 1023), random_range(15, 4000));
            for (int i = 0; i < frame; i++) push_event(i % LANES, 240 + 2 * i, random_range(0, 1023), random_range(15, 4000));
            push_markers();
        end
        wait_lanes_idle();
        wait_frames();
        for (int i = first; i < records.size(); i++)
            if (!records[i].received) fail($sformatf("back-to-back frame with time code %08h was not received", records[i].time_code));
        check_status("uncorrectable words in back-to-back frames");
    endtask

    // Resets

    // With test_mode high the downlink side leaves reset at the first clk_dl edge, two edges before it does
    // through its synchronizer, so a handed frame is offered exactly two cycles sooner.
    task resets_downlink_bypass();
        int latency [2];
        note("downlink reset release with a handed frame, in functional and in test mode");
        for (int mode = 0; mode < 2; mode++) begin
            stimulus.test_mode = 1'(mode);
            downlink_mode = DOWNLINK_STALL;
            for (int frame = 0; frame < 2; frame++) begin
                strobe_frame();
                push_blocks(20, 60);
                push_markers();
            end
            wait_lanes_idle();
            wait_core(1000);
            if (bus.dl_valid !== 1'b1) fail("bench: no frame offered before the downlink reset");

            // release just after an edge, then count the edges until the handed frame is offered
            stimulus.rst_dl_n = 1'b0;
            #(RESET_MIN_NS);
            @(posedge bus.clk_dl);
            #(0.5);
            stimulus.rst_dl_n = 1'b1;
            latency[mode] = 0;
            while (bus.dl_valid !== 1'b1 && latency[mode] < 40) begin
                @(negedge bus.clk_dl);
                latency[mode]++;
            end
            note($sformatf("dl_valid %0d clk_dl cycles after rst_dl_n rose, test_mode %0d", latency[mode], mode));
            if (latency[mode] >= 40) fail($sformatf("no frame offered after the downlink reset, test_mode %0d", mode));
            downlink_mode = DOWNLINK_READY;
            wait_frames();
        end
        stimulus.test_mode = 1'b0;
        if (latency[0] - latency[1] != 2)
            fail($sformatf("dl_valid rose %0d clk_dl cycles after rst_dl_n in test mode and %0d in functional mode, expected two fewer in test mode",
                           latency[1], latency[0]));
        check_status("downlink reset in test mode");
    endtask

endclass
