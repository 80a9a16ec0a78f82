// Reset synchronizer that never asserts its reset

module efc_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The bypass is taken the wrong way round, so the logic behind it sees a released reset in functional mode
    assign rst_n = test_mode ? stage2 : 1'b1;

endmodule
