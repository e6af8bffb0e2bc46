// =====================================================================
// vsr_ptc_tb.sv : self-checking unit bench of cache bank and queue
// =====================================================================
module vsr_ptc_tb #(
    parameter int OQ_DEPTH = 8
);

    localparam int ENTRY_BITS = $clog2(OQ_DEPTH);
    localparam int COUNT_BITS = $clog2(OQ_DEPTH + 1);

    typedef struct {
        logic [31:0] index;
        logic        clear;
        logic [43:0] base;
    } lookup_t;

    typedef struct {
        logic [127:0] record;
        logic [8:0]   hint;
    } result_t;

    typedef struct {
        logic [3:0]  entry;
        logic [47:0] addr;
        longint      due;
    } read_t;

    logic                  clk = 1'b0;
    logic                  reset = 1'b1;

    logic                  idx_avail = 1'b0;
    logic                  idx_pop;
    logic [31:0]           idx_index = '0;
    logic                  idx_clear = 1'b0;
    logic                  base_valid = 1'b0;
    logic                  base_ready;
    logic [47:0]           base_value = '0;
    logic                  req_valid;
    logic                  req_ready = 1'b0;
    logic [47:0]           req_addr;
    logic [3:0]            req_entry;
    logic                  ret_valid = 1'b0;
    logic [3:0]            ret_entry = '0;
    logic [127:0]          ret_data = '0;
    logic [ENTRY_BITS-1:0] oq_tail;
    logic [COUNT_BITS-1:0] oq_used;
    logic                  oq_drain;
    logic                  oq_hint_valid;
    logic [ENTRY_BITS-1:0] oq_hint_entry;
    logic [8:0]            oq_hint_value;
    logic                  oq_data_valid;
    logic [ENTRY_BITS-1:0] oq_data_entry;
    logic [127:0]          oq_data_value;
    logic                  oq_fill_valid;
    logic [OQ_DEPTH-1:0]   oq_fill_mask;
    logic [127:0]          oq_fill_data;
    logic                  out_valid;
    logic                  out_ready = 1'b0;
    logic [127:0]          out_data;
    logic [8:0]            out_hint;
    logic                  sts_hit;
    logic                  sts_miss;

    vsr_ptc #(
        .OQ_DEPTH (OQ_DEPTH)
    ) u_ptc (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .idx_avail     (idx_avail),
        .idx_pop       (idx_pop),
        .idx_index     (idx_index),
        .idx_clear     (idx_clear),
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
        .oq_tail       (oq_tail),
        .oq_used       (oq_used),
        .oq_drain      (oq_drain),
        .oq_hint_valid (oq_hint_valid),
        .oq_hint_entry (oq_hint_entry),
        .oq_hint_value (oq_hint_value),
        .oq_data_valid (oq_data_valid),
        .oq_data_entry (oq_data_entry),
        .oq_data_value (oq_data_value),
        .oq_fill_valid (oq_fill_valid),
        .oq_fill_mask  (oq_fill_mask),
        .oq_fill_data  (oq_fill_data),
        .sts_hit       (sts_hit),
        .sts_miss      (sts_miss)
    );

    vsr_oq #(
        .OQ_DEPTH (OQ_DEPTH)
    ) u_oq (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .alloc_avail (idx_avail),
        .alloc_take  (idx_pop),
        .tail        (oq_tail),
        .used        (oq_used),
        .drain       (oq_drain),
        .hint_valid  (oq_hint_valid),
        .hint_entry  (oq_hint_entry),
        .hint_value  (oq_hint_value),
        .data_valid  (oq_data_valid),
        .data_entry  (oq_data_entry),
        .data_value  (oq_data_value),
        .fill_valid  (oq_fill_valid),
        .fill_mask   (oq_fill_mask),
        .fill_data   (oq_fill_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .out_hint    (out_hint)
    );

    always #5 clk = !clk;

    // Bench state
    lookup_t stream [$];
    lookup_t fifo [$];
    result_t expected [$];
    read_t   reads [$];
    longint  cycle = 0;
    int      checked = 0;
    int      errors = 0;
    int      model_hits = 0;
    int      model_misses = 0;
    int      seen_hits = 0;
    int      seen_misses = 0;
    int      push_percent = 100;
    int      ready_percent = 100;
    int      l2_ready_percent = 100;
    int      latency_min = 1;
    int      latency_max = 1;
    longint  first_mark = 0;
    longint  last_mark = 0;
    int      mark_start = -1;
    int      mark_end = -1;

    // Reference cache: lookup order alone decides hit, way and set
    bit          model_used [128][2];
    logic [24:0] model_tag  [128][2];
    bit          model_lru  [128];
    logic [43:0] model_base;

    function automatic logic [127:0] memory(logic [47:0] addr);
        return {addr ^ 48'h5a5a_1234_9876, 16'hbeef, addr, 16'(addr[47:32] * 3)};
    endfunction

    function automatic void model_lookup(lookup_t item);
        logic [6:0]  set;
        logic [24:0] tag;
        bit          hit;
        bit          way;
        result_t     result;
        set = item.index[6:0];
        tag = item.index[31:7];
        if (item.clear) begin
            for (int s = 0; s < 128; s++) begin
                model_used[s][0] = 1'b0;
                model_used[s][1] = 1'b0;
            end
            model_base = item.base;
        end
        if (model_used[set][0] && model_tag[set][0] == tag) begin
            hit = 1'b1;
            way = 1'b0;
        end else if (model_used[set][1] && model_tag[set][1] == tag) begin
            hit = 1'b1;
            way = 1'b1;
        end else begin
            hit = 1'b0;
            if (!model_used[set][0]) begin
                way = 1'b0;
            end else if (!model_used[set][1]) begin
                way = 1'b1;
            end else begin
                way = model_lru[set];
            end
            model_used[set][way] = 1'b1;
            model_tag[set][way]  = tag;
        end
        model_lru[set] = !way;
        if (hit) begin
            model_hits++;
        end else begin
            model_misses++;
        end
        result.record = memory({model_base + {12'd0, item.index}, 4'd0});
        result.hint   = {way, set, hit};
        expected.push_back(result);
    endfunction

    function automatic void add_lookups(int count, int set_low, int sets, int tags, int clear_one_in);
        lookup_t item;
        for (int i = 0; i < count; i++) begin
            item.index = {25'($urandom_range(tags - 1)), 7'(set_low + $urandom_range(sets - 1))};
            item.clear = (clear_one_in > 0) && ($urandom_range(clear_one_in - 1) == 0);
            item.base  = {$urandom, 12'($urandom)};
            stream.push_back(item);
        end
    endfunction

    function automatic void add_clear(int index);
        lookup_t item;
        item.index = 32'(index);
        item.clear = 1'b1;
        item.base  = {$urandom, 12'($urandom)};
        stream.push_back(item);
    endfunction

    function automatic void add_index(int index);
        lookup_t item;
        item.index = 32'(index);
        item.clear = 1'b0;
        item.base  = '0;
        stream.push_back(item);
    endfunction

    // Index FIFO, base queue feed, L2 model and output check
    always @(posedge clk) begin
        int pick;
        lookup_t item;
        result_t want;
        cycle++;
        if (reset) begin
            idx_avail  <= 1'b0;
            base_valid <= 1'b0;
            ret_valid  <= 1'b0;
        end else begin
            if (idx_avail && idx_pop) begin
                item = fifo.pop_front();
                idx_index <= item.index;
                idx_clear <= item.clear;
                model_lookup(item);
            end else begin
                idx_index <= $urandom;
                idx_clear <= 1'(($urandom));
            end

            if (base_valid && base_ready) begin
                fifo.push_back(stream.pop_front());
                base_valid <= 1'b0;
            end else if (!base_valid && stream.size() > 0 && $urandom_range(99) < push_percent) begin
                if (stream[0].clear) begin
                    base_valid <= 1'b1;
                    base_value <= {stream[0].base, 4'($urandom)};
                end else begin
                    fifo.push_back(stream.pop_front());
                end
            end
            idx_avail <= fifo.size() > 0;

            if (req_valid && req_ready) begin
                foreach (reads[i]) begin
                    if (reads[i].entry == req_entry) begin
                        $error("entry %0d requested twice", req_entry);
                        errors++;
                    end
                end
                reads.push_back('{req_entry, req_addr, cycle + longint'($urandom_range(latency_max, latency_min))});
            end
            req_ready <= $urandom_range(99) < l2_ready_percent;

            ret_valid <= 1'b0;
            if (reads.size() > 0) begin
                pick = $urandom_range(reads.size() - 1);
                if (reads[pick].due <= cycle) begin
                    ret_valid <= 1'b1;
                    ret_entry <= reads[pick].entry;
                    ret_data  <= memory(reads[pick].addr);
                    reads.delete(pick);
                end
            end

            if (out_valid && out_ready) begin
                if (expected.size() == 0) begin
                    $error("record with no lookup");
                    errors++;
                end else begin
                    want = expected.pop_front();
                    if (out_data !== want.record || out_hint !== want.hint) begin
                        $error("record %0d: got %h hint %h, expected %h hint %h",
                               checked, out_data, out_hint, want.record, want.hint);
                        errors++;
                    end
                end
                if (checked == mark_start) begin
                    first_mark = cycle;
                end
                if (checked == mark_end) begin
                    last_mark = cycle;
                end
                checked++;
            end
            out_ready <= $urandom_range(99) < ready_percent;

            seen_hits   += int'(sts_hit);
            seen_misses += int'(sts_miss);
        end
    end

    task automatic wait_idle();
        longint limit;
        limit = cycle + 200000;
        while ((stream.size() > 0 || fifo.size() > 0 || expected.size() > 0 || reads.size() > 0) && cycle < limit) begin
            @(posedge clk);
        end
        if (cycle >= limit) begin
            $error("timeout: stream %0d fifo %0d expected %0d reads %0d",
                   stream.size(), fifo.size(), expected.size(), reads.size());
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    initial begin
        repeat (6) @(posedge clk);
        reset <= 1'b0;

        // Random hits and misses, short latency, random gaps
        push_percent     = 70;
        ready_percent    = 80;
        l2_ready_percent = 80;
        latency_min      = 1;
        latency_max      = 12;
        add_clear(5);
        add_lookups(800, 0, 4, 6, 0);
        wait_idle();

        // Secondary misses under long latency, returns out of order
        latency_min = 40;
        latency_max = 160;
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
            add_index(100 + 128 * i);
        end
        add_clear(100);
        for (int i = 0; i < 6; i++) begin
            add_index(100 + 128 * i);
        end
        wait_idle();

        // Whole stream at full rate with long latency and back pressure
        push_percent     = 100;
        ready_percent    = 60;
        l2_ready_percent = 50;
        latency_min      = 1;
        latency_max      = 200;
        add_lookups(1500, 0, 128, 3, 200);
        wait_idle();

        // All hits: one record a cycle
        push_percent     = 100;
        ready_percent    = 100;
        l2_ready_percent = 100;
        latency_min      = 16;
        latency_max      = 16;
        add_clear(0);
        for (int i = 1; i < 32; i++) begin
            add_index(i);
        end
        wait_idle();
        for (int i = 0; i < 400; i++) begin
            add_index($urandom_range(31));
        end
        mark_start = checked;
        mark_end   = checked + 399;
        wait_idle();

        if (last_mark - first_mark + 1 > 402) begin
            $error("all-hit stream took %0d cycles for 400 records", last_mark - first_mark + 1);
            errors++;
        end
        if (seen_hits != model_hits || seen_misses != model_misses) begin
            $error("status pulses: hits %0d misses %0d, expected %0d and %0d",
                   seen_hits, seen_misses, model_hits, model_misses);
            errors++;
        end

        $display("vsr_ptc_tb: %0d records checked, %0d hits, %0d misses, all-hit stream 400 records in %0d cycles",
                 checked, model_hits, model_misses, last_mark - first_mark + 1);
        if (errors == 0) begin
            $display("vsr_ptc_tb: 1 passed, 0 failed");
        end else begin
            $display("vsr_ptc_tb: 0 passed, 1 failed (%0d errors)", errors);
            $fatal(1, "vsr_ptc_tb failed");
        end
        $finish;
    end

endmodule
