// Host bridge between axi_clk and clk, which are synchronous with axi_clk at
// half the rate. The clk side samples a toggle flop of the axi_clk side, and
// a change of the sample marks the next clk edge as one that axi_clk shares;
// requests are taken and responses handed over only at such edges. The clk
// side serves one access at a time, sends slice accesses down the host pipe,
// pops the top event FIFO for EVENT, and completes and drops an access when
// the axi_clk side is reset meanwhile.
module host_bridge (
    input  logic        axi_clk,
    input  logic        axi_rst_pre_n,
    input  logic        axi_rst_n,

    // axi_clk side, from host_regs
    input  logic        req_valid,
    input  logic        req_write,
    input  logic        req_event,
    input  logic [2:0]  req_slice,
    input  logic [13:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        rsp_valid,
    output logic        rsp_error,
    output logic [31:0] rsp_rdata,
    output logic        core_ready,
    output logic        core_idle,

    input  logic        clk,
    input  logic        rst_pre_n,
    input  logic        rst_n,
    output logic        axi_edge,

    input  logic        init_done,
    input  logic        cfg_loaded,

    // clk side, to the host pipe
    output logic        pipe_req_valid,
    output logic        pipe_req_write,
    output logic [2:0]  pipe_req_slice,
    output logic [13:0] pipe_req_addr,
    output logic [31:0] pipe_req_wdata,
    input  logic        pipe_rsp_valid,
    input  logic        pipe_rsp_error,
    input  logic [31:0] pipe_rsp_rdata,

    // clk side, top event FIFO
    output logic        evt_pop,
    input  logic        evt_ready,
    input  logic [22:0] evt_word
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        POP,
        RESP
    } state_t;

    // axi_clk side
    logic        toggle_q;
    logic        a_req_q;
    logic        a_write_q;
    logic        a_event_q;
    logic [2:0]  a_slice_q;
    logic [13:0] a_addr_q;
    logic [31:0] a_wdata_q;

    // clk side
    logic        toggle_sample;
    logic        toggle_last;
    logic        axi_in_reset;
    logic        take;
    state_t      state;
    logic        ready_q;
    logic        idle_q;
    logic        req_valid_q;
    logic        req_write_q;
    logic [2:0]  req_slice_q;
    logic [13:0] req_addr_q;
    logic [31:0] req_wdata_q;
    logic        rsp_error_q;
    logic [31:0] rsp_rdata_q;

    // request register, held for one axi_clk cycle
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            toggle_q <= 1'b0;
            a_req_q <= 1'b0;
        end else begin
            toggle_q <= !toggle_q;
            a_req_q <= req_valid;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (req_valid) begin
            a_write_q <= req_write;
            a_event_q <= req_event;
            a_slice_q <= req_slice;
            a_addr_q <= req_addr;
            a_wdata_q <= req_wdata;
        end
    end

    // shared edge detection
    always_ff @(posedge clk) begin
        toggle_sample <= toggle_q;
        toggle_last <= toggle_sample;
    end

    assign axi_edge = toggle_sample ^ toggle_last;
    assign axi_in_reset = !axi_rst_pre_n || !axi_rst_n;
    assign take = axi_edge && a_req_q && !axi_in_reset;

    // access state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take && a_event_q) begin
                        state <= POP;
                    end else if (take) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (pipe_rsp_valid) begin
                        state <= RESP;
                    end
                end
                POP: begin
                    state <= RESP;
                end
                RESP: begin
                    if (axi_edge || axi_in_reset) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // request into the pipe
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= (state == IDLE) && take && !a_event_q;
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && take) begin
            req_write_q <= a_write_q;
            req_slice_q <= a_slice_q;
            req_addr_q <= a_addr_q;
            req_wdata_q <= a_wdata_q;
        end
    end

    // response capture
    assign evt_pop = (state == POP) && evt_ready;

    always_ff @(posedge clk) begin
        if (state == WAIT && pipe_rsp_valid) begin
            rsp_error_q <= pipe_rsp_error;
            rsp_rdata_q <= pipe_rsp_rdata;
        end else if (state == POP) begin
            rsp_error_q <= 1'b0;
            rsp_rdata_q <= evt_ready ? {1'b1, 8'b0, evt_word} : 32'b0;
        end
    end

    // core status levels for the axi_clk side
    always_ff @(posedge clk) begin
        if (!rst_pre_n || !rst_n) begin
            ready_q <= 1'b0;
            idle_q <= 1'b0;
        end else begin
            ready_q <= init_done && cfg_loaded;
            idle_q <= (state == IDLE) && !take;
        end
    end

    assign pipe_req_valid = req_valid_q;
    assign pipe_req_write = req_write_q;
    assign pipe_req_slice = req_slice_q;
    assign pipe_req_addr = req_addr_q;
    assign pipe_req_wdata = req_wdata_q;

    // state is RESP for exactly one shared edge
    assign rsp_valid = state == RESP;
    assign rsp_error = rsp_error_q;
    assign rsp_rdata = rsp_rdata_q;
    assign core_ready = ready_q;
    assign core_idle = idle_q;

endmodule
