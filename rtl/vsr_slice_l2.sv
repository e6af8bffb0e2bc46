// =====================================================================
// vsr_slice_l2.sv : round-robin L2 port of the slice requesters
// =====================================================================
module vsr_slice_l2 (
    input  logic         clk,
    input  logic         reset,

    input  logic         req0_valid,
    output logic         req0_ready,
    input  logic [47:0]  req0_addr,
    input  logic [3:0]   req0_entry,
    input  logic         req1_valid,
    output logic         req1_ready,
    input  logic [47:0]  req1_addr,
    input  logic [3:0]   req1_entry,
    input  logic         req2_valid,
    output logic         req2_ready,
    input  logic [47:0]  req2_addr,
    input  logic [4:0]   req2_entry,

    output logic         ret0_valid,
    output logic         ret1_valid,
    output logic         ret2_valid,
    output logic [4:0]   ret_entry,
    output logic [127:0] ret_data,

    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic [47:0]  l2_req_addr,
    output logic [5:0]   l2_req_tag,
    input  logic         l2_ret_valid,
    input  logic [5:0]   l2_ret_tag,
    input  logic [127:0] l2_ret_data
);

    // The grant is a registered holder, so no ready depends on a valid in
    // the same cycle; an idle holder passes the grant on in one cycle.
    // The holder is a binary index (0 stream fetcher, 1 index assembler,
    // 2 cache bank), and code 3 acts as 2, so every state is defined.
    logic [1:0]   holder;
    logic [1:0]   holder_next;
    logic [2:0]   request;
    logic         accept;
    logic         holder_valid;
    logic [47:0]  grant_addr;
    logic [5:0]   grant_tag;

    logic         out_valid_q;
    logic [47:0]  out_addr_q;
    logic [5:0]   out_tag_q;
    logic         skid_valid;
    logic [47:0]  skid_addr;
    logic [5:0]   skid_tag;
    logic         out_take;

    logic         ret_valid_q;
    logic [5:0]   ret_tag_q;
    logic [127:0] ret_data_q;

    assign request      = {req2_valid, req1_valid, req0_valid};
    assign holder_valid = holder[1] ? req2_valid : request[holder];
    assign accept       = holder_valid && !skid_valid;

    assign req0_ready = (holder == 2'd0) && !skid_valid;
    assign req1_ready = (holder == 2'd1) && !skid_valid;
    assign req2_ready = holder[1] && !skid_valid;

    // Round robin: the next valid requester after the holder, the holder last
    always_comb begin
        holder_next = holder;
        if (accept || !holder_valid) begin
            case (holder)
                2'd0: begin
                    if (req1_valid) begin
                        holder_next = 2'd1;
                    end else if (req2_valid) begin
                        holder_next = 2'd2;
                    end
                end
                2'd1: begin
                    if (req2_valid) begin
                        holder_next = 2'd2;
                    end else if (req0_valid) begin
                        holder_next = 2'd0;
                    end
                end
                default: begin
                    if (req0_valid) begin
                        holder_next = 2'd0;
                    end else if (req1_valid) begin
                        holder_next = 2'd1;
                    end else begin
                        holder_next = 2'd2;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            holder <= 2'd0;
        end else begin
            holder <= holder_next;
        end
    end

    always_comb begin
        case (holder)
            2'd0: begin
                grant_addr = req0_addr;
                grant_tag  = {2'd0, req0_entry};
            end
            2'd1: begin
                grant_addr = req1_addr;
                grant_tag  = {2'd1, req1_entry};
            end
            default: begin
                grant_addr = req2_addr;
                grant_tag  = {1'b1, req2_entry};
            end
        endcase
    end

    // Request port register with skid; l2_req_ready only enables registers
    assign out_take = !out_valid_q || l2_req_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_q    <= 1'b0;
            skid_valid     <= 1'b0;
        end else begin
            if (out_take) begin
                out_valid_q <= skid_valid || accept;
                skid_valid  <= 1'b0;
            end else if (accept) begin
                skid_valid  <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_take) begin
            out_addr_q <= skid_valid ? skid_addr : grant_addr;
            out_tag_q  <= skid_valid ? skid_tag : grant_tag;
        end
        if (accept && !out_take) begin
            skid_addr <= grant_addr;
            skid_tag  <= grant_tag;
        end
    end

    assign l2_req_valid = out_valid_q;
    assign l2_req_addr  = out_addr_q;
    assign l2_req_tag   = out_tag_q;

    // Return port register and decode
    always_ff @(posedge clk) begin
        if (reset) begin
            ret_valid_q <= 1'b0;
        end else begin
            ret_valid_q <= l2_ret_valid;
        end
    end

    always_ff @(posedge clk) begin
        ret_tag_q  <= l2_ret_tag;
        ret_data_q <= l2_ret_data;
    end

    assign ret0_valid = ret_valid_q && (ret_tag_q[5:4] == 2'd0);
    assign ret1_valid = ret_valid_q && (ret_tag_q[5:4] == 2'd1);
    assign ret2_valid = ret_valid_q && ret_tag_q[5];
    assign ret_entry  = ret_tag_q[4:0];
    assign ret_data   = ret_data_q;

endmodule
