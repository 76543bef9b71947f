// AXI4-Lite slave that serves one transaction at a time. A write is taken
// only when both AW and W are valid, so they may come in either order, and
// reads and writes alternate when both wait. Core addresses (bit 19, and
// EVENT) are taken only while the core is ready and the bridge is idle, as
// registered here from the clk side. The ready outputs are registered
// decisions, cut again by the same condition, and every valid and ready
// output is held low while the domain is in reset or in test.
module axi_lite_slave (
    input  logic        axi_clk,
    input  logic        axi_rst_pre_n,
    input  logic        axi_rst_n,
    input  logic        test_mode,
    input  logic        core_ok,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [19:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [19:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        acc_valid,
    output logic        acc_write,
    output logic [19:0] acc_addr,
    output logic [31:0] acc_wdata,
    output logic        acc_strb_ok,
    input  logic        acc_done,
    input  logic        acc_error,
    input  logic [31:0] acc_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        GRANT_WRITE,
        GRANT_READ,
        ACCESS,
        WRITE_RESP,
        READ_RESP
    } state_t;

    state_t      state;
    logic        out_en;
    logic        aw_core;
    logic        ar_core;
    logic        write_ok;
    logic        read_ok;
    logic        take_write;
    logic        take_read;
    logic        last_write_q;
    logic        core_q;
    logic        core_ok_q;
    logic        aw_fire;
    logic        ar_fire;
    logic        acc_valid_q;
    logic        acc_write_q;
    logic [19:0] acc_addr_q;
    logic [31:0] acc_wdata_q;
    logic        acc_strb_ok_q;
    logic        error_q;
    logic [31:0] rdata_q;

    assign out_en = axi_rst_pre_n && axi_rst_n && !test_mode;

    // core addresses
    assign aw_core = s_axi_awaddr[19] || (s_axi_awaddr[18:2] == 17'd4);
    assign ar_core = s_axi_araddr[19] || (s_axi_araddr[18:2] == 17'd4);

    // arbitration
    assign write_ok = s_axi_awvalid && s_axi_wvalid && (!aw_core || core_ok_q);
    assign read_ok = s_axi_arvalid && (!ar_core || core_ok_q);
    assign take_write = write_ok && (!read_ok || !last_write_q);
    assign take_read = read_ok && !take_write;

    // handshakes on the ports as driven
    assign aw_fire = s_axi_awvalid && s_axi_awready;
    assign ar_fire = s_axi_arvalid && s_axi_arready;

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            state <= IDLE;
            last_write_q <= 1'b0;
            core_q <= 1'b0;
            core_ok_q <= 1'b0;
            acc_valid_q <= 1'b0;
        end else begin
            core_ok_q <= core_ok;
            acc_valid_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (take_write) begin
                        state <= GRANT_WRITE;
                        core_q <= aw_core;
                        last_write_q <= 1'b1;
                    end else if (take_read) begin
                        state <= GRANT_READ;
                        core_q <= ar_core;
                        last_write_q <= 1'b0;
                    end
                end
                GRANT_WRITE: begin
                    if (aw_fire) begin
                        state <= ACCESS;
                        acc_valid_q <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                GRANT_READ: begin
                    if (ar_fire) begin
                        state <= ACCESS;
                        acc_valid_q <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                ACCESS: begin
                    if (acc_done) begin
                        state <= acc_write_q ? WRITE_RESP : READ_RESP;
                    end
                end
                WRITE_RESP: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        state <= IDLE;
                    end
                end
                READ_RESP: begin
                    if (s_axi_rvalid && s_axi_rready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // request capture
    always_ff @(posedge axi_clk) begin
        if (state == GRANT_WRITE && aw_fire) begin
            acc_write_q <= 1'b1;
            acc_addr_q <= s_axi_awaddr;
            acc_wdata_q <= s_axi_wdata;
            acc_strb_ok_q <= s_axi_wstrb == 4'b1111;
        end else if (state == GRANT_READ && ar_fire) begin
            acc_write_q <= 1'b0;
            acc_addr_q <= s_axi_araddr;
            acc_wdata_q <= 32'd0;
            acc_strb_ok_q <= 1'b1;
        end
    end

    // response capture
    always_ff @(posedge axi_clk) begin
        if (state == ACCESS && acc_done) begin
            error_q <= acc_error;
            rdata_q <= acc_error ? 32'd0 : acc_rdata;
        end
    end

    // ports
    assign s_axi_awready = out_en && state == GRANT_WRITE && (!core_q || core_ok_q);
    assign s_axi_wready = s_axi_awready;
    assign s_axi_arready = out_en && state == GRANT_READ && (!core_q || core_ok_q);
    assign s_axi_bvalid = out_en && state == WRITE_RESP;
    assign s_axi_bresp = error_q ? 2'b10 : 2'b00;
    assign s_axi_rvalid = out_en && state == READ_RESP;
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = error_q ? 2'b10 : 2'b00;

    assign acc_valid = acc_valid_q;
    assign acc_write = acc_write_q;
    assign acc_addr = acc_addr_q;
    assign acc_wdata = acc_wdata_q;
    assign acc_strb_ok = acc_strb_ok_q;

endmodule
