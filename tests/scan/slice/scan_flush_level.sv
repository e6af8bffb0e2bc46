// =====================================================================
// scan_flush_level.sv : the slice netlist in shift mode, inputs idle
// =====================================================================
module scan_flush_level (
    input  logic       clock,
    input  logic       scan_en,
    input  logic       scan_mode,
    input  logic [6:0] scan_in,
    output logic [6:0] scan_out
);

    vsr_slice u_slice (
        .clk_core       (clock),
        .rst_n          (1'b1),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cfg_soft_reset (1'b0),
        .drw_valid      (1'b0),
        .drw_ready      (),
        .drw_kind       (2'd0),
        .drw_count      (24'd0),
        .drw_index_32   (1'b0),
        .drw_stride3    (1'b0),
        .drw_offset     (2'd0),
        .drw_first      (2'd0),
        .drw_index_base (48'd0),
        .drw_pos_base   (48'd0),
        .l2_req_valid   (),
        .l2_req_ready   (1'b0),
        .l2_req_addr    (),
        .l2_req_tag     (),
        .l2_ret_valid   (1'b0),
        .l2_ret_tag     (6'd0),
        .l2_ret_data    (128'd0),
        .out_rec_valid  (),
        .out_rec_ready  (1'b0),
        .out_rec_data   (),
        .out_rec_hint   (),
        .out_prg_valid  (),
        .out_prg_ready  (1'b0),
        .out_prg_chunks (),
        .out_prg_visible(),
        .sts_visible    (),
        .sts_culled     (),
        .sts_hit        (),
        .sts_miss       (),
        .sts_error      ()
    );

endmodule
