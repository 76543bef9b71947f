// Framer alarm updates from the crossing to the slices, one stage per slice
// pitch. Each stage decodes circuit bits [11:9] one stage early, so the
// slice's alarm_valid comes straight from a register.
module alarm_pipe (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [7:0]      stage_rst_n,

    input  logic            upd_valid,
    input  logic [11:0]     upd_circuit,
    input  logic [3:0]      upd_status,

    output logic [7:0]      slice_alarm_valid,
    output logic [8*9-1:0]  slice_alarm_circuit,
    output logic [8*4-1:0]  slice_alarm_status
);

    localparam int SLICES = 8;

    // the east end of the chain is open
    // verilator lint_off UNUSEDSIGNAL
    logic [SLICES:0]        rst_chain;
    logic [SLICES:0]        valid_chain;
    logic [SLICES:0][11:0]  circuit_chain;
    logic [SLICES:0][3:0]   status_chain;
    // verilator lint_on UNUSEDSIGNAL

    assign rst_chain[0] = rst_n;
    assign rst_chain[SLICES:1] = stage_rst_n;
    assign valid_chain[0] = upd_valid;
    assign circuit_chain[0] = upd_circuit;
    assign status_chain[0] = upd_status;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : gen_stage
            logic        valid_q;
            logic        sel_q;
            logic [11:0] circuit_q;
            logic [3:0]  status_q;

            always_ff @(posedge clk) begin
                if (!rst_chain[s]) begin
                    valid_q <= 1'b0;
                    sel_q <= 1'b0;
                end else begin
                    valid_q <= valid_chain[s];
                    sel_q <= valid_chain[s] && (circuit_chain[s][11:9] == 3'(s));
                end
            end

            always_ff @(posedge clk) begin
                circuit_q <= circuit_chain[s];
                status_q <= status_chain[s];
            end

            assign valid_chain[s+1] = valid_q;
            assign circuit_chain[s+1] = circuit_q;
            assign status_chain[s+1] = status_q;

            assign slice_alarm_valid[s] = sel_q;
            assign slice_alarm_circuit[s*9 +: 9] = circuit_q[8:0];
            assign slice_alarm_status[s*4 +: 4] = status_q;
        end
    endgenerate

endmodule
