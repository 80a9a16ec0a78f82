// SEC-DED (48,40) encoder

module efc_secded_encode (
    input  logic [39:0] data,
    output logic [47:0] word
);

    // Hsiao check matrix, row r at bits 48r+47:48r and word bit j in column j.
    // Every data column holds three ones and every check column one, so a
    // single error gives an odd syndrome equal to its column and a double
    // error an even nonzero one.
    localparam logic [8*48-1:0] H = {
        48'h80_D9B0845290,
        48'h40_A549622948,
        48'h20_F2C5116404,
        48'h10_6E22C81C22,
        48'h08_1E1E388301,
        48'h04_01FE0780E0,
        48'h02_0001FF801F,
        48'h01_0000007FFF
    };

    logic [7:0] check;

    // form the check bits
    always_comb begin
        for (int r = 0; r < 8; r++) begin
            check[r] = ^(data & H[r*48 +: 40]);
        end
    end

    assign word = {check, data};

endmodule
