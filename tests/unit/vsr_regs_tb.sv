// =====================================================================
// vsr_regs_tb.sv : unit testbench for the register block crossing
// =====================================================================
`timescale 1ps/1ps

module vsr_regs_tb;

    localparam int CORE_PERIOD = 1250;
    localparam int REG_PERIOD  = 9973;

    logic        clk_core;
    logic        clk_reg;
    logic        rst_n;
    logic        reset_core_sync;
    logic        reset_reg;
    logic        reset_core_extra;
    logic        reset_core;

    logic        reg_req;
    logic        reg_we;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic [3:0]  sts_visible;
    logic [3:0]  sts_culled;
    logic [3:0]  sts_hit;
    logic [3:0]  sts_miss;
    logic [3:0]  sts_l2_request;
    logic [3:0]  sts_slice_error;
    logic        sts_stream_error;
    logic        bin_open;
    logic        outstanding_zero;
    logic        enable;
    logic        hold;
    logic        drop_returns;
    logic        datapath_reset;

    int          errors;

    // Clocks and resets
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2) clk_core = !clk_core;
    end

    initial begin
        clk_reg = 1'b0;
        #3100;
        forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
    end

    vsr_rstsync u_rstsync_core (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .reset     (reset_core_sync)
    );

    vsr_rstsync u_rstsync_reg (
        .clk       (clk_reg),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .reset     (reset_reg)
    );

    assign reset_core = reset_core_sync || reset_core_extra;

    vsr_regs u_dut (
        .clk_reg          (clk_reg),
        .reset_reg        (reset_reg),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .clk              (clk_core),
        .reset            (reset_core),
        .test_enable      (1'b0),
        .sts_visible      (sts_visible),
        .sts_culled       (sts_culled),
        .sts_hit          (sts_hit),
        .sts_miss         (sts_miss),
        .sts_l2_request   (sts_l2_request),
        .sts_slice_error  (sts_slice_error),
        .sts_stream_error (sts_stream_error),
        .bin_open         (bin_open),
        .outstanding_zero (outstanding_zero),
        .enable           (enable),
        .hold             (hold),
        .drop_returns     (drop_returns),
        .datapath_reset   (datapath_reset)
    );

    // Reference count of slice 2 hits, sampled in the access cycle
    logic [31:0] hit_model;
    logic [31:0] hit_at_access;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            hit_model <= 32'd0;
        end else if (sts_hit[2]) begin
            hit_model <= hit_model + 32'd1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (u_dut.access) begin
            hit_at_access <= hit_model;
        end
    end

    // Error injection in the cycle of an ERROR write
    logic collide;

    always_ff @(posedge clk_core) begin
        sts_stream_error <= collide && u_dut.capture && u_dut.addr_cross == 10'h003 && u_dut.we_cross;
    end

    // Outstanding tags seen by the soft-reset sequencer
    int fake_outstanding;
    int reset_cycles;
    int drain_cycles;

    always @(posedge clk_core) begin
        if (hold && !datapath_reset) begin
            drain_cycles <= drain_cycles + 1;
            if (fake_outstanding > 0 && drain_cycles % 40 == 39) begin
                fake_outstanding <= fake_outstanding - 1;
            end
        end
        if (datapath_reset) begin
            reset_cycles <= reset_cycles + 1;
            if (fake_outstanding != 0) begin
                $error("datapath reset with %0d tags outstanding", fake_outstanding);
                errors = errors + 1;
            end
            if (!hold) begin
                $error("datapath reset without hold");
                errors = errors + 1;
            end
        end
    end

    assign outstanding_zero = fake_outstanding == 0;

    // No acknowledge while the core is in reset
    always @(posedge clk_reg) begin
        if (reset_core && reg_ack && !reset_reg) begin
            $error("reg_ack high while the core is in reset");
            errors = errors + 1;
        end
    end

    // Host side
    int last_latency;

    task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
        int cycles;
        @(posedge clk_reg);
        reg_we    <= write;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        reg_req   <= 1'b1;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (!reg_ack);
        last_latency = cycles;
        rdata = reg_rdata;
        reg_req   <= 1'b0;
        reg_addr  <= 12'hfff;
        reg_wdata <= 32'hdead_beef;
        do begin
            @(posedge clk_reg);
            if (reg_ack !== 1'b1 && reg_ack !== 1'b0) begin
                $error("reg_ack unknown");
                errors = errors + 1;
            end
        end while (reg_ack);
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        reg_access(1'b1, addr, wdata, unused);
    endtask

    task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_access(1'b0, addr, 32'd0, value);
        if (value !== expected) begin
            $error("%s: read 0x%08x at 0x%03x, expected 0x%08x", what, value, addr, expected);
            errors = errors + 1;
        end
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] previous;
        int          min_latency;
        int          max_latency;
        int          reads;
        int          count;

        errors           = 0;
        fake_outstanding = 0;
        reset_cycles     = 0;
        drain_cycles     = 0;
        collide          = 1'b0;
        reset_core_extra = 1'b0;
        rst_n            = 1'b0;
        reg_req          = 1'b0;
        reg_we           = 1'b0;
        reg_addr         = 12'd0;
        reg_wdata        = 32'd0;
        sts_visible      = 4'd0;
        sts_culled       = 4'd0;
        sts_hit          = 4'd0;
        sts_miss         = 4'd0;
        sts_l2_request   = 4'd0;
        sts_slice_error  = 4'd0;
        bin_open         = 1'b0;

        repeat (6) @(posedge clk_reg);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_reg);

        // Reset values
        check_read(12'h000, 32'h5653_5201, "ID");
        min_latency = last_latency;
        max_latency = last_latency;
        check_read(12'h004, 32'd0, "CONTROL after reset");
        check_read(12'h008, 32'd0, "STATUS after reset");
        check_read(12'h00c, 32'd0, "ERROR after reset");
        check_read(12'h010, 32'd0, "unlisted address");
        check_read(12'h114, 32'd0, "unlisted counter offset");
        for (int slice = 0; slice < 4; slice++) begin
            for (int kind = 0; kind < 5; kind++) begin
                check_read(12'h100 + 12'(slice * 32 + kind * 4), 32'd0, "counter after reset");
            end
        end

        // Writes
        reg_write(12'h004, 32'h0000_0001);
        check_read(12'h004, 32'h0000_0001, "CONTROL enable");
        if (!enable) begin
            $error("enable output low after the write");
            errors = errors + 1;
        end
        reg_write(12'h000, 32'hffff_ffff);
        check_read(12'h000, 32'h5653_5201, "ID after a write");
        bin_open = 1'b1;
        check_read(12'h008, 32'h0000_0001, "STATUS busy");

        // Single counter events
        @(negedge clk_core);
        sts_visible     <= 4'b0001;
        sts_culled      <= 4'b0010;
        sts_miss        <= 4'b1000;
        sts_l2_request  <= 4'b0100;
        @(negedge clk_core);
        sts_visible     <= 4'b0000;
        sts_culled      <= 4'b0000;
        sts_miss        <= 4'b0000;
        sts_l2_request  <= 4'b0000;
        check_read(12'h100, 32'd1, "slice 0 visible");
        check_read(12'h124, 32'd1, "slice 1 culled");
        check_read(12'h16c, 32'd1, "slice 3 misses");
        check_read(12'h150, 32'd1, "slice 2 l2_requests");
        check_read(12'h120, 32'd0, "slice 1 visible");

        // A counter that changes every cycle, read across the 16-bit carry
        @(negedge clk_core);
        sts_hit <= 4'b0100;
        wait (hit_model >= 32'h0000_fc00);
        previous = 32'd0;
        reads    = 0;
        while (hit_model < 32'h0001_0400) begin
            reg_access(1'b0, 12'h148, 32'd0, value);
            reads++;
            if (value !== hit_at_access) begin
                $error("counter read 0x%08x, value in the access cycle 0x%08x", value, hit_at_access);
                errors = errors + 1;
            end
            if (value <= previous) begin
                $error("counter read 0x%08x after 0x%08x", value, previous);
                errors = errors + 1;
            end
            previous = value;
            if (last_latency < min_latency) min_latency = last_latency;
            if (last_latency > max_latency) max_latency = last_latency;
        end
        $display("counter reads across the carry: %0d", reads);

        // W1C
        @(negedge clk_core);
        sts_slice_error <= 4'b0010;
        @(negedge clk_core);
        sts_slice_error <= 4'b0000;
        @(negedge clk_core);
        sts_slice_error <= 4'b1000;
        @(negedge clk_core);
        sts_slice_error <= 4'b0000;
        check_read(12'h00c, 32'h0000_000a, "ERROR after slice errors");
        reg_write(12'h00c, 32'h0000_0002);
        check_read(12'h00c, 32'h0000_0008, "ERROR after clearing bit 1");
        collide = 1'b1;
        reg_write(12'h00c, 32'h0000_0018);
        collide = 1'b0;
        check_read(12'h00c, 32'h0000_0010, "ERROR with a new error in the clearing cycle");
        reg_write(12'h00c, 32'h0000_0010);
        check_read(12'h00c, 32'h0000_0000, "ERROR after clearing bit 4");

        // Soft reset with tags outstanding
        sts_hit          <= 4'b0000;
        fake_outstanding = 5;
        reg_write(12'h004, 32'h0000_0003);
        check_read(12'h004, 32'h0000_0003, "CONTROL during the soft reset");
        check_read(12'h008, 32'h0000_0003, "STATUS during the soft reset");
        reg_write(12'h004, 32'h0000_0002);
        if (enable) begin
            $error("enable not written during the soft reset");
            errors = errors + 1;
        end
        count = 0;
        do begin
            reg_access(1'b0, 12'h004, 32'd0, value);
            count++;
        end while (value[1] && count < 50);
        if (value !== 32'd0) begin
            $error("CONTROL after the soft reset 0x%08x", value);
            errors = errors + 1;
        end
        if (reset_cycles != 4) begin
            $error("datapath reset lasted %0d cycles", reset_cycles);
            errors = errors + 1;
        end
        if (drain_cycles < 200) begin
            $error("drain lasted %0d cycles", drain_cycles);
            errors = errors + 1;
        end
        check_read(12'h148, hit_model, "counter kept over the soft reset");
        check_read(12'h100, 32'd1, "slice 0 visible kept over the soft reset");

        // Soft reset with nothing outstanding
        reset_cycles = 0;
        reg_write(12'h004, 32'h0000_0003);
        repeat (3) @(posedge clk_reg);
        check_read(12'h004, 32'h0000_0001, "CONTROL after a short soft reset");
        if (reset_cycles != 4) begin
            $error("datapath reset lasted %0d cycles", reset_cycles);
            errors = errors + 1;
        end

        // A request raised while the core is in reset waits for its end
        @(negedge clk_core);
        reset_core_extra <= 1'b1;
        repeat (2) @(posedge clk_reg);
        fork
            check_read(12'h004, 32'h0000_0000, "CONTROL read across a core reset");
            begin
                repeat (12) @(posedge clk_reg);
                if (reg_ack) begin
                    $error("acknowledge during the core reset");
                    errors = errors + 1;
                end
                @(negedge clk_core);
                reset_core_extra <= 1'b0;
            end
        join

        $display("reg_req to reg_ack: %0d to %0d clk_reg cycles", min_latency, max_latency);
        if (errors == 0) begin
            $display("PASS vsr_regs_tb");
        end else begin
            $display("FAIL vsr_regs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
