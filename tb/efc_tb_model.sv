// Testbench frame model

package efc_tb_model;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 4;
    localparam int SCAN_CHAINS = 26;
    localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
    localparam int EVENT_BITS_MAX = 8000;
    localparam int LANE_EVENTS_MAX = 256;
    localparam real FAB_PERIOD_NS = 15.151;
    localparam real DL_PERIOD_NS = 25.0;
    localparam real RESET_MIN_NS = 250.0;
    localparam real SETTLE_NS = 2000.0;
    localparam real NEVER = 1.0e18;
    localparam int DRAIN_GOAL = 1099;
    localparam logic [31:0] BLOCK_ID = 32'hEFC0_0002;

    // register map
    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CODE = 12'h004;
    localparam logic [11:0] ADDRESS_BUDGET = 12'h008;
    localparam logic [11:0] ADDRESS_GRACE = 12'h00C;
    localparam logic [11:0] ADDRESS_INJECT = 12'h010;
    localparam logic [11:0] ADDRESS_STATE = 12'h014;
    localparam logic [11:0] ADDRESS_CLEAR = 12'h018;
    localparam logic [11:0] ADDRESS_FRAMES = 12'h040;
    localparam logic [11:0] ADDRESS_ECC = 12'h044;
    localparam logic [11:0] ADDRESS_LOSS = 12'h048;
    localparam logic [11:0] ADDRESS_MARKERS = 12'h04C;
    localparam logic [11:0] ADDRESS_INGRESS = 12'h050;
    localparam logic [11:0] ADDRESS_DISCARDED = 12'h054;
    localparam logic [11:0] ADDRESS_PROGRESS = 12'h058;

    // status pairs in CLEAR bit order, from FRAMES
    localparam int PAIRS = 6;

    function automatic logic [11:0] pair_address(int pair);
        return ADDRESS_FRAMES + 12'(4 * pair);
    endfunction

    function automatic string pair_name(int pair);
        case (pair)
            0: return "FRAMES";
            1: return "ECC";
            2: return "LOSS";
            3: return "MARKERS";
            4: return "INGRESS";
            default: return "DISCARDED";
        endcase
    endfunction

    // code parameters and limits of one frame
    typedef struct packed {
        logic [2:0]  k_row;
        logic [2:0]  k_col;
        logic [3:0]  k_rice;
        logic [3:0]  bin_shift;
        logic [10:0] budget;
        logic [15:0] grace;
    } settings_t;

    // stored event as the frame sees it
    typedef struct packed {
        logic [9:0]  row;
        logic [9:0]  column;
        logic [11:0] excess;
        logic [1:0]  lane;
        logic        uncorrectable;
    } event_t;

    typedef event_t event_queue_t[$];
    typedef logic [31:0] word_queue_t[$];

    // lane stimulus
    typedef enum logic [1:0] {
        ITEM_EVENT,
        ITEM_MARKER,
        ITEM_GAP
    } item_kind_t;

    typedef struct packed {
        item_kind_t  kind;
        logic [39:0] data;
        logic [15:0] count;
    } lane_item_t;

    typedef enum logic [1:0] {
        DOWNLINK_READY,
        DOWNLINK_STALL,
        DOWNLINK_RANDOM
    } downlink_mode_t;

    typedef struct packed {
        logic        select;
        logic        write;
        logic [11:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        logic [1:0]  trans;
        logic [2:0]  burst;
    } ahb_request_t;

    // every input of the block but its clocks
    typedef struct packed {
        logic                   rst_core_n;
        logic                   rst_fab_n;
        logic                   rst_dl_n;
        logic [3:0]             lane_valid;
        logic [3:0][39:0]       lane_data;
        logic [3:0]             lane_eof;
        logic [31:0]            tc_time;
        logic                   tc_strobe;
        logic                   ahb_hsel;
        logic [11:0]            ahb_haddr;
        logic [1:0]             ahb_htrans;
        logic                   ahb_hwrite;
        logic [2:0]             ahb_hsize;
        logic [2:0]             ahb_hburst;
        logic [3:0]             ahb_hprot;
        logic [31:0]            ahb_hwdata;
        logic                   hready_override;
        logic                   hready_forced;
        logic                   dl_ready;
        logic                   scan_en;
        logic                   test_mode;
        logic [SCAN_CHAINS-1:0] scan_in;
    } stimulus_t;

    // resets asserted, lanes and bus idle, downlink ready
    function automatic stimulus_t initial_stimulus();
        stimulus_t stimulus = '0;
        stimulus.ahb_hsize = 3'd2;
        stimulus.hready_forced = 1'b1;
        stimulus.dl_ready = 1'b1;
        return stimulus;
    endfunction

    function automatic settings_t default_settings();
        settings_t settings;
        settings.k_row = 3'd1;
        settings.k_col = 3'd2;
        settings.k_rice = 4'd3;
        settings.bin_shift = 4'd4;
        settings.budget = 11'd1024;
        settings.grace = 16'd64;
        return settings;
    endfunction

    // register images and write effects
    function automatic logic [31:0] code_image(settings_t settings);
        return {16'h0000, settings.bin_shift, settings.k_rice, 1'b0, settings.k_col, 1'b0, settings.k_row};
    endfunction

    function automatic settings_t write_code(settings_t settings, logic [31:0] value);
        settings.k_row = value[2:0];
        settings.k_col = value[6:4];
        settings.k_rice = (value[11:8] > 4'd11) ? 4'd11 : value[11:8];
        settings.bin_shift = (value[15:12] > 4'd11) ? 4'd11 : value[15:12];
        return settings;
    endfunction

    function automatic settings_t write_budget(settings_t settings, logic [31:0] value);
        settings.budget = (value[10:0] > 11'd1024) ? 11'd1024 : value[10:0];
        return settings;
    endfunction

    function automatic settings_t write_grace(settings_t settings, logic [31:0] value);
        settings.grace = value[15:0];
        return settings;
    endfunction

    function automatic logic [31:0] inject_image(logic [31:0] value);
        return value & 32'h013F_3F03;
    endfunction

    function automatic bit same_code(settings_t first, settings_t second);
        return first.k_row == second.k_row && first.k_col == second.k_col
            && first.k_rice == second.k_rice && first.bin_shift == second.bin_shift;
    endfunction

    // code lengths
    function automatic int bit_length(int value);
        int length = 0;
        while (value > 0) begin
            length++;
            value = value >> 1;
        end
        return length;
    endfunction

    function automatic int eg_length(int order, int value);
        return 2 * bit_length(value + (1 << order)) - order - 1;
    endfunction

    function automatic int rice_length(int order, int excess);
        int quotient = excess >> order;
        return (quotient < 15) ? quotient + 1 + order : 27;
    endfunction

    function automatic int bin_of(settings_t settings, int excess);
        int bin = excess >> settings.bin_shift;
        return (bin > 15) ? 15 : bin;
    endfunction

    function automatic int code_length(settings_t settings, int previous_row, int previous_column, event_t item);
        int row = int'(item.row);
        int column = int'(item.column);
        int position;
        if (row == previous_row)
            position = eg_length(settings.k_row, 0) + eg_length(settings.k_col, column - previous_column);
        else
            position = eg_length(settings.k_row, row - previous_row) + 10;
        return position + rice_length(settings.k_rice, int'(item.excess));
    endfunction

    function automatic int bound_length(settings_t settings, int reference_row, int reference_column, event_t item);
        int row = int'(item.row);
        int column = int'(item.column);
        int position;
        int full_column;
        if (row == reference_row) begin
            position = eg_length(settings.k_row, 0) + eg_length(settings.k_col, column - reference_column);
        end else begin
            position = eg_length(settings.k_row, row - reference_row) + 10;
            full_column = eg_length(settings.k_row, 0) + eg_length(settings.k_col, column);
            if (full_column > position) position = full_column;
        end
        return position + rice_length(settings.k_rice, int'(item.excess));
    endfunction

    function automatic logic [15:0] crc_update(logic [15:0] crc, logic [31:0] word);
        logic feedback;
        for (int i = 31; i >= 0; i--) begin
            feedback = crc[15] ^ word[i];
            crc = {crc[14:0], 1'b0};
            if (feedback) crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic int saturate(int value, int limit);
        return (value > limit) ? limit : value;
    endfunction

    function automatic event_t make_event(logic [39:0] data, int lane);
        event_t item;
        int intensity = int'(data[19:8]);
        int background = int'(data[7:0]);
        item.row = data[39:30];
        item.column = data[29:20];
        item.excess = (intensity > background) ? 12'(intensity - background) : 12'd0;
        item.lane = 2'(lane);
        item.uncorrectable = 1'b0;
        return item;
    endfunction

    // stream coding, expected frames
    `include "efc_bit_writer.svh"
    `include "efc_bit_reader.svh"
    `include "efc_frame_record.svh"
    `include "efc_prediction.svh"

    // environment and tests
    `include "efc_tb_env.svh"
    `include "efc_tb_edge_cases.svh"
    `include "efc_tb_mutant_checks.svh"
    `include "efc_tb_tests.svh"

endpackage
