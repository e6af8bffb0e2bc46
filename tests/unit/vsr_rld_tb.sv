// =====================================================================
// vsr_rld_tb.sv : self-checking unit test of the run-length decoder
// =====================================================================
module vsr_rld_tb;

    logic        clk;
    logic        reset;
    logic        bin_start;
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic        stream_done;
    logic        code_valid;
    logic        code_ready;
    logic [1:0]  code_kind;
    logic [16:0] code_length;

    vsr_rld dut (
        .clk         (clk),
        .reset       (reset),
        .bin_start   (bin_start),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_data   (word_data),
        .stream_done (stream_done),
        .code_valid  (code_valid),
        .code_ready  (code_ready),
        .code_kind   (code_kind),
        .code_length (code_length)
    );

    bit          stream_bits [$];
    logic [63:0] words       [$];
    int          want_kind   [$];
    int          want_length [$];
    int          word_index;
    int          failures;
    int          codes_seen;
    int          busy_cycles;
    bit          full_rate;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    function automatic void put_bits(int value, int count);
        for (int i = count - 1; i >= 0; i--) begin
            stream_bits.push_back(value[i]);
        end
    endfunction

    function automatic void put_code(int visible, int length, int kind);
        int m;
        m = $clog2(length + 1) - 1;
        stream_bits.push_back(visible[0]);
        for (int i = 0; i < m; i++) begin
            stream_bits.push_back(1'b0);
        end
        put_bits(length, m + 1);
        want_kind.push_back(kind);
        want_length.push_back(length);
    endfunction

    function automatic int random_length();
        int m;
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 4) begin
            m = $urandom_range(0, 3);
        end else if (pick < 7) begin
            m = $urandom_range(4, 10);
        end else begin
            m = $urandom_range(11, 16);
        end
        if (m == 16) begin
            return 65536;
        end
        return (1 << m) | ($urandom() & ((1 << m) - 1));
    endfunction

    function automatic void put_random_codes(int count);
        for (int c = 0; c < count; c++) begin
            int visible;
            int length;
            visible = $urandom_range(0, 1);
            case ($urandom_range(0, 19))
                0:       length = 1;
                1:       length = 2;
                2:       length = 65535;
                3:       length = 65536;
                default: length = random_length();
            endcase
            put_code(visible, length, visible);
        end
    endfunction

    // Type 0, sixteen zeros, seventeen ones
    function automatic void put_reserved();
        stream_bits.push_back(1'b0);
        put_bits(0, 16);
        put_bits(32'h1ffff, 17);
        want_kind.push_back(2);
        want_length.push_back(0);
    endfunction

    function automatic void put_error(int variant);
        int low;
        case (variant)
            0: begin
                stream_bits.push_back(1'($urandom_range(0, 1)));
                put_bits(0, 17);
                put_bits(1, 1);
            end
            default: begin
                low = $urandom_range(1, 65534);
                stream_bits.push_back(1'($urandom_range(0, 1)));
                put_bits(0, 16);
                put_bits(1, 1);
                put_bits(low, 16);
            end
        endcase
        want_kind.push_back(3);
        want_length.push_back(0);
    endfunction

    // A last code that crosses the end of the final beat
    function automatic int put_cut_code();
        int start;
        int beats;
        forever begin
            start = stream_bits.size();
            beats = (start + 128) / 128;
            if (beats * 128 < start + 34) begin
                break;
            end
            put_code(0, 1, 0);
        end
        stream_bits.push_back(1'b1);
        put_bits(0, 16);
        put_bits(65536, 17);
        while (stream_bits.size() > beats * 128) begin
            void'(stream_bits.pop_back());
        end
        want_kind.push_back(3);
        want_length.push_back(0);
        return beats;
    endfunction

    function automatic void make_words();
        logic [63:0] word;
        while (stream_bits.size() % 128 != 0) begin
            stream_bits.push_back(1'b0);
        end
        words.delete();
        for (int w = 0; w < stream_bits.size() / 64; w++) begin
            for (int i = 0; i < 64; i++) begin
                word[i] = stream_bits[64 * w + i];
            end
            words.push_back(word);
        end
    endfunction

    // One cycle: drive after the falling edge, sample before the rising edge
    task automatic run_cycle(int ready_percent);
        @(negedge clk);
        bin_start   = 1'b0;
        stream_done = word_index == words.size();
        word_valid  = word_index < words.size() && (full_rate || $urandom_range(0, 99) < 70);
        word_data   = word_valid ? words[word_index] : 64'hx;
        code_ready  = full_rate || $urandom_range(0, 99) < ready_percent;
        #4;
        if (word_valid && word_ready) begin
            word_index++;
        end
        if (code_valid && code_ready) begin
            codes_seen++;
            if (want_kind.size() == 0) begin
                $error("code taken after the last expected code");
                failures++;
            end else begin
                if (code_kind != 2'(want_kind[0])) begin
                    $error("code %0d: kind %0d, expected %0d", codes_seen, code_kind, want_kind[0]);
                    failures++;
                end else if (want_kind[0] < 2 && code_length != 17'(want_length[0])) begin
                    $error("code %0d: length %0d, expected %0d", codes_seen, code_length, want_length[0]);
                    failures++;
                end
                void'(want_kind.pop_front());
                void'(want_length.pop_front());
            end
        end
    endtask

    task automatic start_bin();
        @(negedge clk);
        bin_start  = 1'b1;
        word_valid = 1'b0;
        code_ready = 1'b0;
        word_index = 0;
        codes_seen = 0;
    endtask

    // Run a bin until every expected code is taken, then check silence
    task automatic run_bin(int ready_percent);
        int cycles;
        start_bin();
        cycles = 0;
        while (want_kind.size() != 0 && cycles < 200000) begin
            run_cycle(ready_percent);
            cycles++;
        end
        if (want_kind.size() != 0) begin
            $error("bin stalled with %0d codes left", want_kind.size());
            failures++;
        end
        busy_cycles = cycles;
        for (int i = 0; i < 20; i++) begin
            run_cycle(100);
        end
        want_kind.delete();
        want_length.delete();
    endtask

    initial begin
        int beats;
        int codes;
        failures    = 0;
        full_rate   = 1'b0;
        reset       = 1'b1;
        bin_start   = 1'b0;
        word_valid  = 1'b0;
        word_data   = '0;
        stream_done = 1'b0;
        code_ready  = 1'b0;
        word_index  = 0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Clean bins: the zero padding reads as an error code
        for (int b = 0; b < 20; b++) begin
            stream_bits.delete();
            put_random_codes($urandom_range(0, 60));
            if (b % 3 == 0) begin
                put_reserved();
                put_random_codes(5);
            end
            make_words();
            want_kind.push_back(3);
            want_length.push_back(0);
            run_bin(b % 2 == 0 ? 100 : 40);
        end

        // Prefix of more than sixteen zeros, value above 65536
        for (int b = 0; b < 20; b++) begin
            stream_bits.delete();
            put_random_codes($urandom_range(0, 30));
            put_error(b % 2);
            put_bits($urandom(), 30);
            make_words();
            run_bin(60);
        end

        // Stream ends inside a code
        for (int b = 0; b < 10; b++) begin
            stream_bits.delete();
            put_random_codes($urandom_range(0, 30));
            beats = put_cut_code();
            make_words();
            if (words.size() != 2 * beats) begin
                $error("cut code placed wrongly");
                failures++;
            end
            run_bin(60);
        end

        // A bin left early, then a clean one
        stream_bits.delete();
        put_random_codes(200);
        make_words();
        start_bin();
        for (int i = 0; i < 30; i++) begin
            run_cycle(50);
        end
        want_kind.delete();
        want_length.delete();
        stream_bits.delete();
        put_random_codes(40);
        make_words();
        want_kind.push_back(3);
        want_length.push_back(0);
        run_bin(100);

        // Full rate: one code a cycle
        full_rate = 1'b1;
        stream_bits.delete();
        codes = 400;
        put_random_codes(codes);
        make_words();
        want_kind.push_back(3);
        want_length.push_back(0);
        run_bin(100);
        if (busy_cycles > codes + 12) begin
            $error("full rate: %0d codes took %0d cycles", codes + 1, busy_cycles);
            failures++;
        end
        $display("full rate: %0d codes in %0d cycles", codes + 1, busy_cycles);

        if (failures == 0) begin
            $display("PASS vsr_rld_tb");
        end else begin
            $display("FAIL vsr_rld_tb: %0d failures", failures);
        end
        $finish;
    end

endmodule
