// =====================================================================
// vsr_regs.sv : register block, port crossing and soft-reset sequencer
// =====================================================================
module vsr_regs (
    input  logic             clk_reg,
    input  logic             reset_reg,
    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [11:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,

    input  logic [3:0]       sts_visible,
    input  logic [3:0]       sts_culled,
    input  logic [3:0]       sts_hit,
    input  logic [3:0]       sts_miss,
    input  logic [3:0]       sts_l2_request,
    input  logic [3:0]       sts_slice_error,
    input  logic             sts_stream_error,
    input  logic             bin_open,

    input  logic             outstanding_zero,
    output logic             enable,
    output logic             hold,
    output logic             drop_returns,
    output logic             datapath_reset
);

    localparam logic [31:0] ID_VALUE      = 32'h5653_5201;
    localparam int          COUNTERS      = 5;
    localparam int          SLICES        = 4;

    localparam logic [1:0]  SOFT_IDLE     = 2'd0;
    localparam logic [1:0]  SOFT_DRAIN    = 2'd1;
    localparam logic [1:0]  SOFT_RESET    = 2'd2;

    // clk_reg side: port registers
    logic        req_cross;
    logic        we_cross;
    logic [9:0]  addr_cross;
    logic [4:0]  wdata_cross;
    logic        ack_reg_sync;

    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            req_cross <= 1'b0;
        end else if (req_cross) begin
            req_cross <= reg_req;
        end else begin
            req_cross <= reg_req && !ack_reg_sync;
        end
    end

    // Address and write data are loaded only while no request is crossing,
    // so they are stable whenever the core samples them.
    always_ff @(posedge clk_reg) begin
        if (!req_cross) begin
            we_cross    <= reg_we;
            addr_cross  <= reg_addr[11:2];
            wdata_cross <= reg_wdata[4:0];
        end
    end

    // clk_reg side: acknowledge and read data
    logic [31:0] rdata_hold;

    always_ff @(posedge clk_reg) begin
        if (reset_reg) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= ack_reg_sync && req_cross && reg_req;
        end
    end

    // The core holds rdata_hold stable while the synchronized acknowledge is high.
    always_ff @(posedge clk_reg) begin
        if (ack_reg_sync && !reg_ack) begin
            reg_rdata <= rdata_hold;
        end
    end

    // Crossings
    logic req_core_sync;
    logic ack_cross;

    vsr_sync u_sync_req (
        .clk (clk),
        .d   (req_cross),
        .q   (req_core_sync)
    );

    vsr_sync u_sync_ack (
        .clk (clk_reg),
        .d   (ack_cross),
        .q   (ack_reg_sync)
    );

    // Core side: access sequence
    logic        capture;
    logic        access;
    logic        access_we;
    logic [9:0]  access_addr;
    logic [4:0]  access_wdata;

    assign capture = req_core_sync && !access && !ack_cross && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            access    <= 1'b0;
            ack_cross <= 1'b0;
        end else begin
            access    <= capture;
            ack_cross <= access || (ack_cross && req_core_sync);
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            access_we    <= we_cross;
            access_addr  <= addr_cross;
            access_wdata <= wdata_cross;
        end
    end

    // Address decode
    logic       select_id;
    logic       select_control;
    logic       select_status;
    logic       select_error;
    logic       select_counter;
    logic [1:0] counter_slice;
    logic [2:0] counter_kind;

    assign select_id      = access_addr == 10'h000;
    assign select_control = access_addr == 10'h001;
    assign select_status  = access_addr == 10'h002;
    assign select_error   = access_addr == 10'h003;
    assign select_counter = access_addr[9:5] == 5'b00010 && access_addr[2:0] < 3'd5;
    assign counter_slice  = access_addr[4:3];
    assign counter_kind   = access_addr[2:0];

    logic write_control;
    logic write_error;

    assign write_control = access && access_we && select_control;
    assign write_error   = access && access_we && select_error;

    // Soft-reset sequencer
    logic [1:0] soft_state;
    logic [1:0] soft_next;
    logic [1:0] soft_count;
    logic       soft_running;
    logic       soft_start;

    assign soft_running = soft_state != SOFT_IDLE;
    assign soft_start   = write_control && access_wdata[1] && !soft_running;

    // Drain lasts at least four cycles, so that the outstanding count is
    // read after the last request and draw word that were under way.
    always_comb begin
        soft_next = soft_state;
        case (soft_state)
            SOFT_IDLE: begin
                if (soft_start) begin
                    soft_next = SOFT_DRAIN;
                end
            end
            SOFT_DRAIN: begin
                if (soft_count == 2'd3 && outstanding_zero) begin
                    soft_next = SOFT_RESET;
                end
            end
            default: begin
                if (soft_count == 2'd3) begin
                    soft_next = SOFT_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            soft_state <= SOFT_IDLE;
            soft_count <= 2'd0;
        end else begin
            soft_state <= soft_next;
            if (soft_next != soft_state) begin
                soft_count <= 2'd0;
            end else if (soft_count != 2'd3) begin
                soft_count <= soft_count + 2'd1;
            end
        end
    end

    assign hold           = soft_running;
    assign drop_returns   = soft_running;
    assign datapath_reset = soft_state == SOFT_RESET;

    // CONTROL.enable
    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
        end else if (write_control) begin
            enable <= access_wdata[0];
        end
    end

    // ERROR, a new error wins over a clear in the same cycle
    logic [4:0] error_bits;
    logic [4:0] error_clear;
    logic [4:0] error_set;

    assign error_clear = write_error ? access_wdata[4:0] : 5'd0;
    assign error_set   = {sts_stream_error, sts_slice_error};

    always_ff @(posedge clk) begin
        if (reset) begin
            error_bits <= 5'd0;
        end else begin
            error_bits <= (error_bits & ~error_clear) | error_set;
        end
    end

    // Counters, one clock gate each
    logic [COUNTERS-1:0][3:0]  counter_event;
    logic [SLICES-1:0][COUNTERS-1:0][31:0] counter_value;

    assign counter_event[0] = sts_visible;
    assign counter_event[1] = sts_culled;
    assign counter_event[2] = sts_hit;
    assign counter_event[3] = sts_miss;
    assign counter_event[4] = sts_l2_request;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_counter
            logic        counter_clk;
            logic [31:0] count;

            vsr_ckgate u_ckgate (
                .clk         (clk),
                .enable      (counter_event[kind][slice] || reset),
                .test_enable (test_enable),
                .gated_clk   (counter_clk)
            );

            always_ff @(posedge counter_clk) begin
                if (reset) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counter_value[slice][kind] = count;
        end
    end

    // Read multiplexer and holding register
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (select_id) begin
            read_value = ID_VALUE;
        end
        if (select_control) begin
            read_value = {30'd0, soft_running, enable};
        end
        if (select_status) begin
            read_value = {30'd0, soft_running, bin_open};
        end
        if (select_error) begin
            read_value = {27'd0, error_bits};
        end
        if (select_counter) begin
            read_value = counter_value[counter_slice][counter_kind];
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            rdata_hold <= read_value;
        end
    end

endmodule
