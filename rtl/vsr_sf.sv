// =====================================================================
// vsr_sf.sv : stream fetcher with staged returns and word FIFO
// =====================================================================
module vsr_sf (
    input  logic         clk,
    input  logic         reset,
    input  logic         bin_start,
    input  logic [47:0]  bin_base,
    input  logic [15:0]  bin_beats,
    output logic         req_valid,
    input  logic         req_ready,
    output logic [47:0]  req_addr,
    output logic [3:0]   req_entry,
    input  logic         ret_valid,
    input  logic [3:0]   ret_entry,
    input  logic [127:0] ret_data,
    output logic         word_valid,
    input  logic         word_ready,
    output logic [63:0]  word_data,
    output logic         stream_done
);

    localparam int SLOTS     = 4;
    localparam int SLOT_BITS = $clog2(SLOTS);

    logic [127:0] slot_data    [SLOTS];
    logic [SLOTS-1:0] slot_busy;
    logic [SLOTS-1:0] slot_full;
    logic [SLOTS-1:0] slot_stale;
    logic [SLOT_BITS-1:0] alloc_slot;
    logic [SLOT_BITS-1:0] drain_slot;
    logic         drain_high;
    logic [15:0]  beats_left;
    logic [43:0]  next_beat;
    logic [6:0]   fifo_space;
    logic [6:0]   fifo_words;
    logic [5:0]   fifo_write;
    logic [5:0]   fifo_read;
    logic         read_pending;
    logic [1:0]   out_held;
    logic [63:0]  out_word     [2];
    logic [16:0]  words_left;
    logic         done_q;
    logic         req_valid_q;
    logic [43:0]  req_beat_q;
    logic [SLOT_BITS-1:0] req_slot_q;

    logic         issue;
    logic [SLOTS-1:0] ret_hit;
    logic         drain;
    logic [63:0]  drain_word;
    logic         fifo_held;
    logic         word_pop;
    logic [1:0]   out_count;
    logic [1:0]   out_load;
    logic         read_issue;
    logic [63:0]  fifo_data;
    logic         land_head;
    logic         land_second;

    // Request issue: slot free, two FIFO words reserved
    assign issue = ~bin_start
                 & (beats_left != 16'd0)
                 & ~slot_busy[alloc_slot]
                 & ~slot_full[alloc_slot]
                 & (fifo_space >= 7'd2)
                 & (~req_valid_q | req_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            req_valid_q <= 1'b0;
        end else if (issue) begin
            req_valid_q <= 1'b1;
        end else if (req_ready) begin
            req_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            req_beat_q <= next_beat;
            req_slot_q <= alloc_slot;
        end
    end

    assign req_valid = req_valid_q;
    assign req_addr  = {req_beat_q, 4'b0000};
    assign req_entry = 4'(req_slot_q);

    // Slot state
    // A request still waiting at bin_start keeps its slot busy, so its
    // return is dropped like that of any other request of the old bin.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            ret_hit[s] = ret_valid & (ret_entry == 4'(s));
        end
    end

    assign drain = slot_full[drain_slot];

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_busy  <= '0;
            slot_full  <= '0;
            slot_stale <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (issue && alloc_slot == SLOT_BITS'(s)) begin
                    slot_busy[s] <= 1'b1;
                end else if (ret_hit[s]) begin
                    slot_busy[s] <= 1'b0;
                end
                if (bin_start) begin
                    slot_stale[s] <= slot_busy[s] & ~ret_hit[s];
                end else if (ret_hit[s]) begin
                    slot_stale[s] <= 1'b0;
                end
                if (bin_start) begin
                    slot_full[s] <= 1'b0;
                end else if (ret_hit[s] && !slot_stale[s]) begin
                    slot_full[s] <= 1'b1;
                end else if (drain && drain_high && drain_slot == SLOT_BITS'(s)) begin
                    slot_full[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (ret_hit[s]) begin
                slot_data[s] <= ret_data;
            end
        end
    end

    // Request sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_slot <= '0;
            drain_slot <= '0;
            drain_high <= 1'b0;
            beats_left <= '0;
        end else if (bin_start) begin
            drain_slot <= alloc_slot;
            drain_high <= 1'b0;
            beats_left <= bin_beats;
        end else begin
            if (issue) begin
                alloc_slot <= alloc_slot + 1'b1;
                beats_left <= beats_left - 16'd1;
            end
            if (drain) begin
                drain_high <= ~drain_high;
            end
            if (drain && drain_high) begin
                drain_slot <= drain_slot + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bin_start) begin
            next_beat <= bin_base[47:4];
        end else if (issue) begin
            next_beat <= next_beat + 44'd1;
        end
    end

    // FIFO write in request order, low word first
    assign drain_word = drain_high ? slot_data[drain_slot][127:64] : slot_data[drain_slot][63:0];

    // FIFO read into a two-word output queue
    assign fifo_held  = fifo_words != 7'd0;
    assign word_pop   = out_held[0] & word_ready;
    assign out_count  = 2'(out_held[0]) + 2'(out_held[1]) + 2'(read_pending);
    assign read_issue = fifo_held & ((out_count != 2'd2) | word_pop);

    vsr_mem_rf64x64 u_fifo (
        .clk     (clk),
        .wr_en   (drain),
        .wr_addr (fifo_write),
        .wr_data (drain_word),
        .rd_en   (read_issue),
        .rd_addr (fifo_read),
        .rd_data (fifo_data)
    );

    always_ff @(posedge clk) begin
        if (reset || bin_start) begin
            fifo_space   <= 7'd64;
            fifo_words   <= '0;
            fifo_write   <= '0;
            fifo_read    <= '0;
            read_pending <= 1'b0;
        end else begin
            fifo_space   <= fifo_space - (issue ? 7'd2 : 7'd0) + 7'(read_issue);
            fifo_words   <= fifo_words + 7'(drain) - 7'(read_issue);
            read_pending <= read_issue;
            if (drain) begin
                fifo_write <= fifo_write + 6'd1;
            end
            if (read_issue) begin
                fifo_read <= fifo_read + 6'd1;
            end
        end
    end

    // Output queue
    assign land_head   = read_pending & (~out_held[0] | (word_pop & ~out_held[1]));
    assign land_second = read_pending & ~land_head;

    always_comb begin
        out_load = out_held;
        if (word_pop) begin
            out_load = {1'b0, out_held[1]};
        end
        if (read_pending) begin
            out_load = out_load[0] ? 2'b11 : 2'b01;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || bin_start) begin
            out_held <= '0;
        end else begin
            out_held <= out_load;
        end
    end

    always_ff @(posedge clk) begin
        if (land_head) begin
            out_word[0] <= fifo_data;
        end else if (word_pop) begin
            out_word[0] <= out_word[1];
        end
        if (land_second) begin
            out_word[1] <= fifo_data;
        end
    end

    assign word_valid = out_held[0];
    assign word_data  = out_word[0];

    // End of the bin's stream
    always_ff @(posedge clk) begin
        if (reset) begin
            words_left <= '0;
            done_q     <= 1'b0;
        end else if (bin_start) begin
            words_left <= {bin_beats, 1'b0};
            done_q     <= bin_beats == 16'd0;
        end else if (word_pop) begin
            words_left <= words_left - 17'd1;
            done_q     <= words_left == 17'd1;
        end
    end

    assign stream_done = done_q;

endmodule
