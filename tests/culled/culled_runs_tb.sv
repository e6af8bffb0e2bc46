// =====================================================================
// culled_runs_tb.sv : slice cycles per culled run, at its ports
// =====================================================================
module culled_runs_tb;

    localparam real HALF_PERIOD_NS = 0.625;
    localparam int  SLICE_NUMBER   = 1;
    localparam int  PAIRS          = 40;
    localparam int  L2_LATENCY     = 4;
    localparam int  RESET_CYCLES   = 8;
    localparam int  CYCLE_LIMIT    = 4000;
    localparam int  QUIET_CYCLES   = 40;

    localparam logic [1:0]   KIND_BIN_BEGIN = 2'd0;
    localparam logic [1:0]   KIND_DRAW      = 2'd1;
    localparam logic [1:0]   KIND_BIN_END   = 2'd2;
    localparam logic [47:0]  STREAM_BASE    = 48'h0000_0001_0000;
    localparam logic [47:0]  INDEX_BASE     = 48'h0000_0002_0000;
    localparam logic [47:0]  POS_BASE       = 48'h0000_0010_0000;
    localparam logic [15:0]  INDEX_VALUE    = 16'h01a5;
    localparam logic [127:0] POSITION       = 128'h3f80_0000_4120_0000_c0a0_0000_4040_0000;

    typedef struct packed {
        logic [1:0]  kind;
        logic [23:0] count;
        logic        index_32;
        logic        stride3;
        logic [1:0]  offset;
        logic [1:0]  first;
        logic [47:0] index_base;
        logic [47:0] pos_base;
    } command_t;

    logic         clk_core;
    logic         rst_n;
    logic [6:0]   scan_out;
    logic         drw_valid;
    logic         drw_ready;
    command_t     command;
    logic         l2_req_valid;
    logic         l2_req_ready;
    logic [47:0]  l2_req_addr;
    logic [5:0]   l2_req_tag;
    logic         l2_ret_valid;
    logic [5:0]   l2_ret_tag;
    logic [127:0] l2_ret_data;
    logic         out_rec_valid;
    logic         out_rec_ready;
    logic [127:0] out_rec_data;
    logic [8:0]   out_rec_hint;
    logic         out_prg_valid;
    logic         out_prg_ready;
    logic [11:0]  out_prg_chunks;
    logic [5:0]   out_prg_visible;
    logic         sts_visible;
    logic         sts_culled;
    logic         sts_hit;
    logic         sts_miss;
    logic         sts_error;

    vsr_slice dut (
        .clk_core        (clk_core),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (7'd0),
        .scan_out        (scan_out),
        .cfg_soft_reset  (1'b0),
        .drw_valid       (drw_valid),
        .drw_ready       (drw_ready),
        .drw_kind        (command.kind),
        .drw_count       (command.count),
        .drw_index_32    (command.index_32),
        .drw_stride3     (command.stride3),
        .drw_offset      (command.offset),
        .drw_first       (command.first),
        .drw_index_base  (command.index_base),
        .drw_pos_base    (command.pos_base),
        .l2_req_valid    (l2_req_valid),
        .l2_req_ready    (l2_req_ready),
        .l2_req_addr     (l2_req_addr),
        .l2_req_tag      (l2_req_tag),
        .l2_ret_valid    (l2_ret_valid),
        .l2_ret_tag      (l2_ret_tag),
        .l2_ret_data     (l2_ret_data),
        .out_rec_valid   (out_rec_valid),
        .out_rec_ready   (out_rec_ready),
        .out_rec_data    (out_rec_data),
        .out_rec_hint    (out_rec_hint),
        .out_prg_valid   (out_prg_valid),
        .out_prg_ready   (out_prg_ready),
        .out_prg_chunks  (out_prg_chunks),
        .out_prg_visible (out_prg_visible),
        .sts_visible     (sts_visible),
        .sts_culled      (sts_culled),
        .sts_hit         (sts_hit),
        .sts_miss        (sts_miss),
        .sts_error       (sts_error)
    );

    // Stimulus
    bit           stream_bits [$];
    logic [127:0] stream_beats [$];
    command_t     commands [3];
    int           culled_length [PAIRS];
    int           share_total;
    int           share_chunks;
    int           draw_count;
    int           sent;
    bit           started;

    // L2 responder
    logic         pipe_valid [L2_LATENCY];
    logic [5:0]   pipe_tag   [L2_LATENCY];
    logic [47:0]  pipe_addr  [L2_LATENCY];
    bit           tag_busy   [64];

    // Observations
    string        failures [$];
    int           cycle;
    int           culled_pulses;
    int           visible_pulses;
    int           first_pulse;
    int           last_pulse;
    int           hits;
    int           misses;
    int           format_errors;
    int           records;
    int           chunks_reported;
    int           visible_reported;
    int           stream_reads;
    int           index_reads;
    int           position_reads;
    bit           unknown_seen;
    bit           order_broken;

    initial begin
        clk_core = 1'b0;
        forever #(HALF_PERIOD_NS) clk_core = ~clk_core;
    end

    function automatic void error(string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        failures.push_back(text);
    endfunction

    // Run code: type bit, m zeros, then the m + 1 bits of n (plan, section 2.4)
    function automatic void put_code(bit visible, int length);
        int m;
        m = $clog2(length + 1) - 1;
        stream_bits.push_back(visible);
        for (int i = 0; i < m; i++) begin
            stream_bits.push_back(1'b0);
        end
        for (int i = m; i >= 0; i--) begin
            stream_bits.push_back(length[i]);
        end
    endfunction

    // Stream bit j of beat b is bit 128b + j
    function automatic void pack_beats();
        logic [127:0] beat;
        for (int b = 0; 128 * b < stream_bits.size(); b++) begin
            beat = '0;
            for (int j = 0; j < 128 && 128 * b + j < stream_bits.size(); j++) begin
                beat[j] = stream_bits[128 * b + j];
            end
            stream_beats.push_back(beat);
        end
    endfunction

    // Share rule: the slice owns chunks first, first + 4, ... (plan, section 2.3)
    function automatic int share_of(int count, int first);
        int share;
        share = 0;
        for (int c = first; 32 * c < count; c += 4) begin
            share += (count - 32 * c < 32) ? count - 32 * c : 32;
        end
        return share;
    endfunction

    function automatic logic [127:0] memory_beat(logic [47:0] address);
        if (address >= STREAM_BASE && address < STREAM_BASE + 48'(16 * stream_beats.size())) begin
            return stream_beats[int'((address - STREAM_BASE) >> 4)];
        end
        if (address >= INDEX_BASE && address < INDEX_BASE + 48'(2 * draw_count)) begin
            return {8{INDEX_VALUE}};
        end
        return POSITION;
    endfunction

    // One draw whose share alternates a culled run of 70 to 140
    // primitives (codes of 14 and 16 bits) with one visible primitive.
    // The draw is the bin's first, so the slice's first chunk of the
    // draw is its own number.
    task automatic build_stimulus();
        int last_chunk;
        share_total = 0;
        for (int k = 0; k < PAIRS; k++) begin
            culled_length[k] = 70 + (29 * k) % 71;
            put_code(1'b0, culled_length[k]);
            put_code(1'b1, 1);
            share_total += culled_length[k] + 1;
        end
        pack_beats();
        share_chunks = (share_total + 31) / 32;
        last_chunk   = 4 * (share_chunks - 1) + SLICE_NUMBER;
        draw_count   = 32 * last_chunk + share_total - 32 * (share_chunks - 1);
        if (share_of(draw_count, SLICE_NUMBER) != share_total) begin
            error($sformatf("bench: a draw of %0d primitives gives a share of %0d, not %0d",
                            draw_count, share_of(draw_count, SLICE_NUMBER), share_total));
        end

        commands[0]            = '0;
        commands[0].kind       = KIND_BIN_BEGIN;
        commands[0].count      = 24'(stream_beats.size());
        commands[0].index_base = STREAM_BASE;
        commands[1]            = '0;
        commands[1].kind       = KIND_DRAW;
        commands[1].count      = 24'(draw_count);
        commands[1].first      = 2'(SLICE_NUMBER);
        commands[1].index_base = INDEX_BASE;
        commands[1].pos_base   = POS_BASE;
        commands[2]            = '0;
        commands[2].kind       = KIND_BIN_END;
        $display("culled_runs_tb: slice %0d, %0d pairs, share %0d primitives in %0d chunks, draw of %0d, bitstream %0d bits in %0d beats",
                 SLICE_NUMBER, PAIRS, share_total, share_chunks, draw_count, stream_bits.size(), stream_beats.size());
    endtask

    // Command source: BIN_BEGIN, DRAW, BIN_END, each held until taken
    always @(posedge clk_core) begin
        if (drw_valid && drw_ready) begin
            sent = sent + 1;
        end
        drw_valid <= started && sent < 3;
        command   <= commands[sent < 3 ? sent : 2];
    end

    // L2: every request answered after a fixed latency
    always @(posedge clk_core) begin
        pipe_valid[0] <= rst_n && l2_req_valid === 1'b1 && l2_req_ready;
        pipe_tag[0]   <= l2_req_tag;
        pipe_addr[0]  <= l2_req_addr;
        for (int s = 1; s < L2_LATENCY; s++) begin
            pipe_valid[s] <= pipe_valid[s - 1];
            pipe_tag[s]   <= pipe_tag[s - 1];
            pipe_addr[s]  <= pipe_addr[s - 1];
        end
        l2_ret_valid <= pipe_valid[L2_LATENCY - 1];
        l2_ret_tag   <= pipe_tag[L2_LATENCY - 1];
        l2_ret_data  <= pipe_valid[L2_LATENCY - 1] ? memory_beat(pipe_addr[L2_LATENCY - 1]) : '0;
    end

    // Port observations
    always @(posedge clk_core) begin
        if (started) begin
            cycle++;
            if (!unknown_seen && $isunknown({drw_ready, l2_req_valid, out_rec_valid, out_prg_valid,
                                             sts_visible, sts_culled, sts_hit, sts_miss, sts_error})) begin
                unknown_seen = 1'b1;
                error("unknown value on a valid, ready or status output");
            end
            // Pulses alternate: culled run k, then visible primitive k
            if (!order_broken && (sts_culled === 1'b1 || sts_visible === 1'b1)
                && (sts_culled === sts_visible || (sts_culled === 1'b1) != (culled_pulses == visible_pulses))) begin
                order_broken = 1'b1;
                error($sformatf("pulses out of order after %0d culled and %0d visible", culled_pulses, visible_pulses));
            end
            if (sts_culled === 1'b1) begin
                culled_pulses++;
                first_pulse = first_pulse < 0 ? cycle : first_pulse;
                last_pulse  = cycle;
            end
            if (sts_visible === 1'b1) begin
                visible_pulses++;
                first_pulse = first_pulse < 0 ? cycle : first_pulse;
                last_pulse  = cycle;
            end
            hits          += int'(sts_hit === 1'b1);
            misses        += int'(sts_miss === 1'b1);
            format_errors += int'(sts_error === 1'b1);
            if (l2_ret_valid) begin
                tag_busy[l2_ret_tag] = 1'b0;
            end
            if (l2_req_valid === 1'b1 && l2_req_ready) begin
                if (tag_busy[l2_req_tag]) begin
                    error($sformatf("L2 tag %0d reused before its return", l2_req_tag));
                end
                tag_busy[l2_req_tag] = 1'b1;
                if (l2_req_addr >= STREAM_BASE && l2_req_addr < STREAM_BASE + 48'(16 * stream_beats.size())) begin
                    stream_reads++;
                end else if (l2_req_addr >= INDEX_BASE && l2_req_addr < INDEX_BASE + 48'(2 * draw_count)) begin
                    index_reads++;
                end else if (l2_req_addr == POS_BASE + 48'(16 * INDEX_VALUE)) begin
                    position_reads++;
                end else begin
                    error($sformatf("L2 read of 0x%012h, outside the image", l2_req_addr));
                end
            end
            if (out_rec_valid === 1'b1 && out_rec_ready) begin
                if (out_rec_data !== POSITION || out_rec_hint !== {1'b0, INDEX_VALUE[6:0], records != 0}) begin
                    error($sformatf("record %0d: data %h hint %h", records, out_rec_data, out_rec_hint));
                end
                records++;
            end
            if (out_prg_valid === 1'b1 && out_prg_ready) begin
                chunks_reported  += int'(out_prg_chunks);
                visible_reported += int'(out_prg_visible);
            end
        end
    end

    initial begin
        int    window;
        real   per_culled;
        real   per_visible;
        string summary;
        sent             = 0;
        started          = 1'b0;
        cycle            = 0;
        culled_pulses    = 0;
        visible_pulses   = 0;
        first_pulse      = -1;
        last_pulse       = -1;
        hits             = 0;
        misses           = 0;
        format_errors    = 0;
        records          = 0;
        chunks_reported  = 0;
        visible_reported = 0;
        stream_reads     = 0;
        index_reads      = 0;
        position_reads   = 0;
        unknown_seen     = 1'b0;
        order_broken     = 1'b0;
        rst_n            = 1'b0;
        drw_valid        = 1'b0;
        command          = '0;
        l2_req_ready     = 1'b1;
        l2_ret_valid     = 1'b0;
        l2_ret_tag       = '0;
        l2_ret_data      = '0;
        out_rec_ready    = 1'b1;
        out_prg_ready    = 1'b1;
        for (int s = 0; s < L2_LATENCY; s++) begin
            pipe_valid[s] = 1'b0;
        end
        for (int t = 0; t < 64; t++) begin
            tag_busy[t] = 1'b0;
        end
        build_stimulus();

        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_n   = 1'b1;
        started = 1'b1;
        while ((records < PAIRS || chunks_reported < share_chunks) && cycle < CYCLE_LIMIT) begin
            @(negedge clk_core);
        end
        repeat (QUIET_CYCLES) @(negedge clk_core);

        // Window: first culled pulse to last visible pulse, both
        // included. Start-up (reset, commands, the first beats, the
        // decoder's fill) lies before it and drain (index reads,
        // lookups, records, the last report) after it. Inside it the
        // bitstream is fetched far ahead of a code a cycle, the index
        // reads return within their ten entries' round trip and every
        // output is ready, so every cycle holds one step: the bound is
        // exact, one cycle per culled run and one per visible primitive.
        // Visible primitives take one cycle each (plan, section 1.1);
        // the rest of the window is what the culled runs cost.
        window      = first_pulse < 0 ? 0 : last_pulse - first_pulse + 1;
        per_culled  = culled_pulses > 0 ? real'(window - visible_pulses) / real'(culled_pulses) : 0.0;
        per_visible = visible_pulses > 0 ? real'(window) / real'(visible_pulses) : 0.0;
        $display("culled_runs_tb: %0d culled runs and %0d visible primitives in a window of %0d cycles (cycles %0d to %0d)",
                 culled_pulses, visible_pulses, window, first_pulse, last_pulse);
        $display("culled_runs_tb: %0d records, %0d chunks reported with %0d visible, %0d hits, %0d misses, L2 reads: %0d stream, %0d index, %0d position",
                 records, chunks_reported, visible_reported, hits, misses, stream_reads, index_reads, position_reads);
        $display("FIGURE cycles_per_culled_run %0.2f", per_culled);
        $display("FIGURE cycles_per_visible_record %0.2f", per_visible);

        if (records < PAIRS || chunks_reported < share_chunks) begin
            error($sformatf("time-out after %0d cycles", cycle));
        end
        if (culled_pulses != PAIRS || visible_pulses != PAIRS) begin
            error($sformatf("%0d culled and %0d visible pulses, expected %0d of each", culled_pulses, visible_pulses, PAIRS));
        end
        if (window != culled_pulses + visible_pulses) begin
            error($sformatf("%0.2f cycles per culled run: a window of %0d cycles, bound %0d (one per culled run and one per visible primitive)",
                            per_culled, window, culled_pulses + visible_pulses));
        end
        if (records != PAIRS) begin
            error($sformatf("%0d records, expected %0d", records, PAIRS));
        end
        if (chunks_reported != share_chunks || visible_reported != PAIRS) begin
            error($sformatf("progress: %0d chunks with %0d visible, expected %0d with %0d",
                            chunks_reported, visible_reported, share_chunks, PAIRS));
        end
        if (hits != PAIRS - 1 || misses != 1 || format_errors != 0) begin
            error($sformatf("%0d hits, %0d misses, %0d format errors, expected %0d, 1 and 0", hits, misses, format_errors, PAIRS - 1));
        end
        if (sent != 3) begin
            error($sformatf("%0d of 3 commands taken", sent));
        end

        if (failures.size() == 0) begin
            $display("PASS culled_runs_tb: %0d culled runs and %0d visible primitives in %0d cycles, %0d records",
                     culled_pulses, visible_pulses, window, records);
        end else begin
            summary = failures[0];
            for (int f = 1; f < failures.size(); f++) begin
                summary = {summary, "; ", failures[f]};
            end
            $display("FAIL culled_runs_tb: %s", summary);
            $fatal(1, "culled_runs_tb failed");
        end
        $finish;
    end

endmodule
