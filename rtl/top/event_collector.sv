// Collects slice events into the top event FIFO of 32 entries. Pops go to the
// slices round-robin; a pop to slice s comes back, if the slice had an event,
// exactly 5 + 2s cycles later, and each pop books that return cycle so that
// two events never meet on the return bus. A pop is issued only while the
// FIFO has room for it and for every pop still in flight, and a slice is not
// popped again until its pending flag has come back from the last pop.
module event_collector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,

    input  logic [7:0]  pending,
    output logic        pop_valid,
    output logic [2:0]  pop_slice,
    input  logic        evt_valid,
    input  logic [2:0]  evt_slice,
    input  logic [19:0] evt_data,

    input  logic        host_pop,
    output logic        head_valid,
    output logic [22:0] head_word
);

    localparam int SLICES = 8;
    localparam int DEPTH = 32;
    localparam int SLOTS = 20;

    // round trip from the pop register to the push, per slice
    function automatic int unsigned return_cycles(input int unsigned slice);
        return_cycles = 5 + 2 * slice;
    endfunction

    logic [SLOTS-1:0]        booked;
    logic [SLOTS-1:0]        booked_next;
    logic [5:0]              in_flight;
    logic [5:0]              count;
    logic                    full_q;
    logic                    head_q;
    logic                    room_q;
    logic [SLICES-1:0]       free_q;
    logic [SLICES-1:0]       slot_free;
    logic [SLICES-1:0]       candidate;
    logic [SLICES-1:0]       masked;
    logic [SLICES-1:0]       grant;
    logic [SLICES-1:0]       above_q;
    logic [2:0]              grant_index;
    logic [SLICES-1:0][4:0]  hold;
    logic                    issue;
    logic                    push;
    logic [4:0]              wr_ptr;
    logic [4:0]              rd_ptr;
    logic [22:0]             entry [DEPTH];

    // candidates
    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : gen_candidate
            assign slot_free[s] = !booked[return_cycles(s)];
        end
    endgenerate

    assign candidate = pending & free_q & slot_free & {SLICES{room_q && enable}};
    assign issue = |candidate;

    // round-robin: the lowest candidate above the last grant, else the lowest
    assign masked = candidate & above_q;

    always_comb begin
        grant = '0;
        grant_index = 3'd0;
        for (int i = SLICES - 1; i >= 0; i = i - 1) begin
            if (masked != '0 ? masked[i] : candidate[i]) begin
                grant = SLICES'(1) << i;
                grant_index = 3'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
            pop_slice <= 3'd0;
            above_q <= '1;
        end else begin
            pop_valid <= issue;
            if (issue) begin
                pop_slice <= grant_index;
                for (int i = 0; i < SLICES; i = i + 1) begin
                    above_q[i] <= (grant & ((SLICES'(1) << i) - SLICES'(1))) != '0;
                end
            end
        end
    end

    // per-slice hold until the pending flag has caught up
    always_ff @(posedge clk) begin
        for (int i = 0; i < SLICES; i = i + 1) begin
            if (!rst_n) begin
                hold[i] <= 5'd0;
                free_q[i] <= 1'b1;
            end else if (grant[i]) begin
                hold[i] <= 5'(return_cycles(i) + 1);
                free_q[i] <= 1'b0;
            end else begin
                if (hold[i] != 5'd0) begin
                    hold[i] <= hold[i] - 5'd1;
                end
                free_q[i] <= hold[i] <= 5'd1;
            end
        end
    end

    // return cycle bookings
    always_comb begin
        booked_next = booked >> 1;
        for (int i = 0; i < SLICES; i = i + 1) begin
            if (grant[i]) begin
                booked_next[return_cycles(i) - 1] = 1'b1;
            end
        end
    end

    // A booking ends in its return cycle, when its event, if any, is pushed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            booked <= '0;
            in_flight <= '0;
        end else begin
            booked <= booked_next;
            in_flight <= in_flight + 6'(issue) - 6'(booked[0]);
        end
    end

    // Room is judged one cycle early, so it keeps one place for the pop that
    // may be issued in the cycle in which it is judged.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room_q <= 1'b0;
        end else begin
            room_q <= (7'(count) + 7'(in_flight) + 7'(issue) + 7'd1) <= 7'(DEPTH);
        end
    end

    // top event FIFO
    // The full and not-empty flags are registers of their own, updated by
    // compares on the count, so the host's pop, which follows the not-empty
    // flag, reaches them through no adder.
    assign push = evt_valid && !full_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
            count <= '0;
            full_q <= 1'b0;
            head_q <= 1'b0;
        end else begin
            if (push) begin
                wr_ptr <= wr_ptr + 5'd1;
            end
            if (host_pop) begin
                rd_ptr <= rd_ptr + 5'd1;
            end
            count <= count + 6'(push) - 6'(host_pop);
            if (push && !host_pop) begin
                full_q <= count == 6'(DEPTH - 1);
                head_q <= 1'b1;
            end else if (host_pop && !push) begin
                full_q <= 1'b0;
                head_q <= count != 6'd1;
            end
        end
    end

    // entries load rarely, so each has its own clock gate
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : gen_entry
            logic        entry_clk;
            logic [22:0] word_q;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (push && wr_ptr == 5'(s)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                word_q <= {evt_data[19:9], evt_slice, evt_data[8:0]};
            end

            assign entry[s] = word_q;
        end
    endgenerate

    assign head_valid = head_q;
    assign head_word = entry[rd_ptr];

endmodule
