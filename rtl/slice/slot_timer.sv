// Six-cycle frame of the slice, one-hot, starting at s0 after initialization.
module slot_timer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       init_done,
    output logic [5:0] slot
);

    always_ff @(posedge clk) begin
        if (!rst_n || !init_done) begin
            slot <= 6'd0;
        end else if (slot == 6'd0) begin
            slot <= 6'b000001;
        end else begin
            slot <= {slot[4:0], slot[5]};
        end
    end

endmodule
