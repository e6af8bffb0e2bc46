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
    input  logic [3:0]   req2_entry,

    output logic         ret0_valid,
    output logic         ret1_valid,
    output logic         ret2_valid,
    output logic [3:0]   ret_entry,
    output logic [127:0] ret_data,

    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic [47:0]  l2_req_addr,
    output logic [5:0]   l2_req_tag,
    input  logic         l2_ret_valid,
    input  logic [5:0]   l2_ret_tag,
    input  logic [127:0] l2_ret_data
);

    // The grant is a registered token, so no ready depends on a valid in
    // the same cycle; an idle holder passes the token on in one cycle.
    logic [2:0]   token;
    logic [2:0]   request;
    logic [2:0]   token_next;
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
    assign holder_valid = |(request & token);
    assign accept       = holder_valid && !skid_valid;

    assign req0_ready = token[0] && !skid_valid;
    assign req1_ready = token[1] && !skid_valid;
    assign req2_ready = token[2] && !skid_valid;

    // Round robin: the next valid requester after the holder, the holder last
    always_comb begin
        token_next = token;
        if (accept || !holder_valid) begin
            if (token[0]) begin
                if (req1_valid) begin
                    token_next = 3'b010;
                end else if (req2_valid) begin
                    token_next = 3'b100;
                end
            end else if (token[1]) begin
                if (req2_valid) begin
                    token_next = 3'b100;
                end else if (req0_valid) begin
                    token_next = 3'b001;
                end
            end else begin
                if (req0_valid) begin
                    token_next = 3'b001;
                end else if (req1_valid) begin
                    token_next = 3'b010;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            token <= 3'b001;
        end else begin
            token <= token_next;
        end
    end

    always_comb begin
        if (token[0]) begin
            grant_addr = req0_addr;
            grant_tag  = {2'd0, req0_entry};
        end else if (token[1]) begin
            grant_addr = req1_addr;
            grant_tag  = {2'd1, req1_entry};
        end else begin
            grant_addr = req2_addr;
            grant_tag  = {2'd2, req2_entry};
        end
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
    assign ret2_valid = ret_valid_q && (ret_tag_q[5:4] == 2'd2);
    assign ret_entry  = ret_tag_q[3:0];
    assign ret_data   = ret_data_q;

endmodule
