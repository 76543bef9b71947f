// Ingress checker of one slice.
// A descriptor is taken in the admission cycle s5 and held for the frame. Its
// receive word is read in s0 and arrives registered in s2, where the sequence
// verdict is found and the updated word is written back together with the LOPS
// engine's result. The outcome is registered at the end of s2 for the command,
// the event and the counters, which all act in s3.
module ingress_checker #(
    parameter int NUM_COUNTERS = 6
) (
    input  logic                         clk,
    input  logic                         rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [5:0]                   slot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                         desc_room,

    input  logic                         pkt_desc_valid,
    input  logic                         pkt_desc_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]                  pkt_desc_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic                         desc_ready,

    output logic                         desc_valid,
    output logic [8:0]                   desc_circuit,

    input  logic [31:0]                  rx_rdata,
    output logic                         rx_read,
    output logic                         rx_write,
    output logic [31:0]                  rx_wdata,

    output logic [2:0]                   lops_profile,
    output logic                         lops_state,
    output logic [6:0]                   lops_count,
    output logic                         lops_played,
    output logic                         lops_gap,
    output logic [7:0]                   lops_gap_size,
    input  logic                         lops_next,
    input  logic [6:0]                   count_next,

    output logic                         post_valid,
    output logic [8:0]                   post_circuit,
    output logic                         post_lops,
    output logic                         post_l,
    output logic                         post_r,
    output logic                         post_m_rdi,
    output logic                         post_discard,
    output logic                         post_lops_changed,
    output logic                         post_rx_changed,
    output logic [NUM_COUNTERS-1:0]      count_write,
    output logic [NUM_COUNTERS*14-1:0]   count_inc
);

    // admission in s5
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= slot[4] && desc_room;
        end
    end

    logic        desc_take;
    logic [15:0] desc_seq;
    logic        desc_l;
    logic        desc_r;
    logic        desc_m_rdi;
    logic        desc_malformed;
    logic [13:0] desc_length;

    assign desc_take = pkt_desc_valid && pkt_desc_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (slot[5]) begin
            desc_valid <= desc_take;
        end
    end

    always_ff @(posedge clk) begin
        if (desc_take) begin
            desc_circuit <= pkt_desc_data[8:0];
            desc_seq <= pkt_desc_data[24:9];
            desc_l <= pkt_desc_data[25];
            desc_r <= pkt_desc_data[26];
            desc_m_rdi <= pkt_desc_data[28:27] == 2'b10;
            desc_malformed <= pkt_desc_data[29];
            desc_length <= pkt_desc_data[43:30];
        end
    end

    assign rx_read = slot[0] && desc_valid;

    // receive word fields
    logic [15:0] expected;
    logic        enable;
    logic        lops;
    logic        l;
    logic        r;
    logic        m_rdi;

    assign expected = rx_rdata[15:0];
    assign enable = rx_rdata[16];
    assign lops = rx_rdata[20];
    assign l = rx_rdata[22];
    assign r = rx_rdata[23];
    assign m_rdi = rx_rdata[24];

    // sequence verdict in s2
    logic [15:0] distance;
    logic        in_order;
    logic        gap;
    logic        late;
    logic        played;

    assign distance = desc_seq - expected;
    assign in_order = desc_seq == expected;
    assign gap = (distance[15:8] == 8'h00) && !in_order && !desc_malformed;
    assign late = (distance[15:8] == 8'hff) && !desc_malformed;
    assign played = !desc_malformed && !late;

    assign lops_profile = rx_rdata[19:17];
    assign lops_state = lops;
    assign lops_count = rx_rdata[31:25];
    assign lops_played = played;
    assign lops_gap = gap;
    assign lops_gap_size = distance[7:0];

    logic new_l;
    logic new_r;
    logic new_m_rdi;

    assign new_l = played ? desc_l : l;
    assign new_r = played ? desc_r : r;
    assign new_m_rdi = played ? desc_m_rdi : m_rdi;

    assign rx_write = slot[2] && desc_valid && enable;

    always_comb begin
        rx_wdata = rx_rdata;
        if (played) begin
            rx_wdata[15:0] = desc_seq + 16'd1;
            rx_wdata[21] = 1'b0;
            rx_wdata[22] = desc_l;
            rx_wdata[23] = desc_r;
            rx_wdata[24] = desc_m_rdi;
        end
        rx_wdata[20] = lops_next;
        rx_wdata[31:25] = count_next;
    end

    // outcome for s3
    logic stray;

    assign stray = played && !in_order && !gap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
        end else begin
            post_valid <= slot[2] && desc_valid && enable;
        end
    end

    always_ff @(posedge clk) begin
        if (slot[2]) begin
            post_circuit <= desc_circuit;
            post_lops <= lops_next;
            post_l <= new_l;
            post_r <= new_r;
            post_m_rdi <= new_m_rdi;
            post_discard <= !played;
            post_lops_changed <= lops_next != lops;
            post_rx_changed <= (new_l != l) || (new_r != r) || (new_m_rdi != m_rdi);
        end
    end

    // counter increments
    logic [13:0] increment [NUM_COUNTERS];

    always_comb begin
        for (int k = 0; k < NUM_COUNTERS; k++) begin
            case (k)
                0: increment[k] = {13'd0, played};
                1: increment[k] = played ? desc_length : 14'd0;
                2: increment[k] = gap ? {6'd0, distance[7:0]} : 14'd0;
                3: increment[k] = {13'd0, late};
                4: increment[k] = {13'd0, desc_malformed};
                5: increment[k] = {13'd0, stray};
                default: increment[k] = 14'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < NUM_COUNTERS; k++) begin
            if (!rst_n) begin
                count_write[k] <= 1'b0;
            end else begin
                count_write[k] <= slot[2] && desc_valid && enable && (increment[k] != 14'd0);
            end
        end
    end

    // A counter of events adds one whenever it is written, so only the octet
    // and lost-packet counters register their increment. Constant upper bits
    // then let the counters' adders shrink.
    for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_increment
        if (k == 1 || k == 2) begin : g_word
            localparam int BITS = (k == 1) ? 14 : 8;

            logic [BITS-1:0] value;

            always_ff @(posedge clk) begin
                if (slot[2]) begin
                    value <= increment[k][BITS-1:0];
                end
            end

            assign count_inc[k*14 +: 14] = 14'(value);
        end else begin : g_one
            assign count_inc[k*14 +: 14] = 14'd1;
        end
    end

endmodule
