// Memory clearing after reset, then the wait for the profiles.
// All macros are cleared together, both banks at once, in 256 cycles.
module init_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       cfg_loaded,
    output logic       clear_active,
    output logic [7:0] clear_address,
    output logic       init_done
);

    logic cfg_loaded_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_loaded_q <= 1'b0;
            clear_active <= 1'b1;
            clear_address <= 8'd0;
            init_done <= 1'b0;
        end else begin
            cfg_loaded_q <= cfg_loaded;
            if (clear_active) begin
                clear_address <= clear_address + 8'd1;
                clear_active <= clear_address != 8'd255;
            end else if (cfg_loaded_q) begin
                init_done <= 1'b1;
            end
        end
    end

endmodule
