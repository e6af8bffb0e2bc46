// =====================================================================
// vsr_mrg.sv : draw-order merge with reorder buffer
// =====================================================================
module vsr_mrg (
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,
    input  logic              cmd_valid,
    output logic              cmd_ready,
    input  logic [1:0]        cmd_kind,
    input  logic [15:0]       cmd_id,
    input  logic [23:0]       cmd_count,
    output logic              cmd_done,
    input  logic [3:0]        rec_valid,
    output logic [3:0]        rec_ready,
    input  logic [3:0][127:0] rec_data,
    input  logic [3:0][8:0]   rec_hint,
    input  logic [3:0]        prg_valid,
    output logic [3:0]        prg_ready,
    input  logic [3:0][11:0]  prg_chunks,
    input  logic [3:0][5:0]   prg_visible,
    output logic              prim_valid,
    input  logic              prim_ready,
    output logic [127:0]      prim_record,
    output logic [15:0]       prim_hint,
    output logic [7:0]        rob_count
);

    localparam logic [1:0] KIND_DRAW     = 2'd1;
    localparam logic [1:0] KIND_BIN_END  = 2'd2;
    localparam int         COMMAND_DEPTH = 48;
    localparam int         POINTER_BITS  = $clog2(COMMAND_DEPTH);
    localparam int         POINTER_LAST  = COMMAND_DEPTH - 1;
    localparam int         TASK_DEPTH    = 4;
    localparam int         WAIT_DEPTH    = 4;
    localparam int         WAIT_BITS     = $clog2(WAIT_DEPTH);

    logic              ports_open;

    // command queue
    logic              command_push;
    logic              command_pop;
    logic              store_pop;
    logic [19:0]       command_chunks;
    logic [19:0]       command_end;
    logic [19:0]       tail_chunk;
    logic [POINTER_BITS-1:0] command_write_pointer;
    logic [POINTER_BITS-1:0] command_read_pointer;
    logic [POINTER_BITS:0]   command_fill;
    logic                    command_full;
    logic [1:0]        command_kind_store [COMMAND_DEPTH];
    logic [2:0]        command_tag_store  [COMMAND_DEPTH];
    logic [19:0]       command_end_store  [COMMAND_DEPTH];

    // oldest two commands
    logic              head_valid;
    logic              head_load;
    logic [1:0]        head_kind;
    logic [2:0]        head_tag;
    logic [19:0]       head_end;
    logic              next_valid;
    logic              next_load;
    logic [1:0]        next_kind;
    logic [2:0]        next_tag;
    logic [19:0]       next_end;
    logic              head_is_draw;
    logic              next_is_draw;
    logic              bin_close;
    logic [19:0]       accept_limit;

    // ends of the bins whose BIN_END the merge holds
    logic              end_push;
    logic [1:0]        ends_held;
    logic [1:0]        ends_after_close;
    logic [19:0]       first_bin_end;
    logic [19:0]       second_bin_end;

    // progress report buffers
    logic [3:0]        progress_arrive;
    logic [3:0]        progress_take;
    logic [3:0]        progress_valid;
    logic [3:0][11:0]  progress_chunks;
    logic [3:0][11:0]  progress_step;
    logic [3:0][5:0]   progress_visible;
    logic [3:0][11:0]  arriving_step;

    // progress state of each slice
    logic [3:0][17:0]  known_end;
    logic [3:0][17:0]  open_chunk;
    logic [3:0]        visible_pending;
    logic [3:0][5:0]   visible_count;
    logic [3:0][17:0]  report_end;
    logic [3:0][17:0]  report_open;
    logic [3:0]        within_limit;

    // chunk scheduler
    logic [3:0]        before_head;
    logic [3:0]        before_next;
    logic [3:0][3:0]   precedes;
    logic [3:0]        lowest;
    logic [1:0]        lowest_slice;
    logic [5:0]        lowest_count;
    logic              lowest_known;
    logic              head_passed;
    logic              schedule_blocked;
    logic              chunk_emit;
    logic              draw_finish;
    logic [3:0]        chunk_clear;
    logic              draw_has_task;
    logic              pending_valid;
    logic [1:0]        pending_slice;
    logic [5:0]        pending_count;
    logic              pending_first;
    logic [2:0]        pending_tag;

    // task queue
    logic              task_push;
    logic              task_pop;
    logic [1:0]        task_write_pointer;
    logic [1:0]        task_read_pointer;
    logic [2:0]        task_fill;
    logic [1:0]        task_slice_store [TASK_DEPTH];
    logic [5:0]        task_count_store [TASK_DEPTH];
    logic              task_first_store [TASK_DEPTH];
    logic              task_last_store  [TASK_DEPTH];
    logic [2:0]        task_tag_store   [TASK_DEPTH];

    // active task
    logic              active_valid;
    logic              active_load;
    logic [1:0]        active_slice;
    logic [5:0]        active_left;
    logic              active_first;
    logic              active_last;
    logic [2:0]        active_tag;

    // record input buffers
    logic [3:0]        record_arrive;
    logic [3:0]        input_take;
    logic [3:0]        input_valid;
    logic [3:0][127:0] input_data;
    logic [3:0][8:0]   input_hint;
    logic [3:0]        input_second_valid;
    logic [3:0][127:0] input_second_data;
    logic [3:0][8:0]   input_second_hint;

    // reorder queues
    logic [3:0][4:0]   queue_head;
    logic [3:0][4:0]   queue_tail;
    logic [3:0][5:0]   queue_fill;
    logic [3:0]        write_candidate;
    logic [1:0]        write_turn;
    logic [1:0]        write_slice;
    logic              queue_write;
    logic [6:0]        write_address;
    logic [8:0]        write_hint;
    logic [127:0]      write_record;
    logic              read_enable;
    logic [6:0]        read_address;
    logic [63:0]       rob_low;
    logic [63:0]       rob_high;
    logic [127:0]      hint_enable;
    logic [8:0]        hint_value [128];

    // record selection
    logic              use_queue;
    logic              source_ready;
    logic              record_room;
    logic              record_take;
    logic              take_last;
    logic [3:0]        bypass_take;

    // output pipeline
    logic              stage_valid;
    logic              stage_from_queue;
    logic [127:0]      stage_data;
    logic [15:0]       stage_hint;
    logic [127:0]      stage_record;
    logic [1:0]        pipe_fill;
    logic              output_valid;
    logic [127:0]      output_record;
    logic [15:0]       output_hint;
    logic              output_pop;
    logic              output_load;
    logic [1:0]        buffer_fill;
    logic              buffer_write_pointer;
    logic              buffer_read_pointer;
    logic              buffer_write;
    logic              buffer_read;
    logic [127:0]      buffer_record [2];
    logic [15:0]       buffer_hint   [2];
    logic [7:0]        rob_total;

    // ports closed in reset

    always_ff @(posedge clk) begin
        if (reset) begin
            ports_open <= 1'b0;
        end else begin
            ports_open <= 1'b1;
        end
    end

    // command queue

    // The merge holds the BIN_END of at most two bins, so that the end of
    // the bin that it merges and of the one after are both known.
    assign command_full   = command_fill == (POINTER_BITS + 1)'(COMMAND_DEPTH);
    assign cmd_ready      = ports_open && !command_full && ends_held != 2'd2;
    assign command_push   = cmd_valid && cmd_ready;
    assign command_chunks = {1'b0, cmd_count[23:5]} + {19'd0, |cmd_count[4:0]};
    assign command_end    = tail_chunk + command_chunks;
    assign store_pop      = next_load && command_fill != '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            tail_chunk            <= '0;
            command_write_pointer <= '0;
            command_read_pointer  <= '0;
            command_fill          <= '0;
        end else begin
            if (command_push && command_write_pointer == POINTER_BITS'(POINTER_LAST)) begin
                command_write_pointer <= '0;
            end else if (command_push) begin
                command_write_pointer <= command_write_pointer + 1'b1;
            end
            if (command_push && cmd_kind == KIND_DRAW) begin
                tail_chunk <= command_end;
            end else if (command_push) begin
                tail_chunk <= '0;
            end
            if (store_pop && command_read_pointer == POINTER_BITS'(POINTER_LAST)) begin
                command_read_pointer <= '0;
            end else if (store_pop) begin
                command_read_pointer <= command_read_pointer + 1'b1;
            end
            if (command_push && !store_pop) begin
                command_fill <= command_fill + 1'b1;
            end else if (store_pop && !command_push) begin
                command_fill <= command_fill - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_push) begin
            command_kind_store[command_write_pointer] <= cmd_kind;
            command_tag_store[command_write_pointer]  <= cmd_id[2:0];
            command_end_store[command_write_pointer]  <= command_end;
        end
    end

    // oldest two commands
    assign head_load = !head_valid || command_pop;
    assign next_load = !next_valid || head_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            head_kind  <= '0;
            next_valid <= 1'b0;
            next_kind  <= '0;
        end else begin
            if (head_load) begin
                head_valid <= next_valid;
                head_kind  <= next_kind;
            end
            if (store_pop) begin
                next_valid <= 1'b1;
                next_kind  <= command_kind_store[command_read_pointer];
            end else if (next_load) begin
                next_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_tag <= next_tag;
            head_end <= next_end;
        end
        if (store_pop) begin
            next_tag <= command_tag_store[command_read_pointer];
            next_end <= command_end_store[command_read_pointer];
        end
    end

    assign head_is_draw = head_valid && head_kind == KIND_DRAW;
    assign next_is_draw = next_valid && next_kind == KIND_DRAW;
    assign bin_close    = head_valid && head_kind == KIND_BIN_END;

    // Reports are taken only up to the end of the bin that the merge
    // visits: the end of its last draw once its BIN_END is held, else the
    // end of the newest draw taken. A report of the next bin starts at or
    // beyond that end, so it never mixes with the numbering of this one,
    // and it waits until the bin closes.
    assign end_push         = command_push && cmd_kind == KIND_BIN_END;
    assign ends_after_close = ends_held - {1'b0, bin_close};

    always_ff @(posedge clk) begin
        if (reset) begin
            ends_held <= 2'd0;
        end else begin
            ends_held <= ends_after_close + {1'b0, end_push};
        end
    end

    always_ff @(posedge clk) begin
        if (end_push && ends_after_close == 2'd0) begin
            first_bin_end <= tail_chunk;
        end else if (bin_close) begin
            first_bin_end <= second_bin_end;
        end
        if (end_push && ends_after_close == 2'd1) begin
            second_bin_end <= tail_chunk;
        end
    end

    always_comb begin
        if (bin_close) begin
            accept_limit = '0;
        end else if (ends_held != 2'd0) begin
            accept_limit = first_bin_end;
        end else begin
            accept_limit = tail_chunk;
        end
    end

    // progress report buffers
    // Each slice's reports wait in a queue of WAIT_DEPTH entries behind the
    // head register that the scheduler reads, so that a slice can close
    // chunks as far ahead of the merge as one L2 round trip for the index
    // and one for the position of its records take.

    for (genvar slice = 0; slice < 4; slice++) begin : g_progress
        logic [WAIT_BITS-1:0] wait_write_pointer;
        logic [WAIT_BITS-1:0] wait_read_pointer;
        logic [WAIT_BITS:0]   wait_fill;
        logic                 wait_empty;
        logic                 report_load;
        logic                 wait_push;
        logic                 wait_pop;
        logic [11:0]          wait_chunks_store  [WAIT_DEPTH];
        logic [5:0]           wait_visible_store [WAIT_DEPTH];
        logic [11:0]          wait_chunks;
        logic [5:0]           wait_visible;

        assign wait_empty             = wait_fill == '0;
        assign prg_ready[slice]       = ports_open && !wait_fill[WAIT_BITS];
        assign progress_arrive[slice] = prg_valid[slice] && prg_ready[slice];
        assign arriving_step[slice]   = prg_chunks[slice] - {11'd0, prg_visible[slice] != 6'd0};
        assign report_load              = progress_take[slice] || !progress_valid[slice];
        assign wait_pop               = report_load && !wait_empty;
        assign wait_push              = progress_arrive[slice] && !(report_load && wait_empty);
        assign wait_chunks            = wait_chunks_store[wait_read_pointer];
        assign wait_visible           = wait_visible_store[wait_read_pointer];

        always_ff @(posedge clk) begin
            if (reset) begin
                progress_valid[slice] <= 1'b0;
                wait_write_pointer    <= '0;
                wait_read_pointer     <= '0;
                wait_fill             <= '0;
            end else begin
                progress_valid[slice] <= !wait_empty || progress_arrive[slice] || (progress_valid[slice] && !progress_take[slice]);
                if (wait_push) begin
                    wait_write_pointer <= wait_write_pointer + 1'b1;
                end
                if (wait_pop) begin
                    wait_read_pointer <= wait_read_pointer + 1'b1;
                end
                if (wait_push && !wait_pop) begin
                    wait_fill <= wait_fill + 1'b1;
                end else if (wait_pop && !wait_push) begin
                    wait_fill <= wait_fill - 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (wait_push) begin
                wait_chunks_store[wait_write_pointer]  <= prg_chunks[slice];
                wait_visible_store[wait_write_pointer] <= prg_visible[slice];
            end
        end

        always_ff @(posedge clk) begin
            if (wait_pop) begin
                progress_chunks[slice]  <= wait_chunks;
                progress_step[slice]    <= wait_chunks - {11'd0, wait_visible != 6'd0};
                progress_visible[slice] <= wait_visible;
            end else if (report_load) begin
                progress_chunks[slice]  <= prg_chunks[slice];
                progress_step[slice]    <= arriving_step[slice];
                progress_visible[slice] <= prg_visible[slice];
            end
        end
    end

    // progress state of each slice

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            report_end[slice]    = known_end[slice] + {6'd0, progress_chunks[slice]};
            report_open[slice]   = known_end[slice] + {6'd0, progress_step[slice]};
            within_limit[slice]  = {known_end[slice], 2'(slice)} < accept_limit;
            progress_take[slice] = progress_valid[slice] && within_limit[slice] && (!visible_pending[slice] || chunk_clear[slice]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            known_end       <= '0;
            open_chunk      <= '0;
            visible_pending <= '0;
            visible_count   <= '0;
        end else if (bin_close) begin
            known_end       <= '0;
            open_chunk      <= '0;
            visible_pending <= '0;
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                if (progress_take[slice]) begin
                    known_end[slice]       <= report_end[slice];
                    open_chunk[slice]      <= report_open[slice];
                    visible_pending[slice] <= progress_visible[slice] != 6'd0;
                    visible_count[slice]   <= progress_visible[slice];
                end else if (chunk_clear[slice]) begin
                    open_chunk[slice]      <= known_end[slice];
                    visible_pending[slice] <= 1'b0;
                end
            end
        end
    end

    // chunk scheduler

    // The first global chunk of slice i not known to be empty is
    // 4 x open_chunk + i; the lowest of the four is the next chunk to visit.
    always_comb begin
        precedes = '0;
        for (int slice = 0; slice < 4; slice++) begin
            before_head[slice] = {open_chunk[slice], 2'(slice)} < head_end;
            before_next[slice] = {open_chunk[slice], 2'(slice)} < next_end;
            for (int other = slice + 1; other < 4; other++) begin
                precedes[slice][other] = open_chunk[slice] <= open_chunk[other];
            end
        end
        for (int slice = 0; slice < 4; slice++) begin
            lowest[slice] = 1'b1;
            for (int other = 0; other < 4; other++) begin
                if (other > slice) begin
                    lowest[slice] = lowest[slice] && precedes[slice][other];
                end else if (other < slice) begin
                    lowest[slice] = lowest[slice] && !precedes[other][slice];
                end
            end
        end
    end

    always_comb begin
        lowest_slice = 2'd0;
        lowest_count = visible_count[0];
        for (int slice = 1; slice < 4; slice++) begin
            if (lowest[slice]) begin
                lowest_slice = 2'(slice);
                lowest_count = visible_count[slice];
            end
        end
    end

    assign lowest_known     = |(lowest & visible_pending);
    assign head_passed      = !(|before_head);
    assign schedule_blocked = pending_valid && task_fill[2];
    assign draw_finish      = head_is_draw && head_passed && !schedule_blocked;
    assign chunk_emit       = head_is_draw && lowest_known && !schedule_blocked && (!head_passed || (next_is_draw && |before_next));
    assign chunk_clear      = lowest & {4{chunk_emit}};
    assign command_pop      = draw_finish || (head_valid && !head_is_draw);
    assign task_push        = pending_valid && (chunk_emit || draw_finish);

    // The newest non-empty chunk waits here until the next one of its draw
    // is found or the draw ends, which decides its last-in-draw flag.
    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            draw_has_task <= 1'b0;
            cmd_done      <= 1'b0;
        end else begin
            if (chunk_emit) begin
                pending_valid <= 1'b1;
            end else if (draw_finish) begin
                pending_valid <= 1'b0;
            end
            if (draw_finish) begin
                draw_has_task <= chunk_emit;
            end else if (chunk_emit) begin
                draw_has_task <= 1'b1;
            end
            cmd_done <= command_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (chunk_emit) begin
            pending_slice <= lowest_slice;
            pending_count <= lowest_count;
            pending_first <= head_passed || !draw_has_task;
            pending_tag   <= head_passed ? next_tag : head_tag;
        end
    end

    // task queue

    assign task_pop = active_load && task_fill != 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            task_write_pointer <= '0;
            task_read_pointer  <= '0;
            task_fill          <= '0;
        end else begin
            if (task_push) begin
                task_write_pointer <= task_write_pointer + 2'd1;
            end
            if (task_pop) begin
                task_read_pointer <= task_read_pointer + 2'd1;
            end
            if (task_push && !task_pop) begin
                task_fill <= task_fill + 3'd1;
            end else if (task_pop && !task_push) begin
                task_fill <= task_fill - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (task_push) begin
            task_slice_store[task_write_pointer] <= pending_slice;
            task_count_store[task_write_pointer] <= pending_count;
            task_first_store[task_write_pointer] <= pending_first;
            task_last_store[task_write_pointer]  <= draw_finish;
            task_tag_store[task_write_pointer]   <= pending_tag;
        end
    end

    // active task

    assign take_last   = record_take && active_left == 6'd1;
    assign active_load = !active_valid || take_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_valid <= 1'b0;
            active_slice <= '0;
            active_left  <= '0;
        end else if (task_pop) begin
            active_valid <= 1'b1;
            active_slice <= task_slice_store[task_read_pointer];
            active_left  <= task_count_store[task_read_pointer];
        end else if (active_load) begin
            active_valid <= 1'b0;
        end else if (record_take) begin
            active_left  <= active_left - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (task_pop) begin
            active_first <= task_first_store[task_read_pointer];
            active_last  <= task_last_store[task_read_pointer];
            active_tag   <= task_tag_store[task_read_pointer];
        end else if (record_take) begin
            active_first <= 1'b0;
        end
    end

    // record input buffers

    assign rec_ready     = {4{ports_open}} & ~input_second_valid;
    assign record_arrive = rec_valid & rec_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid        <= '0;
            input_second_valid <= '0;
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                input_valid[slice]        <= input_second_valid[slice] || record_arrive[slice] || (input_valid[slice] && !input_take[slice]);
                input_second_valid[slice] <= (input_second_valid[slice] || record_arrive[slice]) && input_valid[slice] && !input_take[slice];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slice = 0; slice < 4; slice++) begin
            if ((input_take[slice] || !input_valid[slice]) && input_second_valid[slice]) begin
                input_data[slice] <= input_second_data[slice];
                input_hint[slice] <= input_second_hint[slice];
            end else if (input_take[slice] || !input_valid[slice]) begin
                input_data[slice] <= rec_data[slice];
                input_hint[slice] <= rec_hint[slice];
            end
            if (record_arrive[slice]) begin
                input_second_data[slice] <= rec_data[slice];
                input_second_hint[slice] <= rec_hint[slice];
            end
        end
    end

    // record selection

    assign use_queue    = queue_fill[active_slice] != 6'd0;
    assign source_ready = use_queue || input_valid[active_slice];
    assign record_room  = pipe_fill != 2'd3;
    assign record_take  = active_valid && source_ready && record_room;
    assign read_enable  = record_take && use_queue;
    assign read_address = {active_slice, queue_head[active_slice]};

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            bypass_take[slice] = record_take && !use_queue && active_slice == 2'(slice);
            input_take[slice]  = bypass_take[slice] || (queue_write && write_slice == 2'(slice));
        end
    end

    // reorder queues

    // The active slice keeps its records in its input buffer while its
    // queue is empty, so they bypass the macros.
    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            write_candidate[slice] = input_valid[slice] && queue_fill[slice] != 6'd32 && !(active_valid && active_slice == 2'(slice) && queue_fill[slice] == 6'd0);
        end
    end

    always_comb begin
        write_slice = write_turn;
        for (int offset = 3; offset >= 0; offset--) begin
            if (write_candidate[write_turn + 2'(offset)]) begin
                write_slice = write_turn + 2'(offset);
            end
        end
    end

    assign queue_write   = |write_candidate;
    assign write_address = {write_slice, queue_tail[write_slice]};
    assign write_record  = input_data[write_slice];
    assign write_hint    = input_hint[write_slice];

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_fill <= '0;
            write_turn <= '0;
            rob_total  <= '0;
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                if (queue_write && write_slice == 2'(slice)) begin
                    queue_tail[slice] <= queue_tail[slice] + 5'd1;
                end
                if (read_enable && active_slice == 2'(slice)) begin
                    queue_head[slice] <= queue_head[slice] + 5'd1;
                end
                if (queue_write && write_slice == 2'(slice) && !(read_enable && active_slice == 2'(slice))) begin
                    queue_fill[slice] <= queue_fill[slice] + 6'd1;
                end else if (read_enable && active_slice == 2'(slice) && !(queue_write && write_slice == 2'(slice))) begin
                    queue_fill[slice] <= queue_fill[slice] - 6'd1;
                end
            end
            if (queue_write) begin
                write_turn <= write_slice + 2'd1;
            end
            if (queue_write && !read_enable) begin
                rob_total <= rob_total + 8'd1;
            end else if (read_enable && !queue_write) begin
                rob_total <= rob_total - 8'd1;
            end
        end
    end

    assign rob_count = rob_total;

    vsr_mem_rf128x64 u_rob_low (
        .clk     (clk),
        .wr_en   (queue_write),
        .wr_addr (write_address),
        .wr_data (write_record[63:0]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (rob_low)
    );

    vsr_mem_rf128x64 u_rob_high (
        .clk     (clk),
        .wr_en   (queue_write),
        .wr_addr (write_address),
        .wr_data (write_record[127:64]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (rob_high)
    );

    // reorder hints
    always_comb begin
        for (int entry = 0; entry < 128; entry++) begin
            hint_enable[entry] = (queue_write && write_address == 7'(entry)) || reset;
        end
    end

    for (genvar entry = 0; entry < 128; entry++) begin : g_hint
        logic       hint_clock;
        logic [8:0] hint_entry;

        vsr_ckgate u_hint_gate (
            .clk         (clk),
            .enable      (hint_enable[entry]),
            .test_enable (test_enable),
            .gated_clk   (hint_clock)
        );

        always_ff @(posedge hint_clock) begin
            hint_entry <= write_hint;
        end

        assign hint_value[entry] = hint_entry;
    end

    // output pipeline

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= record_take;
        end
    end

    always_ff @(posedge clk) begin
        if (record_take) begin
            stage_from_queue  <= use_queue;
            stage_data        <= input_data[active_slice];
            stage_hint[15:14] <= active_slice;
            stage_hint[4]     <= active_first;
            stage_hint[3]     <= active_last && active_left == 6'd1;
            stage_hint[2:0]   <= active_tag;
        end
        if (record_take && use_queue) begin
            stage_hint[13:5] <= hint_value[read_address];
        end else if (record_take) begin
            stage_hint[13:5] <= input_hint[active_slice];
        end
    end

    assign stage_record = stage_from_queue ? {rob_high, rob_low} : stage_data;

    // prim_ready reaches only the load enables of the output register and
    // the buffer behind it; three places cover the two-cycle credit loop.
    assign output_pop   = output_valid && prim_ready;
    assign output_load  = !output_valid || output_pop;
    assign buffer_read  = output_load && buffer_fill != 2'd0;
    assign buffer_write = stage_valid && !(output_load && buffer_fill == 2'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            pipe_fill            <= '0;
            output_valid         <= 1'b0;
            buffer_fill          <= '0;
            buffer_write_pointer <= 1'b0;
            buffer_read_pointer  <= 1'b0;
        end else begin
            if (record_take && !output_pop) begin
                pipe_fill <= pipe_fill + 2'd1;
            end else if (output_pop && !record_take) begin
                pipe_fill <= pipe_fill - 2'd1;
            end
            if (output_load) begin
                output_valid <= buffer_fill != 2'd0 || stage_valid;
            end
            if (buffer_write) begin
                buffer_write_pointer <= !buffer_write_pointer;
            end
            if (buffer_read) begin
                buffer_read_pointer <= !buffer_read_pointer;
            end
            if (buffer_write && !buffer_read) begin
                buffer_fill <= buffer_fill + 2'd1;
            end else if (buffer_read && !buffer_write) begin
                buffer_fill <= buffer_fill - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_read) begin
            output_record <= buffer_record[buffer_read_pointer];
            output_hint   <= buffer_hint[buffer_read_pointer];
        end else if (output_load) begin
            output_record <= stage_record;
            output_hint   <= stage_hint;
        end
        if (buffer_write) begin
            buffer_record[buffer_write_pointer] <= stage_record;
            buffer_hint[buffer_write_pointer]   <= stage_hint;
        end
    end

    assign prim_valid  = output_valid;
    assign prim_record = output_record;
    assign prim_hint   = output_hint;

endmodule
