// Register decode of the axi_clk domain. Top registers answer in one cycle;
// slice addresses and EVENT go to the host bridge and wait for its answer,
// or answer SLVERR as soon as the core is seen out of ready, which only a
// core reset causes once an access has been accepted. Profile and aging
// values are held here and each accepted write of one is announced to the
// loader in the clk domain.
module host_regs (
    input  logic            axi_clk,
    input  logic            axi_rst_n,

    // from the AXI slave
    input  logic            acc_valid,
    input  logic            acc_write,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [19:0]     acc_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0]     acc_wdata,
    input  logic            acc_strb_ok,
    output logic            acc_done,
    output logic            acc_error,
    output logic [31:0]     acc_rdata,

    // host bridge
    output logic            core_req_valid,
    output logic            core_req_write,
    output logic            core_req_event,
    output logic [2:0]      core_req_slice,
    output logic [13:0]     core_req_addr,
    output logic [31:0]     core_req_wdata,
    input  logic            core_rsp_valid,
    input  logic            core_rsp_error,
    input  logic [31:0]     core_rsp_rdata,
    input  logic            core_ready,

    // interrupt control
    input  logic [2:0]      irq_status,
    input  logic [2:0]      irq_enable,
    input  logic [15:0]     drop_count,
    output logic            status_write,
    output logic            status_clear,
    output logic            enable_write,
    output logic [2:0]      enable_value,

    // values for the core
    output logic            cfg_write,
    output logic [3:0]      cfg_index,
    output logic [8*7-1:0]  profile_entry,
    output logic [8*7-1:0]  profile_exit,
    output logic [8*24-1:0] aging_period
);

    localparam logic [31:0] ID_VALUE = 32'h4E4A_4F41;

    // word offsets of the top registers
    localparam logic [4:0] OFF_ID = 5'd0;
    localparam logic [4:0] OFF_STATUS = 5'd1;
    localparam logic [4:0] OFF_IRQ_STATUS = 5'd2;
    localparam logic [4:0] OFF_IRQ_ENABLE = 5'd3;
    localparam logic [4:0] OFF_EVENT = 5'd4;
    localparam logic [4:0] OFF_ALARM_DROPS = 5'd5;

    logic        waiting_q;
    logic        top_space;
    logic [4:0]  offset;
    logic [2:0]  index;
    logic        is_slice;
    logic        is_event;
    logic        is_profile;
    logic        is_aging;
    logic [7:0]  new_entry;
    logic [7:0]  new_exit;
    logic [23:0] new_period;
    logic        profile_ok;
    logic        aging_ok;
    logic        forward;
    logic        top_ok;
    logic [31:0] top_rdata;
    logic        done_q;
    logic        error_q;
    logic [31:0] rdata_q;
    logic        req_q;
    logic        req_write_q;
    logic        req_event_q;
    logic [2:0]  req_slice_q;
    logic [13:0] req_addr_q;
    logic [31:0] req_wdata_q;
    logic        cfg_write_q;
    logic [3:0]  cfg_index_q;
    logic [6:0]  entry_q [8];
    logic [6:0]  exit_q [8];
    logic [23:0] period_q [8];

    // decode
    assign is_slice = acc_addr[19];
    assign top_space = !acc_addr[19] && (acc_addr[18:7] == 12'd0);
    assign offset = acc_addr[6:2];
    assign index = acc_addr[4:2];
    assign is_event = top_space && offset == OFF_EVENT;
    assign is_profile = top_space && offset[4:3] == 2'b10;
    assign is_aging = top_space && offset[4:3] == 2'b11;

    // refusal of bad values
    assign new_entry = acc_wdata[7:0];
    assign new_exit = acc_wdata[15:8];
    assign new_period = acc_wdata[23:0];
    assign profile_ok = new_entry != 8'd0 && !new_entry[7] && new_exit != 8'd0 && !new_exit[7];
    assign aging_ok = new_period == 24'd0 || new_period >= 24'd3072;

    // slice addresses and EVENT reads go to the core
    assign forward = acc_valid && core_ready && (is_slice || (is_event && !acc_write)) && (!acc_write || acc_strb_ok);

    // top register reads, and whether a top access is taken
    always_comb begin
        top_rdata = 32'd0;
        top_ok = 1'b0;
        if (top_space) begin
            if (!acc_write) begin
                case (offset)
                    OFF_ID: begin
                        top_rdata = ID_VALUE;
                        top_ok = 1'b1;
                    end
                    OFF_STATUS: begin
                        top_rdata = {31'd0, core_ready};
                        top_ok = 1'b1;
                    end
                    OFF_IRQ_STATUS: begin
                        top_rdata = {29'd0, irq_status};
                        top_ok = 1'b1;
                    end
                    OFF_IRQ_ENABLE: begin
                        top_rdata = {29'd0, irq_enable};
                        top_ok = 1'b1;
                    end
                    OFF_ALARM_DROPS: begin
                        top_rdata = {16'd0, drop_count};
                        top_ok = 1'b1;
                    end
                    default: begin
                        if (is_profile) begin
                            top_rdata = {16'd0, 1'b0, exit_q[index], 1'b0, entry_q[index]};
                            top_ok = 1'b1;
                        end else if (is_aging) begin
                            top_rdata = {8'd0, period_q[index]};
                            top_ok = 1'b1;
                        end
                    end
                endcase
            end else if (acc_strb_ok) begin
                if (offset == OFF_IRQ_STATUS || offset == OFF_IRQ_ENABLE) begin
                    top_ok = 1'b1;
                end else if (is_profile) begin
                    top_ok = profile_ok;
                end else if (is_aging) begin
                    top_ok = aging_ok;
                end
            end
        end
    end

    // access completion
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            waiting_q <= 1'b0;
            done_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= '0;
        end else begin
            done_q <= 1'b0;
            if (waiting_q) begin
                if (!core_ready) begin
                    waiting_q <= 1'b0;
                    done_q <= 1'b1;
                    error_q <= 1'b1;
                    rdata_q <= '0;
                end else if (core_rsp_valid) begin
                    waiting_q <= 1'b0;
                    done_q <= 1'b1;
                    error_q <= core_rsp_error;
                    rdata_q <= core_rsp_rdata;
                end
            end else if (forward) begin
                waiting_q <= 1'b1;
            end else if (acc_valid) begin
                done_q <= 1'b1;
                error_q <= !top_ok;
                rdata_q <= top_ok ? top_rdata : 32'd0;
            end
        end
    end

    // request to the bridge
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= forward && !waiting_q;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (forward && !waiting_q) begin
            req_write_q <= acc_write;
            req_event_q <= !is_slice;
            req_slice_q <= acc_addr[18:16];
            req_addr_q <= acc_addr[15:2];
            req_wdata_q <= acc_wdata;
        end
    end

    // register writes
    assign status_write = acc_valid && acc_write && acc_strb_ok && top_space && offset == OFF_IRQ_STATUS;
    assign status_clear = acc_wdata[2];
    assign enable_write = acc_valid && acc_write && acc_strb_ok && top_space && offset == OFF_IRQ_ENABLE;
    assign enable_value = acc_wdata[2:0];

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            for (int p = 0; p < 8; p = p + 1) begin
                entry_q[p] <= 7'd8;
                exit_q[p] <= 7'd8;
                period_q[p] <= 24'd0;
            end
            cfg_write_q <= 1'b0;
            cfg_index_q <= 4'd0;
        end else begin
            cfg_write_q <= 1'b0;
            if (acc_valid && acc_write && acc_strb_ok && is_profile && profile_ok) begin
                entry_q[index] <= new_entry[6:0];
                exit_q[index] <= new_exit[6:0];
                cfg_write_q <= 1'b1;
                cfg_index_q <= {1'b0, index};
            end
            if (acc_valid && acc_write && acc_strb_ok && is_aging && aging_ok) begin
                period_q[index] <= new_period;
                cfg_write_q <= 1'b1;
                cfg_index_q <= {1'b1, index};
            end
        end
    end

    // outputs
    assign acc_done = done_q;
    assign acc_error = error_q;
    assign acc_rdata = rdata_q;
    assign core_req_valid = req_q;
    assign core_req_write = req_write_q;
    assign core_req_event = req_event_q;
    assign core_req_slice = req_slice_q;
    assign core_req_addr = req_addr_q;
    assign core_req_wdata = req_wdata_q;
    assign cfg_write = cfg_write_q;
    assign cfg_index = cfg_index_q;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_values
            assign profile_entry[g*7 +: 7] = entry_q[g];
            assign profile_exit[g*7 +: 7] = exit_q[g];
            assign aging_period[g*24 +: 24] = period_q[g];
        end
    endgenerate

endmodule
