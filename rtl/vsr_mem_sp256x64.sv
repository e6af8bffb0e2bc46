// =====================================================================
// vsr_mem_sp256x64.sv : 256x64 single-port SRAM wrapper
// =====================================================================
module vsr_mem_sp256x64 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   addr,
    input  logic [63:0]  wr_data,
    output logic [63:0]  rd_data
);

    logic macro_clk;

    // The clock pin takes an edge only in a cycle that reads or writes,
    // since the macro's power model charges its clock pin on every edge,
    // whatever the enables. The memory is on no scan chain, so the test
    // enable is held low and the gate opens on the port enable alone in
    // every mode.
    vsr_ckgate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    // The port enable still drives the macro, so that its function does
    // not rest on the gate alone.
    fakeram_256x64 u_macro (
        .rd_out  (rd_data),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wr_data),
        .clk     (macro_clk),
        .ce_in   (enable)
    );

endmodule
