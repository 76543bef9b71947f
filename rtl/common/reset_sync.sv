// Three-flop reset synchronizer without an asynchronous clear.
// The reset is taken and released at clock edges only, so it is a timed path.
// Stage two (rst_pre_n) holds valid and ready outputs low one edge before the
// logic takes the reset from stage three (rst_n).
module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_pre_n,
    output logic rst_n
);

    logic stage1;

    always_ff @(posedge clk) begin
        stage1 <= async_rst_n;
        rst_pre_n <= stage1;
        rst_n <= rst_pre_n;
    end

endmodule
