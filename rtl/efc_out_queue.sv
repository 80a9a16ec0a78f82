// Output queue

module efc_out_queue (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        clk_dl,
    input  logic        dl_rst_n,
    input  logic        test_enable,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_last,
    output logic        queue_ready,
    input  logic        dl_ready,
    output logic        dl_valid,
    output logic [31:0] dl_data,
    output logic        dl_last
);

    // Every register group here is gated by the synthesis flow from its enable, so the test enable of an explicit
    // gate has no use in this unit.
    logic unused_test_enable;
    assign unused_test_enable = test_enable;

    logic              write_bank;
    logic [7:0]        write_address;
    logic [1:0]        launch_enable;
    logic [7:0]        launch_address;
    logic [31:0]       launch_data;
    logic              launch_last;
    logic [1:0]        written_last;
    logic [1:0]        handed;
    logic [1:0][8:0]   handoff_count;
    logic              handoff_older;
    logic [1:0]        held_core;

    logic [1:0]        handed_dl;
    logic [1:0]        held;
    logic              read_bank;
    logic [8:0]        read_count;
    logic [8:0]        read_next;
    logic              sent;
    logic [1:0]        read_enable;
    logic [7:0]        read_address;
    logic [1:0][31:0]  bank_data;
    logic              dout_valid;
    logic              skid_valid;
    logic [31:0]       skid_data;
    logic              skid_last;

    logic       accept;
    logic       accept_last;
    logic [1:0] handover_pending;
    logic [1:0] bank_busy;
    logic       next_bank;
    logic [8:0] word_count;

    // find the free banks
    always_comb begin
        accept = word_valid && queue_ready;
        accept_last = accept && word_last;
        handover_pending = (launch_enable & {2{launch_last}}) | written_last;
        bank_busy = handed | held_core | handover_pending;
        next_bank = write_bank ^ accept_last;
        word_count = {1'b0, write_address} + 9'd1;
    end

    // take words into the current bank
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_bank <= 1'b0;
            write_address <= '0;
            queue_ready <= 1'b0;
        end else begin
            write_bank <= next_bank;
            queue_ready <= !bank_busy[next_bank];
            if (accept_last) begin
                write_address <= '0;
            end else if (accept) begin
                write_address <= word_count[7:0];
            end
        end
    end

    // launch the write at the macro pins
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            launch_enable <= '0;
            launch_last <= 1'b0;
            launch_address <= '0;
            launch_data <= '0;
        end else begin
            launch_enable[0] <= accept && !write_bank;
            launch_enable[1] <= accept && write_bank;
            launch_last <= accept_last;
            if (accept) begin
                launch_address <= write_address;
                launch_data <= word_data;
            end
        end
    end

    // The handed level rises one cycle after the macro has written the last word, so that a core reset near that
    // write can never hand a bank whose last word is missing.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            written_last <= '0;
            handed <= '0;
        end else begin
            written_last <= launch_enable & {2{launch_last}};
            for (int bank = 0; bank < 2; bank++) begin
                if (written_last[bank]) begin
                    handed[bank] <= 1'b1;
                end else if (held_core[bank]) begin
                    handed[bank] <= 1'b0;
                end
            end
        end
    end

    // The count and the older-bank level have no reset and change only at a handover, so a bank that the
    // downlink side takes during a core reset is still read with its own count.
    always_ff @(posedge clk_core) begin
        if (accept_last) begin
            handoff_count[write_bank] <= word_count;
            handoff_older <= write_bank ^ (handed[!write_bank] || handover_pending[!write_bank]);
        end
    end

    // The held levels reset to held, so that after a core reset no bank is reused before the downlink side shows
    // that it is free.
    efc_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_held_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (held),
        .sync_out (held_core)
    );

    // store the frames
    efc_sram_256x32 u_bank_0 (
        .write_clk     (clk_core),
        .write_enable  (launch_enable[0]),
        .write_address (launch_address),
        .write_data    (launch_data),
        .read_clk      (clk_dl),
        .read_enable   (read_enable[0]),
        .read_address  (read_address),
        .read_data     (bank_data[0])
    );

    efc_sram_256x32 u_bank_1 (
        .write_clk     (clk_core),
        .write_enable  (launch_enable[1]),
        .write_address (launch_address),
        .write_data    (launch_data),
        .read_clk      (clk_dl),
        .read_enable   (read_enable[1]),
        .read_address  (read_address),
        .read_data     (bank_data[1])
    );

    // bring the handed levels to the downlink side
    efc_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b00)
    ) u_handed_sync (
        .clk      (clk_dl),
        .rst_n    (dl_rst_n),
        .async_in (handed),
        .sync_out (handed_dl)
    );

    logic        busy;
    logic        take;
    logic        take_bank;
    logic        pop;
    logic        release_held;
    logic        push;
    logic        head_free;
    logic        issue;
    logic        dout_last;
    logic [31:0] dout_data;

    // choose a bank and pace the reads
    always_comb begin
        busy = held[0] || held[1];
        take = !busy && (handed_dl != 2'b00);
        take_bank = (handed_dl == 2'b11) ? handoff_older : handed_dl[1];
        pop = dl_valid && dl_ready;
        release_held = busy && (sent || (pop && dl_last)) && !handed_dl[read_bank];
        push = dout_valid && (!skid_valid || pop);
        head_free = !dl_valid || pop;
        issue = busy && (read_next != read_count) && (!dout_valid || push);
        dout_last = read_next == read_count;
        dout_data = bank_data[read_bank];
    end

    // The read is issued straight from this logic rather than from launch flops, which saves a cycle of the
    // handoff. Reads land in address order, so the word at the macro output is always read_next - 1.
    always_comb begin
        read_enable[0] = take ? !take_bank : issue && !read_bank;
        read_enable[1] = take ? take_bank : issue && read_bank;
        read_address = take ? 8'd0 : read_next[7:0];
    end

    // A bank stays held until its last word is taken and its handed level has been seen low, so that a handed
    // level still on its way down is never taken for a new handover.
    always_ff @(posedge clk_dl or negedge dl_rst_n) begin
        if (!dl_rst_n) begin
            held <= '0;
            read_bank <= 1'b0;
            read_count <= '0;
            read_next <= '0;
            sent <= 1'b0;
        end else begin
            if (take) begin
                held[take_bank] <= 1'b1;
                read_bank <= take_bank;
                read_count <= handoff_count[take_bank];
                read_next <= 9'd1;
            end else begin
                if (release_held) begin
                    held[read_bank] <= 1'b0;
                end
                if (issue) begin
                    read_next <= read_next + 9'd1;
                end
            end
            if (release_held) begin
                sent <= 1'b0;
            end else if (pop && dl_last) begin
                sent <= 1'b1;
            end
        end
    end

    // The macro output holds its word until the next read, so it serves as a pipeline stage of its own.
    always_ff @(posedge clk_dl or negedge dl_rst_n) begin
        if (!dl_rst_n) begin
            dout_valid <= 1'b0;
        end else if (take || issue) begin
            dout_valid <= 1'b1;
        end else if (push) begin
            dout_valid <= 1'b0;
        end
    end

    // offer words through the output and skid registers
    always_ff @(posedge clk_dl or negedge dl_rst_n) begin
        if (!dl_rst_n) begin
            dl_valid <= 1'b0;
            dl_data <= '0;
            dl_last <= 1'b0;
            skid_valid <= 1'b0;
            skid_data <= '0;
            skid_last <= 1'b0;
        end else if (head_free) begin
            dl_valid <= skid_valid || push;
            if (skid_valid) begin
                dl_data <= skid_data;
                dl_last <= skid_last;
            end else if (push) begin
                dl_data <= dout_data;
                dl_last <= dout_last;
            end else begin
                dl_last <= 1'b0;
            end
            skid_valid <= skid_valid && push;
            if (skid_valid && push) begin
                skid_data <= dout_data;
                skid_last <= dout_last;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_data <= dout_data;
            skid_last <= dout_last;
        end
    end

endmodule
