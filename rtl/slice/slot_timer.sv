// Six-cycle frame of the slice, one-hot, starting at s0 after initialization.
// The next slot is given out as well, so that the memory ports can register
// their selects a cycle early.
module slot_timer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       init_done,
    output logic [5:0] slot,
    output logic [5:0] slot_next
);

    always_comb begin
        if (!rst_n || !init_done) begin
            slot_next = 6'd0;
        end else if (slot == 6'd0) begin
            slot_next = 6'b000001;
        end else begin
            slot_next = {slot[4:0], slot[5]};
        end
    end

    always_ff @(posedge clk) begin
        slot <= slot_next;
    end

endmodule
