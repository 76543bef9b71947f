`timescale 1ns/1ps

// Checks bound into the slice's defect mapper and host port
// Each check waits until its module has sampled its reset low once. The
// slice's local reset is a register, so from a random start it can read high
// before the reset reaches the slice, and the state behind it is then
// arbitrary. Sign-off's bench may not bind into the design, so only the
// runs of tb/bench.f read this file, and a netlist without these modules
// would carry no checks.

module reset_seen (
    input  logic clk,
    input  logic rst_n,
    output logic armed
);

    bit seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen <= 1'b1;
        end
    end

    assign armed = seen && rst_n;

endmodule

module defect_mapper_checks (
    input logic clk,
    input logic rst_n,
    input logic post_valid,
    input logic scan_hit,
    input logic queue_push,
    input logic queue_held,
    input logic queue_full,
    input logic ingress_event,
    input logic alarm_event
);

    logic armed;

    reset_seen u_guard (.clk(clk), .rst_n(rst_n), .armed(armed));

    always_ff @(posedge clk) begin
        if (armed) begin
            assert (!(post_valid && scan_hit))
                else oam_tb_pkg::fail($sformatf("%m: two commands in one cycle"));
            assert (!(queue_push && queue_held && queue_full))
                else oam_tb_pkg::fail($sformatf("%m: command queue overflow"));
            assert (32'(ingress_event) + 32'(scan_hit) + 32'(alarm_event) <= 1)
                else oam_tb_pkg::fail($sformatf("%m: two events in one cycle"));
        end
    end

endmodule

module slice_host_port_checks (
    input logic clk,
    input logic rst_n,
    input logic host_req_valid,
    input logic waiting,
    input logic active
);

    logic armed;

    reset_seen u_guard (.clk(clk), .rst_n(rst_n), .armed(armed));

    always_ff @(posedge clk) begin
        if (armed) begin
            assert (!(host_req_valid && (waiting || active)))
                else oam_tb_pkg::fail($sformatf("%m: second host request outstanding"));
        end
    end

endmodule

// A push into a full ring is an overflow unless the output register takes
// the head in the same cycle.
bind defect_mapper defect_mapper_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .post_valid    (post_valid),
    .scan_hit      (scan_hit),
    .queue_push    (push),
    .queue_held    (!out_free),
    .queue_full    (fifo_count == 3'(FIFO_DEPTH)),
    .ingress_event (ingress_event_valid),
    .alarm_event   (alarm_event_valid)
);

bind slice_host_port slice_host_port_checks u_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .waiting        (waiting),
    .active         (active)
);
