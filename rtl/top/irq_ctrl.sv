// Interrupt status, enable and the irq output, in the axi_clk domain. The
// drop count arrives as a Gray code from the alarm domain through two-flop
// synchronizers, and a change of it sets the sticky alarm_drop bit, except
// for its return to zero at an alarm reset. The level bits come from clk
// registers, which are synchronous to axi_clk.
module irq_ctrl (
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic        event_level,
    input  logic        overflow_level,
    input  logic        alarm_up,
    input  logic [15:0] drop_gray,

    input  logic        status_write,
    input  logic        status_clear,
    input  logic        enable_write,
    input  logic [2:0]  enable_value,

    output logic [2:0]  irq_status,
    output logic [2:0]  irq_enable,
    output logic [15:0] drop_count,
    output logic        irq
);

    logic [15:0] gray_sync;
    logic [15:0] count_bin;
    logic [15:0] count_q;
    logic [1:0]  settle_q;
    logic        event_q;
    logic        overflow_q;
    logic        drop_q;
    logic [2:0]  enable_q;
    logic        irq_q;

    sync_2ff #(.WIDTH(16)) u_sync_drop (
        .clk   (axi_clk),
        .rst_n (axi_rst_n),
        .d     (drop_gray),
        .q     (gray_sync)
    );

    // Gray to binary
    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : gen_binary
            assign count_bin[b] = ^gray_sync[15:b];
        end
    endgenerate

    // Changes are judged only from the third cycle after an axi_clk reset,
    // once the synchronizers and count_q hold the count again. alarm_up is
    // the alarm reset as synchronized on the clk side; it falls before the
    // cleared count can arrive here, so the clear and the Gray steps on its
    // way to zero are not taken for drops.
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            count_q <= '0;
            settle_q <= '0;
            drop_q <= 1'b0;
        end else begin
            count_q <= count_bin;
            if (!alarm_up) begin
                settle_q <= '0;
            end else if (settle_q != 2'd3) begin
                settle_q <= settle_q + 2'd1;
            end
            if (settle_q == 2'd3 && alarm_up && count_bin != count_q) begin
                drop_q <= 1'b1;
            end else if (status_write && status_clear) begin
                drop_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            event_q <= 1'b0;
            overflow_q <= 1'b0;
            enable_q <= '0;
            irq_q <= 1'b0;
        end else begin
            event_q <= event_level;
            overflow_q <= overflow_level;
            if (enable_write) begin
                enable_q <= enable_value;
            end
            irq_q <= |({drop_q, overflow_q, event_q} & enable_q);
        end
    end

    assign irq_status = {drop_q, overflow_q, event_q};
    assign irq_enable = enable_q;
    assign drop_count = count_q;
    assign irq = irq_q;

endmodule
