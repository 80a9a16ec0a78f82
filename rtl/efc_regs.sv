// Register file

module efc_regs
    import efc_pkg::*;
(
    input  logic             clk_fab,
    input  logic             fab_rst_n,
    input  logic             ahb_hsel,
    input  logic [11:0]      ahb_haddr,
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [2:0]       ahb_hburst,
    input  logic [3:0]       ahb_hprot,
    input  logic [31:0]      ahb_hwdata,
    input  logic             ahb_hready,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hreadyout,
    output logic             ahb_hresp,
    input  logic             clk_core,
    input  logic             core_rst_n,
    output cfg_t             cfg,
    output logic             cfg_valid,
    input  logic             frame_done,
    input  logic             strobe_skipped,
    input  logic             corrected,
    input  logic             uncorrectable,
    input  logic             dropped,
    input  logic             truncated,
    input  logic [LANES-1:0][1:0] forced_close,
    input  logic [LANES-1:0] early_marker,
    input  logic [LANES-1:0] order_error,
    input  logic [LANES-1:0] overflow,
    input  logic [LANES-1:0] discarded,
    input  logic [15:0]      strobe_frame,
    input  logic [15:0]      drain_frame
);

    // The bus side keeps the configuration in this form. Below its first field it matches cfg_t except for its last
    // bit, which asks the core to flip cfg.inject_toggle once. The arm leaves the working copy when the held copy
    // loads, so a reload after a reset never arms an injection again. The first field arms the clear of the counter
    // pairs in the same way and never reaches cfg_t. It stands first so that the other fields keep their bit numbers.
    typedef struct packed {
        logic [5:0]  clear_arm;
        code_t       code;
        logic [10:0] event_budget;
        logic [15:0] lane_grace;
        logic [1:0]  inject_lane;
        logic [5:0]  inject_bit_a;
        logic [5:0]  inject_bit_b;
        logic        inject_two;
        logic        inject_arm;
    } settings_t;

    localparam settings_t SETTINGS_RESET = {6'd0, 3'd1, 3'd2, 4'd3, 4'd4, 11'd1024, 16'd64, 2'd0, 6'd0, 6'd0, 1'b0,
                                            1'b0};
    localparam cfg_t CFG_RESET = cfg_t'(SETTINGS_RESET[$bits(cfg_t)-1:0]);
    localparam logic [31:0] BLOCK_ID = 32'hEFC0_0002;

    // number the fabric register words
    localparam logic [2:0] INDEX_ID = 3'd0;
    localparam logic [2:0] INDEX_CODE = 3'd1;
    localparam logic [2:0] INDEX_BUDGET = 3'd2;
    localparam logic [2:0] INDEX_GRACE = 3'd3;
    localparam logic [2:0] INDEX_INJECT = 3'd4;
    localparam logic [2:0] INDEX_STATE = 3'd5;
    localparam logic [2:0] INDEX_CLEAR = 3'd6;

    // number the counter pairs in CLEAR
    localparam int CLEAR_FRAMES = 0;
    localparam int CLEAR_ECC = 1;
    localparam int CLEAR_LOSS = 2;
    localparam int CLEAR_MARKERS = 3;
    localparam int CLEAR_INGRESS = 4;
    localparam int CLEAR_DISCARDED = 5;

    // Burst and protection attributes, the SEQ and BUSY distinction and the unmapped write bits do not matter.
    logic [15:0] unused_bus_bits;
    assign unused_bus_bits = {ahb_hburst, ahb_hprot, ahb_htrans[0], ahb_hwdata[30:25], ahb_hwdata[23:22]};

    settings_t   work;
    settings_t   work_next;
    settings_t   held_settings;
    logic        dirty;
    logic        dirty_next;
    logic        config_request;
    logic        config_request_next;
    logic        config_ack_fab;
    logic        config_valid_fab;
    logic        core_alive_fab;
    logic        held_load;
    logic        awake;
    logic        selected;

    logic        write_phase;
    logic [2:0]  write_index;
    logic        snapshot_wait;
    logic        snapshot_request;
    logic [2:0]  snapshot_index;
    logic        snapshot_ack_fab;
    logic [31:0] snapshot_word;

    logic        config_ack;
    logic        snapshot_ack;
    logic        core_alive;

    // Synchronize the core's levels without the fabric reset. A fabric reset leaves these levels as they are, and
    // a reset copy would show stale values for two cycles after the bus side is let go.
    efc_sync u_config_ack_sync (
        .clk      (clk_fab),
        .rst_n    (1'b1),
        .async_in (config_ack),
        .sync_out (config_ack_fab)
    );

    efc_sync u_config_valid_sync (
        .clk      (clk_fab),
        .rst_n    (1'b1),
        .async_in (cfg_valid),
        .sync_out (config_valid_fab)
    );

    efc_sync u_core_alive_sync (
        .clk      (clk_fab),
        .rst_n    (1'b1),
        .async_in (core_alive),
        .sync_out (core_alive_fab)
    );

    efc_sync u_snapshot_ack_sync (
        .clk      (clk_fab),
        .rst_n    (1'b1),
        .async_in (snapshot_ack),
        .sync_out (snapshot_ack_fab)
    );

    // decode the address phase
    logic       transfer;
    logic [2:0] index;
    logic       word_transfer;
    logic       fabric_transfer;
    logic       core_transfer;
    logic       read_fabric;
    logic       write_fabric;
    logic       read_core;

    always_comb begin
        transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && !snapshot_wait;
        index = ahb_haddr[4:2];
        word_transfer = transfer && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
        fabric_transfer = word_transfer && (ahb_haddr[11:5] == 7'd0) && (index <= INDEX_CLEAR);
        core_transfer = word_transfer && (ahb_haddr[11:5] == 7'd2) && (index != 3'd7);
        read_fabric = fabric_transfer && !ahb_hwrite;
        write_fabric = fabric_transfer && ahb_hwrite && (index != INDEX_ID) && (index != INDEX_STATE);
        read_core = core_transfer && !ahb_hwrite;
    end

    // apply the write in its data phase
    always_comb begin
        work_next = work;
        if (held_load) begin
            work_next.inject_arm = 1'b0;
            work_next.clear_arm = '0;
        end
        if (write_phase) begin
            case (write_index)
                INDEX_CODE: begin
                    work_next.code.k_row = ahb_hwdata[2:0];
                    work_next.code.k_col = ahb_hwdata[6:4];
                    work_next.code.k_rice = (ahb_hwdata[11:8] > 4'd11) ? 4'd11 : ahb_hwdata[11:8];
                    work_next.code.bin_shift = (ahb_hwdata[15:12] > 4'd11) ? 4'd11 : ahb_hwdata[15:12];
                end
                INDEX_BUDGET: begin
                    work_next.event_budget = (ahb_hwdata[10:0] > 11'd1024) ? 11'd1024 : ahb_hwdata[10:0];
                end
                INDEX_GRACE: begin
                    work_next.lane_grace = ahb_hwdata[15:0];
                end
                INDEX_INJECT: begin
                    work_next.inject_lane = ahb_hwdata[1:0];
                    work_next.inject_bit_a = ahb_hwdata[13:8];
                    work_next.inject_bit_b = ahb_hwdata[21:16];
                    work_next.inject_two = ahb_hwdata[24];
                    work_next.inject_arm = work_next.inject_arm || ahb_hwdata[31];
                end
                INDEX_CLEAR: begin
                    work_next.clear_arm = work_next.clear_arm | ahb_hwdata[5:0];
                end
                default: begin
                end
            endcase
        end
    end

    // The held copy loads only while request and acknowledge are both low, and never before the first cycle after
    // a fabric reset, because the core may still be capturing the previous copy for a few cycles after the request
    // fell with that reset.
    always_comb begin
        held_load = awake && !config_request && !config_ack_fab && (dirty || !config_valid_fab);
        dirty_next = write_phase || (dirty && !held_load);
        if (held_load) begin
            config_request_next = 1'b1;
        end else if (config_ack_fab) begin
            config_request_next = 1'b0;
        end else begin
            config_request_next = config_request;
        end
    end

    // keep the working copy and the request
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            work <= SETTINGS_RESET;
            dirty <= 1'b1;
            config_request <= 1'b0;
            awake <= 1'b0;
        end else begin
            work <= work_next;
            dirty <= dirty_next;
            config_request <= config_request_next;
            awake <= 1'b1;
        end
    end

    // The held copy has no reset, so that a fabric reset never changes it under a capture in the core.
    always_ff @(posedge clk_fab) begin
        if (held_load) begin
            held_settings <= work;
        end
    end

    // The selection of the data phase has no reset, so that the slave still knows after a fabric reset whether the
    // master waits on it for a transfer whose address phase ended during the reset.
    always_ff @(posedge clk_fab) begin
        if (ahb_hready) begin
            selected <= ahb_hsel && ahb_htrans[1];
        end
    end

    // read the fabric registers, with a write of the same edge already applied
    logic [31:0] read_word;

    always_comb begin
        case (index)
            INDEX_ID: read_word = BLOCK_ID;
            INDEX_CODE: read_word = {16'd0, work_next.code.bin_shift, work_next.code.k_rice, 1'b0,
                                     work_next.code.k_col, 1'b0, work_next.code.k_row};
            INDEX_BUDGET: read_word = {21'd0, work_next.event_budget};
            INDEX_GRACE: read_word = {16'd0, work_next.lane_grace};
            INDEX_INJECT: read_word = {7'd0, work_next.inject_two, 2'd0, work_next.inject_bit_b, 2'd0,
                                       work_next.inject_bit_a, 6'd0, work_next.inject_lane};
            INDEX_STATE: read_word = {30'd0, core_alive_fab,
                                      dirty_next || config_request_next || !config_valid_fab};
            default: read_word = 32'd0;
        endcase
    end

    // respond on the bus
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
            write_phase <= 1'b0;
            write_index <= '0;
            snapshot_wait <= 1'b0;
            snapshot_index <= '0;
        end else begin
            write_phase <= write_fabric;
            if (write_fabric) begin
                write_index <= index;
            end
            if (transfer) begin
                if (read_fabric) begin
                    ahb_hrdata <= read_word;
                end
                if (read_core && core_alive_fab) begin
                    snapshot_wait <= 1'b1;
                    snapshot_index <= index;
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp <= 1'b0;
                end else if (read_fabric || write_fabric) begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                end else begin
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp <= 1'b1;
                end
            end else if (snapshot_wait) begin
                if (!core_alive_fab) begin
                    snapshot_wait <= 1'b0;
                    ahb_hresp <= 1'b1;
                end else if (snapshot_request && snapshot_ack_fab) begin
                    snapshot_wait <= 1'b0;
                    ahb_hrdata <= snapshot_word;
                    ahb_hreadyout <= 1'b1;
                end
            end else if (ahb_hresp && !ahb_hreadyout) begin
                ahb_hreadyout <= 1'b1;
            end else if (!awake && selected) begin
                // A transfer of this slave lost its address phase during the reset, so end its data phase with ERROR.
                ahb_hresp <= 1'b1;
            end else begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp <= 1'b0;
            end
        end
    end

    // raise the snapshot request once the previous acknowledge has fallen
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_request) begin
            if (snapshot_ack_fab || !core_alive_fab) begin
                snapshot_request <= 1'b0;
            end
        end else if (snapshot_wait && core_alive_fab && !snapshot_ack_fab) begin
            snapshot_request <= 1'b1;
        end
    end

    // synchronize the requests into the core
    logic config_request_core;
    logic snapshot_request_core;

    efc_sync u_config_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (config_request),
        .sync_out (config_request_core)
    );

    efc_sync u_snapshot_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (snapshot_request),
        .sync_out (snapshot_request_core)
    );

    // The core takes the held copy in this cycle, with the clears that it arms
    logic       config_take;
    logic [5:0] clear_now;

    always_comb begin
        config_take = config_request_core && !config_ack;
        clear_now = config_take ? held_settings.clear_arm : 6'd0;
    end

    // take the held copy
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg <= CFG_RESET;
            cfg_valid <= 1'b0;
            config_ack <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
            if (config_take) begin
                cfg.code <= held_settings.code;
                cfg.event_budget <= held_settings.event_budget;
                cfg.lane_grace <= held_settings.lane_grace;
                // Load the injection fields only with an arming, so that a later copy never changes an armed one
                if (held_settings.inject_arm) begin
                    cfg.inject_lane <= held_settings.inject_lane;
                    cfg.inject_bit_a <= held_settings.inject_bit_a;
                    cfg.inject_bit_b <= held_settings.inject_bit_b;
                    cfg.inject_two <= held_settings.inject_two;
                end
                cfg.inject_toggle <= cfg.inject_toggle ^ held_settings.inject_arm;
                cfg_valid <= 1'b1;
                config_ack <= 1'b1;
            end else if (!config_request_core) begin
                config_ack <= 1'b0;
            end
        end
    end

    // count the status pulses
    logic [15:0] frames_count;
    logic [15:0] skipped_count;
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [15:0] dropped_count;
    logic [15:0] truncated_count;
    logic [15:0] forced_count;
    logic [15:0] early_count;
    logic [15:0] order_count;
    logic [15:0] overflow_count;
    logic [15:0] discarded_count;

    function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] amount);
        logic [16:0] sum;
        sum = {1'b0, value} + {14'd0, amount};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // A clear restarts a counter at the count of its own cycle, so that no count is lost across it
    function automatic logic [15:0] cleared_or_added(input logic clear, input logic [15:0] value,
                                                     input logic [2:0] amount);
        return clear ? {13'd0, amount} : saturating_add(value, amount);
    endfunction

    function automatic logic [2:0] lanes_set(input logic [LANES-1:0] pulses);
        lanes_set = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lanes_set = lanes_set + {2'd0, pulses[lane]};
        end
    endfunction

    // Widen the forced-close sum, since each lane can close two frames by force at one edge
    logic [3:0]  forced_added;
    logic [16:0] forced_sum;

    always_comb begin
        forced_added = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            forced_added = forced_added + {2'd0, forced_close[lane]};
        end
        forced_sum = {1'b0, forced_count} + {13'd0, forced_added};
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frames_count <= '0;
            skipped_count <= '0;
            corrected_count <= '0;
            uncorrectable_count <= '0;
            dropped_count <= '0;
            truncated_count <= '0;
            forced_count <= '0;
            early_count <= '0;
            order_count <= '0;
            overflow_count <= '0;
            discarded_count <= '0;
        end else begin
            if (frame_done || clear_now[CLEAR_FRAMES]) begin
                frames_count <= cleared_or_added(clear_now[CLEAR_FRAMES], frames_count, {2'd0, frame_done});
            end
            if (strobe_skipped || clear_now[CLEAR_FRAMES]) begin
                skipped_count <= cleared_or_added(clear_now[CLEAR_FRAMES], skipped_count, {2'd0, strobe_skipped});
            end
            if (corrected || clear_now[CLEAR_ECC]) begin
                corrected_count <= cleared_or_added(clear_now[CLEAR_ECC], corrected_count, {2'd0, corrected});
            end
            if (uncorrectable || clear_now[CLEAR_ECC]) begin
                uncorrectable_count <= cleared_or_added(clear_now[CLEAR_ECC], uncorrectable_count,
                                                        {2'd0, uncorrectable});
            end
            if (dropped || clear_now[CLEAR_LOSS]) begin
                dropped_count <= cleared_or_added(clear_now[CLEAR_LOSS], dropped_count, {2'd0, dropped});
            end
            if (truncated || clear_now[CLEAR_LOSS]) begin
                truncated_count <= cleared_or_added(clear_now[CLEAR_LOSS], truncated_count, {2'd0, truncated});
            end
            if ((forced_close != '0) || clear_now[CLEAR_MARKERS]) begin
                forced_count <= clear_now[CLEAR_MARKERS] ? {12'd0, forced_added}
                              : forced_sum[16] ? 16'hFFFF : forced_sum[15:0];
            end
            if ((early_marker != '0) || clear_now[CLEAR_MARKERS]) begin
                early_count <= cleared_or_added(clear_now[CLEAR_MARKERS], early_count, lanes_set(early_marker));
            end
            if ((order_error != '0) || clear_now[CLEAR_INGRESS]) begin
                order_count <= cleared_or_added(clear_now[CLEAR_INGRESS], order_count, lanes_set(order_error));
            end
            if ((overflow != '0) || clear_now[CLEAR_INGRESS]) begin
                overflow_count <= cleared_or_added(clear_now[CLEAR_INGRESS], overflow_count, lanes_set(overflow));
            end
            if ((discarded != '0) || clear_now[CLEAR_DISCARDED]) begin
                discarded_count <= cleared_or_added(clear_now[CLEAR_DISCARDED], discarded_count, lanes_set(discarded));
            end
        end
    end

    // pick the requested status word
    logic        snapshot_take;
    logic [31:0] status_word;

    always_comb begin
        snapshot_take = snapshot_request_core && !snapshot_ack;
        case (snapshot_index)
            3'd0: status_word = {skipped_count, frames_count};
            3'd1: status_word = {uncorrectable_count, corrected_count};
            3'd2: status_word = {truncated_count, dropped_count};
            3'd3: status_word = {early_count, forced_count};
            3'd4: status_word = {overflow_count, order_count};
            3'd5: status_word = {16'd0, discarded_count};
            default: status_word = {drain_frame, strobe_frame};
        endcase
    end

    // acknowledge once the word is taken
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snapshot_ack <= 1'b0;
        end else if (snapshot_take) begin
            snapshot_ack <= 1'b1;
        end else if (!snapshot_request_core) begin
            snapshot_ack <= 1'b0;
        end
    end

    // The snapshot word has no reset, because the bus side may be sampling it when a core reset begins.
    always_ff @(posedge clk_core) begin
        if (snapshot_take) begin
            snapshot_word <= status_word;
        end
    end

endmodule
