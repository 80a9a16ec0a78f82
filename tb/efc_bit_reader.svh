// Event bit stream reader

class efc_bit_reader;
    logic [31:0] words[$];
    int position;
    bit overrun;

    function int get(int width);
        int value = 0;
        int word_index;
        for (int i = 0; i < width; i++) begin
            word_index = position / 32;
            if (word_index >= words.size()) begin
                overrun = 1'b1;
                value = value << 1;
            end else begin
                value = (value << 1) | int'(words[word_index][31 - position % 32]);
            end
            position++;
        end
        return value;
    endfunction

    function int get_eg(int order);
        int zeros = 0;
        int coded;
        while (get(1) == 0) begin
            zeros++;
            if (zeros > 16 || overrun) begin
                overrun = 1'b1;
                return 0;
            end
        end
        coded = (1 << (zeros + order)) | get(zeros + order);
        return coded - (1 << order);
    endfunction

    function int get_rice(int order);
        int ones = 0;
        while (ones < 15 && !overrun) begin
            if (get(1) == 0) break;
            ones++;
        end
        if (ones < 15) return (ones << order) | get(order);
        return get(12);
    endfunction
endclass
