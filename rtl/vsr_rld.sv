// =====================================================================
// vsr_rld.sv : run-length decoder with 128-bit window aligner
// =====================================================================
module vsr_rld (
    input  logic        clk,
    input  logic        reset,
    input  logic        bin_start,
    input  logic        word_valid,
    output logic        word_ready,
    input  logic [63:0] word_data,
    input  logic        stream_done,
    output logic        code_valid,
    input  logic        code_ready,
    output logic [1:0]  code_kind,
    output logic [16:0] code_length
);

    localparam logic [1:0] KIND_CULLED   = 2'd0;
    localparam logic [1:0] KIND_VISIBLE  = 2'd1;
    localparam logic [1:0] KIND_RESERVED = 2'd2;
    localparam logic [1:0] KIND_ERROR    = 2'd3;

    logic [63:0]  window_word     [2];
    logic [1:0]   window_held;
    logic [63:0]  stage_word      [2];
    logic         stage_read;
    logic         stage_write;
    logic [1:0]   stage_count;
    logic [5:0]   bit_pos;
    logic [7:0]   byte_select;
    logic [7:0]   bit_select;
    logic         stopped;
    logic [1:0]   out_held;
    logic [1:0]   out_kind        [2];
    logic [16:0]  out_length      [2];

    logic [127:0] window;
    logic [40:0]  coarse;
    logic [33:0]  aligned;
    logic [16:0]  zeros_below;
    logic [16:0]  lead_one;
    logic         prefix_long;
    logic [15:0]  value_tail;
    logic         long_value;
    logic         reserved;
    logic [6:0]   end_candidate   [17];
    logic [7:0]   byte_candidate  [17];
    logic [7:0]   bit_candidate   [17];
    logic         fits_candidate  [17];
    logic [16:0]  value_candidate [17];
    logic [6:0]   end_pos;
    logic [7:0]   end_byte_select;
    logic [7:0]   end_bit_select;
    logic         end_fits;
    logic [16:0]  code_value;

    logic         stage_held;
    logic [63:0]  stage_head;
    logic         stream_tail;
    logic         decode_on;
    logic         code_fits;
    logic         code_bad;
    logic [1:0]   decode_kind;
    logic         push_code;
    logic         word_pop;
    logic         fill_first;
    logic         fill_second;
    logic         stage_pop;
    logic         word_push;
    logic         code_take;
    logic [1:0]   out_held_next;
    logic         head_from_decode;
    logic         head_from_second;
    logic         second_from_decode;

    // Two-level aligner: byte step, then bit step
    // The selects are one-hot copies of bit_pos, so that the
    // aligner is an AND-OR array without a decoder on the loop.
    assign window = {window_word[1], window_word[0]};

    always_comb begin
        coarse = '0;
        for (int k = 0; k < 8; k++) begin
            coarse = coarse | ({41{byte_select[k]}} & window[8 * k +: 41]);
        end
    end

    always_comb begin
        aligned = '0;
        for (int k = 0; k < 8; k++) begin
            aligned = aligned | ({34{bit_select[k]}} & coarse[k +: 34]);
        end
    end

    // Leading zeros after the type bit
    assign zeros_below[0] = 1'b1;

    for (genvar m = 1; m < 17; m++) begin : g_zeros
        assign zeros_below[m] = ~|aligned[m:1];
    end

    for (genvar m = 0; m < 17; m++) begin : g_lead
        assign lead_one[m] = zeros_below[m] & aligned[m + 1];
    end

    assign prefix_long = zeros_below[16] & ~aligned[17];

    // Code end for every prefix length, taken from the bit position only
    always_comb begin
        for (int m = 0; m < 17; m++) begin
            end_candidate[m]  = {1'b0, bit_pos} + 7'(2 * m + 2);
            byte_candidate[m] = 8'b1 << end_candidate[m][5:3];
            bit_candidate[m]  = 8'b1 << end_candidate[m][2:0];
            fits_candidate[m] = bit_pos <= 6'(62 - 2 * m);
        end
    end

    // Value bits follow the leading one, most significant first
    always_comb begin
        for (int m = 0; m < 17; m++) begin
            value_candidate[m] = '0;
            for (int i = 0; i <= m; i++) begin
                value_candidate[m][i] = aligned[2 * m + 1 - i];
            end
        end
    end

    always_comb begin
        end_pos         = '0;
        end_byte_select = '0;
        end_bit_select  = '0;
        end_fits        = 1'b0;
        code_value      = '0;
        for (int m = 0; m < 17; m++) begin
            end_pos         = end_pos | ({7{lead_one[m]}} & end_candidate[m]);
            end_byte_select = end_byte_select | ({8{lead_one[m]}} & byte_candidate[m]);
            end_bit_select  = end_bit_select | ({8{lead_one[m]}} & bit_candidate[m]);
            end_fits        = end_fits | (lead_one[m] & fits_candidate[m]);
            code_value      = code_value | ({17{lead_one[m]}} & value_candidate[m]);
        end
    end

    // Value check for the longest prefix
    assign value_tail = aligned[33:18];
    assign long_value = lead_one[16] & |value_tail;
    assign reserved   = long_value & ~aligned[0] & &value_tail;

    // Decode control
    // Every code pushed moves the window; a bad code also stops the
    // decoder, so the window state after it is never used.
    assign stage_held  = stage_count != 2'd0;
    assign stream_tail = stream_done & ~window_held[1] & ~stage_held;
    assign decode_on   = ~stopped & (window_held[1] | stream_tail);
    assign code_fits   = window_held[1] | (window_held[0] & end_fits);
    assign code_bad    = prefix_long | (long_value & ~reserved) | ~code_fits;
    assign push_code   = decode_on & ~out_held[1];
    assign word_pop    = push_code & end_pos[6];

    always_comb begin
        if (code_bad) begin
            decode_kind = KIND_ERROR;
        end else if (reserved) begin
            decode_kind = KIND_RESERVED;
        end else if (aligned[0]) begin
            decode_kind = KIND_VISIBLE;
        end else begin
            decode_kind = KIND_CULLED;
        end
    end

    // Staged words
    assign word_ready = stage_count != 2'd2;
    assign word_push  = word_valid & word_ready;
    assign stage_head = stage_word[stage_read];

    always_ff @(posedge clk) begin
        if (word_push) begin
            stage_word[stage_write] <= word_data;
        end
    end

    // Window refill from the staged head only
    assign fill_first  = ~window_held[0] & stage_held;
    assign fill_second = window_held[0] & ~window_held[1] & stage_held;
    assign stage_pop   = stage_held & (word_pop | fill_first | fill_second);

    always_ff @(posedge clk) begin
        if (word_pop) begin
            window_word[0] <= window_word[1];
        end else if (fill_first) begin
            window_word[0] <= stage_head;
        end
        if (word_pop || fill_second) begin
            window_word[1] <= stage_head;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || bin_start) begin
            window_held <= '0;
            stage_read  <= 1'b0;
            stage_write <= 1'b0;
            stage_count <= '0;
            bit_pos     <= '0;
            byte_select <= 8'b0000_0001;
            bit_select  <= 8'b0000_0001;
            stopped     <= 1'b0;
        end else begin
            if (word_pop) begin
                window_held <= {stage_held, window_held[1]};
            end else if (fill_first) begin
                window_held <= 2'b01;
            end else if (fill_second) begin
                window_held <= 2'b11;
            end
            if (stage_pop) begin
                stage_read <= ~stage_read;
            end
            if (word_push) begin
                stage_write <= ~stage_write;
            end
            stage_count <= stage_count + 2'(word_push) - 2'(stage_pop);
            if (push_code) begin
                bit_pos     <= end_pos[5:0];
                byte_select <= end_byte_select;
                bit_select  <= end_bit_select;
            end
            if (push_code && code_bad) begin
                stopped <= 1'b1;
            end
        end
    end

    // Output queue of two codes
    assign code_take = out_held[0] & code_ready;

    assign head_from_decode   = push_code & (~out_held[0] | (code_take & ~out_held[1]));
    assign head_from_second   = code_take & out_held[1];
    assign second_from_decode = push_code & out_held[0] & ~code_take;

    always_comb begin
        out_held_next = out_held;
        if (push_code && !code_take) begin
            out_held_next = {out_held[0], 1'b1};
        end
        if (code_take && !push_code) begin
            out_held_next = {1'b0, out_held[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset || bin_start) begin
            out_held <= '0;
        end else begin
            out_held <= out_held_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_from_decode) begin
            out_kind[0]   <= decode_kind;
            out_length[0] <= code_value;
        end else if (head_from_second) begin
            out_kind[0]   <= out_kind[1];
            out_length[0] <= out_length[1];
        end
        if (second_from_decode) begin
            out_kind[1]   <= decode_kind;
            out_length[1] <= code_value;
        end
    end

    assign code_valid  = out_held[0];
    assign code_kind   = out_kind[0];
    assign code_length = out_length[0];

endmodule
