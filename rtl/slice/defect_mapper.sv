// Defect mapper: conditioning commands, control words and framer updates.
// Commands from the ingress outcome (s3) and from scan entries (s0) wait in a
// short queue whose head is the output register, and the queue tells admission
// and the scan how much room is left. A control-word request reads tx_state in
// s0 and rx_state in s1, writes the next sequence number in s2 and leaves 5
// edges after its transfer. A framer update reads tx_state in s3 and rx_state
// in s4 and writes its status in s5; the events of all three are merged here.
module defect_mapper #(
    parameter int QUEUE_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [5:0]  slot,

    input  logic        post_valid,
    input  logic [8:0]  post_circuit,
    input  logic        post_lops,
    input  logic        post_l,
    input  logic        post_r,
    input  logic        post_m_rdi,
    input  logic        post_discard,
    input  logic        post_lops_changed,
    input  logic        post_rx_changed,

    input  logic        scan_hit,
    input  logic [8:0]  scan_hit_circuit,
    input  logic        scan_hit_l,
    input  logic        scan_hit_r,
    input  logic        scan_hit_m_rdi,

    output logic        cmd_valid,
    output logic [15:0] cmd_data,
    input  logic        cmd_taken,
    input  logic        desc_ready,
    output logic        desc_room,
    output logic        scan_room,

    input  logic        pkt_cwreq_valid,
    input  logic        pkt_cwreq_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] pkt_cwreq_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic        cwreq_ready,
    output logic        cwrsp_valid,
    output logic [31:0] cwrsp_word,

    input  logic        hold_slot,
    input  logic        hold_valid,
    input  logic [8:0]  hold_circuit,
    input  logic [3:0]  hold_status,
    output logic        hold_pop,

    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] tx_rdata,
    input  logic [31:0] rx_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic [8:0]  egress_circuit,
    output logic        tx_egress_read,
    output logic        rx_egress_read,
    output logic        tx_egress_write,
    output logic [31:0] tx_egress_wdata,
    output logic        alarm_active,
    output logic [8:0]  alarm_circuit,
    output logic        tx_alarm_read,
    output logic        rx_alarm_read,
    output logic        tx_alarm_write,
    output logic [31:0] tx_alarm_wdata,

    output logic        evt_push,
    output logic [19:0] evt_data
);

    localparam int FIFO_DEPTH = QUEUE_DEPTH - 1;

    // command sources
    logic        push;
    logic [15:0] push_data;
    logic [15:0] ingress_command;
    logic [15:0] scan_command;

    assign ingress_command = {3'b000, 1'b0, post_discard, post_r || post_m_rdi, post_l || post_lops, post_circuit};
    assign scan_command = {3'b000, 1'b1, 1'b0, scan_hit_r || scan_hit_m_rdi, 1'b1, scan_hit_circuit};
    assign push = post_valid || scan_hit;
    assign push_data = post_valid ? ingress_command : scan_command;

    // command queue behind the output register
    // The entries form a ring, so that a departure moves no data. Every next
    // state is formed twice from registers alone, once for a free output
    // register and once for a held one, and fr_cmd_ready only picks between
    // them at the end of the cycle.
    logic [15:0] fifo [FIFO_DEPTH];
    logic [2:0]  fifo_count;
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer_next;
    logic [1:0]  write_pointer_next;
    logic        fifo_empty;
    logic        out_free;
    logic        refill_valid;
    logic [15:0] refill_data;
    logic [15:0] head;
    logic [2:0]  count_if_free;
    logic [2:0]  count_if_held;
    logic [1:0]  write_if_free;
    logic [2:0]  held;

    assign fifo_empty = fifo_count == 3'd0;
    assign read_pointer_next = (read_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
    assign write_pointer_next = (write_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;

    // The head is read without an index past the ring, so that no pointer
    // value leaves the output undefined.
    always_comb begin
        head = fifo[0];
        for (int i = 1; i < FIFO_DEPTH; i++) begin
            if (read_pointer == 2'(i)) begin
                head = fifo[i];
            end
        end
    end

    // With the output free, the head leaves the ring for the output register,
    // or a new command goes there straight when the ring is empty.
    assign refill_valid = !fifo_empty || push;
    assign refill_data = fifo_empty ? push_data : head;
    assign count_if_free = fifo_empty ? 3'd0 : fifo_count - 3'd1 + 3'(push);
    assign write_if_free = (push && !fifo_empty) ? write_pointer_next : write_pointer;
    assign count_if_held = fifo_count + 3'(push);

    assign out_free = !cmd_valid || cmd_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_data <= 16'd0;
            fifo_count <= 3'd0;
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
        end else if (out_free) begin
            cmd_valid <= refill_valid;
            cmd_data <= refill_data;
            fifo_count <= count_if_free;
            if (!fifo_empty) begin
                read_pointer <= read_pointer_next;
            end
            write_pointer <= write_if_free;
        end else begin
            fifo_count <= count_if_held;
            if (push) begin
                write_pointer <= write_pointer_next;
            end
        end
    end

    // A command is written at the write pointer whether it is kept or not. One
    // that goes straight out leaves the pointer where it was, and a full ring
    // is written only when its head leaves in the same cycle.
    always_ff @(posedge clk) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            if (push && write_pointer == 2'(i)) begin
                fifo[i] <= push_data;
            end
        end
    end

    // Room is judged in s4 (admission) and s5 (scan). Nothing enters the queue
    // between s4 and the next s0, so the count then is exact apart from
    // departures; a descriptor admitted in s5 keeps one entry reserved.
    assign held = 3'(cmd_valid) + fifo_count;
    assign desc_room = held <= 3'(QUEUE_DEPTH - 2);
    assign scan_room = held + 3'(desc_ready) <= 3'(QUEUE_DEPTH - 1);

    // control words
    logic        cw_take;
    logic        cw_valid;
    logic [15:0] cw_seq;
    logic [3:0]  cw_status;
    logic        word_valid;
    logic [31:0] word;
    logic        cw_l;
    logic        cw_m_rdi;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cwreq_ready <= 1'b0;
        end else begin
            cwreq_ready <= slot[4];
        end
    end

    assign cw_take = pkt_cwreq_valid && pkt_cwreq_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cw_valid <= 1'b0;
        end else if (slot[5]) begin
            cw_valid <= cw_take;
        end
    end

    always_ff @(posedge clk) begin
        if (cw_take) begin
            egress_circuit <= pkt_cwreq_data[8:0];
        end
    end

    assign tx_egress_read = slot[0] && cw_valid;
    assign rx_egress_read = slot[1] && cw_valid;
    assign tx_egress_write = slot[2] && cw_valid;
    assign tx_egress_wdata = {12'd0, tx_rdata[19:16], tx_rdata[15:0] + 16'd1};

    always_ff @(posedge clk) begin
        if (slot[2]) begin
            cw_seq <= tx_rdata[15:0];
            cw_status <= tx_rdata[19:16];
        end
    end

    // status bits: 0 LOS, 1 AIS, 2 RDI, 3 LOF
    assign cw_l = cw_status[0] || cw_status[1] || cw_status[3];
    assign cw_m_rdi = cw_status[2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            cwrsp_valid <= 1'b0;
        end else begin
            word_valid <= slot[3] && cw_valid;
            cwrsp_valid <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (slot[3]) begin
            word <= {4'd0, cw_l, rx_rdata[20], cw_m_rdi, 1'b0, 8'd0, cw_seq};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cwrsp_word <= 32'd0;
        end else if (word_valid) begin
            cwrsp_word <= word;
        end
    end

    // framer updates
    logic [3:0] alarm_status;
    logic       alarm_differs;
    logic       alarm_changed;
    logic       alarm_event_valid;
    logic [19:0] alarm_event;

    // hold_slot is s2 from a register of its own, since the pop reaches the
    // hold's entries in the same cycle.
    assign hold_pop = hold_slot && hold_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alarm_active <= 1'b0;
        end else if (hold_slot) begin
            alarm_active <= hold_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_pop) begin
            alarm_circuit <= hold_circuit;
            alarm_status <= hold_status;
        end
    end

    assign tx_alarm_read = slot[3] && alarm_active;
    assign rx_alarm_read = slot[4] && alarm_active;
    assign alarm_differs = tx_rdata[19:16] != alarm_status;
    assign tx_alarm_write = slot[5] && alarm_active && alarm_differs;
    assign tx_alarm_wdata = {12'd0, alarm_status, tx_rdata[15:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alarm_changed <= 1'b0;
            alarm_event_valid <= 1'b0;
        end else begin
            alarm_changed <= tx_alarm_write;
            alarm_event_valid <= alarm_changed;
        end
    end

    always_ff @(posedge clk) begin
        if (alarm_changed) begin
            alarm_event <= {3'b100, alarm_status, rx_rdata[24], rx_rdata[23], rx_rdata[22], rx_rdata[20], alarm_circuit};
        end
    end

    // event merge: ingress in s3, scan in s0, framer in s1
    logic        ingress_event_valid;
    logic [19:0] ingress_event;
    logic [3:0]  scan_status;
    logic [19:0] scan_event;

    assign ingress_event_valid = post_valid && (post_lops_changed || post_rx_changed);
    assign ingress_event = {1'b0, post_rx_changed, post_lops_changed, tx_rdata[19:16], post_m_rdi, post_r, post_l, post_lops, post_circuit};

    // The scan read tx_state in s4, before this frame's framer write in s5, so
    // a framer update of the same circuit is forwarded into the scan's event.
    assign scan_status = (alarm_active && alarm_circuit == scan_hit_circuit) ? alarm_status : tx_rdata[19:16];
    assign scan_event = {3'b001, scan_status, scan_hit_m_rdi, scan_hit_r, scan_hit_l, 1'b1, scan_hit_circuit};

    assign evt_push = ingress_event_valid || scan_hit || alarm_event_valid;

    always_comb begin
        evt_data = alarm_event;
        if (ingress_event_valid) begin
            evt_data = ingress_event;
        end else if (scan_hit) begin
            evt_data = scan_event;
        end
    end

endmodule
