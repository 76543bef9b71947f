// One slice of Nightjar-OAM: 512 circuits on a six-cycle frame.
// Every client of rx_state, tx_state and the counters owns fixed slots of the
// frame, so the memory ports below are plain OR multiplexers of clients that
// never ask in the same cycle. Both reset inputs are registered once on entry,
// and valid and ready outputs are held low while either local copy is low and
// in test mode, so no reset input reaches an output in the same cycle.
module oam_slice #(
    parameter int NUM_COUNTERS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_pre_n,

    input  logic        pkt_desc_valid,
    output logic        pkt_desc_ready,
    input  logic [63:0] pkt_desc_data,
    input  logic        pkt_cwreq_valid,
    output logic        pkt_cwreq_ready,
    input  logic [15:0] pkt_cwreq_data,
    output logic        pkt_cwrsp_valid,
    output logic [31:0] pkt_cwrsp_word,

    output logic        fr_cmd_valid,
    input  logic        fr_cmd_ready,
    output logic [15:0] fr_cmd_data,

    input  logic        host_req_valid,
    input  logic        host_req_write,
    input  logic [13:0] host_req_addr,
    input  logic [31:0] host_req_wdata,
    output logic        host_rsp_valid,
    output logic        host_rsp_error,
    output logic [31:0] host_rsp_rdata,

    input  logic        cfg_valid,
    input  logic [2:0]  cfg_profile,
    input  logic [6:0]  cfg_entry,
    input  logic [6:0]  cfg_exit,
    input  logic        cfg_loaded,
    input  logic [7:0]  aging_tick,

    input  logic        alarm_valid,
    input  logic [8:0]  alarm_circuit,
    input  logic [3:0]  alarm_status,

    input  logic        evt_pop,
    output logic        evt_out_valid,
    output logic [19:0] evt_out_data,
    output logic        evt_pending,
    output logic        init_done,
    output logic        changed_any,

    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    // local reset copies
    // The logic resets from a local copy of rst_n, and the event FIFO, whose
    // clock gates take the reset in their enables, from a second one loaded
    // at the same edge. The outputs are forced by a flop of their own that
    // takes both inputs, so the reset's fan-out stays off the output paths.
    // It is low whenever either local stage would be.
    logic rst_local_n;
    logic events_rst_n;
    logic outputs_on;
    logic run_ok;

    always_ff @(posedge clk) begin
        rst_local_n <= rst_n;
        events_rst_n <= rst_n;
        outputs_on <= rst_pre_n && rst_n;
    end

    assign run_ok = outputs_on && !test_mode;

    // initialization and frame
    logic       clear_active;
    logic [7:0] clear_address;
    logic [5:0] slot;
    logic [5:0] slot_next;

    init_sequencer u_init (
        .clk           (clk),
        .rst_n         (rst_local_n),
        .cfg_loaded    (cfg_loaded),
        .clear_active  (clear_active),
        .clear_address (clear_address),
        .init_done     (init_done)
    );

    slot_timer u_slot (
        .clk       (clk),
        .rst_n     (rst_local_n),
        .init_done (init_done),
        .slot      (slot),
        .slot_next (slot_next)
    );

    // memory read data
    logic [31:0] rx_rdata;
    logic [31:0] tx_rdata;

    // ingress
    logic                       desc_room;
    logic                       desc_ready;
    logic                       desc_valid;
    logic [8:0]                 desc_circuit;
    logic                       ingress_rx_read;
    logic                       ingress_rx_write;
    logic [31:0]                ingress_rx_wdata;
    logic [2:0]                 lops_profile;
    logic                       lops_state;
    logic [6:0]                 lops_count;
    logic                       lops_played;
    logic                       lops_gap;
    logic [7:0]                 lops_gap_size;
    logic                       lops_next;
    logic [6:0]                 count_next;
    logic                       post_valid;
    logic [8:0]                 post_circuit;
    logic                       post_lops;
    logic                       post_l;
    logic                       post_r;
    logic                       post_m_rdi;
    logic                       post_discard;
    logic                       post_lops_changed;
    logic                       post_rx_changed;
    logic [NUM_COUNTERS-1:0]    count_write;
    logic [NUM_COUNTERS*14-1:0] count_inc;

    assign pkt_desc_ready = desc_ready && run_ok;

    ingress_checker #(
        .NUM_COUNTERS (NUM_COUNTERS)
    ) u_ingress (
        .clk               (clk),
        .rst_n             (rst_local_n),
        .slot              (slot),
        .desc_room         (desc_room),
        .pkt_desc_valid    (pkt_desc_valid),
        .pkt_desc_ready    (pkt_desc_ready),
        .pkt_desc_data     (pkt_desc_data),
        .desc_ready        (desc_ready),
        .desc_valid        (desc_valid),
        .desc_circuit      (desc_circuit),
        .rx_rdata          (rx_rdata),
        .rx_read           (ingress_rx_read),
        .rx_write          (ingress_rx_write),
        .rx_wdata          (ingress_rx_wdata),
        .lops_profile      (lops_profile),
        .lops_state        (lops_state),
        .lops_count        (lops_count),
        .lops_played       (lops_played),
        .lops_gap          (lops_gap),
        .lops_gap_size     (lops_gap_size),
        .lops_next         (lops_next),
        .count_next        (count_next),
        .post_valid        (post_valid),
        .post_circuit      (post_circuit),
        .post_lops         (post_lops),
        .post_l            (post_l),
        .post_r            (post_r),
        .post_m_rdi        (post_m_rdi),
        .post_discard      (post_discard),
        .post_lops_changed (post_lops_changed),
        .post_rx_changed   (post_rx_changed),
        .count_write       (count_write),
        .count_inc         (count_inc)
    );

    // LOPS engine and scan
    logic        scan_blocked;
    logic        scan_room;
    logic [8:0]  scan_circuit;
    logic        scan_rx_read;
    logic        scan_tx_read;
    logic        scan_rx_write;
    logic [31:0] scan_rx_wdata;
    logic        scan_hit;
    logic [8:0]  scan_hit_circuit;
    logic        scan_hit_l;
    logic        scan_hit_r;
    logic        scan_hit_m_rdi;

    lops_engine u_lops (
        .clk              (clk),
        .rst_n            (rst_local_n),
        .init_done        (init_done),
        .scan_en          (scan_en),
        .slot             (slot),
        .cfg_valid        (cfg_valid),
        .cfg_profile      (cfg_profile),
        .cfg_entry        (cfg_entry),
        .cfg_exit         (cfg_exit),
        .aging_tick       (aging_tick),
        .pkt_profile      (lops_profile),
        .pkt_lops         (lops_state),
        .pkt_count        (lops_count),
        .pkt_played       (lops_played),
        .pkt_gap          (lops_gap),
        .pkt_gap_size     (lops_gap_size),
        .pkt_lops_next    (lops_next),
        .pkt_count_next   (count_next),
        .scan_blocked     (scan_blocked),
        .scan_room        (scan_room),
        .rx_rdata         (rx_rdata),
        .scan_circuit     (scan_circuit),
        .scan_read        (scan_rx_read),
        .scan_status_read (scan_tx_read),
        .scan_write       (scan_rx_write),
        .scan_wdata       (scan_rx_wdata),
        .scan_hit         (scan_hit),
        .scan_hit_circuit (scan_hit_circuit),
        .scan_hit_l       (scan_hit_l),
        .scan_hit_r       (scan_hit_r),
        .scan_hit_m_rdi   (scan_hit_m_rdi)
    );

    // framer updates
    logic       hold_slot;
    logic       hold_valid;
    logic [8:0] hold_circuit;
    logic [3:0] hold_status;
    logic       hold_pop;
    logic       hold_overflow;

    always_ff @(posedge clk) begin
        hold_slot <= slot_next[2];
    end

    alarm_hold u_alarm_hold (
        .clk           (clk),
        .rst_n         (rst_local_n),
        .init_done     (init_done),
        .alarm_valid   (alarm_valid),
        .alarm_circuit (alarm_circuit),
        .alarm_status  (alarm_status),
        .head_valid    (hold_valid),
        .head_circuit  (hold_circuit),
        .head_status   (hold_status),
        .pop           (hold_pop),
        .overflow      (hold_overflow)
    );

    // defect mapper
    logic        cmd_valid;
    logic        cwreq_ready;
    logic        cwrsp_valid;
    logic [8:0]  egress_circuit;
    logic        egress_tx_read;
    logic        egress_rx_read;
    logic        egress_tx_write;
    logic [31:0] egress_tx_wdata;
    logic        alarm_active;
    logic [8:0]  alarm_slot_circuit;
    logic        alarm_tx_read;
    logic        alarm_rx_read;
    logic        alarm_tx_write;
    logic [31:0] alarm_tx_wdata;
    logic        evt_push;
    logic [19:0] evt_data;

    assign fr_cmd_valid = cmd_valid && run_ok;
    assign pkt_cwreq_ready = cwreq_ready && run_ok;
    assign pkt_cwrsp_valid = cwrsp_valid && run_ok;

    defect_mapper u_mapper (
        .clk               (clk),
        .rst_n             (rst_local_n),
        .slot              (slot),
        .post_valid        (post_valid),
        .post_circuit      (post_circuit),
        .post_lops         (post_lops),
        .post_l            (post_l),
        .post_r            (post_r),
        .post_m_rdi        (post_m_rdi),
        .post_discard      (post_discard),
        .post_lops_changed (post_lops_changed),
        .post_rx_changed   (post_rx_changed),
        .scan_hit          (scan_hit),
        .scan_hit_circuit  (scan_hit_circuit),
        .scan_hit_l        (scan_hit_l),
        .scan_hit_r        (scan_hit_r),
        .scan_hit_m_rdi    (scan_hit_m_rdi),
        .cmd_valid         (cmd_valid),
        .cmd_data          (fr_cmd_data),
        .cmd_taken         (fr_cmd_valid && fr_cmd_ready),
        .desc_ready        (desc_ready),
        .desc_room         (desc_room),
        .scan_room         (scan_room),
        .pkt_cwreq_valid   (pkt_cwreq_valid),
        .pkt_cwreq_ready   (pkt_cwreq_ready),
        .pkt_cwreq_data    (pkt_cwreq_data),
        .cwreq_ready       (cwreq_ready),
        .cwrsp_valid       (cwrsp_valid),
        .cwrsp_word        (pkt_cwrsp_word),
        .hold_slot         (hold_slot),
        .hold_valid        (hold_valid),
        .hold_circuit      (hold_circuit),
        .hold_status       (hold_status),
        .hold_pop          (hold_pop),
        .tx_rdata          (tx_rdata),
        .rx_rdata          (rx_rdata),
        .egress_circuit    (egress_circuit),
        .tx_egress_read    (egress_tx_read),
        .rx_egress_read    (egress_rx_read),
        .tx_egress_write   (egress_tx_write),
        .tx_egress_wdata   (egress_tx_wdata),
        .alarm_active      (alarm_active),
        .alarm_circuit     (alarm_slot_circuit),
        .tx_alarm_read     (alarm_tx_read),
        .rx_alarm_read     (alarm_rx_read),
        .tx_alarm_write    (alarm_tx_write),
        .tx_alarm_wdata    (alarm_tx_wdata),
        .evt_push          (evt_push),
        .evt_data          (evt_data)
    );

    // host port
    logic [8:0]                 host_circuit;
    logic                       host_rx_read;
    logic                       host_rx_write;
    logic [31:0]                host_rx_wdata;
    logic                       host_tx_read;
    logic                       host_tx_rmw_read;
    logic                       host_tx_write;
    logic [31:0]                host_tx_wdata;
    logic [NUM_COUNTERS-1:0]    host_count_read;
    logic [NUM_COUNTERS-1:0]    host_count_clear;
    logic [NUM_COUNTERS*32-1:0] count_rdata;
    logic                       summary_read;
    logic [3:0]                 summary_index;
    logic [31:0]                summary_data;
    logic                       rsp_valid;

    assign host_rsp_valid = rsp_valid && run_ok;

    slice_host_port #(
        .NUM_COUNTERS (NUM_COUNTERS)
    ) u_host (
        .clk            (clk),
        .rst_n          (rst_local_n),
        .init_done      (init_done),
        .slot           (slot),
        .host_req_valid (host_req_valid),
        .host_req_write (host_req_write),
        .host_req_addr  (host_req_addr),
        .host_req_wdata (host_req_wdata),
        .alarm_next     (hold_valid),
        .scan_blocked   (scan_blocked),
        .host_circuit   (host_circuit),
        .rx_read        (host_rx_read),
        .rx_write       (host_rx_write),
        .rx_wdata       (host_rx_wdata),
        .tx_read        (host_tx_read),
        .tx_rmw_read    (host_tx_rmw_read),
        .tx_write       (host_tx_write),
        .tx_wdata       (host_tx_wdata),
        .count_read     (host_count_read),
        .count_clear    (host_count_clear),
        .rx_rdata       (rx_rdata),
        .tx_rdata       (tx_rdata),
        .count_rdata    (count_rdata),
        .summary_read   (summary_read),
        .summary_index  (summary_index),
        .summary_data   (summary_data),
        .hold_overflow  (hold_overflow),
        .rsp_valid      (rsp_valid),
        .rsp_error      (host_rsp_error),
        .rsp_rdata      (host_rsp_rdata)
    );

    // events
    logic event_out_valid;

    assign evt_out_valid = event_out_valid && run_ok;

    event_fifo u_events (
        .clk           (clk),
        .rst_n         (events_rst_n),
        .scan_en       (scan_en),
        .push          (evt_push),
        .push_data     (evt_data),
        .evt_pop       (evt_pop),
        .out_valid     (event_out_valid),
        .out_data      (evt_out_data),
        .pending       (evt_pending),
        .changed_any   (changed_any),
        .summary_read  (summary_read),
        .summary_index (summary_index),
        .summary_data  (summary_data)
    );

    // rx_state port: s0 ingress read, s1 egress read, s2 ingress write,
    // s3 scan read, s4 framer or host read, s5 scan or host write
    logic        rx_enable;
    logic        rx_write;
    logic [8:0]  rx_address;
    logic [31:0] rx_wdata;
    logic        rx_from_clear;
    logic        rx_from_ingress;
    logic        rx_from_egress;
    logic        rx_from_scan;
    logic        rx_from_update;
    logic        rx_from_writer;

    assign rx_enable = clear_active || ingress_rx_read || egress_rx_read || ingress_rx_write || scan_rx_read
                       || alarm_rx_read || host_rx_read || scan_rx_write || host_rx_write;
    assign rx_write = clear_active || ingress_rx_write || scan_rx_write || host_rx_write;

    // The port selects are registers of their own, loaded from the next slot,
    // so that the slot register's large fan-out does not start every port path.
    always_ff @(posedge clk) begin
        rx_from_clear <= slot_next == 6'd0;
        rx_from_ingress <= slot_next[0] || slot_next[2];
        rx_from_egress <= slot_next[1];
        rx_from_scan <= slot_next[3];
        rx_from_update <= slot_next[4];
        rx_from_writer <= slot_next[5];
    end

    // Address and data are picked by slot and by registered owners only, so
    // that no read data reaches the macro address through the select.
    always_comb begin
        rx_address = rx_from_clear ? {1'b0, clear_address} : 9'd0;
        rx_address |= rx_from_ingress ? desc_circuit : 9'd0;
        rx_address |= rx_from_egress ? egress_circuit : 9'd0;
        rx_address |= rx_from_scan ? scan_circuit : 9'd0;
        rx_address |= (rx_from_update && host_rx_read) ? host_circuit : 9'd0;
        rx_address |= (rx_from_update && !host_rx_read) ? alarm_slot_circuit : 9'd0;
        rx_address |= (rx_from_writer && host_rx_write) ? host_circuit : 9'd0;
        rx_address |= (rx_from_writer && !host_rx_write) ? scan_circuit : 9'd0;
    end

    always_comb begin
        rx_wdata = rx_from_ingress ? ingress_rx_wdata : 32'd0;
        rx_wdata |= (rx_from_writer && host_rx_write) ? host_rx_wdata : 32'd0;
        rx_wdata |= (rx_from_writer && !host_rx_write) ? scan_rx_wdata : 32'd0;
    end

    sram_512x32 u_rx_state (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .enable     (rx_enable),
        .write      (rx_write),
        .both_banks (clear_active),
        .address    (rx_address),
        .write_data (rx_wdata),
        .read_data  (rx_rdata)
    );

    // tx_state port: s0 egress read, s1 ingress status read, s2 egress write,
    // s3 framer or host read, s4 scan or host read, s5 framer or host write
    logic        ingress_tx_read;
    logic        tx_enable;
    logic        tx_write;
    logic [8:0]  tx_address;
    logic [31:0] tx_wdata;
    logic        tx_from_clear;
    logic        tx_from_egress;
    logic        tx_from_ingress;
    logic        tx_from_update;
    logic        tx_from_scan;

    assign ingress_tx_read = slot[1] && desc_valid;
    assign tx_enable = clear_active || egress_tx_read || ingress_tx_read || egress_tx_write || alarm_tx_read
                       || host_tx_rmw_read || scan_tx_read || host_tx_read || alarm_tx_write || host_tx_write;
    assign tx_write = clear_active || egress_tx_write || alarm_tx_write || host_tx_write;

    always_ff @(posedge clk) begin
        tx_from_clear <= slot_next == 6'd0;
        tx_from_egress <= slot_next[0] || slot_next[2];
        tx_from_ingress <= slot_next[1];
        tx_from_update <= slot_next[3] || slot_next[5];
        tx_from_scan <= slot_next[4];
    end

    // The egress word is the sequence plus one and the framer's word keeps the
    // sequence. Both are kept apart in this AND-OR form, since a priority
    // select let synthesis share one incrementer whose carry-in was the slot.
    always_comb begin
        tx_address = tx_from_clear ? {1'b0, clear_address} : 9'd0;
        tx_address |= tx_from_egress ? egress_circuit : 9'd0;
        tx_address |= tx_from_ingress ? desc_circuit : 9'd0;
        tx_address |= (tx_from_update && alarm_active) ? alarm_slot_circuit : 9'd0;
        tx_address |= (tx_from_update && !alarm_active) ? host_circuit : 9'd0;
        tx_address |= (tx_from_scan && host_tx_read) ? host_circuit : 9'd0;
        tx_address |= (tx_from_scan && !host_tx_read) ? scan_circuit : 9'd0;
    end

    always_comb begin
        tx_wdata = tx_from_egress ? egress_tx_wdata : 32'd0;
        tx_wdata |= (tx_from_update && alarm_active) ? alarm_tx_wdata : 32'd0;
        tx_wdata |= (tx_from_update && !alarm_active) ? host_tx_wdata : 32'd0;
    end

    sram_512x32 u_tx_state (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .enable     (tx_enable),
        .write      (tx_write),
        .both_banks (clear_active),
        .address    (tx_address),
        .write_data (tx_wdata),
        .read_data  (tx_rdata)
    );

    // counters
    for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
        stats_bank u_bank (
            .clk             (clk),
            .rst_n           (rst_local_n),
            .scan_en         (scan_en),
            .test_mode       (test_mode),
            .slot            (slot),
            .clear_active    (clear_active),
            .clear_address   (clear_address),
            .event_valid     (desc_valid),
            .event_circuit   (desc_circuit),
            .event_write     (count_write[k]),
            .event_increment (count_inc[k*14 +: 14]),
            .host_read       (host_count_read[k]),
            .host_clear      (host_count_clear[k]),
            .host_circuit    (host_circuit),
            .read_data       (count_rdata[k*32 +: 32])
        );
    end

    // Chains are stitched after the floorplan.
    assign scan_out = 4'd0;

endmodule
