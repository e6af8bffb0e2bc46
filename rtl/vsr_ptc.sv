// =====================================================================
// vsr_ptc.sv : cache bank with lookups ahead of the index FIFO
// =====================================================================
module vsr_ptc #(
    parameter  int OQ_DEPTH   = 6,
    localparam int COUNT_BITS = $clog2(OQ_DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  lk_valid,
    output logic                  lk_ready,
    input  logic [31:0]           lk_index,
    input  logic                  lk_clear,

    input  logic                  base_valid,
    output logic                  base_ready,
    input  logic [47:0]           base_value,

    output logic                  req_valid,
    input  logic                  req_ready,
    output logic [47:0]           req_addr,
    output logic [4:0]            req_entry,
    input  logic                  ret_valid,
    input  logic [4:0]            ret_entry,
    input  logic [127:0]          ret_data,

    input  logic [COUNT_BITS-1:0] oq_used,
    input  logic                  oq_drain,
    output logic                  oq_alloc,
    output logic                  oq_data_valid,
    output logic [127:0]          oq_data_value,
    output logic [8:0]            oq_data_hint,

    output logic                  sts_hit,
    output logic                  sts_miss
);

    localparam int FILLS       = 32;
    localparam int MISS_DEPTH  = 4;
    localparam int FIFO_DEPTH  = 128;
    localparam int STAGES      = 4;

    // Line state, indexed {way, set}
    logic [255:0]           line_live;
    logic [255:0]           line_protected;
    logic [6:0]             line_reference [256];
    logic [127:0]           lru_way;

    // Base queue and bank base
    logic [43:0]            base_queue [4];
    logic [1:0]             base_head;
    logic [1:0]             base_tail;
    logic [2:0]             base_count;
    logic [2:0]             base_count_next;
    logic                   base_push;
    logic                   base_pop;
    logic [43:0]            base_current;
    logic                   base_ready_q;

    // Input queue
    logic [31:0]            in_index [2];
    logic [1:0]             in_clear;
    logic                   in_head;
    logic                   in_tail;
    logic [1:0]             in_count;
    logic [1:0]             in_count_next;
    logic                   in_push;
    logic                   in_pop;
    logic                   lk_ready_q;

    // Tag port
    logic                   write_due;
    logic [6:0]             write_set;
    logic [63:0]            write_line;
    logic                   retry_read;
    logic                   head_read;
    logic                   tag_enable;
    logic [6:0]             tag_addr;
    logic [63:0]            tag_rd_data;

    // Decision stage
    logic                   r2_valid;
    logic                   r2_fresh;
    logic [31:0]            r2_index;
    logic                   r2_clear;
    logic [6:0]             r2_set;
    logic [24:0]            r2_tag;
    logic [63:0]            r2_line;
    logic                   live0;
    logic                   live1;
    logic                   match0;
    logic                   match1;
    logic                   present;
    logic                   alloc_way;
    logic                   way;
    logic [7:0]             slot;
    logic                   chosen_protected;
    logic                   fifo_room;
    logic                   fill_free;
    logic [4:0]             fill_new;
    logic                   miss_room;
    logic                   r2_advance;
    logic                   miss;
    logic [43:0]            lookup_base;
    logic [43:0]            miss_addr;
    logic [63:0]            new_line;

    // Fill entries
    logic [FILLS-1:0]       fill_busy;
    logic [7:0]             fill_slot  [FILLS];
    logic [6:0]             fill_alloc [FILLS];

    // Miss queue
    logic [43:0]            miss_addr_queue  [MISS_DEPTH];
    logic [4:0]             miss_entry_queue [MISS_DEPTH];
    logic [1:0]             miss_head;
    logic [1:0]             miss_tail;
    logic [2:0]             miss_count;
    logic                   req_load;
    logic                   req_valid_q;
    logic [43:0]            req_addr_q;
    logic [4:0]             req_entry_q;

    // Index FIFO of records {way, set, hit}
    logic [7:0]             wr_ptr;
    logic [7:0]             rd_ptr;
    logic [7:0]             done_ptr;
    logic [63:0]            fifo_wr_data;
    logic [63:0]            fifo_rd_data;
    logic                   head_avail;
    logic                   head_blocked;
    logic                   fifo_read;
    logic                   pop_ready_q;
    logic [COUNT_BITS:0]    oq_next;

    // Read pipeline
    logic                   q1_valid;
    logic [6:0]             q1_addr;
    logic                   q2_valid;
    logic [6:0]             q2_addr;
    logic [8:0]             q2_record;
    logic [7:0]             q2_slot;
    logic                   q3_valid;
    logic [8:0]             q3_record;
    logic                   release_reference;

    // Fill staging
    logic [127:0]           stage_data  [STAGES];
    logic [7:0]             stage_slot  [STAGES];
    logic [4:0]             stage_entry [STAGES];
    logic [1:0]             stage_head;
    logic [1:0]             stage_tail;
    logic [2:0]             stage_count;
    logic [2:0]             stage_next;
    logic                   stage_write;
    logic [STAGES-1:0]      stage_clock;

    // Position macro
    logic                   pos_enable;
    logic [7:0]             pos_addr;
    logic [127:0]           pos_rd_data;

    assign base_ready = base_ready_q;
    assign lk_ready   = lk_ready_q;

    // Base queue
    assign base_push       = base_valid && base_ready_q;
    assign base_pop        = r2_advance && r2_clear;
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

    // Input queue of two, with a registered ready
    assign in_push       = lk_valid && lk_ready_q;
    assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            in_head    <= 1'b0;
            in_tail    <= 1'b0;
            in_count   <= '0;
            lk_ready_q <= 1'b0;
        end else begin
            in_count   <= in_count_next;
            lk_ready_q <= in_count_next != 2'd2;
            if (in_push) begin
                in_tail <= !in_tail;
            end
            if (in_pop) begin
                in_head <= !in_head;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_push) begin
            in_index[in_tail] <= lk_index;
            in_clear[in_tail] <= lk_clear;
        end
    end

    // Tag port: the tag write of a miss, then a repeated read for a waiting
    // lookup, then the read of the next lookup
    always_comb begin
        retry_read = !write_due && r2_valid && !r2_fresh;
        head_read  = !write_due && !retry_read && (in_count != 2'd0);
        tag_enable = write_due || retry_read || head_read;
        if (write_due) begin
            tag_addr = write_set;
        end else if (retry_read) begin
            tag_addr = r2_index[6:0];
        end else begin
            tag_addr = in_index[in_head][6:0];
        end
    end

    assign in_pop = head_read && (!r2_valid || r2_advance);

    vsr_mem_sp128x64 u_tag (
        .clk     (clk),
        .enable  (tag_enable),
        .write   (write_due),
        .addr    (tag_addr),
        .wr_data (write_line),
        .rd_data (tag_rd_data)
    );

    // Decision stage
    always_ff @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
            r2_fresh <= 1'b0;
        end else if (in_pop) begin
            r2_valid <= 1'b1;
            r2_fresh <= 1'b1;
        end else if (r2_advance) begin
            r2_valid <= 1'b0;
            r2_fresh <= 1'b0;
        end else begin
            r2_fresh <= retry_read;
        end
    end

    always_ff @(posedge clk) begin
        if (in_pop) begin
            r2_index <= in_index[in_head];
            r2_clear <= in_clear[in_head];
        end
    end

    // The lookup read in the cycle before a tag write of its own set sees
    // the old line, so the written line is forwarded
    assign r2_set  = r2_index[6:0];
    assign r2_tag  = r2_index[31:7];
    assign r2_line = (write_due && (write_set == r2_set)) ? write_line : tag_rd_data;

    always_comb begin
        live0     = line_live[{1'b0, r2_set}] && !r2_clear;
        live1     = line_live[{1'b1, r2_set}] && !r2_clear;
        match0    = live0 && (r2_line[24:0] == r2_tag);
        match1    = live1 && (r2_line[56:32] == r2_tag);
        present   = match0 || match1;
        if (live0 != live1) begin
            alloc_way = live0;
        end else begin
            alloc_way = lru_way[r2_set];
        end
        way              = present ? match1 : alloc_way;
        slot             = {way, r2_set};
        chosen_protected = line_protected[{alloc_way, r2_set}];
    end

    always_comb begin
        fill_new = '0;
        for (int e = FILLS - 1; e >= 0; e--) begin
            if (!fill_busy[e]) begin
                fill_new = 5'(e);
            end
        end
    end

    // A miss waits while its chosen way is protected; it never takes the
    // other way, so the way stays a function of the lookup order
    assign fill_free  = !(&fill_busy);
    assign miss_room  = miss_count != 3'(MISS_DEPTH);
    assign fifo_room  = (wr_ptr - done_ptr) != 8'(FIFO_DEPTH);
    assign r2_advance = r2_valid && r2_fresh && fifo_room
                        && (present || (!chosen_protected && fill_free && miss_room));
    assign miss       = r2_advance && !present;

    assign lookup_base = r2_clear ? base_queue[base_head] : base_current;
    assign miss_addr   = lookup_base + {12'd0, r2_index};

    always_comb begin
        new_line = r2_line;
        if (alloc_way) begin
            new_line[63:32] = {7'd0, r2_tag};
        end else begin
            new_line[31:0] = {7'd0, r2_tag};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_due <= 1'b0;
        end else begin
            write_due <= miss;
        end
    end

    always_ff @(posedge clk) begin
        if (miss) begin
            write_set  <= r2_set;
            write_line <= new_line;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sts_hit  <= 1'b0;
            sts_miss <= 1'b0;
        end else begin
            sts_hit  <= r2_advance && present;
            sts_miss <= miss;
        end
    end

    // Line state
    assign release_reference = q2_valid && (line_reference[q2_slot] == q2_addr);

    always_ff @(posedge clk) begin
        if (reset) begin
            line_live      <= '0;
            line_protected <= '0;
            lru_way        <= '0;
        end else begin
            if (r2_advance && r2_clear) begin
                line_live <= '0;
            end
            if (miss) begin
                line_live[slot] <= 1'b1;
            end
            if (release_reference) begin
                line_protected[q2_slot] <= 1'b0;
            end
            if (r2_advance) begin
                line_protected[slot] <= 1'b1;
                lru_way[r2_set]      <= !way;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (r2_advance) begin
            line_reference[slot] <= wr_ptr[6:0];
        end
    end

    // Fill entries
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_busy <= '0;
        end else begin
            for (int e = 0; e < FILLS; e++) begin
                if (miss && (fill_new == 5'(e))) begin
                    fill_busy[e] <= 1'b1;
                end else if (stage_write && (stage_entry[stage_head] == 5'(e))) begin
                    fill_busy[e] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < FILLS; e++) begin
            if (miss && (fill_new == 5'(e))) begin
                fill_slot[e]  <= slot;
                fill_alloc[e] <= wr_ptr[6:0];
            end
        end
    end

    // Miss queue and L2 request register
    always_ff @(posedge clk) begin
        if (reset) begin
            miss_head  <= '0;
            miss_tail  <= '0;
            miss_count <= '0;
        end else begin
            miss_count <= miss_count + 3'(miss) - 3'(req_load);
            if (miss) begin
                miss_tail <= miss_tail + 2'd1;
            end
            if (req_load) begin
                miss_head <= miss_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (miss) begin
            miss_addr_queue[miss_tail]  <= miss_addr;
            miss_entry_queue[miss_tail] <= fill_new;
        end
    end

    assign req_load = (miss_count != 3'd0) && (!req_valid_q || req_ready);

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
            req_addr_q  <= miss_addr_queue[miss_head];
            req_entry_q <= miss_entry_queue[miss_head];
        end
    end

    assign req_valid = req_valid_q;
    assign req_addr  = {req_addr_q, 4'd0};
    assign req_entry = req_entry_q;

    // Index FIFO
    assign fifo_wr_data = {55'd0, way, r2_set, present};

    vsr_mem_rf128x64 u_fifo (
        .clk     (clk),
        .wr_en   (r2_advance),
        .wr_addr (wr_ptr[6:0]),
        .wr_data (fifo_wr_data),
        .rd_en   (fifo_read),
        .rd_addr (rd_ptr[6:0]),
        .rd_data (fifo_rd_data)
    );

    // The head waits for the fill that its own miss allocated; later records
    // of that line follow it in order, so they find the line written
    always_comb begin
        head_blocked = 1'b0;
        for (int e = 0; e < FILLS; e++) begin
            if (fill_busy[e] && (fill_alloc[e] == rd_ptr[6:0])) begin
                head_blocked = 1'b1;
            end
        end
    end

    // A read takes the position port two cycles later, so reads stop while
    // three fills wait or arrive: two more returns can come before the port
    // is free, and the staging never holds more than four. A waiting fill is
    // written before its own allocating record can be read.
    assign stage_next = stage_count + 3'(ret_valid);
    assign head_avail = wr_ptr != rd_ptr;
    assign fifo_read  = pop_ready_q && head_avail && !head_blocked && (stage_next < 3'd3);
    assign oq_alloc   = fifo_read;

    always_comb begin
        oq_next = (COUNT_BITS + 1)'(oq_used) + (COUNT_BITS + 1)'(fifo_read) - (COUNT_BITS + 1)'(oq_drain);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pop_ready_q <= 1'b0;
        end else begin
            pop_ready_q <= oq_next < (COUNT_BITS + 1)'(OQ_DEPTH);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            wr_ptr   <= '0;
            rd_ptr   <= '0;
            done_ptr <= '0;
        end else begin
            if (r2_advance) begin
                wr_ptr <= wr_ptr + 8'd1;
            end
            if (fifo_read) begin
                rd_ptr <= rd_ptr + 8'd1;
            end
            if (q2_valid) begin
                done_ptr <= done_ptr + 8'd1;
            end
        end
    end

    // Read pipeline: FIFO read, record register, position read
    always_ff @(posedge clk) begin
        if (reset) begin
            q1_valid <= 1'b0;
            q2_valid <= 1'b0;
            q3_valid <= 1'b0;
        end else begin
            q1_valid <= fifo_read;
            q2_valid <= q1_valid;
            q3_valid <= q2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_read) begin
            q1_addr <= rd_ptr[6:0];
        end
        if (q1_valid) begin
            q2_addr   <= q1_addr;
            q2_record <= fifo_rd_data[8:0];
        end
        if (q2_valid) begin
            q3_record <= q2_record;
        end
    end

    assign q2_slot = q2_record[8:1];

    // Fill staging
    assign stage_write = !q2_valid && (stage_count != 3'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_head  <= '0;
            stage_tail  <= '0;
            stage_count <= '0;
        end else begin
            stage_count <= stage_next - 3'(stage_write);
            if (ret_valid) begin
                stage_tail <= stage_tail + 2'd1;
            end
            if (stage_write) begin
                stage_head <= stage_head + 2'd1;
            end
        end
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage_bank
        logic push;

        assign push = ret_valid && (stage_tail == 2'(s));

        vsr_ckgate u_ckgate (
            .clk         (clk),
            .enable      (push || reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[s])
        );

        logic [127:0] bank;

        always_ff @(posedge stage_clock[s]) begin
            bank <= ret_data;
        end

        assign stage_data[s] = bank;

        always_ff @(posedge clk) begin
            if (push) begin
                stage_slot[s]  <= fill_slot[ret_entry];
                stage_entry[s] <= ret_entry;
            end
        end
    end

    // Position macro: record reads have the port, fills take the rest
    assign pos_enable = q2_valid || stage_write;
    assign pos_addr   = q2_valid ? q2_slot : stage_slot[stage_head];

    vsr_mem_sp256x128 u_position (
        .clk     (clk),
        .enable  (pos_enable),
        .write   (stage_write),
        .addr    (pos_addr),
        .wr_data (stage_data[stage_head]),
        .rd_data (pos_rd_data)
    );

    assign oq_data_valid = q3_valid;
    assign oq_data_value = pos_rd_data;
    assign oq_data_hint  = q3_record;

    // No set holds one tag in both live ways
    property one_way_per_tag;
        @(posedge clk) disable iff (reset)
        (r2_valid && r2_fresh) |-> !(match0 && match1);
    endproperty

    assert property (one_way_per_tag);

    // A line whose fill is not yet written is protected
    property unwritten_fill_protected;
        @(posedge clk) disable iff (reset)
        (fill_busy[ret_entry] && ret_valid) |-> line_protected[fill_slot[ret_entry]];
    endproperty

    assert property (unwritten_fill_protected);

    // The staging takes every return
    property staging_room;
        @(posedge clk) disable iff (reset)
        ret_valid |-> ((stage_count != 3'(STAGES)) || stage_write);
    endproperty

    assert property (staging_room);

endmodule
