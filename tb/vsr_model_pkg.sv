// =====================================================================
// vsr_model_pkg.sv : reference model and stimulus for the bench
// =====================================================================
package vsr_model_pkg;

    localparam int SLICES = 4;
    localparam int SETS   = 128;

    localparam int CODE_RUN      = 0;
    localparam int CODE_RESERVED = 1;
    localparam int CODE_PREFIX   = 2;
    localparam int CODE_OVERSIZE = 3;

    typedef struct {
        bit [127:0]  record;
        bit [15:0]   hint;
        int unsigned bin;
        int unsigned draw;
        int unsigned prim;
    } vsr_expect_t;

    typedef struct {
        bit [47:0]   base;
        int unsigned beats;
    } vsr_range_t;

    typedef struct {
        int          kind;
        bit          visible;
        int unsigned length;
    } vsr_code_t;

    // =================================================================
    // Random numbers
    // =================================================================
    // A private generator keeps runs identical in every simulator.
    class vsr_rng;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 0) begin
                state = 64'h1;
            end
        endfunction

        function bit [63:0] next64();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int unsigned below(int unsigned limit);
            bit [63:0] value;
            if (limit == 0) begin
                return 0;
            end
            value = next64();
            return int'(value % 64'(limit));
        endfunction

        function int unsigned range(int unsigned low, int unsigned high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int unsigned permille);
            return below(1000) < permille;
        endfunction
    endclass

    // =================================================================
    // Sparse L2 memory
    // =================================================================
    // Beats never written read as a hash of their address, so positions
    // and unwritten index buffers need no storage.
    class vsr_memory;
        bit [127:0] beats [bit [43:0]];
        bit [63:0]  seed;

        function new(bit [63:0] seed);
            this.seed = seed;
        endfunction

        static function bit [63:0] mix(bit [63:0] value);
            bit [63:0] x;
            x = value;
            x = x ^ (x >> 30);
            x = x * 64'hbf58_476d_1ce4_e5b9;
            x = x ^ (x >> 27);
            x = x * 64'h94d0_49bb_1331_11eb;
            x = x ^ (x >> 31);
            return x;
        endfunction

        function bit [127:0] default_beat(bit [43:0] beat);
            bit [63:0] high;
            bit [63:0] low;
            high = mix({20'h0, beat} ^ seed);
            low  = mix({20'h0, beat} + seed + 64'h632b_e59b_d9b4_e019);
            return {high, low};
        endfunction

        function bit [127:0] read_beat(bit [47:0] address);
            bit [43:0] beat;
            beat = address[47:4];
            if (beats.exists(beat)) begin
                return beats[beat];
            end
            return default_beat(beat);
        endfunction

        function void write_beat(bit [47:0] address, bit [127:0] data);
            beats[address[47:4]] = data;
        endfunction

        function void write_byte(bit [47:0] address, bit [7:0] data);
            bit [127:0] beat;
            beat = read_beat(address);
            beat[{address[3:0], 3'b000} +: 8] = data;
            write_beat(address, beat);
        endfunction

        function void write_index(bit [47:0] address, bit [31:0] value, bit index32);
            write_byte(address, value[7:0]);
            write_byte(address + 48'd1, value[15:8]);
            if (index32) begin
                write_byte(address + 48'd2, value[23:16]);
                write_byte(address + 48'd3, value[31:24]);
            end
        endfunction

        function bit [31:0] read_index(bit [47:0] address, bit index32);
            bit [127:0] beat;
            bit [31:0]  value;
            beat = read_beat(address);
            value = 0;
            value[15:0] = beat[{address[3:0], 3'b000} +: 16];
            if (index32) begin
                value[31:16] = beat[{address[3:0] + 4'd2, 3'b000} +: 16];
            end
            return value;
        endfunction
    endclass

    // =================================================================
    // Bitstream writer
    // =================================================================
    class vsr_bitstream;
        bit bits[$];

        function void put_bit(bit value);
            bits.push_back(value);
        endfunction

        // type bit, m zeros, then the m + 1 bits of the length
        function void put_run(bit visible, int unsigned length);
            int zeros;
            zeros = 0;
            while ((length >> (zeros + 1)) != 0) begin
                zeros++;
            end
            put_bit(visible);
            repeat (zeros) put_bit(1'b0);
            for (int k = zeros; k >= 0; k--) begin
                put_bit(length[k]);
            end
        endfunction

        function void put_code(vsr_code_t code);
            case (code.kind)
                CODE_RESERVED: begin
                    put_bit(1'b0);
                    repeat (16) put_bit(1'b0);
                    repeat (17) put_bit(1'b1);
                end
                CODE_PREFIX: begin
                    put_bit(code.visible);
                    repeat (17) put_bit(1'b0);
                    repeat (18) put_bit(1'b1);
                end
                CODE_OVERSIZE: begin
                    put_bit(code.visible);
                    repeat (16) put_bit(1'b0);
                    for (int k = 16; k >= 0; k--) begin
                        put_bit(code.length[k]);
                    end
                end
                default: begin
                    put_run(code.visible, code.length);
                end
            endcase
        endfunction

        function int unsigned beat_count();
            return (bits.size() + 127) / 128;
        endfunction

        function void store(vsr_memory memory, bit [47:0] base, int unsigned beats,
                            vsr_rng rng, bit random_pad);
            bit [127:0] data;
            int unsigned position;
            for (int unsigned b = 0; b < beats; b++) begin
                data = {rng.next64(), rng.next64()};
                for (int j = 0; j < 128; j++) begin
                    position = b * 128 + j;
                    if (position < bits.size()) begin
                        data[j] = bits[position];
                    end else if (!random_pad) begin
                        data[j] = 1'b0;
                    end
                end
                memory.write_beat({base[47:4], 4'h0} + 48'(b) * 48'd16, data);
            end
        endfunction
    endclass

    // =================================================================
    // Share rule
    // =================================================================
    // Primitives of one draw owned by a slice, the draw's first chunk
    // being global chunk first_chunk.
    function automatic int unsigned share_length(int unsigned count, int unsigned first_slice,
                                                 int unsigned slice);
        int unsigned chunks;
        int unsigned position;
        int unsigned owned;
        int unsigned length;
        chunks = (count + 31) / 32;
        position = (slice + 4 - first_slice) % 4;
        if (position >= chunks) begin
            return 0;
        end
        owned = (chunks - 1 - position) / 4 + 1;
        length = owned * 32;
        if ((chunks - 1 - position) % 4 == 0) begin
            length = length - (chunks * 32 - count);
        end
        return length;
    endfunction

    // =================================================================
    // Reference model
    // =================================================================
    class vsr_model;
        vsr_memory memory;

        // draw-stream parser
        bit              in_bin;
        int              words_needed;
        bit [3:0]        command;
        bit [63:0]       header;
        bit [63:0]       operands[$];

        // per-slice bitstream state
        bit [47:0]       stream_base  [SLICES];
        int unsigned     stream_beats [SLICES];
        longint unsigned stream_bit   [SLICES];
        bit              run_visible  [SLICES];
        int unsigned     run_left     [SLICES];
        bit              share_failed [SLICES];
        longint unsigned chunk_count;

        // cache banks
        bit              line_used    [SLICES][SETS][2];
        bit [24:0]       line_tag     [SLICES][SETS][2];
        bit              recent_way   [SLICES][SETS];
        bit              clear_due    [SLICES];
        bit [47:0]       bank_base    [SLICES];
        bit [47:0]       index_beat   [SLICES];
        bit              index_known  [SLICES];

        // results
        vsr_expect_t     expected[$];
        bit [47:0]       fill_address [SLICES][$];
        bit [47:0]       index_address[SLICES][$];
        vsr_range_t      stream_range [SLICES][$];
        int unsigned     visible      [SLICES];
        int unsigned     culled       [SLICES];
        int unsigned     hits         [SLICES];
        int unsigned     misses       [SLICES];
        longint unsigned stream_beats_total;
        longint unsigned index_beats_total;
        bit [4:0]        error;
        int unsigned     bin_number;
        int unsigned     draw_number;

        function new(vsr_memory memory);
            this.memory = memory;
            error = 0;
            bin_number = 0;
            draw_number = 0;
            clear_counters();
            reset_parse();
        endfunction

        function void clear_counters();
            for (int s = 0; s < SLICES; s++) begin
                visible[s] = 0;
                culled[s] = 0;
                hits[s] = 0;
                misses[s] = 0;
            end
            stream_beats_total = 0;
            index_beats_total = 0;
        endfunction

        // Parser and slices restart, as at a soft reset or reset; records
        // already expected stay until flush_outputs.
        function void reset_parse();
            in_bin = 0;
            words_needed = 0;
            operands.delete();
            chunk_count = 0;
            for (int s = 0; s < SLICES; s++) begin
                stream_bit[s] = 0;
                run_left[s] = 0;
                share_failed[s] = 0;
                clear_due[s] = 1;
                index_known[s] = 0;
                clear_bank(s);
                for (int set = 0; set < SETS; set++) begin
                    recent_way[s][set] = 1;
                end
            end
        endfunction

        function void flush_outputs();
            expected.delete();
            for (int s = 0; s < SLICES; s++) begin
                fill_address[s].delete();
                index_address[s].delete();
                stream_range[s].delete();
            end
        endfunction

        // A clear makes every line not live; the recently used ways stay.
        function void clear_bank(int slice);
            for (int set = 0; set < SETS; set++) begin
                line_used[slice][set][0] = 0;
                line_used[slice][set][1] = 0;
            end
        endfunction

        function void push_word(bit [63:0] word);
            if (words_needed == 0) begin
                header = word;
                command = word[63:60];
                operands.delete();
                case (command)
                    4'h1: begin
                        if (in_bin) begin
                            error[4] = 1;
                        end else begin
                            words_needed = 4;
                        end
                    end
                    4'h2: begin
                        if (!in_bin) begin
                            error[4] = 1;
                        end else begin
                            words_needed = 2;
                        end
                    end
                    4'h3: begin
                        if (!in_bin) begin
                            error[4] = 1;
                        end else begin
                            end_bin();
                        end
                    end
                    default: begin
                        error[4] = 1;
                    end
                endcase
            end else begin
                operands.push_back(word);
                words_needed--;
                if (words_needed == 0) begin
                    if (command == 4'h1) begin
                        begin_bin();
                    end else begin
                        run_draw();
                    end
                end
            end
        endfunction

        function void begin_bin();
            vsr_range_t range;
            in_bin = 1;
            bin_number++;
            chunk_count = 0;
            for (int s = 0; s < SLICES; s++) begin
                stream_base[s] = {operands[s][47:4], 4'h0};
                stream_beats[s] = operands[s][63:48];
                stream_bit[s] = 0;
                run_left[s] = 0;
                share_failed[s] = 0;
                clear_due[s] = 1;
                index_known[s] = 0;
                range.base = stream_base[s];
                range.beats = stream_beats[s];
                stream_range[s].push_back(range);
                stream_beats_total += stream_beats[s];
            end
        endfunction

        function void end_bin();
            for (int s = 0; s < SLICES; s++) begin
                if (!share_failed[s] && run_left[s] != 0) begin
                    error[s] = 1;
                end
                run_left[s] = 0;
            end
            in_bin = 0;
        endfunction

        function bit next_bit(int slice, output bit value);
            bit [127:0] beat;
            longint unsigned position;
            position = stream_bit[slice];
            value = 0;
            if (position >= longint'(stream_beats[slice]) * 128) begin
                return 0;
            end
            beat = memory.read_beat(stream_base[slice] + 48'(position >> 7) * 48'd16);
            value = beat[position[6:0]];
            stream_bit[slice] = position + 1;
            return 1;
        endfunction

        // One run code; 0 on any format error.
        function bit decode(int slice);
            bit kind;
            bit value;
            int zeros;
            longint unsigned length;
            if (!next_bit(slice, kind)) begin
                return 0;
            end
            zeros = 0;
            forever begin
                if (!next_bit(slice, value)) begin
                    return 0;
                end
                if (value) begin
                    break;
                end
                zeros++;
                if (zeros > 16) begin
                    return 0;
                end
            end
            length = 1;
            for (int k = 0; k < zeros; k++) begin
                if (!next_bit(slice, value)) begin
                    return 0;
                end
                length = length * 2 + value;
            end
            if (length > 65536) begin
                return 0;
            end
            run_visible[slice] = kind;
            run_left[slice] = int'(length);
            if (!kind) begin
                culled[slice]++;
            end
            return 1;
        endfunction

        function vsr_expect_t lookup(int slice, int unsigned prim);
            vsr_expect_t item;
            bit [47:0]  index_base;
            bit [47:0]  pos_base;
            bit [47:0]  index_addr;
            bit [47:0]  pos_addr;
            bit [31:0]  index;
            bit [6:0]   set;
            bit [24:0]  tag;
            bit         hit;
            bit         way;
            bit         index32;
            bit         stride3;
            bit [1:0]   offset;
            longint unsigned element;

            index32 = header[43];
            stride3 = header[42];
            offset = header[41:40];
            index_base = operands[0][47:0];
            pos_base = {operands[1][47:4], 4'h0};

            element = longint'(prim) * (stride3 ? 3 : 1) + offset;
            index_addr = index_base + 48'(element * (index32 ? 4 : 2));
            index = memory.read_index(index_addr, index32);
            // consecutive primitives in one beat share a read
            if (!index_known[slice] || index_beat[slice] != {index_addr[47:4], 4'h0}) begin
                index_address[slice].push_back({index_addr[47:4], 4'h0});
                index_beats_total++;
                index_beat[slice] = {index_addr[47:4], 4'h0};
                index_known[slice] = 1;
            end

            if (clear_due[slice] || bank_base[slice] != pos_base) begin
                clear_bank(slice);
                clear_due[slice] = 0;
                bank_base[slice] = pos_base;
            end

            set = index[6:0];
            tag = index[31:7];
            hit = 0;
            way = 0;
            for (int w = 0; w < 2; w++) begin
                if (line_used[slice][set][w] && line_tag[slice][set][w] == tag) begin
                    hit = 1;
                    way = w[0];
                end
            end
            pos_addr = pos_base + {index, 4'h0};
            if (!hit) begin
                // one free way is taken; with both free or both used, the
                // least recently used one
                if (line_used[slice][set][0] != line_used[slice][set][1]) begin
                    way = line_used[slice][set][0];
                end else begin
                    way = !recent_way[slice][set];
                end
                line_used[slice][set][way] = 1;
                line_tag[slice][set][way] = tag;
                misses[slice]++;
                fill_address[slice].push_back(pos_addr);
            end else begin
                hits[slice]++;
            end
            recent_way[slice][set] = way;
            visible[slice]++;

            item.record = memory.read_beat(pos_addr);
            item.hint = {slice[1:0], way, set, hit, 2'b00, header[26:24]};
            item.bin = bin_number;
            item.draw = draw_number;
            item.prim = prim;
            return item;
        endfunction

        function void run_draw();
            int unsigned count;
            int unsigned chunks;
            int unsigned first_slice;
            int unsigned share;
            int unsigned position;
            int unsigned done;
            int unsigned take;
            int unsigned local_index;
            int unsigned prim;
            vsr_expect_t found[SLICES][$];
            vsr_expect_t merged[$];
            int pick;

            count = header[23:0];
            if (count == 0) begin
                return;
            end
            draw_number++;
            chunks = (count + 31) / 32;
            first_slice = int'(chunk_count % 4);

            for (int s = 0; s < SLICES; s++) begin
                share = share_length(count, first_slice, s);
                position = (s + 4 - first_slice) % 4;
                done = 0;
                while (done < share && !share_failed[s]) begin
                    if (run_left[s] == 0) begin
                        if (!decode(s)) begin
                            share_failed[s] = 1;
                            error[s] = 1;
                            break;
                        end
                    end
                    take = run_left[s];
                    if (take > share - done) begin
                        take = share - done;
                    end
                    if (run_visible[s]) begin
                        for (int unsigned k = 0; k < take; k++) begin
                            local_index = done + k;
                            prim = 32 * (position + 4 * (local_index / 32)) + local_index % 32;
                            found[s].push_back(lookup(s, prim));
                        end
                    end
                    done += take;
                    run_left[s] -= take;
                end
            end
            chunk_count += chunks;

            // draw order across the slices
            forever begin
                pick = -1;
                for (int s = 0; s < SLICES; s++) begin
                    if (found[s].size() != 0) begin
                        if (pick < 0 || found[s][0].prim < found[pick][0].prim) begin
                            pick = s;
                        end
                    end
                end
                if (pick < 0) begin
                    break;
                end
                merged.push_back(found[pick].pop_front());
            end
            if (merged.size() != 0) begin
                merged[0].hint[4] = 1;
                merged[merged.size() - 1].hint[3] = 1;
            end
            foreach (merged[i]) begin
                expected.push_back(merged[i]);
            end
        endfunction
    endclass

endpackage
