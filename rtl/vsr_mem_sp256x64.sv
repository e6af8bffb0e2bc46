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

    fakeram_256x64 u_macro (
        .rd_out  (rd_data),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
