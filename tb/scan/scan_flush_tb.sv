// Scan shift flush of a gate-level netlist, with the chain tables and the
// harness that scripts/scan_chains.py wrote from the same netlist.
module scan_flush_tb;

    import scan_design_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // Shift at 100 MHz on every clock port
    logic shift_clock = 1'b0;
    always #5 shift_clock = !shift_clock;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire  [STAGES-1:0] stage_value;

    scan_harness u_harness (
        .shift_clock (shift_clock),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .stage_value (stage_value)
    );

    // The pattern outlasts the longest chain, and the flops are checked in
    // its last shifts, once every one holds data from scan_in.
    localparam int STAGE_WINDOW = 32;
    localparam int PATTERN = MAX_LENGTH + STAGE_WINDOW;
    localparam int SHIFTS = MAX_LENGTH + PATTERN;
    localparam int REPORT_LIMIT = 10;

    bit stream [CHAINS][SHIFTS];
    int out_errors;
    int stage_errors;

    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // After shift n, stage k of a chain holds the bit that entered at shift n-k.
    function automatic bit expected_stage(int chain, int shift, int position, bit inverted);
        return stream[chain][shift - 1 - position] ^ inverted;
    endfunction

    initial begin
        logic [31:0] state;

        // Patterns, a different one on every chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            for (int shift = 0; shift < SHIFTS; shift++) begin
                state = next_state(state);
                stream[chain][shift] = state[0];
            end
        end

        // Scan_in changes half a period before each rising edge, and the
        // outputs are read half a period after it.
        for (int shift = 1; shift <= SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream[chain][shift - 1];
            end
            @(posedge shift_clock);
            @(negedge shift_clock);

            for (int chain = 0; chain < CHAINS; chain++) begin
                bit expected;
                if (shift < LENGTH[chain]) continue;
                expected = stream[chain][shift - LENGTH[chain]] ^ OUT_INVERTED[chain];
                if (scan_out[chain] !== expected) begin
                    if (out_errors < REPORT_LIMIT)
                        $display("SCAN MISMATCH scan_out[%0d] after shift %0d: %b, expected %b",
                                 chain, shift, scan_out[chain], expected);
                    out_errors++;
                end
            end

            if (shift > SHIFTS - STAGE_WINDOW) begin
                for (int stage = 0; stage < STAGES; stage++) begin
                    bit expected;
                    expected = expected_stage(STAGE_CHAIN[stage], shift, STAGE_POSITION[stage],
                                              STAGE_INVERTED[stage]);
                    if (stage_value[stage] !== expected) begin
                        if (stage_errors < REPORT_LIMIT)
                            $display("SCAN MISMATCH %s (chain %0d, flop %0d) after shift %0d: %b, expected %b",
                                     STAGE_NAME[stage], STAGE_CHAIN[stage], STAGE_POSITION[stage], shift,
                                     stage_value[stage], expected);
                        stage_errors++;
                    end
                end
            end
        end

        if (out_errors || stage_errors) begin
            $error("SCAN FAIL: %0d scan_out and %0d flop mismatches over %0d chains and %0d flops",
                   out_errors, stage_errors, CHAINS, STAGES);
        end else begin
            $display("BENCH PASS scan flush: %0d chains, %0d flops, longest %0d, %0d shifts",
                     CHAINS, STAGES, MAX_LENGTH, SHIFTS);
        end
        $finish;
    end

endmodule
