// =====================================================================
// sp_proof.sv : formal bench of a gated single-port SRAM wrapper
// =====================================================================
// The wrapper under test (macro WRAPPER) and its release 1.0 reference
// (macro REFERENCE) take the same inputs, all free at every step of the
// formal global clock, the clock included (SymbiYosys multiclock, Yosys
// clk2fflogic): a register takes the input that it had in the step
// before a rising edge of its own clock, and the gate's latch is
// transparent while its clock is low.
//
// One word address is tracked, free but fixed (any address). Both
// macros start with the same word there, both read registers with the
// same value and the clock low; nothing else of their state is fixed.
// The bench asserts that the tracked word stays equal, and that the read
// data are equal while the last read was of the tracked word (or no read
// has happened yet). As the address is any address, the read data are
// equal at every step from equal start states. The macro clock pin must
// rise exactly on a rising clock edge whose port enable was high in the
// step before, and be low while the clock is low. With FUNCTION_ONLY
// defined, only the word and the read data are checked.
module sp_proof (
    input  logic                  clk,
    input  logic                  enable,
    input  logic                  write,
    input  logic [`ADDR_BITS-1:0] addr,
    input  logic [`DATA_BITS-1:0] wr_data
);

    logic [`DATA_BITS-1:0] ref_data;
    logic [`DATA_BITS-1:0] new_data;
    logic                  macro_clk;
    logic                  started;
    logic [31:0]           last;
    logic [7:0]            tracked_any;
    logic [`ADDR_BITS-1:0] tracked;
    logic                  clk_rise;
    logic                  pin_rise;
    logic                  read_load;
    logic                  holds_tracked;
    logic                  tracked_written;

    `REFERENCE u_ref (
        .clk     (clk),
        .enable  (enable),
        .write   (write),
        .addr    (addr),
        .wr_data (wr_data),
        .rd_data (ref_data)
    );

    `WRAPPER u_new (
        .clk     (clk),
        .enable  (enable),
        .write   (write),
        .addr    (addr),
        .wr_data (wr_data),
        .rd_data (new_data)
    );

    // The clock pin of the new wrapper's macro
    assign macro_clk = u_new.u_macro.clk;

    // last[0] clock, [1] macro clock pin, [3] port enable, [4] write,
    // [5] read of the tracked word, [6] read data bit 0, [7] tracked word
    // written, [15:8] address
    wrapper_proof_step u_step (
        .now     ({16'd0, 8'(addr), tracked_written, new_data[0], holds_tracked, write, enable, 1'b0, macro_clk, clk}),
        .started (started),
        .last    (last),
        .tracked (tracked_any)
    );

    assign tracked  = tracked_any[`ADDR_BITS-1:0];
    assign clk_rise = clk && !last[0];
    assign pin_rise = macro_clk && !last[1];

    // The reference's read register loads on a rising clock edge with the
    // port enabled for a read; it then holds the tracked word if that was
    // read.
    assign read_load = clk_rise && last[3] && !last[4];

    always_comb begin
        if (!started) begin
            holds_tracked = 1'b1;
        end else if (read_load) begin
            holds_tracked = last[8 +: `ADDR_BITS] == tracked;
        end else begin
            holds_tracked = last[5];
        end
    end

    assign tracked_written = started && (last[7] || (clk_rise && last[3] && last[4] && last[15:8] == 8'(tracked)));

    // Equal start states at the tracked word
    always_comb begin
        if (!started) begin
            assume (!clk);
            assume (ref_data == new_data);
            assume (u_ref.u_macro.mem[tracked] == u_new.u_macro.mem[tracked]);
        end
    end

    always_comb begin
        if (started) begin
            word_equal: assert (u_ref.u_macro.mem[tracked] == u_new.u_macro.mem[tracked]);
            data_equal: assert (!holds_tracked || new_data == ref_data);
`ifndef FUNCTION_ONLY
            pin_edges: assert (pin_rise == (clk_rise && last[3]));
            pin_low: assert (clk || !macro_clk);
`endif
        end
    end

    // States that the cover run must reach, so that the assertions above
    // are not met vacuously: a read of the tracked word that changes the
    // read data, and one after the word was written
    always_comb begin
        if (started) begin
            tracked_read: cover (read_load && holds_tracked && new_data[0] != last[6]);
            read_after_write: cover (read_load && holds_tracked && last[7]);
        end
    end

endmodule
