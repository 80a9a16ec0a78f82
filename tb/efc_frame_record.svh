// Expected frame record

class efc_frame_record;
    int index;
    int epoch;
    int epoch_index;
    bit maybe;
    bit skipped;
    logic [31:0] time_code;
    longint strobe_edge;
    settings_t options[$];
    event_t lane_events[LANES][$];
    int lane_count[LANES];
    logic [19:0] lane_last_key[LANES];
    int lane_errors[LANES];
    bit opened[LANES];
    bit closed[LANES];
    bit forced[LANES];
    bit early[LANES];
    bit by_marker[LANES];
    longint marker_edge[LANES];
    bit droppable;
    bit forbidden;
    bit done;
    bit received;
    int drain_cycles;
    int observed_dropped;
    int observed_truncated;
    int observed_kept;
    logic [3:0] observed_forced;

    // events of one lane, exactly one of them uncorrectable, which one left to timing
    int choice_lane = -1;
    int choice_events[$];
    int choice_taken = -1;

    function new();
        drain_cycles = -1;
        observed_kept = -1;
        observed_forced = '0;
        for (int k = 0; k < LANES; k++) begin
            lane_count[k] = 0;
            lane_last_key[k] = '0;
            lane_errors[k] = 0;
            opened[k] = 1'b0;
            closed[k] = 1'b0;
            forced[k] = 1'b0;
            early[k] = 1'b0;
            by_marker[k] = 1'b0;
            marker_edge[k] = 0;
        end
    endfunction

    // mark the chosen candidate as the uncorrectable event
    function void choose(int choice);
        foreach (choice_events[i]) lane_events[choice_lane][choice_events[i]].uncorrectable = i == choice;
        choice_taken = choice;
    endfunction

    function logic [3:0] forced_mask();
        return {forced[3], forced[2], forced[1], forced[0]};
    endfunction

    function logic [3:0] early_mask();
        return {early[3], early[2], early[1], early[0]};
    endfunction

    function int ingress_errors();
        int total = 0;
        for (int k = 0; k < LANES; k++) total += lane_errors[k];
        return saturate(total, 255);
    endfunction

    // merge by row, then column, then lane
    function event_queue_t merged();
        event_queue_t result;
        int position[LANES];
        int best;
        for (int k = 0; k < LANES; k++) position[k] = 0;
        while (1) begin
            best = -1;
            for (int k = 0; k < LANES; k++) begin
                if (position[k] < lane_events[k].size()) begin
                    if (best < 0) best = k;
                    else if ({lane_events[k][position[k]].row, lane_events[k][position[k]].column}
                             < {lane_events[best][position[best]].row, lane_events[best][position[best]].column})
                        best = k;
                end
            end
            if (best < 0) break;
            result.push_back(lane_events[best][position[best]]);
            position[best]++;
        end
        return result;
    endfunction
endclass
