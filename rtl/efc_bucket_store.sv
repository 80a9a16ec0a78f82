// Bucket store

module efc_bucket_store
    import efc_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    // lane writes
    input  logic [LANES-1:0]       write_enable,
    input  logic [LANES-1:0]       write_bank,
    input  logic [LANES-1:0][7:0]  write_address,
    input  logic [LANES-1:0][47:0] write_data,

    // merge reads
    input  logic [LANES-1:0]       read_enable,
    input  logic                   read_bank,
    input  logic [LANES-1:0][7:0]  read_address,
    output logic [LANES-1:0]       read_valid,
    output logic [LANES-1:0][47:0] read_data
);

    // launch registers at the macro pins
    logic [LANES-1:0][47:0]     launch_data;
    logic [LANES-1:0][1:0][7:0] launch_address;
    logic [LANES-1:0][1:0]      launch_enable;
    logic [LANES-1:0][1:0]      launch_write;
    logic [LANES-1:0][1:0]      launch_read;

    // read return
    logic [LANES-1:0][1:0]       read_pending;
    logic [LANES-1:0][1:0][47:0] macro_data;
    logic [LANES-1:0][1:0]       capture_clk;
    logic [LANES-1:0][1:0][47:0] capture;
    logic [LANES-1:0]            read_select;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        // register the write data
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                launch_data[lane] <= '0;
            end else if (write_enable[lane]) begin
                launch_data[lane] <= write_data[lane];
            end
        end

        for (genvar bank = 0; bank < 2; bank++) begin : g_bank
            logic write_here;
            logic read_here;

            assign write_here = write_enable[lane] && (write_bank[lane] == 1'(bank));
            assign read_here = read_enable[lane] && (read_bank == 1'(bank));

            // register the macro controls
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    launch_enable[lane][bank] <= 1'b0;
                    launch_write[lane][bank] <= 1'b0;
                    launch_read[lane][bank] <= 1'b0;
                    launch_address[lane][bank] <= '0;
                    read_pending[lane][bank] <= 1'b0;
                end else begin
                    launch_enable[lane][bank] <= write_here || read_here;
                    launch_write[lane][bank] <= write_here;
                    launch_read[lane][bank] <= read_here;
                    launch_address[lane][bank] <= write_here ? write_address[lane] : read_address[lane];
                    read_pending[lane][bank] <= launch_read[lane][bank];
                end
            end

            // Capture DOUT with nothing in front of the flop, because the macro's clock-to-DOUT leaves well
            // under a nanosecond of the period.
            efc_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_pending[lane][bank]),
                .test_enable (test_enable),
                .gated_clk   (capture_clk[lane][bank])
            );

            always_ff @(posedge capture_clk[lane][bank] or negedge rst_n) begin
                if (!rst_n) begin
                    capture[lane][bank] <= '0;
                end else begin
                    capture[lane][bank] <= macro_data[lane][bank];
                end
            end
        end

        // select the bank that was read
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_valid[lane] <= 1'b0;
                read_select[lane] <= 1'b0;
            end else begin
                read_valid[lane] <= |read_pending[lane];
                read_select[lane] <= read_pending[lane][1];
            end
        end

        assign read_data[lane] = read_select[lane] ? capture[lane][1] : capture[lane][0];
    end

    // macros, two for each lane
    efc_sram_256x48 u_bank_0_0 (
        .clk          (clk),
        .mem_enable   (launch_enable[0][0]),
        .write_enable (launch_write[0][0]),
        .read_enable  (launch_read[0][0]),
        .address      (launch_address[0][0]),
        .write_data   (launch_data[0]),
        .read_data    (macro_data[0][0])
    );

    efc_sram_256x48 u_bank_0_1 (
        .clk          (clk),
        .mem_enable   (launch_enable[0][1]),
        .write_enable (launch_write[0][1]),
        .read_enable  (launch_read[0][1]),
        .address      (launch_address[0][1]),
        .write_data   (launch_data[0]),
        .read_data    (macro_data[0][1])
    );

    efc_sram_256x48 u_bank_1_0 (
        .clk          (clk),
        .mem_enable   (launch_enable[1][0]),
        .write_enable (launch_write[1][0]),
        .read_enable  (launch_read[1][0]),
        .address      (launch_address[1][0]),
        .write_data   (launch_data[1]),
        .read_data    (macro_data[1][0])
    );

    efc_sram_256x48 u_bank_1_1 (
        .clk          (clk),
        .mem_enable   (launch_enable[1][1]),
        .write_enable (launch_write[1][1]),
        .read_enable  (launch_read[1][1]),
        .address      (launch_address[1][1]),
        .write_data   (launch_data[1]),
        .read_data    (macro_data[1][1])
    );

    efc_sram_256x48 u_bank_2_0 (
        .clk          (clk),
        .mem_enable   (launch_enable[2][0]),
        .write_enable (launch_write[2][0]),
        .read_enable  (launch_read[2][0]),
        .address      (launch_address[2][0]),
        .write_data   (launch_data[2]),
        .read_data    (macro_data[2][0])
    );

    efc_sram_256x48 u_bank_2_1 (
        .clk          (clk),
        .mem_enable   (launch_enable[2][1]),
        .write_enable (launch_write[2][1]),
        .read_enable  (launch_read[2][1]),
        .address      (launch_address[2][1]),
        .write_data   (launch_data[2]),
        .read_data    (macro_data[2][1])
    );

    efc_sram_256x48 u_bank_3_0 (
        .clk          (clk),
        .mem_enable   (launch_enable[3][0]),
        .write_enable (launch_write[3][0]),
        .read_enable  (launch_read[3][0]),
        .address      (launch_address[3][0]),
        .write_data   (launch_data[3]),
        .read_data    (macro_data[3][0])
    );

    efc_sram_256x48 u_bank_3_1 (
        .clk          (clk),
        .mem_enable   (launch_enable[3][1]),
        .write_enable (launch_write[3][1]),
        .read_enable  (launch_read[3][1]),
        .address      (launch_address[3][1]),
        .write_data   (launch_data[3]),
        .read_data    (macro_data[3][1])
    );

endmodule
