// Frame control

module efc_frame
    import efc_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [31:0]                   tc_time,
    input  logic                          tc_strobe,
    input  cfg_t                          cfg,
    input  logic                          cfg_valid,
    output logic                          strobe,
    output logic [15:0]                   strobe_frame,
    output code_t                         frame_code,
    output logic                          strobe_skipped,
    input  bank_status_t [LANES-1:0][1:0] bank_status,
    input  logic [LANES-1:0]              done_valid,
    input  logic [LANES-1:0][15:0]        done_frame,
    input  logic                          drain_idle,
    output logic                          drain_start,
    output token_t                        drain_token,
    output logic [15:0]                   drain_frame
);

    // Sample the time code pins
    logic        strobe_pin;
    logic        strobe_pin_last;
    logic [31:0] time_pin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_pin <= 1'b0;
            strobe_pin_last <= 1'b0;
            time_pin <= '0;
        end else begin
            strobe_pin <= tc_strobe;
            strobe_pin_last <= strobe_pin;
            time_pin <= tc_time;
        end
    end

    // Take or skip a strobe
    logic              started;
    logic [3:0]        slot_used;
    logic [3:0][31:0]  slot_time;
    code_t [3:0]       slot_code;
    logic [3:0][10:0]  slot_budget;
    logic              strobe_edge;
    logic [15:0]       next_frame;
    logic [1:0]        next_slot;
    logic              take;
    logic              skip;

    assign strobe_edge = strobe_pin && !strobe_pin_last;
    assign next_frame = started ? strobe_frame + 16'd1 : 16'd0;
    assign next_slot = next_frame[1:0];
    assign take = strobe_edge && cfg_valid && !slot_used[next_slot];
    assign skip = strobe_edge && cfg_valid && slot_used[next_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            strobe <= 1'b0;
            strobe_frame <= '0;
            frame_code <= '0;
            strobe_skipped <= 1'b0;
        end else begin
            strobe <= take;
            strobe_skipped <= skip;
            if (take) begin
                started <= 1'b1;
                strobe_frame <= next_frame;
                frame_code <= cfg.code;
            end
        end
    end

    // Build the token of the next drain
    bank_status_t [LANES-1:0] drain_status;
    logic [LANES-1:0]         lane_done;
    logic [LANES-1:0]         lane_used;
    logic [LANES-1:0][8:0]    lane_count;
    logic [LANES-1:0][7:0]    lane_errors;
    logic [LANES-1:0]         lane_forced;
    logic [LANES-1:0]         lane_early;
    logic [9:0]               error_sum;
    token_t                   token_next;
    logic                     drain_start_last;
    logic                     drain_go;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign drain_status[lane] = bank_status[lane][drain_frame[0]];
        assign lane_done[lane] = done_valid[lane] && done_frame[lane] - drain_frame < 16'h8000;
        assign lane_used[lane] = drain_status[lane].closed && drain_status[lane].frame == drain_frame;
        assign lane_count[lane] = lane_used[lane] ? drain_status[lane].count : 9'd0;
        assign lane_errors[lane] = lane_used[lane] ? drain_status[lane].errors : 8'd0;
        assign lane_forced[lane] = lane_used[lane] && drain_status[lane].forced;
        assign lane_early[lane] = lane_used[lane] && drain_status[lane].early;
    end

    always_comb begin
        error_sum = 10'(lane_errors[0]) + 10'(lane_errors[1]) + 10'(lane_errors[2]) + 10'(lane_errors[3]);
        token_next.frame = drain_frame;
        token_next.time_code = slot_time[drain_frame[1:0]];
        token_next.code = slot_code[drain_frame[1:0]];
        token_next.event_budget = slot_budget[drain_frame[1:0]];
        token_next.bank_used = lane_used;
        token_next.forced = lane_forced;
        token_next.early = lane_early;
        token_next.ingress_errors = (error_sum > 10'd255) ? 8'd255 : error_sum[7:0];
        token_next.count = lane_count;
    end

    // Start a drain at most every third cycle, so that drain_idle has fallen after the previous start
    assign drain_go = started && (&lane_done) && drain_idle && !drain_start && !drain_start_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_start <= 1'b0;
            drain_start_last <= 1'b0;
            drain_token <= '0;
            drain_frame <= '0;
        end else begin
            drain_start <= drain_go;
            drain_start_last <= drain_start;
            if (drain_go) begin
                drain_token <= token_next;
                drain_frame <= drain_frame + 16'd1;
            end
        end
    end

    // Fill a slot at a strobe and free it at its drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_used <= '0;
            slot_time <= '0;
            slot_code <= '0;
            slot_budget <= '0;
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                if (take && next_slot == 2'(slot)) begin
                    slot_used[slot] <= 1'b1;
                    slot_time[slot] <= time_pin;
                    slot_code[slot] <= cfg.code;
                    slot_budget[slot] <= cfg.event_budget;
                end else if (drain_go && drain_frame[1:0] == 2'(slot)) begin
                    slot_used[slot] <= 1'b0;
                end
            end
        end
    end

endmodule
