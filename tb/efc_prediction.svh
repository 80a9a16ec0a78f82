// Expected frame content

class efc_prediction;
    int threshold;
    event_t kept[$];
    int dropped;
    int truncated;
    int uncorrectable;
    int errors;
    logic [31:0] words[$];

    function new(efc_frame_record record, settings_t settings, int number);
        int count[16];
        int total[16];
        int reference_row[16];
        int reference_column[16];
        int fit_bits;
        int fit_count;
        int bits_left;
        int count_left;
        int previous_row;
        int previous_column;
        int coded_bits;
        int length;
        int bin;
        bit partial_open;
        bit truncating;
        event_t item;
        event_t merged[$];
        event_t throttled[$];
        efc_bit_writer writer;
        logic [31:0] event_words[$];
        logic [15:0] crc;

        for (int b = 0; b < 16; b++) begin
            count[b] = 0;
            total[b] = 0;
        end
        uncorrectable = 0;
        dropped = 0;
        truncated = 0;

        // bound each stored event against its own lane
        for (int k = 0; k < LANES; k++) begin
            for (int b = 0; b < 16; b++) begin
                reference_row[b] = 0;
                reference_column[b] = 0;
            end
            foreach (record.lane_events[k][i]) begin
                item = record.lane_events[k][i];
                bin = bin_of(settings, int'(item.excess));
                count[bin]++;
                total[bin] += bound_length(settings, reference_row[bin], reference_column[bin], item);
                for (int b = 0; b <= bin; b++) begin
                    reference_row[b] = int'(item.row);
                    reference_column[b] = int'(item.column);
                end
                if (item.uncorrectable) uncorrectable++;
            end
        end

        // search the threshold bin
        threshold = 16;
        fit_bits = 0;
        fit_count = 0;
        for (int t = 15; t >= 0; t--) begin
            if (fit_bits + total[t] > EVENT_BITS_MAX || fit_count + count[t] > int'(settings.budget)) break;
            fit_bits += total[t];
            fit_count += count[t];
            threshold = t;
        end

        // keep bins above the threshold and fill the partial bin
        merged = record.merged();
        bits_left = EVENT_BITS_MAX - fit_bits;
        count_left = int'(settings.budget) - fit_count;
        partial_open = threshold > 0;
        previous_row = 0;
        previous_column = 0;
        foreach (merged[i]) begin
            item = merged[i];
            if (item.uncorrectable) continue;
            bin = bin_of(settings, int'(item.excess));
            if (bin >= threshold) begin
                throttled.push_back(item);
            end else if (partial_open && bin == threshold - 1) begin
                length = code_length(settings, previous_row, previous_column, item);
                if (length <= bits_left && count_left > 0) begin
                    bits_left -= length;
                    count_left--;
                    throttled.push_back(item);
                end else begin
                    partial_open = 1'b0;
                    dropped++;
                    continue;
                end
            end else begin
                dropped++;
                continue;
            end
            previous_row = int'(item.row);
            previous_column = int'(item.column);
        end

        // code with the truncation guard
        writer = new();
        previous_row = 0;
        previous_column = 0;
        coded_bits = 0;
        truncating = 1'b0;
        foreach (throttled[i]) begin
            item = throttled[i];
            length = code_length(settings, previous_row, previous_column, item);
            if (truncating || coded_bits + length > EVENT_BITS_MAX) begin
                truncating = 1'b1;
                truncated++;
                continue;
            end
            writer.put_eg(settings.k_row, int'(item.row) - previous_row);
            if (int'(item.row) == previous_row)
                writer.put_eg(settings.k_col, int'(item.column) - previous_column);
            else
                writer.put(int'(item.column), 10);
            writer.put_rice(settings.k_rice, int'(item.excess));
            coded_bits += length;
            previous_row = int'(item.row);
            previous_column = int'(item.column);
            kept.push_back(item);
        end

        // frame words
        errors = saturate(record.ingress_errors() + uncorrectable, 255);
        event_words = writer.words();
        words.push_back(SYNC_WORD);
        words.push_back({16'(number), settings.k_rice, settings.k_row, settings.k_col, 5'(threshold), 1'b0});
        words.push_back(record.time_code);
        foreach (event_words[i]) words.push_back(event_words[i]);
        words.push_back({16'(kept.size()), 16'(dropped)});
        words.push_back({8'(saturate(truncated, 255)), 8'(errors), record.forced_mask(), record.early_mask(),
                         settings.bin_shift, 4'h0});
        crc = 16'hFFFF;
        foreach (words[i]) crc = crc_update(crc, words[i]);
        words.push_back({16'(event_words.size()), crc});
    endfunction
endclass
