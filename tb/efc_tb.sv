`timescale 1ns / 1ps

// Gienah-EFC top-level testbench

module efc_tb;

    import efc_tb_model::*;

    // clocks, pins and outputs of the block
    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic clk_dl = 1'b0;
    stimulus_t pins = initial_stimulus();
    logic ahb_hready;
    logic [3:0] lane_ready;
    logic [31:0] ahb_hrdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic dl_valid;
    logic [31:0] dl_data;
    logic dl_last;
    logic [SCAN_CHAINS-1:0] scan_out;

    efc_tb_if bus (.*);
    efc_tb_tests tests;
    real core_period_ns = 7.142;

    // a second slave that can hold HREADY high
    assign ahb_hready = pins.hready_override ? pins.hready_forced : ahb_hreadyout;

    gienah_efc dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .clk_dl        (clk_dl),
        .rst_core_n    (pins.rst_core_n),
        .rst_fab_n     (pins.rst_fab_n),
        .rst_dl_n      (pins.rst_dl_n),
        .lane0_valid   (pins.lane_valid[0]),
        .lane0_data    (pins.lane_data[0]),
        .lane0_eof     (pins.lane_eof[0]),
        .lane0_ready   (lane_ready[0]),
        .lane1_valid   (pins.lane_valid[1]),
        .lane1_data    (pins.lane_data[1]),
        .lane1_eof     (pins.lane_eof[1]),
        .lane1_ready   (lane_ready[1]),
        .lane2_valid   (pins.lane_valid[2]),
        .lane2_data    (pins.lane_data[2]),
        .lane2_eof     (pins.lane_eof[2]),
        .lane2_ready   (lane_ready[2]),
        .lane3_valid   (pins.lane_valid[3]),
        .lane3_data    (pins.lane_data[3]),
        .lane3_eof     (pins.lane_eof[3]),
        .lane3_ready   (lane_ready[3]),
        .tc_time       (pins.tc_time),
        .tc_strobe     (pins.tc_strobe),
        .ahb_hsel      (pins.ahb_hsel),
        .ahb_haddr     (pins.ahb_haddr),
        .ahb_htrans    (pins.ahb_htrans),
        .ahb_hwrite    (pins.ahb_hwrite),
        .ahb_hsize     (pins.ahb_hsize),
        .ahb_hburst    (pins.ahb_hburst),
        .ahb_hprot     (pins.ahb_hprot),
        .ahb_hwdata    (pins.ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .dl_ready      (pins.dl_ready),
        .dl_valid      (dl_valid),
        .dl_data       (dl_data),
        .dl_last       (dl_last),
        .scan_en       (pins.scan_en),
        .test_mode     (pins.test_mode),
        .scan_in       (pins.scan_in),
        .scan_out      (scan_out)
    );

    // clocks at unrelated phases
    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        #(1.37);
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #(4.91);
        forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
    end

    initial begin
        #(11.63);
        forever #(DL_PERIOD_NS / 2.0) clk_dl = ~clk_dl;
    end

    // directed cases, loaded only for their run
    logic [63:0] case_memory [0:262143];
    string test_name = "";

    initial begin
        tests = new(bus);

        // Copy the stimulus onto the pins whenever a class changes it. Verilator
        // left logic fed only by inputs stale when the classes wrote the pins
        // through the virtual interface, so this process is their only driver.
        fork
            forever begin
                pins = tests.stimulus;
                @(tests.stimulus);
            end
        join_none

        void'($value$plusargs("test=%s", test_name));
        if (test_name == "cases") begin
            foreach (case_memory[i]) case_memory[i] = '0;
            $readmemh("tests/cases/cases.hex", case_memory);
            foreach (case_memory[i]) begin
                tests.case_records.push_back(case_memory[i]);
                if (case_memory[i][63:60] == 4'hF || case_memory[i][63:60] == 4'h0) break;
            end
        end
        tests.run();
    end

endmodule
