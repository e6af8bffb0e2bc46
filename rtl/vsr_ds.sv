// =====================================================================
// vsr_ds.sv : draw sequencer with the draw table
// =====================================================================
module vsr_ds (
    input  logic                  clk,
    input  logic                  reset,

    input  logic                  draw_valid,
    output logic                  draw_ready,
    input  logic [63:0]           draw_data,

    input  logic                  enable,
    input  logic                  hold,

    output logic [3:0]            drw_valid,
    input  logic [3:0]            drw_ready,
    output logic                  cmd_valid,
    input  logic                  cmd_ready,
    output logic [1:0]            drw_kind,
    output logic [15:0]           drw_id,
    output logic [3:0][23:0]      drw_count,
    output logic                  drw_index_32,
    output logic                  drw_stride3,
    output logic [1:0]            drw_offset,
    output logic [3:0][1:0]       drw_first,
    output logic [3:0][47:0]      drw_index_base,
    output logic [47:0]           drw_pos_base,

    input  logic                  cmd_done,
    output logic                  sts_stream_error,
    output logic                  bin_open
);

    localparam logic [1:0] KIND_BIN_BEGIN = 2'd0;
    localparam logic [1:0] KIND_DRAW      = 2'd1;
    localparam logic [1:0] KIND_BIN_END   = 2'd2;

    localparam logic [3:0] OPCODE_BIN_BEGIN = 4'h1;
    localparam logic [3:0] OPCODE_DRAW      = 4'h2;
    localparam logic [3:0] OPCODE_BIN_END   = 4'h3;

    localparam logic [1:0] PARSE_HEADER = 2'd0;
    localparam logic [1:0] PARSE_WORDS  = 2'd1;
    localparam logic [1:0] PARSE_SKIP   = 2'd2;

    // Input queue
    logic [3:0][63:0] queue_word;
    logic [1:0]       queue_head;
    logic [1:0]       queue_tail;
    logic [2:0]       queue_count;
    logic [2:0]       queue_count_next;
    logic             queue_pop;
    logic [63:0]      head_word;
    logic             head_valid;
    logic             ready_delay;
    logic             table_full;

    assign head_word        = queue_word[queue_head];
    assign head_valid       = queue_count != 3'd0;
    assign queue_count_next = queue_count + {2'd0, draw_valid} - {2'd0, queue_pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count_next;
            if (draw_valid) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (draw_valid) begin
            queue_word[queue_tail] <= draw_data;
        end
    end

    // The port registers of the top add two cycles between draw_ready and
    // the queue, so room is kept for every word that the last two ready
    // cycles may still bring.
    always_ff @(posedge clk) begin
        if (reset) begin
            draw_ready  <= 1'b0;
            ready_delay <= 1'b0;
        end else begin
            draw_ready  <= enable && !hold && !table_full && queue_count_next + {2'd0, draw_ready} + {2'd0, ready_delay} <= 3'd3;
            ready_delay <= draw_ready;
        end
    end

    // Table pointers, one entry per command
    logic [6:0] commit_ptr;
    logic [6:0] free_ptr;
    logic [6:0] read_ptr;
    logic [6:0] entries_used;
    logic       can_allocate;
    logic       filling;

    assign entries_used = commit_ptr - free_ptr;
    assign can_allocate = !entries_used[6];
    assign table_full   = entries_used[6] || (entries_used == 7'd63 && filling);

    // Header decode
    logic [3:0] opcode;
    logic       is_bin_begin;
    logic       is_draw;
    logic       is_bin_end;
    logic       header_error;
    logic       draw_empty;

    assign opcode       = head_word[63:60];
    assign is_bin_begin = opcode == OPCODE_BIN_BEGIN;
    assign is_draw      = opcode == OPCODE_DRAW;
    assign is_bin_end   = opcode == OPCODE_BIN_END;
    assign header_error = (is_bin_begin && bin_open) || ((is_draw || is_bin_end) && !bin_open) || !(is_bin_begin || is_draw || is_bin_end);
    assign draw_empty   = head_word[23:0] == 24'd0;

    // Parser
    logic [1:0] parse_state;
    logic [1:0] write_word;
    logic [1:0] write_last;
    logic       skip_second;
    logic       reading;
    logic       write_request;
    logic       write_grant;
    logic       header_take;
    logic       commit;

    assign filling       = parse_state == PARSE_WORDS;
    assign write_request = head_valid && (filling || (parse_state == PARSE_HEADER && is_draw && !header_error && !draw_empty && can_allocate));
    assign write_grant   = write_request && !reading;
    assign header_take   = head_valid && parse_state == PARSE_HEADER && !header_error && ((is_draw && draw_empty) || (is_draw && write_grant) || ((is_bin_begin || is_bin_end) && can_allocate));
    assign commit        = (filling && write_grant && write_word == write_last) || (header_take && is_bin_end);

    always_comb begin
        queue_pop = 1'b0;
        if (head_valid) begin
            case (parse_state)
                PARSE_HEADER: queue_pop = header_error || header_take;
                PARSE_WORDS:  queue_pop = write_grant;
                default:      queue_pop = 1'b1;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            parse_state      <= PARSE_HEADER;
            write_word       <= 2'd0;
            write_last       <= 2'd0;
            skip_second      <= 1'b0;
            bin_open         <= 1'b0;
            sts_stream_error <= 1'b0;
        end else begin
            sts_stream_error <= head_valid && parse_state == PARSE_HEADER && header_error;

            case (parse_state)
                PARSE_HEADER: begin
                    if (header_take && is_bin_begin) begin
                        parse_state <= PARSE_WORDS;
                        write_word  <= 2'd0;
                        write_last  <= 2'd3;
                        bin_open    <= 1'b1;
                    end
                    if (header_take && is_draw && draw_empty) begin
                        parse_state <= PARSE_SKIP;
                        skip_second <= 1'b0;
                    end
                    if (header_take && is_draw && !draw_empty) begin
                        parse_state <= PARSE_WORDS;
                        write_word  <= 2'd1;
                        write_last  <= 2'd2;
                    end
                    if (header_take && is_bin_end) begin
                        bin_open    <= 1'b0;
                    end
                end
                PARSE_WORDS: begin
                    if (write_grant) begin
                        write_word <= write_word + 2'd1;
                    end
                    if (commit) begin
                        parse_state <= PARSE_HEADER;
                    end
                end
                default: begin
                    if (head_valid) begin
                        skip_second <= 1'b1;
                    end
                    if (head_valid && skip_second) begin
                        parse_state <= PARSE_HEADER;
                    end
                end
            endcase
        end
    end

    // Entry kinds
    logic [63:0][1:0] entry_kind;

    always_ff @(posedge clk) begin
        if (header_take && !(is_draw && draw_empty)) begin
            entry_kind[commit_ptr[5:0]] <= is_bin_begin ? KIND_BIN_BEGIN : (is_draw ? KIND_DRAW : KIND_BIN_END);
        end
    end

    // Reader
    logic [1:0] read_word;
    logic [1:0] read_last;
    logic [1:0] read_kind;
    logic       land_valid;
    logic [1:0] land_word;
    logic       land_final;
    logic [4:0] pending;
    logic [4:0] pending_next;
    logic       start;
    logic [1:0] start_kind;

    assign pending_next = pending & ~{cmd_ready, drw_ready};
    assign start        = !reading && !land_valid && pending_next == 5'd0 && read_ptr != commit_ptr;
    assign start_kind   = entry_kind[read_ptr[5:0]];
    assign land_final   = land_valid && land_word == read_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            reading    <= 1'b0;
            read_ptr   <= 7'd0;
            read_word  <= 2'd0;
            read_last  <= 2'd0;
            read_kind  <= KIND_BIN_END;
            land_valid <= 1'b0;
            land_word  <= 2'd0;
        end else begin
            land_valid <= reading;
            land_word  <= read_word;
            if (start) begin
                read_kind <= start_kind;
                read_word <= 2'd0;
                read_last <= start_kind == KIND_BIN_BEGIN ? 2'd3 : 2'd2;
                reading   <= start_kind != KIND_BIN_END;
            end
            if (start && start_kind == KIND_BIN_END) begin
                read_ptr <= read_ptr + 7'd1;
            end
            if (reading) begin
                read_word <= read_word + 2'd1;
            end
            if (reading && read_word == read_last) begin
                reading  <= 1'b0;
                read_ptr <= read_ptr + 7'd1;
            end
        end
    end

    // Write and read pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            commit_ptr <= 7'd0;
            free_ptr   <= 7'd0;
        end else begin
            if (commit) begin
                commit_ptr <= commit_ptr + 7'd1;
            end
            if (cmd_done) begin
                free_ptr <= free_ptr + 7'd1;
            end
        end
    end

    // Draw table
    logic        table_enable;
    logic [7:0]  table_addr;
    logic [63:0] table_data;

    assign table_enable = reading || write_grant;
    assign table_addr   = reading ? {read_ptr[5:0], read_word} : {commit_ptr[5:0], filling ? write_word : 2'd0};

    vsr_mem_sp256x64 u_table (
        .clk     (clk),
        .enable  (table_enable),
        .write   (!reading),
        .addr    (table_addr),
        .wr_data (head_word),
        .rd_data (table_data)
    );

    // Broadcast valid, one bit per receiver
    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= 5'd0;
        end else if (land_final || (start && start_kind == KIND_BIN_END)) begin
            pending <= 5'b11111;
        end else begin
            pending <= pending_next;
        end
    end

    assign drw_valid = pending[3:0];
    assign cmd_valid = pending[4];

    // Chunk position of the next draw within the bin
    logic [1:0] chunk_start;
    logic [1:0] chunk_round;

    assign chunk_round = table_data[6:5] + {1'b0, table_data[4:0] != 5'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            chunk_start <= 2'd0;
        end else if (start && start_kind == KIND_BIN_BEGIN) begin
            chunk_start <= 2'd0;
        end else if (land_valid && read_kind == KIND_DRAW && land_word == 2'd0) begin
            chunk_start <= chunk_start + chunk_round;
        end
    end

    // Command fields, loaded from the table as the words land
    always_ff @(posedge clk) begin
        if (start) begin
            drw_kind <= start_kind;
        end
    end

    always_ff @(posedge clk) begin
        if (land_valid && read_kind == KIND_DRAW && land_word == 2'd0) begin
            drw_id       <= table_data[39:24];
            drw_offset   <= table_data[41:40];
            drw_stride3  <= table_data[42];
            drw_index_32 <= table_data[43];
        end
        if (land_valid && read_kind == KIND_DRAW && land_word == 2'd2) begin
            drw_pos_base <= table_data[47:0];
        end
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice_fields
        logic load_bitstream;
        logic load_header;
        logic load_index;

        assign load_bitstream = land_valid && read_kind == KIND_BIN_BEGIN && land_word == slice[1:0];
        assign load_header    = land_valid && read_kind == KIND_DRAW && land_word == 2'd0;
        assign load_index     = land_valid && read_kind == KIND_DRAW && land_word == 2'd1;

        always_ff @(posedge clk) begin
            if (load_bitstream) begin
                drw_count[slice] <= {8'd0, table_data[63:48]};
            end
            if (load_header) begin
                drw_count[slice] <= table_data[23:0];
                drw_first[slice] <= slice[1:0] - chunk_start;
            end
            if (load_bitstream || load_index) begin
                drw_index_base[slice] <= table_data[47:0];
            end
        end
    end

endmodule
