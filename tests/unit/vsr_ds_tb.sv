// =====================================================================
// vsr_ds_tb.sv : unit testbench for the draw sequencer
// =====================================================================
`timescale 1ps/1ps

module vsr_ds_tb;

    localparam int CORE_PERIOD = 1250;

    typedef struct {
        logic [1:0]  kind;
        logic [15:0] id;
        logic [23:0] count [4];
        logic        index_32;
        logic        stride3;
        logic [1:0]  offset;
        logic [1:0]  first [4];
        logic [47:0] index_base [4];
        logic [47:0] pos_base;
    } command_t;

    logic             clk;
    logic             reset;
    logic             draw_valid;
    logic             draw_ready;
    logic [63:0]      draw_data;
    logic             port_ready;
    logic             port_valid;
    logic [63:0]      port_data;
    logic             enable;
    logic             hold;
    logic [3:0]       drw_valid;
    logic [3:0]       drw_ready;
    logic             cmd_valid;
    logic             cmd_ready;
    logic [1:0]       drw_kind;
    logic [15:0]      drw_id;
    logic [3:0][23:0] drw_count;
    logic             drw_index_32;
    logic             drw_stride3;
    logic [1:0]       drw_offset;
    logic [3:0][1:0]  drw_first;
    logic [3:0][47:0] drw_index_base;
    logic [47:0]      drw_pos_base;
    logic             cmd_done;
    logic             sts_stream_error;
    logic             bin_open;

    logic [63:0]      stream [$];
    command_t         expected [$];
    int               expected_errors;
    int               seen_errors;
    int               received [5];
    int               done_sent;
    int               done_owed;
    int               errors;
    int               ready_percent;
    int               done_delay;
    int               word_index;
    int               chunk;
    logic             in_bin;

    initial begin
        clk = 1'b0;
        forever #(CORE_PERIOD / 2) clk = !clk;
    end

    // Port registers as in the top
    always_ff @(posedge clk) begin
        if (reset) begin
            port_ready <= 1'b0;
            draw_valid <= 1'b0;
        end else begin
            port_ready <= draw_ready;
            draw_valid <= port_valid && port_ready;
        end
    end

    always_ff @(posedge clk) begin
        draw_data <= port_data;
    end

    vsr_ds u_dut (
        .clk              (clk),
        .reset            (reset),
        .draw_valid       (draw_valid),
        .draw_ready       (draw_ready),
        .draw_data        (draw_data),
        .enable           (enable),
        .hold             (hold),
        .drw_valid        (drw_valid),
        .drw_ready        (drw_ready),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .drw_kind         (drw_kind),
        .drw_id           (drw_id),
        .drw_count        (drw_count),
        .drw_index_32     (drw_index_32),
        .drw_stride3      (drw_stride3),
        .drw_offset       (drw_offset),
        .drw_first        (drw_first),
        .drw_index_base   (drw_index_base),
        .drw_pos_base     (drw_pos_base),
        .cmd_done         (cmd_done),
        .sts_stream_error (sts_stream_error),
        .bin_open         (bin_open)
    );

    // Stream source
    always @(posedge clk) begin
        if (port_valid && port_ready) begin
            word_index = word_index + 1;
        end
        if (word_index < stream.size() && $urandom_range(99) < 85) begin
            port_valid <= 1'b1;
            port_data  <= stream[word_index];
        end else begin
            port_valid <= 1'b0;
        end
        if (u_dut.queue_count > 3'd4) begin
            $error("input queue overflow");
            errors++;
        end
    end

    // Receivers: four slices and the merge
    always @(negedge clk) begin
        for (int receiver = 0; receiver < 4; receiver++) begin
            drw_ready[receiver] = $urandom_range(99) < ready_percent;
        end
        cmd_ready = $urandom_range(99) < ready_percent;
    end

    task automatic check_receiver(input int receiver);
        command_t command;
        int       position;
        position = received[receiver];
        if (position >= expected.size()) begin
            $error("receiver %0d got an unexpected command", receiver);
            errors++;
            return;
        end
        command = expected[position];
        if (drw_kind != command.kind) begin
            $error("receiver %0d command %0d: kind %0d, expected %0d", receiver, position, drw_kind, command.kind);
            errors++;
        end
        if (receiver == 4) begin
            if (command.kind == 2'd1 && (drw_id != command.id || drw_count[0] != command.count[0])) begin
                $error("merge command %0d: id or count differ", position);
                errors++;
            end
        end else if (command.kind == 2'd0) begin
            if (drw_count[receiver] != command.count[receiver] || drw_index_base[receiver] != command.index_base[receiver]) begin
                $error("slice %0d command %0d: bitstream fields differ", receiver, position);
                errors++;
            end
        end else if (command.kind == 2'd1) begin
            if (drw_id != command.id || drw_count[receiver] != command.count[receiver] || drw_index_32 != command.index_32 ||
                drw_stride3 != command.stride3 || drw_offset != command.offset || drw_first[receiver] != command.first[receiver] ||
                drw_index_base[receiver] != command.index_base[receiver] || drw_pos_base != command.pos_base) begin
                $error("slice %0d command %0d: draw fields differ (first %0d, expected %0d)", receiver, position, drw_first[receiver], command.first[receiver]);
                errors++;
            end
        end
        received[receiver] = position + 1;
    endtask

    always @(posedge clk) begin
        if (!reset) begin
            for (int receiver = 0; receiver < 4; receiver++) begin
                if (drw_valid[receiver] && drw_ready[receiver]) begin
                    check_receiver(receiver);
                end
            end
            if (cmd_valid && cmd_ready) begin
                check_receiver(4);
                done_owed++;
            end
            if (sts_stream_error) begin
                seen_errors++;
            end
        end
    end

    // Release of table entries, in order and late
    int done_wait;

    always @(posedge clk) begin
        cmd_done <= 1'b0;
        if (reset) begin
            done_wait = 0;
        end else if (done_owed > 0) begin
            done_wait++;
            if (done_wait > done_delay) begin
                cmd_done <= 1'b1;
                done_owed--;
                done_sent++;
                done_wait = 0;
            end
        end
    end

    // Stream construction with the expected commands
    function automatic logic [63:0] header(input logic [3:0] opcode, input logic [59:0] fields);
        return {opcode, fields};
    endfunction

    task automatic add_bin_begin();
        command_t command;
        command.kind = 2'd0;
        stream.push_back(header(4'h1, 60'($urandom())));
        for (int slice = 0; slice < 4; slice++) begin
            logic [63:0] word;
            word = {$urandom(), $urandom()};
            stream.push_back(word);
            command.count[slice]      = {8'd0, word[63:48]};
            command.index_base[slice] = word[47:0];
        end
        expected.push_back(command);
        in_bin = 1'b1;
        chunk  = 0;
    endtask

    task automatic add_draw(input int count);
        command_t    command;
        logic [63:0] word;
        logic [63:0] index_word;
        logic [63:0] pos_word;
        word       = {4'h2, 16'($urandom()), 1'($urandom()), 1'($urandom()), 2'($urandom_range(2)), 16'($urandom()), 24'(count)};
        index_word = {16'($urandom()), 48'({$urandom(), $urandom()})};
        pos_word   = {16'($urandom()), 48'({$urandom(), $urandom()})};
        stream.push_back(word);
        stream.push_back(index_word);
        stream.push_back(pos_word);
        if (count == 0) begin
            return;
        end
        command.kind     = 2'd1;
        command.id       = word[39:24];
        command.offset   = word[41:40];
        command.stride3  = word[42];
        command.index_32 = word[43];
        command.pos_base = pos_word[47:0];
        for (int slice = 0; slice < 4; slice++) begin
            command.count[slice]      = word[23:0];
            command.index_base[slice] = index_word[47:0];
            command.first[slice]      = 2'((slice - chunk) & 3);
        end
        chunk = chunk + (count + 31) / 32;
        expected.push_back(command);
    endtask

    task automatic add_bin_end();
        command_t command;
        command.kind = 2'd2;
        stream.push_back(header(4'h3, 60'd0));
        expected.push_back(command);
        in_bin = 1'b0;
    endtask

    task automatic add_error(input logic [3:0] opcode);
        stream.push_back(header(opcode, 60'($urandom())));
        expected_errors++;
    endtask

    task automatic run_until_done(input int limit);
        int cycles;
        cycles = 0;
        while ((received[4] < expected.size() || done_owed > 0) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (4) @(posedge clk);
        for (int receiver = 0; receiver < 5; receiver++) begin
            if (received[receiver] != expected.size()) begin
                $error("receiver %0d got %0d of %0d commands", receiver, received[receiver], expected.size());
                errors++;
            end
        end
    endtask

    initial begin
        int start_cycle;
        int cycles;
        int draws;
        int table_full_seen;

        errors          = 0;
        expected_errors = 0;
        seen_errors     = 0;
        received        = '{default: 0};
        done_sent       = 0;
        done_owed       = 0;
        word_index      = 0;
        chunk           = 0;
        in_bin          = 1'b0;
        ready_percent   = 70;
        done_delay      = 2;
        port_valid      = 1'b0;
        port_data       = 64'd0;
        enable          = 1'b0;
        hold            = 1'b0;
        reset           = 1'b1;
        drw_ready       = 4'd0;
        cmd_ready       = 1'b0;

        // Random bins with errors and empty draws
        add_error(4'h2);
        add_error(4'h3);
        for (int bin = 0; bin < 6; bin++) begin
            if (bin == 2) begin
                add_error(4'h7);
            end
            add_bin_begin();
            if (bin == 1) begin
                add_error(4'h1);
                add_error(4'h0);
            end
            for (int draw = 0; draw < 12; draw++) begin
                case ($urandom_range(5))
                    0:       add_draw(0);
                    1:       add_draw($urandom_range(32, 1));
                    2:       add_draw($urandom_range(200, 33));
                    3:       add_draw(32 * $urandom_range(4, 1));
                    default: add_draw($urandom_range(40, 1));
                endcase
            end
            add_bin_end();
        end
        add_error(4'hf);

        repeat (4) @(posedge clk);
        reset = 1'b0;
        repeat (4) @(posedge clk);
        if (draw_ready) begin
            $error("draw_ready high while enable is 0");
            errors++;
        end
        enable = 1'b1;
        run_until_done(20000);
        if (seen_errors != expected_errors) begin
            $error("stream errors %0d, expected %0d", seen_errors, expected_errors);
            errors++;
        end
        if (bin_open) begin
            $error("bin open after the last BIN_END");
            errors++;
        end

        // A full table holds draw_ready low until entries are released
        done_delay      = 1000000;
        table_full_seen = 0;
        add_bin_begin();
        for (int draw = 0; draw < 70; draw++) begin
            add_draw(8);
        end
        add_bin_end();
        ready_percent = 100;
        for (int cycle = 0; cycle < 2000; cycle++) begin
            @(posedge clk);
            if (u_dut.table_full) begin
                table_full_seen++;
                if (table_full_seen > 1 && draw_ready) begin
                    $error("draw_ready high with the table full");
                    errors++;
                end
            end
        end
        if (table_full_seen == 0) begin
            $error("table never full");
            errors++;
        end
        done_delay = 0;
        run_until_done(20000);

        // Sustained draws of 8 primitives
        ready_percent = 100;
        done_delay    = 0;
        add_bin_begin();
        draws = 200;
        for (int draw = 0; draw < draws; draw++) begin
            add_draw(8);
        end
        add_bin_end();
        start_cycle = received[4];
        cycles = 0;
        while (received[4] < expected.size() - 1) begin
            @(posedge clk);
            cycles++;
        end
        $display("draws of 8 primitives: %0d cycles for %0d draws", cycles, draws);
        if (cycles > draws * 8) begin
            $error("fewer than one draw of 8 primitives per 8 cycles");
            errors++;
        end
        run_until_done(20000);

        if (errors == 0) begin
            $display("PASS vsr_ds_tb (%0d commands, %0d stream errors)", expected.size(), seen_errors);
        end else begin
            $display("FAIL vsr_ds_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
