// =====================================================================
// vsr_mem_rf128x64.sv : 128x64 1R1W register file wrapper
// =====================================================================
module vsr_mem_rf128x64 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        rd_en,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data
);

    logic write_clk;
    logic read_clk;

    // Each port's clock pin takes an edge only in a cycle that uses the
    // port, since the macro's power model charges its clock pins on every
    // edge, whatever the enables. The memory is on no scan chain, so the
    // test enable is held low and the gates open on the port enables
    // alone in every mode.
    vsr_ckgate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (1'b0),
        .gated_clk   (write_clk)
    );

    vsr_ckgate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (1'b0),
        .gated_clk   (read_clk)
    );

    // The port enables still drive the macro, so that its function does
    // not rest on the gates alone.
    fakeregfile_128x64 u_macro (
        .rdata_out (rd_data),
        .wdata_in  (wr_data),
        .raddr_in  (rd_addr),
        .waddr_in  (wr_addr),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (wr_en),
        .ren_in    (rd_en),
        .wclk      (write_clk),
        .rclk      (read_clk)
    );

endmodule
