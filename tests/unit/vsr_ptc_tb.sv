// =====================================================================
// vsr_ptc_tb.sv : self-checking unit bench of the cache bank
// =====================================================================
module vsr_ptc_tb #(
    parameter int OQ_DEPTH = 6
);

    localparam int COUNT_BITS   = $clog2(OQ_DEPTH + 1);
    localparam int FILL_ENTRIES = 32;
    localparam int FIFO_ENTRIES = 128;

    typedef struct {
        logic [31:0] index;
        logic        clear;
        logic [47:0] base;
        int          gap;
    } lookup_t;

    typedef struct {
        logic [127:0] record;
        logic [8:0]   hint;
    } result_t;

    typedef struct {
        logic [4:0]  entry;
        logic [47:0] addr;
        longint      due;
    } read_t;

    logic                  clk = 1'b0;
    logic                  reset = 1'b1;

    logic                  lk_valid = 1'b0;
    logic                  lk_ready;
    logic [31:0]           lk_index = '0;
    logic                  lk_clear = 1'b0;
    logic                  base_valid = 1'b0;
    logic                  base_ready;
    logic [47:0]           base_value = '0;
    logic                  req_valid;
    logic                  req_ready = 1'b0;
    logic [47:0]           req_addr;
    logic [4:0]            req_entry;
    logic                  ret_valid = 1'b0;
    logic [4:0]            ret_entry = '0;
    logic [127:0]          ret_data = '0;
    logic [COUNT_BITS-1:0] oq_used = '0;
    logic                  oq_drain = 1'b0;
    logic                  oq_alloc;
    logic                  oq_data_valid;
    logic [127:0]          oq_data_value;
    logic [8:0]            oq_data_hint;
    logic                  sts_hit;
    logic                  sts_miss;

    vsr_ptc #(
        .OQ_DEPTH (OQ_DEPTH)
    ) u_ptc (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_index      (lk_index),
        .lk_clear      (lk_clear),
        .base_valid    (base_valid),
        .base_ready    (base_ready),
        .base_value    (base_value),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_addr      (req_addr),
        .req_entry     (req_entry),
        .ret_valid     (ret_valid),
        .ret_entry     (ret_entry),
        .ret_data      (ret_data),
        .oq_used       (oq_used),
        .oq_drain      (oq_drain),
        .oq_alloc      (oq_alloc),
        .oq_data_valid (oq_data_valid),
        .oq_data_value (oq_data_value),
        .oq_data_hint  (oq_data_hint),
        .sts_hit       (sts_hit),
        .sts_miss      (sts_miss)
    );

    always #5 clk = !clk;

    // Bench state
    lookup_t     stream [$];
    logic [47:0] base_offer [$];
    logic [47:0] base_model [$];
    result_t     expected [$];
    logic [47:0] miss_address [$];
    read_t       reads [$];
    int          written_unread;
    longint      cycle = 0;
    int          checked = 0;
    int          errors = 0;
    int          model_hits = 0;
    int          model_misses = 0;
    int          seen_hits = 0;
    int          seen_misses = 0;
    longint      allocs = 0;
    longint      drains = 0;
    longint      requests = 0;
    int          used_model = 0;
    int          lookup_percent = 100;
    int          base_percent = 100;
    int          drain_percent = 100;
    int          l2_ready_percent = 100;
    int          latency_min = 1;
    int          latency_max = 1;
    int          next_gap = 0;
    int          bases_taken = 0;
    int          clears_taken = 0;
    int          slow_index [logic [31:0]];
    int          slow_address [logic [47:0]];
    longint      first_mark = 0;
    longint      last_mark = 0;
    int          mark_start = -1;
    int          mark_end = -1;

    // Reference cache: lookup order alone decides hit, way and set
    bit          model_used [128][2];
    logic [24:0] model_tag  [128][2];
    bit          model_lru  [128];
    logic [47:0] model_base;

    function automatic logic [127:0] memory(logic [47:0] addr);
        return {addr ^ 48'h5a5a_1234_9876, 16'hbeef, addr, 16'(addr[47:32] * 3)};
    endfunction

    function automatic void error(string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endfunction

    function automatic void model_lookup(logic [31:0] index, logic clear);
        logic [6:0]  set;
        logic [24:0] tag;
        logic [47:0] addr;
        bit          hit;
        bit          way;
        result_t     result;
        set = index[6:0];
        tag = index[31:7];
        if (clear) begin
            for (int s = 0; s < 128; s++) begin
                model_used[s][0] = 1'b0;
                model_used[s][1] = 1'b0;
            end
            if (base_model.size() == 0) begin
                error("clear lookup with no base planned");
            end else begin
                model_base = base_model.pop_front();
            end
        end
        if (model_used[set][0] && model_tag[set][0] == tag) begin
            hit = 1'b1;
            way = 1'b0;
        end else if (model_used[set][1] && model_tag[set][1] == tag) begin
            hit = 1'b1;
            way = 1'b1;
        end else begin
            // the way that is not live when the other is, else the least
            // recently used way (way 0 after reset; a clear keeps them)
            hit = 1'b0;
            if (model_used[set][0] && !model_used[set][1]) begin
                way = 1'b1;
            end else if (!model_used[set][0] && model_used[set][1]) begin
                way = 1'b0;
            end else begin
                way = model_lru[set];
            end
            model_used[set][way] = 1'b1;
            model_tag[set][way]  = tag;
        end
        model_lru[set] = !way;
        addr = {model_base[47:4] + 44'(index), 4'd0};
        if (hit) begin
            model_hits++;
        end else begin
            model_misses++;
            miss_address.push_back(addr);
            if (slow_index.exists(index)) begin
                slow_address[addr] = slow_index[index];
            end
        end
        result.record = memory(addr);
        result.hint   = {way, set, hit};
        expected.push_back(result);
    endfunction

    function automatic void add_lookup(logic [31:0] index, bit clear);
        lookup_t item;
        item.index = index;
        item.clear = clear;
        item.base  = {$urandom, 16'($urandom)};
        item.gap   = next_gap;
        next_gap   = 0;
        if (clear) begin
            base_offer.push_back(item.base);
            base_model.push_back(item.base);
        end
        stream.push_back(item);
    endfunction

    function automatic void add_lookups(int count, int set_low, int sets, int tags, int clear_one_in);
        for (int i = 0; i < count; i++) begin
            add_lookup({25'($urandom_range(tags - 1)), 7'(set_low + $urandom_range(sets - 1))},
                       (clear_one_in > 0) && ($urandom_range(clear_one_in - 1) == 0));
        end
    endfunction

    function automatic void check_request();
        bit found;
        if (req_addr[3:0] != 4'h0) begin
            error($sformatf("L2 read 0x%012h is not the address of a 16-byte beat", req_addr));
        end
        foreach (reads[i]) begin
            if (reads[i].entry == req_entry) begin
                error($sformatf("fill entry %0d requested again before its return", req_entry));
            end
        end
        // any of the next FILL_ENTRIES misses in lookup order
        found = 0;
        for (int i = 0; i < miss_address.size() && i < FILL_ENTRIES; i++) begin
            if (miss_address[i] == req_addr) begin
                miss_address.delete(i);
                found = 1;
                break;
            end
        end
        if (!found) begin
            error($sformatf("L2 read 0x%012h is none of the next misses in lookup order", req_addr));
        end
    endfunction

    // Index stream, base feed, L2 model and output-queue credit model
    always @(posedge clk) begin
        int      pick;
        int      candidates;
        result_t want;
        cycle++;
        if (reset) begin
            lk_valid   <= 1'b0;
            base_valid <= 1'b0;
            ret_valid  <= 1'b0;
            oq_drain   <= 1'b0;
            oq_used    <= '0;
        end else begin
            // index stream, valid held until ready
            if (lk_valid && lk_ready) begin
                model_lookup(lk_index, lk_clear);
                clears_taken += int'(lk_clear);
                void'(stream.pop_front());
            end
            if (base_valid && base_ready) begin
                bases_taken++;
            end
            if (lk_valid && !lk_ready) begin
                lk_valid <= 1'b1;
            end else if (stream.size() > 0 && stream[0].gap > 0) begin
                stream[0].gap--;
                lk_valid <= 1'b0;
            end else if (stream.size() > 0 && $urandom_range(99) < lookup_percent &&
                         (!stream[0].clear || bases_taken > clears_taken)) begin
                // a clear lookup only once its base is in the bank's queue
                lk_valid <= 1'b1;
                lk_index <= stream[0].index;
                lk_clear <= stream[0].clear;
            end else begin
                lk_valid <= 1'b0;
                lk_index <= $urandom;
                lk_clear <= 1'($urandom);
            end

            // position bases, in the order of the clears
            if (base_valid && base_ready) begin
                void'(base_offer.pop_front());
            end
            if (base_valid && !base_ready) begin
                base_valid <= 1'b1;
            end else if (base_offer.size() > 0 && $urandom_range(99) < base_percent) begin
                base_valid <= 1'b1;
                base_value <= base_offer[0];
            end else begin
                base_valid <= 1'b0;
                base_value <= {$urandom, 16'($urandom)};
            end

            // L2: random ready, random latency, any order
            if (req_valid && req_ready) begin
                check_request();
                if (slow_address.exists(req_addr)) begin
                    reads.push_back('{req_entry, req_addr, cycle + longint'(slow_address[req_addr])});
                end else begin
                    reads.push_back('{req_entry, req_addr, cycle + longint'($urandom_range(latency_max, latency_min))});
                end
                requests++;
            end
            req_ready <= $urandom_range(99) < l2_ready_percent;
            ret_valid <= 1'b0;
            ret_entry <= 5'($urandom);
            ret_data  <= {$urandom, $urandom, $urandom, $urandom};
            pick = -1;
            candidates = 0;
            foreach (reads[i]) begin
                if (reads[i].due <= cycle) begin
                    candidates++;
                    if ($urandom_range(candidates - 1) == 0) begin
                        pick = i;
                    end
                end
            end
            if (pick >= 0) begin
                ret_valid <= 1'b1;
                ret_entry <= reads[pick].entry;
                ret_data  <= memory(reads[pick].addr);
                reads.delete(pick);
            end

            // output queue: allocated at the FIFO read, written in order,
            // drained from the cycle after the write
            if (oq_drain) begin
                drains++;
                written_unread--;
            end
            if (oq_alloc) begin
                allocs++;
            end
            if (oq_data_valid) begin
                if (checked >= allocs) begin
                    error("output-queue entry written before its allocation");
                end
                if (expected.size() == 0) begin
                    error("record with no lookup");
                end else begin
                    want = expected.pop_front();
                    if (oq_data_value !== want.record || oq_data_hint !== want.hint) begin
                        error($sformatf("record %0d: got %h hint %h, expected %h hint %h",
                                        checked, oq_data_value, oq_data_hint, want.record, want.hint));
                    end
                end
                if (checked == mark_start) begin
                    first_mark = cycle;
                end
                if (checked == mark_end) begin
                    last_mark = cycle;
                end
                checked++;
                written_unread++;
            end
            used_model = used_model + int'(oq_alloc) - int'(oq_drain);
            if (used_model > OQ_DEPTH) begin
                error($sformatf("%0d output-queue entries allocated, the queue holds %0d", used_model, OQ_DEPTH));
            end
            oq_used  <= COUNT_BITS'(used_model);
            oq_drain <= written_unread > 0 && $urandom_range(99) < drain_percent;

            seen_hits   += int'(sts_hit);
            seen_misses += int'(sts_miss);
        end
    end

    task automatic wait_idle();
        longint limit;
        limit = cycle + 200000;
        while ((stream.size() > 0 || expected.size() > 0 || reads.size() > 0 || written_unread > 0) && cycle < limit) begin
            @(posedge clk);
        end
        if (cycle >= limit) begin
            error($sformatf("timeout: stream %0d expected %0d reads %0d unread %0d",
                            stream.size(), expected.size(), reads.size(), written_unread));
        end
        repeat (8) @(posedge clk);
    endtask

    task automatic hold_drain(int cycles);
        int saved;
        saved = drain_percent;
        drain_percent = 0;
        repeat (cycles) @(posedge clk);
        drain_percent = saved;
    endtask

    initial begin
        longint requests_before;
        int     ahead;
        int     hits_before;
        written_unread = 0;
        repeat (6) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);

        // Random hits and misses, short latency, random gaps everywhere
        lookup_percent   = 70;
        base_percent     = 50;
        drain_percent    = 80;
        l2_ready_percent = 80;
        latency_min      = 1;
        latency_max      = 12;
        add_lookup(5, 1'b1);
        add_lookups(800, 0, 4, 6, 0);
        wait_idle();

        // Secondary lookups under L2 latencies of 60 to 140, any order
        latency_min = 60;
        latency_max = 140;
        add_lookups(600, 10, 3, 4, 0);
        wait_idle();

        // Clears with fills in flight
        latency_min = 10;
        latency_max = 90;
        add_lookups(1200, 20, 4, 5, 25);
        wait_idle();

        // Clear right behind outstanding misses of the same indices
        latency_min = 60;
        latency_max = 60;
        for (int i = 0; i < 6; i++) begin
            add_lookup(32'(100 + 128 * i), 1'b0);
        end
        add_lookup(32'd100, 1'b1);
        for (int i = 0; i < 6; i++) begin
            add_lookup(32'(100 + 128 * i), 1'b0);
        end
        wait_idle();

        // Both ways of a set protected, a third tag looked up while the
        // output queue is not drained
        latency_min = 60;
        latency_max = 140;
        drain_percent = 100;
        for (int i = 0; i < 40; i++) begin
            add_lookup(32'(40 + i), 1'b0);
        end
        add_lookup((32'd1 << 7) | 32'd9, 1'b0);
        add_lookup((32'd2 << 7) | 32'd9, 1'b0);
        add_lookup((32'd3 << 7) | 32'd9, 1'b0);
        add_lookup((32'd1 << 7) | 32'd9, 1'b0);
        add_lookup((32'd2 << 7) | 32'd9, 1'b0);
        hold_drain(600);
        wait_idle();

        // Protection set by the lookups just before a clear (back to back,
        // one a cycle): X and Y fill both ways of set 5 and are read; then
        // S (set 60) held 300 cycles in L2, hits of X and Y, and right
        // behind them a clear and a miss whose least recently used way is
        // referenced by those unread hits. That miss must wait, so the hits
        // read their lines' old positions.
        lookup_percent   = 100;
        base_percent     = 100;
        drain_percent    = 100;
        l2_ready_percent = 100;
        latency_min      = 4;
        latency_max      = 12;
        for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] index_x;
            logic [31:0] index_y;
            logic [31:0] index_s;
            logic [31:0] index_m;
            index_x = (32'd1 << 7) | 32'd5;
            index_y = (32'd2 << 7) | 32'd5;
            index_s = (32'(3 + variant) << 7) | 32'd60;
            add_lookup(index_x, 1'b1);
            add_lookup(index_y, 1'b0);
            wait_idle();
            slow_index[index_s] = 300;
            add_lookup(index_s, 1'b0);
            add_lookup(variant == 0 ? index_x : index_y, 1'b0);
            add_lookup(variant == 0 ? index_y : index_x, 1'b0);
            index_m = (variant == 0) ? index_x : index_y;
            add_lookup(index_m, 1'b1);
            wait_idle();
            slow_index.delete();
            slow_address.delete();
        end

        // The new reference wins: r0 = A misses and takes the last free
        // output-queue entry (the queue does not drain, OQ_DEPTH - 1 misses
        // of other sets ahead of it); r1 = A hits after a gap of 0 to 48
        // cycles, so that for some gap its reference lands in the cycle of
        // r0's position read; A'' takes the other way; then a clear and A,
        // whose way (the least recently used) r1 still refers to. That miss
        // must wait for r1's read, so r1 reads its line's old position.
        latency_min = 20;
        latency_max = 20;
        for (int gap = 0; gap <= 48; gap++) begin
            add_lookup(32'd20, 1'b1);
            for (int i = 1; i < OQ_DEPTH - 1; i++) begin
                add_lookup(32'(20 + i), 1'b0);
            end
            add_lookup(32'h005, 1'b0);
            next_gap = gap;
            add_lookup(32'h005, 1'b0);
            add_lookup(32'h105, 1'b0);
            add_lookup(32'h005, 1'b1);
            hold_drain(300);
            wait_idle();
        end

        // Returns in consecutive cycles while the FIFO streams hits: 60
        // hits and three misses of other sets looked up while the queue
        // does not drain, then 60 hits more; the queue drains after 100
        // cycles, and the three fills return in consecutive cycles at a
        // latency from 30 to 90, so at some point of the stream of reads.
        for (int latency = 30; latency <= 90; latency += 4) begin
            latency_min = 4;
            latency_max = 4;
            add_lookup(32'd30, 1'b1);
            for (int i = 1; i < 32; i++) begin
                add_lookup(32'(30 + i), 1'b0);
            end
            wait_idle();
            latency_min = latency;
            latency_max = latency;
            for (int i = 0; i < 60; i++) begin
                add_lookup(32'(30 + i % 32), 1'b0);
            end
            add_lookup(32'(70 + latency), 1'b0);
            add_lookup(32'(71 + latency), 1'b0);
            add_lookup(32'(72 + latency), 1'b0);
            for (int i = 0; i < 60; i++) begin
                add_lookup(32'(30 + i % 32), 1'b0);
            end
            hold_drain(100);
            wait_idle();
        end
        latency_min = 4;
        latency_max = 12;

        // Only a miss waits for a fill entry: 32 misses held 300 cycles in
        // L2, then 20 hits of their lines, all looked up before any return
        latency_min = 300;
        latency_max = 300;
        hits_before = model_hits;
        add_lookup(32'd0, 1'b1);
        for (int i = 1; i < 32; i++) begin
            add_lookup((32'd9 << 7) | 32'(i), 1'b0);
        end
        for (int i = 0; i < 20; i++) begin
            add_lookup((32'd9 << 7) | 32'(1 + i), 1'b0);
        end
        repeat (250) @(posedge clk);
        $display("vsr_ptc_tb: %0d of 20 hits looked up while all %0d fill entries were busy", seen_hits - hits_before, FILL_ENTRIES);
        if (seen_hits - hits_before != 20) begin
            error($sformatf("%0d of 20 hits looked up while all fill entries were busy", seen_hits - hits_before));
        end
        wait_idle();

        // Run ahead: distinct lines, all misses, output queue not drained;
        // lookups stop when the FIFO and the output queue are full
        latency_min = 4;
        latency_max = 12;
        lookup_percent = 100;
        l2_ready_percent = 100;
        add_lookup(32'd0, 1'b1);
        for (int i = 1; i < 200; i++) begin
            add_lookup({25'(1 + i / 128), 7'(i % 128)}, 1'b0);
        end
        requests_before = requests;
        hold_drain(1500);
        ahead = int'(requests - requests_before);
        wait_idle();
        $display("vsr_ptc_tb: %0d lookups ahead of an output queue that does not drain (index FIFO %0d plus output queue %0d)",
                 ahead, FIFO_ENTRIES, OQ_DEPTH);
        if (ahead < FIFO_ENTRIES + OQ_DEPTH) begin
            error($sformatf("only %0d lookups made while the output queue did not drain; FIFO and queue hold %0d",
                            ahead, FIFO_ENTRIES + OQ_DEPTH));
        end

        // Whole stream at full rate with long latency and back pressure
        lookup_percent   = 100;
        base_percent     = 80;
        drain_percent    = 60;
        l2_ready_percent = 50;
        latency_min      = 1;
        latency_max      = 200;
        add_lookups(1500, 0, 128, 3, 200);
        wait_idle();

        // All hits: one record a cycle
        lookup_percent   = 100;
        base_percent     = 100;
        drain_percent    = 100;
        l2_ready_percent = 100;
        latency_min      = 16;
        latency_max      = 16;
        add_lookup(32'd0, 1'b1);
        for (int i = 1; i < 32; i++) begin
            add_lookup(32'(i), 1'b0);
        end
        wait_idle();
        for (int i = 0; i < 400; i++) begin
            add_lookup(32'($urandom_range(31)), 1'b0);
        end
        mark_start = checked;
        mark_end   = checked + 399;
        wait_idle();

        if (last_mark - first_mark + 1 > 402) begin
            error($sformatf("all-hit stream took %0d cycles for 400 records", last_mark - first_mark + 1));
        end
        if (seen_hits != model_hits || seen_misses != model_misses) begin
            error($sformatf("status pulses: hits %0d misses %0d, expected %0d and %0d",
                            seen_hits, seen_misses, model_hits, model_misses));
        end
        if (allocs != checked || drains != checked || base_offer.size() != 0 || miss_address.size() != 0) begin
            error($sformatf("%0d allocations, %0d drains, %0d records, %0d bases unread, %0d misses not read",
                            allocs, drains, checked, base_offer.size(), miss_address.size()));
        end

        $display("vsr_ptc_tb: %0d records checked, %0d hits, %0d misses, all-hit stream 400 records in %0d cycles",
                 checked, model_hits, model_misses, last_mark - first_mark + 1);
        if (errors == 0) begin
            $display("PASS vsr_ptc_tb");
        end else begin
            $display("FAIL vsr_ptc_tb: %0d errors", errors);
            $fatal(1, "vsr_ptc_tb failed");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(20_000_000);
        $display("FAIL vsr_ptc_tb: watchdog");
        $fatal(1, "vsr_ptc_tb watchdog");
    end

endmodule
