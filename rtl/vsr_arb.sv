// =====================================================================
// vsr_arb.sv : round-robin L2 read arbiter for the four slices
// =====================================================================
module vsr_arb (
    input  logic                  clk,
    input  logic                  reset,

    input  logic [3:0]            sl_req_valid,
    output logic [3:0]            sl_req_ready,
    input  logic [3:0][47:0]      sl_req_addr,
    input  logic [3:0][5:0]       sl_req_tag,
    output logic [3:0]            sl_ret_valid,
    output logic [5:0]            sl_ret_tag,
    output logic [127:0]          sl_ret_data,

    output logic                  l2_req_valid,
    input  logic                  l2_req_ready,
    output logic [47:0]           l2_req_addr,
    output logic [7:0]            l2_req_tag,
    input  logic                  l2_ret_valid,
    input  logic [7:0]            l2_ret_tag,
    input  logic [127:0]          l2_ret_data,
    input  logic                  l2_taken,

    input  logic                  hold,
    input  logic                  drop_returns,
    output logic                  outstanding_zero
);

    // Slice queues of two entries, entry 0 at the head
    logic [3:0][1:0]        queue_count;
    logic [3:0][1:0][47:0]  queue_addr;
    logic [3:0][1:0][5:0]   queue_tag;
    logic [3:0]             push;
    logic [3:0]             pop;
    logic [3:0][1:0]        count_next;

    assign push = sl_req_valid & sl_req_ready;

    for (genvar slice = 0; slice < 4; slice++) begin : g_queue
        logic [1:0] count_after_pop;

        assign count_after_pop   = queue_count[slice] - {1'b0, pop[slice]};
        assign count_next[slice] = count_after_pop + {1'b0, push[slice]};

        always_ff @(posedge clk) begin
            if (reset) begin
                queue_count[slice]  <= 2'd0;
                sl_req_ready[slice] <= 1'b0;
            end else begin
                queue_count[slice]  <= count_next[slice];
                sl_req_ready[slice] <= !hold && count_next[slice] != 2'd2;
            end
        end

        always_ff @(posedge clk) begin
            if (push[slice] && count_after_pop == 2'd0) begin
                queue_addr[slice][0] <= sl_req_addr[slice];
                queue_tag[slice][0]  <= sl_req_tag[slice];
            end else if (pop[slice]) begin
                queue_addr[slice][0] <= queue_addr[slice][1];
                queue_tag[slice][0]  <= queue_tag[slice][1];
            end
        end

        always_ff @(posedge clk) begin
            if (push[slice] && count_after_pop != 2'd0) begin
                queue_addr[slice][1] <= sl_req_addr[slice];
                queue_tag[slice][1]  <= sl_req_tag[slice];
            end
        end
    end

    // Round robin, starting after the last slice granted
    logic [3:0] waiting;
    logic [1:0] last_grant;
    logic       grant_valid;
    logic [1:0] grant_slice;
    logic       load;

    assign waiting = {queue_count[3] != 2'd0, queue_count[2] != 2'd0, queue_count[1] != 2'd0, queue_count[0] != 2'd0};
    assign load    = !hold && l2_req_ready;

    always_comb begin
        grant_valid = 1'b0;
        grant_slice = last_grant;
        for (int step = 4; step >= 1; step--) begin
            if (waiting[last_grant + step[1:0]]) begin
                grant_valid = 1'b1;
                grant_slice = last_grant + step[1:0];
            end
        end
    end

    always_comb begin
        pop = 4'd0;
        if (load && grant_valid) begin
            pop[grant_slice] = 1'b1;
        end
    end

    // Grant to the top's port register
    // The port register follows at once, so the arbiter spends no cycle of
    // its own on the miss round trip.
    assign l2_req_valid = grant_valid && !hold;
    assign l2_req_addr  = queue_addr[grant_slice][0];
    assign l2_req_tag   = {grant_slice, queue_tag[grant_slice][0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            last_grant <= 2'd3;
        end else if (load && grant_valid) begin
            last_grant <= grant_slice;
        end
    end

    // Outstanding tags, counted from the cycle after the L2 takes the
    // request (l2_taken, registered at the top's port) until the return,
    // so that a request withdrawn from the port is never waited for.
    logic [8:0] outstanding;
    logic [8:0] outstanding_next;

    assign outstanding_next = outstanding + {8'd0, l2_taken} - {8'd0, l2_ret_valid};

    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding      <= 9'd0;
            outstanding_zero <= 1'b1;
        end else begin
            outstanding      <= outstanding_next;
            outstanding_zero <= outstanding_next == 9'd0;
        end
    end

    // Returns, routed by the slice field of the tag
    // The top's port flops and each slice's input flops bound this path,
    // so no register of its own is spent on the miss round trip.
    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            sl_ret_valid[slice] = l2_ret_valid && !drop_returns && l2_ret_tag[7:6] == slice[1:0];
        end
    end

    assign sl_ret_tag  = l2_ret_tag[5:0];
    assign sl_ret_data = l2_ret_data;

endmodule
