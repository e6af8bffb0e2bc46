// =====================================================================
// vsr_slice.sv : one replay slice with registered ports
// =====================================================================
module vsr_slice #(
    parameter int OQ_DEPTH = 6
) (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [6:0]   scan_in,
    output logic [6:0]   scan_out,

    input  logic         cfg_soft_reset,

    input  logic         drw_valid,
    output logic         drw_ready,
    input  logic [1:0]   drw_kind,
    input  logic [23:0]  drw_count,
    input  logic         drw_index_32,
    input  logic         drw_stride3,
    input  logic [1:0]   drw_offset,
    input  logic [1:0]   drw_first,
    input  logic [47:0]  drw_index_base,
    input  logic [47:0]  drw_pos_base,

    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic [47:0]  l2_req_addr,
    output logic [5:0]   l2_req_tag,
    input  logic         l2_ret_valid,
    input  logic [5:0]   l2_ret_tag,
    input  logic [127:0] l2_ret_data,

    output logic         out_rec_valid,
    input  logic         out_rec_ready,
    output logic [127:0] out_rec_data,
    output logic [8:0]   out_rec_hint,

    output logic         out_prg_valid,
    input  logic         out_prg_ready,
    output logic [11:0]  out_prg_chunks,
    output logic [5:0]   out_prg_visible,

    output logic         sts_visible,
    output logic         sts_culled,
    output logic         sts_hit,
    output logic         sts_miss,
    output logic         sts_error
);

    localparam int COUNT_BITS = $clog2(OQ_DEPTH + 1);
    localparam int CMD_BITS   = 128;

    logic                  reset_sync;
    logic                  soft_reset_q;
    logic                  reset;

    // Command register with skid
    logic [CMD_BITS-1:0]   drw_word;
    logic                  drw_ready_q;
    logic                  drw_take;
    logic                  cmd_valid_q;
    logic [CMD_BITS-1:0]   cmd_word_q;
    logic                  cmd_skid_valid;
    logic [CMD_BITS-1:0]   cmd_skid_word;
    logic                  cmd_skid_next;
    logic                  cmd_take;
    logic                  cmd_ready;

    // Progress port register with skid
    logic                  prg_valid;
    logic                  prg_ready;
    logic [11:0]           prg_chunks;
    logic [5:0]            prg_visible;
    logic                  prg_out_valid;
    logic [17:0]           prg_out_word;
    logic                  prg_skid_valid;
    logic [17:0]           prg_skid_word;
    logic                  prg_take;
    logic                  prg_accept;

    // Stream fetcher and decoder
    logic                  bin_start;
    logic [47:0]           bin_base;
    logic [15:0]           bin_beats;
    logic                  sf_req_valid;
    logic                  sf_req_ready;
    logic [47:0]           sf_req_addr;
    logic [3:0]            sf_req_entry;
    logic                  word_valid;
    logic                  word_ready;
    logic [63:0]           word_data;
    logic                  stream_done;
    logic                  code_valid;
    logic                  code_ready;
    logic [1:0]            code_kind;
    logic [16:0]           code_length;

    // Visible primitives and cache
    logic                  vis_valid;
    logic                  vis_ready;
    logic [23:0]           vis_prim;
    logic [47:0]           vis_index_base;
    logic                  vis_index_32;
    logic                  vis_stride3;
    logic [1:0]            vis_offset;
    logic                  vis_clear;
    logic                  base_valid;
    logic                  base_ready;
    logic [47:0]           base_value;
    logic                  ia_req_valid;
    logic                  ia_req_ready;
    logic [47:0]           ia_req_addr;
    logic [3:0]            ia_req_entry;
    logic                  lk_valid;
    logic                  lk_ready;
    logic [31:0]           lk_index;
    logic                  lk_clear;
    logic                  ptc_req_valid;
    logic                  ptc_req_ready;
    logic [47:0]           ptc_req_addr;
    logic [4:0]            ptc_req_entry;

    // L2 returns
    logic                  sf_ret_valid;
    logic                  ia_ret_valid;
    logic                  ptc_ret_valid;
    logic [4:0]            ret_entry;
    logic [127:0]          ret_data;

    // Output queue
    logic [COUNT_BITS-1:0] oq_used;
    logic                  oq_drain;
    logic                  oq_alloc;
    logic                  oq_data_valid;
    logic [127:0]          oq_data_value;
    logic [8:0]            oq_data_hint;

    assign scan_out = 7'd0;

    // Reset: synchronized rst_n or the registered soft reset
    vsr_rstsync u_rstsync (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset_sync)
    );

    always_ff @(posedge clk_core) begin
        if (reset_sync) begin
            soft_reset_q <= 1'b0;
        end else begin
            soft_reset_q <= cfg_soft_reset;
        end
    end

    assign reset = reset_sync || soft_reset_q;

    // Command port
    assign drw_word      = {drw_kind, drw_count, drw_index_32, drw_stride3,
                            drw_offset, drw_first, drw_index_base, drw_pos_base};
    assign drw_ready     = drw_ready_q;
    assign drw_take      = drw_valid && drw_ready_q;
    assign cmd_take      = !cmd_valid_q || cmd_ready;
    assign cmd_skid_next = !cmd_take && (cmd_skid_valid || drw_take);

    always_ff @(posedge clk_core) begin
        if (reset) begin
            cmd_valid_q    <= 1'b0;
            cmd_skid_valid <= 1'b0;
            drw_ready_q    <= 1'b0;
        end else begin
            cmd_skid_valid <= cmd_skid_next;
            drw_ready_q    <= !cmd_skid_next;
            if (cmd_take) begin
                cmd_valid_q <= cmd_skid_valid || drw_take;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (cmd_take) begin
            cmd_word_q <= cmd_skid_valid ? cmd_skid_word : drw_word;
        end
        if (drw_take && !cmd_take) begin
            cmd_skid_word <= drw_word;
        end
    end

    vsr_skip u_skip (
        .clk            (clk_core),
        .reset          (reset),
        .cmd_valid      (cmd_valid_q),
        .cmd_ready      (cmd_ready),
        .cmd_kind       (cmd_word_q[127:126]),
        .cmd_count      (cmd_word_q[125:102]),
        .cmd_index_32   (cmd_word_q[101]),
        .cmd_stride3    (cmd_word_q[100]),
        .cmd_offset     (cmd_word_q[99:98]),
        .cmd_first      (cmd_word_q[97:96]),
        .cmd_index_base (cmd_word_q[95:48]),
        .cmd_pos_base   (cmd_word_q[47:0]),
        .bin_start      (bin_start),
        .bin_base       (bin_base),
        .bin_beats      (bin_beats),
        .code_valid     (code_valid),
        .code_ready     (code_ready),
        .code_kind      (code_kind),
        .code_length    (code_length),
        .vis_valid      (vis_valid),
        .vis_ready      (vis_ready),
        .vis_prim       (vis_prim),
        .vis_index_base (vis_index_base),
        .vis_index_32   (vis_index_32),
        .vis_stride3    (vis_stride3),
        .vis_offset     (vis_offset),
        .vis_clear      (vis_clear),
        .base_valid     (base_valid),
        .base_ready     (base_ready),
        .base_value     (base_value),
        .prg_valid      (prg_valid),
        .prg_ready      (prg_ready),
        .prg_chunks     (prg_chunks),
        .prg_visible    (prg_visible),
        .sts_visible    (sts_visible),
        .sts_culled     (sts_culled),
        .sts_error      (sts_error)
    );

    vsr_sf u_sf (
        .clk         (clk_core),
        .reset       (reset),
        .bin_start   (bin_start),
        .bin_base    (bin_base),
        .bin_beats   (bin_beats),
        .req_valid   (sf_req_valid),
        .req_ready   (sf_req_ready),
        .req_addr    (sf_req_addr),
        .req_entry   (sf_req_entry),
        .ret_valid   (sf_ret_valid),
        .ret_entry   (ret_entry[3:0]),
        .ret_data    (ret_data),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_data   (word_data),
        .stream_done (stream_done)
    );

    vsr_rld u_rld (
        .clk         (clk_core),
        .reset       (reset),
        .bin_start   (bin_start),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_data   (word_data),
        .stream_done (stream_done),
        .code_valid  (code_valid),
        .code_ready  (code_ready),
        .code_kind   (code_kind),
        .code_length (code_length)
    );

    vsr_ia u_ia (
        .clk            (clk_core),
        .reset          (reset),
        .vis_valid      (vis_valid),
        .vis_ready      (vis_ready),
        .vis_prim       (vis_prim),
        .vis_index_base (vis_index_base),
        .vis_index_32   (vis_index_32),
        .vis_stride3    (vis_stride3),
        .vis_offset     (vis_offset),
        .vis_clear      (vis_clear),
        .req_valid      (ia_req_valid),
        .req_ready      (ia_req_ready),
        .req_addr       (ia_req_addr),
        .req_entry      (ia_req_entry),
        .ret_valid      (ia_ret_valid),
        .ret_entry      (ret_entry[3:0]),
        .ret_data       (ret_data),
        .lk_valid       (lk_valid),
        .lk_ready       (lk_ready),
        .lk_index       (lk_index),
        .lk_clear       (lk_clear)
    );

    vsr_ptc #(
        .OQ_DEPTH (OQ_DEPTH)
    ) u_ptc (
        .clk           (clk_core),
        .reset         (reset),
        .scan_en       (scan_en),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_index      (lk_index),
        .lk_clear      (lk_clear),
        .base_valid    (base_valid),
        .base_ready    (base_ready),
        .base_value    (base_value),
        .req_valid     (ptc_req_valid),
        .req_ready     (ptc_req_ready),
        .req_addr      (ptc_req_addr),
        .req_entry     (ptc_req_entry),
        .ret_valid     (ptc_ret_valid),
        .ret_entry     (ret_entry),
        .ret_data      (ret_data),
        .oq_used       (oq_used),
        .oq_drain      (oq_drain),
        .oq_alloc      (oq_alloc),
        .oq_data_valid (oq_data_valid),
        .oq_data_value (oq_data_value),
        .oq_data_hint  (oq_data_hint),
        .sts_hit       (sts_hit),
        .sts_miss      (sts_miss)
    );

    vsr_oq #(
        .OQ_DEPTH (OQ_DEPTH)
    ) u_oq (
        .clk        (clk_core),
        .reset      (reset),
        .scan_en    (scan_en),
        .alloc      (oq_alloc),
        .used       (oq_used),
        .drain      (oq_drain),
        .data_valid (oq_data_valid),
        .data_value (oq_data_value),
        .data_hint  (oq_data_hint),
        .out_valid  (out_rec_valid),
        .out_ready  (out_rec_ready),
        .out_data   (out_rec_data),
        .out_hint   (out_rec_hint)
    );

    vsr_slice_l2 u_l2 (
        .clk            (clk_core),
        .reset          (reset),
        .req0_valid     (sf_req_valid),
        .req0_ready     (sf_req_ready),
        .req0_addr      (sf_req_addr),
        .req0_entry     (sf_req_entry),
        .req1_valid     (ia_req_valid),
        .req1_ready     (ia_req_ready),
        .req1_addr      (ia_req_addr),
        .req1_entry     (ia_req_entry),
        .req2_valid     (ptc_req_valid),
        .req2_ready     (ptc_req_ready),
        .req2_addr      (ptc_req_addr),
        .req2_entry     (ptc_req_entry),
        .ret0_valid     (sf_ret_valid),
        .ret1_valid     (ia_ret_valid),
        .ret2_valid     (ptc_ret_valid),
        .ret_entry      (ret_entry),
        .ret_data       (ret_data),
        .l2_req_valid   (l2_req_valid),
        .l2_req_ready   (l2_req_ready),
        .l2_req_addr    (l2_req_addr),
        .l2_req_tag     (l2_req_tag),
        .l2_ret_valid   (l2_ret_valid),
        .l2_ret_tag     (l2_ret_tag),
        .l2_ret_data    (l2_ret_data)
    );

    // Progress port
    assign prg_ready  = !prg_skid_valid;
    assign prg_accept = prg_valid && prg_ready;
    assign prg_take   = !prg_out_valid || out_prg_ready;

    always_ff @(posedge clk_core) begin
        if (reset) begin
            prg_out_valid  <= 1'b0;
            prg_skid_valid <= 1'b0;
        end else if (prg_take) begin
            prg_out_valid  <= prg_skid_valid || prg_accept;
            prg_skid_valid <= 1'b0;
        end else if (prg_accept) begin
            prg_skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (prg_take) begin
            prg_out_word <= prg_skid_valid ? prg_skid_word : {prg_chunks, prg_visible};
        end
        if (prg_accept && !prg_take) begin
            prg_skid_word <= {prg_chunks, prg_visible};
        end
    end

    assign out_prg_valid   = prg_out_valid;
    assign out_prg_chunks  = prg_out_word[17:6];
    assign out_prg_visible = prg_out_word[5:0];

endmodule
