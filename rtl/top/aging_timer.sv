// Aging tick generators, one per profile. A period T loaded from the host
// registers restarts its counter, and the profile's tick then rises for one
// cycle every T cycles; T = 0 stops the ticks. The counter runs from T down
// to 1, and its end is flagged one cycle ahead at 2, which relies on the
// refusal of periods below 3,072 by the host registers.
module aging_timer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  load,
    input  logic [23:0] load_value,

    output logic [7:0]  tick
);

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_profile
            logic        on_q;
            logic [23:0] reload_q;
            logic [23:0] count_q;
            logic        low_zero_q;
            logic        expired_q;
            logic        tick_q;
            logic [11:0] high_next;

            // The upper half takes the borrow of the lower half from a flag
            // that is set a cycle ahead, so neither decrement is longer than
            // 12 bits.
            assign high_next = low_zero_q ? count_q[23:12] - 12'd1 : count_q[23:12];

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    on_q <= 1'b0;
                    reload_q <= '0;
                    count_q <= '0;
                    low_zero_q <= 1'b0;
                    expired_q <= 1'b0;
                    tick_q <= 1'b0;
                end else if (load[p]) begin
                    on_q <= load_value != 24'd0;
                    reload_q <= load_value;
                    count_q <= load_value;
                    low_zero_q <= load_value[11:0] == 12'd0;
                    expired_q <= 1'b0;
                    tick_q <= 1'b0;
                end else if (on_q) begin
                    if (expired_q) begin
                        count_q <= reload_q;
                        low_zero_q <= reload_q[11:0] == 12'd0;
                    end else begin
                        count_q <= {high_next, count_q[11:0] - 12'd1};
                        low_zero_q <= count_q[11:0] == 12'd1;
                    end
                    expired_q <= !expired_q && count_q == 24'd2;
                    tick_q <= expired_q;
                end else begin
                    tick_q <= 1'b0;
                end
            end

            assign tick[p] = tick_q;
        end
    endgenerate

endmodule
