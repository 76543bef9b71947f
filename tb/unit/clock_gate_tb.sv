// Capture-cycle check of the clock gate wrapper: a disabled gate stays closed
// while test_mode is high and scan_en is low, and scan_en alone opens it.
module clock_gate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic gated_clk;
    logic wrong_gated_clk;
    int   pulses;
    int   wrong_pulses;
    bit   show_wrong_wiring;

    always #5 clk = !clk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The wiring that the second review rejected, kept to show that the check fails on it
    ICGx1_ASAP7_75t_R u_wrong (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (wrong_gated_clk)
    );

    always @(posedge gated_clk) pulses++;
    always @(posedge wrong_gated_clk) wrong_pulses++;

    task automatic count_edges(input int cycles, output int seen);
        int start;
        start = show_wrong_wiring ? wrong_pulses : pulses;
        repeat (cycles) @(negedge clk);
        seen = (show_wrong_wiring ? wrong_pulses : pulses) - start;
    endtask

    initial begin
        int seen;
        show_wrong_wiring = $test$plusargs("wrong_wiring");
        repeat (3) @(negedge clk);

        // capture, gate disabled
        test_mode = 1'b1;
        scan_en = 1'b0;
        enable = 1'b0;
        count_edges(8, seen);
        if (seen != 0) begin
            $error("disabled gate passed %0d edges in capture", seen);
            $display("BENCH FAIL");
            $finish;
        end

        // capture, gate enabled
        enable = 1'b1;
        count_edges(8, seen);
        if (seen != 8) begin
            $error("enabled gate passed %0d of 8 edges in capture", seen);
            $display("BENCH FAIL");
            $finish;
        end

        // shift opens every gate
        enable = 1'b0;
        scan_en = 1'b1;
        count_edges(8, seen);
        if (seen != 8) begin
            $error("gate passed %0d of 8 edges in shift", seen);
            $display("BENCH FAIL");
            $finish;
        end

        $display("BENCH PASS");
        $finish;
    end

endmodule
