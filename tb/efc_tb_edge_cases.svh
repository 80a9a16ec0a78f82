// Testbench edge cases

class efc_tb_edge_cases extends efc_tb_env;

    localparam real FAB_RESET_NS = 300.0;

    function new(virtual efc_tb_if bus_handle);
        super.new(bus_handle);
    endfunction

    // Bus transfers held through a fab reset

    // Run the queued requests and pulse rst_fab_n offset ns after the given clk_fab edge of the first request
    task requests_across_fab_reset(int reset_edge, real offset);
        fork
            ahb_execute();
            begin
                @(negedge bus.clk_fab);
                repeat (reset_edge) @(posedge bus.clk_fab);
                #(offset);
                pulse_fab_reset(FAB_RESET_NS);
            end
        join
    endtask

    function void check_held_response(string name, int index, string kind, logic [31:0] expected, bit zero_wait);
        if (index >= ahb_results.size()) begin
            fail($sformatf("%s: no response to the %s", name, kind));
            return;
        end
        if (ahb_result_errors[index])
            fail($sformatf("%s: %s ended with ERROR after %0d wait states, expected OKAY", name, kind,
                           ahb_result_waits[index]));
        else if (zero_wait && ahb_result_waits[index] != 0)
            fail($sformatf("%s: %s took %0d wait states, expected none", name, kind, ahb_result_waits[index]));
        else if (zero_wait && ahb_results[index] !== expected)
            fail($sformatf("%s: %s returned %08h, expected %08h", name, kind, ahb_results[index], expected));
    endfunction

    // Hold the next address phase through a fab reset that falls in this slave's IDLE or BUSY data phase
    task fab_reset_in_idle_data_phase();
        string name;
        ahb_request_t request;

        name = "IDLE data phase at a fab reset";
        note(name);
        stimulus.hready_override = 1'b0;
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0, 3'd2, 2'b00));
        ahb_requests.push_back(ahb_request(1'b0, ADDRESS_ID, '0));
        requests_across_fab_reset(1, FAB_PERIOD_NS / 3.0);
        check_held_response(name, 0, "IDLE data phase", '0, 1'b0);
        check_held_response(name, 1, "read of ID held through the reset", BLOCK_ID, 1'b1);

        name = "BUSY data phase of a burst at a fab reset";
        note(name);
        request = ahb_request(1'b0, ADDRESS_ID, '0);
        request.burst = 3'b001;
        ahb_requests.push_back(request);
        request = ahb_request(1'b0, ADDRESS_CODE, '0, 3'd2, 2'b01);
        request.burst = 3'b001;
        ahb_requests.push_back(request);
        request = ahb_request(1'b0, ADDRESS_CODE, '0, 3'd2, 2'b11);
        request.burst = 3'b001;
        ahb_requests.push_back(request);
        // Drop the reset after the falling edge, so that the SEQ beat is on the bus when it falls.
        requests_across_fab_reset(2, 2.0 * FAB_PERIOD_NS / 3.0);
        check_held_response(name, 0, "NONSEQ read of ID", BLOCK_ID, 1'b1);
        check_held_response(name, 1, "BUSY data phase", '0, 1'b0);
        check_held_response(name, 2, "SEQ read of CODE held through the reset", code_image(fab_settings), 1'b1);
    endtask

    // Core register reads just after a fab reset

    // Release rst_fab_n 1 ns after a clk_fab edge, so that the next edge is E1
    task aligned_fab_reset();
        assert_fab_reset();
        #(FAB_RESET_NS);
        @(posedge bus.clk_fab);
        #(1.0);
        release_fab_reset();
    endtask

    // End a read's address phase at edge E<number> after rst_fab_n rose, with HREADY from another slave until
    // then and from this slave in the data phase.
    task read_at_release_edge(logic [11:0] address, int number);
        int waits = 0;
        bit error_first = 1'b0;
        logic ready;
        stimulus.hready_override = 1'b1;
        stimulus.hready_forced = 1'b1;
        repeat (number - 1) @(posedge bus.clk_fab);
        @(negedge bus.clk_fab);
        stimulus.ahb_hsel = 1'b1;
        stimulus.ahb_haddr = address;
        stimulus.ahb_htrans = 2'b10;
        stimulus.ahb_hwrite = 1'b0;
        stimulus.ahb_hsize = 3'd2;
        @(negedge bus.clk_fab);
        stimulus.ahb_hsel = 1'b0;
        stimulus.ahb_htrans = 2'b00;
        stimulus.hready_override = 1'b0;

        // end the data phase at the first rising edge with HREADY high
        while (1) begin
            @(posedge bus.clk_fab);
            ready = bus.ahb_hreadyout;
            ahb_last_error = bus.ahb_hresp === 1'b1;
            ahb_last_data = bus.ahb_hrdata;
            if (ready === 1'b1 || waits >= 200) break;
            if (error_first) fail("ERROR response longer than two cycles");
            error_first = ahb_last_error;
            waits++;
        end
        ahb_last_waits = waits;
        if (ready !== 1'b1) fail($sformatf("read of %03h at E%0d after the fab reset never completes", address, number));
        if (ahb_last_error && !error_first) fail("ERROR response without its first cycle");
    endtask

    function void check_discarded_read(string name, logic [31:0] expected);
        if (ahb_last_error)
            fail($sformatf("%s: ERROR after %0d wait states, expected OKAY with %08h", name, ahb_last_waits, expected));
        else if (ahb_last_data !== expected)
            fail($sformatf("%s: DISCARDED reads %08h, expected %08h", name, ahb_last_data, expected));
    endfunction

    task core_reads_after_fab_reset();
        string name;
        logic [31:0] expected;

        // count discarded events on the closed lanes
        note("core register reads after a fab reset, core running");
        for (int i = 0; i < 3; i++) push_event(2, 9, i, 4);
        wait_lanes_idle();
        wait_core(20);
        expected = expected_pair(5);

        for (int number = 3; number <= 4; number++) begin
            name = $sformatf("read of DISCARDED ending at E%0d after a fab reset", number);
            aligned_fab_reset();
            read_at_release_edge(ADDRESS_DISCARDED, number);
            check_discarded_read(name, expected);

            name = $sformatf("read of STATE ending at E%0d after a fab reset", number);
            aligned_fab_reset();
            read_at_release_edge(ADDRESS_STATE, number);
            if (ahb_last_error) fail($sformatf("%s: ERROR, expected OKAY", name));
            else if (ahb_last_data[1] !== 1'b1)
                fail($sformatf("%s: %08h, bit 1 clear with the core out of reset", name, ahb_last_data));
        end

        name = "read of DISCARDED held by this slave's HREADY from the first cycle after a fab reset";
        aligned_fab_reset();
        ahb_single(1'b0, ADDRESS_DISCARDED);
        check_discarded_read(name, expected);
        settle();
        check_status("core register reads after a fab reset");
    endtask

    // Injection held by the core across a fab reset

    task check_ecc_counts(string name, logic [31:0] earlier_counts, int corrected, int uncorrectable);
        int corrected_seen;
        int uncorrectable_seen;
        ahb_read(ADDRESS_ECC);
        if (ahb_last_error) return;
        corrected_seen = int'(ahb_last_data[15:0]) - int'(earlier_counts[15:0]);
        uncorrectable_seen = int'(ahb_last_data[31:16]) - int'(earlier_counts[31:16]);
        if (corrected_seen != corrected || uncorrectable_seen != uncorrectable)
            fail($sformatf("%s: ECC counts %0d corrected and %0d uncorrectable words, expected %0d and %0d", name,
                           corrected_seen, uncorrectable_seen, corrected, uncorrectable));
    endtask

    // Send a frame with one event of one lane and check the number of events it keeps
    task single_event_frame(string name, int lane, int row, int kept);
        int index;
        strobe_frame();
        index = last_record;
        push_event(lane, row, 100 + lane, 20);
        push_markers();
        wait_lanes_idle();
        wait_frames();
        if (!records[index].received) fail($sformatf("%s: frame did not leave", name));
        else if (records[index].observed_kept != kept)
            fail($sformatf("%s: frame keeps %0d events, expected %0d", name, records[index].observed_kept, kept));
    endtask

    task injection_across_fab_reset();
        string name;
        logic [31:0] earlier_counts;

        name = "injection on lane 0 held across a fab reset";
        note(name);
        ahb_read(ADDRESS_ECC);
        earlier_counts = ahb_last_data;
        write_config(ADDRESS_INJECT, 32'h8114_0A00);
        commit_config();
        pulse_fab_reset(FAB_RESET_NS);
        #(3000.0);
        single_event_frame(name, 0, 40, 0);
        check_ecc_counts(name, earlier_counts, 0, 1);

        name = "injection on lane 2 held across a fab reset";
        note(name);
        ahb_read(ADDRESS_ECC);
        earlier_counts = ahb_last_data;
        write_config(ADDRESS_INJECT, 32'h8114_0A02);
        commit_config();
        pulse_fab_reset(FAB_RESET_NS);
        #(3000.0);
        single_event_frame(name, 2, 41, 0);
        check_ecc_counts(name, earlier_counts, 0, 1);

        name = "INJECT write that arms nothing after the injection acted";
        note(name);
        ahb_read(ADDRESS_ECC);
        earlier_counts = ahb_last_data;
        write_config(ADDRESS_INJECT, 32'h0000_0502);
        commit_config();
        single_event_frame(name, 2, 42, 1);
        check_ecc_counts(name, earlier_counts, 0, 0);

        name = "INJECT write that arms nothing while an injection is armed";
        note(name);
        ahb_read(ADDRESS_ECC);
        earlier_counts = ahb_last_data;
        write_config(ADDRESS_INJECT, 32'h8114_0A02);
        commit_config();
        write_config(ADDRESS_INJECT, 32'h0000_0502);
        commit_config();
        single_event_frame(name, 2, 43, 0);
        check_ecc_counts(name, earlier_counts, 0, 1);
        check_status("injections across a fab reset");
    endtask

    // Injection armed again during a burst on the armed lane

    localparam int REARM_LEAD = 10;
    localparam int REARM_OFFSETS = 29;
    localparam int REARM_FIRST_OFFSET = -14;
    localparam int REARM_GAP = 600;
    localparam real REARM_PHASE_LOW = 0.25;
    localparam real REARM_PHASE_HIGH = 0.5;

    // Write INJECT with four lane 0 events on consecutive edges, the first offset edges after the last clk_core
    // edge before the data phase ends
    task rearm_burst(logic [31:0] value, int offset, int row);
        real core_rise;
        real data_end;
        real phase;
        real last_rise;
        real first_push;
        int queued;

        // End the data phase between a quarter and half a clk_core period after a core edge. The handshake then
        // reaches the core at the same edge for every offset, which it does not for a phase near a full period.
        @(posedge bus.clk_core);
        core_rise = $realtime;
        do begin
            @(negedge bus.clk_fab);
            data_end = $realtime + (REARM_LEAD + 2.5) * FAB_PERIOD_NS;
            phase = data_end - core_rise - $floor((data_end - core_rise) / core_period_ns) * core_period_ns;
        end while (phase < REARM_PHASE_LOW * core_period_ns || phase > REARM_PHASE_HIGH * core_period_ns);
        last_rise = data_end - phase;
        first_push = last_rise + (offset - 1) * core_period_ns;
        if (first_push < $realtime) fail($sformatf("burst at offset %0d starts before the write", offset));

        fork
            begin
                wait_fab(REARM_LEAD);
                write_config(ADDRESS_INJECT, value);
            end
            begin
                // queue the burst at the edge before its first transfer
                while ($realtime < first_push - 0.01) @(posedge bus.clk_core);
                for (int i = 0; i < 4; i++) push_event(0, row + i, 10 + i, 20);
                push_gap(0, REARM_GAP - 1);
                push_event(0, row + 4, 14, 20);
                push_markers();
                queued = lane_queue[0].size();
                repeat (4) @(posedge bus.clk_core);
                if (lane_queue[0].size() != queued - 4)
                    fail($sformatf("burst at offset %0d not taken at four consecutive edges", offset));
            end
        join
    endtask

    task injection_rearmed_in_burst();
        logic [31:0] first_values [2] = '{32'h803F_3200, 32'h803F_0A00};
        logic [31:0] second_values [2] = '{32'h803F_0500, 32'h811E_0500};
        string name;
        string outcome;
        logic [31:0] earlier_counts;
        int index;
        int offset;
        int corrected;
        int uncorrectable;
        int corrected_seen;
        int uncorrectable_seen;

        for (int variant = 0; variant < 2; variant++) begin
            note($sformatf("INJECT %08h armed on lane 0, then %08h written during a burst on lane 0, %0d offsets",
                           first_values[variant], second_values[variant], REARM_OFFSETS));
            for (int step = 0; step < REARM_OFFSETS; step++) begin
                offset = REARM_FIRST_OFFSET + step;
                name = $sformatf("INJECT %08h written during a burst at offset %0d", second_values[variant], offset);
                ahb_read(ADDRESS_ECC);
                earlier_counts = ahb_last_data;
                write_config(ADDRESS_INJECT, first_values[variant]);
                commit_config();
                strobe_frame();
                index = last_record;

                // Predict the injections here rather than in the lane model, because the event that the second
                // arming hits depends on when the transfer reaches the core.
                inject_armed = 1'b0;
                if (variant == 1) begin
                    records[index].choice_lane = 0;
                    for (int i = 0; i < 5; i++) records[index].choice_events.push_back(i);
                end
                rearm_burst(second_values[variant], offset, 20);
                inject_pending = 1'b0;
                wait_lanes_idle();
                wait_frames();

                // count the earlier arming only where it hit the burst's first event
                corrected = 1;
                uncorrectable = 0;
                if (variant == 1) begin
                    corrected = records[index].choice_taken > 0;
                    uncorrectable = 1;
                end
                status_corrected += corrected;
                status_uncorrectable += uncorrectable;

                ahb_read(ADDRESS_ECC);
                corrected_seen = int'(ahb_last_data[15:0]) - int'(earlier_counts[15:0]);
                uncorrectable_seen = int'(ahb_last_data[31:16]) - int'(earlier_counts[31:16]);
                outcome = "";
                if (variant == 1 && records[index].choice_taken >= 0)
                    outcome = $sformatf(", event %0d dropped", records[index].choice_taken + 1);
                else if (variant == 1)
                    outcome = ", frame matches no single dropped event";
                note($sformatf("offset %0d: %0d corrected and %0d uncorrectable words%s", offset, corrected_seen,
                               uncorrectable_seen, outcome));
                if (corrected_seen != corrected || uncorrectable_seen != uncorrectable)
                    fail($sformatf("%s: ECC counts %0d corrected and %0d uncorrectable words, expected %0d and %0d",
                                   name, corrected_seen, uncorrectable_seen, corrected, uncorrectable));
            end
            check_status("INJECT written again during a burst");
        end
    endtask

    // Two frames closed at one catch-up edge

    // Check frames n to n+3 of a lane held on frame n, and the forced closes counted since earlier_counts
    task check_catch_up(string name, int lane, int first, logic [31:0] earlier_counts, bit first_forced, int events,
                        int closes);
        logic [3:0] mask = 4'(1 << lane);
        if (last_record != first + 3) begin
            fail($sformatf("%s: %0d strobes taken, expected 4", name, last_record - first + 1));
            return;
        end
        if (first_forced && records[first].received && records[first].observed_forced !== mask)
            fail($sformatf("%s: frame n has forced lanes %04b, expected %04b", name, records[first].observed_forced, mask));
        for (int i = 1; i <= 2; i++) begin
            if (!records[first + i].received) fail($sformatf("%s: frame n+%0d did not leave", name, i));
            else if (records[first + i].observed_forced !== mask || records[first + i].observed_kept != 0)
                fail($sformatf("%s: frame n+%0d keeps %0d events with forced lanes %04b, expected none and %04b", name, i,
                               records[first + i].observed_kept, records[first + i].observed_forced, mask));
        end
        if (!records[first + 3].received) fail($sformatf("%s: frame n+3 did not leave", name));
        else if (records[first + 3].observed_forced !== 4'b0000 || records[first + 3].observed_kept < 1
                 || records[first].observed_kept + records[first + 3].observed_kept != events)
            fail($sformatf("%s: frames n and n+3 keep %0d and %0d events, n+3 with forced lanes %04b, expected %0d in all and 0000",
                           name, records[first].observed_kept, records[first + 3].observed_kept,
                           records[first + 3].observed_forced, events));
        ahb_read(ADDRESS_MARKERS);
        if (!ahb_last_error && int'(ahb_last_data[15:0]) - int'(earlier_counts[15:0]) != closes)
            fail($sformatf("%s: MARKERS counts %0d forced closes, expected %0d", name,
                           int'(ahb_last_data[15:0]) - int'(earlier_counts[15:0]), closes));
        check_status(name);
    endtask

    // Hold one lane on frame n through strobes n+1 to n+3 with the given grace
    task hold_lane(int lane, int grace, output int first, output logic [31:0] earlier_counts);
        configure(32'h0000_4321, 1024, grace);
        wait_frames();
        ahb_read(ADDRESS_MARKERS);
        earlier_counts = ahb_last_data;
        strobe_frame();
        first = last_record;
        push_event(lane, 100, 100, 20);
        wait_lanes_idle();
        for (int strobe = 0; strobe < 3; strobe++) begin
            wait_core(17);
            strobe_at_once();
            for (int k = 0; k < LANES; k++) if (k != lane) push_marker(k);
        end
        wait_lanes_idle();
    endtask

    task close_other_lanes(int lane);
        for (int k = 0; k < LANES; k++) if (k != lane) push_marker(k);
        wait_lanes_idle();
        wait_frames();
    endtask

    task grace_zero_double_close();
        string name;
        int first;
        logic [31:0] earlier_counts;

        for (int lane = 0; lane < LANES; lane++) begin
            name = $sformatf("lane %0d catching up two frames at one edge with LANE_GRACE 0", lane);
            note(name);
            hold_lane(lane, 3000, first, earlier_counts);

            // take LANE_GRACE 0 into the core, then send marker, event, event and marker on consecutive edges
            write_config(ADDRESS_GRACE, 32'd0);
            commit_config();
            #(2000.0);
            push_marker(lane);
            push_event(lane, 200, 10, 20);
            push_event(lane, 200, 11, 20);
            push_marker(lane);
            wait_lanes_idle();
            close_other_lanes(lane);
            check_catch_up(name, lane, first, earlier_counts, 1'b0, 3, 2);
        end
    endtask

    localparam int EXPIRY_GRACE = 400;
    localparam int EXPIRY_EVENTS = 60;

    task grace_expiry_double_close();
        string name;
        int first;
        logic [31:0] earlier_counts;
        longint expiry;

        for (int lane = 0; lane < LANES; lane++) begin
            name = $sformatf("lane %0d three strobes behind at the end of a grace of %0d after LANE_GRACE was set to 0",
                             lane, EXPIRY_GRACE);
            note(name);
            hold_lane(lane, EXPIRY_GRACE, first, earlier_counts);
            write_config(ADDRESS_GRACE, 32'd0);
            commit_config();

            // Stream events across the expiry edge, so that the edge after it shows which frame stays open.
            expiry = records[first + 1].strobe_edge + EXPIRY_GRACE;
            if (core_edges > expiry - EXPIRY_EVENTS / 2) begin
                fail($sformatf("%s: LANE_GRACE 0 reached the core only %0d edges before the grace ran out", name,
                               expiry - core_edges));
                continue;
            end
            while (core_edges < expiry - EXPIRY_EVENTS / 2) @(negedge bus.clk_core);
            for (int i = 0; i < EXPIRY_EVENTS; i++) push_event(lane, 300 + i / 500, 2 * (i % 500), 20);
            push_marker(lane);
            wait_lanes_idle();
            close_other_lanes(lane);
            check_catch_up(name, lane, first, earlier_counts, 1'b1, 1 + EXPIRY_EVENTS, 3);
        end
    endtask

endclass
