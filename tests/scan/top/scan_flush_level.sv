// =====================================================================
// scan_flush_level.sv : the top netlist in shift mode, inputs idle
// =====================================================================
module scan_flush_level (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [33:0] scan_in,
    output logic [33:0] scan_out
);

    vsr_top u_top (
        .clk_core     (clock),
        .clk_reg      (clock),
        .rst_n        (1'b1),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .l2_req_valid (),
        .l2_req_ready (1'b0),
        .l2_req_addr  (),
        .l2_req_tag   (),
        .l2_ret_valid (1'b0),
        .l2_ret_tag   (8'd0),
        .l2_ret_data  (128'd0),
        .draw_valid   (1'b0),
        .draw_ready   (),
        .draw_data    (64'd0),
        .prim_valid   (),
        .prim_ready   (1'b0),
        .prim_record  (),
        .prim_hint    (),
        .reg_req      (1'b0),
        .reg_we       (1'b0),
        .reg_addr     (12'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (),
        .reg_rdata    ()
    );

endmodule
