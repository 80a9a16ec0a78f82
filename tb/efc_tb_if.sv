// Testbench view of gienah_efc

interface efc_tb_if (
    input logic        clk_core,
    input logic        clk_fab,
    input logic        clk_dl,
    input logic [3:0]  lane_ready,
    input logic [31:0] ahb_hrdata,
    input logic        ahb_hreadyout,
    input logic        ahb_hresp,
    input logic        dl_valid,
    input logic [31:0] dl_data,
    input logic        dl_last,
    // SCAN_CHAINS wide, written out because the package follows this file
    input logic [25:0] scan_out
);

endinterface
