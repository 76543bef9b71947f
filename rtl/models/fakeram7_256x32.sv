// Behavioural model of the fakeram7_256x32 macro.
// A write stores wd_in and leaves rd_out unchanged. A read registers the
// addressed word at the clock edge. After an edge with ce_in low, rd_out is
// unknown, as in the real macro.
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [31:0] mem [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
