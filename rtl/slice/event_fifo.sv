// Event FIFO of 8 entries with the 512-bit changed vector beside it.
// The FIFO never stalls its sources: an event that finds it full only sets its
// circuit's changed bit, one cycle later. A pop returns the head on the output
// register two cycles after the request, if there was one. The changed vector
// is read as 16 clear-on-read summary words in which a set wins over the clear.
module event_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [19:0] push_data,

    input  logic        evt_pop,
    output logic        out_valid,
    output logic [19:0] out_data,
    output logic        pending,
    output logic        changed_any,

    input  logic        summary_read,
    input  logic [3:0]  summary_index,
    output logic [31:0] summary_data
);

    logic        pop_request;
    logic [19:0] entry [8];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [3:0]  count_next;
    logic        do_pop;
    logic        do_push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_request <= 1'b0;
        end else begin
            pop_request <= evt_pop;
        end
    end

    assign do_pop = pop_request && (count != 4'd0);
    assign do_push = push && (!count[3] || do_pop);

    always_comb begin
        count_next = count;
        if (do_push && !do_pop) begin
            count_next = count + 4'd1;
        end else if (do_pop && !do_push) begin
            count_next = count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            pending <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (do_push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (do_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            pending <= count_next != 4'd0;
            out_valid <= do_pop;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic gated_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (do_push && (write_pointer == 3'(i))),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        logic [19:0] stored;

        always_ff @(posedge gated_clk) begin
            stored <= push_data;
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_data <= 20'd0;
        end else if (do_pop) begin
            out_data <= entry[read_pointer];
        end
    end

    // changed vector, one clock gate per word since a word loads rarely
    logic        set_valid;
    logic [8:0]  set_circuit;
    logic [31:0] changed [16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_valid <= 1'b0;
        end else begin
            set_valid <= push && !do_push;
        end
    end

    always_ff @(posedge clk) begin
        set_circuit <= push_data[8:0];
    end

    for (genvar w = 0; w < 16; w++) begin : g_word
        logic        word_set;
        logic        word_clear;
        logic        gated_clk;

        assign word_set = set_valid && (set_circuit[8:5] == 4'(w));
        assign word_clear = summary_read && (summary_index == 4'(w));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (word_set || word_clear || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        logic [31:0] bits;

        always_ff @(posedge gated_clk) begin
            if (!rst_n) begin
                bits <= 32'd0;
            end else begin
                bits <= (word_clear ? 32'd0 : bits) | (word_set ? (32'd1 << set_circuit[4:0]) : 32'd0);
            end
        end

        assign changed[w] = bits;
    end

    assign summary_data = changed[summary_index];

    logic [15:0] word_any;

    always_comb begin
        for (int w = 0; w < 16; w++) begin
            word_any[w] = |changed[w];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            changed_any <= 1'b0;
        end else begin
            changed_any <= |word_any;
        end
    end

endmodule
