// =====================================================================
// reset_4state_tb.sv : no unknown control output after reset
// =====================================================================

module reset_4state_tb;

    localparam real CORE_HALF_NS     = 0.625;
    localparam real REG_HALF_NS      = 5.0;
    localparam int  RESET_REG_CYCLES = 6;
    localparam int  IDLE_REG_CYCLES  = 20;
    localparam int  ACK_LIMIT        = 64;
    localparam int  READY_LIMIT      = 400;
    localparam int  AFTER_BIN_CYCLES = 400;

    localparam logic [11:0] REG_CONTROL  = 12'h004;
    localparam logic [3:0]  OP_BIN_BEGIN = 4'h1;

    logic          clk_core;
    logic          clk_reg;
    logic          rst_n;
    logic          l2_req_valid;
    logic          l2_req_ready;
    logic [47:0]   l2_req_addr;
    logic [7:0]    l2_req_tag;
    logic          l2_ret_valid;
    logic [7:0]    l2_ret_tag;
    logic [127:0]  l2_ret_data;
    logic          draw_valid;
    logic          draw_ready;
    logic [63:0]   draw_data;
    logic          prim_valid;
    logic          prim_ready;
    logic [127:0]  prim_record;
    logic [15:0]   prim_hint;
    logic          reg_req;
    logic          reg_we;
    logic [11:0]   reg_addr;
    logic [31:0]   reg_wdata;
    logic          reg_ack;
    logic [31:0]   reg_rdata;
    logic          scan_en;
    logic          scan_mode;
    logic [33:0]   scan_in;
    logic [33:0]   scan_out;

    logic  core_checked;
    logic  reg_checked;
    string phase;

    vsr_top dut (
        .clk_core     (clk_core),
        .clk_reg      (clk_reg),
        .rst_n        (rst_n),
        .l2_req_valid (l2_req_valid),
        .l2_req_ready (l2_req_ready),
        .l2_req_addr  (l2_req_addr),
        .l2_req_tag   (l2_req_tag),
        .l2_ret_valid (l2_ret_valid),
        .l2_ret_tag   (l2_ret_tag),
        .l2_ret_data  (l2_ret_data),
        .draw_valid   (draw_valid),
        .draw_ready   (draw_ready),
        .draw_data    (draw_data),
        .prim_valid   (prim_valid),
        .prim_ready   (prim_ready),
        .prim_record  (prim_record),
        .prim_hint    (prim_hint),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    // clk_reg starts a third of a core period late, so that the two
    // clocks never share an edge.
    initial begin
        clk_core = 1'b0;
        forever begin
            #(CORE_HALF_NS) clk_core = ~clk_core;
        end
    end

    initial begin
        clk_reg = 1'b0;
        #(2.0 * CORE_HALF_NS / 3.0);
        forever begin
            #(REG_HALF_NS) clk_reg = ~clk_reg;
        end
    end

    // Checks
    function automatic void check(string name, logic value);
        if ($isunknown(value)) begin
            $fatal(1, "RESET 4STATE FAIL: first unknown output %s, %b at %0.3f ns (%s)", name, value, $realtime, phase);
        end
    endfunction

    function automatic void check_slice(int index, logic command_ready, logic request_valid, logic record_valid,
                                        logic progress_valid, logic visible, logic culled, logic hit, logic miss,
                                        logic error);
        string slice;
        slice = $sformatf("u_slice%0d.", index);
        check({slice, "drw_ready"}, command_ready);
        check({slice, "l2_req_valid"}, request_valid);
        check({slice, "out_rec_valid"}, record_valid);
        check({slice, "out_prg_valid"}, progress_valid);
        check({slice, "sts_visible"}, visible);
        check({slice, "sts_culled"}, culled);
        check({slice, "sts_hit"}, hit);
        check({slice, "sts_miss"}, miss);
        check({slice, "sts_error"}, error);
    endfunction

    always @(negedge clk_core) begin
        if (core_checked) begin
            check("draw_ready", draw_ready);
            check("prim_valid", prim_valid);
            check("l2_req_valid", l2_req_valid);
            check_slice(0, dut.u_slice0.drw_ready, dut.u_slice0.l2_req_valid, dut.u_slice0.out_rec_valid,
                        dut.u_slice0.out_prg_valid, dut.u_slice0.sts_visible, dut.u_slice0.sts_culled,
                        dut.u_slice0.sts_hit, dut.u_slice0.sts_miss, dut.u_slice0.sts_error);
            check_slice(1, dut.u_slice1.drw_ready, dut.u_slice1.l2_req_valid, dut.u_slice1.out_rec_valid,
                        dut.u_slice1.out_prg_valid, dut.u_slice1.sts_visible, dut.u_slice1.sts_culled,
                        dut.u_slice1.sts_hit, dut.u_slice1.sts_miss, dut.u_slice1.sts_error);
            check_slice(2, dut.u_slice2.drw_ready, dut.u_slice2.l2_req_valid, dut.u_slice2.out_rec_valid,
                        dut.u_slice2.out_prg_valid, dut.u_slice2.sts_visible, dut.u_slice2.sts_culled,
                        dut.u_slice2.sts_hit, dut.u_slice2.sts_miss, dut.u_slice2.sts_error);
            check_slice(3, dut.u_slice3.drw_ready, dut.u_slice3.l2_req_valid, dut.u_slice3.out_rec_valid,
                        dut.u_slice3.out_prg_valid, dut.u_slice3.sts_visible, dut.u_slice3.sts_culled,
                        dut.u_slice3.sts_hit, dut.u_slice3.sts_miss, dut.u_slice3.sts_error);
        end
    end

    always @(negedge clk_reg) begin
        if (reg_checked) begin
            check("reg_ack", reg_ack);
        end
    end

    // Register write
    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        int waited;
        @(posedge clk_reg);
        reg_we    <= 1'b1;
        reg_addr  <= address;
        reg_wdata <= data;
        reg_req   <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b1) begin
            $fatal(1, "RESET 4STATE FAIL: register write to 0x%03h not acknowledged", address);
        end
        reg_req   <= 1'b0;
        reg_we    <= 1'b0;
        reg_addr  <= '0;
        reg_wdata <= '0;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b0) begin
            $fatal(1, "RESET 4STATE FAIL: reg_ack did not fall after the write to 0x%03h", address);
        end
    endtask

    // Draw-stream word
    task automatic draw_word(logic [63:0] word);
        int waited;
        draw_valid <= 1'b1;
        draw_data  <= word;
        waited = 0;
        do begin
            @(posedge clk_core);
            waited++;
        end while (draw_ready !== 1'b1 && waited < READY_LIMIT);
        if (draw_ready !== 1'b1) begin
            $fatal(1, "RESET 4STATE FAIL: draw_ready stayed low for %0d cycles", READY_LIMIT);
        end
        draw_valid <= 1'b0;
        draw_data  <= '0;
    endtask

    initial begin
        core_checked  = 1'b0;
        reg_checked   = 1'b0;
        phase         = "reset";
        rst_n         = 1'b0;
        l2_req_ready  = 1'b1;
        l2_ret_valid  = 1'b0;
        l2_ret_tag    = '0;
        l2_ret_data   = '0;
        draw_valid    = 1'b0;
        draw_data     = '0;
        prim_ready    = 1'b1;
        reg_req       = 1'b0;
        reg_we        = 1'b0;
        reg_addr      = '0;
        reg_wdata     = '0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = '0;

        // Reset
        repeat (RESET_REG_CYCLES) @(posedge clk_reg);
        #(REG_HALF_NS / 2.0) rst_n = 1'b1;
        phase = "idle after reset";
        fork
            begin
                repeat (2) @(posedge clk_core);
                core_checked = 1'b1;
            end
            begin
                repeat (2) @(posedge clk_reg);
                reg_checked = 1'b1;
            end
        join
        repeat (IDLE_REG_CYCLES) @(posedge clk_reg);

        // CONTROL.enable
        phase = "write of CONTROL.enable";
        reg_write(REG_CONTROL, 32'h1);
        repeat (4) @(posedge clk_reg);

        // BIN_BEGIN with a one-beat bitstream for each slice
        phase = "BIN_BEGIN";
        @(posedge clk_core);
        draw_word({OP_BIN_BEGIN, 60'd0});
        for (int slice = 0; slice < 4; slice++) begin
            draw_word({16'd1, 48'h1000_0000 + 48'(slice) * 48'h1_0000});
        end
        phase = "after BIN_BEGIN";
        repeat (AFTER_BIN_CYCLES) @(posedge clk_core);
        repeat (2) @(posedge clk_reg);

        $display("RESET 4STATE PASS: no unknown control output from two cycles after the release of rst_n");
        $finish;
    end

endmodule
