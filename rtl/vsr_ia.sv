// =====================================================================
// vsr_ia.sv : index assembler with coalesced beat requests
// =====================================================================
module vsr_ia (
    input  logic         clk,
    input  logic         reset,

    input  logic         vis_valid,
    output logic         vis_ready,
    input  logic [23:0]  vis_prim,
    input  logic [47:0]  vis_index_base,
    input  logic         vis_index_32,
    input  logic         vis_stride3,
    input  logic [1:0]   vis_offset,
    input  logic         vis_clear,

    output logic         req_valid,
    input  logic         req_ready,
    output logic [47:0]  req_addr,
    output logic [3:0]   req_entry,
    input  logic         ret_valid,
    input  logic [3:0]   ret_entry,
    input  logic [127:0] ret_data,

    output logic         lk_valid,
    input  logic         lk_ready,
    output logic [31:0]  lk_index,
    output logic         lk_clear
);

    localparam int SLOTS       = 16;
    localparam int SLOT_BITS   = $clog2(SLOTS);
    localparam int QUEUE_DEPTH = 4;

    // Accept stage
    logic                 vis_ready_q;
    logic                 accept;
    logic                 a_valid;
    logic [23:0]          a_prim;
    logic [47:0]          a_base;
    logic                 a_size32;
    logic                 a_stride3;
    logic [1:0]           a_offset;
    logic                 a_clear;

    // Element stage
    logic                 b_valid;
    logic [25:0]          b_element;
    logic [47:0]          b_base;
    logic                 b_size32;
    logic                 b_clear;
    logic [47:0]          b_address;

    // Beat queue in front of the slots
    logic [43:0]          queue_beat [QUEUE_DEPTH];
    logic [2:0]           queue_half [QUEUE_DEPTH];
    logic [3:0]           queue_size32;
    logic [3:0]           queue_clear;
    logic [1:0]           queue_head;
    logic [1:0]           queue_tail;
    logic [2:0]           queue_count;
    logic                 queue_valid;
    logic [2:0]           inflight_next;

    // Staging slots
    logic [SLOTS-1:0]     slot_busy;
    logic [SLOTS-1:0]     slot_requested;
    logic [SLOTS-1:0]     slot_returned;
    logic [3:0]           slot_count   [SLOTS];
    logic [43:0]          slot_beat    [SLOTS];
    logic [2:0]           slot_half    [SLOTS][8];
    logic [7:0]           slot_size32  [SLOTS];
    logic [7:0]           slot_clear   [SLOTS];
    logic [127:0]         slot_data    [SLOTS];
    logic [SLOTS-1:0]     ret_onehot;
    logic [SLOT_BITS-1:0] tail_slot;
    logic [43:0]          tail_beat;
    logic [SLOT_BITS-1:0] open_slot;
    logic                 tail_open;
    logic                 append;
    logic                 open;
    logic                 commit;
    logic [SLOT_BITS-1:0] commit_slot;
    logic [2:0]           commit_position;

    // Drain to the cache bank
    logic [SLOT_BITS-1:0] drain_slot;
    logic [3:0]           drain_position;
    logic                 avail;
    logic                 emit;
    logic                 closed;
    logic                 done;
    logic [127:0]         drain_data;
    logic [2:0]           drain_half;
    logic                 drain_size32;
    logic                 drain_clear;
    logic [31:0]          drain_index;

    // Requests
    logic [SLOT_BITS-1:0] request_slot;
    logic                 req_load;
    logic                 req_valid_q;
    logic [43:0]          req_beat_q;
    logic [SLOT_BITS-1:0] req_entry_q;

    assign accept    = vis_valid && vis_ready_q;
    assign vis_ready = vis_ready_q;

    // Accept register
    always_ff @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= accept;
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            a_prim    <= vis_prim;
            a_base    <= vis_index_base;
            a_size32  <= vis_index_32;
            a_stride3 <= vis_stride3;
            a_offset  <= vis_offset;
            a_clear   <= vis_clear;
        end
    end

    // Element number: prim x stride + offset
    always_ff @(posedge clk) begin
        if (a_valid) begin
            b_element <= {2'd0, a_prim} + (a_stride3 ? {1'b0, a_prim, 1'b0} : 26'd0) + {24'd0, a_offset};
            b_base    <= a_base;
            b_size32  <= a_size32;
            b_clear   <= a_clear;
        end
    end

    // Byte address: base + element x size
    assign b_address = b_base + (b_size32 ? {20'd0, b_element, 2'd0} : {21'd0, b_element, 1'b0});

    always_ff @(posedge clk) begin
        if (b_valid) begin
            queue_beat[queue_tail]   <= b_address[47:4];
            queue_half[queue_tail]   <= b_address[3:1];
            queue_size32[queue_tail] <= b_size32;
            queue_clear[queue_tail]  <= b_clear;
        end
    end

    // Commit to the newest slot when in its beat, else open the next slot
    always_comb begin
        queue_valid     = queue_count != 3'd0;
        open_slot       = tail_slot + 1'b1;
        tail_open       = slot_busy[tail_slot] && (slot_count[tail_slot] != 4'd8);
        append          = queue_valid && tail_open && (queue_beat[queue_head] == tail_beat);
        open            = queue_valid && !append && !slot_busy[open_slot];
        commit          = append || open;
        commit_slot     = append ? tail_slot : open_slot;
        commit_position = append ? slot_count[tail_slot][2:0] : 3'd0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            tail_slot   <= '1;
        end else begin
            queue_count <= queue_count + 3'(b_valid) - 3'(commit);
            if (b_valid) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (commit) begin
                queue_head <= queue_head + 2'd1;
            end
            if (open) begin
                tail_slot <= open_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (open) begin
            tail_beat              <= queue_beat[queue_head];
            slot_beat[open_slot]   <= queue_beat[queue_head];
        end
        if (commit) begin
            slot_half[commit_slot][commit_position]   <= queue_half[queue_head];
            slot_size32[commit_slot][commit_position] <= queue_size32[queue_head];
            slot_clear[commit_slot][commit_position]  <= queue_clear[queue_head];
        end
    end

    // Slot state
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            ret_onehot[s] = ret_valid && (ret_entry == 4'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_busy      <= '0;
            slot_requested <= '0;
            slot_returned  <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                slot_count[s] <= '0;
            end
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (open && (open_slot == SLOT_BITS'(s))) begin
                    slot_busy[s]      <= 1'b1;
                    slot_requested[s] <= 1'b0;
                    slot_returned[s]  <= 1'b0;
                    slot_count[s]     <= 4'd1;
                end else begin
                    if (done && (drain_slot == SLOT_BITS'(s))) begin
                        slot_busy[s] <= 1'b0;
                    end
                    if (append && (tail_slot == SLOT_BITS'(s))) begin
                        slot_count[s] <= slot_count[s] + 4'd1;
                    end
                    if (req_load && (request_slot == SLOT_BITS'(s))) begin
                        slot_requested[s] <= 1'b1;
                    end
                    if (ret_onehot[s]) begin
                        slot_returned[s] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (ret_onehot[s]) begin
                slot_data[s] <= ret_data;
            end
        end
    end

    // Requests in slot order
    assign req_load = slot_busy[request_slot] && !slot_requested[request_slot] && (!req_valid_q || req_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            request_slot <= '0;
            req_valid_q  <= 1'b0;
        end else if (req_load) begin
            request_slot <= request_slot + 1'b1;
            req_valid_q  <= 1'b1;
        end else if (req_ready) begin
            req_valid_q  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (req_load) begin
            req_beat_q  <= slot_beat[request_slot];
            req_entry_q <= request_slot;
        end
    end

    assign req_valid = req_valid_q;
    assign req_addr  = {req_beat_q, 4'd0};
    assign req_entry = req_entry_q;

    // Drain the oldest slot, one primitive a cycle
    always_comb begin
        avail  = slot_busy[drain_slot] && slot_returned[drain_slot] && (drain_position != slot_count[drain_slot]);
        emit   = avail && lk_ready;
        closed = (drain_slot != tail_slot) || (slot_count[drain_slot] == 4'd8);
        done   = slot_busy[drain_slot] && slot_returned[drain_slot] && closed
                 && ((drain_position + 4'(emit)) == slot_count[drain_slot]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_slot     <= '0;
            drain_position <= '0;
        end else if (done) begin
            drain_slot     <= drain_slot + 1'b1;
            drain_position <= '0;
        end else if (emit) begin
            drain_position <= drain_position + 4'd1;
        end
    end

    // Steering by halfword offset; index addresses are aligned to their size
    always_comb begin
        drain_data   = slot_data[drain_slot];
        drain_half   = slot_half[drain_slot][drain_position[2:0]];
        drain_size32 = slot_size32[drain_slot][drain_position[2:0]];
        drain_clear  = slot_clear[drain_slot][drain_position[2:0]];
        if (drain_size32) begin
            drain_index = drain_data[{drain_half[2:1], 5'd0} +: 32];
        end else begin
            drain_index = {16'd0, drain_data[{drain_half, 4'd0} +: 16]};
        end
    end

    assign lk_valid = avail;
    assign lk_index = drain_index;
    assign lk_clear = drain_clear;

    // Accepted primitives wait in the queue until a slot takes them
    always_comb begin
        inflight_next = 3'(accept) + 3'(a_valid) + queue_count + 3'(b_valid) - 3'(commit);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            vis_ready_q <= 1'b0;
        end else begin
            vis_ready_q <= inflight_next != 3'(QUEUE_DEPTH);
        end
    end

endmodule
