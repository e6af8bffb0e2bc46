// =====================================================================
// vsr_mem_sp128x64.sv : 128x64 single-port SRAM wrapper
// =====================================================================
module vsr_mem_sp128x64 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [6:0]   addr,
    input  logic [63:0]  wr_data,
    output logic [63:0]  rd_data
);

    fakeram7_128x64 u_macro (
        .rd_out  (rd_data),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
