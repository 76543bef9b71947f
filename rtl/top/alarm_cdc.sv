// Framer alarm crossing from alarm_clk to clk: a two-entry FIFO with Gray
// pointers, drained one update per clk cycle. A reset of either domain runs
// one handshake from the clk side, in which the read half enters reset first,
// the write pointer is cleared only while the read half is in reset, and the
// write half is released last. Updates that find the FIFO full are dropped
// and counted, and the count leaves the alarm domain as a Gray code.
module alarm_cdc (
    input  logic        alarm_clk,
    input  logic        alarm_rst_pre_n,
    input  logic        alarm_rst_n,
    input  logic        fr_alarm_valid,
    input  logic [11:0] fr_alarm_circuit,
    input  logic [3:0]  fr_alarm_status,
    output logic [15:0] drop_gray,
    output logic        alarm_up,

    input  logic        clk,
    input  logic        rst_pre_n,
    input  logic        rst_n,
    output logic        upd_valid,
    output logic [11:0] upd_circuit,
    output logic [3:0]  upd_status
);

    // alarm domain
    logic        in_valid_q;
    logic [11:0] in_circuit_q;
    logic [3:0]  in_status_q;
    logic        a_xrst;
    logic        a_read_rst;
    logic [1:0]  a_rd_gray;
    logic        a_block;
    logic        a_full;
    logic [1:0]  wr_ptr;
    logic [1:0]  wr_ptr_next;
    logic [1:0]  wr_gray;
    logic [15:0] mem [2];
    logic [15:0] drop_count;
    logic [15:0] drop_count_next;

    // clk domain
    logic        c_alarm_rst_n;
    logic        c_ack;
    logic [1:0]  c_wr_gray;
    logic        c_req;
    logic        c_req_q;
    logic        xrst_q;
    logic        read_rst_q;
    logic        c_empty;
    logic        c_read;
    logic [1:0]  rd_ptr;
    logic [1:0]  rd_ptr_next;
    logic [1:0]  rd_gray;
    logic        upd_valid_q;
    logic [11:0] upd_circuit_q;
    logic [3:0]  upd_status_q;

    // synchronizers into alarm_clk
    sync_2ff u_sync_xrst (
        .clk   (alarm_clk),
        .rst_n (alarm_rst_n),
        .d     (xrst_q),
        .q     (a_xrst)
    );

    // Comes out of an alarm_clk reset as 1, so the write half stays blocked
    // until the real state of the read half has arrived.
    sync_2ff #(.RESET_VALUE(1'b1)) u_sync_read_rst (
        .clk   (alarm_clk),
        .rst_n (alarm_rst_n),
        .d     (read_rst_q),
        .q     (a_read_rst)
    );

    sync_2ff #(.WIDTH(2)) u_sync_rd_gray (
        .clk   (alarm_clk),
        .rst_n (alarm_rst_n),
        .d     (rd_gray),
        .q     (a_rd_gray)
    );

    // input register
    always_ff @(posedge alarm_clk) begin
        if (!alarm_rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= fr_alarm_valid;
        end
    end

    always_ff @(posedge alarm_clk) begin
        in_circuit_q <= fr_alarm_circuit;
        in_status_q <= fr_alarm_status;
    end

    // write half
    // Two entries carry the framer's rate of one update in four alarm_clk
    // cycles across the pointer round trip of at most four cycles, so only
    // updates that break the rate find the FIFO full.
    assign a_block = !alarm_rst_pre_n || !alarm_rst_n || a_xrst || a_read_rst;
    assign a_full = wr_gray == ~a_rd_gray;
    assign wr_ptr_next = wr_ptr + 2'd1;

    // The pointer is cleared only by the crossing reset from the clk side,
    // never by alarm_rst_n directly, because the read half must already be
    // in reset when the write pointer jumps back.
    always_ff @(posedge alarm_clk) begin
        if (a_xrst) begin
            wr_ptr <= '0;
            wr_gray <= '0;
        end else if (in_valid_q && !a_block && !a_full) begin
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    always_ff @(posedge alarm_clk) begin
        if (in_valid_q && !a_block && !a_full) begin
            mem[wr_ptr[0]] <= {in_circuit_q, in_status_q};
        end
    end

    // drop count
    assign drop_count_next = drop_count + 16'd1;

    always_ff @(posedge alarm_clk) begin
        if (!alarm_rst_n) begin
            drop_count <= '0;
            drop_gray <= '0;
        end else if (in_valid_q && !a_block && a_full) begin
            drop_count <= drop_count_next;
            drop_gray <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

    // synchronizers into clk
    sync_2ff u_sync_alarm_rst (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (alarm_rst_n),
        .q     (c_alarm_rst_n)
    );

    sync_2ff u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (a_xrst),
        .q     (c_ack)
    );

    sync_2ff #(.WIDTH(2)) u_sync_wr_gray (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_gray),
        .q     (c_wr_gray)
    );

    // crossing reset handshake
    // xrst_q asks the write half to clear and is held until it answers on
    // c_ack; read_rst_q stays up until that answer has gone again, so a late
    // answer of an earlier reset can never release the read half early.
    assign c_req = !rst_pre_n || !rst_n || !c_alarm_rst_n;

    always_ff @(posedge clk) begin
        if (c_req) begin
            xrst_q <= 1'b1;
            read_rst_q <= 1'b1;
        end else if (xrst_q) begin
            if (c_ack) begin
                xrst_q <= 1'b0;
            end
            read_rst_q <= 1'b1;
        end else if (read_rst_q && !c_ack) begin
            read_rst_q <= 1'b0;
        end
    end

    // read half, blocked from the registered request one edge later
    always_ff @(posedge clk) begin
        c_req_q <= c_req;
    end

    assign c_empty = rd_gray == c_wr_gray;
    assign c_read = !read_rst_q && !c_req_q && !c_empty;
    assign rd_ptr_next = rd_ptr + 2'd1;

    // the read pointer is cleared once the write half has acknowledged
    always_ff @(posedge clk) begin
        if (read_rst_q && c_ack) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else if (c_read) begin
            rd_ptr <= rd_ptr_next;
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

    always_ff @(posedge clk) begin
        if (c_req_q) begin
            upd_valid_q <= 1'b0;
        end else begin
            upd_valid_q <= c_read;
        end
    end

    always_ff @(posedge clk) begin
        if (c_read) begin
            upd_circuit_q <= mem[rd_ptr[0]][15:4];
            upd_status_q <= mem[rd_ptr[0]][3:0];
        end
    end

    assign alarm_up = c_alarm_rst_n;
    assign upd_valid = upd_valid_q;
    assign upd_circuit = upd_circuit_q;
    assign upd_status = upd_status_q;

endmodule
