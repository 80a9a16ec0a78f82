// SEC-DED (48,40) decoder

module efc_secded_decode (
    input  logic [47:0] word,
    output logic [39:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    // This table must stay equal to the check matrix of efc_secded_encode.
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

    logic [7:0]  syndrome;
    logic [47:0] match;

    // form the syndrome
    always_comb begin
        for (int r = 0; r < 8; r++) begin
            syndrome[r] = ^(word & H[r*48 +: 48]);
        end
    end

    // find the column equal to the syndrome
    always_comb begin
        for (int j = 0; j < 48; j++) begin
            logic [7:0] column;
            for (int r = 0; r < 8; r++) begin
                column[r] = H[r*48 + j];
            end
            match[j] = (syndrome == column);
        end
    end

    // flip the failing data bit
    assign data = word[39:0] ^ match[39:0];

    // classify the word
    assign corrected = |match;
    assign uncorrectable = (syndrome != 8'd0) && !(|match);

endmodule
