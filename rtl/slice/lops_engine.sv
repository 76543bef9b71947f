// Loss-of-packets engine of one slice.
// The packet half is combinational in slot s2: it takes the circuit's receive
// word and the ingress verdict and gives the new LOPS flag and run count, which
// go back to the macro in the same cycle. The scan half visits one circuit a
// frame (read in s3, decide and write in s5), counts silent passes of circuits
// whose profile ticked, and reports each LOPS entry so that a command is sent.
module lops_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [5:0]  slot,
    // verilator lint_on UNUSEDSIGNAL

    input  logic        cfg_valid,
    input  logic [2:0]  cfg_profile,
    input  logic [6:0]  cfg_entry,
    input  logic [6:0]  cfg_exit,
    input  logic [7:0]  aging_tick,

    input  logic [2:0]  pkt_profile,
    input  logic        pkt_lops,
    input  logic [6:0]  pkt_count,
    input  logic        pkt_played,
    input  logic        pkt_gap,
    input  logic [7:0]  pkt_gap_size,
    output logic        pkt_lops_next,
    output logic [6:0]  pkt_count_next,

    input  logic        scan_blocked,
    input  logic        scan_room,
    input  logic [31:0] rx_rdata,
    output logic [8:0]  scan_circuit,
    output logic        scan_read,
    output logic        scan_status_read,
    output logic        scan_write,
    output logic [31:0] scan_wdata,

    output logic        scan_hit,
    output logic [8:0]  scan_hit_circuit,
    output logic        scan_hit_l,
    output logic        scan_hit_r,
    output logic        scan_hit_m_rdi
);

    // profile copy
    logic        cfg_valid_q;
    logic [2:0]  cfg_profile_q;
    logic [6:0]  cfg_entry_q;
    logic [6:0]  cfg_exit_q;
    logic [6:0]  entry_run [8];
    logic [6:0]  exit_run_less [8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        cfg_profile_q <= cfg_profile;
        cfg_entry_q <= cfg_entry;
        cfg_exit_q <= cfg_exit;
    end

    // The exit test is done as count >= exit - 1 rather than count + 1 >= exit,
    // so the table keeps the exit run less one and the increment leaves the s2 path.
    for (genvar p = 0; p < 8; p++) begin : g_profile
        logic load;
        logic gated_clk;

        assign load = cfg_valid_q && (cfg_profile_q == 3'(p));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        logic [6:0] entry;
        logic [6:0] exit_less;

        always_ff @(posedge gated_clk) begin
            if (!rst_n) begin
                entry <= 7'd8;
                exit_less <= 7'd7;
            end else begin
                entry <= cfg_entry_q;
                exit_less <= cfg_exit_q - 7'd1;
            end
        end

        assign entry_run[p] = entry;
        assign exit_run_less[p] = exit_less;
    end

    // packet update
    logic [6:0] pkt_entry;
    logic [6:0] pkt_exit_less;
    logic       pkt_enter;
    logic       pkt_leave;

    assign pkt_entry = entry_run[pkt_profile];
    assign pkt_exit_less = exit_run_less[pkt_profile];
    assign pkt_enter = (pkt_count >= pkt_entry) || (pkt_gap_size >= {1'b0, pkt_entry});
    assign pkt_leave = pkt_count >= pkt_exit_less;

    always_comb begin
        pkt_lops_next = pkt_lops;
        pkt_count_next = pkt_count;
        if (pkt_played) begin
            if (!pkt_lops) begin
                pkt_lops_next = pkt_gap && pkt_enter;
                pkt_count_next = 7'd0;
            end else if (pkt_gap) begin
                pkt_count_next = 7'd1;
            end else if (pkt_leave) begin
                pkt_lops_next = 1'b0;
                pkt_count_next = 7'd0;
            end else begin
                pkt_count_next = pkt_count + 7'd1;
            end
        end
    end

    // aging ticks, taken at each pass start
    logic [7:0] tick_pending;
    logic [7:0] pass_ticks;
    logic       pass_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tick_pending <= 8'd0;
            pass_ticks <= 8'd0;
        end else if (pass_start) begin
            tick_pending <= 8'd0;
            pass_ticks <= tick_pending | aging_tick;
        end else begin
            tick_pending <= tick_pending | aging_tick;
        end
    end

    // scan visit: slot pair taken at the end of s2
    logic       scan_active;
    logic       advance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
        end else if (slot[2]) begin
            scan_active <= init_done && !scan_blocked;
        end
    end

    assign scan_read = slot[3] && scan_active;
    assign scan_status_read = slot[4] && scan_active;

    logic       word_enable;
    logic [2:0] word_profile;
    logic       word_lops;
    logic       word_idle;
    logic [6:0] word_count;
    logic [6:0] count_plus;
    logic       visit;
    logic       enter;

    assign word_enable = rx_rdata[16];
    assign word_profile = rx_rdata[19:17];
    assign word_lops = rx_rdata[20];
    assign word_idle = rx_rdata[21];
    assign word_count = rx_rdata[31:25];
    assign count_plus = (word_count == 7'd127) ? word_count : word_count + 7'd1;

    assign visit = scan_active && word_enable && pass_ticks[word_profile];
    assign enter = word_idle && !word_lops && (count_plus >= entry_run[word_profile]);

    // An entry needs a command; without room in the queue the visit is not made
    // and the same circuit is read again next frame.
    assign advance = slot[5] && scan_active && !(visit && enter && !scan_room);
    assign scan_write = slot[5] && visit && !(enter && !scan_room);
    assign pass_start = advance && (scan_circuit == 9'd511);

    always_comb begin
        scan_wdata = rx_rdata;
        if (!word_idle) begin
            scan_wdata[21] = 1'b1;
        end else if (word_lops) begin
            scan_wdata[31:25] = 7'd0;
        end else if (enter) begin
            scan_wdata[20] = 1'b1;
            scan_wdata[31:25] = 7'd0;
        end else begin
            scan_wdata[31:25] = count_plus;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_circuit <= 9'd0;
        end else if (advance) begin
            scan_circuit <= scan_circuit + 9'd1;
        end
    end

    // entry report, valid in s0
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_hit <= 1'b0;
        end else begin
            scan_hit <= slot[5] && visit && enter && scan_room;
        end
    end

    always_ff @(posedge clk) begin
        if (slot[5]) begin
            scan_hit_circuit <= scan_circuit;
            scan_hit_l <= rx_rdata[22];
            scan_hit_r <= rx_rdata[23];
            scan_hit_m_rdi <= rx_rdata[24];
        end
    end

endmodule
