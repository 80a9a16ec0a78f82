// Gienah-EFC top level

module gienah_efc #(
    parameter int LANE_FIFO_DEPTH = 4,
    parameter int SCAN_CHAINS = 26
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        clk_fab,
    input  logic        clk_dl,
    input  logic        rst_core_n,
    input  logic        rst_fab_n,
    input  logic        rst_dl_n,

    // event lanes
    input  logic        lane0_valid,
    input  logic [39:0] lane0_data,
    input  logic        lane0_eof,
    output logic        lane0_ready,
    input  logic        lane1_valid,
    input  logic [39:0] lane1_data,
    input  logic        lane1_eof,
    output logic        lane1_ready,
    input  logic        lane2_valid,
    input  logic [39:0] lane2_data,
    input  logic        lane2_eof,
    output logic        lane2_ready,
    input  logic        lane3_valid,
    input  logic [39:0] lane3_data,
    input  logic        lane3_eof,
    output logic        lane3_ready,

    // time code
    input  logic [31:0] tc_time,
    input  logic        tc_strobe,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // downlink
    input  logic        dl_ready,
    output logic        dl_valid,
    output logic [31:0] dl_data,
    output logic        dl_last,

    // test
    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    import efc_pkg::*;

    // reset synchronizers
    logic core_rst_n;
    logic fab_rst_n;
    logic dl_rst_n;

    efc_reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    efc_reset_sync u_fab_reset (
        .clk         (clk_fab),
        .rst_n_async (rst_fab_n),
        .test_mode   (test_mode),
        .rst_n       (fab_rst_n)
    );

    efc_reset_sync u_dl_reset (
        .clk         (clk_dl),
        .rst_n_async (rst_dl_n),
        .test_mode   (test_mode),
        .rst_n       (dl_rst_n)
    );

    // gather lane pins
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][39:0] lane_data;
    logic [LANES-1:0]       lane_eof;
    logic [LANES-1:0]       lane_ready;

    assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
    assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
    assign lane_eof = {lane3_eof, lane2_eof, lane1_eof, lane0_eof};
    assign lane0_ready = lane_ready[0];
    assign lane1_ready = lane_ready[1];
    assign lane2_ready = lane_ready[2];
    assign lane3_ready = lane_ready[3];

    // configuration and status
    cfg_t        cfg;
    logic        cfg_valid;
    logic        strobe;
    logic [15:0] strobe_frame;
    code_t       frame_code;
    logic [15:0] drain_frame;
    logic        strobe_skipped;

    // lanes to frame control, bucket store and throttle
    logic [LANES-1:0]              bucket_write_enable;
    logic [LANES-1:0]              bucket_write_bank;
    logic [LANES-1:0][7:0]         bucket_write_address;
    logic [LANES-1:0][47:0]        bucket_write_data;
    logic [LANES-1:0]              hist_valid;
    logic [LANES-1:0]              hist_bank;
    logic [LANES-1:0][3:0]         hist_bin;
    logic [LANES-1:0][5:0]         hist_length;
    bank_status_t [LANES-1:0][1:0] bank_status;
    logic [LANES-1:0]              done_valid;
    logic [LANES-1:0][15:0]        done_frame;
    logic [LANES-1:0]              bank_release;
    logic                          release_bank;
    logic [LANES-1:0]              order_error;
    logic [LANES-1:0]              overflow;
    logic [LANES-1:0]              discarded;
    logic [LANES-1:0][1:0]         forced_close;
    logic [LANES-1:0]              early_marker;

    // drain start
    logic   drain_start;
    token_t drain_token;
    logic   drain_idle;
    logic   threshold_ready;

    // merge to bucket store
    logic [LANES-1:0]        bucket_read_enable;
    logic                    bucket_read_bank;
    logic [LANES-1:0][7:0]   bucket_read_address;
    logic [LANES-1:0]        bucket_read_valid;
    logic [LANES-1:0][47:0]  bucket_read_data;
    logic                    corrected;
    logic                    uncorrectable;

    // merged stream
    logic        merge_valid;
    item_t       merge_item;
    token_t      merge_token;
    frame_tail_t merge_tail;

    // throttled stream
    logic        kept_valid;
    item_t       kept_item;
    token_t      kept_token;
    logic [4:0]  kept_threshold;
    frame_tail_t kept_tail;
    logic        throttle_dropped;

    // packer to output queue
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic        queue_ready;
    logic        stall_set;
    logic        truncated;
    logic        frame_done;

    // lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        efc_lane #(
            .DEPTH (LANE_FIFO_DEPTH),
            .INDEX (lane)
        ) u_lane (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .in_valid       (lane_valid[lane]),
            .in_data        (lane_data[lane]),
            .in_eof         (lane_eof[lane]),
            .in_ready       (lane_ready[lane]),
            .strobe         (strobe),
            .strobe_frame   (strobe_frame),
            .frame_code     (frame_code),
            .cfg            (cfg),
            .write_enable   (bucket_write_enable[lane]),
            .write_bank     (bucket_write_bank[lane]),
            .write_address  (bucket_write_address[lane]),
            .write_data     (bucket_write_data[lane]),
            .hist_valid     (hist_valid[lane]),
            .hist_bank      (hist_bank[lane]),
            .hist_bin       (hist_bin[lane]),
            .hist_length    (hist_length[lane]),
            .bank_status    (bank_status[lane]),
            .done_valid     (done_valid[lane]),
            .done_frame     (done_frame[lane]),
            .bank_release   (bank_release[lane]),
            .release_bank   (release_bank),
            .order_error    (order_error[lane]),
            .overflow       (overflow[lane]),
            .discarded      (discarded[lane]),
            .forced_close   (forced_close[lane]),
            .early_marker   (early_marker[lane])
        );
    end

    // frame control
    efc_frame u_frame (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .tc_time         (tc_time),
        .tc_strobe       (tc_strobe),
        .cfg             (cfg),
        .cfg_valid       (cfg_valid),
        .strobe          (strobe),
        .strobe_frame    (strobe_frame),
        .frame_code      (frame_code),
        .strobe_skipped  (strobe_skipped),
        .bank_status     (bank_status),
        .done_valid      (done_valid),
        .done_frame      (done_frame),
        .drain_idle      (drain_idle),
        .drain_start     (drain_start),
        .drain_token     (drain_token),
        .drain_frame     (drain_frame)
    );

    // bucket store
    efc_bucket_store u_bucket_store (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .write_enable   (bucket_write_enable),
        .write_bank     (bucket_write_bank),
        .write_address  (bucket_write_address),
        .write_data     (bucket_write_data),
        .read_enable    (bucket_read_enable),
        .read_bank      (bucket_read_bank),
        .read_address   (bucket_read_address),
        .read_valid     (bucket_read_valid),
        .read_data      (bucket_read_data)
    );

    // merge
    efc_merge u_merge (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .stall_set        (stall_set),
        .drain_start      (drain_start),
        .drain_token      (drain_token),
        .drain_idle       (drain_idle),
        .threshold_ready  (threshold_ready),
        .read_enable      (bucket_read_enable),
        .read_bank        (bucket_read_bank),
        .read_address     (bucket_read_address),
        .read_valid       (bucket_read_valid),
        .read_data        (bucket_read_data),
        .bank_release     (bank_release),
        .release_bank     (release_bank),
        .out_valid        (merge_valid),
        .out_item         (merge_item),
        .out_token        (merge_token),
        .out_tail         (merge_tail),
        .corrected        (corrected),
        .uncorrectable    (uncorrectable)
    );

    // throttle
    efc_throttle u_throttle (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .stall_set        (stall_set),
        .hist_valid       (hist_valid),
        .hist_bank        (hist_bank),
        .hist_bin         (hist_bin),
        .hist_length      (hist_length),
        .drain_start      (drain_start),
        .drain_token      (drain_token),
        .threshold_ready  (threshold_ready),
        .in_valid         (merge_valid),
        .in_item          (merge_item),
        .in_token         (merge_token),
        .in_tail          (merge_tail),
        .out_valid        (kept_valid),
        .out_item         (kept_item),
        .out_token        (kept_token),
        .out_threshold    (kept_threshold),
        .out_tail         (kept_tail),
        .dropped          (throttle_dropped)
    );

    // packer
    efc_packer u_packer (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .stall_set     (stall_set),
        .in_valid      (kept_valid),
        .in_item       (kept_item),
        .in_token      (kept_token),
        .in_threshold  (kept_threshold),
        .in_tail       (kept_tail),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .queue_ready   (queue_ready),
        .truncated     (truncated),
        .frame_done    (frame_done)
    );

    // output queue
    efc_out_queue u_out_queue (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .clk_dl       (clk_dl),
        .dl_rst_n     (dl_rst_n),
        .test_enable  (scan_en),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_last    (word_last),
        .queue_ready  (queue_ready),
        .dl_ready     (dl_ready),
        .dl_valid     (dl_valid),
        .dl_data      (dl_data),
        .dl_last      (dl_last)
    );

    // registers
    efc_regs u_regs (
        .clk_fab          (clk_fab),
        .fab_rst_n        (fab_rst_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hburst       (ahb_hburst),
        .ahb_hprot        (ahb_hprot),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .cfg              (cfg),
        .cfg_valid        (cfg_valid),
        .frame_done       (frame_done),
        .strobe_skipped   (strobe_skipped),
        .corrected        (corrected),
        .uncorrectable    (uncorrectable),
        .dropped          (throttle_dropped),
        .truncated        (truncated),
        .forced_close     (forced_close),
        .early_marker     (early_marker),
        .order_error      (order_error),
        .overflow         (overflow),
        .discarded        (discarded),
        .strobe_frame     (strobe_frame),
        .drain_frame      (drain_frame)
    );

    // scan outputs until chains are stitched
    assign scan_out = '0;

endmodule
