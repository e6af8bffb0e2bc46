// =====================================================================
// vsr_mrg_tb.sv : self-checking unit bench of the draw-order merge
// =====================================================================
`timescale 1ns / 1ps

module vsr_mrg_tb;

    localparam int MAXIMUM_CYCLES = 2000000;

    typedef struct packed {
        logic [127:0] data;
        logic [8:0]   hint;
    } slice_record_t;

    typedef struct packed {
        logic [127:0] data;
        logic [15:0]  hint;
    } prim_record_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [15:0] id;
        logic [23:0] count;
    } command_t;

    typedef struct packed {
        logic [11:0] chunks;
        logic [5:0]  visible;
    } report_t;

    logic              clk;
    logic              reset = 1'b1;
    logic              reset_request;
    logic              cmd_valid;
    logic              cmd_ready;
    logic [1:0]        cmd_kind;
    logic [15:0]       cmd_id;
    logic [23:0]       cmd_count;
    logic              cmd_done;
    logic [3:0]        rec_valid;
    logic [3:0]        rec_ready;
    logic [3:0][127:0] rec_data;
    logic [3:0][8:0]   rec_hint;
    logic [3:0]        prg_valid;
    logic [3:0]        prg_ready;
    logic [3:0][11:0]  prg_chunks;
    logic [3:0][5:0]   prg_visible;
    logic              prim_valid;
    logic              prim_ready;
    logic [127:0]      prim_record;
    logic [15:0]       prim_hint;
    logic [7:0]        rob_count;

    vsr_mrg u_dut (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_kind    (cmd_kind),
        .cmd_id      (cmd_id),
        .cmd_count   (cmd_count),
        .cmd_done    (cmd_done),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (rec_data),
        .rec_hint    (rec_hint),
        .prg_valid   (prg_valid),
        .prg_ready   (prg_ready),
        .prg_chunks  (prg_chunks),
        .prg_visible (prg_visible),
        .prim_valid  (prim_valid),
        .prim_ready  (prim_ready),
        .prim_record (prim_record),
        .prim_hint   (prim_hint),
        .rob_count   (rob_count)
    );

    // model state
    command_t      commands[$];
    slice_record_t slice_records[4][$];
    report_t       slice_reports[4][$];
    prim_record_t  expected[$];
    int            chunk_visible[4][$];

    int command_position;
    int record_position[4];
    int report_position[4];
    int output_position;
    int done_count;
    int error_count;
    int cycle;

    // traffic settings of the running session
    int  slice_rate[4];
    int  report_rate[4];
    int  command_rate;
    int  ready_rate;
    int  long_stall_chance;
    int  split_chance;
    bit  ready_hold;
    int  record_stall_left[4];
    int  report_stall_left[4];
    int  ready_stall_left;

    // measurement
    int  first_transfer_cycle;
    int  last_transfer_cycle;
    int  transfer_count;

    bit           reset_seen;
    prim_record_t last_offered;
    bit           offered_waiting;

    initial begin
        clk = 1'b0;
        forever #0.625 clk = !clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset <= reset_request;
    end

    function automatic int random_below(int limit);
        return int'($urandom % limit);
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // Adds one bin: global chunk g belongs to slice g mod 4 and numbering
    // restarts at every bin.
    function automatic void add_bin(int draws, int culled_percent, int large_percent, int smallest, int largest, bit full_visible);
        int chunk;
        int visible_percent;
        int count;
        int first_index;
        int visible;
        int primitives;
        command_t     command;
        slice_record_t slice_record;
        prim_record_t  record;
        int           run_left;
        int           run_visible;

        command.kind  = 2'd0;
        command.id    = 16'(random_below(65536));
        command.count = 24'(random_below(65536));
        commands.push_back(command);
        chunk    = 0;
        run_left = 0;
        for (int draw = 0; draw < draws; draw++) begin
            count = smallest + random_below(largest - smallest + 1);
            if (chance(large_percent)) begin
                count = 200 + random_below(4000);
            end
            if (chance(large_percent / 4)) begin
                count = 100000 + random_below(300000);
            end
            if (run_left > 0) begin
                run_left = run_left - 1;
            end else if (chance(culled_percent)) begin
                run_left = random_below(6);
            end
            run_visible = random_below(5);
            if (full_visible) begin
                visible_percent = 100;
            end else if (run_left > 0 || count > 20000) begin
                visible_percent = 0;
            end else if (run_visible == 0) begin
                visible_percent = 3;
            end else if (run_visible == 1) begin
                visible_percent = 50;
            end else if (run_visible == 2) begin
                visible_percent = 90;
            end else if (run_visible == 3) begin
                visible_percent = 100;
            end else begin
                visible_percent = 20;
            end
            command.kind  = 2'd1;
            command.id    = 16'(random_below(65536));
            command.count = 24'(count);
            commands.push_back(command);
            first_index = expected.size();
            for (int start = 0; start < count; start = start + 32) begin
                primitives = (count - start < 32) ? count - start : 32;
                visible    = 0;
                for (int item = 0; item < primitives; item++) begin
                    if (chance(visible_percent)) begin
                        slice_record.data = {$urandom, $urandom, $urandom, $urandom};
                        slice_record.hint = 9'(random_below(512));
                        slice_records[chunk % 4].push_back(slice_record);
                        record.data = slice_record.data;
                        record.hint = {2'(chunk % 4), slice_record.hint, 1'b0, 1'b0, command.id[2:0]};
                        expected.push_back(record);
                        visible = visible + 1;
                    end
                end
                chunk_visible[chunk % 4].push_back(visible);
                chunk = chunk + 1;
            end
            if (expected.size() > first_index) begin
                expected[first_index].hint[4]       = 1'b1;
                expected[expected.size() - 1].hint[3] = 1'b1;
            end
        end
        command.kind  = 2'd2;
        command.id    = 16'(random_below(65536));
        command.count = '0;
        commands.push_back(command);
        for (int slice = 0; slice < 4; slice++) begin
            add_reports(slice);
        end
    endfunction

    // A report closes a run of empty chunks and the chunk that ends it.
    function automatic void add_reports(int slice);
        report_t report;
        int      chunks;
        int      visible;

        chunks = 0;
        while (chunk_visible[slice].size() > 0) begin
            visible = chunk_visible[slice].pop_front();
            chunks  = chunks + 1;
            if (visible > 0 || chunks == 4095 || chance(split_chance) || chunk_visible[slice].size() == 0) begin
                report.chunks  = 12'(chunks);
                report.visible = 6'(visible);
                slice_reports[slice].push_back(report);
                chunks = 0;
            end
        end
    endfunction

    // command source

    always @(posedge clk) begin
        if (reset) begin
            cmd_valid <= 1'b0;
        end else begin
            if (cmd_valid && cmd_ready) begin
                command_position = command_position + 1;
            end
            if ((cmd_valid && cmd_ready) || !cmd_valid) begin
                if (command_position < commands.size() && chance(command_rate)) begin
                    cmd_valid <= 1'b1;
                    cmd_kind  <= commands[command_position].kind;
                    cmd_id    <= commands[command_position].id;
                    cmd_count <= commands[command_position].count;
                end else begin
                    cmd_valid <= 1'b0;
                end
            end
        end
    end

    // slice sources

    always @(posedge clk) begin
        if (reset) begin
            rec_valid <= '0;
            prg_valid <= '0;
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                if (rec_valid[slice] && rec_ready[slice]) begin
                    record_position[slice] = record_position[slice] + 1;
                end
                if (record_stall_left[slice] > 0) begin
                    record_stall_left[slice] = record_stall_left[slice] - 1;
                end else if (random_below(10000) < long_stall_chance) begin
                    record_stall_left[slice] = 200 + random_below(2000);
                end
                if ((rec_valid[slice] && rec_ready[slice]) || !rec_valid[slice]) begin
                    if (record_position[slice] < slice_records[slice].size() && record_stall_left[slice] == 0 && chance(slice_rate[slice])) begin
                        rec_valid[slice] <= 1'b1;
                        rec_data[slice]  <= slice_records[slice][record_position[slice]].data;
                        rec_hint[slice]  <= slice_records[slice][record_position[slice]].hint;
                    end else begin
                        rec_valid[slice] <= 1'b0;
                        rec_data[slice]  <= 'x;
                    end
                end
                if (prg_valid[slice] && prg_ready[slice]) begin
                    report_position[slice] = report_position[slice] + 1;
                end
                if (report_stall_left[slice] > 0) begin
                    report_stall_left[slice] = report_stall_left[slice] - 1;
                end else if (random_below(10000) < long_stall_chance) begin
                    report_stall_left[slice] = 100 + random_below(1000);
                end
                if ((prg_valid[slice] && prg_ready[slice]) || !prg_valid[slice]) begin
                    if (report_position[slice] < slice_reports[slice].size() && report_stall_left[slice] == 0 && chance(report_rate[slice])) begin
                        prg_valid[slice]   <= 1'b1;
                        prg_chunks[slice]  <= slice_reports[slice][report_position[slice]].chunks;
                        prg_visible[slice] <= slice_reports[slice][report_position[slice]].visible;
                    end else begin
                        prg_valid[slice] <= 1'b0;
                    end
                end
            end
        end
    end

    // primitive sink

    // prim_ready comes from a flop, as from the top's input register.
    always @(posedge clk) begin
        if (reset) begin
            prim_ready <= 1'b0;
        end else if (ready_hold) begin
            prim_ready <= 1'b0;
        end else begin
            if (ready_stall_left > 0) begin
                ready_stall_left = ready_stall_left - 1;
            end else if (random_below(10000) < long_stall_chance) begin
                ready_stall_left = 100 + random_below(800);
            end
            prim_ready <= ready_stall_left == 0 && chance(ready_rate);
        end
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (offered_waiting && (!prim_valid || prim_record !== last_offered.data || prim_hint !== last_offered.hint)) begin
                report_error($sformatf("output changed while waiting at record %0d", output_position));
            end
            offered_waiting   = prim_valid && !prim_ready;
            last_offered.data = prim_record;
            last_offered.hint = prim_hint;
            if (prim_valid && prim_ready) begin
                if (output_position >= expected.size()) begin
                    report_error("record beyond the expected stream");
                end else if (prim_record !== expected[output_position].data || prim_hint !== expected[output_position].hint) begin
                    report_error($sformatf("record %0d: got hint %04h data %032h, expected hint %04h data %032h", output_position, prim_hint, prim_record, expected[output_position].hint, expected[output_position].data));
                end
                output_position = output_position + 1;
                if (transfer_count == 0) begin
                    first_transfer_cycle = cycle;
                end
                last_transfer_cycle = cycle;
                transfer_count      = transfer_count + 1;
            end
            if (cmd_done) begin
                done_count = done_count + 1;
                if (done_count > command_position) begin
                    report_error("cmd_done for a command not yet given");
                end
            end
            if (rob_count > 8'd128) begin
                report_error("reorder buffer count above 128");
            end
        end
    end

    // No port accepts a transfer after the first cycle of reset.
    always @(posedge clk) begin
        if (reset && reset_seen && (cmd_ready || |rec_ready || |prg_ready)) begin
            report_error("ready high in reset");
        end
        reset_seen <= reset;
    end

    function automatic void report_error(string message);
        error_count = error_count + 1;
        if (error_count <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // sessions

    task automatic run_session(string name, int limit);
        int start;

        start = cycle;
        while ((output_position < expected.size() || done_count < commands.size() || rob_count != 8'd0) && cycle - start < limit && error_count < 10) begin
            @(posedge clk);
        end
        if (output_position < expected.size() || done_count < commands.size()) begin
            report_error($sformatf("%s: stopped with %0d of %0d records and %0d of %0d commands done", name, output_position, expected.size(), done_count, commands.size()));
        end
        for (int slice = 0; slice < 4; slice++) begin
            if (record_position[slice] != slice_records[slice].size() || report_position[slice] != slice_reports[slice].size()) begin
                report_error($sformatf("%s: slice %0d left records or reports", name, slice));
            end
        end
        $display("%s: %0d records, %0d commands, %0d cycles", name, expected.size(), commands.size(), cycle - start);
        repeat (5) @(posedge clk);
        if (cmd_done || prim_valid) begin
            report_error($sformatf("%s: activity after the end", name));
        end
    endtask

    task automatic clear_session();
        commands.delete();
        expected.delete();
        for (int slice = 0; slice < 4; slice++) begin
            slice_records[slice].delete();
            slice_reports[slice].delete();
            record_position[slice]   = 0;
            report_position[slice]   = 0;
            record_stall_left[slice] = 0;
            report_stall_left[slice] = 0;
        end
        command_position = 0;
        output_position  = 0;
        done_count       = 0;
        transfer_count   = 0;
        ready_stall_left = 0;
    endtask

    task automatic random_session(int index);
        clear_session();
        split_chance      = random_below(3) * 10;
        command_rate      = 30 + random_below(71);
        ready_rate        = 20 + random_below(81);
        long_stall_chance = 2 + random_below(6);
        for (int slice = 0; slice < 4; slice++) begin
            slice_rate[slice]  = 20 + random_below(81);
            report_rate[slice] = 20 + random_below(81);
        end
        for (int bin = 0; bin < 3; bin++) begin
            add_bin(random_below(30), 15, 8, 1, 100, 1'b0);
        end
        run_session($sformatf("random session %0d", index), 400000);
    endtask

    // Slices far ahead and prim_ready always high: every cycle between
    // the first and the last record must carry a record.
    task automatic throughput_session(int index, bit with_culled);
        int bubbles;

        clear_session();
        split_chance      = 0;
        command_rate      = 100;
        ready_rate        = 100;
        long_stall_chance = 0;
        for (int slice = 0; slice < 4; slice++) begin
            slice_rate[slice]  = 100;
            report_rate[slice] = 100;
        end
        for (int bin = 0; bin < 2; bin++) begin
            add_bin(30 + random_below(20), 0, 0, 8, 100, 1'b1);
            if (with_culled) begin
                add_culled_stretch();
            end
        end
        ready_hold = 1'b1;
        repeat (600) @(posedge clk);
        ready_hold = 1'b0;
        run_session($sformatf("throughput session %0d", index), 100000);
        bubbles = last_transfer_cycle - first_transfer_cycle + 1 - transfer_count;
        $display("throughput session %0d: %0d records in %0d cycles, %0d empty cycles", index, transfer_count, last_transfer_cycle - first_transfer_cycle + 1, bubbles);
        if (bubbles != 0) begin
            report_error($sformatf("throughput session %0d: %0d empty cycles", index, bubbles));
        end
    endtask

    // A bin of visible draws around long all-culled draws.
    function automatic void add_culled_stretch();
        command_t      command;
        slice_record_t slice_record;
        prim_record_t  record;
        int            chunk;
        int            count;
        int            primitives;
        int            visible;
        int            first_index;
        bit            culled;

        command.kind  = 2'd0;
        command.id    = '0;
        command.count = '0;
        commands.push_back(command);
        chunk = 0;
        for (int draw = 0; draw < 12; draw++) begin
            culled        = draw % 3 != 0;
            count         = culled ? 50000 + random_below(400000) : 8 + random_below(93);
            command.kind  = 2'd1;
            command.id    = 16'(random_below(65536));
            command.count = 24'(count);
            commands.push_back(command);
            first_index = expected.size();
            for (int start = 0; start < count; start = start + 32) begin
                primitives = (count - start < 32) ? count - start : 32;
                visible    = 0;
                if (!culled) begin
                    for (int item = 0; item < primitives; item++) begin
                        slice_record.data = {$urandom, $urandom, $urandom, $urandom};
                        slice_record.hint = 9'(random_below(512));
                        slice_records[chunk % 4].push_back(slice_record);
                        record.data = slice_record.data;
                        record.hint = {2'(chunk % 4), slice_record.hint, 1'b0, 1'b0, command.id[2:0]};
                        expected.push_back(record);
                        visible = visible + 1;
                    end
                end
                chunk_visible[chunk % 4].push_back(visible);
                chunk = chunk + 1;
            end
            if (expected.size() > first_index) begin
                expected[first_index].hint[4]         = 1'b1;
                expected[expected.size() - 1].hint[3] = 1'b1;
            end
        end
        command.kind = 2'd2;
        commands.push_back(command);
        for (int slice = 0; slice < 4; slice++) begin
            add_reports(slice);
        end
    endfunction

    // Reset in the middle of traffic, then a clean session.
    task automatic reset_session(int index);
        clear_session();
        split_chance      = 10;
        command_rate      = 100;
        ready_rate        = 50;
        long_stall_chance = 0;
        for (int slice = 0; slice < 4; slice++) begin
            slice_rate[slice]  = 50 + random_below(51);
            report_rate[slice] = 50 + random_below(51);
        end
        for (int bin = 0; bin < 3; bin++) begin
            add_bin(random_below(30), 15, 8, 1, 100, 1'b0);
        end
        repeat (500 + random_below(3000)) @(posedge clk);
        reset_request = 1'b1;
        repeat (4) @(posedge clk);
        reset_request = 1'b0;
        clear_session();
        offered_waiting = 1'b0;
        @(posedge clk);
        if (prim_valid || cmd_done || rob_count != 8'd0) begin
            report_error($sformatf("reset session %0d: state left after reset", index));
        end
        random_session(100 + index);
    endtask

    initial begin
        reset_request    = 1'b1;
        cycle            = 0;
        error_count      = 0;
        ready_hold       = 1'b0;
        offered_waiting  = 1'b0;
        clear_session();
        repeat (4) @(posedge clk);
        reset_request = 1'b0;
        @(posedge clk);
        for (int index = 0; index < 6; index++) begin
            random_session(index);
        end
        for (int index = 0; index < 2; index++) begin
            throughput_session(index, index == 1);
        end
        for (int index = 0; index < 2; index++) begin
            reset_session(index);
        end
        if (error_count == 0) begin
            $display("PASS vsr_mrg_tb");
        end else begin
            $display("FAIL vsr_mrg_tb: %0d errors", error_count);
            $fatal(1, "vsr_mrg_tb failed");
        end
        $finish;
    end

    initial begin
        #(MAXIMUM_CYCLES * 1.25);
        $fatal(1, "vsr_mrg_tb: time limit");
    end

endmodule
