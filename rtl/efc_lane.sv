// Event lane

module efc_lane
    import efc_pkg::*;
#(
    parameter int DEPTH = 8,
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [39:0]        in_data,
    input  logic               in_eof,
    output logic               in_ready,
    input  logic               strobe,
    input  logic [15:0]        strobe_frame,
    input  code_t              frame_code,
    // The lane reads only the grace and injection fields of the configuration
    /* verilator lint_off UNUSEDSIGNAL */
    input  cfg_t               cfg,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               write_enable,
    output logic               write_bank,
    output logic [7:0]         write_address,
    output logic [47:0]        write_data,
    output logic               hist_valid,
    output logic               hist_bank,
    output logic [3:0]         hist_bin,
    output logic [5:0]         hist_length,
    output bank_status_t [1:0] bank_status,
    output logic               done_valid,
    output logic [15:0]        done_frame,
    input  logic               bank_release,
    input  logic               release_bank,
    output logic               order_error,
    output logic               overflow,
    output logic               discarded,
    output logic [1:0]         forced_close,
    output logic               early_marker
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam int DEMAND_WIDTH = $clog2(DEPTH + 4);
    localparam int RECORDS = 4;

    typedef struct packed {
        logic [39:0] data;
        logic        first;
        code_t       code;
    } entry_t;

    typedef struct packed {
        logic [15:0] frame;
        logic [8:0]  count;
        logic        forced;
        logic        early;
        logic [7:0]  errors;
        logic        passed;
    } record_t;

    // Register the pins

    logic        pin_valid;
    logic [39:0] pin_data;
    logic        pin_eof;
    logic        pin_ready;
    logic        pin_accept;
    logic        pin_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_data <= '0;
            pin_eof <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= in_valid;
            pin_data <= in_data;
            pin_eof <= in_eof;
            pin_ready <= in_ready;
        end
    end

    assign pin_accept = pin_valid & pin_ready;
    assign pin_event = pin_accept & ~pin_eof;

    // Delay each transfer to the cycle of its strobe pulse

    logic        arrival_valid;
    logic        arrival_eof;
    logic [39:0] arrival_data;
    logic        arrival_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            arrival_eof <= 1'b0;
            arrival_data <= '0;
            arrival_ready <= 1'b0;
        end else begin
            arrival_valid <= pin_accept;
            arrival_eof <= pin_eof;
            arrival_ready <= pin_ready;
            if (pin_accept) begin
                arrival_data <= pin_data;
            end
        end
    end

    // Assign transfers to frames

    logic        lane_open;
    logic [15:0] lane_frame;
    code_t       frame_codes [4];
    code_t       lane_code;
    logic [1:0]  ahead;
    logic [15:0] grace_left;
    logic [8:0]  frame_count;
    logic [7:0]  frame_errors;
    logic        frame_early;
    logic        early_seen;
    logic        has_last;
    logic [19:0] last_position;

    logic        marker;
    logic        event_in;
    logic [19:0] event_position;
    logic        behind;
    logic        waiting;
    logic [15:0] grace_base;
    logic        force_before;
    logic        force_next;
    logic        force_after;
    logic        open_before;
    logic        event_new;
    logic        event_current;
    logic        event_discard;
    logic        in_order;
    logic        frame_full;
    logic        store_current;
    logic        store;
    logic        order_now;
    logic        overflow_now;
    logic        early_now;
    logic        close_marker;
    logic        close_forced;
    logic        close_now;
    logic        open_now;
    logic [15:0] next_frame;
    code_t       next_code;
    logic [8:0]  count_after;
    logic [7:0]  errors_after;
    record_t     closing;

    assign marker = arrival_valid & arrival_eof;
    assign event_in = arrival_valid & ~arrival_eof;
    assign event_position = arrival_data[39:20];

    // Run the grace of an open frame once the strobe after it is taken
    assign behind = (ahead != 2'd0);
    assign waiting = lane_open & (behind | strobe);
    assign grace_base = behind ? grace_left : cfg.lane_grace;
    assign force_before = waiting & ~marker & (grace_base == 16'd0);
    assign force_after = waiting & ~marker & ~force_before & arrival_ready & (grace_base == 16'd1);

    // Close the frame that a forced close opens at the same edge, if its grace is zero and the strobe after it is
    // taken. A frame whose grace ran out at opening was opened one edge earlier with at most two strobes ahead, so a
    // third close never falls due at that edge.
    assign force_next = lane_open & behind & ~marker & (grace_left == 16'd0) & (ahead[1] | strobe)
                      & (cfg.lane_grace == 16'd0);

    // Decide the frame of an event
    assign open_before = (~lane_open & strobe) | force_before;
    assign event_new = event_in & open_before;
    assign event_current = event_in & lane_open & ~force_before;
    assign event_discard = event_in & ~lane_open & ~strobe;

    // Check raster order and the bank size
    assign in_order = ~has_last | (event_position > last_position);
    assign frame_full = frame_count[8];
    assign store_current = event_current & ~frame_full & in_order;
    assign store = event_new | store_current;
    assign overflow_now = event_current & frame_full;
    assign order_now = event_current & ~frame_full & ~in_order;
    assign early_now = marker & ~lane_open;

    // Close by marker first, then open the next frame if its strobe is taken
    assign close_marker = marker & lane_open;
    assign close_forced = force_before | force_after;
    assign close_now = close_marker | close_forced;
    assign open_now = (~lane_open & strobe) | (close_now & waiting);

    // A frame whose strobe came while the lane was behind takes the code kept at that strobe. A second close
    // always ends on the frame of the last strobe, so that frame takes the strobe's number and code directly.
    assign next_frame = (~lane_open | force_next) ? strobe_frame : lane_frame + 16'd1;
    assign next_code = (behind & ~force_next) ? frame_codes[2'(lane_frame[1:0] + 2'd1)] : frame_code;
    assign lane_code = frame_codes[lane_frame[1:0]];

    assign count_after = frame_count + {8'd0, store_current};
    assign errors_after = ((order_now | overflow_now) & (frame_errors != 8'hFF)) ? frame_errors + 8'd1 : frame_errors;

    always_comb begin
        closing.frame = lane_frame;
        closing.count = count_after;
        closing.forced = close_forced;
        closing.early = frame_early;
        closing.errors = errors_after;
        closing.passed = force_next;
    end

    // Keep the code of every strobe, since the lane may open its frame later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                frame_codes[i] <= '0;
            end
        end else if (strobe) begin
            frame_codes[strobe_frame[1:0]] <= frame_code;
        end
    end

    // Count the strobes taken beyond the open frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= '0;
        end else begin
            ahead <= ahead + {1'b0, strobe} - {1'b0, open_now} - {1'b0, force_next};
        end
    end

    // Reload the grace at each opening, for a lane that is still behind
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grace_left <= '0;
        end else if (open_now) begin
            grace_left <= cfg.lane_grace;
        end else if (waiting) begin
            grace_left <= grace_base - {15'd0, arrival_ready};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_open <= 1'b0;
            lane_frame <= '0;
            frame_count <= '0;
            frame_errors <= '0;
            frame_early <= 1'b0;
            early_seen <= 1'b0;
            has_last <= 1'b0;
            last_position <= '0;
        end else if (open_now) begin
            lane_open <= 1'b1;
            lane_frame <= next_frame;
            frame_count <= {8'd0, event_new};
            frame_errors <= '0;
            frame_early <= early_seen | early_now;
            early_seen <= 1'b0;
            has_last <= event_new;
            if (event_new) begin
                last_position <= event_position;
            end
        end else begin
            if (close_marker) begin
                lane_open <= 1'b0;
            end
            frame_count <= count_after;
            frame_errors <= errors_after;
            if (early_now) begin
                early_seen <= 1'b1;
            end
            if (store_current) begin
                has_last <= 1'b1;
                last_position <= event_position;
            end
        end
    end

    // Report ingress events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_error <= 1'b0;
            overflow <= 1'b0;
            discarded <= 1'b0;
            forced_close <= 2'd0;
            early_marker <= 1'b0;
        end else begin
            order_error <= order_now;
            overflow <= overflow_now;
            discarded <= event_discard;
            forced_close <= {force_next, close_forced & ~force_next};
            early_marker <= early_now;
        end
    end

    // Buffer the stored events

    entry_t                   fifo_entry [DEPTH];
    entry_t                   fifo_head;
    entry_t                   arriving;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   fifo_count;
    logic                     fifo_filled;
    logic                     pop;

    always_comb begin
        arriving.data = arrival_data;
        arriving.first = event_new | ~has_last;
        arriving.code = event_new ? next_code : lane_code;
    end

    assign fifo_head = fifo_entry[read_pointer];
    assign fifo_filled = (fifo_count != '0);

    // The slot at the write pointer is always free for an arriving event, so write it before the checks end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                fifo_entry[i] <= '0;
            end
        end else if (event_in) begin
            fifo_entry[write_pointer] <= arriving;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (store) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            fifo_count <= fifo_count + COUNT_WIDTH'(store) - COUNT_WIDTH'(pop);
        end
    end

    // Compute ready for the edge after next, counting every event in flight and the one that ready may still admit
    logic [DEMAND_WIDTH-1:0] demand;

    assign demand = DEMAND_WIDTH'(fifo_count) - DEMAND_WIDTH'(pop) + DEMAND_WIDTH'(event_in)
                  + DEMAND_WIDTH'(pin_event) + DEMAND_WIDTH'(in_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= (demand <= DEMAND_WIDTH'(DEPTH - 1));
        end
    end

    // Queue closed frames until their last word is written. The second close of an edge is kept as the passed flag
    // of the first one's entry and published after it, so four entries still hold every frame that can wait.

    record_t              record_entry [RECORDS];
    record_t              record_stored;
    record_t              record_head;
    logic [1:0]           record_write;
    logic [1:0]           record_read;
    logic [2:0]           record_count;
    logic                 record_filled;
    logic                 record_second;
    logic                 record_done;

    assign record_stored = record_entry[record_read];
    assign record_filled = (record_count != 3'd0);

    // Present the passed frame as empty and closed by force
    always_comb begin
        record_head = record_stored;
        if (record_second) begin
            record_head.frame = record_stored.frame + 16'd1;
            record_head.count = '0;
            record_head.forced = 1'b1;
            record_head.early = 1'b0;
            record_head.errors = '0;
        end
    end

    // Write events into the bank of their frame

    logic       length_valid;
    logic       target_bank;
    logic       bank_busy;
    logic       frame_complete;
    logic       do_close;
    logic       do_write;
    logic       advance;
    logic [8:0] written;

    // Events ahead of a waiting close belong to its frame, and the rest to the open frame
    assign target_bank = record_filled ? record_head.frame[0] : lane_frame[0];
    assign bank_busy = target_bank ? bank_status[1].closed : bank_status[0].closed;
    assign frame_complete = record_filled & (written == record_head.count);
    assign do_close = frame_complete & ~bank_busy;
    assign record_done = do_close & (record_second | ~record_head.passed);
    assign do_write = length_valid & ~frame_complete & ~bank_busy;
    assign advance = ~length_valid | do_write;
    assign pop = advance & fifo_filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < RECORDS; i++) begin
                record_entry[i] <= '0;
            end
            record_write <= '0;
            record_read <= '0;
            record_count <= '0;
        end else begin
            if (close_now) begin
                record_entry[record_write] <= closing;
                record_write <= record_write + 2'd1;
            end
            if (record_done) begin
                record_read <= record_read + 2'd1;
            end
            record_count <= record_count + {2'd0, close_now} - {2'd0, record_done};
        end
    end

    // Step to the passed frame after the first close of its entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_second <= 1'b0;
        end else if (do_close) begin
            record_second <= record_head.passed & ~record_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
        end else if (do_close) begin
            written <= '0;
        end else if (do_write) begin
            written <= written + 9'd1;
        end
    end

    // Publish the closed banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_status[b] <= '0;
            end else if (do_close & (record_head.frame[0] == 1'(b))) begin
                bank_status[b].closed <= 1'b1;
                bank_status[b].frame <= record_head.frame;
                bank_status[b].count <= record_head.count;
                bank_status[b].forced <= record_head.forced;
                bank_status[b].early <= record_head.early;
                bank_status[b].errors <= record_head.errors;
            end else if (bank_release & (release_bank == 1'(b))) begin
                bank_status[b].closed <= 1'b0;
            end
        end
    end

    // Claim a frame once its close is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_frame <= '0;
        end else if (do_close) begin
            done_valid <= 1'b1;
            done_frame <= record_head.frame;
        end
    end

    // Find the bin and the last position at or above it

    logic        bin_valid;
    logic [39:0] bin_data;
    logic        bin_first;
    code_t       bin_code;
    logic [11:0] bin_excess;
    logic [11:0] head_intensity;
    logic [11:0] head_background;
    logic [11:0] shifted_excess;
    logic [3:0]  bin;
    logic [15:0] position_known;
    logic [19:0] position [16];
    logic [15:0] position_valid;
    logic [19:0] previous;

    assign head_intensity = fifo_head.data[19:8];
    assign head_background = {4'd0, fifo_head.data[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_data <= '0;
            bin_first <= 1'b0;
            bin_code <= '0;
            bin_excess <= '0;
        end else if (advance) begin
            bin_valid <= fifo_filled;
            if (fifo_filled) begin
                bin_data <= fifo_head.data;
                bin_first <= fifo_head.first;
                bin_code <= fifo_head.code;
                bin_excess <= (head_intensity > head_background) ? head_intensity - head_background : 12'd0;
            end
        end
    end

    assign shifted_excess = bin_excess >> bin_code.bin_shift;
    assign bin = (shifted_excess[11:4] != 8'd0) ? 4'd15 : shifted_excess[3:0];
    assign position_known = bin_first ? 16'd0 : position_valid;
    assign previous = position_known[bin] ? position[bin] : 20'd0;

    // Update the positions up to the bin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                position[i] <= '0;
            end
            position_valid <= '0;
        end else if (advance & bin_valid) begin
            for (int i = 0; i < 16; i++) begin
                if (4'(i) <= bin) begin
                    position[i] <= bin_data[39:20];
                end
            end
            position_valid <= position_known | ({16{1'b1}} >> (4'd15 - bin));
        end
    end

    // Size the steps from that position

    logic        delta_valid;
    logic [39:0] delta_data;
    logic [3:0]  delta_bin;
    logic [19:0] delta_previous;
    logic [11:0] delta_excess;
    logic [2:0]  delta_k_row;
    logic [2:0]  delta_k_col;
    logic [3:0]  delta_k_rice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
            delta_data <= '0;
            delta_bin <= '0;
            delta_previous <= '0;
            delta_excess <= '0;
            delta_k_row <= '0;
            delta_k_col <= '0;
            delta_k_rice <= '0;
        end else if (advance) begin
            delta_valid <= bin_valid;
            if (bin_valid) begin
                delta_data <= bin_data;
                delta_bin <= bin;
                delta_previous <= previous;
                delta_excess <= bin_excess;
                delta_k_row <= bin_code.k_row;
                delta_k_col <= bin_code.k_col;
                delta_k_rice <= bin_code.k_rice;
            end
        end
    end

    logic [9:0]  delta_row;
    logic [9:0]  delta_column;
    logic [9:0]  row_step;
    logic [9:0]  column_step;
    logic        same_row;
    logic [3:0]  row_size;
    logic [3:0]  step_size;
    logic [3:0]  column_size;
    logic [11:0] quotient;
    logic [4:0]  rice_length;

    assign delta_row = delta_data[39:30];
    assign delta_column = delta_data[29:20];
    assign same_row = (delta_row == delta_previous[19:10]);
    assign row_step = delta_row - delta_previous[19:10];
    assign column_step = delta_column - delta_previous[9:0];

    // Take the bit length of v = n + 2^k for each exponential-Golomb code
    assign row_size = bit_length({1'b0, row_step} + (11'd1 << delta_k_row));
    assign step_size = bit_length({1'b0, column_step} + (11'd1 << delta_k_col));
    assign column_size = bit_length({1'b0, delta_column} + (11'd1 << delta_k_col));

    assign quotient = delta_excess >> delta_k_rice;
    assign rice_length = (quotient < 12'd15) ? 5'(quotient) + 5'd1 + {1'b0, delta_k_rice} : 5'd27;

    // Bound the code length

    logic        length_same_row;
    logic [39:0] length_data;
    logic [3:0]  length_bin;
    logic [3:0]  length_row_size;
    logic [3:0]  length_step_size;
    logic [3:0]  length_column_size;
    logic [4:0]  length_rice;
    logic [5:0]  length_offset_column;
    logic [5:0]  length_offset_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_valid <= 1'b0;
            length_same_row <= 1'b0;
            length_data <= '0;
            length_bin <= '0;
            length_row_size <= '0;
            length_step_size <= '0;
            length_column_size <= '0;
            length_rice <= '0;
            length_offset_column <= '0;
            length_offset_row <= '0;
        end else if (advance) begin
            length_valid <= delta_valid;
            if (delta_valid) begin
                length_same_row <= same_row;
                length_data <= delta_data;
                length_bin <= delta_bin;
                length_row_size <= row_size;
                length_step_size <= step_size;
                length_column_size <= column_size;
                length_rice <= rice_length;
                length_offset_column <= {3'd0, delta_k_row} - {3'd0, delta_k_col};
                length_offset_row <= 6'd9 - {3'd0, delta_k_row};
            end
        end
    end

    // Add up EG(k, n) = 2b - k - 1 with the k terms folded into the offsets
    logic [5:0] same_length;
    logic [5:0] row_length;
    logic [5:0] column_length;
    logic [5:0] position_length;
    logic [5:0] bound;

    assign same_length = {1'b0, length_step_size, 1'b0} + length_offset_column;
    assign row_length = {1'b0, length_row_size, 1'b0} + length_offset_row;
    assign column_length = {1'b0, length_column_size, 1'b0} + length_offset_column;
    assign position_length = length_same_row ? same_length
                           : (row_length > column_length) ? row_length : column_length;
    assign bound = position_length + {1'b0, length_rice};

    // Encode the word
    logic [47:0] encoded;

    efc_secded_encode u_encode (
        .data (length_data),
        .word (encoded)
    );

    // Arm an injection at each change of the toggle after the first value
    logic        inject_started;
    logic        inject_toggle;
    logic        inject_change;
    logic        inject_armed;
    logic        inject_now;
    logic [47:0] inject_first;
    logic [47:0] inject_second;
    logic [47:0] inject_mask;

    // Take a new arming in the cycle in which its fields arrive
    // The core loads the fields at the edge at which it flips the toggle, so the lane takes the arming in that same
    // cycle and every bucket write applies the bits of the arming that it acts for.
    assign inject_change = inject_started & (cfg.inject_toggle != inject_toggle);
    assign inject_now = inject_change ? (cfg.inject_lane == 2'(INDEX)) : inject_armed;
    assign inject_first = 48'd1 << cfg.inject_bit_a;
    assign inject_second = cfg.inject_two ? 48'd1 << cfg.inject_bit_b : 48'd0;
    assign inject_mask = inject_now ? inject_first | inject_second : 48'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_started <= 1'b0;
            inject_toggle <= 1'b0;
            inject_armed <= 1'b0;
        end else begin
            inject_started <= 1'b1;
            inject_toggle <= cfg.inject_toggle;
            inject_armed <= inject_now & !do_write;
        end
    end

    // Register the bucket write and the histogram entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_bank <= 1'b0;
            write_address <= '0;
            write_data <= '0;
            hist_bin <= '0;
            hist_length <= '0;
        end else begin
            write_enable <= do_write;
            if (do_write) begin
                write_bank <= target_bank;
                write_address <= written[7:0];
                write_data <= encoded ^ inject_mask;
                hist_bin <= length_bin;
                hist_length <= bound;
            end
        end
    end

    assign hist_valid = write_enable;
    assign hist_bank = write_bank;

endmodule
