// =====================================================================
// proof_step.sv : registers of the formal global clock for the proofs
// =====================================================================
// Read with Yosys's own front end (read_verilog -sv -formal), which has
// the global clock and free constants of the formal model; the proof
// benches instantiate it to tell the first step, to see edges and to
// pick the tracked word. The ports have fixed widths, since the benches
// connect it without parameters.
module wrapper_proof_step (
    input      [31:0] now,
    output reg        started,
    output reg [31:0] last,
    output     [7:0]  tracked
);

    // Any address, the same at every step
    assign tracked = $anyconst;

    initial started = 1'b0;

    always @($global_clock) begin
        started <= 1'b1;
        last <= now;
    end

endmodule
