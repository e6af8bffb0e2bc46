// =====================================================================
// vsr_oq.sv : in-order output queue of records and hints
// =====================================================================
module vsr_oq #(
    parameter  int OQ_DEPTH   = 6,
    localparam int ENTRY_BITS = $clog2(OQ_DEPTH),
    localparam int COUNT_BITS = $clog2(OQ_DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  alloc,
    output logic [COUNT_BITS-1:0] used,
    output logic                  drain,

    input  logic                  data_valid,
    input  logic [127:0]          data_value,
    input  logic [8:0]            data_hint,

    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [127:0]          out_data,
    output logic [8:0]            out_hint
);

    logic [ENTRY_BITS-1:0] head;
    logic [ENTRY_BITS-1:0] tail;
    logic [COUNT_BITS-1:0] used_q;
    logic [OQ_DEPTH-1:0]   entry_ready;
    logic [OQ_DEPTH-1:0]   entry_write;
    logic [OQ_DEPTH-1:0]   entry_clock;
    logic [127:0]          entry_data [OQ_DEPTH];
    logic [8:0]            entry_hint [OQ_DEPTH];

    logic                  out_valid_q;
    logic [127:0]          out_data_q;
    logic [8:0]            out_hint_q;
    logic                  skid_valid;
    logic [127:0]          skid_data;
    logic [8:0]            skid_hint;
    logic                  out_take;

    assign drain = entry_ready[head] && !skid_valid;
    assign used  = used_q;

    // Entries are allocated at the index FIFO read and written in the same
    // order a fixed number of cycles later
    always_ff @(posedge clk) begin
        if (reset) begin
            head   <= '0;
            tail   <= '0;
            used_q <= '0;
        end else begin
            used_q <= used_q + COUNT_BITS'(alloc) - COUNT_BITS'(drain);
            if (data_valid) begin
                tail <= (tail == ENTRY_BITS'(OQ_DEPTH - 1)) ? '0 : tail + 1'b1;
            end
            if (drain) begin
                head <= (head == ENTRY_BITS'(OQ_DEPTH - 1)) ? '0 : head + 1'b1;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < OQ_DEPTH; i++) begin
            entry_write[i] = data_valid && (tail == ENTRY_BITS'(i));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_ready <= '0;
        end else begin
            for (int i = 0; i < OQ_DEPTH; i++) begin
                if (entry_write[i]) begin
                    entry_ready[i] <= 1'b1;
                end else if (drain && (head == ENTRY_BITS'(i))) begin
                    entry_ready[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < OQ_DEPTH; i++) begin
            if (entry_write[i]) begin
                entry_hint[i] <= data_hint;
            end
        end
    end

    for (genvar i = 0; i < OQ_DEPTH; i++) begin : g_entry_bank
        vsr_ckgate u_ckgate (
            .clk         (clk),
            .enable      (entry_write[i] || reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[i])
        );

        logic [127:0] bank;

        always_ff @(posedge entry_clock[i]) begin
            bank <= data_value;
        end

        assign entry_data[i] = bank;
    end

    // Output register with skid; out_ready only enables registers
    assign out_take = !out_valid_q || out_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_q <= 1'b0;
            skid_valid  <= 1'b0;
        end else if (out_take) begin
            out_valid_q <= skid_valid || drain;
            skid_valid  <= 1'b0;
        end else if (drain) begin
            skid_valid  <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_take) begin
            out_data_q <= skid_valid ? skid_data : entry_data[head];
            out_hint_q <= skid_valid ? skid_hint : entry_hint[head];
        end
        if (drain && !out_take) begin
            skid_data <= entry_data[head];
            skid_hint <= entry_hint[head];
        end
    end

    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;
    assign out_hint  = out_hint_q;

endmodule
