// =====================================================================
// vsr_rstsync.sv : reset synchronizer with scan bypass
// =====================================================================
module vsr_rstsync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic reset
);

    logic sync_meta;
    logic sync_q;

    // Assertion and release both wait for clock edges, so every flop of
    // the domain enters and leaves reset in the same cycle.
    always_ff @(posedge clk) begin
        sync_meta <= rst_n;
        sync_q    <= sync_meta;
    end

    assign reset = scan_mode ? !rst_n : !sync_q;

endmodule
