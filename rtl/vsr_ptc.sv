// =====================================================================
// vsr_ptc.sv : post-transform cache bank with fill buffer
// =====================================================================
module vsr_ptc #(
    parameter  int OQ_DEPTH   = 8,
    localparam int ENTRY_BITS = $clog2(OQ_DEPTH),
    localparam int COUNT_BITS = $clog2(OQ_DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  idx_avail,
    output logic                  idx_pop,
    input  logic [31:0]           idx_index,
    input  logic                  idx_clear,

    input  logic                  base_valid,
    output logic                  base_ready,
    input  logic [47:0]           base_value,

    output logic                  req_valid,
    input  logic                  req_ready,
    output logic [47:0]           req_addr,
    output logic [3:0]            req_entry,
    input  logic                  ret_valid,
    input  logic [3:0]            ret_entry,
    input  logic [127:0]          ret_data,

    input  logic [ENTRY_BITS-1:0] oq_tail,
    input  logic [COUNT_BITS-1:0] oq_used,
    input  logic                  oq_drain,
    output logic                  oq_hint_valid,
    output logic [ENTRY_BITS-1:0] oq_hint_entry,
    output logic [8:0]            oq_hint_value,
    output logic                  oq_data_valid,
    output logic [ENTRY_BITS-1:0] oq_data_entry,
    output logic [127:0]          oq_data_value,
    output logic                  oq_fill_valid,
    output logic [OQ_DEPTH-1:0]   oq_fill_mask,
    output logic [127:0]          oq_fill_data,

    output logic                  sts_hit,
    output logic                  sts_miss
);

    localparam int FILLS = 8;

    // Line state, indexed {way, set}
    logic [255:0]                line_valid;
    logic [255:0]                line_pending;
    logic [127:0]                lru_way;

    // Base queue and bank base
    logic [43:0]                 base_queue [4];
    logic [1:0]                  base_head;
    logic [1:0]                  base_tail;
    logic [2:0]                  base_count;
    logic [2:0]                  base_count_next;
    logic                        base_push;
    logic                        base_pop;
    logic [43:0]                 base_current;
    logic                        base_ready_q;

    // Lookup pipeline
    logic                        pop_ready_q;
    logic                        transfer;
    logic                        p1_valid;
    logic [ENTRY_BITS-1:0]       p1_entry;
    logic                        p2_valid;
    logic [ENTRY_BITS-1:0]       p2_entry;
    logic [31:0]                 p2_index;
    logic                        p2_clear;
    logic                        p3_valid;
    logic [ENTRY_BITS-1:0]       p3_entry;
    logic [8:0]                  p3_hint;
    logic                        p3_read_macro;
    logic                        p3_read_fill;
    logic [2:0]                  p3_fill;
    logic                        p4_valid;
    logic [ENTRY_BITS-1:0]       p4_entry;
    logic                        p4_read_macro;
    logic [2:0]                  p4_fill;

    // Fill buffer
    logic [FILLS-1:0]            fill_busy;
    logic [FILLS-1:0]            fill_stale;
    logic [FILLS-1:0]            fill_request;
    logic [FILLS-1:0]            fill_returned;
    logic [FILLS-1:0]            fill_tag_done;
    logic [FILLS-1:0]            fill_pos_done;
    logic [FILLS-1:0]            fill_way;
    logic [24:0]                 fill_tag     [FILLS];
    logic [6:0]                  fill_set     [FILLS];
    logic [24:0]                 fill_other   [FILLS];
    logic [43:0]                 fill_addr    [FILLS];
    logic [OQ_DEPTH-1:0]         fill_waiters [FILLS];
    logic [127:0]                fill_data    [FILLS];
    logic [FILLS-1:0]            fill_clock;

    // Completion of waiting output-queue entries
    logic                        complete_valid;
    logic [2:0]                  complete_fill;
    logic [OQ_DEPTH-1:0]         complete_mask;

    // Request register
    logic                        req_valid_q;
    logic [43:0]                 req_addr_q;
    logic [2:0]                  req_entry_q;

    // Macros
    logic                        tag_enable;
    logic [6:0]                  tag_addr;
    logic [63:0]                 tag_wr_data;
    logic [63:0]                 tag_rd_data;
    logic                        pos_enable;
    logic [7:0]                  pos_addr;
    logic [127:0]                pos_rd_data;

    // Compare and way select
    logic [6:0]                  p2_set;
    logic [24:0]                 p2_tag;
    logic                        set_valid0;
    logic                        set_valid1;
    logic                        set_pending0;
    logic                        set_pending1;
    logic                        macro_match0;
    logic                        macro_match1;
    logic [FILLS-1:0]            fill_same_set;
    logic [FILLS-1:0]            fill_match;
    logic [FILLS-1:0]            fill_arrived;
    logic                        fill_match_any;
    logic                        fill_match_way;
    logic                        fill_match_ready;
    logic [2:0]                  fill_match_index;
    logic                        present;
    logic                        hit_way;
    logic                        alloc_way;
    logic                        way;
    logic                        miss;
    logic                        attach;
    logic                        clear_now;
    logic [FILLS-1:0]            supersede;
    logic [2:0]                  fill_new;
    logic [43:0]                 lookup_base;
    logic [43:0]                 miss_addr;
    logic [24:0]                 other_from_macro;

    // Fill writes
    logic [FILLS-1:0]            tag_candidate;
    logic [FILLS-1:0]            pos_candidate;
    logic                        tag_write;
    logic                        pos_write;
    logic [2:0]                  tag_index;
    logic [2:0]                  pos_index;
    logic [FILLS-1:0]            tag_write_onehot;
    logic [FILLS-1:0]            pos_write_onehot;
    logic [FILLS-1:0]            finish;
    logic [FILLS-1:0]            release_fill;
    logic [FILLS-1:0]            ret_onehot;
    logic [255:0]                alloc_lines;
    logic [255:0]                finish_lines;

    // Request select
    logic                        req_load;
    logic [2:0]                  req_index;

    // Pop decision
    logic [COUNT_BITS:0]         oq_next;
    logic [3:0]                  fill_free;
    logic [3:0]                  fill_need;

    assign idx_pop    = pop_ready_q;
    assign base_ready = base_ready_q;
    assign transfer   = idx_avail && pop_ready_q;

    // Pop only with an output-queue entry and a fill entry for every lookup in flight
    always_comb begin
        oq_next   = (COUNT_BITS + 1)'(oq_used) + (COUNT_BITS + 1)'(transfer) - (COUNT_BITS + 1)'(oq_drain);
        fill_free = '0;
        for (int e = 0; e < FILLS; e++) begin
            fill_free = fill_free + 4'(!fill_busy[e]);
        end
        fill_need = 4'd1 + 4'(p1_valid) + 4'(p2_valid) + 4'(transfer);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pop_ready_q <= 1'b0;
        end else begin
            pop_ready_q <= (oq_next < (COUNT_BITS + 1)'(OQ_DEPTH)) && (fill_free >= fill_need);
        end
    end

    // Base queue
    assign base_push       = base_valid && base_ready_q;
    assign base_pop        = p2_valid && p2_clear;
    assign base_count_next = base_count + 3'(base_push) - 3'(base_pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            base_head    <= '0;
            base_tail    <= '0;
            base_count   <= '0;
            base_ready_q <= 1'b0;
        end else begin
            base_count   <= base_count_next;
            base_ready_q <= base_count_next != 3'd4;
            if (base_push) begin
                base_tail <= base_tail + 2'd1;
            end
            if (base_pop) begin
                base_head <= base_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (base_push) begin
            base_queue[base_tail] <= base_value[47:4];
        end
        if (base_pop) begin
            base_current <= base_queue[base_head];
        end
    end

    // Stage 1: index FIFO read, tag read
    always_ff @(posedge clk) begin
        if (reset) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= transfer;
        end
    end

    always_ff @(posedge clk) begin
        if (transfer) begin
            p1_entry <= oq_tail;
        end
    end

    // Stage 2: compare and way select
    always_ff @(posedge clk) begin
        if (reset) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (p1_valid) begin
            p2_entry <= p1_entry;
            p2_index <= idx_index;
            p2_clear <= idx_clear;
        end
    end

    assign p2_set    = p2_index[6:0];
    assign p2_tag    = p2_index[31:7];
    assign clear_now = p2_valid && p2_clear;

    always_comb begin
        for (int e = 0; e < FILLS; e++) begin
            ret_onehot[e]    = ret_valid && (ret_entry == 4'(e));
            fill_arrived[e]  = fill_returned[e] || ret_onehot[e];
            fill_same_set[e] = fill_busy[e] && !fill_stale[e] && !p2_clear && (fill_set[e] == p2_set);
            fill_match[e]    = fill_same_set[e] && (fill_tag[e] == p2_tag);
        end
    end

    always_comb begin
        fill_match_index = '0;
        for (int e = 0; e < FILLS; e++) begin
            if (fill_match[e]) begin
                fill_match_index = 3'(e);
            end
        end
    end

    always_comb begin
        set_valid0       = line_valid[{1'b0, p2_set}] && !p2_clear;
        set_valid1       = line_valid[{1'b1, p2_set}] && !p2_clear;
        set_pending0     = line_pending[{1'b0, p2_set}] && !p2_clear;
        set_pending1     = line_pending[{1'b1, p2_set}] && !p2_clear;
        macro_match0     = set_valid0 && (tag_rd_data[24:0] == p2_tag);
        macro_match1     = set_valid1 && (tag_rd_data[56:32] == p2_tag);
        fill_match_any   = |fill_match;
        fill_match_way   = |(fill_match & fill_way);
        fill_match_ready = |(fill_match & fill_arrived);
        present          = macro_match0 || macro_match1 || fill_match_any;
        hit_way          = macro_match1 || fill_match_way;
        if (!set_valid0 && !set_pending0) begin
            alloc_way = 1'b0;
        end else if (!set_valid1 && !set_pending1) begin
            alloc_way = 1'b1;
        end else begin
            alloc_way = lru_way[p2_set];
        end
        way    = present ? hit_way : alloc_way;
        miss   = p2_valid && !present;
        attach = p2_valid && fill_match_any && !fill_match_ready;
    end

    // A miss whose way is still pending takes the way at once; the older fill
    // becomes stale, so it still completes its entries but never becomes valid.
    always_comb begin
        for (int e = 0; e < FILLS; e++) begin
            supersede[e] = miss && fill_same_set[e] && (fill_way[e] == alloc_way);
        end
    end

    always_comb begin
        fill_new = '0;
        for (int e = FILLS - 1; e >= 0; e--) begin
            if (!fill_busy[e]) begin
                fill_new = 3'(e);
            end
        end
    end

    assign lookup_base      = p2_clear ? base_queue[base_head] : base_current;
    assign miss_addr        = lookup_base + {12'd0, p2_index};
    assign other_from_macro = alloc_way ? tag_rd_data[24:0] : tag_rd_data[56:32];

    // Fill write selection
    always_comb begin
        for (int e = 0; e < FILLS; e++) begin
            tag_candidate[e] = fill_busy[e] && !fill_stale[e] && !fill_tag_done[e];
            pos_candidate[e] = fill_busy[e] && !fill_stale[e] && fill_returned[e] && !fill_pos_done[e];
        end
        tag_index = '0;
        pos_index = '0;
        for (int e = FILLS - 1; e >= 0; e--) begin
            if (tag_candidate[e]) begin
                tag_index = 3'(e);
            end
            if (pos_candidate[e]) begin
                pos_index = 3'(e);
            end
        end
        tag_write = !p1_valid && (|tag_candidate);
        pos_write = !p3_read_macro && (|pos_candidate);
        for (int e = 0; e < FILLS; e++) begin
            tag_write_onehot[e] = tag_write && (tag_index == 3'(e));
            pos_write_onehot[e] = pos_write && (pos_index == 3'(e));
            finish[e]           = fill_busy[e] && !fill_stale[e] && fill_returned[e]
                                  && (fill_tag_done[e] || tag_write_onehot[e])
                                  && (fill_pos_done[e] || pos_write_onehot[e]);
            release_fill[e]     = finish[e] || (fill_busy[e] && fill_stale[e] && fill_returned[e]);
        end
    end

    always_comb begin
        alloc_lines  = '0;
        finish_lines = '0;
        if (miss) begin
            alloc_lines[{alloc_way, p2_set}] = 1'b1;
        end
        if (tag_write && finish[tag_index]) begin
            finish_lines[{fill_way[tag_index], fill_set[tag_index]}] = 1'b1;
        end
        if (pos_write && finish[pos_index]) begin
            finish_lines[{fill_way[pos_index], fill_set[pos_index]}] = 1'b1;
        end
    end

    // Line state
    always_ff @(posedge clk) begin
        if (reset) begin
            line_valid   <= '0;
            line_pending <= '0;
        end else begin
            for (int l = 0; l < 256; l++) begin
                if (alloc_lines[l]) begin
                    line_valid[l]   <= 1'b0;
                    line_pending[l] <= 1'b1;
                end else if (clear_now) begin
                    line_valid[l]   <= 1'b0;
                    line_pending[l] <= 1'b0;
                end else if (finish_lines[l]) begin
                    line_valid[l]   <= 1'b1;
                    line_pending[l] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lru_way <= '0;
        end else if (p2_valid) begin
            lru_way[p2_set] <= !way;
        end
    end

    // Fill buffer control
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_busy     <= '0;
            fill_stale    <= '0;
            fill_request  <= '0;
            fill_returned <= '0;
            fill_tag_done <= '0;
            fill_pos_done <= '0;
        end else begin
            for (int e = 0; e < FILLS; e++) begin
                if (miss && (fill_new == 3'(e))) begin
                    fill_busy[e]     <= 1'b1;
                    fill_stale[e]    <= 1'b0;
                    fill_request[e]  <= 1'b1;
                    fill_returned[e] <= 1'b0;
                    fill_tag_done[e] <= 1'b0;
                    fill_pos_done[e] <= 1'b0;
                end else begin
                    if (release_fill[e]) begin
                        fill_busy[e] <= 1'b0;
                    end
                    if (clear_now || supersede[e]) begin
                        fill_stale[e] <= 1'b1;
                    end
                    if (req_load && (req_index == 3'(e))) begin
                        fill_request[e] <= 1'b0;
                    end
                    if (ret_onehot[e]) begin
                        fill_returned[e] <= 1'b1;
                    end
                    if (tag_write_onehot[e]) begin
                        fill_tag_done[e] <= 1'b1;
                    end
                    if (pos_write_onehot[e]) begin
                        fill_pos_done[e] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int e = 0; e < FILLS; e++) begin
                fill_waiters[e] <= '0;
            end
        end else begin
            for (int e = 0; e < FILLS; e++) begin
                if (miss && (fill_new == 3'(e))) begin
                    fill_waiters[e] <= OQ_DEPTH'(1) << p2_entry;
                end else if (ret_onehot[e]) begin
                    fill_waiters[e] <= '0;
                end else if (attach && fill_match[e]) begin
                    fill_waiters[e] <= fill_waiters[e] | (OQ_DEPTH'(1) << p2_entry);
                end
            end
        end
    end

    // A tag write rewrites both ways of the set, so each entry follows the
    // tag of the other way as the macro holds it
    always_ff @(posedge clk) begin
        for (int e = 0; e < FILLS; e++) begin
            if (miss && (fill_new == 3'(e))) begin
                fill_way[e]  <= alloc_way;
                fill_set[e]  <= p2_set;
                fill_tag[e]  <= p2_tag;
                fill_addr[e] <= miss_addr;
                if (tag_write && (fill_set[tag_index] == p2_set) && (fill_way[tag_index] != alloc_way)) begin
                    fill_other[e] <= fill_tag[tag_index];
                end else begin
                    fill_other[e] <= other_from_macro;
                end
            end else if (tag_write && (fill_set[tag_index] == fill_set[e]) && (fill_way[tag_index] != fill_way[e])) begin
                fill_other[e] <= fill_tag[tag_index];
            end
        end
    end

    // Fill data banks, clocked only on a return
    for (genvar e = 0; e < FILLS; e++) begin : g_fill_bank
        vsr_ckgate u_ckgate (
            .clk         (clk),
            .enable      (ret_onehot[e] || reset),
            .test_enable (scan_en),
            .gated_clk   (fill_clock[e])
        );

        logic [127:0] bank;

        always_ff @(posedge fill_clock[e]) begin
            bank <= ret_data;
        end

        assign fill_data[e] = bank;
    end

    // Completion one cycle after the return, from the fill buffer
    always_ff @(posedge clk) begin
        if (reset) begin
            complete_valid <= 1'b0;
        end else begin
            complete_valid <= ret_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (ret_valid) begin
            complete_fill <= ret_entry[2:0];
            complete_mask <= fill_waiters[ret_entry[2:0]];
        end
    end

    assign oq_fill_valid = complete_valid;
    assign oq_fill_mask  = complete_mask;
    assign oq_fill_data  = fill_data[complete_fill];

    // L2 request
    always_comb begin
        req_index = '0;
        for (int e = FILLS - 1; e >= 0; e--) begin
            if (fill_request[e]) begin
                req_index = 3'(e);
            end
        end
        req_load = (|fill_request) && (!req_valid_q || req_ready);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            req_valid_q <= 1'b0;
        end else if (req_load) begin
            req_valid_q <= 1'b1;
        end else if (req_ready) begin
            req_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (req_load) begin
            req_addr_q  <= fill_addr[req_index];
            req_entry_q <= req_index;
        end
    end

    assign req_valid = req_valid_q;
    assign req_addr  = {req_addr_q, 4'd0};
    assign req_entry = {1'b0, req_entry_q};

    // Tag macro: lookup reads have the port, tag writes take free cycles
    always_comb begin
        tag_enable = p1_valid || tag_write;
        tag_addr   = p1_valid ? idx_index[6:0] : fill_set[tag_index];
        if (fill_way[tag_index]) begin
            tag_wr_data = {7'd0, fill_tag[tag_index], 7'd0, fill_other[tag_index]};
        end else begin
            tag_wr_data = {7'd0, fill_other[tag_index], 7'd0, fill_tag[tag_index]};
        end
    end

    vsr_mem_sp128x64 u_tag (
        .clk     (clk),
        .enable  (tag_enable),
        .write   (tag_write),
        .addr    (tag_addr),
        .wr_data (tag_wr_data),
        .rd_data (tag_rd_data)
    );

    // Stage 3: position read
    always_ff @(posedge clk) begin
        if (reset) begin
            p3_valid      <= 1'b0;
            p3_read_macro <= 1'b0;
            p3_read_fill  <= 1'b0;
            sts_hit       <= 1'b0;
            sts_miss      <= 1'b0;
        end else begin
            p3_valid      <= p2_valid;
            p3_read_macro <= p2_valid && (macro_match0 || macro_match1);
            p3_read_fill  <= p2_valid && fill_match_any && fill_match_ready;
            sts_hit       <= p2_valid && present;
            sts_miss      <= miss;
        end
    end

    always_ff @(posedge clk) begin
        if (p2_valid) begin
            p3_entry <= p2_entry;
            p3_hint  <= {way, p2_set, present};
            p3_fill  <= fill_match_index;
        end
    end

    assign oq_hint_valid = p3_valid;
    assign oq_hint_entry = p3_entry;
    assign oq_hint_value = p3_hint;

    assign pos_enable = p3_read_macro || pos_write;
    assign pos_addr   = p3_read_macro ? p3_hint[8:1] : {fill_way[pos_index], fill_set[pos_index]};

    vsr_mem_sp256x128 u_position (
        .clk     (clk),
        .enable  (pos_enable),
        .write   (pos_write),
        .addr    (pos_addr),
        .wr_data (fill_data[pos_index]),
        .rd_data (pos_rd_data)
    );

    // Stage 4: output-queue write
    always_ff @(posedge clk) begin
        if (reset) begin
            p4_valid <= 1'b0;
        end else begin
            p4_valid <= p3_read_macro || p3_read_fill;
        end
    end

    always_ff @(posedge clk) begin
        if (p3_valid) begin
            p4_entry      <= p3_entry;
            p4_read_macro <= p3_read_macro;
            p4_fill       <= p3_fill;
        end
    end

    assign oq_data_valid = p4_valid;
    assign oq_data_entry = p4_entry;
    assign oq_data_value = p4_read_macro ? pos_rd_data : fill_data[p4_fill];

    // No set holds one tag in both ways
    property one_way_per_tag;
        @(posedge clk) disable iff (reset)
        p2_valid |-> !((macro_match0 || |(fill_match & ~fill_way)) && (macro_match1 || |(fill_match & fill_way)));
    endproperty

    assert property (one_way_per_tag);

endmodule
