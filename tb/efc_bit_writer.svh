// Event bit stream writer

class efc_bit_writer;
    bit bits[$];

    function void put(int value, int width);
        for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
    endfunction

    function void put_eg(int order, int value);
        int coded = value + (1 << order);
        int width = bit_length(coded);
        for (int i = 0; i < width - order - 1; i++) bits.push_back(1'b0);
        put(coded, width);
    endfunction

    function void put_rice(int order, int excess);
        int quotient = excess >> order;
        if (quotient < 15) begin
            for (int i = 0; i < quotient; i++) bits.push_back(1'b1);
            bits.push_back(1'b0);
            put(excess, order);
        end else begin
            for (int i = 0; i < 15; i++) bits.push_back(1'b1);
            put(excess, 12);
        end
    endfunction

    function word_queue_t words();
        word_queue_t result;
        logic [31:0] word = '0;
        int fill = 0;
        foreach (bits[i]) begin
            word = {word[30:0], bits[i]};
            fill++;
            if (fill == 32) begin
                result.push_back(word);
                word = '0;
                fill = 0;
            end
        end
        if (fill > 0) result.push_back(word << (32 - fill));
        return result;
    endfunction
endclass
