// Stand-in for the block whose +unreset=irq or +unreset=cmd_count plusarg leaves that register unreset
`timescale 1ns/1ps
module nightjar_oam (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,
    input  logic         alarm_clk,
    input  logic         alarm_rst_n,

    input  logic [7:0]   pkt_desc_valid,
    output logic [7:0]   pkt_desc_ready,
    input  logic [511:0] pkt_desc_data,
    input  logic [7:0]   pkt_cwreq_valid,
    output logic [7:0]   pkt_cwreq_ready,
    input  logic [127:0] pkt_cwreq_data,
    output logic [7:0]   pkt_cwrsp_valid,
    output logic [255:0] pkt_cwrsp_word,

    output logic [7:0]   fr_cmd_valid,
    input  logic [7:0]   fr_cmd_ready,
    output logic [127:0] fr_cmd_data,
    input  logic         fr_alarm_valid,
    input  logic [11:0]  fr_alarm_circuit,
    input  logic [3:0]   fr_alarm_status,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [19:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [19:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);

    string unreset;
    bit keep_irq;
    bit keep_count;

    initial begin
        if (!$value$plusargs("unreset=%s", unreset))
            unreset = "";
        keep_irq = unreset == "irq";
        keep_count = unreset == "cmd_count";
    end

    // resets
    logic [2:0] core_sync;
    logic [2:0] axi_sync;

    always_ff @(posedge clk)
        core_sync <= {core_sync[1:0], rst_n};

    always_ff @(posedge axi_clk)
        axi_sync <= {axi_sync[1:0], axi_rst_n};

    // core side: initialization, frame, command queues and responses
    logic [8:0] init_count;
    logic [2:0] frame;
    logic       core_ready;
    logic       core_out_en;
    logic [2:0] cmd_count [8];
    logic [4:0] cwrsp_pipe [8];

    assign core_ready = init_count == 9'd300;
    assign core_out_en = core_sync[1] && core_sync[2];

    always_ff @(posedge clk) begin
        if (!core_sync[2]) begin
            init_count <= '0;
            frame <= '0;
        end else begin
            if (!core_ready)
                init_count <= init_count + 9'd1;
            frame <= (frame == 3'd5) ? 3'd0 : frame + 3'd1;
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slice
        always_ff @(posedge clk) begin
            if (!core_sync[2]) begin
                if (!(keep_count && s == 5))
                    cmd_count[s] <= '0;
                cwrsp_pipe[s] <= '0;
            end else begin
                cmd_count[s] <= cmd_count[s] + 3'(pkt_desc_valid[s] && pkt_desc_ready[s])
                                - 3'(fr_cmd_valid[s] && fr_cmd_ready[s]);
                cwrsp_pipe[s] <= {cwrsp_pipe[s][3:0], pkt_cwreq_valid[s] && pkt_cwreq_ready[s]};
            end
        end

        assign fr_cmd_valid[s] = cmd_count[s] != 3'd0 && core_out_en;
        assign pkt_cwrsp_valid[s] = cwrsp_pipe[s][4] && core_out_en;
    end

    assign pkt_desc_ready = {8{core_out_en && core_ready && frame == 3'd0}};
    assign pkt_cwreq_ready = pkt_desc_ready;
    assign pkt_cwrsp_word = '0;
    assign fr_cmd_data = '0;
    assign scan_out = '0;

    // host side
    logic        arready_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic        awready_q;
    logic        bvalid_q;
    logic [2:0]  enable_q;
    logic        irq_q;

    always_ff @(posedge axi_clk) begin
        if (!axi_sync[2]) begin
            arready_q <= 1'b0;
            rvalid_q <= 1'b0;
            rdata_q <= '0;
            awready_q <= 1'b0;
            bvalid_q <= 1'b0;
            enable_q <= '0;
        end else begin
            arready_q <= s_axi_arvalid && !arready_q && !rvalid_q;
            if (arready_q) begin
                rvalid_q <= 1'b1;
                case (s_axi_araddr)
                    20'h00000: rdata_q <= 32'h4E4A4F41;
                    20'h00004: rdata_q <= {31'd0, core_ready};
                    20'h0000C: rdata_q <= {29'd0, enable_q};
                    default:   rdata_q <= '0;
                endcase
            end else if (s_axi_rready) begin
                rvalid_q <= 1'b0;
            end
            awready_q <= s_axi_awvalid && s_axi_wvalid && !awready_q && !bvalid_q;
            if (awready_q) begin
                bvalid_q <= 1'b1;
                if (s_axi_awaddr == 20'h0000C)
                    enable_q <= s_axi_wdata[2:0];
            end else if (s_axi_bready) begin
                bvalid_q <= 1'b0;
            end
        end
    end

    // irq_q stands for a sticky status bit under its enable, cleared by a
    // write of IRQ_STATUS, which the bench never makes.
    always_ff @(posedge axi_clk) begin
        if (!axi_sync[2]) begin
            if (!keep_irq)
                irq_q <= 1'b0;
        end else if (awready_q && s_axi_awaddr == 20'h00008 && s_axi_wdata[2]) begin
            irq_q <= 1'b0;
        end
    end

    assign s_axi_arready = arready_q && axi_sync[1];
    assign s_axi_rvalid = rvalid_q && axi_sync[1];
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = 2'b00;
    assign s_axi_awready = awready_q && axi_sync[1];
    assign s_axi_wready = awready_q && axi_sync[1];
    assign s_axi_bvalid = bvalid_q && axi_sync[1];
    assign s_axi_bresp = 2'b00;
    assign irq = irq_q;

endmodule
