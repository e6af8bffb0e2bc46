// =====================================================================
// vsr_top.sv : Fukuoka-VSR top level with port registers
// =====================================================================
module vsr_top (
    input  logic          clk_core,
    input  logic          clk_reg,
    input  logic          rst_n,

    output logic          l2_req_valid,
    input  logic          l2_req_ready,
    output logic [47:0]   l2_req_addr,
    output logic [7:0]    l2_req_tag,
    input  logic          l2_ret_valid,
    input  logic [7:0]    l2_ret_tag,
    input  logic [127:0]  l2_ret_data,

    input  logic          draw_valid,
    output logic          draw_ready,
    input  logic [63:0]   draw_data,

    output logic          prim_valid,
    input  logic          prim_ready,
    output logic [127:0]  prim_record,
    output logic [15:0]   prim_hint,

    input  logic          reg_req,
    input  logic          reg_we,
    input  logic [11:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,

    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [33:0]   scan_in,
    output logic [33:0]   scan_out
);

    // Resets
    logic reset_core;
    logic reset_reg;
    logic datapath_reset;
    logic reset_datapath;

    vsr_rstsync u_rstsync_core (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset_core)
    );

    vsr_rstsync u_rstsync_reg (
        .clk       (clk_reg),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset_reg)
    );

    assign reset_datapath = reset_core || datapath_reset;

    // Scan chains of the top are inserted after synthesis
    assign scan_out[33:28] = 6'd0;

    // Port handshakes in reset and soft reset
    // The synchronized reset reaches the core registers two edges after
    // rst_n falls, so draw_ready, l2_req_valid and prim_valid are gated by
    // rst_n itself at the port: they fall with rst_n and no clk_core port
    // transfers on an edge at which rst_n is low. In scan mode the
    // registers take rst_n at once through the synchronizer bypass, and
    // the gates stay open. draw_ready and l2_req_valid are also low from
    // the first edge of a soft reset (hold) until it ends, so that no word
    // or request is taken once it has started. The registers behind the
    // gates see only the synchronized reset and hold; what they take while
    // rst_n is low and the synchronized reset is not yet asserted is
    // cleared by that reset.
    logic        hold;
    logic        ports_open;
    logic        core_ports_open;

    assign ports_open      = rst_n || scan_mode;
    assign core_ports_open = ports_open && !hold;

    // Draw port registers
    logic        draw_ready_ds;
    logic        draw_ready_q;
    logic        draw_valid_q;
    logic [63:0] draw_data_q;

    assign draw_ready = draw_ready_q && core_ports_open;

    always_ff @(posedge clk_core) begin
        if (reset_datapath) begin
            draw_ready_q <= 1'b0;
            draw_valid_q <= 1'b0;
        end else begin
            draw_ready_q <= draw_ready_ds;
            draw_valid_q <= draw_valid && draw_ready_q && !hold;
        end
    end

    always_ff @(posedge clk_core) begin
        draw_data_q <= draw_data;
    end

    // L2 return port registers
    logic         ret_valid_q;
    logic [7:0]   ret_tag_q;
    logic [127:0] ret_data_q;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            ret_valid_q <= 1'b0;
        end else begin
            ret_valid_q <= l2_ret_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        ret_tag_q  <= l2_ret_tag;
        ret_data_q <= l2_ret_data;
    end

    // L2 request port registers, with a second entry so that l2_req_ready
    // only steers these two entries and reaches no deeper logic.
    logic        arb_req_valid;
    logic        arb_req_ready;
    logic [47:0] arb_req_addr;
    logic [7:0]  arb_req_tag;
    logic        req_valid_q;
    logic        req_waiting;
    logic        spare_valid;
    logic [47:0] spare_addr;
    logic [7:0]  spare_tag;
    logic        port_take;
    logic        port_issue;
    logic        port_taken;

    // A request that waits while a soft reset runs is withdrawn: the
    // arbiter hands over none during hold, and the datapath reset at its
    // end clears both entries.
    assign l2_req_valid  = req_valid_q && core_ports_open;
    assign arb_req_ready = !spare_valid;
    assign port_take     = arb_req_valid && !spare_valid;
    assign port_issue    = req_valid_q && !hold && l2_req_ready;
    assign req_waiting   = req_valid_q && !port_issue;

    always_ff @(posedge clk_core) begin
        if (reset_datapath) begin
            req_valid_q <= 1'b0;
            spare_valid <= 1'b0;
            port_taken  <= 1'b0;
        end else begin
            req_valid_q <= spare_valid || port_take || req_waiting;
            spare_valid <= spare_valid ? !port_issue : (port_take && req_waiting);
            port_taken  <= port_issue;
        end
    end

    always_ff @(posedge clk_core) begin
        if (port_issue && spare_valid) begin
            l2_req_addr <= spare_addr;
            l2_req_tag  <= spare_tag;
        end else if (port_take && !req_waiting) begin
            l2_req_addr <= arb_req_addr;
            l2_req_tag  <= arb_req_tag;
        end
    end

    always_ff @(posedge clk_core) begin
        if (port_take && req_waiting) begin
            spare_addr <= arb_req_addr;
            spare_tag  <= arb_req_tag;
        end
    end

    // Primitive port: the merge output register drives the port, and
    // prim_ready goes straight to that register's load enables, because a
    // registered ready would let a record be taken twice or lost.
    logic merge_prim_valid;

    assign prim_valid = merge_prim_valid && ports_open;

    // Slice status registers
    logic [3:0] slice_visible;
    logic [3:0] slice_culled;
    logic [3:0] slice_hit;
    logic [3:0] slice_miss;
    logic [3:0] slice_error;
    logic [3:0] status_visible;
    logic [3:0] status_culled;
    logic [3:0] status_hit;
    logic [3:0] status_miss;
    logic [3:0] status_l2_request;
    logic [3:0] status_error;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            status_visible    <= 4'd0;
            status_culled     <= 4'd0;
            status_hit        <= 4'd0;
            status_miss       <= 4'd0;
            status_l2_request <= 4'd0;
            status_error      <= 4'd0;
        end else begin
            status_visible    <= slice_visible;
            status_culled     <= slice_culled;
            status_hit        <= slice_hit;
            status_miss       <= slice_miss;
            for (int i = 0; i < 4; i++) begin
                status_l2_request[i] <= port_issue && (l2_req_tag[7:6] == 2'(i));
            end
            status_error      <= slice_error;
        end
    end

    // Draw sequencer
    logic             enable;
    logic             drop_returns;
    logic             outstanding_zero;
    logic [3:0]       drw_valid;
    logic [3:0]       drw_ready;
    logic             cmd_valid;
    logic             cmd_ready;
    logic [1:0]       drw_kind;
    logic [15:0]      drw_id;
    logic [3:0][23:0] drw_count;
    logic             drw_index_32;
    logic             drw_stride3;
    logic [1:0]       drw_offset;
    logic [3:0][1:0]  drw_first;
    logic [3:0][47:0] drw_index_base;
    logic [47:0]      drw_pos_base;
    logic             cmd_done;
    logic             stream_error;
    logic             bin_open;

    vsr_ds u_ds (
        .clk              (clk_core),
        .reset            (reset_datapath),
        .draw_valid       (draw_valid_q),
        .draw_ready       (draw_ready_ds),
        .draw_data        (draw_data_q),
        .enable           (enable),
        .hold             (hold),
        .drw_valid        (drw_valid),
        .drw_ready        (drw_ready),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .drw_kind         (drw_kind),
        .drw_id           (drw_id),
        .drw_count        (drw_count),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first),
        .drw_index_base   (drw_index_base),
        .drw_pos_base     (drw_pos_base),
        .cmd_done         (cmd_done),
        .sts_stream_error (stream_error),
        .bin_open         (bin_open)
    );

    // L2 arbiter
    logic [3:0]        slice_req_valid;
    logic [3:0]        slice_req_ready;
    logic [3:0][47:0]  slice_req_addr;
    logic [3:0][5:0]   slice_req_tag;
    logic [3:0]        slice_ret_valid;
    logic [5:0]        slice_ret_tag;
    logic [127:0]      slice_ret_data;

    vsr_arb u_arb (
        .clk              (clk_core),
        .reset            (reset_datapath),
        .sl_req_valid     (slice_req_valid),
        .sl_req_ready     (slice_req_ready),
        .sl_req_addr      (slice_req_addr),
        .sl_req_tag       (slice_req_tag),
        .sl_ret_valid     (slice_ret_valid),
        .sl_ret_tag       (slice_ret_tag),
        .sl_ret_data      (slice_ret_data),
        .l2_req_valid     (arb_req_valid),
        .l2_req_ready     (arb_req_ready),
        .l2_req_addr      (arb_req_addr),
        .l2_req_tag       (arb_req_tag),
        .l2_ret_valid     (ret_valid_q),
        .l2_ret_tag       (ret_tag_q),
        .l2_ret_data      (ret_data_q),
        .l2_taken         (port_taken),
        .hold             (hold),
        .drop_returns     (drop_returns),
        .outstanding_zero (outstanding_zero)
    );

    // Slices
    logic [3:0]         rec_valid;
    logic [3:0]         rec_ready;
    logic [3:0][127:0]  rec_data;
    logic [3:0][8:0]    rec_hint;
    logic [3:0]         prg_valid;
    logic [3:0]         prg_ready;
    logic [3:0][11:0]   prg_chunks;
    logic [3:0][5:0]    prg_visible;

    vsr_slice u_slice0 (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[6:0]),
        .scan_out         (scan_out[6:0]),
        .cfg_soft_reset   (datapath_reset),
        .drw_valid        (drw_valid[0]),
        .drw_ready        (drw_ready[0]),
        .drw_kind         (drw_kind),
        .drw_count        (drw_count[0]),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first[0]),
        .drw_index_base   (drw_index_base[0]),
        .drw_pos_base     (drw_pos_base),
        .l2_req_valid     (slice_req_valid[0]),
        .l2_req_ready     (slice_req_ready[0]),
        .l2_req_addr      (slice_req_addr[0]),
        .l2_req_tag       (slice_req_tag[0]),
        .l2_ret_valid     (slice_ret_valid[0]),
        .l2_ret_tag       (slice_ret_tag),
        .l2_ret_data      (slice_ret_data),
        .out_rec_valid    (rec_valid[0]),
        .out_rec_ready    (rec_ready[0]),
        .out_rec_data     (rec_data[0]),
        .out_rec_hint     (rec_hint[0]),
        .out_prg_valid    (prg_valid[0]),
        .out_prg_ready    (prg_ready[0]),
        .out_prg_chunks   (prg_chunks[0]),
        .out_prg_visible  (prg_visible[0]),
        .sts_visible      (slice_visible[0]),
        .sts_culled       (slice_culled[0]),
        .sts_hit          (slice_hit[0]),
        .sts_miss         (slice_miss[0]),
        .sts_error        (slice_error[0])
    );

    vsr_slice u_slice1 (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[13:7]),
        .scan_out         (scan_out[13:7]),
        .cfg_soft_reset   (datapath_reset),
        .drw_valid        (drw_valid[1]),
        .drw_ready        (drw_ready[1]),
        .drw_kind         (drw_kind),
        .drw_count        (drw_count[1]),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first[1]),
        .drw_index_base   (drw_index_base[1]),
        .drw_pos_base     (drw_pos_base),
        .l2_req_valid     (slice_req_valid[1]),
        .l2_req_ready     (slice_req_ready[1]),
        .l2_req_addr      (slice_req_addr[1]),
        .l2_req_tag       (slice_req_tag[1]),
        .l2_ret_valid     (slice_ret_valid[1]),
        .l2_ret_tag       (slice_ret_tag),
        .l2_ret_data      (slice_ret_data),
        .out_rec_valid    (rec_valid[1]),
        .out_rec_ready    (rec_ready[1]),
        .out_rec_data     (rec_data[1]),
        .out_rec_hint     (rec_hint[1]),
        .out_prg_valid    (prg_valid[1]),
        .out_prg_ready    (prg_ready[1]),
        .out_prg_chunks   (prg_chunks[1]),
        .out_prg_visible  (prg_visible[1]),
        .sts_visible      (slice_visible[1]),
        .sts_culled       (slice_culled[1]),
        .sts_hit          (slice_hit[1]),
        .sts_miss         (slice_miss[1]),
        .sts_error        (slice_error[1])
    );

    vsr_slice u_slice2 (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[20:14]),
        .scan_out         (scan_out[20:14]),
        .cfg_soft_reset   (datapath_reset),
        .drw_valid        (drw_valid[2]),
        .drw_ready        (drw_ready[2]),
        .drw_kind         (drw_kind),
        .drw_count        (drw_count[2]),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first[2]),
        .drw_index_base   (drw_index_base[2]),
        .drw_pos_base     (drw_pos_base),
        .l2_req_valid     (slice_req_valid[2]),
        .l2_req_ready     (slice_req_ready[2]),
        .l2_req_addr      (slice_req_addr[2]),
        .l2_req_tag       (slice_req_tag[2]),
        .l2_ret_valid     (slice_ret_valid[2]),
        .l2_ret_tag       (slice_ret_tag),
        .l2_ret_data      (slice_ret_data),
        .out_rec_valid    (rec_valid[2]),
        .out_rec_ready    (rec_ready[2]),
        .out_rec_data     (rec_data[2]),
        .out_rec_hint     (rec_hint[2]),
        .out_prg_valid    (prg_valid[2]),
        .out_prg_ready    (prg_ready[2]),
        .out_prg_chunks   (prg_chunks[2]),
        .out_prg_visible  (prg_visible[2]),
        .sts_visible      (slice_visible[2]),
        .sts_culled       (slice_culled[2]),
        .sts_hit          (slice_hit[2]),
        .sts_miss         (slice_miss[2]),
        .sts_error        (slice_error[2])
    );

    vsr_slice u_slice3 (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[27:21]),
        .scan_out         (scan_out[27:21]),
        .cfg_soft_reset   (datapath_reset),
        .drw_valid        (drw_valid[3]),
        .drw_ready        (drw_ready[3]),
        .drw_kind         (drw_kind),
        .drw_count        (drw_count[3]),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first[3]),
        .drw_index_base   (drw_index_base[3]),
        .drw_pos_base     (drw_pos_base),
        .l2_req_valid     (slice_req_valid[3]),
        .l2_req_ready     (slice_req_ready[3]),
        .l2_req_addr      (slice_req_addr[3]),
        .l2_req_tag       (slice_req_tag[3]),
        .l2_ret_valid     (slice_ret_valid[3]),
        .l2_ret_tag       (slice_ret_tag),
        .l2_ret_data      (slice_ret_data),
        .out_rec_valid    (rec_valid[3]),
        .out_rec_ready    (rec_ready[3]),
        .out_rec_data     (rec_data[3]),
        .out_rec_hint     (rec_hint[3]),
        .out_prg_valid    (prg_valid[3]),
        .out_prg_ready    (prg_ready[3]),
        .out_prg_chunks   (prg_chunks[3]),
        .out_prg_visible  (prg_visible[3]),
        .sts_visible      (slice_visible[3]),
        .sts_culled       (slice_culled[3]),
        .sts_hit          (slice_hit[3]),
        .sts_miss         (slice_miss[3]),
        .sts_error        (slice_error[3])
    );

    // Merge
    vsr_mrg u_mrg (
        .clk          (clk_core),
        .reset        (reset_datapath),
        .test_enable  (scan_en),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_kind     (drw_kind),
        .cmd_id       (drw_id),
        .cmd_count    (drw_count[0]),
        .cmd_done     (cmd_done),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_data     (rec_data),
        .rec_hint     (rec_hint),
        .prg_valid    (prg_valid),
        .prg_ready    (prg_ready),
        .prg_chunks   (prg_chunks),
        .prg_visible  (prg_visible),
        .prim_valid   (merge_prim_valid),
        .prim_ready   (prim_ready),
        .prim_record  (prim_record),
        .prim_hint    (prim_hint),
        .rob_count    ()
    );

    // Register block
    vsr_regs u_regs (
        .clk_reg          (clk_reg),
        .reset_reg        (reset_reg),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .clk              (clk_core),
        .reset            (reset_core),
        .test_enable      (scan_en),
        .sts_visible      (status_visible),
        .sts_culled       (status_culled),
        .sts_hit          (status_hit),
        .sts_miss         (status_miss),
        .sts_l2_request   (status_l2_request),
        .sts_slice_error  (status_error),
        .sts_stream_error (stream_error),
        .bin_open         (bin_open),
        .outstanding_zero (outstanding_zero),
        .enable           (enable),
        .hold             (hold),
        .drop_returns     (drop_returns),
        .datapath_reset   (datapath_reset)
    );

endmodule
