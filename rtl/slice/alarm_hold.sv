// Two-entry hold for framer updates waiting for the tx_state slot pair.
// Updates before init_done are dropped silently; an update that finds the hold
// full is dropped and reported with a one-cycle overflow pulse.
module alarm_hold (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       init_done,

    input  logic       alarm_valid,
    input  logic [8:0] alarm_circuit,
    input  logic [3:0] alarm_status,

    output logic       head_valid,
    output logic [8:0] head_circuit,
    output logic [3:0] head_status,
    input  logic       pop,
    output logic       overflow
);

    // boundary register
    logic       in_valid;
    logic [8:0] in_circuit;
    logic [3:0] in_status;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= alarm_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_circuit <= alarm_circuit;
        in_status <= alarm_status;
    end

    // entries
    logic       tail_valid;
    logic [8:0] tail_circuit;
    logic [3:0] tail_status;
    logic       push;
    logic       full;

    assign full = head_valid && tail_valid;
    assign push = in_valid && init_done && (!full || pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= in_valid && init_done && full && !pop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (pop) begin
                head_valid <= tail_valid || push;
                tail_valid <= tail_valid && push;
            end else if (push) begin
                head_valid <= 1'b1;
                tail_valid <= head_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (tail_valid) begin
                head_circuit <= tail_circuit;
                head_status <= tail_status;
            end else begin
                head_circuit <= in_circuit;
                head_status <= in_status;
            end
        end else if (push && !head_valid) begin
            head_circuit <= in_circuit;
            head_status <= in_status;
        end
        if (push && (pop ? tail_valid : head_valid)) begin
            tail_circuit <= in_circuit;
            tail_status <= in_status;
        end
    end

endmodule
