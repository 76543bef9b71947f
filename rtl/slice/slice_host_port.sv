// Host port of one slice, one request at a time.
// Register reads and refused accesses are answered in the next cycle. A memory
// access is granted at the end of s2 and uses s3 to s0 of that frame (reads in
// s4, writes in s5, a counter's clear in s0), with the answer at the end of s0.
// A framer update in the same frame goes first, and an RX write or a TX read
// takes the scan's slots, so the scan skips that frame.
module slice_host_port #(
    parameter int NUM_COUNTERS = 6
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         init_done,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [5:0]                   slot,
    // verilator lint_on UNUSEDSIGNAL

    input  logic                         host_req_valid,
    input  logic                         host_req_write,
    input  logic [13:0]                  host_req_addr,
    input  logic [31:0]                  host_req_wdata,

    input  logic                         alarm_next,
    output logic                         scan_blocked,

    output logic [8:0]                   host_circuit,
    output logic                         rx_read,
    output logic                         rx_write,
    output logic [31:0]                  rx_wdata,
    output logic                         tx_read,
    output logic                         tx_rmw_read,
    output logic                         tx_write,
    output logic [31:0]                  tx_wdata,
    output logic [NUM_COUNTERS-1:0]      count_read,
    output logic [NUM_COUNTERS-1:0]      count_clear,

    input  logic [31:0]                  rx_rdata,
    input  logic [31:0]                  tx_rdata,
    input  logic [NUM_COUNTERS*32-1:0]   count_rdata,

    output logic                         summary_read,
    output logic [3:0]                   summary_index,
    input  logic [31:0]                  summary_data,
    input  logic                         hold_overflow,

    output logic                         rsp_valid,
    output logic                         rsp_error,
    output logic [31:0]                  rsp_rdata
);

    // request register
    logic        waiting;
    logic        active;
    logic        write;
    logic [13:0] address;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] wdata;
    // verilator lint_on UNUSEDSIGNAL

    // decode
    logic        is_circuit;
    logic [3:0]  word;
    logic        is_rx;
    logic        is_tx;
    logic        is_count;
    logic        is_summary;
    logic        is_status;
    logic        refused;
    logic        at_once;
    logic        delay_for_alarm;
    logic        grant;

    assign is_circuit = !address[13];
    assign word = address[3:0];
    assign is_rx = is_circuit && (word == 4'd0);
    assign is_tx = is_circuit && (word == 4'd1);
    assign is_count = is_circuit && word[3] && (32'(word[2:0]) < NUM_COUNTERS) && !write;
    assign is_summary = !is_circuit && (address[12:4] == 9'd0) && !write;
    assign is_status = !is_circuit && (address[12:0] == 13'h0010) && !write;
    assign refused = !init_done || !(is_rx || is_tx || is_count || is_summary || is_status);
    assign at_once = refused || is_summary || is_status;

    assign delay_for_alarm = alarm_next && ((is_rx && !write) || (is_tx && write));
    assign grant = waiting && !at_once && slot[2] && !delay_for_alarm;
    assign scan_blocked = grant && ((is_rx && write) || (is_tx && !write));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (host_req_valid) begin
            waiting <= 1'b1;
        end else if (at_once || grant) begin
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (host_req_valid) begin
            write <= host_req_write;
            address <= host_req_addr;
            wdata <= host_req_wdata;
        end
    end

    // granted access, held from s3 to s0
    logic                    op_rx_read;
    logic                    op_rx_write;
    logic                    op_tx_read;
    logic                    op_tx_write;
    logic [NUM_COUNTERS-1:0] op_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            op_rx_read <= 1'b0;
            op_rx_write <= 1'b0;
            op_tx_read <= 1'b0;
            op_tx_write <= 1'b0;
            op_count <= '0;
        end else if (grant) begin
            active <= 1'b1;
            op_rx_read <= is_rx && !write;
            op_rx_write <= is_rx && write;
            op_tx_read <= is_tx && !write;
            op_tx_write <= is_tx && write;
            for (int k = 0; k < NUM_COUNTERS; k++) begin
                op_count[k] <= is_count && (word[2:0] == 3'(k));
            end
        end else if (slot[0]) begin
            active <= 1'b0;
            op_rx_read <= 1'b0;
            op_rx_write <= 1'b0;
            op_tx_read <= 1'b0;
            op_tx_write <= 1'b0;
            op_count <= '0;
        end
    end

    assign host_circuit = address[12:4];
    assign rx_read = slot[4] && op_rx_read;
    assign rx_write = slot[5] && op_rx_write;
    assign rx_wdata = {12'd0, wdata[19:0]};
    assign tx_read = slot[4] && op_tx_read;
    assign tx_rmw_read = slot[3] && op_tx_write;
    assign tx_write = slot[5] && op_tx_write;
    assign tx_wdata = {12'd0, tx_rdata[19:16], wdata[15:0]};
    assign count_read = slot[4] ? op_count : '0;
    assign count_clear = slot[0] ? op_count : '0;

    // slice registers
    logic hold_overflow_seen;

    assign summary_read = waiting && is_summary && init_done;
    assign summary_index = address[3:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_overflow_seen <= 1'b0;
        end else begin
            hold_overflow_seen <= (hold_overflow_seen && !(waiting && is_status && init_done)) || hold_overflow;
        end
    end

    // answer
    logic [31:0] memory_data;

    always_comb begin
        memory_data = 32'd0;
        if (op_rx_read) begin
            memory_data = rx_rdata;
        end
        if (op_tx_read) begin
            memory_data = tx_rdata;
        end
        for (int k = 0; k < NUM_COUNTERS; k++) begin
            if (op_count[k]) begin
                memory_data = count_rdata[k*32 +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= (waiting && at_once) || (active && slot[0]);
        end
    end

    // The answer's data registers reset too, so the slice outputs are defined
    // from reset on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_error <= 1'b0;
            rsp_rdata <= 32'd0;
        end else if (waiting && at_once) begin
            rsp_error <= refused;
            rsp_rdata <= 32'd0;
            if (summary_read) begin
                rsp_rdata <= summary_data;
            end
            if (is_status && !refused) begin
                rsp_rdata <= {31'd0, hold_overflow_seen};
            end
        end else if (active && slot[0]) begin
            rsp_error <= 1'b0;
            rsp_rdata <= memory_data;
        end
    end

endmodule
