// =====================================================================
// scan_flush_tb.sv : shifts a marked pattern through every scan chain
// =====================================================================

module scan_flush_tb;

    `include "scan_chains.svh"

    localparam int HALF_PERIOD_NS = 5;
    localparam int FILL_BITS      = 16;
    localparam int MARKER_BITS    = 12;
    localparam int PATTERN_BITS   = FILL_BITS + MARKER_BITS;

    logic              clock;
    logic              scan_en;
    logic              scan_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    int longest;
    int mismatches [CHAINS];
    int failed_chains;

    scan_flush_level dut (
        .clock    (clock),
        .scan_en  (scan_en),
        .scan_mode(scan_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // 0011 repeated, then five ones, the chain's number and a zero, so
    // that each chain's pattern is its own and a length error of any
    // multiple of four still shows.
    function automatic logic pattern_bit(int chain, int position);
        logic [MARKER_BITS-1:0] marker;
        marker = {5'b11111, 6'(chain), 1'b0};
        if (position < 0 || position >= PATTERN_BITS) begin
            return 1'b0;
        end
        if (position < FILL_BITS) begin
            return 1'((position % 4) / 2);
        end
        return marker[MARKER_BITS-1-(position-FILL_BITS)];
    endfunction

    // Drive
    task automatic drive(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[CHAIN_INPUT[chain]] = pattern_bit(chain, cycle);
        end
    endtask

    // Compare
    // After `shifted` rising edges a chain of length L shows the bit
    // driven before edge shifted - L + 1, inverted if it has an odd
    // count of inverting stages.
    task automatic compare(int shifted);
        int position;
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            position = shifted - CHAIN_LENGTH[chain];
            if (position >= 0 && position < PATTERN_BITS) begin
                expected = pattern_bit(chain, position) ^ CHAIN_INVERTED[chain];
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] == 0) begin
                        $display("scan_out[%0d]: after %0d shifts shows %b, expected %b (bit %0d of the pattern, chain of %0d flops)",
                                 chain, shifted, scan_out[chain], expected, position, CHAIN_LENGTH[chain]);
                    end
                    mismatches[chain]++;
                end
            end
        end
    endtask

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
            mismatches[chain] = 0;
        end
        clock     = 1'b0;
        scan_en   = 1'b1;
        scan_mode = 1'b1;
        scan_in   = '0;

        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            drive(cycle);
            #(HALF_PERIOD_NS) clock = 1'b1;
            #1 compare(cycle + 1);
            #(HALF_PERIOD_NS - 1) clock = 1'b0;
        end

        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0) begin
                failed_chains++;
                $display("chain to scan_out[%0d] from scan_in[%0d]: %0d flops, %0d of %0d bits wrong",
                         chain, CHAIN_INPUT[chain], CHAIN_LENGTH[chain], mismatches[chain], PATTERN_BITS);
            end
        end
        if (failed_chains != 0) begin
            $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
        end
        $display("SCAN FLUSH PASS: %0d chains, longest %0d flops", CHAINS, longest);
        $finish;
    end

endmodule
