// Event throttle

module efc_throttle
    import efc_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  stall_set,
    input  logic [LANES-1:0]      hist_valid,
    input  logic [LANES-1:0]      hist_bank,
    input  logic [LANES-1:0][3:0] hist_bin,
    input  logic [LANES-1:0][5:0] hist_length,
    input  logic                  drain_start,
    input  token_t                drain_token,
    output logic                  threshold_ready,
    input  logic                  in_valid,
    input  item_t                 in_item,
    input  token_t                in_token,
    input  frame_tail_t           in_tail,
    output logic                  out_valid,
    output item_t                 out_item,
    output token_t                out_token,
    output logic [4:0]            out_threshold,
    output frame_tail_t           out_tail,
    output logic                  dropped
);

    localparam int BINS = 16;

    // Return the bit length b of n + 2^k, as EG(k, n) = 2b - k - 1
    function automatic logic [3:0] code_width(input logic [9:0] delta, input logic [2:0] order);
        logic [10:0] value;
        value = {1'b0, delta} + (11'd1 << order);
        code_width = 4'd0;
        for (int position = 0; position < 11; position++) begin
            if (value[position]) begin
                code_width = 4'(position + 1);
            end
        end
    endfunction

    // Register the histogram feeds
    logic [LANES-1:0]      feed_valid;
    logic [LANES-1:0]      feed_bank;
    logic [LANES-1:0][3:0] feed_bin;
    logic [LANES-1:0][5:0] feed_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid <= '0;
            feed_bank <= '0;
            feed_bin <= '0;
            feed_length <= '0;
        end else begin
            feed_valid <= hist_valid;
            feed_bank <= hist_bank;
            feed_bin <= hist_bin;
            feed_length <= hist_length;
        end
    end

    // Declare the search state
    logic                  search_wait;
    logic                  search_read;
    logic [2:0]            read_step;
    logic                  read_ahead;
    logic                  read_next;
    logic [2:0]            step_next;
    logic                  search_parity;
    logic [LANES-1:0]      search_used;
    logic                  clear_pending;
    logic                  pair_valid;
    logic [2:0]            pair_step;
    logic [10:0]           pair_high_count;
    logic [15:0]           pair_high_bits;
    logic [10:0]           pair_low_count;
    logic [15:0]           pair_low_bits;
    logic [12:0]           room_bits;
    logic [10:0]           room_count;
    logic                  search_done;
    logic [4:0]            result_threshold;
    logic [12:0]           result_bits;
    logic [10:0]           result_count;

    // Store the bins in pairs, so that one read of a bank serves either the update or the search
    typedef struct packed {
        logic [8:0]  count;
        logic [13:0] bits;
    } bin_entry_t;

    localparam int PAIR_WIDTH = 2 * $bits(bin_entry_t);
    localparam int SLICE_WIDTH = 4;
    localparam int SLICES = (PAIR_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

    bin_entry_t [LANES-1:0][1:0][1:0] search_word;
    bin_entry_t [LANES-1:0][1:0]      search_pair;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // Pass on the pair of the searched bank
        assign search_pair[lane] = search_word[lane][0] | search_word[lane][1];

        for (genvar bank = 0; bank < 2; bank++) begin : g_bank
            bin_entry_t [7:0][1:0]      histogram;
            logic [8*PAIR_WIDTH-1:0]    pair_table;
            logic [PAIR_WIDTH-1:0]      pair_bits;
            logic [PAIR_WIDTH-1:0]      search_bits;
            bin_entry_t [1:0]           pair_entry;
            bin_entry_t [1:0]           entry_value;
            logic                       search_ahead;
            logic [2:0]                 select_next;
            logic                       bank_clear;

            assign search_ahead = read_ahead && search_used[lane] && search_parity == 1'(bank);
            assign select_next = search_ahead ? step_next : hist_bin[lane][3:1];
            assign bank_clear = clear_pending && search_used[lane] && search_parity == 1'(bank);
            assign pair_table = histogram;

            // Select the pair a cycle ahead, for the search or for the update. Each slice of the pair has its own
            // kept copy of the select and search registers, because one copy would drive about 90 mux inputs. The
            // copies keep reading for a cycle after the search ends, which is harmless because the bank is cleared
            // in that cycle, so that the threshold compare does not reach their inputs.
            for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
                localparam int LOW = slice * SLICE_WIDTH;
                localparam int WIDTH = (PAIR_WIDTH - LOW < SLICE_WIDTH) ? PAIR_WIDTH - LOW : SLICE_WIDTH;

                (* keep *) logic [2:0] pair_select;
                (* keep *) logic       bank_search;

                (* keep *)
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pair_select <= '0;
                        bank_search <= 1'b0;
                    end else begin
                        pair_select <= select_next;
                        bank_search <= search_ahead;
                    end
                end

                assign pair_bits[LOW +: WIDTH] = pair_table[PAIR_WIDTH * pair_select + LOW +: WIDTH];
                assign search_bits[LOW +: WIDTH] = pair_bits[LOW +: WIDTH] & {WIDTH{bank_search}};
            end

            assign pair_entry = pair_bits;
            assign search_word[lane][bank] = search_bits;

            // Add the feed to either bin of the pair, with an adder for each so that no mux follows the read
            for (genvar half = 0; half < 2; half++) begin : g_half
                bin_entry_t entry_next;

                assign entry_next.count = pair_entry[half].count + 9'd1;
                assign entry_next.bits = pair_entry[half].bits + 14'(feed_length[lane]);
                assign entry_value[half] = bank_clear ? '0 : entry_next;
            end

            // Write a bin on its feed, or every bin when the bank is cleared
            for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        histogram[bin / 2][bin % 2] <= '0;
                    end else if (bank_clear
                                 || (feed_valid[lane] && feed_bank[lane] == 1'(bank) && feed_bin[lane] == 4'(bin))) begin
                        histogram[bin / 2][bin % 2] <= entry_value[bin % 2];
                    end
                end
            end
        end
    end

    // Step through the bins two at a time from the top
    always_comb begin
        read_ahead = search_read;
        step_next = read_step;
        if (drain_start) begin
            read_ahead = 1'b0;
            step_next = 3'd7;
        end else if (search_wait) begin
            read_ahead = 1'b1;
        end else if (search_read) begin
            read_ahead = read_step != 3'd0;
            step_next = read_step - 3'd1;
        end
    end

    assign read_next = read_ahead && !search_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_wait <= 1'b0;
            search_read <= 1'b0;
            read_step <= '0;
            search_parity <= 1'b0;
            search_used <= '0;
        end else begin
            search_wait <= drain_start;
            search_read <= read_next;
            read_step <= step_next;
            if (drain_start) begin
                search_parity <= drain_token.frame[0];
                search_used <= drain_token.bank_used;
            end
        end
    end

    // Sum the lanes of the two bins read
    logic [10:0] high_count;
    logic [15:0] high_bits;
    logic [10:0] low_count;
    logic [15:0] low_bits;

    assign high_count = 11'(search_pair[0][1].count) + 11'(search_pair[1][1].count)
                      + 11'(search_pair[2][1].count) + 11'(search_pair[3][1].count);
    assign high_bits = 16'(search_pair[0][1].bits) + 16'(search_pair[1][1].bits)
                     + 16'(search_pair[2][1].bits) + 16'(search_pair[3][1].bits);
    assign low_count = 11'(search_pair[0][0].count) + 11'(search_pair[1][0].count)
                     + 11'(search_pair[2][0].count) + 11'(search_pair[3][0].count);
    assign low_bits = 16'(search_pair[0][0].bits) + 16'(search_pair[1][0].bits)
                    + 16'(search_pair[2][0].bits) + 16'(search_pair[3][0].bits);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_step <= '0;
            pair_high_count <= '0;
            pair_high_bits <= '0;
            pair_low_count <= '0;
            pair_low_bits <= '0;
        end else begin
            pair_valid <= search_read && !search_done && !drain_start;
            if (search_read) begin
                pair_step <= read_step;
                pair_high_count <= high_count;
                pair_high_bits <= high_bits;
                pair_low_count <= low_count;
                pair_low_bits <= low_bits;
            end
        end
    end

    // Test both bins against the room left by the bins above
    logic signed [17:0] high_room_bits;
    logic signed [17:0] low_room_bits;
    logic signed [11:0] high_room_count;
    logic signed [11:0] low_room_count;
    logic               high_fits;
    logic               low_fits;

    assign high_room_bits = $signed({5'd0, room_bits}) - $signed({2'd0, pair_high_bits});
    assign low_room_bits = high_room_bits - $signed({2'd0, pair_low_bits});
    assign high_room_count = $signed({1'b0, room_count}) - $signed({1'b0, pair_high_count});
    assign low_room_count = high_room_count - $signed({1'b0, pair_low_count});
    assign high_fits = !high_room_bits[17] && !high_room_count[11];
    assign low_fits = !low_room_bits[17] && !low_room_count[11];
    assign search_done = pair_valid && (!high_fits || !low_fits || pair_step == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_bits <= '0;
            room_count <= '0;
            result_threshold <= '0;
            result_bits <= '0;
            result_count <= '0;
            threshold_ready <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= search_done;
            if (drain_start) begin
                room_bits <= 13'(EVENT_BITS_MAX);
                room_count <= drain_token.event_budget;
                threshold_ready <= 1'b0;
            end else if (pair_valid) begin
                room_bits <= low_room_bits[12:0];
                room_count <= low_room_count[10:0];
                if (!high_fits) begin
                    result_threshold <= {1'b0, pair_step, 1'b1} + 5'd1;
                    result_bits <= room_bits;
                    result_count <= room_count;
                end else if (!low_fits) begin
                    result_threshold <= {1'b0, pair_step, 1'b1};
                    result_bits <= high_room_bits[12:0];
                    result_count <= high_room_count[10:0];
                end else if (pair_step == 3'd0) begin
                    result_threshold <= '0;
                end
                if (search_done) begin
                    threshold_ready <= 1'b1;
                end
            end
        end
    end

    // Replicate the stall register, one kept copy for each register group below
    (* keep *) logic stall_front;
    (* keep *) logic stall_frame;
    (* keep *) logic stall_cost;
    (* keep *) logic stall_decide;
    (* keep *) logic stall_out;
    (* keep *) logic stall_token;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_front <= 1'b0;
        end else begin
            stall_front <= stall_set;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_frame <= 1'b0;
        end else begin
            stall_frame <= stall_set;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_cost <= 1'b0;
        end else begin
            stall_cost <= stall_set;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_decide <= 1'b0;
        end else begin
            stall_decide <= stall_set;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_out <= 1'b0;
        end else begin
            stall_out <= stall_set;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_token <= 1'b0;
        end else begin
            stall_token <= stall_set;
        end
    end

    // Latch the frame figures at its start item
    token_t      frame_token;
    logic [4:0]  frame_threshold;
    logic [12:0] frame_bits;
    logic [10:0] frame_count;
    logic [7:0]  frame_uncorrectable;
    logic        take_start;
    logic        take_end;

    assign take_start = in_valid && in_item.kind == ITEM_SOF;
    assign take_end = in_valid && in_item.kind == ITEM_EOF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_token <= '0;
            frame_threshold <= '0;
            frame_bits <= '0;
            frame_count <= '0;
            frame_uncorrectable <= '0;
        end else if (!stall_frame) begin
            if (take_start) begin
                frame_token <= in_token;
                frame_threshold <= result_threshold;
                frame_bits <= result_bits;
                frame_count <= result_count;
            end
            if (take_end) begin
                frame_uncorrectable <= in_tail.uncorrectable;
            end
        end
    end

    // Classify by bin and find the Rice length with its position offsets
    logic [11:0] bin_quotient;
    logic [3:0]  event_bin;
    logic [11:0] rice_quotient;
    logic        rice_short;
    logic [5:0]  row_length;
    logic [5:0]  col_length;

    always_comb begin
        bin_quotient = in_item.excess >> frame_token.code.bin_shift;
        event_bin = (bin_quotient > 12'd15) ? 4'd15 : bin_quotient[3:0];
        rice_quotient = in_item.excess >> frame_token.code.k_rice;
        rice_short = rice_quotient < 12'd15;
        if (rice_short) begin
            row_length = 6'(rice_quotient[3:0]) + 6'(frame_token.code.k_rice) + 6'd10 - 6'(frame_token.code.k_row);
            col_length = 6'(rice_quotient[3:0]) + 6'(frame_token.code.k_rice) + 6'd1 + 6'(frame_token.code.k_row)
                       - 6'(frame_token.code.k_col);
        end else begin
            row_length = 6'd36 - 6'(frame_token.code.k_row);
            col_length = 6'd27 + 6'(frame_token.code.k_row) - 6'(frame_token.code.k_col);
        end
    end

    // Take an item from the merge
    logic       front_valid;
    item_t      front_item;
    logic       front_keep;
    logic       front_partial;
    logic [5:0] front_row_length;
    logic [5:0] front_col_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            front_item <= '0;
            front_keep <= 1'b0;
            front_partial <= 1'b0;
            front_row_length <= '0;
            front_col_length <= '0;
        end else if (!stall_front) begin
            front_valid <= in_valid;
            if (in_valid) begin
                front_item <= in_item;
                front_keep <= {1'b0, event_bin} >= frame_threshold;
                front_partial <= frame_threshold != 5'd0 && {1'b0, event_bin} == frame_threshold - 5'd1;
                front_row_length <= row_length;
                front_col_length <= col_length;
            end
        end
    end

    // Find the exact length against the last event that can be kept
    logic       cost_valid;
    item_t      cost_item;
    logic       cost_keep;
    logic       cost_partial;
    logic [5:0] cost_length;
    logic [9:0] last_row;
    logic [9:0] last_col;
    logic [3:0] row_width;
    logic [3:0] col_width;
    logic [5:0] exact_length;
    logic       front_event;

    assign front_event = front_item.kind == ITEM_EVENT;
    assign row_width = code_width(front_item.row - last_row, frame_token.code.k_row);
    assign col_width = code_width(front_item.col - last_col, frame_token.code.k_col);
    assign exact_length = (front_item.row == last_row) ? front_col_length + {1'b0, col_width, 1'b0}
                                                       : front_row_length + {1'b0, row_width, 1'b0};

    // Track the last event of bin T - 1 or above, not the last kept one. While the partial bin is open the two
    // are the same, and once it has closed no length is needed, so the decision loop stays a single compare.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_valid <= 1'b0;
            cost_item <= '0;
            cost_keep <= 1'b0;
            cost_partial <= 1'b0;
            cost_length <= '0;
            last_row <= '0;
            last_col <= '0;
        end else if (!stall_cost) begin
            cost_valid <= front_valid;
            if (front_valid) begin
                cost_item <= front_item;
                cost_keep <= front_keep;
                cost_partial <= front_partial;
                cost_length <= exact_length;
            end
            if (front_valid && front_item.kind == ITEM_SOF) begin
                last_row <= '0;
                last_col <= '0;
            end else if (front_valid && front_event && (front_keep || front_partial)) begin
                last_row <= front_item.row;
                last_col <= front_item.col;
            end
        end
    end

    // Keep partial events while they fit the bits and count left
    logic        partial_open;
    logic [12:0] bits_left;
    logic [10:0] count_left;
    logic [10:0] drop_count;
    logic [13:0] bits_after;
    logic        partial_fits;
    logic        cost_event;
    logic        cost_start;
    logic        cost_end;
    logic        keep;

    assign cost_event = cost_valid && cost_item.kind == ITEM_EVENT;
    assign cost_start = cost_valid && cost_item.kind == ITEM_SOF;
    assign cost_end = cost_valid && cost_item.kind == ITEM_EOF;
    assign bits_after = {1'b0, bits_left} - {8'd0, cost_length};
    assign partial_fits = partial_open && !bits_after[13] && count_left != 11'd0;
    assign keep = cost_keep || (cost_partial && partial_fits);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_open <= 1'b0;
            bits_left <= '0;
            count_left <= '0;
            drop_count <= '0;
        end else if (!stall_decide) begin
            if (cost_start) begin
                partial_open <= 1'b1;
                bits_left <= frame_bits;
                count_left <= frame_count;
                drop_count <= '0;
            end else if (cost_event) begin
                if (!keep) begin
                    drop_count <= drop_count + 11'd1;
                end
                if (cost_partial && partial_fits) begin
                    bits_left <= bits_after[12:0];
                    count_left <= count_left - 11'd1;
                end else if (cost_partial) begin
                    partial_open <= 1'b0;
                end
            end
        end
    end

    // Drive the output items and drop pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_item <= '0;
            out_threshold <= '0;
            out_tail <= '0;
            dropped <= 1'b0;
        end else begin
            dropped <= !stall_out && cost_event && !keep;
            if (!stall_out) begin
                out_valid <= cost_valid && (cost_item.kind != ITEM_EVENT || keep);
                if (cost_valid) begin
                    out_item <= cost_item;
                end
                if (cost_start) begin
                    out_threshold <= frame_threshold;
                end
                if (cost_end) begin
                    out_tail.uncorrectable <= frame_uncorrectable;
                    out_tail.dropped <= 16'(drop_count);
                end
            end
        end
    end

    // Load the output token with its start-of-frame item
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_token <= '0;
        end else if (!stall_token && cost_start) begin
            out_token <= frame_token;
        end
    end

endmodule
