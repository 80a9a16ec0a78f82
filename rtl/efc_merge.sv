// Four-lane merge

module efc_merge
    import efc_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   stall_set,

    // drain control
    input  logic                   drain_start,
    input  token_t                 drain_token,
    output logic                   drain_idle,
    input  logic                   threshold_ready,

    // bucket reads
    output logic [LANES-1:0]       read_enable,
    output logic                   read_bank,
    output logic [LANES-1:0][7:0]  read_address,
    input  logic [LANES-1:0]       read_valid,
    input  logic [LANES-1:0][47:0] read_data,
    output logic [LANES-1:0]       bank_release,
    output logic                   release_bank,

    // merged stream
    output logic                   out_valid,
    output item_t                  out_item,
    output token_t                 out_token,
    output frame_tail_t            out_tail,

    // status
    output logic                   corrected,
    output logic                   uncorrectable
);

    localparam int HEAD_DEPTH = 8;
    localparam int BODY_DEPTH = HEAD_DEPTH - 1;
    localparam int BACKLOG_MAX = 1023;

    typedef struct packed {
        logic [9:0]  row;
        logic [9:0]  col;
        logic [11:0] excess;
    } head_t;

    // stall copies, one for the selection and state, one for the output register
    (* keep *) logic stall_select;
    (* keep *) logic stall_output;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_select <= 1'b0;
            stall_output <= 1'b0;
        end else begin
            stall_select <= stall_set;
            stall_output <= stall_set;
        end
    end

    // hold the drain token
    token_t token;
    logic   drain_start_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= '0;
            drain_start_seen <= 1'b0;
        end else begin
            if (drain_start) begin
                token <= drain_token;
            end
            drain_start_seen <= drain_start;
        end
    end

    assign out_token = token;
    assign read_bank = token.frame[0];
    assign release_bank = token.frame[0];

    // Ignore threshold_ready in the cycle after drain_start, because the throttle may still show the previous
    // frame's threshold then.
    logic threshold_valid;

    assign threshold_valid = threshold_ready && !drain_start_seen;

    // per-lane state
    logic [LANES-1:0]       pending;
    logic [LANES-1:0]       pending_next;
    logic [LANES-1:0][8:0]  remaining;
    logic [LANES-1:0]       head_valid;
    head_t [LANES-1:0]      head;
    logic [LANES-1:0]       transport_good;
    logic [LANES-1:0]       transport_drop;
    logic [LANES-1:0]       transport_fixed;
    logic [LANES-1:0]       pop;
    logic [LANES-1:0]       win;
    logic [LANES-1:0]       release_pending;

    // selection
    logic blocked;
    logic go;
    logic emit_event;
    logic emit_sof;
    logic emit_eof;
    logic all_done;

    // frame state
    logic sof_wait;
    logic events_phase;
    logic eof_pending;
    logic emitted_any;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [39:0] decoded;
        logic        decoded_fixed;
        logic        decoded_bad;
        logic [39:0] transport_data;
        head_t       entry;
        logic [12:0] difference;

        logic [3:0]  credit;
        logic [3:0]  credit_after_issue;
        logic        credit_left;
        logic [8:0]  reads_left;
        logic [8:0]  reads_left_after;

        head_t [BODY_DEPTH-1:0] body;
        logic [2:0]  body_read;
        logic [2:0]  body_write;
        logic [2:0]  body_count;
        logic        body_nonempty;
        logic        take;
        logic        store;

        logic [8:0]  remaining_minus_one;
        logic [8:0]  remaining_minus_two;
        logic        remaining_one;
        logic        remaining_two;

        // decode into the transport register
        efc_secded_decode u_decode (
            .word          (read_data[lane]),
            .data          (decoded),
            .corrected     (decoded_fixed),
            .uncorrectable (decoded_bad)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                transport_good[lane] <= 1'b0;
                transport_drop[lane] <= 1'b0;
                transport_fixed[lane] <= 1'b0;
                transport_data <= '0;
            end else begin
                transport_good[lane] <= read_valid[lane] && !decoded_bad;
                transport_drop[lane] <= read_valid[lane] && decoded_bad;
                transport_fixed[lane] <= read_valid[lane] && decoded_fixed;
                if (read_valid[lane]) begin
                    transport_data <= decoded;
                end
            end
        end

        // form the head entry with the excess clipped at zero
        assign difference = {1'b0, transport_data[19:8]} - {5'd0, transport_data[7:0]};
        assign entry.row = transport_data[39:30];
        assign entry.col = transport_data[29:20];
        assign entry.excess = difference[12] ? 12'd0 : difference[11:0];

        // refill the head from the body, or straight from transport when the body is empty
        assign body_nonempty = (body_count != 3'd0);
        assign take = pop[lane] || !head_valid[lane];
        assign store = transport_good[lane] && !(take && !body_nonempty);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_valid[lane] <= 1'b0;
                head[lane] <= '0;
            end else if (take) begin
                if (body_nonempty) begin
                    head_valid[lane] <= 1'b1;
                    head[lane] <= body[body_read];
                end else begin
                    head_valid[lane] <= transport_good[lane];
                    head[lane] <= entry;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                body <= '0;
                body_read <= '0;
                body_write <= '0;
                body_count <= '0;
            end else begin
                if (store) begin
                    body[body_write] <= entry;
                    body_write <= (body_write == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_write + 3'd1;
                end
                if (take && body_nonempty) begin
                    body_read <= (body_read == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_read + 3'd1;
                end
                body_count <= body_count + 3'(store) - 3'(take && body_nonempty);
            end
        end

        // count the events still to select, with the decrements precomputed off the selection path
        assign remaining_minus_one = remaining[lane] - 9'd1;
        assign remaining_minus_two = remaining[lane] - 9'd2;
        assign remaining_one = (remaining[lane] == 9'd1);
        assign remaining_two = (remaining[lane] == 9'd2);

        assign pending_next[lane] = pending[lane]
                                    && !(remaining_one && (pop[lane] || transport_drop[lane]))
                                    && !(remaining_two && pop[lane] && transport_drop[lane]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                remaining[lane] <= '0;
                pending[lane] <= 1'b0;
            end else if (drain_start) begin
                remaining[lane] <= drain_token.bank_used[lane] ? drain_token.count[lane] : 9'd0;
                pending[lane] <= drain_token.bank_used[lane] && (drain_token.count[lane] != 9'd0);
            end else begin
                if (pop[lane] && transport_drop[lane]) begin
                    remaining[lane] <= remaining_minus_two;
                end else if (pop[lane] || transport_drop[lane]) begin
                    remaining[lane] <= remaining_minus_one;
                end
                pending[lane] <= pending_next[lane];
            end
        end

        // A credit is taken by each read and returned by each pop or drop, so the head never overflows.
        assign credit_after_issue = credit - 4'(read_enable[lane]);
        assign credit_left = (credit_after_issue != 4'd0) || pop[lane] || transport_drop[lane];
        assign reads_left_after = reads_left - 9'(read_enable[lane]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credit <= 4'(HEAD_DEPTH);
            end else begin
                credit <= credit_after_issue + 4'(pop[lane]) + 4'(transport_drop[lane]);
            end
        end

        // issue reads
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reads_left <= '0;
                read_enable[lane] <= 1'b0;
                read_address[lane] <= '0;
            end else if (drain_start) begin
                reads_left <= drain_token.bank_used[lane] ? drain_token.count[lane] : 9'd0;
                read_enable[lane] <= drain_token.bank_used[lane] && (drain_token.count[lane] != 9'd0);
                read_address[lane] <= '0;
            end else begin
                reads_left <= reads_left_after;
                read_enable[lane] <= (reads_left_after != 9'd0) && credit_left;
                read_address[lane] <= read_address[lane] + 8'(read_enable[lane]);
            end
        end

        // release the bank once its last read is out and the threshold is held
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                release_pending[lane] <= 1'b0;
                bank_release[lane] <= 1'b0;
            end else if (drain_start) begin
                release_pending[lane] <= drain_token.bank_used[lane];
                bank_release[lane] <= 1'b0;
            end else begin
                bank_release[lane] <= release_pending[lane] && (reads_left == 9'd0) && threshold_valid;
                if ((reads_left == 9'd0) && threshold_valid) begin
                    release_pending[lane] <= 1'b0;
                end
            end
        end
    end

    // compare each pair of heads once, the lower lane winning equal keys
    logic [LANES-1:0][LANES-1:0] precedes;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_order
        for (genvar other = 0; other < LANES; other++) begin : g_other
            if (other > lane) begin : g_compare
                assign precedes[lane][other] = ({head[lane].row, head[lane].col} <= {head[other].row, head[other].col});
            end else if (other < lane) begin : g_mirror
                assign precedes[lane][other] = !precedes[other][lane];
            end else begin : g_self
                assign precedes[lane][other] = 1'b1;
            end
        end

        // pick the lane that precedes every other lane with events left
        assign win[lane] = pending[lane] && (&(precedes[lane] | ~pending));
    end

    // wait while a lane with events left has an empty head
    assign blocked = |(pending & ~head_valid);
    assign go = events_phase && !stall_select && !blocked;
    assign pop = go ? win : '0;

    assign emit_event = |pop;
    assign emit_eof = eof_pending && !stall_select;
    assign emit_sof = sof_wait && threshold_valid && !eof_pending && !stall_select;
    assign all_done = (pending_next == '0);

    // step through SOF, events and EOF
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_wait <= 1'b0;
            events_phase <= 1'b0;
            eof_pending <= 1'b0;
            emitted_any <= 1'b0;
            drain_idle <= 1'b1;
        end else begin
            if (drain_start) begin
                sof_wait <= 1'b1;
                drain_idle <= 1'b0;
            end

            if (emit_sof) begin
                sof_wait <= 1'b0;
                events_phase <= 1'b1;
                emitted_any <= 1'b0;
            end

            if (emit_event) begin
                emitted_any <= 1'b1;
            end

            // An empty frame lets the next drain start only after its end-of-frame item.
            if (events_phase && !stall_select && all_done) begin
                events_phase <= 1'b0;
                eof_pending <= 1'b1;
                if (emitted_any || emit_event) begin
                    drain_idle <= 1'b1;
                end
            end

            if (emit_eof) begin
                eof_pending <= 1'b0;
                if (!emitted_any) begin
                    drain_idle <= 1'b1;
                end
            end
        end
    end

    // count the frame's uncorrectable words
    logic [2:0] drop_count;
    logic [7:0] frame_uncorrectable;
    logic [7:0] tail_uncorrectable;
    logic [8:0] frame_uncorrectable_sum;
    logic [7:0] frame_uncorrectable_next;

    always_comb begin
        drop_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            drop_count = drop_count + 3'(transport_drop[lane]);
        end
    end

    assign frame_uncorrectable_sum = {1'b0, frame_uncorrectable} + {6'd0, drop_count};
    assign frame_uncorrectable_next = frame_uncorrectable_sum[8] ? 8'hFF : frame_uncorrectable_sum[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_uncorrectable <= '0;
            tail_uncorrectable <= '0;
        end else begin
            if (drain_start) begin
                frame_uncorrectable <= '0;
            end else begin
                frame_uncorrectable <= frame_uncorrectable_next;
            end
            if (events_phase && !stall_select && all_done) begin
                tail_uncorrectable <= frame_uncorrectable_next;
            end
        end
    end

    assign out_tail.uncorrectable = tail_uncorrectable;
    assign out_tail.dropped = '0;

    // register the next item
    head_t chosen;

    always_comb begin
        chosen = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            chosen = chosen | (pop[lane] ? head[lane] : '0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_item <= '0;
        end else if (!stall_output) begin
            out_valid <= emit_event || emit_sof || emit_eof;
            if (emit_sof) begin
                out_item.kind <= ITEM_SOF;
            end else if (emit_eof) begin
                out_item.kind <= ITEM_EOF;
            end else begin
                out_item.kind <= ITEM_EVENT;
            end
            out_item.row <= chosen.row;
            out_item.col <= chosen.col;
            out_item.excess <= chosen.excess;
        end
    end

    // Pass corrected and uncorrectable words on one pulse a cycle, keeping a backlog when lanes report together.
    logic [2:0]  fixed_count;
    logic [10:0] corrected_total;
    logic [10:0] uncorrectable_total;
    logic [9:0]  corrected_backlog;
    logic [9:0]  uncorrectable_backlog;

    always_comb begin
        fixed_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            fixed_count = fixed_count + 3'(transport_fixed[lane]);
        end
    end

    assign corrected_total = {1'b0, corrected_backlog} + {8'd0, fixed_count};
    assign uncorrectable_total = {1'b0, uncorrectable_backlog} + {8'd0, drop_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected <= 1'b0;
            uncorrectable <= 1'b0;
            corrected_backlog <= '0;
            uncorrectable_backlog <= '0;
        end else begin
            corrected <= (corrected_total != 11'd0);
            uncorrectable <= (uncorrectable_total != 11'd0);
            if (corrected_total > 11'(BACKLOG_MAX)) begin
                corrected_backlog <= 10'(BACKLOG_MAX);
            end else if (corrected_total != 11'd0) begin
                corrected_backlog <= 10'(corrected_total - 11'd1);
            end
            if (uncorrectable_total > 11'(BACKLOG_MAX)) begin
                uncorrectable_backlog <= 10'(BACKLOG_MAX);
            end else if (uncorrectable_total != 11'd0) begin
                uncorrectable_backlog <= 10'(uncorrectable_total - 11'd1);
            end
        end
    end

endmodule
