// =====================================================================
// vsr_tb.sv : self-checking top-level testbench of the replay reader
// =====================================================================
module vsr_tb;

    import vsr_model_pkg::*;

    localparam bit [11:0] REG_ID       = 12'h000;
    localparam bit [11:0] REG_CONTROL  = 12'h004;
    localparam bit [11:0] REG_STATUS   = 12'h008;
    localparam bit [11:0] REG_ERROR    = 12'h00C;
    localparam bit [11:0] REG_COUNTERS = 12'h100;
    localparam bit [31:0] ID_VALUE     = 32'h5653_5201;

    // Fill entries of a slice's cache bank, the misses it holds in flight
    // (plan, sections 4.3 and 5.1)
    localparam int FILL_ENTRIES = 32;

    // Entries of a slice's index FIFO, the looked-up records it holds
    localparam int FIFO_ENTRIES = 128;

    // Index and bitstream reads a slice holds in flight
    localparam int INDEX_READS  = 10;
    localparam int STREAM_READS = 4;

    // Registers of the block in a miss round trip, added to the L2 latency
    // to give R (plan, section 5.1)
    localparam int BLOCK_REGISTERS = 9;

    // An all-miss stream must reach this share of the bound
    // min(4 x 32 / R, 1 / (1 + index beats + bitstream beats))
    localparam real MISS_BOUND_SHARE = 0.96;

    localparam int INDEX_HASH   = 0;
    localparam int INDEX_LINEAR = 1;
    localparam int INDEX_MODULO = 2;
    localparam int INDEX_RANDOM = 3;
    localparam int INDEX_LIST   = 4;

    localparam int CHUNK_NONE   = 0;
    localparam int CHUNK_ALL    = 1;
    localparam int CHUNK_RANDOM = 2;
    localparam int CHUNK_FIRST  = 3;
    localparam int CHUNK_LAST   = 4;
    localparam int CHUNK_SPARSE = 5;

    // =================================================================
    // Clocks, reset and ports
    // =================================================================
    logic         clk_core;
    logic         clk_reg;
    logic         rst_n;

    logic         l2_req_valid;
    logic         l2_req_ready;
    logic [47:0]  l2_req_addr;
    logic [7:0]   l2_req_tag;
    logic         l2_ret_valid;
    logic [7:0]   l2_ret_tag;
    logic [127:0] l2_ret_data;
    logic         draw_valid;
    logic         draw_ready;
    logic [63:0]  draw_data;
    logic         prim_valid;
    logic         prim_ready;
    logic [127:0] prim_record;
    logic [15:0]  prim_hint;
    logic         reg_req;
    logic         reg_we;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en;
    logic         scan_mode;
    logic [20:0]  scan_in;
    logic [20:0]  scan_out;

    vsr_top dut (
        .clk_core     (clk_core),
        .clk_reg      (clk_reg),
        .rst_n        (rst_n),
        .l2_req_valid (l2_req_valid),
        .l2_req_ready (l2_req_ready),
        .l2_req_addr  (l2_req_addr),
        .l2_req_tag   (l2_req_tag),
        .l2_ret_valid (l2_ret_valid),
        .l2_ret_tag   (l2_ret_tag),
        .l2_ret_data  (l2_ret_data),
        .draw_valid   (draw_valid),
        .draw_ready   (draw_ready),
        .draw_data    (draw_data),
        .prim_valid   (prim_valid),
        .prim_ready   (prim_ready),
        .prim_record  (prim_record),
        .prim_hint    (prim_hint),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    real core_period;
    real reg_phase_shift;

    initial begin
        core_period = 1.25;
        void'($value$plusargs("period_ns=%f", core_period));
        clk_core = 1'b0;
        forever begin
            #(core_period / 2.0);
            clk_core = !clk_core;
        end
    end

    // The register clock starts at an odd offset; the register test
    // stretches single low phases to sweep its phase against clk_core.
    initial begin
        reg_phase_shift = 0.0;
        clk_reg = 1'b0;
        #(3.217);
        forever begin
            clk_reg = 1'b1;
            #(5.0);
            clk_reg = 1'b0;
            #(5.0 + reg_phase_shift);
            reg_phase_shift = 0.0;
        end
    end

    // =================================================================
    // Bench state
    // =================================================================
    string       test_name;
    int unsigned seed;
    vsr_rng      rng;
    vsr_rng      timing_rng;
    vsr_memory   memory;
    vsr_model    model;
    longint      cycle;
    longint      last_progress;
    longint      cycle_limit;
    bit          traffic_on;
    bit          finished;
    longint      trace_from;

    initial begin
        cycle = 0;
        last_progress = 0;
        cycle_limit = 2_000_000;
        traffic_on = 0;
        finished = 0;
    end

    function automatic void fail(string reason);
        if (!finished) begin
            $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
            finished = 1;
            $finish;
        end
    endfunction

    // =================================================================
    // L2 model
    // =================================================================
    typedef struct {
        bit         busy;
        bit [47:0]  address;
        bit [127:0] data;
        longint     due;
    } l2_slot_t;

    l2_slot_t    l2_slot [256];
    int          l2_outstanding;
    longint      l2_accepted [4];
    longint      l2_accepted_total;
    longint      l2_unaligned;
    int          l2_latency_low;
    int          l2_latency_high;
    int          l2_ready_permille;
    bit          l2_out_of_order;
    int          l2_burst;
    bit          l2_bursting;
    int          slow_slice;
    int          slow_requester;
    int          slow_latency;
    int          address_latency [bit [43:0]];
    bit          request_checks_on;
    bit          soft_reset_window;
    bit          l2_reset_with_block;
    bit          l2_ready_in_reset;
    bit          request_order_checked;
    int          return_run_owner;
    int          return_run_length;
    int          return_run_longest [16];
    longint      return_last_cycle;
    longint      cache_requests [4];
    longint      l2_last_accept;
    int          cache_in_flight [4];
    int          cache_in_flight_most [4];
    bit          watch_on;
    longint      watch_request [bit [43:0]];
    longint      watch_return [bit [43:0]];
    int          drawn_low;
    int          drawn_high;
    longint      drawn_sum;
    longint      drawn_count;

    // expected request streams
    bit [47:0]   stream_next   [4];
    int unsigned stream_left   [4];
    bit [47:0]   index_last    [4];
    bit          index_started [4];

    initial begin
        l2_outstanding = 0;
        l2_accepted_total = 0;
        l2_unaligned = 0;
        for (int s = 0; s < 4; s++) begin
            l2_accepted[s] = 0;
        end
        for (int t = 0; t < 256; t++) begin
            l2_slot[t].busy = 0;
        end
        l2_latency_low = 8;
        l2_latency_high = 8;
        l2_ready_permille = 1000;
        l2_out_of_order = 0;
        l2_burst = 0;
        l2_bursting = 0;
        slow_slice = -1;
        slow_requester = -1;
        slow_latency = 0;
        request_checks_on = 1;
        soft_reset_window = 0;
        l2_reset_with_block = 0;
        l2_ready_in_reset = 0;
        return_run_owner = -1;
        return_run_length = 0;
        return_last_cycle = 0;
        for (int i = 0; i < 16; i++) begin
            return_run_longest[i] = 0;
        end
        for (int s = 0; s < 4; s++) begin
            cache_requests[s] = 0;
            cache_in_flight[s] = 0;
            cache_in_flight_most[s] = 0;
        end
        watch_on = 0;
        latency_stats_start();
        flush_request_checks();
    end

    // Slice tag space: {00, entry[3:0]} stream fetcher, {01, entry[3:0]}
    // index assembler, {1, entry[4:0]} cache bank.
    function automatic int tag_requester(bit [7:0] tag);
        return tag[5] ? 2 : int'(tag[4]);
    endfunction

    function automatic void latency_stats_start();
        drawn_low = 1 << 30;
        drawn_high = 0;
        drawn_sum = 0;
        drawn_count = 0;
    endfunction

    function automatic string latency_stats();
        if (drawn_count == 0) begin
            return "no latency drawn";
        end
        return $sformatf("%0d L2 latencies drawn from %0d to %0d, mean %0.1f",
                         drawn_count, drawn_low, drawn_high, real'(drawn_sum) / real'(drawn_count));
    endfunction

    // Requests and returns of chosen beats, for cases that order them
    function automatic void watch_start();
        watch_request.delete();
        watch_return.delete();
        watch_on = 1;
    endfunction

    function automatic longint requested_at(bit [47:0] address);
        if (!watch_request.exists(address[47:4])) begin
            return -1;
        end
        return watch_request[address[47:4]];
    endfunction

    function automatic longint returned_at(bit [47:0] address);
        if (!watch_return.exists(address[47:4])) begin
            return -1;
        end
        return watch_return[address[47:4]];
    endfunction

    function automatic void flush_request_checks();
        for (int s = 0; s < 4; s++) begin
            stream_left[s] = 0;
            stream_next[s] = 0;
            index_started[s] = 0;
            index_last[s] = 0;
        end
    endfunction

    function automatic void l2_drop_all();
        for (int t = 0; t < 256; t++) begin
            l2_slot[t].busy = 0;
        end
        l2_outstanding = 0;
        l2_bursting = 0;
        for (int s = 0; s < 4; s++) begin
            cache_in_flight[s] = 0;
        end
    endfunction

    function automatic void check_request(int slice, int requester, bit [47:0] address);
        bit [47:0]  beat;
        bit         found;
        vsr_range_t range;
        beat = {address[47:4], 4'h0};
        case (requester)
            0: begin
                if (stream_left[slice] != 0 && beat == stream_next[slice]) begin
                    stream_next[slice] = beat + 48'd16;
                    stream_left[slice]--;
                end else begin
                    found = 0;
                    while (model.stream_range[slice].size() != 0) begin
                        range = model.stream_range[slice].pop_front();
                        if (range.beats != 0 && range.base == beat) begin
                            found = 1;
                            stream_next[slice] = beat + 48'd16;
                            stream_left[slice] = range.beats - 1;
                            break;
                        end
                    end
                    if (!found) begin
                        fail($sformatf("slice %0d stream fetcher read 0x%012h, which is not the next beat of its bitstream", slice, address));
                    end
                end
            end
            1: begin
                if (!(index_started[slice] && beat == index_last[slice])) begin
                    if (model.index_address[slice].size() == 0) begin
                        fail($sformatf("slice %0d index read 0x%012h with no visible primitive needing it", slice, address));
                    end else if (model.index_address[slice][0] != beat) begin
                        fail($sformatf("slice %0d index read 0x%012h, next index beat needed is 0x%012h", slice, address, model.index_address[slice][0]));
                    end else begin
                        void'(model.index_address[slice].pop_front());
                        index_started[slice] = 1;
                        index_last[slice] = beat;
                    end
                end
            end
            2: begin
                // Misses allocate in lookup order, but the order in which
                // their reads leave is not specified: accept any of the
                // next FILL_ENTRIES, one per fill entry.
                found = 0;
                for (int i = 0; i < model.fill_address[slice].size() && i < FILL_ENTRIES; i++) begin
                    if ({model.fill_address[slice][i][47:4], 4'h0} == beat) begin
                        model.fill_address[slice].delete(i);
                        found = 1;
                        break;
                    end
                end
                if (!found) begin
                    fail($sformatf("slice %0d position read 0x%012h is none of the next %0d misses in lookup order",
                                   slice, address, model.fill_address[slice].size() < FILL_ENTRIES ? model.fill_address[slice].size() : FILL_ENTRIES));
                end
            end
            default: begin
                fail($sformatf("slice %0d L2 request 0x%012h from unknown requester %0d", slice, address, requester));
            end
        endcase
    endfunction

    function automatic void l2_accept(bit [7:0] tag, bit [47:0] address);
        int slice;
        int requester;
        int latency;
        slice = tag[7:6];
        requester = tag_requester(tag);
        if (l2_slot[tag].busy) begin
            fail($sformatf("L2 tag 0x%02h issued again before its return", tag));
        end
        if (soft_reset_window) begin
            fail($sformatf("L2 request 0x%012h tag 0x%02h issued during a soft reset", address, tag));
        end
        // every L2 read is one 16-byte beat (interface, section 1): its
        // byte address has bits [3:0] at zero
        if (address[3:0] != 4'h0) begin
            l2_unaligned++;
            fail($sformatf("L2 request 0x%012h tag 0x%02h is not the address of a 16-byte beat", address, tag));
        end
        if (request_checks_on && request_order_checked) begin
            check_request(slice, requester, address);
        end
        latency = l2_latency_low + int'(timing_rng.below(l2_latency_high - l2_latency_low + 1));
        if (latency < drawn_low) begin
            drawn_low = latency;
        end
        if (latency > drawn_high) begin
            drawn_high = latency;
        end
        drawn_sum += latency;
        drawn_count++;
        if (slow_slice >= 0 && slice == slow_slice && (slow_requester < 0 || requester == slow_requester)) begin
            latency = slow_latency;
        end
        if (slow_slice == -2 && requester == slow_requester) begin
            latency = slow_latency;
        end
        if (address_latency.exists(address[47:4])) begin
            latency = address_latency[address[47:4]];
        end
        if (requester == 2) begin
            cache_requests[slice]++;
            cache_in_flight[slice]++;
            if (cache_in_flight[slice] > cache_in_flight_most[slice]) begin
                cache_in_flight_most[slice] = cache_in_flight[slice];
            end
        end
        if (watch_on && !watch_request.exists(address[47:4])) begin
            watch_request[address[47:4]] = cycle;
        end
        l2_last_accept = cycle;
        l2_slot[tag].busy = 1;
        l2_slot[tag].address = address;
        l2_slot[tag].data = memory.read_beat(address);
        l2_slot[tag].due = cycle + latency;
        l2_outstanding++;
        l2_accepted[slice]++;
        l2_accepted_total++;
    endfunction

    task automatic l2_step();
        int pick;
        int owner;
        int candidates;
        if (l2_req_valid && l2_req_ready) begin
            l2_accept(l2_req_tag, l2_req_addr);
            last_progress = cycle;
        end
        // The L2 is not reset with the block: it keeps its table of
        // outstanding tags across rst_n. Its ready is low while rst_n is
        // low, unless a case drives it high there to offer the block's
        // requests to the L2 during the reset.
        l2_req_ready <= (rst_n || l2_ready_in_reset) && timing_rng.chance(l2_ready_permille);

        pick = -1;
        if (l2_outstanding > 0) begin
            if (l2_burst > 0 && !l2_bursting && cycle % l2_burst == 0) begin
                l2_bursting = 1;
            end
            if (l2_burst == 0 || l2_bursting) begin
                candidates = 0;
                for (int t = 0; t < 256; t++) begin
                    if (l2_slot[t].busy && l2_slot[t].due <= cycle) begin
                        if (l2_out_of_order) begin
                            candidates++;
                            if (timing_rng.below(candidates) == 0) begin
                                pick = t;
                            end
                        end else if (pick < 0 || l2_slot[t].due < l2_slot[pick].due) begin
                            pick = t;
                        end
                    end
                end
                if (pick < 0) begin
                    l2_bursting = 0;
                end
            end
        end
        if (pick >= 0) begin
            owner = 4 * int'(pick[7:6]) + tag_requester(pick[7:0]);
            if (owner == return_run_owner && return_last_cycle == cycle - 1) begin
                return_run_length++;
            end else begin
                return_run_length = 1;
            end
            return_run_owner = owner;
            return_last_cycle = cycle;
            if (return_run_length > return_run_longest[owner]) begin
                return_run_longest[owner] = return_run_length;
            end
            if (watch_on && !watch_return.exists(l2_slot[pick].address[47:4])) begin
                watch_return[l2_slot[pick].address[47:4]] = cycle;
            end
            l2_ret_valid <= 1'b1;
            l2_ret_tag <= pick[7:0];
            l2_ret_data <= l2_slot[pick].data;
            l2_slot[pick].busy = 0;
            l2_outstanding--;
            if (tag_requester(pick[7:0]) == 2) begin
                cache_in_flight[pick[7:6]]--;
            end
        end else begin
            l2_ret_valid <= 1'b0;
            l2_ret_tag <= timing_rng.next64();
            l2_ret_data <= {timing_rng.next64(), timing_rng.next64()};
        end
    endtask

    // =================================================================
    // Draw-stream driver
    // =================================================================
    bit [63:0] draw_queue[$];
    int        draw_gap_permille;
    bit        draw_hold;
    bit        draw_abort;
    bit        flush_pending;
    longint    draw_words_accepted;

    initial begin
        draw_gap_permille = 0;
        draw_hold = 0;
        draw_abort = 0;
        flush_pending = 0;
        draw_words_accepted = 0;
    end

    task automatic draw_step();
        if (draw_valid && draw_ready) begin
            if (flush_pending) begin
                if (soft_reset_window && l2_outstanding != 0) begin
                    fail($sformatf("draw_ready rose after a soft reset with %0d L2 reads outstanding", l2_outstanding));
                end
                model.flush_outputs();
                flush_request_checks();
                request_checks_on = 1;
                soft_reset_window = 0;
                flush_pending = 0;
            end
            model.push_word(draw_data);
            draw_words_accepted++;
            last_progress = cycle;
        end
        if (draw_abort) begin
            draw_valid <= 1'b0;
            draw_abort = 0;
        end else if (draw_valid && !draw_ready) begin
            draw_valid <= 1'b1;
        end else if (!draw_hold && draw_queue.size() != 0 && !timing_rng.chance(draw_gap_permille)) begin
            draw_valid <= 1'b1;
            draw_data <= draw_queue.pop_front();
        end else begin
            draw_valid <= 1'b0;
            draw_data <= timing_rng.next64();
        end
    endtask

    // =================================================================
    // Primitive output checker
    // =================================================================
    int          prim_ready_permille;
    int          prim_stall_permille;
    int          prim_stall_max;
    int          prim_stall_left;
    bit          hold_exempt;
    bit          held_valid;
    bit [127:0]  held_record;
    bit [15:0]   held_hint;
    longint      records_seen;
    longint      records_slice [4];
    longint      phase_records;
    longint      phase_first_cycle;
    longint      phase_last_cycle;
    longint      phase_cycles [$];

    initial begin
        prim_ready_permille = 1000;
        prim_stall_permille = 0;
        prim_stall_max = 1;
        prim_stall_left = 0;
        hold_exempt = 0;
        held_valid = 0;
        records_seen = 0;
        for (int s = 0; s < 4; s++) begin
            records_slice[s] = 0;
        end
        phase_records = 0;
        l2_last_accept = 0;
    end

    function automatic string hint_text(bit [15:0] hint);
        return $sformatf("slice %0d way %0d set %0d hit %0d first %0d last %0d tag %0d",
                         hint[15:14], hint[13], hint[12:6], hint[5], hint[4], hint[3], hint[2:0]);
    endfunction

    function automatic void check_record();
        vsr_expect_t item;
        if (model.expected.size() == 0) begin
            fail($sformatf("record 0x%032h hint 0x%04h (%s) with no record expected",
                           prim_record, prim_hint, hint_text(prim_hint)));
            return;
        end
        item = model.expected.pop_front();
        if (prim_record !== item.record || prim_hint !== item.hint) begin
            $display("  expected bin %0d draw %0d primitive %0d: record 0x%032h hint 0x%04h (%s)",
                     item.bin, item.draw, item.prim, item.record, item.hint, hint_text(item.hint));
            $display("  received                           record 0x%032h hint 0x%04h (%s)",
                     prim_record, prim_hint, hint_text(prim_hint));
            fail($sformatf("record %0d differs from the model", records_seen));
        end
        records_seen++;
        records_slice[item.hint[15:14]]++;
        phase_records++;
        phase_cycles.push_back(cycle);
        if (phase_records == 64) begin
            phase_first_cycle = cycle;
        end
        phase_last_cycle = cycle;
    endfunction

    task automatic prim_step();
        if (held_valid && !hold_exempt) begin
            if (!prim_valid) begin
                fail("prim_valid fell before prim_ready");
            end else if (prim_record !== held_record || prim_hint !== held_hint) begin
                fail("prim_record or prim_hint changed while prim_valid waited for prim_ready");
            end
        end
        held_valid = 0;
        if (prim_valid && prim_ready) begin
            check_record();
            last_progress = cycle;
        end else if (prim_valid) begin
            held_valid = 1;
            held_record = prim_record;
            held_hint = prim_hint;
        end
        if (prim_stall_left > 0) begin
            prim_stall_left--;
            prim_ready <= 1'b0;
        end else if (prim_stall_permille != 0 && timing_rng.chance(prim_stall_permille)) begin
            prim_stall_left = int'(timing_rng.range(1, prim_stall_max));
            prim_ready <= 1'b0;
        end else begin
            prim_ready <= timing_rng.chance(prim_ready_permille);
        end
    endtask

    // =================================================================
    // Reset monitors
    // =================================================================
    int  core_low_edges;
    int  core_high_edges;
    int  reg_low_edges;
    int  reg_high_edges;
    bit  reset_seen;
    bit  monitors_on;
    bit  enable_expected;
    bit  reset_port_check;
    bit  reset_port_continue;
    int  reset_port_errors;

    initial begin
        reset_port_check = 0;
        reset_port_continue = 0;
        reset_port_errors = 0;
        core_low_edges = 0;
        core_high_edges = 0;
        reg_low_edges = 0;
        reg_high_edges = 0;
        reset_seen = 0;
        monitors_on = 1;
        enable_expected = 0;
    end

    // No clk_core port transfers on an edge at which rst_n is low
    // (interface specification, section 3): a transfer taken then is
    // forgotten by the block's reset, and a request taken then leaves a
    // return outstanding across it. reg_ack is not gated by rst_n and may
    // still rise on the first two clk_reg edges after the fall; the
    // monitor below requires it low from the fourth edge at which rst_n
    // is sampled low. Checked where a case sets reset_port_check; the first
    // transfer ends the run, or with +reset_ports_continue each is printed
    // and the case fails at its end, so that the checks after it are seen.
    function automatic void reset_port_error(string text);
        reset_port_errors++;
        if (reset_port_continue) begin
            $display("RESET PORT %s while rst_n is low (cycle %0d)", text, cycle);
        end else begin
            fail($sformatf("%s while rst_n is low (interface specification, section 3)", text));
        end
    endfunction

    always @(posedge clk_core) begin
        cycle++;
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            reset_seen = 1;
        end else begin
            core_low_edges = 0;
            core_high_edges++;
        end
        if (reset_port_check && !rst_n) begin
            if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
                reset_port_error($sformatf("L2 request tag 0x%02h address 0x%012h taken at clk_core edge %0d after rst_n fell",
                                           l2_req_tag, l2_req_addr, core_low_edges));
            end
            if (draw_valid === 1'b1 && draw_ready === 1'b1) begin
                reset_port_error($sformatf("draw word taken at clk_core edge %0d after rst_n fell", core_low_edges));
            end
            if (prim_valid === 1'b1 && prim_ready === 1'b1) begin
                reset_port_error($sformatf("record taken at clk_core edge %0d after rst_n fell", core_low_edges));
            end
        end
        if (monitors_on && reset_seen && ((!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 2))) begin
            if (draw_ready !== 1'b0 || prim_valid !== 1'b0 || l2_req_valid !== 1'b0) begin
                fail($sformatf("draw_ready %b prim_valid %b l2_req_valid %b while clk_core is in reset",
                               draw_ready, prim_valid, l2_req_valid));
            end
        end
        if (monitors_on && rst_n && !enable_expected && draw_ready === 1'b1) begin
            fail("draw_ready high while CONTROL.enable is 0");
        end
        if (trace_from >= 0 && cycle >= trace_from) begin
            $display("TRACE %0d rst_n %b draw %b/%b %016h l2req %b/%b %02h %012h ret %b %02h prim %b/%b %04h reg %b/%b",
                     cycle, rst_n, draw_valid, draw_ready, draw_data, l2_req_valid, l2_req_ready, l2_req_tag,
                     l2_req_addr, l2_ret_valid, l2_ret_tag, prim_valid, prim_ready, prim_hint, reg_req, reg_ack);
        end
        if (traffic_on) begin
            l2_step();
            draw_step();
            prim_step();
            if (cycle - last_progress > 60000) begin
                fail("watchdog: no transfer on any port for 60000 cycles");
            end
        end
        if (cycle > cycle_limit) begin
            fail("watchdog: the run exceeded its cycle limit");
        end
    end

    always @(posedge clk_reg) begin
        if (!rst_n) begin
            reg_low_edges++;
            reg_high_edges = 0;
        end else begin
            reg_low_edges = 0;
            reg_high_edges++;
        end
        if (monitors_on && reset_seen && ((!rst_n && reg_low_edges >= 4) || (rst_n && reg_high_edges <= 2))) begin
            if (reg_ack !== 1'b0) begin
                fail("reg_ack high while clk_reg is in reset");
            end
        end
    end

    // =================================================================
    // Register port driver
    // =================================================================
    longint reg_accesses;

    initial begin
        reg_accesses = 0;
    end

    task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] value);
        int waited;
        @(posedge clk_reg);
        reg_we <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        waited = 0;
        forever begin
            @(posedge clk_reg);
            if (reg_ack === 1'b1) begin
                break;
            end
            if (rst_n) begin
                waited++;
            end
            if (waited > 200) begin
                fail($sformatf("register access to 0x%03h not acknowledged", address));
            end
        end
        value = reg_rdata;
        reg_req <= 1'b0;
        reg_we <= timing_rng.next64();
        reg_addr <= timing_rng.next64();
        reg_wdata <= timing_rng.next64();
        waited = 0;
        forever begin
            @(posedge clk_reg);
            if (reg_ack !== 1'b1) begin
                break;
            end
            if (!write && reg_rdata !== value) begin
                fail($sformatf("reg_rdata changed while reg_ack was high (read of 0x%03h)", address));
            end
            waited++;
            if (waited > 200) begin
                fail($sformatf("reg_ack stayed high after the request fell (0x%03h)", address));
            end
        end
        reg_accesses++;
        last_progress = cycle;
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
        reg_access(1'b0, address, 32'h0, value);
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] unused;
        // draw_ready may rise before the acknowledge of an enable, and
        // may stay high until the acknowledge of a disable
        if (address[11:2] == REG_CONTROL[11:2] && data[0]) begin
            enable_expected = 1;
        end
        reg_access(1'b1, address, data, unused);
        if (address[11:2] == REG_CONTROL[11:2] && !data[0]) begin
            enable_expected = 0;
        end
        if (address == REG_ERROR) begin
            model.error = model.error & ~data[4:0];
        end
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] want, input string label);
        bit [31:0] value;
        reg_read(address, value);
        if (value !== want) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, address, value, want));
        end
    endtask

    // =================================================================
    // Counters
    // =================================================================
    bit [31:0] counter_base [4][4];

    function automatic bit [31:0] model_count(int slice, int kind);
        case (kind)
            0: return model.visible[slice];
            1: return model.culled[slice];
            2: return model.hits[slice];
            default: return model.misses[slice];
        endcase
    endfunction

    function automatic string counter_name(int kind);
        case (kind)
            0: return "visible";
            1: return "culled";
            2: return "hits";
            3: return "misses";
            default: return "l2_requests";
        endcase
    endfunction

    task automatic rebaseline();
        bit [31:0] value;
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 4; k++) begin
                reg_read(REG_COUNTERS + 12'(32 * s + 4 * k), value);
                counter_base[s][k] = value;
            end
        end
        model.clear_counters();
    endtask

    task automatic check_l2_counters(input string label);
        bit [31:0] value;
        for (int s = 0; s < 4; s++) begin
            reg_read(REG_COUNTERS + 12'(32 * s + 16), value);
            if (value !== l2_accepted[s][31:0]) begin
                fail($sformatf("%s: slice %0d l2_requests counter reads %0d, the L2 accepted %0d",
                               label, s, value, l2_accepted[s]));
            end
        end
    endtask

    task automatic check_counters(input string label);
        bit [31:0] value;
        bit [31:0] want;
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 5; k++) begin
                reg_read(REG_COUNTERS + 12'(32 * s + 4 * k), value);
                if (k < 4) begin
                    want = counter_base[s][k] + model_count(s, k);
                end else begin
                    want = l2_accepted[s][31:0];
                end
                if (value !== want) begin
                    fail($sformatf("%s: slice %0d %s counter reads %0d, expected %0d",
                                   label, s, counter_name(k), value, want));
                end
            end
        end
        reg_expect(REG_ERROR, {27'h0, model.error}, {label, ": ERROR"});
        reg_expect(REG_STATUS, {31'h0, model.in_bin}, {label, ": STATUS"});
        $display("CHECK counters %s: visible %0d %0d %0d %0d, misses %0d %0d %0d %0d, L2 requests %0d, ERROR 0x%02h",
                 label, model.visible[0], model.visible[1], model.visible[2], model.visible[3],
                 model.misses[0], model.misses[1], model.misses[2], model.misses[3],
                 l2_accepted_total, model.error);
    endtask

    // =================================================================
    // Synchronization tasks
    // =================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_quiet(input string label, input longint limit = 400000);
        longint start;
        int idle;
        start = cycle;
        idle = 0;
        while (idle < 40) begin
            @(posedge clk_core);
            if (draw_queue.size() == 0 && !draw_valid && model.expected.size() == 0 && l2_outstanding == 0 &&
                !l2_req_valid && !prim_valid && !l2_ret_valid) begin
                idle++;
            end else begin
                idle = 0;
            end
            if (cycle - start > limit) begin
                fail($sformatf("%s: the block did not drain within %0d cycles (%0d records still expected, %0d L2 reads outstanding, %0d words queued)",
                               label, limit, model.expected.size(), l2_outstanding, draw_queue.size()));
            end
        end
    endtask

    task automatic wait_words_sent(input longint limit = 200000);
        longint start;
        start = cycle;
        while (draw_queue.size() != 0 || draw_valid) begin
            @(posedge clk_core);
            if (cycle - start > limit) begin
                fail("draw words not accepted in time");
            end
        end
    endtask

    function automatic void phase_start();
        phase_records = 0;
        phase_cycles.delete();
        phase_first_cycle = cycle;
        phase_last_cycle = cycle;
    endfunction

    // Records accepted at prim_ per 1000 clk_core cycles from the 64th
    // record of the phase to its last, 1000 x (N - 64) / (c_N - c_64) with
    // c_k the cycle of record k: a record in every cycle gives exactly
    // 1000 (plan, section 15).
    function automatic real phase_rate_exact();
        if (phase_records <= 64 || phase_last_cycle <= phase_first_cycle) begin
            return 0.0;
        end
        return 1000.0 * real'(phase_records - 64) / real'(phase_last_cycle - phase_first_cycle);
    endfunction

    // The same, rounded to the nearest integer: $rtoi truncates, so
    // $rtoi(rate + 0.5) rounds. A cast int'() of a real rounds already, and
    // int'(rate + 0.5) gave 1001 for a record in every cycle.
    function automatic int phase_rate();
        return $rtoi(phase_rate_exact() + 0.5);
    endfunction

    // Records a 1000 cycles from the 64th record of the phase to its last
    // L2 request. Lookups run up to a FIFO ahead of the output, so after the
    // last request the records still in the block leave without L2 traffic;
    // an L2-bound rate is measured before that drain.
    function automatic int steady_rate();
        longint first;
        longint last;
        longint count;
        if (phase_cycles.size() <= 64) begin
            return 0;
        end
        first = phase_cycles[63];
        last = l2_last_accept;
        if (last <= first) begin
            return 0;
        end
        count = 0;
        for (int i = 64; i < phase_cycles.size(); i++) begin
            if (phase_cycles[i] <= last) begin
                count++;
            end
        end
        return $rtoi(1000.0 * real'(count) / real'(last - first) + 0.5);
    endfunction

    function automatic void set_timing(int latency_low, int latency_high, bit out_of_order, int ready_permille,
                                       int gap_permille, int prim_permille, int stall_permille, int stall_max);
        l2_latency_low = latency_low;
        l2_latency_high = latency_high;
        l2_out_of_order = out_of_order;
        l2_ready_permille = ready_permille;
        draw_gap_permille = gap_permille;
        prim_ready_permille = prim_permille;
        prim_stall_permille = stall_permille;
        prim_stall_max = stall_max;
    endfunction

    // Records per 1000 cycles that the L2 allows (plan, section 5): one
    // beat a cycle, and the reads each of the four slices holds in flight
    // over a round trip of R cycles (index, fill and bitstream reads).
    function automatic real l2_bound(real index_rate, real miss_rate, real stream_rate, int round_trip,
                                     output string text);
        real terms [4];
        real least;
        terms[0] = 1000.0 / (index_rate + miss_rate + stream_rate);
        terms[1] = (index_rate > 0.0) ? 1000.0 * 4.0 * INDEX_READS / (real'(round_trip) * index_rate) : 1.0e9;
        terms[2] = (miss_rate > 0.0) ? 1000.0 * 4.0 * FILL_ENTRIES / (real'(round_trip) * miss_rate) : 1.0e9;
        terms[3] = (stream_rate > 0.0) ? 1000.0 * 4.0 * STREAM_READS / (real'(round_trip) * stream_rate) : 1.0e9;
        least = terms[0];
        for (int i = 1; i < 4; i++) begin
            if (terms[i] < least) begin
                least = terms[i];
            end
        end
        text = $sformatf("min(1 / (b_idx + m + b_bs), 4 x %0d / (R b_idx), 4 x %0d / (R m), 4 x %0d / (R b_bs)) = min(%0.0f, %0.0f, %0.0f, %0.0f)",
                         INDEX_READS, FILL_ENTRIES, STREAM_READS, terms[0], terms[1], terms[2], terms[3]);
        return least;
    endfunction

    // =================================================================
    // Bin construction
    // =================================================================
    typedef struct {
        int unsigned count;
        bit [15:0]   id;
        bit [1:0]    offset;
        bit          stride3;
        bit          index32;
        bit [47:0]   index_base;
        bit [47:0]   pos_base;
        bit [15:0]   reserved;
    } draw_t;

    draw_t       plan_draw[$];
    bit          plan_bits [4][$];
    vsr_code_t   plan_code [4][$];
    int          plan_cut  [4];
    bit [3:0]    plan_base_low [4];
    bit          plan_pad_random;
    bit          plan_reserved_random;
    int          plan_chunk_mode[$];
    int          plan_default_mode;
    int          plan_visible_permille;
    int          plan_flip_permille;
    bit [31:0]   index_list[$];
    bit [47:0]   next_stream_address;
    bit [47:0]   next_index_address;
    bit [47:0]   next_position_base;

    initial begin
        next_stream_address = 48'h1000_0000_0000;
        next_index_address  = 48'h2000_0000_0000;
        next_position_base  = 48'h4000_0000_0000;
    end

    function automatic void plan_new();
        plan_draw.delete();
        plan_chunk_mode.delete();
        for (int s = 0; s < 4; s++) begin
            plan_bits[s].delete();
            plan_code[s].delete();
            plan_cut[s] = -1;
            plan_base_low[s] = 0;
        end
        plan_pad_random = 1;
        plan_reserved_random = 0;
        plan_default_mode = CHUNK_ALL;
        plan_visible_permille = 600;
        plan_flip_permille = 150;
    endfunction

    function automatic bit [47:0] new_position_base();
        bit [47:0] base;
        base = next_position_base;
        next_position_base = next_position_base + 48'h0010_0000_0000;
        return base;
    endfunction

    function automatic bit [47:0] alloc_index(longint bytes, bit index32);
        bit [47:0] base;
        base = next_index_address + 48'(rng.below(8) * (index32 ? 4 : 2));
        next_index_address = next_index_address + 48'((bytes + 32 + 4095) / 4096 * 4096);
        return base;
    endfunction

    function automatic bit [47:0] alloc_stream(int unsigned beats);
        bit [47:0] base;
        base = next_stream_address;
        next_stream_address = next_stream_address + 48'((longint'(beats) * 16 + 4096) / 4096 * 4096);
        return base;
    endfunction

    function automatic bit [31:0] index_value(int mode, int unsigned prim, int unsigned start, int unsigned setting);
        case (mode)
            INDEX_LINEAR: return start + prim / (setting == 0 ? 1 : setting);
            INDEX_MODULO: return start + prim % (setting == 0 ? 1 : setting);
            INDEX_RANDOM: return start + rng.below(setting);
            default:      return index_list[prim % index_list.size()];
        endcase
    endfunction

    function automatic void write_indices(draw_t draw, int mode, int unsigned start, int unsigned setting);
        bit [31:0]       value;
        longint unsigned element;
        if (mode == INDEX_HASH) begin
            return;
        end
        for (int unsigned p = 0; p < draw.count; p++) begin
            value = index_value(mode, p, start, setting);
            if (!draw.index32) begin
                value[31:16] = 0;
            end
            element = longint'(p) * (draw.stride3 ? 3 : 1) + draw.offset;
            memory.write_index(draw.index_base + 48'(element * (draw.index32 ? 4 : 2)), value, draw.index32);
        end
    endfunction

    // A draw with its own index buffer; returns its index base.
    function automatic bit [47:0] add_draw(int unsigned count, bit index32, bit stride3, int offset,
                                           bit [47:0] pos_base, int mode, int unsigned start,
                                           int unsigned setting);
        draw_t draw;
        draw.count = count;
        draw.id = rng.below(65536);
        draw.offset = offset;
        draw.stride3 = stride3;
        draw.index32 = index32;
        draw.pos_base = pos_base;
        draw.reserved = 0;
        draw.index_base = alloc_index(longint'(count) * (stride3 ? 3 : 1) * (index32 ? 4 : 2), index32);
        write_indices(draw, mode, start, setting);
        plan_draw.push_back(draw);
        return draw.index_base;
    endfunction

    // A draw reading an existing index buffer.
    function automatic void add_draw_at(int unsigned count, bit index32, bit stride3, int offset,
                                        bit [47:0] pos_base, bit [47:0] index_base);
        draw_t draw;
        draw.count = count;
        draw.id = rng.below(65536);
        draw.offset = offset;
        draw.stride3 = stride3;
        draw.index32 = index32;
        draw.pos_base = pos_base;
        draw.reserved = 0;
        draw.index_base = index_base;
        plan_draw.push_back(draw);
    endfunction

    function automatic bit chunk_bit(int mode, int unsigned position, int unsigned size, int slice);
        case (mode)
            CHUNK_NONE:  return 1'b0;
            CHUNK_ALL:   return 1'b1;
            CHUNK_FIRST: return position == 0;
            CHUNK_LAST:  return position == size - 1;
            CHUNK_SPARSE: return rng.chance(40);
            default: begin
                if (plan_bits[slice].size() == 0 || rng.chance(plan_flip_permille)) begin
                    return rng.chance(plan_visible_permille);
                end
                return plan_bits[slice][$];
            end
        endcase
    endfunction

    function automatic void plan_visibility();
        longint unsigned chunk_number;
        int unsigned chunks;
        int unsigned size;
        int slice;
        int mode;
        chunk_number = 0;
        foreach (plan_draw[i]) begin
            if (plan_draw[i].count == 0) begin
                continue;
            end
            chunks = (plan_draw[i].count + 31) / 32;
            for (int unsigned c = 0; c < chunks; c++) begin
                slice = int'((chunk_number + c) % 4);
                size = (c == chunks - 1) ? plan_draw[i].count - 32 * c : 32;
                mode = (chunk_number + c < plan_chunk_mode.size()) ? plan_chunk_mode[chunk_number + c] : plan_default_mode;
                for (int unsigned k = 0; k < size; k++) begin
                    plan_bits[slice].push_back(chunk_bit(mode, k, size, slice));
                end
            end
            chunk_number += chunks;
        end
    endfunction

    // one letter a chunk: N none, A all, R random, F first, L last, S sparse
    function automatic void chunk_modes(string pattern);
        for (int i = 0; i < pattern.len(); i++) begin
            case (pattern[i])
                "N": plan_chunk_mode.push_back(CHUNK_NONE);
                "A": plan_chunk_mode.push_back(CHUNK_ALL);
                "R": plan_chunk_mode.push_back(CHUNK_RANDOM);
                "F": plan_chunk_mode.push_back(CHUNK_FIRST);
                "L": plan_chunk_mode.push_back(CHUNK_LAST);
                "S": plan_chunk_mode.push_back(CHUNK_SPARSE);
                default: begin
                end
            endcase
        end
    endfunction

    // =================================================================
    // Run codes written one by one
    // =================================================================
    // Bits and primitives of the codes planned for each slice, and the
    // visible runs among them as (first primitive of the share, length).
    longint unsigned code_bits     [4];
    longint unsigned code_prims    [4];
    longint unsigned visible_first [4][$];
    int unsigned     visible_length[4][$];

    function automatic void codes_new();
        plan_new();
        for (int s = 0; s < 4; s++) begin
            code_bits[s] = 0;
            code_prims[s] = 0;
            visible_first[s].delete();
            visible_length[s].delete();
        end
    endfunction

    // m = floor(log2 length), the code's count of leading zeros
    function automatic int length_class(int unsigned length);
        int m;
        m = 0;
        while ((length >> (m + 1)) != 0) begin
            m++;
        end
        return m;
    endfunction

    function automatic bit in_class(longint unsigned length, int m);
        if (m == 16) begin
            return length == 65536;
        end
        return length >= (longint'(1) << m) && length < (longint'(2) << m);
    endfunction

    // A run length of class m: either end of the class, or a value up to
    // `spread` above its low end.
    function automatic int unsigned class_length(int m, int unsigned spread);
        int unsigned low;
        if (m == 16) begin
            return 65536;
        end
        low = 1 << m;
        case (rng.below(4))
            0: return low;
            1: return 2 * low - 1;
            default: return low + rng.below(spread < low ? spread : low);
        endcase
    endfunction

    function automatic void put_run(int slice, bit visible, int unsigned length);
        push_code(slice, visible, length);
        if (visible) begin
            visible_first[slice].push_back(code_prims[slice]);
            visible_length[slice].push_back(length);
        end
        code_bits[slice] += 2 * length_class(length) + 2;
        code_prims[slice] += length;
    endfunction

    // Codes of exactly `bits` bits covering exactly `prims` primitives: one
    // culled run of the class c that makes both add up, then 2-bit runs of
    // one, a fifth of them visible.
    function automatic void put_prefix(int slice, int unsigned bits, longint unsigned prims);
        int fillers;
        for (int c = 0; c <= 16; c++) begin
            fillers = int'(bits / 2) - c - 1;
            if (fillers < 0) begin
                break;
            end
            if (prims > longint'(fillers) && in_class(prims - longint'(fillers), c)) begin
                put_run(slice, 1'b0, int'(prims - longint'(fillers)));
                repeat (fillers) put_run(slice, rng.chance(200), 1);
                return;
            end
        end
        fail($sformatf("no prefix of %0d bits covers %0d primitives; the case is built wrongly", bits, prims));
    endfunction

    // Codes of classes m_low to m_high, each class starting at every even
    // bit position modulo `period` (128: every even position of a beat; 64:
    // every even position of a 64-bit word), with 2-bit runs of one between
    // codes where a position is taken already. One code of each class up to
    // 9 is visible in every slice, and one of class 10 + slice in slices 0
    // to 2, each a little above its class's low end. A culled code that
    // would take the share past `prim_cap` has its class's lowest length.
    function automatic void sweep_classes(int slice, int m_low, int m_high, int period, longint unsigned prim_cap);
        bit          taken [64];
        int          positions;
        int          count;
        int          place;
        int unsigned length;
        bit          visible;
        for (int m = m_low; m <= m_high; m++) begin
            positions = period / 2;
            for (int a = 0; a < 64; a++) begin
                taken[a] = 0;
            end
            count = 0;
            while (count < positions) begin
                place = int'(code_bits[slice] % longint'(period)) / 2;
                if (taken[place]) begin
                    put_run(slice, rng.chance(300), 1);
                    continue;
                end
                taken[place] = 1;
                visible = (count == (5 * slice + 3 * m) % positions) && (m <= 9 || (m == 10 + slice && slice < 3));
                if (visible) begin
                    length = (m == 16) ? 65536 : (1 << m) + rng.below((1 << m) < 64 ? (1 << m) : 64);
                end else begin
                    length = class_length(m, 1 << m);
                    if (code_prims[slice] + length > prim_cap) begin
                        length = (m == 16) ? 65536 : 1 << m;
                    end
                end
                put_run(slice, visible, length);
                count++;
            end
        end
    endfunction

    // A share length for all slices, a multiple of 32 at least `margin`
    // above the longest of the planned codes.
    function automatic longint unsigned common_share(longint unsigned margin);
        longint unsigned share;
        share = 0;
        for (int s = 0; s < 4; s++) begin
            if (code_prims[s] > share) begin
                share = code_prims[s];
            end
        end
        return (share + margin + 31) / 32 * 32;
    endfunction

    // Culled runs that bring a slice's codes to `total` primitives.
    function automatic void pad_to(int slice, longint unsigned total);
        longint unsigned left;
        int unsigned     take;
        left = total - code_prims[slice];
        while (left != 0) begin
            take = (left > 65536) ? 65536 : int'(left);
            put_run(slice, 1'b0, take);
            left -= take;
        end
    endfunction

    // One draw of 4 x share primitives over the planned codes, the first draw
    // of its bin; the index buffer is written only for visible primitives,
    // with indices of one tag in 53 sets.
    function automatic void code_draw(longint unsigned share);
        draw_t           draw;
        longint unsigned local_index;
        longint unsigned prim;
        draw.count = int'(4 * share);
        draw.id = rng.below(65536);
        draw.offset = 0;
        draw.stride3 = 0;
        draw.index32 = 0;
        draw.pos_base = new_position_base();
        draw.reserved = 0;
        draw.index_base = alloc_index(longint'(draw.count) * 2, 1'b0);
        plan_draw.push_back(draw);
        for (int s = 0; s < 4; s++) begin
            foreach (visible_first[s][r]) begin
                for (int unsigned k = 0; k < visible_length[s][r]; k++) begin
                    local_index = visible_first[s][r] + k;
                    prim = 32 * (s + 4 * (local_index / 32)) + local_index % 32;
                    memory.write_index(draw.index_base + 48'(prim * 2), 32'(local_index % 53), 1'b0);
                end
            end
        end
    endfunction

    function automatic void emit_code_bin();
        emit_begin();
        foreach (plan_draw[i]) begin
            emit_draw(i);
        end
        emit_end();
    endfunction

    function automatic vsr_code_t make_code(int kind, bit visible, int unsigned length);
        vsr_code_t code;
        code.kind = kind;
        code.visible = visible;
        code.length = length;
        return code;
    endfunction

    function automatic void push_code(int slice, bit visible, int unsigned length);
        vsr_code_t code;
        code.kind = CODE_RUN;
        code.visible = visible;
        code.length = length;
        plan_code[slice].push_back(code);
    endfunction

    function automatic void push_special(int slice, int kind, bit visible, int unsigned length);
        vsr_code_t code;
        code.kind = kind;
        code.visible = visible;
        code.length = length;
        plan_code[slice].push_back(code);
    endfunction

    function automatic void plan_encode(int split_permille);
        int unsigned i;
        int unsigned length;
        int unsigned part;
        bit kind;
        for (int s = 0; s < 4; s++) begin
            plan_code[s].delete();
            i = 0;
            while (i < plan_bits[s].size()) begin
                kind = plan_bits[s][i];
                length = 1;
                while (i + length < plan_bits[s].size() && plan_bits[s][i + length] == kind && length < 65536) begin
                    length++;
                end
                if (length > 1 && rng.chance(split_permille)) begin
                    part = rng.range(1, length - 1);
                    push_code(s, kind, part);
                    push_code(s, kind, length - part);
                end else begin
                    push_code(s, kind, length);
                end
                i += length;
            end
        end
    endfunction

    function automatic bit [63:0] draw_header(draw_t draw);
        return {4'h2, draw.reserved, draw.index32, draw.stride3, draw.offset, draw.id, draw.count[23:0]};
    endfunction

    function automatic void emit_begin();
        vsr_bitstream stream;
        int unsigned  beats;
        int unsigned  declared;
        bit [47:0]    base;
        draw_queue.push_back({4'h1, plan_reserved_random ? 60'(rng.next64()) : 60'h0});
        for (int s = 0; s < 4; s++) begin
            stream = new();
            for (int i = 0; i < plan_code[s].size(); i++) begin
                stream.put_code(plan_code[s][i]);
            end
            beats = stream.beat_count();
            declared = (plan_cut[s] >= 0) ? plan_cut[s] : beats;
            if (plan_cut[s] == -2) begin
                declared = beats - 1;
            end
            base = alloc_stream(beats > declared ? beats : declared);
            stream.store(memory, base, beats > declared ? beats : declared, rng, plan_pad_random);
            draw_queue.push_back({declared[15:0], base | {44'h0, plan_base_low[s]}});
        end
    endfunction

    function automatic void emit_draw(int i);
        draw_queue.push_back(draw_header(plan_draw[i]));
        draw_queue.push_back({plan_reserved_random ? 16'(rng.next64()) : 16'h0, plan_draw[i].index_base});
        draw_queue.push_back({plan_reserved_random ? 16'(rng.next64()) : 16'h0, plan_draw[i].pos_base});
    endfunction

    function automatic void emit_end();
        draw_queue.push_back({4'h3, plan_reserved_random ? 60'(rng.next64()) : 60'h0});
    endfunction

    // visibility, codes and every word of the planned bin
    function automatic void send_bin(int split_permille = 100);
        plan_visibility();
        plan_encode(split_permille);
        emit_begin();
        foreach (plan_draw[i]) begin
            emit_draw(i);
        end
        emit_end();
    endfunction

    function automatic int random_chunk_mode();
        int pick;
        pick = rng.below(100);
        if (pick < 15) return CHUNK_NONE;
        if (pick < 35) return CHUNK_ALL;
        if (pick < 42) return CHUNK_FIRST;
        if (pick < 49) return CHUNK_LAST;
        if (pick < 56) return CHUNK_SPARSE;
        return CHUNK_RANDOM;
    endfunction

    // random draws of every format
    function automatic void plan_random_bin(int draws, int max_count);
        bit [47:0]   pool [3];
        bit [47:0]   last_index_base;
        bit          last_index32;
        bit          last_stride3;
        int unsigned count;
        int unsigned last_count;
        bit          index32;
        bit          stride3;
        int          offset;
        int          pick;
        plan_new();
        plan_visible_permille = rng.range(300, 900);
        plan_flip_permille = rng.range(20, 400);
        for (int k = 0; k < 3; k++) begin
            pool[k] = new_position_base();
        end
        last_count = 0;
        for (int d = 0; d < draws; d++) begin
            pick = rng.below(100);
            if (pick < 5) begin
                count = 0;
            end else if (pick < 45) begin
                count = rng.range(1, 40);
            end else if (pick < 85) begin
                count = rng.range(41, 200);
            end else begin
                count = rng.range(200, max_count);
            end
            index32 = rng.below(2);
            stride3 = rng.below(2);
            offset = stride3 ? rng.below(3) : 0;
            pick = rng.below(100);
            if (pick < 20 && last_count != 0) begin
                add_draw_at(last_count, last_index32, last_stride3, stride3 && last_stride3 ? offset : 0,
                            pool[rng.below(3)], last_index_base);
            end else if (pick < 55) begin
                last_index_base = add_draw(count, index32, stride3, offset, pool[rng.below(3)],
                                           INDEX_LINEAR, rng.below(3000), rng.range(1, 6));
            end else if (pick < 90) begin
                last_index_base = add_draw(count, index32, stride3, offset, pool[rng.below(3)],
                                           INDEX_RANDOM, rng.below(100), rng.range(8, 600));
            end else begin
                last_index_base = add_draw(count, index32, stride3, offset, pool[rng.below(3)],
                                           INDEX_HASH, 0, 0);
            end
            if (pick >= 20 || last_count == 0) begin
                last_count = count;
                last_index32 = index32;
                last_stride3 = stride3;
            end
        end
        foreach (plan_draw[i]) begin
            for (int c = 0; c < (plan_draw[i].count + 31) / 32; c++) begin
                plan_chunk_mode.push_back(random_chunk_mode());
            end
        end
    endfunction

    // =================================================================
    // Resets
    // =================================================================
    task automatic drive_idle();
        l2_req_ready <= 1'b0;
        l2_ret_valid <= 1'b0;
        l2_ret_tag <= 8'h0;
        l2_ret_data <= 128'h0;
        draw_valid <= 1'b0;
        draw_data <= 64'h0;
        prim_ready <= 1'b0;
        reg_req <= 1'b0;
        reg_we <= 1'b0;
        reg_addr <= 12'h0;
        reg_wdata <= 32'h0;
        scan_en <= 1'b0;
        scan_mode <= 1'b0;
        scan_in <= 21'h0;
    endtask

    // rst_n falls at an odd time inside a clk_core cycle. The L2 keeps its
    // outstanding tags and answers them as due, since it is not reset with
    // the block; rst_n may then be asserted only while no L2 return is
    // outstanding (interface specification, section 3). A case that
    // asserts rst_n in mid-traffic sets l2_reset_with_block, the
    // specification's other case: the L2 return path is reset with the
    // block and the L2 forgets its outstanding tags.
    task automatic assert_reset();
        @(posedge clk_core);
        #(0.37);
        if (!l2_reset_with_block && l2_outstanding != 0) begin
            fail($sformatf("rst_n asserted with %0d L2 returns outstanding, and the L2 is not reset with the block; the case is built wrongly",
                           l2_outstanding));
        end
        rst_n = 1'b0;
        draw_queue.delete();
        draw_abort = 1;
        hold_exempt = 1;
        request_checks_on = 0;
        if (l2_reset_with_block) begin
            l2_drop_all();
        end
        model.reset_parse();
        enable_expected = 0;
    endtask

    task automatic release_reset();
        @(posedge clk_reg);
        #(1.13);
        release_reset_now();
    endtask

    // rst_n rises at once, and the bench's state follows the block's reset
    task automatic release_reset_now();
        rst_n = 1'b1;
        model.reset_parse();
        model.flush_outputs();
        model.clear_counters();
        model.error = 0;
        flush_request_checks();
        for (int s = 0; s < 4; s++) begin
            l2_accepted[s] = 0;
            for (int k = 0; k < 4; k++) begin
                counter_base[s][k] = 0;
            end
        end
        l2_accepted_total = 0;
        request_checks_on = 1;
        flush_pending = 0;
        soft_reset_window = 0;
    endtask

    task automatic wait_core_out_of_reset();
        repeat (4) @(posedge clk_core);
        hold_exempt = 0;
    endtask

    task automatic power_on_reset();
        rst_n = 1'b0;
        drive_idle();
        reset_seen = 1;
        hold_exempt = 1;
        repeat (6) @(posedge clk_reg);
        release_reset();
        traffic_on = 1;
        wait_core_out_of_reset();
    endtask

    // Shifts random data through the scan inputs with the reset
    // synchronizers bypassed, then resets normally.
    task automatic scan_shift_then_reset(int cycles);
        traffic_on = 0;
        monitors_on = 0;
        drive_idle();
        @(posedge clk_core);
        scan_mode <= 1'b1;
        scan_en <= 1'b1;
        repeat (cycles) begin
            @(posedge clk_core);
            scan_in <= rng.next64();
        end
        @(posedge clk_core);
        scan_en <= 1'b0;
        scan_mode <= 1'b0;
        scan_in <= 21'h0;
        @(posedge clk_core);
        assert_reset();
        monitors_on = 1;
        repeat (6) @(posedge clk_reg);
        release_reset();
        traffic_on = 1;
        wait_core_out_of_reset();
    endtask

    // Starts a soft reset and waits for its acknowledge; the caller then
    // queues the words to present while it runs.
    task automatic start_soft_reset(bit [31:0] control);
        hold_exempt = 1;
        reg_write(REG_CONTROL, control);
        draw_queue.delete();
        draw_abort = 1;
        request_checks_on = 0;
        soft_reset_window = 1;
        model.reset_parse();
        flush_pending = 1;
    endtask

    task automatic wait_soft_reset_done(input bit [31:0] control_after);
        bit [31:0] value;
        int polls;
        polls = 0;
        forever begin
            reg_read(REG_CONTROL, value);
            if (value[1] == 1'b0) begin
                break;
            end
            polls++;
            if (polls > 200) begin
                fail("CONTROL.soft_reset never returned to 0");
            end
        end
        if (value !== control_after) begin
            fail($sformatf("CONTROL reads 0x%08h after the soft reset, expected 0x%08h", value, control_after));
        end
        hold_exempt = 0;
    endtask

    // =================================================================
    // Tests
    // =================================================================
    task automatic enable_block();
        reg_write(REG_CONTROL, 32'h1);
    endtask

    task automatic test_smoke();
        bit [47:0] base;
        set_timing(10, 10, 0, 1000, 0, 1000, 0, 1);
        reg_expect(REG_ID, ID_VALUE, "ID");
        enable_block();
        reg_expect(REG_CONTROL, 32'h1, "CONTROL");

        plan_new();
        base = new_position_base();
        void'(add_draw(20, 0, 0, 0, base, INDEX_LINEAR, 0, 2));
        void'(add_draw(50, 0, 0, 0, base, INDEX_LINEAR, 100, 2));
        void'(add_draw(33, 0, 0, 0, base, INDEX_LINEAR, 200, 1));
        send_bin(0);
        wait_quiet("smoke bin 1");
        check_counters("smoke bin 1");

        plan_new();
        plan_default_mode = CHUNK_RANDOM;
        base = new_position_base();
        void'(add_draw(90, 1, 1, 1, base, INDEX_RANDOM, 0, 300));
        void'(add_draw(7, 0, 1, 2, base, INDEX_LINEAR, 5, 1));
        void'(add_draw(140, 1, 0, 0, new_position_base(), INDEX_RANDOM, 0, 300));
        send_bin(300);
        wait_quiet("smoke bin 2");
        check_counters("smoke bin 2");
    endtask

    task automatic test_random();
        int bin_total;
        enable_block();
        bin_total = 7;
        for (int b = 0; b < bin_total; b++) begin
            case (rng.below(4))
                0: set_timing(1, 40, 1, 700, 200, 800, 10, 60);
                1: set_timing(4, 4, 0, 1000, 0, 1000, 0, 1);
                2: set_timing(10, 120, 1, 500, 500, 500, 20, 200);
                default: set_timing(2, 24, 1, 900, 100, 950, 5, 30);
            endcase
            l2_burst = rng.chance(300) ? 32 : 0;
            plan_random_bin(rng.range(2, 9), 500);
            plan_pad_random = rng.below(2);
            send_bin(rng.below(400));
            if (rng.chance(300)) begin
                wait_quiet($sformatf("random bin %0d", b));
            end
        end
        wait_quiet("random end");
        l2_burst = 0;
        check_counters("random");
    endtask

    task automatic test_workload();
        bit [47:0]   base;
        int unsigned vertex;
        int unsigned count;
        int          figure;
        real         miss_rate;
        real         stream_rate;
        real         bound;
        int unsigned records;
        int unsigned misses;
        real         index_rate;
        real         bound_high;
        string       terms;
        string       terms_high;
        int          latency_mean;
        int          latency_worst;
        enable_block();

        // Saturating phase, the figure: L2 latencies drawn uniformly from
        // 60 to 140 cycles, the range the block hides; returns leave in
        // order of their due cycles, so not in the order of the requests.
        set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
        latency_stats_start();
        rebaseline();
        plan_new();
        base = new_position_base();
        vertex = 0;
        for (int d = 0; d < 110; d++) begin
            case (rng.below(4))
                0: count = rng.range(8, 31);
                1: count = rng.range(32, 40);
                2: count = rng.range(41, 96);
                default: count = rng.range(97, 160);
            endcase
            void'(add_draw(count, 0, 0, 0, base, INDEX_LINEAR, vertex, 4));
            vertex = (vertex + (count + 3) / 4) % 60000;
        end
        phase_start();
        send_bin(0);
        wait_quiet("workload");
        figure = phase_rate();
        records = 0;
        misses = 0;
        for (int s = 0; s < 4; s++) begin
            records += model.visible[s];
            misses += model.misses[s];
        end
        miss_rate = real'(misses) / real'(records);
        stream_rate = real'(model.stream_beats_total) / real'(records);
        $display("CHECK workload at L2 latencies of 60 to 140 (%s): %0d records, miss rate %0.3f, L2 beats a record %0.3f (index 0.125), %0d per 1000 cycles",
                 latency_stats(), records, miss_rate, 0.125 + miss_rate + stream_rate, figure);
        if (drawn_low < 60 || drawn_high > 140) begin
            fail("the L2 model drew a latency outside 60 to 140; the case is built wrongly");
        end
        $display("FIGURE visible_per_kcycle %0d", figure);
        check_counters("workload");

        // The same traffic, shorter, at a fixed L2 latency of 16 cycles: a
        // functional case, not the figure.
        set_timing(16, 16, 0, 1000, 0, 1000, 0, 1);
        rebaseline();
        plan_new();
        base = new_position_base();
        vertex = 0;
        for (int d = 0; d < 30; d++) begin
            case (rng.below(4))
                0: count = rng.range(8, 31);
                1: count = rng.range(32, 40);
                2: count = rng.range(41, 96);
                default: count = rng.range(97, 160);
            endcase
            void'(add_draw(count, 0, 0, 0, base, INDEX_LINEAR, vertex, 4));
            vertex = (vertex + (count + 3) / 4) % 60000;
        end
        phase_start();
        send_bin(0);
        wait_quiet("workload at a fixed latency");
        check_counters("workload at a fixed latency");
        $display("CHECK workload traffic at a fixed L2 latency of 16: %0d records match, %0d per 1000 cycles",
                 phase_records, phase_rate());

        // draws of 1 to 40 primitives
        rebaseline();
        plan_new();
        base = new_position_base();
        vertex = 0;
        for (int d = 0; d < 120; d++) begin
            count = rng.range(1, 40);
            void'(add_draw(count, 0, 0, 0, base, INDEX_LINEAR, vertex, 4));
            vertex = (vertex + (count + 3) / 4) % 60000;
        end
        phase_start();
        send_bin(0);
        wait_quiet("small draws");
        $display("CHECK DR-10 draws of 1 to 40 primitives: %0d records, %0d per 1000 cycles",
                 phase_records, phase_rate());
        check_counters("small draws");

        // 32-bit stride-3 indices above the L2 budget, at a fixed L2 latency
        // of 16 and at latencies of 60 to 140; the bound of plan, section 5,
        // with the reads each slice holds in flight (index_rate measured on
        // the visible pattern by the model). The lower limit takes R with the
        // block's registers, the upper one R without them. Index reads are
        // released in order, so at latencies of 60 to 140 a read can hold its
        // entry up to the longest latency: the lower limit takes R there.
        for (int spread = 0; spread < 2; spread++) begin
            if (spread == 0) begin
                set_timing(16, 16, 0, 1000, 0, 1000, 0, 1);
                latency_mean = 16;
                latency_worst = 16;
            end else begin
                set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
                latency_mean = 100;
                latency_worst = 140;
            end
            latency_stats_start();
            rebaseline();
            plan_new();
            base = new_position_base();
            vertex = 0;
            for (int d = 0; d < 30; d++) begin
                count = rng.range(40, 100);
                void'(add_draw(count, 1, 1, rng.below(3), base, INDEX_LINEAR, vertex, 2));
                vertex = vertex + (count + 1) / 2;
            end
            phase_start();
            send_bin(0);
            wait_quiet("stride-3 phase");
            records = 0;
            misses = 0;
            for (int s = 0; s < 4; s++) begin
                records += model.visible[s];
                misses += model.misses[s];
            end
            miss_rate = real'(misses) / real'(records);
            index_rate = real'(model.index_beats_total) / real'(records);
            stream_rate = real'(model.stream_beats_total) / real'(records);
            bound = l2_bound(index_rate, miss_rate, stream_rate, latency_worst + BLOCK_REGISTERS, terms);
            bound_high = l2_bound(index_rate, miss_rate, stream_rate, latency_mean, terms_high);
            figure = steady_rate();
            $display("CHECK DR-11 32-bit stride-3 indices at %0s (%s): miss rate %0.3f, index beats a record %0.3f, bound %s = %0.0f (R = %0d + %0d), limits %0.0f to %0.0f, measured %0d per 1000 cycles up to the last L2 request (%0d to the last record)",
                     spread == 0 ? "an L2 latency of 16" : "L2 latencies of 60 to 140", latency_stats(),
                     miss_rate, index_rate, terms, bound, latency_worst, BLOCK_REGISTERS, 0.9 * bound, 1.02 * bound_high, figure, phase_rate());
            if (real'(figure) > bound_high * 1.02) begin
                fail($sformatf("stride-3 phase ran at %0d per 1000 cycles, above the L2 bound %0.0f (R without the block's registers)", figure, bound_high));
            end
            if (real'(figure) < bound * 0.9) begin
                fail($sformatf("stride-3 phase ran at %0d per 1000 cycles, under 90%% of the L2 bound %0.0f", figure, bound));
            end
            check_counters("stride-3 phase");
        end
        $display("FIGURE cycles %0d", cycle);
    endtask

    // Index values for cache tests: a queue read by INDEX_LIST.
    function automatic void list_indices(int unsigned count, int unsigned modulo, int unsigned start);
        index_list.delete();
        for (int unsigned p = 0; p < count; p++) begin
            index_list.push_back(start + p % modulo);
        end
    endfunction

    task automatic test_cache();
        int        repeat_pattern [18] = '{7, 7, 7, 9, 7, 9, 135, 263, 7, 135, 5, 133, 261, 5, 133, 261, 389, 5};
        bit [47:0] tag_bases [$];
        bit [47:0] base_a;
        bit [47:0] base_b;
        bit [47:0] shared_index;
        bit [31:0] value;
        bit [43:0] beat;
        int        figure;
        bit [31:0] index_p;
        bit [31:0] index_q;
        bit [31:0] index_a;
        bit [31:0] index_c;
        bit [31:0] index_m;
        longint    release_cycle;
        longint    wait_p;
        longint    wait_c;
        longint    wait_end;
        int        early;

        // first lookups after a scan shift and a reset
        scan_shift_then_reset(1600);
        enable_block();
        set_timing(6, 30, 1, 900, 100, 900, 5, 40);

        // equal indices, different position bases, back to back
        plan_new();
        base_a = new_position_base();
        base_b = new_position_base();
        shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_MODULO, 0, 40);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_a, shared_index);
        add_draw_at(60, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        send_bin(0);
        wait_quiet("DR-1");
        check_counters("DR-1");
        $display("CHECK DR-1 equal indices with alternating position bases, first lookups after scan shift and reset: records and hints match");

        // repeated indices within a long miss latency
        slow_slice = -2;
        slow_requester = 2;
        slow_latency = 150;
        plan_new();
        base_a = new_position_base();
        index_list.delete();
        for (int i = 0; i < 18; i++) begin
            index_list.push_back(repeat_pattern[i]);
        end
        void'(add_draw(200, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
        void'(add_draw(100, 1, 1, 2, base_a, INDEX_LIST, 0, 0));
        send_bin(0);
        wait_quiet("DR-2");
        slow_slice = -1;
        check_counters("DR-2");
        $display("CHECK DR-2 repeated indices and three tags of one set within a 150-cycle miss latency: hit bits, ways and fill reads match");

        // a base change without a lookup in a slice, then the same base again
        set_timing(4, 12, 1, 1000, 0, 1000, 0, 1);
        plan_new();
        base_a = new_position_base();
        base_b = new_position_base();
        list_indices(128, 32, 0);
        shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_a, shared_index);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        chunk_modes("AAAA NNNN AAAA AAAA NAAA AAAA");
        send_bin(0);
        wait_quiet("review 1");
        check_counters("review 1");
        $display("CHECK REVIEW-1 base changed by a fully culled draw and by a draw without a lookup in slice 0: later lookups miss");

        // a fill outstanding across a clear, returning after the new fill
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base_a = new_position_base();
            base_b = new_position_base();
            list_indices(128, 1, 5);
            shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
            add_draw_at(128, 0, 0, 0, base_b, shared_index);
            add_draw_at(128, 0, 0, 0, base_b, shared_index);
            add_draw_at(128, 0, 0, 0, base_b, shared_index);
            chunk_modes("FNNN FNNN FNNN FNNN");
            beat = (base_a + 48'(5 * 16)) >> 4;
            address_latency[beat] = (variant == 0) ? 300 : 40;
            beat = (base_b + 48'(5 * 16)) >> 4;
            address_latency[beat] = (variant == 0) ? 20 : 300;
            plan_visibility();
            plan_encode(0);
            emit_begin();
            emit_draw(0);
            emit_draw(1);
            wait_cycles(variant == 0 ? 100 : 80);
            emit_draw(2);
            wait_cycles(450);
            reg_read(REG_STATUS, value);
            if (value[0] !== 1'b1) begin
                fail("STATUS.busy is 0 while a bin is open");
            end
            emit_draw(3);
            emit_end();
            wait_quiet("review 3");
            address_latency.delete();
        end

        // a stale fill returning to a line that no lookup took again
        plan_new();
        base_a = new_position_base();
        base_b = new_position_base();
        list_indices(128, 1, 5);
        shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
        list_indices(128, 1, 6);
        void'(add_draw(128, 0, 0, 0, base_b, INDEX_LIST, 0, 0));
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        chunk_modes("FNNN FNNN FNNN");
        beat = (base_a + 48'(5 * 16)) >> 4;
        address_latency[beat] = 200;
        plan_visibility();
        plan_encode(0);
        emit_begin();
        emit_draw(0);
        emit_draw(1);
        wait_cycles(400);
        emit_draw(2);
        emit_end();
        wait_quiet("review 3 stale fill on a free line");
        address_latency.delete();
        check_counters("review 3");
        $display("CHECK REVIEW-3 stale fill returning after and before the new fill of its line, and to a line no lookup took again: later lookups miss and read the new base");

        // positions rewritten between bins at an unchanged base
        plan_new();
        base_a = new_position_base();
        list_indices(256, 48, 0);
        shared_index = add_draw(256, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
        send_bin(0);
        wait_quiet("review 4 first bin");
        for (int k = 0; k < 48; k++) begin
            memory.write_beat(base_a + 48'(k * 16), {rng.next64(), rng.next64()});
        end
        plan_new();
        add_draw_at(256, 0, 0, 0, base_a, shared_index);
        send_bin(0);
        wait_quiet("review 4 second bin");
        check_counters("review 4");

        // index buffer rewritten between bins at an unchanged address
        list_indices(256, 61, 300);
        write_indices(plan_draw[0], INDEX_LIST, 0, 0);
        plan_new();
        add_draw_at(256, 0, 0, 0, base_a, shared_index);
        send_bin(0);
        wait_quiet("index buffer rewritten");
        check_counters("index buffer rewritten");
        $display("CHECK REVIEW-4 positions rewritten between bins at an unchanged base: the second bin misses and reads the new positions; an index buffer rewritten between bins is read again");

        // every tag bit in both ways, both values, read back from the tag store
        // Draw k misses A_k (a walking one over the 25 tag bits) into way 0 and
        // B_k (its complement) into way 1 of set k+1, back to back; 30 fillers
        // of other sets give the fills time to reach both stores. The second
        // pass finds both lines valid, so its hit bits come from the stored tags.
        set_timing(6, 24, 1, 1000, 0, 1000, 0, 1);
        plan_new();
        base_a = new_position_base();
        tag_bases.delete();
        for (int k = 0; k < 25; k++) begin
            index_list.delete();
            index_list.push_back(((32'd1 << k) << 7) | 32'(k + 1));
            index_list.push_back(((~(32'd1 << k) & 32'h01ff_ffff) << 7) | 32'(k + 1));
            for (int j = 0; j < 30; j++) begin
                index_list.push_back(32'(64 + j));
            end
            tag_bases.push_back(add_draw(128, 1, 0, 0, base_a, INDEX_LIST, 0, 0));
        end
        for (int k = 0; k < 25; k++) begin
            add_draw_at(128, 1, 0, 0, base_a, tag_bases[k]);
        end
        send_bin(0);
        wait_quiet("tag bits");
        check_counters("tag bits");
        $display("CHECK tag store: every tag bit at 0 and 1 in both ways of a set, read back after the fills: hit bits and ways match");

        // A miss that takes a way from a pending fill in the cycle in which
        // that fill writes its tag (plan, sections 4.1 and 4.3), with the new
        // miss in each fill entry from 1 to 6. In slice 0, set 5: P and Q fill
        // ways 0 and 1 in a first draw. In a second, eight misses of sets 40
        // to 47 take all fill entries, so that the lookups behind them wait in
        // the index FIFO: A, then Q, then C. The misses in the entries below
        // the target return after 700 cycles, the others after 150, one a
        // cycle, so that A, Q and C follow each other without a gap as the
        // entries free: A takes way 0 (least recently used) and the entry
        // below the target, Q hits way 1, and C takes way 0 from A's pending
        // fill and the target entry. C is the slice's last lookup of the
        // draw, so A's tag write takes the next free cycle of the tag macro,
        // C's own. A third draw looks up Q, A, C and P: Q must still hit
        // way 1 with its tag read back from the tag macro.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        index_p = (32'd1 << 7) | 32'd5;
        index_q = (32'd2 << 7) | 32'd5;
        index_a = (32'd3 << 7) | 32'd5;
        index_c = (32'd4 << 7) | 32'd5;
        for (int target = 1; target < 7; target++) begin
            plan_new();
            base_a = new_position_base();
            index_list.delete();
            index_list.push_back(index_p);
            index_list.push_back(index_q);
            for (int j = 0; j < 4; j++) begin
                index_list.push_back(32'(10 + j));
            end
            void'(add_draw(6, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_list.delete();
            for (int j = 0; j < 107; j++) begin
                index_list.push_back(32'(10 + j % 4));
            end
            for (int j = 0; j < 8; j++) begin
                index_m = 32'(40 + j);
                index_list[96 + j] = index_m;
                beat = (base_a + 48'(index_m * 16)) >> 4;
                address_latency[beat] = (j < target - 1) ? 700 : 150;
            end
            index_list[104] = index_a;
            index_list[105] = index_q;
            index_list[106] = index_c;
            void'(add_draw(107, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_list.delete();
            for (int j = 0; j < 100; j++) begin
                index_list.push_back(32'(10 + j % 4));
            end
            index_list[96] = index_q;
            index_list[97] = index_a;
            index_list[98] = index_c;
            index_list[99] = index_p;
            void'(add_draw(100, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            chunk_modes("A NNNA NNNA");
            plan_visibility();
            plan_encode(0);
            emit_begin();
            emit_draw(0);
            wait_cycles(200);
            emit_draw(1);
            wait_cycles(1000);
            emit_draw(2);
            emit_end();
            wait_quiet("tag write in the cycle of a miss that takes its way");
            address_latency.delete();
        end
        check_counters("tag write in the cycle of a miss that takes its way");
        $display("CHECK a miss that takes way 0 of a set from a pending fill in the cycle of that fill's tag write, in fill entries 1 to 6: the other way's tag is kept");

        // all-hit stream into slice 0
        set_timing(8, 8, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base_a = new_position_base();
        list_indices(128, 32, 0);
        shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
        for (int d = 0; d < 40; d++) begin
            add_draw_at(128, 0, 0, 0, base_a, shared_index);
        end
        for (int d = 0; d < 41; d++) begin
            chunk_modes("ANNN");
        end
        phase_start();
        send_bin(0);
        wait_quiet("DR-9");
        figure = phase_rate();
        check_counters("DR-9");
        $display("CHECK DR-9 all-hit stream into slice 0: %0d records, %0d per 1000 cycles (one slice of hits: 1000)",
                 phase_records, figure);

        // Both ways of a set protected and a third tag of that set looked up.
        // Slice 0 looks up 96 misses of sets 16 to 111, then P and Q (both
        // ways of set 9), ten hits and C (set 9). In the first variant the
        // output is held (prim_ready low) so that the records of P and Q stay
        // in the index FIFO behind the 96; in the second P's read is held in
        // L2 for 400 cycles, so that P's record, and Q's behind it, stay
        // unread. The way chosen for C is protected: C waits until P's
        // record is read, so its L2 read comes after the release or after
        // P's return. A second draw looks up C, P, Q and C again.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        index_p = (32'd1 << 7) | 32'd9;
        index_q = (32'd2 << 7) | 32'd9;
        index_c = (32'd3 << 7) | 32'd9;
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base_a = new_position_base();
            index_list.delete();
            for (int p = 0; p < 512; p++) begin
                index_list.push_back(32'(16 + p % 96));
            end
            index_list[384] = index_p;
            index_list[385] = index_q;
            index_list[396] = index_c;
            void'(add_draw(512, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_list.delete();
            index_list.push_back(index_c);
            index_list.push_back(index_p);
            index_list.push_back(index_q);
            index_list.push_back(index_c);
            void'(add_draw(32, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            chunk_modes("ANNN ANNN ANNN ANNN A");
            if (variant == 0) begin
                prim_stall_left = 1500;
                release_cycle = cycle + 1500;
            end else begin
                beat = (base_a + 48'(index_p * 16)) >> 4;
                address_latency[beat] = 400;
            end
            watch_start();
            send_bin(0);
            wait_quiet("both ways of a set protected");
            watch_on = 0;
            address_latency.delete();
            check_counters("both ways of a set protected");
            wait_p = requested_at(base_a + 48'(index_p * 16));
            wait_c = requested_at(base_a + 48'(index_c * 16));
            wait_end = (variant == 0) ? release_cycle : returned_at(base_a + 48'(index_p * 16));
            $display("CHECK both ways of set 9 protected (%0s), third tag C looked up: records and hints match; P read at cycle %0d, %0s at %0d, C read at %0d",
                     variant == 0 ? "records of P and Q held in the FIFO behind a stalled output" : "P's fill held 400 cycles in L2",
                     wait_p, variant == 0 ? "output released" : "P returned", wait_end, wait_c);
            if (wait_p < 0 || wait_c < 0 || wait_end < 0 || wait_p >= wait_end) begin
                fail("both ways of a set protected: P's read or return not seen as planned; the case is built wrongly");
            end
            if (wait_c <= wait_end) begin
                fail($sformatf("both ways of a set protected: C's read at cycle %0d, before %0s at %0d; the lookup of C did not wait for its protected way",
                               wait_c, variant == 0 ? "the output was released" : "P's fill returned", wait_end));
            end
        end

        // A clear while protected lines are unread. At base A slice 0 misses
        // tags 1 and 2 of sets 40 to 55, so that both ways of each set are
        // live and tag 1's way is the least recently used; the reads are
        // held 300 cycles in L2 and the output for 600. A draw at base B
        // then looks up the same indices, so that the clear comes in lookup
        // order while the records of base A wait in the FIFO and their fills
        // are in L2. Each miss at base B takes the way its index had at base
        // A and must wait until base A's fill of that line is written: its
        // read comes after that return.
        plan_new();
        base_a = new_position_base();
        base_b = new_position_base();
        index_list.delete();
        for (int k = 0; k < 32; k++) begin
            index_list.push_back(((32'd1 + 32'(k / 16)) << 7) | 32'(40 + k % 16));
        end
        shared_index = add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0);
        add_draw_at(128, 0, 0, 0, base_b, shared_index);
        add_draw_at(128, 0, 0, 0, base_a, shared_index);
        chunk_modes("ANNN ANNN ANNN");
        for (int k = 0; k < 32; k++) begin
            beat = (base_a + 48'(index_list[k] * 16)) >> 4;
            address_latency[beat] = 300;
        end
        prim_stall_left = 600;
        watch_start();
        send_bin(0);
        wait_quiet("clear with protected lines unread");
        watch_on = 0;
        address_latency.delete();
        check_counters("clear with protected lines unread");
        early = 0;
        for (int k = 0; k < 32; k++) begin
            wait_p = returned_at(base_a + 48'(index_list[k] * 16));
            wait_c = requested_at(base_b + 48'(index_list[k] * 16));
            if (wait_p < 0 || wait_c < 0) begin
                fail("clear with protected lines unread: a read of base A or B not seen; the case is built wrongly");
            end
            if (wait_c <= wait_p) begin
                early++;
            end
            if (k == 0) begin
                wait_end = wait_c - wait_p;
            end
        end
        $display("CHECK clear (base change) with 32 lines of base A protected, their fills in L2 and the output stalled, then base B's lookups of the same indices: records and hints match, %0d of 32 base-B reads before base A's fill of the line (first base-B read %0d cycles after its line's return)",
                 early, wait_end);
        if (early != 0) begin
            fail($sformatf("clear with protected lines unread: %0d base-B reads issued before base A's fill of the same line returned", early));
        end

        // A stale fill that returns after its line would be reallocated.
        // At base A slice 0 misses M = (5 << 7) | 70 and then N = (7 << 7) | 70,
        // M's read held 400 cycles in L2, so that M's way is the least
        // recently used of set 70. A draw at base B clears the bank and
        // misses, in M's way again, M itself (first variant) or another tag
        // (second). The record of base A must carry base A's data, the one
        // of base B base B's; base B's read waits for the stale fill.
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base_a = new_position_base();
            base_b = new_position_base();
            index_m = (32'd5 << 7) | 32'd70;
            index_list.delete();
            index_list.push_back(index_m);
            index_list.push_back((32'd7 << 7) | 32'd70);
            void'(add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_c = (variant == 0) ? index_m : ((32'd6 << 7) | 32'd70);
            list_indices(128, 1, index_c);
            void'(add_draw(128, 0, 0, 0, base_b, INDEX_LIST, 0, 0));
            void'(add_draw(128, 0, 0, 0, base_b, INDEX_LIST, 0, 0));
            chunk_modes("ANNN FNNN FNNN");
            beat = (base_a + 48'(index_m * 16)) >> 4;
            address_latency[beat] = 400;
            watch_start();
            send_bin(0);
            wait_quiet("stale fill after its line would be reallocated");
            watch_on = 0;
            address_latency.delete();
            wait_p = returned_at(base_a + 48'(index_m * 16));
            wait_c = requested_at(base_b + 48'(index_c * 16));
            $display("CHECK stale fill of base A held 400 cycles across a clear, then a miss of %0s in the same set and way at base B: records carry their own base's data, base A returned at cycle %0d, base B read at %0d",
                     variant == 0 ? "the same index" : "another tag", wait_p, wait_c);
            if (wait_p < 0 || wait_c < 0) begin
                fail("stale fill case: a read of base A or B not seen; the case is built wrongly");
            end
            if (wait_c <= wait_p) begin
                fail($sformatf("stale fill case: base B's read at cycle %0d, before base A's fill of the same line returned at %0d", wait_c, wait_p));
            end
        end
        check_counters("stale fill after its line would be reallocated");

        // A miss whose way is still referenced by unread records (plan's
        // known limit): in every chunk of slice 0, indices A B A B ... A at
        // positions 0 to 30 and C at 31, all in set 0, so that B and C each
        // wait for the other's records; slices 1 to 3 hit one index each. At
        // L2 latencies of 60 to 140, records and hints must match.
        set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base_a = new_position_base();
        index_list.delete();
        for (int p = 0; p < 512; p++) begin
            if ((p / 32) % 4 != 0) begin
                index_list.push_back(32'(1000 + (p / 32) % 4));
            end else if (p % 32 == 31) begin
                index_list.push_back(32'd256);
            end else begin
                index_list.push_back((p % 2 == 0) ? 32'd0 : 32'd128);
            end
        end
        void'(add_draw(512, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
        phase_start();
        send_bin(0);
        wait_quiet("A B A B ... C in one set");
        figure = phase_rate();
        check_counters("A B A B ... C in one set");
        $display("CHECK pattern A B A B ... C in set 0 of slice 0 at L2 latencies of 60 to 140: records and hints match, %0d per 1000 cycles (a known limit, about 128 / (2 R + 34))",
                 figure);

        // The protection set by hits, seen by a miss after a clear. At base
        // A slice 0 looks up X = (1 << 7) | 5 and Y = (2 << 7) | 5 (both ways
        // of set 5 live); a second draw looks up S = (3 << 7) | 60, held 400
        // cycles in L2, then hits X and Y in turn, ending with Y (first
        // variant) or X (second); a draw at base B then misses the other one,
        // M, whose way is the least recently used and is referenced by the
        // unread hits behind S. M's read must come after S returns, and every
        // hit must carry base A's data.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base_a = new_position_base();
            base_b = new_position_base();
            index_p = (32'd1 << 7) | 32'd5;
            index_q = (32'd2 << 7) | 32'd5;
            index_a = (32'd3 << 7) | 32'd60;
            index_list.delete();
            index_list.push_back(index_p);
            index_list.push_back(index_q);
            void'(add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_list.delete();
            index_list.push_back(index_a);
            for (int j = 1; j < 32; j++) begin
                index_list.push_back(((j % 2 == 0) ^ (variant == 1)) ? index_p : index_q);
            end
            void'(add_draw(128, 0, 0, 0, base_a, INDEX_LIST, 0, 0));
            index_m = (variant == 0) ? index_p : index_q;
            list_indices(128, 1, index_m);
            void'(add_draw(128, 0, 0, 0, base_b, INDEX_LIST, 0, 0));
            chunk_modes("ANNN ANNN FNNN");
            beat = (base_a + 48'(index_a * 16)) >> 4;
            address_latency[beat] = 400;
            watch_start();
            send_bin(0);
            wait_quiet("hits then a clear in the same set");
            watch_on = 0;
            address_latency.delete();
            wait_p = returned_at(base_a + 48'(index_a * 16));
            wait_c = requested_at(base_b + 48'(index_m * 16));
            $display("CHECK REVIEW R2-6 hits of both ways of set 5 behind a miss held 400 cycles, then a clear and a miss of %0s: records match, the held miss returned at cycle %0d, the miss after the clear read at %0d",
                     variant == 0 ? "X" : "Y", wait_p, wait_c);
            if (wait_p < 0 || wait_c < 0) begin
                fail("hits then a clear: a read not seen; the case is built wrongly");
            end
            if (wait_c <= wait_p) begin
                fail($sformatf("hits then a clear: the miss after the clear read at cycle %0d, before the records that refer to its way could be read (held miss returned at %0d)",
                               wait_c, wait_p));
            end
        end
        check_counters("hits then a clear in the same set");

        test_model_cases();
    endtask

    // =================================================================
    // Cases from the model of the cache bank's fills
    // =================================================================
    // In slice 0 of set 5: A = 0x005, A' = 0x085, A'' = 0x105; B = 0x006.
    localparam bit [31:0] CASE_A   = 32'h005;
    localparam bit [31:0] CASE_A1  = 32'h085;
    localparam bit [31:0] CASE_A2  = 32'h105;
    localparam bit [31:0] CASE_B   = 32'h006;

    // A draw of 512 primitives in which slice 0 has 96 misses of sets 20 to
    // 115 in its chunks 0, 4 and 8, then `tail` at the start of chunk 12,
    // so that with the output stalled the records of `tail` stay in the
    // index FIFO behind them. The next draw starts at slice 0.
    function automatic void draw_behind_fillers(bit [47:0] base, bit [31:0] tail [$]);
        index_list.delete();
        for (int p = 0; p < 512; p++) begin
            index_list.push_back(32'(20 + p % 96));
        end
        foreach (tail[i]) begin
            index_list[384 + i] = tail[i];
        end
        void'(add_draw(512, 0, 0, 0, base, INDEX_LIST, 0, 0));
        chunk_modes("ANNN ANNN ANNN ANNN");
    endfunction

    // A draw of 128 primitives whose slice-0 chunk repeats `values`.
    function automatic void draw_slice0(bit [47:0] base, bit [31:0] values [$], string mode);
        index_list.delete();
        foreach (values[i]) begin
            index_list.push_back(values[i]);
        end
        void'(add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0));
        chunk_modes(mode);
    endfunction

    // Waits for the release of a stalled output, then for the last record;
    // returns the cycles from `start` (the later of the release and a
    // held return) to the last record, and the records pending then.
    task automatic drain_after(input longint release_at, output longint pending, output longint start,
                               output longint took);
        while (cycle < release_at) begin
            @(posedge clk_core);
        end
        pending = model.expected.size();
        start = cycle;
        while (model.expected.size() != 0 && cycle - start < 20000) begin
            @(posedge clk_core);
        end
        took = cycle - start;
    endtask

    task automatic test_model_cases();
        bit [47:0] base_p0;
        bit [47:0] base_p1;
        bit [31:0] tail [$];
        bit [31:0] index_second;
        bit [43:0] beat;
        longint    release_at;
        longint    pending;
        longint    start;
        longint    took;
        longint    limit;
        longint    read_f0;
        longint    return_f0;
        longint    read_r;
        longint    return_x;
        longint    reads_before;

        // Case 1 and 5: same index (or another tag) at a new base while the
        // line is protected by an unread record. D0 at P0: A, then A'' so
        // that A's way is the least recently used. D1 at P1: A (variants 0
        // and 1) or A' (2 and 3); the clear makes no line live and the miss
        // chooses A's way, protected by r0. The output is stalled 1500
        // cycles; F0 returns at once (variants 0 and 2) or after the release
        // (1 and 3). The miss of D1 waits: its read comes after the release
        // and after F0's return, and the bin ends within two round trips of
        // 140 plus 100 cycles and one cycle a pending record after that.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        for (int variant = 0; variant < 4; variant++) begin
            plan_new();
            base_p0 = new_position_base();
            base_p1 = new_position_base();
            tail.delete();
            tail.push_back(CASE_A);
            tail.push_back(CASE_A2);
            draw_behind_fillers(base_p0, tail);
            index_second = (variant < 2) ? CASE_A : CASE_A1;
            tail.delete();
            tail.push_back(index_second);
            draw_slice0(base_p1, tail, "FNNN");
            if (variant[0]) begin
                beat = (base_p0 + 48'(CASE_A * 16)) >> 4;
                address_latency[beat] = 1700;
            end
            prim_stall_left = 1500;
            release_at = cycle + 1500;
            watch_start();
            send_bin(0);
            drain_after(release_at, pending, start, took);
            return_f0 = returned_at(base_p0 + 48'(CASE_A * 16));
            read_r = requested_at(base_p1 + 48'(index_second * 16));
            if (return_f0 > start) begin
                took = took - (return_f0 - start);
            end
            limit = pending + 2 * 140 + 100;
            wait_quiet("model case 1");
            watch_on = 0;
            address_latency.delete();
            $display("CHECK model case %0s: A at P0 then %0s at P1 behind a stalled output, F0 %0s: records match; output released at %0d, F0 returned at %0d, the second miss read at %0d; the last of %0d pending records %0d cycles after the later of both (limit %0d)",
                     variant < 2 ? "1" : "1b", variant < 2 ? "A" : "A'", variant[0] ? "held past the release" : "at once",
                     release_at, return_f0, read_r, pending, took, limit);
            if (return_f0 < 0 || read_r < 0) begin
                fail("model case 1: a read not seen; the case is built wrongly");
            end
            if (read_r <= release_at || read_r <= return_f0) begin
                fail($sformatf("model case 1: the miss at P1 read at cycle %0d, before the release (%0d) or F0's return (%0d): it did not wait for its protected way",
                               read_r, release_at, return_f0));
            end
            if (took > limit) begin
                fail($sformatf("model case 5: the bin took %0d cycles after the release, above %0d", took, limit));
            end
        end
        check_counters("model cases 1 and 5");

        // Case 2: protection lasts until the last reference. D0 at P0: A
        // (r0, returns at once), X = 0x03c held 400 cycles, A (r1, a hit),
        // A'' (other way, most recent); D1 at P1: A, which takes A's way,
        // last referenced by r1. r0 is read early, r1 only after X: the miss
        // of D1 reads after X's return, and r1 carries P0's data.
        plan_new();
        base_p0 = new_position_base();
        base_p1 = new_position_base();
        tail.delete();
        tail.push_back(CASE_A);
        tail.push_back(32'h03c);
        tail.push_back(CASE_A);
        tail.push_back(CASE_A2);
        draw_slice0(base_p0, tail, "ANNN");
        tail.delete();
        tail.push_back(CASE_A);
        draw_slice0(base_p1, tail, "FNNN");
        beat = (base_p0 + 48'(32'h03c * 16)) >> 4;
        address_latency[beat] = 400;
        watch_start();
        send_bin(0);
        wait_quiet("model case 2");
        watch_on = 0;
        address_latency.delete();
        read_f0 = requested_at(base_p0 + 48'(CASE_A * 16));
        return_f0 = returned_at(base_p0 + 48'(CASE_A * 16));
        return_x = returned_at(base_p0 + 48'(32'h03c * 16));
        read_r = requested_at(base_p1 + 48'(CASE_A * 16));
        $display("CHECK model case 2: A, X (held 400), A, A'' at P0, then A at P1: records match; F0 returned at %0d, X at %0d, the miss at P1 read at %0d",
                 return_f0, return_x, read_r);
        if (return_f0 < 0 || return_x < 0 || read_r < 0 || return_f0 >= return_x) begin
            fail("model case 2: reads not seen as planned; the case is built wrongly");
        end
        if (read_r <= return_x) begin
            fail($sformatf("model case 2: the miss at P1 read at cycle %0d, before X returned at %0d: protection ended before the last reference was read",
                           read_r, return_x));
        end
        check_counters("model case 2");

        // Case 3: the FIFO head waits for its own fill. A single miss in an
        // otherwise empty slice at an L2 latency of 16, then of 60 to 140,
        // then A 32 times (one miss, 31 hits of its line while the fill is
        // in L2): one L2 read, every record with the fill's data.
        for (int variant = 0; variant < 3; variant++) begin
            if (variant == 0) begin
                set_timing(16, 16, 0, 1000, 0, 1000, 0, 1);
            end else begin
                set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
            end
            plan_new();
            base_p0 = new_position_base();
            tail.delete();
            tail.push_back(CASE_A);
            draw_slice0(base_p0, tail, variant == 2 ? "ANNN" : "FNNN");
            reads_before = cache_requests[0];
            send_bin(0);
            wait_quiet("model case 3");
            $display("CHECK model case 3: %0s at %0s: records match, %0d L2 read",
                     variant == 2 ? "A 32 times" : "a single miss", variant == 0 ? "an L2 latency of 16" : "L2 latencies of 60 to 140",
                     cache_requests[0] - reads_before);
            if (cache_requests[0] - reads_before != 1) begin
                fail($sformatf("model case 3: %0d L2 reads for one miss", cache_requests[0] - reads_before));
            end
        end
        check_counters("model case 3");

        // Case 4: a clear does not touch protection. D0 at P0: A then A''
        // behind the fillers; then B (clear, set 6) and A' (set 5, takes A's
        // way, protected by r0) at P1 (variant 0), or at P0 in the next bin
        // (variant 1, the clear of a bin begin). The output is stalled 1500
        // cycles: A''s read comes after the release.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base_p0 = new_position_base();
            base_p1 = (variant == 0) ? new_position_base() : base_p0;
            tail.delete();
            tail.push_back(CASE_A);
            tail.push_back(CASE_A2);
            draw_behind_fillers(base_p0, tail);
            if (variant == 1) begin
                send_bin(0);
                plan_new();
            end
            tail.delete();
            tail.push_back(CASE_B);
            tail.push_back(CASE_A1);
            draw_slice0(base_p1, tail, "ANNN");
            prim_stall_left = 1500;
            release_at = cycle + 1500;
            watch_start();
            send_bin(0);
            wait_quiet("model case 4");
            watch_on = 0;
            read_r = requested_at(base_p1 + 48'(CASE_A1 * 16));
            $display("CHECK model case %0s: A, A'' at P0, then %0s B and A': records match; output released at %0d, A' read at %0d",
                     variant == 0 ? "4" : "4 (bin begin)", variant == 0 ? "a base change to P1 with" : "a bin begin at P0 with",
                     release_at, read_r);
            if (read_r < 0) begin
                fail("model case 4: the read of A' not seen; the case is built wrongly");
            end
            if (read_r <= release_at) begin
                fail($sformatf("model case 4: A' read at cycle %0d, before the release at %0d: the clear dropped the protection of A's way",
                               read_r, release_at));
            end
        end
        check_counters("model case 4");

        // Case 6: positions changed between bins at an unchanged base. A at
        // P0 in one bin, its beat rewritten, A at P0 in the next: a miss, a
        // new L2 read and the new data.
        plan_new();
        base_p0 = new_position_base();
        tail.delete();
        tail.push_back(CASE_A);
        draw_slice0(base_p0, tail, "FNNN");
        send_bin(0);
        wait_quiet("model case 6");
        memory.write_beat(base_p0 + 48'(CASE_A * 16), {rng.next64(), rng.next64()});
        plan_new();
        draw_slice0(base_p0, tail, "FNNN");
        reads_before = cache_requests[0];
        send_bin(0);
        wait_quiet("model case 6");
        $display("CHECK model case 6: A at P0, its position rewritten, A at P0 in the next bin: a miss with the new data, %0d L2 read",
                 cache_requests[0] - reads_before);
        if (cache_requests[0] - reads_before != 1) begin
            fail($sformatf("model case 6: %0d L2 reads for the lookup after the rewrite", cache_requests[0] - reads_before));
        end
        check_counters("model case 6");

        // Case 7: fill entries run out across sets. At an L2 latency of 140,
        // 32 misses in sets 0 to 15 (s and s + 0x80), then 0x010 (set 16, both
        // ways free) waits for a fill entry: its read comes after the first
        // return, and no 33rd cache read of the slice is in flight.
        set_timing(140, 140, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base_p0 = new_position_base();
        index_list.delete();
        for (int p = 0; p < 160; p++) begin
            index_list.push_back((p < 16) ? 32'(p) : (p < 32) ? 32'(p - 16 + 128) : 32'h010);
        end
        void'(add_draw(160, 0, 0, 0, base_p0, INDEX_LIST, 0, 0));
        chunk_modes("ANNN F");
        for (int s = 0; s < 4; s++) begin
            cache_in_flight_most[s] = 0;
        end
        watch_start();
        send_bin(0);
        wait_quiet("model case 7");
        watch_on = 0;
        return_f0 = -1;
        for (int p = 0; p < 32; p++) begin
            return_x = returned_at(base_p0 + 48'(index_list[p] * 16));
            if (return_x >= 0 && (return_f0 < 0 || return_x < return_f0)) begin
                return_f0 = return_x;
            end
        end
        read_r = requested_at(base_p0 + 48'(32'h010 * 16));
        $display("CHECK model case 7: 32 misses in 16 sets at an L2 latency of 140, then 0x010: records match, first return at %0d, 0x010 read at %0d, at most %0d cache reads of slice 0 in flight",
                 return_f0, read_r, cache_in_flight_most[0]);
        if (return_f0 < 0 || read_r < 0) begin
            fail("model case 7: reads not seen; the case is built wrongly");
        end
        if (read_r <= return_f0 || cache_in_flight_most[0] > FILL_ENTRIES) begin
            fail($sformatf("model case 7: 0x010 read at cycle %0d with the first return at %0d, %0d cache reads in flight",
                           read_r, return_f0, cache_in_flight_most[0]));
        end
        if (cache_in_flight_most[0] != FILL_ENTRIES) begin
            fail($sformatf("model case 7: at most %0d cache reads in flight; the case is built wrongly", cache_in_flight_most[0]));
        end
        check_counters("model case 7");
    endtask

    // One bin with a format error in one slice.
    task automatic error_bin(int kind, int slice, string label);
        int unsigned share;
        int unsigned used;
        int          split;
        plan_new();
        void'(add_draw(200, 0, 0, 0, new_position_base(), INDEX_RANDOM, 0, 400));
        void'(add_draw(150, 1, 1, 1, new_position_base(), INDEX_RANDOM, 0, 400));
        void'(add_draw(170, 0, 1, 0, new_position_base(), INDEX_RANDOM, 0, 400));
        plan_default_mode = CHUNK_RANDOM;
        if (kind == 5) begin
            plan_flip_permille = 900;
        end
        plan_visibility();
        plan_encode(200);
        share = plan_bits[slice].size();
        split = plan_code[slice].size() / 2;
        used = 0;
        for (int i = 0; i < split; i++) begin
            used += plan_code[slice][i].length;
        end
        case (kind)
            0: begin
                plan_code[slice].insert(split, make_code(CODE_RESERVED, 1'b0, 0));
            end
            1: begin
                plan_code[slice].insert(split, make_code(CODE_PREFIX, 1'b1, 0));
            end
            2: begin
                plan_code[slice].insert(split, make_code(CODE_OVERSIZE, 1'b0, 65537 + rng.below(60000)));
            end
            3: begin
                while (plan_code[slice].size() > split) begin
                    void'(plan_code[slice].pop_back());
                end
                plan_code[slice].push_back(make_code(CODE_RUN, 1'b1, share - used + 3));
            end
            4: begin
                while (plan_code[slice].size() > split) begin
                    void'(plan_code[slice].pop_back());
                end
                plan_pad_random = 0;
            end
            default: begin
                plan_cut[slice] = -2;
            end
        endcase
        emit_begin();
        foreach (plan_draw[i]) begin
            emit_draw(i);
        end
        emit_end();
        wait_quiet(label);
        if (model.error[slice] !== 1'b1) begin
            fail($sformatf("%s: the model found no format error; the case is built wrongly", label));
        end
    endtask

    // A format error, its error bit cleared, then a clean bin.
    task automatic error_case(int kind, int slice, string label);
        error_bin(kind, slice, label);
        check_counters(label);
        reg_write(REG_ERROR, 32'h1 << slice);
        reg_expect(REG_ERROR, {27'h0, model.error}, {label, ": ERROR after write 1 to clear"});

        plan_random_bin(4, 300);
        send_bin(100);
        wait_quiet({label, " clean bin"});
        check_counters({label, " clean bin"});
        $display("CHECK DR-4 %s in slice %0d: error bit set, rest of the share culled, next bin clean", label, slice);
    endtask

    task automatic test_errors();
        bit [47:0]       base;
        longint unsigned share;
        int unsigned     length;
        int unsigned     start;
        bit              cut;
        bit              visible;
        int              m;
        enable_block();
        set_timing(2, 30, 1, 900, 100, 900, 5, 30);
        error_case(0, 0, "reserved code");
        error_case(1, 1, "length prefix of 17 zeros");
        error_case(2, 2, "length above 65536");
        error_case(3, 3, "run past the bin end");
        error_case(4, 0, "bitstream ending before the share");
        error_case(5, 2, "bitstream length cut inside a code");

        // culled runs of one
        plan_new();
        base = new_position_base();
        void'(add_draw(300, 0, 0, 0, base, INDEX_LINEAR, 0, 3));
        for (int c = 0; c < 10; c++) begin
            plan_chunk_mode.push_back(CHUNK_SPARSE);
        end
        plan_visibility();
        for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < plan_bits[s].size(); i++) begin
                plan_bits[s][i] = (i % 2 == 0);
            end
        end
        plan_encode(0);
        emit_begin();
        emit_draw(0);
        emit_end();
        wait_quiet("culled runs of one");
        check_counters("culled runs of one");
        $display("CHECK REVIEW-5 streams of '11' and '01' codes: no error, records match");

        // A code in the last 64-bit word of a bitstream of one beat, for every
        // class m from 1 to 16 (plan, sections 2.4 and 2.5). A code that fits
        // ends on the stream's last bit and closes the share. A cut code starts
        // 2 bits later, or anywhere from there to the word's last even bit, so
        // that the stream length cuts it: a format error, with the rest of the
        // share culled. Each class takes two bins, in which every slice has a
        // fitting code once and a cut one once; visible codes are the fitting
        // ones up to class 8 and the cut ones that start 2 bits late.
        for (m = 1; m <= 16; m++) begin
            for (int pass = 0; pass < 2; pass++) begin
                codes_new();
                share = (m == 16) ? 98304 + 640 : (64'd2 << m) + 640;
                share = (share + 31) / 32 * 32;
                for (int s = 0; s < 4; s++) begin
                    cut = (s[0] == pass[0]);
                    visible = cut ? (s < 2) : (s < 2 && m <= 8);
                    if (m == 16) begin
                        length = 65536;
                    end else if (visible && !cut) begin
                        length = (1 << m) + rng.below((1 << m) < 64 ? (1 << m) : 64);
                    end else begin
                        length = class_length(m, 1 << m);
                    end
                    if (!cut) begin
                        start = 62 - 2 * m;
                    end else if (s < 2) begin
                        start = 64 - 2 * m;
                    end else begin
                        start = 64 - 2 * m + 2 * rng.below(m);
                    end
                    put_prefix(s, 64 + start, share - length);
                    put_run(s, visible, length);
                    if (cut) begin
                        plan_cut[s] = 1;
                    end
                end
                code_draw(share);
                emit_code_bin();
                wait_quiet($sformatf("code of class %0d at the end of the bitstream", m));
                if (model.error[3:0] !== (pass == 0 ? 4'b0101 : 4'b1010)) begin
                    fail($sformatf("code of class %0d at the end of the bitstream: the model's error bits are %b; the case is built wrongly",
                                   m, model.error[3:0]));
                end
                if (m == 16 && pass == 1) begin
                    check_counters("codes at the end of the bitstream");
                end else begin
                    reg_expect(REG_ERROR, {28'h0, model.error[3:0]}, $sformatf("code of class %0d at the end of the bitstream: ERROR", m));
                end
                reg_write(REG_ERROR, 32'hf);
            end
        end
        reg_expect(REG_ERROR, 32'h0, "ERROR after the codes at the end of the bitstream");
        $display("CHECK codes of classes 1 to 16 in the last 64-bit word of the bitstream, in every slice: ending on its last bit they close the share, cut by its end they set the error bit");

        // draw-stream errors
        draw_queue.push_back({4'h3, 60'h0});
        draw_queue.push_back({4'h2, 36'h0, 24'd5});
        draw_queue.push_back({16'h0, 48'h2000});
        draw_queue.push_back({16'h0, 48'h3000});
        draw_queue.push_back({4'h0, 60'h0});
        draw_queue.push_back({4'hf, 60'h123});
        wait_quiet("stream errors outside a bin");
        if (model.error != 5'h10) begin
            fail("stream error case built wrongly");
        end
        reg_expect(REG_ERROR, 32'h10, "draw-stream error outside a bin");
        reg_write(REG_ERROR, 32'h10);
        reg_expect(REG_ERROR, 32'h0, "ERROR after write 1 to clear bit 4");

        plan_new();
        base = new_position_base();
        void'(add_draw(70, 0, 0, 0, base, INDEX_LINEAR, 0, 2));
        void'(add_draw(50, 1, 0, 0, base, INDEX_LINEAR, 0, 2));
        plan_default_mode = CHUNK_RANDOM;
        plan_visibility();
        plan_encode(100);
        emit_begin();
        emit_draw(0);
        for (int opcode = 0; opcode < 16; opcode++) begin
            if (opcode == 0 || opcode > 3) begin
                draw_queue.push_back({opcode[3:0], 60'(rng.next64())});
            end
        end
        draw_queue.push_back({4'h1, 60'h0});
        for (int k = 0; k < 4; k++) begin
            draw_queue.push_back({16'h0001, 48'h5000});
        end
        draw_queue.push_back({4'ha, 60'h0});
        emit_draw(1);
        emit_end();
        wait_quiet("stream errors inside a bin");
        check_counters("stream errors inside a bin");
        reg_write(REG_ERROR, 32'h1f);
        reg_expect(REG_ERROR, 32'h0, "ERROR after write 1 to clear");
        $display("CHECK draw-stream errors: unknown opcodes, DRAW and BIN_END outside a bin, BIN_BEGIN inside a bin set ERROR bit 4 and parsing goes on");
    endtask

    task automatic test_softreset();
        bit [47:0] base;
        bit [47:0] index_base;
        bit [31:0] value;
        bit [31:0] counts_before [4][5];
        longint    wait_start;
        enable_block();
        set_timing(2, 20, 1, 1000, 0, 1000, 0, 1);

        // an error bit that must survive the soft resets
        error_bin(0, 2, "reserved code before the soft resets");
        reg_expect(REG_ERROR, 32'h4, "ERROR before the soft resets");
        check_l2_counters("before the soft resets");

        // soft reset with reads outstanding, in the middle of a descriptor
        set_timing(400, 400, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base = new_position_base();
        index_base = add_draw(200, 0, 0, 0, base, INDEX_LINEAR, 0, 2);
        add_draw_at(200, 0, 0, 0, base, index_base);
        send_bin(0);
        void'(draw_queue.pop_back());
        void'(draw_queue.pop_back());
        wait_words_sent();
        wait_start = cycle;
        while (l2_outstanding < 12 && cycle - wait_start < 2000) begin
            @(posedge clk_core);
        end
        $display("CHECK DR-3 soft reset at cycle %0d with %0d L2 reads outstanding, after the first two words of a DRAW", cycle, l2_outstanding);
        start_soft_reset(32'h3);
        set_timing(5, 30, 1, 1000, 0, 1000, 0, 1);
        plan_new();
        list_indices(200, 100, 0);
        void'(add_draw(200, 0, 0, 0, base, INDEX_LIST, 0, 0));
        void'(add_draw(90, 0, 0, 0, base, INDEX_LIST, 0, 0));
        send_bin(0);
        reg_read(REG_STATUS, value);
        if (value[1] !== 1'b1) begin
            fail($sformatf("STATUS reads 0x%08h during a soft reset with reads outstanding", value));
        end
        reg_expect(REG_ID, ID_VALUE, "ID during a soft reset");
        reg_write(REG_CONTROL, 32'h3);
        reg_read(REG_STATUS, value);
        if (value[1] !== 1'b1) begin
            fail("the soft reset ended before the second write to CONTROL; the case is built wrongly");
        end
        while (flush_pending) begin
            @(posedge clk_reg);
        end
        reg_expect(REG_ERROR, 32'h4, "ERROR read in the first clk_reg cycle after the soft reset");
        wait_soft_reset_done(32'h1);
        wait_quiet("clean bin after the soft reset");
        reg_expect(REG_ERROR, 32'h4, "ERROR kept through the soft reset");
        check_l2_counters("after the first soft reset");
        $display("CHECK DR-3 clean bin after the soft reset, its first word presented during the reset: records match, no L2 request during the reset, every tag returned before draw_ready");
        $display("CHECK DR-1 first lookups after a soft reset miss");

        // soft reset alone in mid-traffic, enable cleared while it runs
        rebaseline();
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 4; k++) begin
                counts_before[s][k] = counter_base[s][k];
            end
            counts_before[s][4] = l2_accepted[s][31:0];
        end
        plan_random_bin(8, 400);
        set_timing(20, 200, 1, 800, 100, 700, 10, 50);
        send_bin(100);
        wait_cycles(300 + rng.below(300));
        set_timing(400, 400, 1, 800, 100, 700, 10, 50);
        wait_start = cycle;
        while (l2_outstanding < 8 && cycle - wait_start < 400) begin
            @(posedge clk_core);
        end
        $display("CHECK soft reset in mid-traffic at cycle %0d with %0d records expected and %0d L2 reads outstanding",
                 cycle, model.expected.size(), l2_outstanding);
        start_soft_reset(32'h3);
        reg_write(REG_CONTROL, 32'h2);
        reg_read(REG_STATUS, value);
        if (value[1] !== 1'b1) begin
            fail("the soft reset ended before the write of 0x2 to CONTROL; the case is built wrongly");
        end
        wait_soft_reset_done(32'h0);
        set_timing(3, 40, 1, 900, 100, 900, 5, 30);
        plan_random_bin(4, 300);
        send_bin(100);
        wait_cycles(200);
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 5; k++) begin
                reg_read(REG_COUNTERS + 12'(32 * s + 4 * k), value);
                if (value < counts_before[s][k]) begin
                    fail($sformatf("slice %0d %s counter fell from %0d to %0d over a soft reset",
                                   s, counter_name(k), counts_before[s][k], value));
                end
            end
        end
        enable_block();
        wait_quiet("bin after the second soft reset");
        rebaseline();
        plan_random_bin(5, 300);
        send_bin(100);
        wait_quiet("last bin");
        check_counters("after soft resets");
        $display("CHECK soft reset in mid-traffic: a write of 1 while it runs is ignored, enable written as given, counters and error bits kept");
    endtask

    task automatic test_regs();
        bit [11:0]   unlisted [10] = '{12'h010, 12'h014, 12'h0fc, 12'h114, 12'h118, 12'h11c,
                                       12'h180, 12'h1a0, 12'h7fc, 12'hffc};
        bit [31:0]   value;
        bit [31:0]   previous [2];
        bit [11:0]   address;
        bit [47:0]   base;
        bit [47:0]   index_base;
        longint      seen_before;
        longint      seen_after;
        int          reads;
        longint      delta_sum;
        int unsigned total;

        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits [1:0] set");
        reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
        for (int i = 0; i < 10; i++) begin
            address = unlisted[i];
            reg_write(address, 32'hffff_ffff);
            reg_expect(address, 32'h0, "unlisted address");
        end
        reg_write(REG_ID, 32'h0);
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_write(REG_STATUS, 32'h3);
        reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
        reg_write(REG_COUNTERS, 32'h1234);
        reg_expect(REG_COUNTERS, 32'h0, "counter after a write");
        reg_write(REG_ERROR, 32'h1f);
        reg_expect(REG_ERROR, 32'h0, "ERROR after write 1 to clear");
        enable_block();
        reg_expect(REG_CONTROL, 32'h1, "CONTROL");
        reg_write(REG_CONTROL, 32'h0);
        reg_expect(REG_CONTROL, 32'h0, "CONTROL");
        enable_block();

        // counters read while they change every cycle
        set_timing(8, 8, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base = new_position_base();
        list_indices(128, 32, 0);
        index_base = add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0);
        for (int d = 0; d < 60; d++) begin
            add_draw_at(128, 0, 0, 0, base, index_base);
        end
        for (int d = 0; d < 61; d++) begin
            chunk_modes("ANNN");
        end
        total = 61 * 32;
        previous[0] = 0;
        previous[1] = 0;
        send_bin(0);
        reads = 0;
        delta_sum = 0;
        while (records_slice[0] == 0) begin
            @(posedge clk_core);
        end
        while (model.expected.size() > 100) begin
            reg_phase_shift = 0.137 * real'(1 + reads % 7);
            seen_before = records_slice[0];
            address = (reads % 2 == 0) ? REG_COUNTERS : REG_COUNTERS + 12'h8;
            reg_read(address, value);
            seen_after = records_slice[0];
            if (value < previous[reads % 2]) begin
                fail($sformatf("counter 0x%03h read 0x%08h after 0x%08h", address, value, previous[reads % 2]));
            end
            if (value > total) begin
                fail($sformatf("counter 0x%03h read 0x%08h, above the %0d primitives of the stream", address, value, total));
            end
            if (address == REG_COUNTERS && (value < seen_before || value > seen_after + 300)) begin
                fail($sformatf("visible counter read %0d while %0d to %0d records of slice 0 were seen", value, seen_before, seen_after));
            end
            if (reads >= 2) begin
                delta_sum += value - previous[reads % 2];
            end
            previous[reads % 2] = value;
            reads++;
        end
        wait_quiet("counter reads");
        check_counters("counter reads");
        if (reads < 10) begin
            fail($sformatf("only %0d counter reads while the stream ran", reads));
        end
        $display("CHECK DR-5 %0d reads of counters changing every cycle with the clk_reg phase swept, %0d increments between reads of one counter: monotonic and consistent with the records seen",
                 reads, delta_sum / (reads - 2));
    endtask

    task automatic test_order();
        bit [47:0] base;
        bit [47:0] index_base;
        bit [47:0] slow_address;
        longint    ahead [4];
        longint    start;
        int        slice;
        int        local_index;
        enable_block();

        // one slice's misses slow while the others run ahead
        set_timing(3, 6, 1, 1000, 0, 1000, 0, 1);
        slow_slice = 1;
        slow_requester = 2;
        slow_latency = 200;
        for (int b = 0; b < 2; b++) begin
            plan_random_bin(5, 400);
            send_bin(100);
        end
        plan_new();
        base = new_position_base();
        index_list.delete();
        for (int p = 0; p < 128; p++) begin
            index_list.push_back(p % 32);
        end
        index_base = add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0);
        index_list[40] = 32'd1000;
        void'(add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0));
        for (int d = 0; d < 6; d++) begin
            add_draw_at(128, 0, 0, 0, base, index_base);
        end
        chunk_modes("AAAA ASAA");
        plan_visibility();
        plan_bits[1][32] = 1'b1;
        plan_bits[1][40] = 1'b1;
        for (int i = 33; i < 64; i++) begin
            if (i != 40) begin
                plan_bits[1][i] = 1'b0;
            end
        end
        plan_encode(0);
        emit_begin();
        foreach (plan_draw[i]) begin
            emit_draw(i);
        end
        emit_end();
        wait_quiet("DR-7");
        slow_slice = -1;
        check_counters("DR-7");
        $display("CHECK DR-7 misses of slice 1 at 200 cycles while the other slices run ahead: every record in order");

        // first and last flags around culled chunks
        set_timing(2, 30, 1, 900, 200, 600, 30, 80);
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 24; d++) begin
            void'(add_draw(rng.range(1, 200), rng.below(2), 0, 0, base, INDEX_RANDOM, 0, 300));
        end
        foreach (plan_draw[i]) begin
            for (int c = 0; c < (plan_draw[i].count + 31) / 32; c++) begin
                case (i % 6)
                    0: plan_chunk_mode.push_back(c == 0 ? CHUNK_RANDOM : CHUNK_NONE);
                    1: plan_chunk_mode.push_back(c == (plan_draw[i].count + 31) / 32 - 1 ? CHUNK_LAST : CHUNK_NONE);
                    2: plan_chunk_mode.push_back(c == 1 ? CHUNK_FIRST : CHUNK_NONE);
                    3: plan_chunk_mode.push_back(CHUNK_NONE);
                    4: plan_chunk_mode.push_back(c % 2 == 0 ? CHUNK_NONE : CHUNK_SPARSE);
                    default: plan_chunk_mode.push_back(random_chunk_mode());
                endcase
            end
        end
        send_bin(200);
        wait_quiet("first and last flags");
        check_counters("first and last flags");
        $display("CHECK REVIEW-6 first and last flags with later chunks culled, earlier chunks culled, single records and empty draws");

        // small draws with random returns and stalls
        set_timing(1, 50, 1, 800, 300, 700, 20, 100);
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 60; d++) begin
            void'(add_draw(rng.range(1, 40), rng.below(2), rng.below(2), 0, base, INDEX_RANDOM, 0, 500));
        end
        foreach (plan_draw[i]) begin
            if (plan_draw[i].stride3) begin
                plan_draw[i].offset = rng.below(3);
                write_indices(plan_draw[i], INDEX_RANDOM, 0, 500);
            end
        end
        plan_default_mode = CHUNK_RANDOM;
        send_bin(200);
        wait_quiet("small draws");
        check_counters("small draws");
        $display("CHECK DR-10 draws of 1 to 40 primitives under stalls: order and flags match");

        // Slices far ahead while the output waits. Each slice looks up 160
        // misses of distinct lines, each 128 consecutive ones in distinct
        // sets, so that only its index FIFO bounds how far it runs ahead. In
        // the first variant slice 0's first read (the draw's first record) is
        // held 1500 cycles in L2, so that the merge waits for slice 0 while
        // the others run ahead; in the second prim_ready is low for 1500
        // cycles. Every slice must have looked up at least the 128 records
        // its FIFO holds before the release, and every record then leaves in
        // order.
        set_timing(4, 12, 0, 1000, 0, 1000, 0, 1);
        for (int variant = 0; variant < 2; variant++) begin
            plan_new();
            base = new_position_base();
            index_list.delete();
            for (int p = 0; p < 640; p++) begin
                slice = (p / 32) % 4;
                local_index = (p / 128) * 32 + p % 32;
                index_list.push_back(((32'(1 + slice + 4 * (local_index / 128) + 8 * variant)) << 7) | 32'(local_index % 128));
            end
            void'(add_draw(640, 0, 0, 0, base, INDEX_LIST, 0, 0));
            slow_address = base + 48'(index_list[0] * 16);
            if (variant == 0) begin
                address_latency[slow_address >> 4] = 1500;
            end else begin
                prim_stall_left = 1500;
            end
            for (int s = 0; s < 4; s++) begin
                ahead[s] = cache_requests[s];
            end
            watch_start();
            send_bin(0);
            start = cycle;
            while ((variant == 0 ? returned_at(slow_address) < 0 : prim_stall_left > 0) && cycle - start < 5000) begin
                @(posedge clk_core);
            end
            for (int s = 0; s < 4; s++) begin
                ahead[s] = cache_requests[s] - ahead[s];
            end
            wait_quiet("slices far ahead");
            watch_on = 0;
            address_latency.delete();
            check_counters("slices far ahead");
            $display("CHECK slices far ahead while %0s: lookups made before the release %0d %0d %0d %0d (index FIFO %0d), then every record in order",
                     variant == 0 ? "the merge waits 1500 cycles for slice 0's first fill" : "prim_ready is low for 1500 cycles",
                     ahead[0], ahead[1], ahead[2], ahead[3], FIFO_ENTRIES);
            for (int s = 0; s < 4; s++) begin
                if (ahead[s] < FIFO_ENTRIES) begin
                    fail($sformatf("slices far ahead: slice %0d made only %0d lookups while the output waited; its index FIFO holds %0d",
                                   s, ahead[s], FIFO_ENTRIES));
                end
            end
        end

        // A culled run across draws while the other slices are full: in a
        // draw of 4,096 primitives slice 1's whole share is culled, and its
        // run goes on into the next draw; slices 0, 2 and 3 have all of
        // theirs visible, far more than their FIFOs, output and reorder
        // queues hold. The merge needs slice 1's report of the culled chunks
        // before it can pass them.
        plan_new();
        base = new_position_base();
        void'(add_draw(4096, 0, 0, 0, base, INDEX_LINEAR, 0, 4));
        void'(add_draw(256, 0, 0, 0, base, INDEX_LINEAR, 2000, 4));
        void'(add_draw(128, 0, 0, 0, base, INDEX_LINEAR, 3000, 4));
        for (int c = 0; c < 136; c++) begin
            plan_chunk_mode.push_back((c % 4 == 1) ? CHUNK_NONE : CHUNK_ALL);
        end
        plan_visibility();
        plan_encode(0);
        if (plan_code[1][0].visible || plan_code[1][0].length != 32 * 34) begin
            fail("culled run across draws: slice 1's first code is not one culled run over both draws; the case is built wrongly");
        end
        emit_begin();
        foreach (plan_draw[i]) begin
            emit_draw(i);
        end
        emit_end();
        wait_quiet("culled run across draws");
        check_counters("culled run across draws");
        $display("CHECK REVIEW R2-8 slice 1 culled over a draw of 4,096 primitives and into the next while slices 0, 2 and 3 hold 1,024 visible each: no deadlock, every record in order");
    endtask

    task automatic test_l2stress();
        bit [47:0]   base;
        int          figure;
        real         bound;
        real         index_rate;
        real         stream_rate;
        int          round_trip;
        string       terms;
        int unsigned records;
        int unsigned misses;
        int          slice;
        enable_block();

        // back-to-back returns to one requester in every index format
        for (int format = 0; format < 4; format++) begin
            set_timing(8, 40, format[0], 700, 0, 1000, 0, 1);
            l2_burst = 48;
            slice = format;
            plan_new();
            base = new_position_base();
            for (int d = 0; d < 16; d++) begin
                void'(add_draw(128, format[1], format[0], format[0] ? d % 3 : 0, base, INDEX_LINEAR, d * 100, 2));
            end
            for (int c = 0; c < 64; c++) begin
                plan_chunk_mode.push_back((c % 4 == slice) ? CHUNK_ALL : CHUNK_NONE);
            end
            plan_visibility();
            plan_encode(0);
            plan_code[slice].delete();
            for (int i = 0; i < plan_bits[slice].size(); i++) begin
                push_code(slice, plan_bits[slice][i], 1);
            end
            emit_begin();
            foreach (plan_draw[i]) begin
                emit_draw(i);
            end
            emit_end();
            for (int i = 0; i < 16; i++) begin
                return_run_longest[i] = 0;
            end
            wait_quiet("back-to-back returns");
            $display("CHECK DR-8 %0d-bit stride %0d, slice %0d: longest runs of back-to-back returns %0d to its stream fetcher, %0d to its index assembler, %0d to its cache",
                     format[1] ? 32 : 16, format[0] ? 3 : 1, slice, return_run_longest[4 * slice],
                     return_run_longest[4 * slice + 1], return_run_longest[4 * slice + 2]);
            if (return_run_longest[4 * slice + 1] < 4 || return_run_longest[4 * slice + 2] < 4) begin
                fail("the L2 model gave no burst of returns to one requester; the case is built wrongly");
            end
        end
        l2_burst = 0;
        check_counters("back-to-back returns");

        // Every lookup a miss, first at a fixed L2 latency of 100 cycles, then
        // at latencies spread evenly over 60 to 140 cycles (mean 100). The
        // bound is min(4 x 32 / R, 1 / (1 + index beats + bitstream beats))
        // records a cycle, R the mean latency plus the block's registers:
        // either the fill entries of the four slices or the L2's one beat a
        // cycle, each record taking its miss beat, its share of an index
        // beat and of the bitstream (both counted by the model). A fill
        // entry lost or held back, or a lookup that waits without need,
        // lowers the rate below the limit. The index assembler reads up to
        // 16 beats a slice ahead, about 64 beats before the window opens, so
        // the stream is long (12,288 records) to keep that share small.
        for (int spread = 0; spread < 2; spread++) begin
            rebaseline();
            latency_stats_start();
            if (spread == 0) begin
                set_timing(100, 100, 0, 1000, 0, 1000, 0, 1);
            end else begin
                set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
            end
            plan_new();
            base = new_position_base();
            for (int d = 0; d < 96; d++) begin
                void'(add_draw(128, 0, 0, 0, base, INDEX_LINEAR, spread * 16384 + d * 128, 1));
            end
            phase_start();
            send_bin(0);
            wait_quiet("miss-heavy stream");
            figure = steady_rate();
            records = 0;
            misses = 0;
            for (int s = 0; s < 4; s++) begin
                records += model.visible[s];
                misses += model.misses[s];
            end
            if (misses != records) begin
                fail($sformatf("miss-heavy stream: %0d misses in %0d records; the case is built wrongly", misses, records));
            end
            round_trip = 100 + BLOCK_REGISTERS;
            index_rate = real'(model.index_beats_total) / real'(records);
            stream_rate = real'(model.stream_beats_total) / real'(records);
            bound = l2_bound(index_rate, 1.0, stream_rate, round_trip, terms);
            $display("CHECK %0severy lookup a miss at %0s (%s): %0d per 1000 cycles up to the last L2 request (%0d to the last record), bound min(4 x %0d / R, 1 / (1 + %0.3f + %0.3f)) = %0.0f, from %s (R = %0d + %0d), limits %0.0f to %0.0f",
                     spread == 0 ? "REVIEW-2 " : "", spread == 0 ? "an L2 latency of 100" : "L2 latencies of 60 to 140",
                     latency_stats(), figure, phase_rate(), FILL_ENTRIES, index_rate, stream_rate, bound, terms,
                     100, BLOCK_REGISTERS, MISS_BOUND_SHARE * bound, 1.02 * bound);
            if (real'(figure) < MISS_BOUND_SHARE * bound) begin
                fail($sformatf("miss-heavy stream at %0d per 1000 cycles, under %0.0f%% of the bound of %0.0f",
                               figure, 100.0 * MISS_BOUND_SHARE, bound));
            end
            if (real'(figure) > 1.02 * bound) begin
                fail($sformatf("miss-heavy stream at %0d per 1000 cycles, above the bound of %0.0f", figure, bound));
            end
            check_counters("miss-heavy stream");
        end

        // random ready and returns in any order
        set_timing(1, 80, 1, 400, 100, 800, 10, 40);
        plan_random_bin(6, 300);
        send_bin(200);
        wait_quiet("random L2");
        check_counters("random L2");
    endtask

    task automatic test_bounds();
        bit [47:0]   base;
        draw_t       draw;
        int unsigned share;
        int unsigned left;
        longint      accepted_before;
        int unsigned draws_taken;
        longint unsigned code_share;
        longint unsigned last_start;
        int unsigned beats [4];
        int          m;
        enable_block();
        set_timing(2, 20, 1, 1000, 0, 1000, 0, 1);

        // the largest draw, almost all culled, with the largest runs
        plan_new();
        draw.count = 24'hff_ffff;
        draw.id = 16'hffff;
        draw.offset = 0;
        draw.stride3 = 0;
        draw.index32 = 0;
        draw.index_base = 48'hffff_ffff_0000;
        draw.pos_base = 48'h7000_0000_0000;
        draw.reserved = 16'ha5c3;
        plan_draw.push_back(draw);
        for (int s = 0; s < 4; s++) begin
            share = share_length(draw.count, 0, s);
            push_code(s, 1'b1, 3);
            push_code(s, 1'b0, 1);
            push_code(s, 1'b1, 1);
            left = share - 5;
            while (left > 2) begin
                if (left - 2 >= 65536) begin
                    push_code(s, 1'b0, 65536);
                    left -= 65536;
                end else begin
                    push_code(s, 1'b0, left - 2);
                    left = 2;
                end
                if (rng.chance(60) && left > 2) begin
                    push_code(s, 1'b1, 1);
                    left -= 1;
                end
            end
            push_code(s, 1'b0, 1);
            push_code(s, 1'b1, 1);
            plan_base_low[s] = rng.below(16);
        end
        emit_begin();
        draw_queue.push_back(draw_header(draw));
        draw_queue.push_back({16'hbeef, draw.index_base});
        draw_queue.push_back({16'h1234, draw.pos_base});
        emit_end();
        prim_stall_left = 3000;
        wait_quiet("largest draw");
        check_counters("largest draw");
        $display("CHECK bounds: draw of 16,777,215 primitives with culled runs of 65,536 behind a stalled output, reserved fields set, addresses at the top of the space");

        // Run codes of every length class (plan, section 2.4), culled and
        // visible. In the first bin, classes 0 to 13 start at every even bit
        // position of a beat, and every slice adds short codes up to a
        // bitstream of 300 beats (bit 8 of the length set). In the second,
        // class 14 starts at every even position of a beat and class 15 at
        // every even position of a 64-bit word; in the third, class 16 does.
        for (int part = 0; part < 3; part++) begin
            codes_new();
            for (int s = 0; s < 4; s++) begin
                case (part)
                    0: sweep_classes(s, 0, 13, 128, 64'd4_000_000);
                    1: begin
                        sweep_classes(s, 14, 14, 128, 64'd3_000_000);
                        sweep_classes(s, 15, 15, 64, 64'd3_000_000);
                    end
                    default: sweep_classes(s, 16, 16, 64, 64'd4_000_000);
                endcase
            end
            if (part == 0) begin
                for (int s = 0; s < 4; s++) begin
                    while (code_bits[s] < 300 * 128) begin
                        m = int'(rng.below(8));
                        put_run(s, m <= 1 && rng.chance(300), class_length(m, 1 << m));
                    end
                end
            end
            // Every slice's last code is a culled run of one in the last
            // 64-bit word of its bitstream, which the decoder takes only once
            // the stream fetcher reports the stream's end.
            code_share = common_share(400);
            for (int s = 0; s < 4; s++) begin
                pad_to(s, code_share - 300);
                last_start = (code_bits[s] + 40 + 127) / 128 * 128 + 100;
                put_prefix(s, int'(last_start - code_bits[s]), 299);
                put_run(s, 1'b0, 1);
                beats[s] = int'((code_bits[s] + 127) / 128);
                if (part == 0 && beats[s][8] != 1'b1) begin
                    fail($sformatf("run classes: slice %0d bitstream of %0d beats; the case is built wrongly", s, beats[s]));
                end
            end
            if (4 * code_share > 64'hff_ffff) begin
                fail($sformatf("run classes: share of %0d primitives; the case is built wrongly", code_share));
            end
            code_draw(code_share);
            emit_code_bin();
            wait_quiet($sformatf("run classes, bin %0d", part));
            check_counters($sformatf("run classes, bin %0d", part));
            $display("CHECK run codes of classes %0s: shares of %0d primitives, bitstreams of %0d %0d %0d %0d beats, %0d %0d %0d %0d codes",
                     part == 0 ? "0 to 13 at every even position of a beat" :
                     part == 1 ? "14 at every even position of a beat and 15 of a 64-bit word" :
                                 "16 at every even position of a 64-bit word",
                     code_share, beats[0], beats[1], beats[2], beats[3],
                     plan_code[0].size(), plan_code[1].size(), plan_code[2].size(), plan_code[3].size());
        end

        // empty bin_total and draws of zero primitives
        plan_new();
        emit_begin();
        emit_end();
        plan_new();
        base = new_position_base();
        void'(add_draw(0, 0, 0, 0, base, INDEX_HASH, 0, 0));
        void'(add_draw(45, 1, 0, 0, base, INDEX_LINEAR, 32'hffff_ff00, 1));
        void'(add_draw(0, 0, 0, 0, new_position_base(), INDEX_HASH, 0, 0));
        void'(add_draw(80, 1, 1, 2, 48'hfff0_0000_0000, INDEX_LINEAR, 32'hffff_ffb0, 1));
        void'(add_draw(0, 0, 0, 0, base, INDEX_HASH, 0, 0));
        plan_reserved_random = 1;
        foreach (plan_draw[i]) begin
            plan_draw[i].reserved = rng.next64();
        end
        send_bin(0);
        wait_quiet("zero-count draws");
        check_counters("zero-count draws");
        $display("CHECK bounds: empty bin, zero-count draws between draws, index 0xffffffff at the top position base, reserved bits set in every word");

        // a full draw table behind a stalled output
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 100; d++) begin
            void'(add_draw(rng.range(1, 4), 0, 0, 0, base, INDEX_RANDOM, 0, 64));
        end
        prim_stall_left = 4000;
        accepted_before = draw_words_accepted;
        send_bin(0);
        wait_cycles(3000);
        draws_taken = int'((draw_words_accepted - accepted_before - 5) / 3);
        $display("CHECK bounds: %0d draws accepted while prim_ready was low for 4000 cycles (table of 63, plus the few the merge output holds)", draws_taken);
        if (draws_taken > 72) begin
            fail($sformatf("%0d draws accepted while the output stalled; the draw table holds 63", draws_taken));
        end
        if (draws_taken < 20) begin
            fail($sformatf("only %0d draws accepted while the output stalled", draws_taken));
        end
        wait_quiet("full draw table");
        check_counters("full draw table");

        // one slice far behind: reorder queues fill
        set_timing(2, 4, 0, 1000, 0, 1000, 0, 1);
        slow_slice = 0;
        slow_requester = 2;
        slow_latency = 600;
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 6; d++) begin
            void'(add_draw(128, 0, 0, 0, base, INDEX_LINEAR, d * 7, 1));
        end
        send_bin(0);
        wait_quiet("full reorder queues");
        slow_slice = -1;
        check_counters("full reorder queues");
        $display("CHECK bounds: slice 0 misses at 600 cycles while the other slices fill their reorder queues");
    endtask

    // rst_n while no L2 return is outstanding and requests wait at the L2
    // port (interface specification, sections 1.1 and 3). The L2 takes
    // nothing before the reset; from its first clk_core edge after the fall
    // it holds l2_req_ready high, takes whatever the block offers and
    // answers it 140 cycles later, the longest latency of the plan, section
    // 5. Its table of outstanding tags is kept across rst_n, since the L2 is
    // not reset with the block. Checks: (a) no port transfers on an edge at
    // which rst_n is low, (b) no tag issued while a return of that tag is
    // due (the L2 model's table), (c) every record of the next bin.
    task automatic test_rstreturn();
        bit [47:0] base;
        longint    wait_start;
        reset_port_check = 1;
        enable_block();
        set_timing(140, 140, 0, 0, 0, 1000, 0, 1);
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 3; d++) begin
            void'(add_draw(rng.range(200, 500), 0, 0, 0, base, INDEX_LINEAR, rng.below(3000), 1));
        end
        send_bin(0);

        // slice 0's first stream-fetcher read (tag 0x00) waits at the port,
        // slice 1's (tag 0x40) behind it
        wait_start = cycle;
        while (!(l2_req_valid === 1'b1 && l2_req_tag == 8'h00)) begin
            @(posedge clk_core);
            if (cycle - wait_start > 2000) begin
                fail("no request of tag 0x00 waits at the L2 port; the case is built wrongly");
            end
        end
        wait_cycles(16);
        if (l2_accepted_total != 0 || l2_outstanding != 0) begin
            fail("the L2 took a request before the reset; the case is built wrongly");
        end
        $display("CHECK rstreturn: rst_n falls with tag 0x%02h at the L2 port, no L2 return outstanding", l2_req_tag);

        assert_reset();
        l2_ready_in_reset = 1;
        l2_ready_permille = 1000;
        fork
            begin
                // raised during the reset, served after it (interface
                // specification, section 2.4)
                wait_cycles(3);
                reg_write(REG_CONTROL, 32'h1);
            end
            begin
                // low 44 ns, more than four clk_reg cycles
                #(44.0);
                $display("CHECK rstreturn: rst_n rises, the L2 took %0d requests while it was low, %0d returns due",
                         l2_accepted_total, l2_outstanding);
                release_reset_now();
                l2_ready_in_reset = 0;
                // the next bin, other draws and another visibility, at once
                plan_new();
                plan_default_mode = CHUNK_RANDOM;
                plan_visible_permille = 700;
                base = new_position_base();
                void'(add_draw(rng.range(60, 200), 1, 1, 1, base, INDEX_LINEAR, rng.below(3000), 1));
                void'(add_draw(rng.range(200, 400), 0, 0, 0, base, INDEX_RANDOM, 0, 2000));
                void'(add_draw(rng.range(30, 120), 0, 1, 2, base, INDEX_LINEAR, rng.below(3000), 2));
                send_bin(100);
                wait_core_out_of_reset();
            end
        join
        reg_expect(REG_CONTROL, 32'h1, "CONTROL written while rst_n was low");
        wait_quiet("bin after the reset");
        check_counters("bin after the reset");
        if (reset_port_errors != 0) begin
            fail($sformatf("%0d port transfers while rst_n was low (interface specification, section 3)", reset_port_errors));
        end
        $display("CHECK rstreturn: no port transfer while rst_n was low, no tag reused before its return, every record of the bin after the reset right");
    endtask

    // Polls CONTROL until soft_reset reads 0, at most `limit` reads. With
    // nothing outstanding a soft reset ends within about ten clk_core
    // cycles of its start (plan, section 6), well within one read.
    task automatic soft_reset_bounded(input bit [31:0] control_after, input int limit, input string label);
        bit [31:0] value;
        bit [31:0] status;
        int        reads;
        reads = 0;
        forever begin
            reg_read(REG_CONTROL, value);
            reads++;
            if (value[1] == 1'b0) begin
                break;
            end
            if (reads >= limit) begin
                reg_read(REG_STATUS, status);
                fail($sformatf("%s: CONTROL.soft_reset still reads 1 after %0d reads (CONTROL 0x%08h, STATUS 0x%08h, draw_ready %b, %0d L2 reads outstanding)",
                               label, reads, value, status, draw_ready, l2_outstanding));
                return;
            end
        end
        if (value !== control_after) begin
            fail($sformatf("%s: CONTROL reads 0x%08h after the soft reset, expected 0x%08h", label, value, control_after));
        end
        hold_exempt = 0;
        $display("CHECK %s: CONTROL.soft_reset reads 0 at read %0d", label, reads);
    endtask

    // A soft reset at rest after rst_n met requests waiting at the L2 port
    // (plan, section 6). Traffic with misses; l2_req_ready is held low
    // until every issued read has returned and a request waits at the port;
    // rst_n falls and the L2 takes what is offered on the edges after the
    // fall; rst_n rises after five clk_reg cycles, and those returns come 1
    // to 30 cycles after the core domain has left the reset. A whole bin
    // runs, then CONTROL is written with 3 with nothing outstanding: the
    // soft reset must end within 20 reads of CONTROL, draw_ready must rise
    // again and a further bin must run.
    task automatic test_rstdrain();
        bit [47:0] base;
        longint    wait_start;
        int        taken;
        enable_block();
        set_timing(20, 80, 0, 1000, 0, 1000, 0, 1);
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 4; d++) begin
            void'(add_draw(rng.range(100, 300), 0, 0, 0, base, INDEX_RANDOM, 0, 4000));
        end
        send_bin(0);
        wait_cycles(200);
        l2_ready_permille = 0;
        wait_start = cycle;
        while (!(l2_outstanding == 0 && l2_req_valid === 1'b1)) begin
            @(posedge clk_core);
            if (cycle - wait_start > 5000) begin
                fail("no request waits at the L2 port once every read has returned; the case is built wrongly");
            end
        end
        $display("CHECK rstdrain: rst_n falls with every issued read returned and tag 0x%02h at the L2 port", l2_req_tag);

        assert_reset();
        l2_ready_in_reset = 1;
        l2_ready_permille = 1000;
        set_timing(1000000, 1000000, 0, 1000, 0, 1000, 0, 1);
        repeat (5) @(posedge clk_reg);
        release_reset();
        l2_ready_in_reset = 0;
        repeat (2) @(posedge clk_core);
        taken = l2_outstanding;
        for (int t = 0; t < 256; t++) begin
            if (l2_slot[t].busy) begin
                l2_slot[t].due = cycle + longint'(timing_rng.range(1, 30));
            end
        end
        $display("CHECK rstdrain: the L2 took %0d requests while rst_n was low, answered 1 to 30 cycles after the core domain left the reset", taken);
        set_timing(20, 80, 0, 1000, 0, 1000, 0, 1);
        wait_core_out_of_reset();
        enable_block();
        plan_new();
        base = new_position_base();
        for (int d = 0; d < 3; d++) begin
            void'(add_draw(rng.range(100, 300), 0, 0, 0, base, INDEX_RANDOM, 0, 4000));
        end
        send_bin(0);
        wait_quiet("bin after the reset");
        check_counters("bin after the reset");

        // soft reset at rest, nothing outstanding
        start_soft_reset(32'h3);
        soft_reset_bounded(32'h1, 20, "soft reset at rest after the reset");
        wait_start = cycle;
        while (draw_ready !== 1'b1) begin
            @(posedge clk_core);
            if (cycle - wait_start > 200) begin
                fail("draw_ready did not rise within 200 cycles after the soft reset ended");
            end
        end
        rebaseline();
        plan_new();
        base = new_position_base();
        void'(add_draw(rng.range(60, 160), 0, 0, 0, base, INDEX_RANDOM, 0, 1000));
        send_bin(0);
        wait_quiet("bin after the soft reset");
        check_counters("bin after the soft reset");
        $display("CHECK rstdrain: the soft reset at rest ended, draw_ready rose and the bin after it is right");
    endtask

    // Soft resets that meet a request waiting at the L2 port (plan, section
    // 6; integration notes, section 7). Traffic with misses; l2_req_ready
    // is held low until a request waits at the port, and CONTROL is written
    // with 3. In most repetitions l2_req_ready rises 0 to 30 cycles after
    // the write's acknowledge; in every third (which ones, by the seed) it
    // stays low after the write,
    // once every read issued before it has returned, until the soft reset
    // has ended. Checks: (a) the L2 takes no request from the first
    // clk_core cycle of the soft reset until it ends, (b) CONTROL.soft_reset
    // reads 0 within 20 reads once the reads taken before the write have
    // returned, whatever l2_req_ready does, (c) the bin offered after the
    // write's acknowledge, from its BIN_BEGIN, gives right records.
    //
    // Check (a) is made at the port alone, by the L2 model (l2_accept with
    // soft_reset_window): l2_req_ready is low from before the write until
    // its acknowledge, and the soft reset starts when the core performs the
    // write, before that acknowledge, so the L2 can take a request in the
    // soft reset only after the acknowledge, where the window opens. The
    // window closes when the first draw word after the soft reset is taken,
    // which draw_ready allows only once the soft reset has ended (interface
    // specification, section 1.2), and no request of the new bin can come
    // before that word.
    task automatic test_softhold();
        bit [47:0] base;
        longint    wait_start;
        bit        hold_low;
        int        delay;
        enable_block();
        for (int k = 0; k < 9; k++) begin
            set_timing(20, 80, 0, 1000, 0, 1000, 0, 1);
            plan_new();
            base = new_position_base();
            for (int d = 0; d < 3; d++) begin
                void'(add_draw(rng.range(100, 300), rng.below(2), 0, 0, base, INDEX_RANDOM, 0, 4000));
            end
            send_bin(0);
            wait_cycles(150 + int'(rng.below(150)));
            l2_ready_permille = 0;
            wait_start = cycle;
            while (l2_req_valid !== 1'b1) begin
                @(posedge clk_core);
                if (cycle - wait_start > 2000) begin
                    fail("no request waits at the L2 port; the case is built wrongly");
                end
            end
            @(posedge clk_core);
            // the seed shifts which repetitions hold l2_req_ready low
            hold_low = ((k + int'(seed)) % 3 == 2);
            delay = int'(rng.below(31));
            $display("CHECK softhold %0d: CONTROL written with 3, tag 0x%02h at the L2 port, %0d L2 reads outstanding, l2_req_ready %s",
                     k, l2_req_tag, l2_outstanding,
                     hold_low ? "low after the write" : $sformatf("high %0d cycles after the acknowledge", delay));
            start_soft_reset(32'h3);
            if (!hold_low) begin
                fork
                    begin
                        wait_cycles(delay);
                        l2_ready_permille = 1000;
                    end
                join_none
            end
            // the new bin, offered after the write's acknowledge
            plan_new();
            plan_default_mode = CHUNK_RANDOM;
            base = new_position_base();
            void'(add_draw(rng.range(60, 200), 0, 0, 0, base, INDEX_RANDOM, 0, 1000));
            void'(add_draw(rng.range(20, 100), 1, 1, int'(rng.below(3)), base, INDEX_LINEAR, rng.below(3000), 1));
            send_bin(100);
            wait_start = cycle;
            while (l2_outstanding != 0) begin
                @(posedge clk_core);
                if (cycle - wait_start > 2000) begin
                    fail("the reads taken before the soft reset did not return; the case is built wrongly");
                end
            end
            soft_reset_bounded(32'h1, 20, $sformatf("softhold %0d, soft reset after the reads taken before it returned", k));
            l2_ready_permille = 1000;
            wait_quiet($sformatf("softhold %0d, bin after the soft reset", k));
            check_l2_counters($sformatf("softhold %0d", k));
        end
        $display("CHECK softhold: no L2 request taken in a soft reset, each soft reset ended once the reads before it returned, every bin after one right");
    endtask

    // One bin of 800 draws of 8 primitives (plan, sections 5 and 8.1):
    // every primitive visible, 16-bit indices of stride 1, each index
    // buffer 16-byte aligned so that a draw reads one index beat, indices
    // from 0 to 200 (at most two tags a set, so no miss waits for a
    // protected way), one position base, L2 latencies drawn uniformly from
    // 60 to 140 cycles, returns leaving at their due cycles and so not in
    // request order, prim_ready high. Every term of the bound of the plan,
    // section 5, is above 1, so one record a cycle is required.
    task automatic test_shortdraw();
        bit [47:0]   base;
        bit [47:0]   index_region;
        draw_t       draw;
        int unsigned records;
        int unsigned misses;
        real         index_rate;
        real         miss_rate;
        real         stream_rate;
        real         terms [4];
        real         rate;
        enable_block();
        set_timing(60, 140, 0, 1000, 0, 1000, 0, 1);
        latency_stats_start();
        rebaseline();
        plan_new();
        base = new_position_base();
        index_region = next_index_address;
        next_index_address = next_index_address + 48'((800 * 16 + 4095) / 4096 * 4096);
        for (int d = 0; d < 800; d++) begin
            draw.count = 8;
            draw.id = rng.below(65536);
            draw.offset = 0;
            draw.stride3 = 0;
            draw.index32 = 0;
            draw.pos_base = base;
            draw.reserved = 0;
            draw.index_base = index_region + 48'(16 * d);
            write_indices(draw, INDEX_RANDOM, 0, 201);
            plan_draw.push_back(draw);
        end
        phase_start();
        send_bin(0);
        wait_quiet("draws of 8 primitives");
        check_counters("draws of 8 primitives");
        records = 0;
        misses = 0;
        for (int s = 0; s < 4; s++) begin
            records += model.visible[s];
            misses += model.misses[s];
        end
        index_rate = real'(model.index_beats_total) / real'(records);
        miss_rate = real'(misses) / real'(records);
        stream_rate = real'(model.stream_beats_total) / real'(records);
        // records a cycle: L2 beats, index reads held for the longest round
        // trip (released in order), fills for the mean round trip (out of
        // order), bitstream reads for the longest
        terms[0] = 1.0 / (index_rate + miss_rate + stream_rate);
        terms[1] = 4.0 * INDEX_READS / ((140.0 + BLOCK_REGISTERS) * index_rate);
        terms[2] = 4.0 * FILL_ENTRIES / ((100.0 + BLOCK_REGISTERS) * miss_rate);
        terms[3] = 4.0 * STREAM_READS / ((140.0 + BLOCK_REGISTERS) * stream_rate);
        rate = phase_rate_exact();
        $display("CHECK shortdraw, 800 draws of 8 primitives at L2 latencies of 60 to 140 (%s): %0d records, b_idx %0.4f, m %0.4f, b_bs %0.5f; bound min(1 / (b_idx + m + b_bs), 4 x %0d / (R b_idx), 4 x %0d / (R m), 4 x %0d / (R b_bs)) = min(%0.2f, %0.2f at R = %0d, %0.2f at R = %0d, %0.1f at R = %0d) records a cycle; measured %0.1f per 1000 cycles",
                 latency_stats(), records, index_rate, miss_rate, stream_rate, INDEX_READS, FILL_ENTRIES, STREAM_READS,
                 terms[0], terms[1], 140 + BLOCK_REGISTERS, terms[2], 100 + BLOCK_REGISTERS, terms[3], 140 + BLOCK_REGISTERS, rate);
        if (drawn_low < 60 || drawn_high > 140 || misses == 0) begin
            fail("the L2 latencies or the misses are not those of the case; the case is built wrongly");
        end
        for (int i = 0; i < 4; i++) begin
            if (terms[i] < 1.0) begin
                fail($sformatf("term %0d of the bound is %0.2f, under 1; the case is built wrongly", i, terms[i]));
            end
        end
        // One record a cycle gives exactly 1000 by the rate's definition,
        // 1000 x (N - 64) / (c_N - c_64). The check requires 1000 when
        // printed rounded to the nearest integer, that is rate >= 999.5:
        // here at most 3 cycles without a record after the 64th.
        if (rate < 999.5) begin
            fail($sformatf("draws of 8 primitives ran at %0.1f records per 1000 cycles, one record a cycle (1000) required (plan, sections 5 and 8.1)", rate));
        end
    endtask

    task automatic test_reset();
        bit [31:0] value;
        bit [47:0] base;
        bit [47:0] index_base;
        int        delay;
        // rst_n in mid-traffic, with L2 reads outstanding: the L2 return
        // path is reset with the block (interface specification, section 3)
        l2_reset_with_block = 1;
        enable_block();
        set_timing(20, 120, 1, 800, 100, 800, 10, 40);

        // traffic that leaves counters and error bits set
        error_case(1, 3, "prefix error before the reset");
        plan_random_bin(6, 400);
        send_bin(100);
        wait_cycles(500);

        // reset in mid-traffic, a read raised while it lasts
        assert_reset();
        $display("CHECK DR-6 rst_n asserted with %0d records expected", model.expected.size());
        fork
            begin
                wait_cycles(3);
                reg_read(REG_CONTROL, value);
            end
            begin
                repeat (6) @(posedge clk_reg);
                release_reset();
            end
        join
        if (value !== 32'h0) begin
            fail($sformatf("CONTROL reads 0x%08h in the first access after reset", value));
        end
        wait_core_out_of_reset();
        plan_random_bin(4, 300);
        send_bin(100);
        reg_expect(REG_ID, ID_VALUE, "ID after reset");
        reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
        reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
        reg_expect(REG_ERROR, 32'h0, "ERROR after reset");
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 5; k++) begin
                reg_expect(REG_COUNTERS + 12'(32 * s + 4 * k), 32'h0, "counter after reset");
            end
        end
        reg_expect(12'h010, 32'h0, "unlisted address after reset");
        $display("CHECK DR-6 every register at its reset value after a reset in mid-traffic; the draw word held since the reset waits for enable");
        enable_block();
        wait_quiet("bin after reset");
        check_counters("bin after reset");

        // reset again; a write raised in the first clk_reg cycle after it
        set_timing(10, 60, 1, 900, 50, 900, 5, 30);
        plan_random_bin(5, 300);
        send_bin(100);
        wait_cycles(400);
        assert_reset();
        repeat (5) @(posedge clk_reg);
        release_reset();
        plan_random_bin(4, 300);
        send_bin(100);
        wait (reg_high_edges == 2);
        reg_write(REG_CONTROL, 32'h1);
        reg_expect(REG_CONTROL, 32'h1, "CONTROL written in the first cycle after reset");
        hold_exempt = 0;
        wait_quiet("bin after the second reset");
        check_counters("bin after the second reset");
        $display("CHECK reset: register write in the first clk_reg cycle after reset, draw word presented from the first clk_core cycle");

        // Resets in the middle of a stream of cache hits, rst_n and soft reset
        // in turn, each at another cycle of the stream, so that lookups,
        // position reads and fills stand at every stage when the reset comes.
        // Each is followed by a clean bin checked against the model.
        set_timing(4, 16, 1, 1000, 0, 1000, 0, 1);
        for (int k = 0; k < 8; k++) begin
            plan_new();
            base = new_position_base();
            list_indices(128, 24 + k, 0);
            index_base = add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0);
            for (int d = 0; d < 5; d++) begin
                add_draw_at(128, 0, 0, 0, base, index_base);
            end
            send_bin(0);
            delay = 120 + 23 * k + int'(rng.below(23));
            wait_cycles(delay);
            $display("CHECK reset %0d (%0s) %0d cycles into a stream of hits, with %0d records expected",
                     k, k[0] ? "soft reset" : "rst_n", delay, model.expected.size());
            if (k[0]) begin
                start_soft_reset(32'h3);
                wait_soft_reset_done(32'h1);
                rebaseline();
            end else begin
                assert_reset();
                repeat (5) @(posedge clk_reg);
                release_reset();
                wait_core_out_of_reset();
                enable_block();
            end
            plan_new();
            base = new_position_base();
            list_indices(128, 40, 0);
            index_base = add_draw(128, 0, 0, 0, base, INDEX_LIST, 0, 0);
            add_draw_at(128, 0, 0, 0, base, index_base);
            void'(add_draw(70, 1, 1, 2, base, INDEX_RANDOM, 0, 300));
            plan_default_mode = CHUNK_RANDOM;
            send_bin(100);
            wait_quiet($sformatf("bin after reset %0d", k));
            check_counters($sformatf("bin after reset %0d", k));
        end
    endtask

    // =================================================================
    // Main sequence
    // =================================================================
    // The bench has at most twelve runs, so a run may hold several cases,
    // named with '+' between them ("reset+rstreturn"). Each case draws its
    // stimulus from its own name, as it would alone, and the cases after
    // the first start from a reset of the block, the L2 quiet.
    task automatic seed_case(input string name);
        bit [63:0] name_hash;
        name_hash = 0;
        for (int i = 0; i < name.len(); i++) begin
            name_hash = name_hash * 131 + 64'(name[i]);
        end
        rng = new(name_hash + 64'(seed) * 64'h1000_0001);
        timing_rng = new(name_hash ^ (64'(seed) << 20) ^ 64'h5a5a);
        memory = new(name_hash + 64'(seed));
        model = new(memory);
    endtask

    task automatic run_case(input string name);
        case (name)
            "smoke":     test_smoke();
            "random":    test_random();
            "workload":  test_workload();
            "cache":     test_cache();
            "errors":    test_errors();
            "softreset": test_softreset();
            "regs":      test_regs();
            "order":     test_order();
            "l2stress":  test_l2stress();
            "bounds":    test_bounds();
            "reset":     test_reset();
            "rstreturn": test_rstreturn();
            "rstdrain":  test_rstdrain();
            "softhold":  test_softhold();
            "shortdraw": test_shortdraw();
            default:     fail({"unknown test ", name});
        endcase
    endtask

    initial begin
        string cases [$];
        int    start;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "smoke";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        start = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == "+") begin
                cases.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
        end
        trace_from = -1;
        void'($value$plusargs("trace_from=%d", trace_from));
        request_order_checked = 1;
        if ($test$plusargs("no_request_order")) begin
            request_order_checked = 0;
        end
        if ($test$plusargs("reset_ports_continue")) begin
            reset_port_continue = 1;
        end
        $display("BENCH test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period);

        foreach (cases[k]) begin
            seed_case(cases[k]);
            if (k == 0) begin
                power_on_reset();
            end else begin
                $display("BENCH case %s", cases[k]);
                reset_port_check = 0;
                l2_reset_with_block = 0;
                for (int s = 0; s < 4; s++) begin
                    records_slice[s] = 0;
                end
                assert_reset();
                repeat (6) @(posedge clk_reg);
                release_reset();
                wait_core_out_of_reset();
            end
            run_case(cases[k]);
        end
        $display("CHECK L2 requests: %0d accepted since the last reset, %0d at an address that is not a 16-byte beat",
                 l2_accepted_total, l2_unaligned);
        $display("BENCH %0d records, %0d draw words, %0d L2 reads, %0d register accesses, %0d cycles",
                 records_seen, draw_words_accepted, l2_accepted_total, reg_accesses, cycle);
        if (!finished) begin
            finished = 1;
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
