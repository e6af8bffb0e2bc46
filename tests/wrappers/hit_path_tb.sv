// =====================================================================
// hit_path_tb.sv : hit-path cycle count of every slice during a bench run
// =====================================================================
// Runs the project's bench (vsr_tb, unchanged, with its plusargs) and
// watches each slice from outside. For every record it counts the cycles
// from its index FIFO read to the slice's output register: a record read
// from the FIFO in cycle t (read enable sampled at the clock edge that
// ends cycle t) and loaded into the output register at the edge that
// ends cycle u is in that register in cycle u + 1, which gives
// u + 1 - t cycles. The pipeline is in order, so reads and loads pair
// first in, first out; a reset of the slice empties the pairing.
//
// Two counts are taken. The first runs from the FIFO read to the write of
// the record's output-queue entry (the valid of the queue's data input),
// through the index FIFO and the position memory, both gated wrappers;
// the plan (section 7.2) gives the end of cycle t + 3, so every record
// must take 4 cycles. The second runs to the output register. A record
// is counted there as free when no earlier record was still waiting for
// the output register at the write of its entry and the output register
// took a record at every edge after that write (out_ready high or the
// register empty); the plan gives 5 cycles for such a record and at
// most 11 for a hit, and every free record must take exactly 5. The
// other records waited for out_ready and are only counted. The last line
// is HITPATH PASS or HITPATH FAIL; the counts are printed per slice and
// cycle count, so that two runs can be compared line by line.
module hit_path_tb;

    localparam int SLICES   = 4;
    localparam int ENTRY    = 4;
    localparam int DESIGN   = 5;
    localparam int LIMIT    = 11;
    localparam int LONGEST  = 64;

    typedef struct {
        longint read_cycle;
        bit     free;
    } flight_t;

    vsr_tb u_bench ();

    logic              clk;
    logic [SLICES-1:0] reset;
    logic [SLICES-1:0] fifo_read;
    logic [SLICES-1:0] entry_write;
    logic [SLICES-1:0] load;
    logic [SLICES-1:0] hold;

    assign clk = u_bench.clk_core;

    // The slices' own signals: the FIFO read enable of the cache bank, the
    // write of an output-queue entry, and the output register's load and
    // hold in the output queue
    assign reset[0]     = u_bench.dut.u_slice0.reset;
    assign fifo_read[0] = u_bench.dut.u_slice0.u_ptc.fifo_read;
    assign entry_write[0] = u_bench.dut.u_slice0.oq_data_valid;
    assign load[0]      = u_bench.dut.u_slice0.u_oq.out_take && (u_bench.dut.u_slice0.u_oq.skid_valid || u_bench.dut.u_slice0.u_oq.drain);
    assign hold[0]      = !u_bench.dut.u_slice0.u_oq.out_take;
    assign reset[1]     = u_bench.dut.u_slice1.reset;
    assign fifo_read[1] = u_bench.dut.u_slice1.u_ptc.fifo_read;
    assign entry_write[1] = u_bench.dut.u_slice1.oq_data_valid;
    assign load[1]      = u_bench.dut.u_slice1.u_oq.out_take && (u_bench.dut.u_slice1.u_oq.skid_valid || u_bench.dut.u_slice1.u_oq.drain);
    assign hold[1]      = !u_bench.dut.u_slice1.u_oq.out_take;
    assign reset[2]     = u_bench.dut.u_slice2.reset;
    assign fifo_read[2] = u_bench.dut.u_slice2.u_ptc.fifo_read;
    assign entry_write[2] = u_bench.dut.u_slice2.oq_data_valid;
    assign load[2]      = u_bench.dut.u_slice2.u_oq.out_take && (u_bench.dut.u_slice2.u_oq.skid_valid || u_bench.dut.u_slice2.u_oq.drain);
    assign hold[2]      = !u_bench.dut.u_slice2.u_oq.out_take;
    assign reset[3]     = u_bench.dut.u_slice3.reset;
    assign fifo_read[3] = u_bench.dut.u_slice3.u_ptc.fifo_read;
    assign entry_write[3] = u_bench.dut.u_slice3.oq_data_valid;
    assign load[3]      = u_bench.dut.u_slice3.u_oq.out_take && (u_bench.dut.u_slice3.u_oq.skid_valid || u_bench.dut.u_slice3.u_oq.drain);
    assign hold[3]      = !u_bench.dut.u_slice3.u_oq.out_take;

    flight_t flight [SLICES][$];
    int      written [SLICES];
    longint  cycle = 0;
    longint  entry_count [SLICES][LONGEST + 1];
    longint  free_count [SLICES][LONGEST + 1];
    longint  held_count [SLICES][LONGEST + 1];
    longint  unpaired = 0;

    initial begin
        for (int s = 0; s < SLICES; s++) begin
            written[s] = 0;
            for (int n = 0; n <= LONGEST; n++) begin
                entry_count[s][n] = 0;
                free_count[s][n] = 0;
                held_count[s][n] = 0;
            end
        end
    end

    function automatic int bounded(longint cycles);
        return (cycles > LONGEST || cycles < 0) ? LONGEST : int'(cycles);
    endfunction

    // Records are loaded, written and read in this order within an edge,
    // each taking the oldest record of its stage.
    always @(posedge clk) begin
        for (int s = 0; s < SLICES; s++) begin
            if (reset[s]) begin
                flight[s].delete();
                written[s] = 0;
            end else begin
                if (load[s]) begin
                    if (written[s] == 0) begin
                        unpaired++;
                    end else begin
                        flight_t record;
                        record = flight[s].pop_front();
                        written[s]--;
                        if (record.free) begin
                            free_count[s][bounded(cycle + 1 - record.read_cycle)]++;
                        end else begin
                            held_count[s][bounded(cycle + 1 - record.read_cycle)]++;
                        end
                    end
                end
                // A held output register delays every written record
                if (hold[s]) begin
                    for (int i = 0; i < written[s]; i++) begin
                        flight[s][i].free = 1'b0;
                    end
                end
                if (entry_write[s]) begin
                    if (written[s] >= flight[s].size()) begin
                        unpaired++;
                    end else begin
                        entry_count[s][bounded(cycle + 1 - flight[s][written[s]].read_cycle)]++;
                        flight[s][written[s]].free = written[s] == 0;
                        written[s]++;
                    end
                end
                if (fifo_read[s]) begin
                    flight_t record;
                    record.read_cycle = cycle;
                    record.free = 1'b0;
                    flight[s].push_back(record);
                end
            end
        end
        cycle++;
    end

    final begin
        longint entry_total;
        longint free_total;
        longint held_total;
        longint wrong;
        entry_total = 0;
        free_total = 0;
        held_total = 0;
        wrong = 0;
        for (int s = 0; s < SLICES; s++) begin
            for (int n = 0; n <= LONGEST; n++) begin
                if (entry_count[s][n] != 0) begin
                    $display("HITPATH slice %0d FIFO read to output-queue entry: %0d records in %0d cycles", s, entry_count[s][n], n);
                end
                entry_total += entry_count[s][n];
                if (n != ENTRY) begin
                    wrong += entry_count[s][n];
                end
            end
            for (int n = 0; n <= LONGEST; n++) begin
                if (free_count[s][n] != 0) begin
                    $display("HITPATH slice %0d FIFO read to output register, free: %0d records in %0d cycles", s, free_count[s][n], n);
                end
                free_total += free_count[s][n];
                if (n != DESIGN) begin
                    wrong += free_count[s][n];
                end
            end
            for (int n = 0; n <= LONGEST; n++) begin
                if (held_count[s][n] != 0 && n < LONGEST) begin
                    $display("HITPATH slice %0d FIFO read to output register, held: %0d records in %0d cycles", s, held_count[s][n], n);
                end
                if (held_count[s][n] != 0 && n == LONGEST) begin
                    $display("HITPATH slice %0d FIFO read to output register, held: %0d records in %0d cycles or more", s, held_count[s][n], n);
                end
                held_total += held_count[s][n];
            end
            $display("HITPATH slice %0d: %0d records still in flight at the end", s, flight[s].size());
        end
        $display("HITPATH %0d entries written, %0d records free and %0d held at the output register; %0d counts other than %0d cycles to the entry or %0d to the output register when free (limit %0d); %0d loads or writes without a record",
                 entry_total, free_total, held_total, wrong, ENTRY, DESIGN, LIMIT, unpaired);
        if (entry_total == 0 || free_total == 0 || wrong != 0 || unpaired != 0) begin
            $display("HITPATH FAIL");
        end else begin
            $display("HITPATH PASS");
        end
    end

endmodule
