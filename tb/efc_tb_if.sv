// Testbench signals of gienah_efc

interface efc_tb_if;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic clk_dl = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;
    logic rst_dl_n = 1'b0;

    // event lanes and time code
    logic lane_valid [4];
    logic [39:0] lane_data [4];
    logic lane_eof [4];
    logic lane_ready [4];
    logic [31:0] tc_time = '0;
    logic tc_strobe = 1'b0;

    // AHB-Lite, with a second slave that can hold HREADY high
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = 2'b00;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [2:0] ahb_hburst = 3'd0;
    logic [3:0] ahb_hprot = 4'd0;
    logic [31:0] ahb_hwdata = '0;
    logic [31:0] ahb_hrdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic hready_override = 1'b0;
    logic hready_forced = 1'b1;

    // downlink and test
    logic dl_ready = 1'b1;
    logic dl_valid;
    logic [31:0] dl_data;
    logic dl_last;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

endinterface
