// =====================================================================
// vsr_skip_tb.sv : self-checking unit test of the skip unit
// =====================================================================
module vsr_skip_tb;

    typedef struct packed {
        logic [1:0]  kind;
        logic [23:0] count;
        logic [1:0]  first;
        logic        index_32;
        logic        stride3;
        logic [1:0]  offset;
        logic [47:0] index_base;
        logic [47:0] pos_base;
    } command_t;

    typedef struct packed {
        logic [15:0] bin;
        logic [1:0]  kind;
        logic [16:0] length;
    } code_t;

    typedef struct packed {
        logic [47:0] index_base;
        logic [23:0] prim;
        logic        clear;
        logic        index_32;
        logic        stride3;
        logic [1:0]  offset;
        logic [47:0] pos_base;
    } record_t;

    typedef struct packed {
        logic [15:0] bin;
        logic [5:0]  visible;
    } chunk_t;

    logic        clk;
    logic        reset;
    logic        cmd_valid;
    logic        cmd_ready;
    command_t    cmd;
    logic        bin_start;
    logic [47:0] bin_base;
    logic [15:0] bin_beats;
    logic        code_valid;
    logic        code_ready;
    logic [1:0]  code_kind;
    logic [16:0] code_length;
    logic        vis_valid;
    logic        vis_ready;
    logic [23:0] vis_prim;
    logic [47:0] vis_index_base;
    logic        vis_index_32;
    logic        vis_stride3;
    logic [1:0]  vis_offset;
    logic        vis_clear;
    logic        base_valid;
    logic        base_ready;
    logic [47:0] base_value;
    logic        prg_valid;
    logic        prg_ready;
    logic [11:0] prg_chunks;
    logic [5:0]  prg_visible;
    logic        sts_visible;
    logic        sts_culled;
    logic        sts_error;

    vsr_skip dut (
        .clk            (clk),
        .reset          (reset),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_kind       (cmd.kind),
        .cmd_count      (cmd.count),
        .cmd_index_32   (cmd.index_32),
        .cmd_stride3    (cmd.stride3),
        .cmd_offset     (cmd.offset),
        .cmd_first      (cmd.first),
        .cmd_index_base (cmd.index_base),
        .cmd_pos_base   (cmd.pos_base),
        .bin_start      (bin_start),
        .bin_base       (bin_base),
        .bin_beats      (bin_beats),
        .code_valid     (code_valid),
        .code_ready     (code_ready),
        .code_kind      (code_kind),
        .code_length    (code_length),
        .vis_valid      (vis_valid),
        .vis_ready      (vis_ready),
        .vis_prim       (vis_prim),
        .vis_index_base (vis_index_base),
        .vis_index_32   (vis_index_32),
        .vis_stride3    (vis_stride3),
        .vis_offset     (vis_offset),
        .vis_clear      (vis_clear),
        .base_valid     (base_valid),
        .base_ready     (base_ready),
        .base_value     (base_value),
        .prg_valid      (prg_valid),
        .prg_ready      (prg_ready),
        .prg_chunks     (prg_chunks),
        .prg_visible    (prg_visible),
        .sts_visible    (sts_visible),
        .sts_culled     (sts_culled),
        .sts_error      (sts_error)
    );

    command_t commands     [$];
    command_t bin_starts   [$];
    code_t    codes        [$];
    record_t  records      [$];
    chunk_t   chunks       [$];
    int       codes_allowed[$];
    int       failures;
    int       bin_number;
    int       codes_taken;
    int       allowed_now;
    int       want_visible;
    int       want_culled;
    int       want_errors;
    int       got_visible;
    int       got_culled;
    int       got_errors;
    int       ready_percent;
    int       prg_percent;
    int       first_visible_cycle;
    int       last_visible_cycle;
    int       cycle;
    int       empty_draws;
    int       reports;
    bit       padding_needed;
    code_t    padding;

    // Model state across one bin
    int       run_kind     [$];
    int       run_length   [$];
    int       run_index;
    int       run_left;
    bit       clear_bin;
    logic [47:0] cleared_base;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    function automatic int random_run(int big_percent);
        if ($urandom_range(0, 99) < big_percent) begin
            return $urandom_range(1, 65536);
        end
        return $urandom_range(1, 40);
    endfunction

    // Walks the share of one draw over the runs, as the model of the unit
    function automatic void model_draw(command_t draw);
        int chunk_count;
        int first_prim;
        int last_prim;
        int visible;
        record_t record;
        chunk_count = (int'(draw.count) + 31) / 32;
        for (int c = int'(draw.first); c < chunk_count; c += 4) begin
            first_prim = 32 * c;
            last_prim  = (32 * c + 32 < int'(draw.count)) ? 32 * c + 32 : int'(draw.count);
            visible    = 0;
            for (int p = first_prim; p < last_prim; p++) begin
                while (run_index < run_kind.size() && run_left == 0) begin
                    run_index++;
                    if (run_index < run_kind.size()) begin
                        run_left = run_length[run_index];
                    end
                end
                if (run_index < run_kind.size()) begin
                    if (run_kind[run_index] == 1) begin
                        record.index_base = draw.index_base;
                        record.prim       = 24'(p);
                        record.clear      = clear_bin || draw.pos_base != cleared_base;
                        record.index_32   = draw.index_32;
                        record.stride3    = draw.stride3;
                        record.offset     = draw.offset;
                        record.pos_base   = draw.pos_base;
                        records.push_back(record);
                        if (record.clear) begin
                            clear_bin    = 1'b0;
                            cleared_base = draw.pos_base;
                        end
                        visible++;
                        want_visible++;
                    end
                    run_left--;
                end
            end
            chunks.push_back({16'(bin_number), 6'(visible)});
        end
    endfunction

    // One bin: error_mode 0 clean, 1 bad code among the runs, 2 open run at the end
    function automatic void make_bin(int draws, int max_count, int visible_percent,
                                     int big_percent, int error_mode, int slice);
        command_t command;
        command_t draw_list [$];
        int share_total;
        int share_before;
        int global_chunk;
        int error_at;
        int kind;
        int length;
        int left;
        code_t code;

        bin_number++;
        command            = '0;
        command.kind       = 2'd0;
        command.count      = 24'($urandom_range(0, 65535));
        command.index_base = {16'($urandom()), 32'($urandom())};
        commands.push_back(command);
        bin_starts.push_back(command);

        share_total  = 0;
        global_chunk = 0;
        for (int d = 0; d < draws; d++) begin
            command            = '0;
            command.kind       = 2'd1;
            command.count      = ($urandom_range(0, 9) == 0) ? 24'($urandom_range(0, 3))
                                                             : 24'($urandom_range(1, max_count));
            command.first      = 2'(slice - global_chunk);
            command.index_32   = 1'($urandom_range(0, 1));
            command.stride3    = 1'($urandom_range(0, 1));
            command.offset     = 2'($urandom_range(0, 2));
            command.index_base = {16'(bin_number), 16'(d), 16'h1000};
            command.pos_base   = 48'($urandom_range(1, 3)) << 12;
            global_chunk      += (int'(command.count) + 31) / 32;
            share_before       = share_total;
            for (int c = int'(command.first); c < (int'(command.count) + 31) / 32; c += 4) begin
                share_total += (32 * c + 32 < int'(command.count)) ? 32 : int'(command.count) - 32 * c;
            end
            if (share_before == share_total) begin
                empty_draws++;
            end
            commands.push_back(command);
            draw_list.push_back(command);
        end
        command      = '0;
        command.kind = 2'd2;
        commands.push_back(command);

        // Runs covering the share exactly
        run_kind.delete();
        run_length.delete();
        left = share_total;
        kind = int'($urandom_range(0, 99) < visible_percent);
        while (left > 0) begin
            if ($urandom_range(0, 2) != 0) begin
                kind = int'($urandom_range(0, 99) < visible_percent);
            end
            length = random_run(big_percent);
            if (length > left) begin
                length = left;
            end
            run_kind.push_back(kind);
            run_length.push_back(length);
            left -= length;
        end
        if (error_mode == 2 && run_kind.size() != 0) begin
            run_length[run_kind.size() - 1] = run_length[run_kind.size() - 1] + 1;
            if (run_length[run_kind.size() - 1] > 65536) begin
                run_length[run_kind.size() - 1] = 65536;
                run_length.push_back(1);
                run_kind.push_back(run_kind[run_kind.size() - 1]);
            end
        end

        error_at = run_kind.size() + 1;
        if (error_mode == 1) begin
            error_at = $urandom_range(0, run_kind.size());
        end

        // Code stream of the bin
        for (int r = 0; r <= run_kind.size(); r++) begin
            if (r == error_at) begin
                code.bin    = 16'(bin_number);
                code.kind   = 2'($urandom_range(2, 3));
                code.length = 17'($urandom());
                codes.push_back(code);
            end
            if (r < run_kind.size()) begin
                code.bin    = 16'(bin_number);
                code.kind   = 2'(run_kind[r]);
                code.length = 17'(run_length[r]);
                codes.push_back(code);
            end
        end
        if (error_at < run_kind.size()) begin
            codes_allowed.push_back(error_at + 1);
            while (run_kind.size() > error_at) begin
                void'(run_kind.pop_back());
                void'(run_length.pop_back());
            end
            want_errors++;
        end else begin
            codes_allowed.push_back(run_kind.size() + 3);
        end
        if (error_mode == 2 && run_kind.size() != 0) begin
            want_errors++;
        end
        for (int r = 0; r < run_kind.size(); r++) begin
            if (run_kind[r] == 0) begin
                want_culled++;
            end
        end

        // Expected records and chunks
        clear_bin    = 1'b1;
        cleared_base = '0;
        run_index    = -1;
        run_left     = 0;
        foreach (draw_list[d]) begin
            model_draw(draw_list[d]);
        end
    endfunction

    task automatic check_cycle();
        record_t     record;
        chunk_t      chunk;
        int          bin_of_report;
        if (bin_start) begin
            bin_number++;
            codes_taken = 0;
            allowed_now = codes_allowed.size() != 0 ? codes_allowed.pop_front() : 0;
            if (bin_starts.size() == 0 || bin_base != bin_starts[0].index_base
                || bin_beats != bin_starts[0].count[15:0]) begin
                $error("unexpected bin start");
                failures++;
            end else begin
                void'(bin_starts.pop_front());
            end
            while (codes.size() != 0 && int'(codes[0].bin) < bin_number) begin
                void'(codes.pop_front());
            end
            padding_needed = 1'b1;
        end
        if (code_valid && code_ready) begin
            codes_taken++;
            if (codes_taken > allowed_now) begin
                $error("bin %0d: code %0d taken after an error or past need", bin_number, codes_taken);
                failures++;
            end
            if (codes.size() != 0 && int'(codes[0].bin) == bin_number) begin
                void'(codes.pop_front());
            end else begin
                padding_needed = 1'b1;
            end
        end
        if (vis_valid && vis_ready) begin
            if (records.size() == 0) begin
                $error("visible primitive %0d not expected", vis_prim);
                failures++;
            end else begin
                record = records.pop_front();
                if (vis_prim != record.prim || vis_index_base != record.index_base
                    || vis_clear != record.clear || vis_index_32 != record.index_32
                    || vis_stride3 != record.stride3 || vis_offset != record.offset) begin
                    $error("visible %h/%0d clear %0d, expected %h/%0d clear %0d", vis_index_base,
                           vis_prim, vis_clear, record.index_base, record.prim, record.clear);
                    failures++;
                end
                if ((base_valid && base_ready) != vis_clear || (vis_clear && base_value != record.pos_base)) begin
                    $error("base handshake wrong for primitive %0d", vis_prim);
                    failures++;
                end
            end
            if (first_visible_cycle < 0) begin
                first_visible_cycle = cycle;
            end
            last_visible_cycle = cycle;
        end else if (base_valid && base_ready) begin
            $error("base transferred without its primitive");
            failures++;
        end
        if (prg_valid && prg_ready) begin
            reports++;
            if (prg_chunks == 12'd0) begin
                $error("empty progress report");
                failures++;
            end
            bin_of_report = chunks.size() != 0 ? int'(chunks[0].bin) : -1;
            for (int i = 0; i < int'(prg_chunks); i++) begin
                if (chunks.size() == 0) begin
                    $error("progress past the last chunk");
                    failures++;
                    break;
                end
                chunk = chunks.pop_front();
                if (int'(chunk.bin) != bin_of_report
                    || chunk.visible != ((i == int'(prg_chunks) - 1) ? prg_visible : 6'd0)) begin
                    $error("report {%0d, %0d}: chunk %0d has %0d visible", prg_chunks, prg_visible,
                           i, chunk.visible);
                    failures++;
                    break;
                end
            end
        end
        got_visible += int'(sts_visible);
        got_culled  += int'(sts_culled);
        got_errors  += int'(sts_error);
    endtask

    task automatic run_until_done(int limit);
        int idle;
        idle = 0;
        while ((commands.size() != 0 || records.size() != 0 || chunks.size() != 0 || idle < 30)
               && cycle < limit) begin
            @(negedge clk);
            cycle++;
            cmd_valid = commands.size() != 0 && $urandom_range(0, 99) < ready_percent;
            cmd       = commands.size() != 0 ? commands[0] : '0;
            if (padding_needed) begin
                padding.kind   = 2'($urandom_range(0, 3));
                padding.length = 17'($urandom_range(1, 65536));
                padding_needed = 1'b0;
            end
            if (codes.size() != 0 && int'(codes[0].bin) == bin_number) begin
                code_valid  = $urandom_range(0, 99) < ready_percent;
                code_kind   = codes[0].kind;
                code_length = codes[0].length;
            end else begin
                code_valid  = $urandom_range(0, 99) < ready_percent;
                code_kind   = padding.kind;
                code_length = padding.length;
            end
            vis_ready  = $urandom_range(0, 99) < ready_percent;
            base_ready = $urandom_range(0, 99) < ready_percent;
            prg_ready  = $urandom_range(0, 99) < prg_percent;
            #4;
            if (cmd_valid && cmd_ready) begin
                void'(commands.pop_front());
            end
            check_cycle();
            if (commands.size() == 0 && records.size() == 0 && chunks.size() == 0) begin
                idle++;
            end else begin
                idle = 0;
            end
        end
        if (commands.size() != 0 || records.size() != 0 || chunks.size() != 0) begin
            $error("stalled: %0d commands, %0d records, %0d chunks left", commands.size(),
                   records.size(), chunks.size());
            failures++;
        end
    endtask

    initial begin
        int model_bins;
        int visible_before;
        failures       = 0;
        empty_draws    = 0;
        reports        = 0;
        bin_number     = 0;
        codes_taken    = 0;
        want_visible   = 0;
        want_culled    = 0;
        want_errors    = 0;
        got_visible    = 0;
        got_culled     = 0;
        got_errors     = 0;
        cycle          = 0;
        padding_needed = 1'b1;
        reset          = 1'b1;
        cmd_valid      = 1'b0;
        cmd            = '0;
        code_valid     = 1'b0;
        code_kind      = '0;
        code_length    = '0;
        vis_ready      = 1'b0;
        base_ready     = 1'b0;
        prg_ready      = 1'b0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Random bins, clean and with each error
        for (int b = 0; b < 60; b++) begin
            make_bin($urandom_range(0, 8), (b % 5 == 0) ? 3000 : 200, $urandom_range(0, 100),
                     (b % 4 == 0) ? 30 : 0, b % 3, $urandom_range(0, 3));
        end
        // Long culled stretches: reports of 4095 chunks
        for (int b = 0; b < 3; b++) begin
            make_bin(3, 600000, 1, 90, 0, b);
        end
        model_bins = bin_number;
        bin_number = 0;
        ready_percent = 70;
        prg_percent   = 70;
        first_visible_cycle = -1;
        run_until_done(2000000);

        // Slow progress port behind long culled stretches
        bin_number = model_bins;
        for (int b = 0; b < 6; b++) begin
            make_bin(4, 1200000, 3, 95, 0, b % 4);
        end
        bin_number    = model_bins;
        model_bins   += 6;
        prg_percent   = 5;
        run_until_done(3000000);

        // Full rate: one visible primitive a cycle across draws and chunks
        bin_number   = model_bins;
        visible_before = want_visible;
        empty_draws    = 0;
        make_bin(40, 70, 100, 0, 0, 0);
        bin_number = model_bins;
        ready_percent = 100;
        prg_percent   = 100;
        first_visible_cycle = -1;
        run_until_done(4000000);
        $display("full rate: %0d visible primitives in %0d cycles, %0d draws without share",
                 want_visible - visible_before, last_visible_cycle - first_visible_cycle + 1, empty_draws);
        $display("%0d visible, %0d culled runs, %0d errors, %0d reports, %0d cycles", got_visible,
                 got_culled, got_errors, reports, cycle);

        if (got_visible != want_visible || got_culled != want_culled || got_errors != want_errors) begin
            $error("status pulses: visible %0d/%0d culled %0d/%0d errors %0d/%0d", got_visible,
                   want_visible, got_culled, want_culled, got_errors, want_errors);
            failures++;
        end
        if (failures == 0) begin
            $display("PASS vsr_skip_tb");
        end else begin
            $display("FAIL vsr_skip_tb: %0d failures", failures);
        end
        $finish;
    end

endmodule
