// Pipeline along the south strip between the west end and the eight slices.
// Stage s sits at slice s and drives its inputs straight from registers; the
// outbound bus moves one stage east per cycle and the return bus one stage
// west. The core reset travels in the same stages, and every valid flop is
// cleared by its stage's copy, so a return from before a reset is dropped
// where it meets the reset wave.
module host_pipe (
    input  logic             clk,
    input  logic             rst_pre_n,
    input  logic             rst_n,

    input  logic             req_valid,
    input  logic             req_write,
    input  logic [2:0]       req_slice,
    input  logic [13:0]      req_addr,
    input  logic [31:0]      req_wdata,
    output logic             rsp_valid,
    output logic             rsp_error,
    output logic [31:0]      rsp_rdata,

    input  logic             cfg_valid,
    input  logic [2:0]       cfg_profile,
    input  logic [6:0]       cfg_entry,
    input  logic [6:0]       cfg_exit,
    input  logic             cfg_loaded,
    input  logic [7:0]       aging_tick,

    input  logic             pop_valid,
    input  logic [2:0]       pop_slice,
    output logic             evt_valid,
    output logic [2:0]       evt_slice,
    output logic [19:0]      evt_data,
    output logic [7:0]       evt_pending,
    output logic             init_done,
    output logic             changed_any,

    output logic [7:0]       stage_rst_n,

    output logic [7:0]       slice_rst_pre_n,
    output logic [7:0]       slice_rst_n,
    output logic [7:0]       slice_req_valid,
    output logic [7:0]       slice_req_write,
    output logic [8*14-1:0]  slice_req_addr,
    output logic [8*32-1:0]  slice_req_wdata,
    output logic [7:0]       slice_cfg_valid,
    output logic [8*3-1:0]   slice_cfg_profile,
    output logic [8*7-1:0]   slice_cfg_entry,
    output logic [8*7-1:0]   slice_cfg_exit,
    output logic [7:0]       slice_cfg_loaded,
    output logic [8*8-1:0]   slice_aging_tick,
    output logic [7:0]       slice_evt_pop,

    input  logic [7:0]       slice_rsp_valid,
    input  logic [7:0]       slice_rsp_error,
    input  logic [8*32-1:0]  slice_rsp_rdata,
    input  logic [7:0]       slice_evt_valid,
    input  logic [8*20-1:0]  slice_evt_data,
    input  logic [7:0]       slice_evt_pending,
    input  logic [7:0]       slice_init_done,
    input  logic [7:0]       slice_changed_any
);

    localparam int SLICES = 8;

    // outbound chain, index 0 is the west source and the east end is open
    // verilator lint_off UNUSEDSIGNAL
    logic [SLICES:0]            pre_chain;
    logic [SLICES:0]            rst_chain;
    logic [SLICES:0]            req_valid_chain;
    logic [SLICES:0]            req_write_chain;
    logic [SLICES:0][2:0]       req_slice_chain;
    logic [SLICES:0][13:0]      req_addr_chain;
    logic [SLICES:0][31:0]      req_wdata_chain;
    logic [SLICES:0]            cfg_valid_chain;
    logic [SLICES:0][2:0]       cfg_profile_chain;
    logic [SLICES:0][6:0]       cfg_entry_chain;
    logic [SLICES:0][6:0]       cfg_exit_chain;
    logic [SLICES:0]            cfg_loaded_chain;
    logic [SLICES:0][7:0]       tick_chain;
    logic [SLICES:0]            pop_valid_chain;
    logic [SLICES:0][2:0]       pop_slice_chain;
    // verilator lint_on UNUSEDSIGNAL

    // return chain, index SLICES is the open east end
    logic [SLICES:0]            rsp_valid_chain;
    logic [SLICES:0]            rsp_error_chain;
    logic [SLICES:0][31:0]      rsp_rdata_chain;
    logic [SLICES:0]            evt_valid_chain;
    logic [SLICES:0][2:0]       evt_slice_chain;
    logic [SLICES:0][19:0]      evt_data_chain;
    logic [SLICES:0][7:0]       pending_chain;
    logic [SLICES:0]            init_chain;
    logic [SLICES:0]            changed_chain;

    assign pre_chain[0] = rst_pre_n;
    assign rst_chain[0] = rst_n;
    assign req_valid_chain[0] = req_valid;
    assign req_write_chain[0] = req_write;
    assign req_slice_chain[0] = req_slice;
    assign req_addr_chain[0] = req_addr;
    assign req_wdata_chain[0] = req_wdata;
    assign cfg_valid_chain[0] = cfg_valid;
    assign cfg_profile_chain[0] = cfg_profile;
    assign cfg_entry_chain[0] = cfg_entry;
    assign cfg_exit_chain[0] = cfg_exit;
    assign cfg_loaded_chain[0] = cfg_loaded;
    assign tick_chain[0] = aging_tick;
    assign pop_valid_chain[0] = pop_valid;
    assign pop_slice_chain[0] = pop_slice;

    assign rsp_valid_chain[SLICES] = 1'b0;
    assign rsp_error_chain[SLICES] = 1'b0;
    assign rsp_rdata_chain[SLICES] = '0;
    assign evt_valid_chain[SLICES] = 1'b0;
    assign evt_slice_chain[SLICES] = '0;
    assign evt_data_chain[SLICES] = '0;
    assign pending_chain[SLICES] = '0;
    assign init_chain[SLICES] = 1'b1;
    assign changed_chain[SLICES] = 1'b0;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : gen_stage
            // outbound registers
            logic        pre_q;
            logic        rst_q;
            logic        req_valid_q;
            logic        req_write_q;
            logic [2:0]  req_slice_q;
            logic [13:0] req_addr_q;
            logic [31:0] req_wdata_q;
            logic        req_sel_q;
            logic        cfg_valid_q;
            logic [2:0]  cfg_profile_q;
            logic [6:0]  cfg_entry_q;
            logic [6:0]  cfg_exit_q;
            logic        cfg_loaded_q;
            logic [7:0]  tick_q;
            logic        pop_valid_q;
            logic [2:0]  pop_slice_q;
            logic        pop_sel_q;

            // return registers
            logic        rsp_valid_q;
            logic        rsp_error_q;
            logic [31:0] rsp_rdata_q;
            logic        evt_valid_q;
            logic [2:0]  evt_slice_q;
            logic [19:0] evt_data_q;
            logic [7:0]  pending_q;
            logic        init_q;
            logic        changed_q;

            logic [7:0]  pending_here;

            // reset copies carry the reset as data
            always_ff @(posedge clk) begin
                pre_q <= pre_chain[s];
                rst_q <= rst_chain[s];
            end

            // valids take the reset that travels with them
            always_ff @(posedge clk) begin
                if (!rst_chain[s]) begin
                    req_valid_q <= 1'b0;
                    req_sel_q <= 1'b0;
                    cfg_valid_q <= 1'b0;
                    cfg_loaded_q <= 1'b0;
                    tick_q <= '0;
                    pop_valid_q <= 1'b0;
                    pop_sel_q <= 1'b0;
                end else begin
                    req_valid_q <= req_valid_chain[s];
                    req_sel_q <= req_valid_chain[s] && (req_slice_chain[s] == 3'(s));
                    cfg_valid_q <= cfg_valid_chain[s];
                    cfg_loaded_q <= cfg_loaded_chain[s];
                    tick_q <= tick_chain[s];
                    pop_valid_q <= pop_valid_chain[s];
                    pop_sel_q <= pop_valid_chain[s] && (pop_slice_chain[s] == 3'(s));
                end
            end

            always_ff @(posedge clk) begin
                req_write_q <= req_write_chain[s];
                req_slice_q <= req_slice_chain[s];
                req_addr_q <= req_addr_chain[s];
                req_wdata_q <= req_wdata_chain[s];
                cfg_profile_q <= cfg_profile_chain[s];
                cfg_entry_q <= cfg_entry_chain[s];
                cfg_exit_q <= cfg_exit_chain[s];
                pop_slice_q <= pop_slice_chain[s];
            end

            assign pre_chain[s+1] = pre_q;
            assign rst_chain[s+1] = rst_q;
            assign req_valid_chain[s+1] = req_valid_q;
            assign req_write_chain[s+1] = req_write_q;
            assign req_slice_chain[s+1] = req_slice_q;
            assign req_addr_chain[s+1] = req_addr_q;
            assign req_wdata_chain[s+1] = req_wdata_q;
            assign cfg_valid_chain[s+1] = cfg_valid_q;
            assign cfg_profile_chain[s+1] = cfg_profile_q;
            assign cfg_entry_chain[s+1] = cfg_entry_q;
            assign cfg_exit_chain[s+1] = cfg_exit_q;
            assign cfg_loaded_chain[s+1] = cfg_loaded_q;
            assign tick_chain[s+1] = tick_q;
            assign pop_valid_chain[s+1] = pop_valid_q;
            assign pop_slice_chain[s+1] = pop_slice_q;

            // slice inputs
            assign slice_rst_pre_n[s] = pre_q;
            assign slice_rst_n[s] = rst_q;
            assign slice_req_valid[s] = req_sel_q;
            assign slice_req_write[s] = req_write_q;
            assign slice_req_addr[s*14 +: 14] = req_addr_q;
            assign slice_req_wdata[s*32 +: 32] = req_wdata_q;
            assign slice_cfg_valid[s] = cfg_valid_q;
            assign slice_cfg_profile[s*3 +: 3] = cfg_profile_q;
            assign slice_cfg_entry[s*7 +: 7] = cfg_entry_q;
            assign slice_cfg_exit[s*7 +: 7] = cfg_exit_q;
            assign slice_cfg_loaded[s] = cfg_loaded_q;
            assign slice_aging_tick[s*8 +: 8] = tick_q;
            assign slice_evt_pop[s] = pop_sel_q;
            assign stage_rst_n[s] = rst_q;

            // return stage, cleared by this stage's reset copy
            always_ff @(posedge clk) begin
                if (!rst_q) begin
                    rsp_valid_q <= 1'b0;
                    evt_valid_q <= 1'b0;
                    pending_q <= '0;
                    init_q <= 1'b0;
                    changed_q <= 1'b0;
                end else begin
                    rsp_valid_q <= slice_rsp_valid[s] || rsp_valid_chain[s+1];
                    evt_valid_q <= slice_evt_valid[s] || evt_valid_chain[s+1];
                    pending_q <= pending_chain[s+1] | pending_here;
                    init_q <= slice_init_done[s] && init_chain[s+1];
                    changed_q <= slice_changed_any[s] || changed_chain[s+1];
                end
            end

            assign pending_here = {7'b0, slice_evt_pending[s]} << s;

            // one response and one event at a time, so a slice's own word wins
            always_ff @(posedge clk) begin
                if (slice_rsp_valid[s]) begin
                    rsp_error_q <= slice_rsp_error[s];
                    rsp_rdata_q <= slice_rsp_rdata[s*32 +: 32];
                end else begin
                    rsp_error_q <= rsp_error_chain[s+1];
                    rsp_rdata_q <= rsp_rdata_chain[s+1];
                end
                if (slice_evt_valid[s]) begin
                    evt_slice_q <= 3'(s);
                    evt_data_q <= slice_evt_data[s*20 +: 20];
                end else begin
                    evt_slice_q <= evt_slice_chain[s+1];
                    evt_data_q <= evt_data_chain[s+1];
                end
            end

            assign rsp_valid_chain[s] = rsp_valid_q;
            assign rsp_error_chain[s] = rsp_error_q;
            assign rsp_rdata_chain[s] = rsp_rdata_q;
            assign evt_valid_chain[s] = evt_valid_q;
            assign evt_slice_chain[s] = evt_slice_q;
            assign evt_data_chain[s] = evt_data_q;
            assign pending_chain[s] = pending_q;
            assign init_chain[s] = init_q;
            assign changed_chain[s] = changed_q;
        end
    endgenerate

    // west end of the return bus
    assign rsp_valid = rsp_valid_chain[0];
    assign rsp_error = rsp_error_chain[0];
    assign rsp_rdata = rsp_rdata_chain[0];
    assign evt_valid = evt_valid_chain[0];
    assign evt_slice = evt_slice_chain[0];
    assign evt_data = evt_data_chain[0];
    assign evt_pending = pending_chain[0];
    assign init_done = init_chain[0];
    assign changed_any = changed_chain[0];

endmodule
