// =====================================================================
// vsr_skip.sv : skip unit walking the slice's share of each draw
// =====================================================================
module vsr_skip (
    input  logic        clk,
    input  logic        reset,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [1:0]  cmd_kind,
    input  logic [23:0] cmd_count,
    input  logic        cmd_index_32,
    input  logic        cmd_stride3,
    input  logic [1:0]  cmd_offset,
    input  logic [1:0]  cmd_first,
    input  logic [47:0] cmd_index_base,
    input  logic [47:0] cmd_pos_base,
    output logic        bin_start,
    output logic [47:0] bin_base,
    output logic [15:0] bin_beats,
    input  logic        code_valid,
    output logic        code_ready,
    input  logic [1:0]  code_kind,
    input  logic [16:0] code_length,
    output logic        vis_valid,
    input  logic        vis_ready,
    output logic [23:0] vis_prim,
    output logic [47:0] vis_index_base,
    output logic        vis_index_32,
    output logic        vis_stride3,
    output logic [1:0]  vis_offset,
    output logic        vis_clear,
    output logic        base_valid,
    input  logic        base_ready,
    output logic [47:0] base_value,
    output logic        prg_valid,
    input  logic        prg_ready,
    output logic [11:0] prg_chunks,
    output logic [5:0]  prg_visible,
    output logic        sts_visible,
    output logic        sts_culled,
    output logic        sts_error
);

    localparam logic [1:0] CMD_BIN_BEGIN = 2'd0;
    localparam logic [1:0] CMD_DRAW      = 2'd1;
    localparam logic [1:0] CMD_BIN_END   = 2'd2;

    localparam logic [1:0] CODE_CULLED   = 2'd0;
    localparam logic [1:0] CODE_VISIBLE  = 2'd1;

    localparam logic [16:0] LONGEST_RUN  = 17'h10000;

    // Chunk numbers within the bin are kept modulo 2^14: every
    // difference taken between them stays below 2^14.

    // Command queue
    logic [1:0]  queue_held;
    logic [1:0]  queue_kind        [2];
    logic [15:0] queue_beats       [2];
    logic [1:0]  queue_first       [2];
    logic        queue_index_32    [2];
    logic        queue_stride3     [2];
    logic [1:0]  queue_offset      [2];
    logic [47:0] queue_index_base  [2];
    logic [47:0] queue_pos_base    [2];
    logic [22:0] queue_share       [2];
    logic [13:0] queue_chunks      [2];
    logic        queue_empty_share [2];

    // Current command
    logic        cur_held;
    logic [1:0]  cur_kind;
    logic [15:0] cur_beats;
    logic [1:0]  cur_first;
    logic        cur_index_32;
    logic        cur_stride3;
    logic [1:0]  cur_offset;
    logic [47:0] cur_index_base;
    logic [47:0] cur_pos_base;
    logic        cur_empty_share;
    logic        cur_clear;
    logic [21:0] share_pos;
    logic [22:0] share_rest;
    logic [18:0] slot_pos;
    logic [13:0] end_chunk;
    logic [5:0]  chunk_visible;

    // Runs
    logic        run_held;
    logic [1:0]  run_kind;
    logic [16:0] run_left;
    logic        run_started;
    logic        next_held;
    logic [1:0]  next_kind;
    logic [16:0] next_left;

    // Bin state
    logic        in_bin;
    logic        failed;
    logic        clear_bin;
    logic [47:0] cleared_base;

    // Progress
    logic [1:0]  event_held;
    logic [13:0] event_end         [2];
    logic [5:0]  event_visible     [2];
    logic [13:0] reported;
    logic        backlog;
    logic        prg_valid_q;
    logic [11:0] prg_chunks_q;
    logic [5:0]  prg_visible_q;

    // Registered outputs
    logic        bin_start_q;
    logic [47:0] bin_base_q;
    logic [15:0] bin_beats_q;
    logic        sts_visible_q;
    logic        sts_culled_q;
    logic        sts_error_q;

    // Command decode
    logic [19:0] full_chunk_sum;
    logic [24:0] chunk_sum;
    logic        owns_partial;
    logic [22:0] new_share;
    logic        cmd_push;
    logic        queue_pop;
    logic        push_to_head;

    // Walk
    logic        cur_draw;
    logic        cur_begin;
    logic        cur_end;
    logic        active;
    logic        walk_ok;
    logic        run_visible;
    logic        run_culled;
    logic        run_bad;
    logic        offer_visible;
    logic        visible_step;
    logic        culled_step;
    logic        step;
    logic        error_found;
    logic        run_open;
    logic        end_error;
    logic [16:0] amount;
    logic [23:0] rest_after;
    logic        run_fits;
    logic        rest_equal;
    logic        draw_end_step;
    logic [21:0] pos_after;
    logic [18:0] slot_after;
    logic        low_carry;
    logic        chunk_cross;
    logic [5:0]  visible_after;
    logic        event_push;
    logic [16:0] left_cut;
    logic [16:0] left_after;
    logic        run_done;
    logic        draw_done;
    logic [13:0] frontier;
    logic        flush_done;
    logic        cur_load;
    logic        clear_step;
    logic        differs_kept;
    logic        differs_cur;
    logic        load_clear;
    logic        code_take;
    logic        run_free;

    // Progress report
    logic        prg_free;
    logic [13:0] head_gap;
    logic [13:0] front_gap;
    logic        head_split;
    logic        front_full;
    logic        flush_report;
    logic        event_pop;
    logic        report;
    logic [11:0] report_chunks;
    logic [5:0]  report_visible;
    logic [13:0] reported_next;

    // Share size of a draw: full chunks owned, then the partial chunk
    assign full_chunk_sum = {1'b0, cmd_count[23:5]} + 20'(2'd3 - cmd_first);
    assign chunk_sum      = {1'b0, cmd_count} + 25'(7'd127 - {cmd_first, 5'b00000});
    assign owns_partial   = (cmd_count[4:0] != 5'd0) & (cmd_count[6:5] == cmd_first);
    assign new_share      = {full_chunk_sum[19:2], owns_partial ? cmd_count[4:0] : 5'd0};

    // Command queue
    assign cmd_ready    = ~queue_held[1];
    assign cmd_push     = cmd_valid & ~queue_held[1];
    assign push_to_head = ~queue_held[0] | (queue_pop & ~queue_held[1]);

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_held <= '0;
        end else if (cmd_push && !queue_pop) begin
            queue_held <= {queue_held[0], 1'b1};
        end else if (queue_pop && !cmd_push) begin
            queue_held <= {1'b0, queue_held[1]};
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (cmd_push && (e == 0) == push_to_head) begin
                queue_kind[e]        <= cmd_kind;
                queue_beats[e]       <= cmd_count[15:0];
                queue_first[e]       <= cmd_first;
                queue_index_32[e]    <= cmd_index_32;
                queue_stride3[e]     <= cmd_stride3;
                queue_offset[e]      <= cmd_offset;
                queue_index_base[e]  <= cmd_index_base;
                queue_pos_base[e]    <= cmd_pos_base;
                queue_share[e]       <= new_share;
                queue_chunks[e]      <= chunk_sum[20:7];
                queue_empty_share[e] <= chunk_sum[24:7] == 18'd0;
            end else if (e == 0 && queue_pop) begin
                queue_kind[e]        <= queue_kind[1];
                queue_beats[e]       <= queue_beats[1];
                queue_first[e]       <= queue_first[1];
                queue_index_32[e]    <= queue_index_32[1];
                queue_stride3[e]     <= queue_stride3[1];
                queue_offset[e]      <= queue_offset[1];
                queue_index_base[e]  <= queue_index_base[1];
                queue_pos_base[e]    <= queue_pos_base[1];
                queue_share[e]       <= queue_share[1];
                queue_chunks[e]      <= queue_chunks[1];
                queue_empty_share[e] <= queue_empty_share[1];
            end
        end
    end

    // Step conditions
    assign cur_draw  = cur_held & (cur_kind == CMD_DRAW);
    assign cur_begin = cur_held & (cur_kind == CMD_BIN_BEGIN);
    assign cur_end   = cur_held & (cur_kind == CMD_BIN_END);
    assign active    = cur_draw & ~cur_empty_share;
    assign walk_ok   = ~event_held[1] & ~backlog;

    assign run_visible = run_held & (run_kind == CODE_VISIBLE);
    assign run_culled  = run_held & (run_kind == CODE_CULLED);
    assign run_bad     = run_held & run_kind[1];

    assign offer_visible = active & ~failed & run_visible & walk_ok;
    assign vis_valid     = offer_visible & (~cur_clear | base_ready);
    assign base_valid    = offer_visible & cur_clear & vis_ready;
    assign visible_step  = vis_valid & vis_ready;
    assign culled_step   = active & walk_ok & (failed | run_culled);
    assign step          = visible_step | culled_step;
    assign error_found   = active & ~failed & run_bad;

    // Step arithmetic, all from registers
    // After an error the rest of the share is passed as culled runs of
    // the longest length, which bounds the chunks closed in one cycle.
    always_comb begin
        if (failed) begin
            amount = LONGEST_RUN;
        end else if (run_visible) begin
            amount = 17'd1;
        end else begin
            amount = run_left;
        end
    end

    assign rest_after    = {1'b0, share_rest} - {7'b0, amount};
    assign run_fits      = ~rest_after[23];
    assign rest_equal    = share_rest == {6'b0, amount};
    assign draw_end_step = ~run_fits | rest_equal;
    assign pos_after     = share_pos + {5'b0, amount};
    assign slot_after    = slot_pos + {2'b0, amount};
    assign low_carry     = {1'b0, slot_pos[4:0]} + {1'b0, amount[4:0]} >= 6'd32;
    assign chunk_cross   = low_carry | (|amount[16:5]) | draw_end_step;
    assign visible_after = chunk_visible + 6'(visible_step);
    assign event_push    = step & chunk_cross & (visible_after != 6'd0);

    assign left_cut   = run_visible ? 17'd1 : share_rest[16:0];
    assign left_after = run_left - left_cut;
    assign run_done   = visible_step ? (run_left == 17'd1) : (culled_step & ~failed & run_fits);
    assign draw_done  = cur_draw & (cur_empty_share | (step & draw_end_step));

    // Bin end: an open run is an error, then every chunk is reported
    assign frontier   = slot_pos[18:5];
    assign run_open   = run_held & run_started & ~failed;
    assign end_error  = cur_end & run_open;
    assign flush_done = cur_end & ~run_open & ~event_held[0] & (frontier == reported);

    assign cur_load  = ~cur_held | draw_done | flush_done;
    assign queue_pop = cur_load & queue_held[0];

    // Clear rule
    assign clear_step   = visible_step & cur_clear;
    assign differs_kept = queue_pos_base[0] != cleared_base;
    assign differs_cur  = queue_pos_base[0] != cur_pos_base;
    assign load_clear   = clear_step ? differs_cur : (clear_bin | differs_kept);

    always_ff @(posedge clk) begin
        if (reset) begin
            cur_held <= 1'b0;
            cur_kind <= CMD_BIN_BEGIN;
        end else if (cur_begin) begin
            cur_held <= 1'b0;
        end else if (cur_load) begin
            cur_held <= queue_held[0];
            cur_kind <= queue_kind[0];
        end
    end

    always_ff @(posedge clk) begin
        if (cur_load) begin
            cur_beats       <= queue_beats[0];
            cur_first       <= queue_first[0];
            cur_index_32    <= queue_index_32[0];
            cur_stride3     <= queue_stride3[0];
            cur_offset      <= queue_offset[0];
            cur_index_base  <= queue_index_base[0];
            cur_pos_base    <= queue_pos_base[0];
            cur_empty_share <= queue_empty_share[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cur_clear    <= 1'b0;
            clear_bin    <= 1'b1;
            cleared_base <= '0;
        end else begin
            if (cur_begin) begin
                clear_bin <= 1'b1;
            end else if (clear_step) begin
                clear_bin <= 1'b0;
            end
            if (clear_step) begin
                cleared_base <= cur_pos_base;
            end
            if (cur_load) begin
                cur_clear <= load_clear;
            end else if (clear_step) begin
                cur_clear <= 1'b0;
            end
        end
    end

    // Walk position
    always_ff @(posedge clk) begin
        if (reset || cur_begin) begin
            share_pos     <= '0;
            share_rest    <= '0;
            slot_pos      <= '0;
            end_chunk     <= '0;
            chunk_visible <= '0;
        end else begin
            if (step && draw_end_step) begin
                slot_pos <= {end_chunk, 5'b00000};
            end else if (step) begin
                slot_pos <= slot_after;
            end
            if (cur_load && queue_held[0] && queue_kind[0] == CMD_DRAW) begin
                share_pos  <= '0;
                share_rest <= queue_share[0];
                end_chunk  <= end_chunk + queue_chunks[0];
            end else if (step) begin
                share_pos  <= pos_after;
                share_rest <= rest_after[22:0];
            end
            if (step && chunk_cross) begin
                chunk_visible <= '0;
            end else if (step) begin
                chunk_visible <= visible_after;
            end
        end
    end

    // Run codes: one held ahead of the current run
    assign code_ready = in_bin & ~failed & ~next_held & ~run_bad & ~bin_start_q;
    assign code_take  = code_valid & code_ready;
    assign run_free   = ~run_held | run_done;

    always_ff @(posedge clk) begin
        if (reset || cur_begin || failed || error_found || end_error) begin
            run_held  <= 1'b0;
            next_held <= 1'b0;
        end else if (run_free) begin
            run_held  <= next_held | code_take;
            next_held <= 1'b0;
        end else if (code_take) begin
            next_held <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (run_free && next_held) begin
            run_kind    <= next_kind;
            run_left    <= next_left;
            run_started <= 1'b0;
        end else if (run_free) begin
            run_kind    <= code_kind;
            run_left    <= code_length;
            run_started <= 1'b0;
        end else if (step) begin
            run_left    <= left_after;
            run_started <= 1'b1;
        end
        if (code_take && !run_free) begin
            next_kind <= code_kind;
            next_left <= code_length;
        end
    end

    // Bin state
    always_ff @(posedge clk) begin
        if (reset) begin
            in_bin <= 1'b0;
            failed <= 1'b0;
        end else if (cur_begin) begin
            in_bin <= 1'b1;
            failed <= 1'b0;
        end else begin
            if (flush_done) begin
                in_bin <= 1'b0;
            end
            if (error_found || end_error) begin
                failed <= 1'b1;
            end
        end
    end

    // Closed chunks with visible primitives
    assign prg_free   = ~prg_valid_q | prg_ready;
    assign head_gap   = event_end[0] - reported;
    assign front_gap  = frontier - reported;
    assign head_split = |head_gap[13:12];
    assign front_full = (|front_gap[13:12]) | (&front_gap[11:0]);
    // Empty chunks are also reported while no command is held. The merge
    // keeps a bounded queue of commands, so a run of empty chunks held back
    // across many draws would stop the broadcast that this unit waits for.
    assign flush_report = (cur_end | ~cur_held) & (front_gap != 14'd0);
    assign event_pop  = prg_free & event_held[0] & ~head_split;

    always_ff @(posedge clk) begin
        if (reset || cur_begin) begin
            event_held <= '0;
        end else if (event_push && !event_pop) begin
            event_held <= {event_held[0], 1'b1};
        end else if (event_pop && !event_push) begin
            event_held <= {1'b0, event_held[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (event_push && (!event_held[0] || (event_pop && !event_held[1]))) begin
            event_end[0]     <= frontier + 14'd1;
            event_visible[0] <= visible_after;
        end else if (event_pop) begin
            event_end[0]     <= event_end[1];
            event_visible[0] <= event_visible[1];
        end
        if (event_push) begin
            event_end[1]     <= frontier + 14'd1;
            event_visible[1] <= visible_after;
        end
    end

    // Progress reports: runs of empty chunks merged, at most 4095
    always_comb begin
        report         = 1'b0;
        report_chunks  = 12'd4095;
        report_visible = '0;
        reported_next  = reported;
        if (event_held[0] && head_split) begin
            report        = 1'b1;
            reported_next = reported + 14'd4095;
        end else if (event_held[0]) begin
            report         = 1'b1;
            report_chunks  = head_gap[11:0];
            report_visible = event_visible[0];
            reported_next  = event_end[0];
        end else if (front_full) begin
            report        = 1'b1;
            reported_next = reported + 14'd4095;
        end else if (flush_report) begin
            report        = 1'b1;
            report_chunks = front_gap[11:0];
            reported_next = frontier;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || cur_begin) begin
            reported <= '0;
            backlog  <= 1'b0;
        end else begin
            if (prg_free) begin
                reported <= reported_next;
            end
            backlog <= |front_gap[13:12];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prg_valid_q <= 1'b0;
        end else if (prg_free) begin
            prg_valid_q <= report;
        end
    end

    always_ff @(posedge clk) begin
        if (prg_free && report) begin
            prg_chunks_q  <= report_chunks;
            prg_visible_q <= report_visible;
        end
    end

    // Bin start and status pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            bin_start_q   <= 1'b0;
            sts_visible_q <= 1'b0;
            sts_culled_q  <= 1'b0;
            sts_error_q   <= 1'b0;
        end else begin
            bin_start_q   <= cur_begin;
            sts_visible_q <= visible_step;
            sts_culled_q  <= culled_step & ~failed & ~run_started;
            sts_error_q   <= error_found | end_error;
        end
    end

    always_ff @(posedge clk) begin
        if (cur_begin) begin
            bin_base_q  <= cur_index_base;
            bin_beats_q <= cur_beats;
        end
    end

    // Outputs
    assign bin_start      = bin_start_q;
    assign bin_base       = bin_base_q;
    assign bin_beats      = bin_beats_q;
    assign vis_prim       = {share_pos[21:5], cur_first, share_pos[4:0]};
    assign vis_index_base = cur_index_base;
    assign vis_index_32   = cur_index_32;
    assign vis_stride3    = cur_stride3;
    assign vis_offset     = cur_offset;
    assign vis_clear      = cur_clear;
    assign base_value     = cur_pos_base;
    assign prg_valid      = prg_valid_q;
    assign prg_chunks     = prg_chunks_q;
    assign prg_visible    = prg_visible_q;
    assign sts_visible    = sts_visible_q;
    assign sts_culled     = sts_culled_q;
    assign sts_error      = sts_error_q;

endmodule
