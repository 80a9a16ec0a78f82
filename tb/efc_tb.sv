`timescale 1ns / 1ps

// Gienah-EFC top-level testbench

module efc_tb;

    import efc_tb_model::*;

    efc_tb_if bus ();
    efc_tb_tests tests;
    real core_period_ns = 7.142;

    gienah_efc dut (
        .clk_core      (bus.clk_core),
        .clk_fab       (bus.clk_fab),
        .clk_dl        (bus.clk_dl),
        .rst_core_n    (bus.rst_core_n),
        .rst_fab_n     (bus.rst_fab_n),
        .rst_dl_n      (bus.rst_dl_n),
        .lane0_valid   (bus.lane_valid[0]),
        .lane0_data    (bus.lane_data[0]),
        .lane0_eof     (bus.lane_eof[0]),
        .lane0_ready   (bus.lane_ready[0]),
        .lane1_valid   (bus.lane_valid[1]),
        .lane1_data    (bus.lane_data[1]),
        .lane1_eof     (bus.lane_eof[1]),
        .lane1_ready   (bus.lane_ready[1]),
        .lane2_valid   (bus.lane_valid[2]),
        .lane2_data    (bus.lane_data[2]),
        .lane2_eof     (bus.lane_eof[2]),
        .lane2_ready   (bus.lane_ready[2]),
        .lane3_valid   (bus.lane_valid[3]),
        .lane3_data    (bus.lane_data[3]),
        .lane3_eof     (bus.lane_eof[3]),
        .lane3_ready   (bus.lane_ready[3]),
        .tc_time       (bus.tc_time),
        .tc_strobe     (bus.tc_strobe),
        .ahb_hsel      (bus.ahb_hsel),
        .ahb_haddr     (bus.ahb_haddr),
        .ahb_htrans    (bus.ahb_htrans),
        .ahb_hwrite    (bus.ahb_hwrite),
        .ahb_hsize     (bus.ahb_hsize),
        .ahb_hburst    (bus.ahb_hburst),
        .ahb_hprot     (bus.ahb_hprot),
        .ahb_hwdata    (bus.ahb_hwdata),
        .ahb_hready    (bus.hready_override ? bus.hready_forced : bus.ahb_hreadyout),
        .ahb_hrdata    (bus.ahb_hrdata),
        .ahb_hreadyout (bus.ahb_hreadyout),
        .ahb_hresp     (bus.ahb_hresp),
        .dl_ready      (bus.dl_ready),
        .dl_valid      (bus.dl_valid),
        .dl_data       (bus.dl_data),
        .dl_last       (bus.dl_last),
        .scan_en       (bus.scan_en),
        .test_mode     (bus.test_mode),
        .scan_in       (bus.scan_in),
        .scan_out      (bus.scan_out)
    );

    // clocks at unrelated phases
    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        #(1.37);
        forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
    end

    initial begin
        #(4.91);
        forever #(FAB_PERIOD_NS / 2.0) bus.clk_fab = ~bus.clk_fab;
    end

    initial begin
        #(11.63);
        forever #(DL_PERIOD_NS / 2.0) bus.clk_dl = ~bus.clk_dl;
    end

    // directed cases, loaded only for their run
    logic [63:0] case_memory [0:262143];
    string test_name = "";

    initial begin
        tests = new(bus);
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
