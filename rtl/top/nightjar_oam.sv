// Nightjar-OAM top level: the eight slices, the host interface at the west
// end, the framer alarm crossing and the pipelines along the south strip.
module nightjar_oam (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,
    input  logic         alarm_clk,
    input  logic         alarm_rst_n,

    input  logic [7:0]   pkt_desc_valid,
    output logic [7:0]   pkt_desc_ready,
    input  logic [511:0] pkt_desc_data,
    input  logic [7:0]   pkt_cwreq_valid,
    output logic [7:0]   pkt_cwreq_ready,
    input  logic [127:0] pkt_cwreq_data,
    output logic [7:0]   pkt_cwrsp_valid,
    output logic [255:0] pkt_cwrsp_word,

    output logic [7:0]   fr_cmd_valid,
    input  logic [7:0]   fr_cmd_ready,
    output logic [127:0] fr_cmd_data,
    input  logic         fr_alarm_valid,
    input  logic [11:0]  fr_alarm_circuit,
    input  logic [3:0]   fr_alarm_status,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [19:0]  s_axi_awaddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]   s_axi_awprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [19:0]  s_axi_araddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]   s_axi_arprot,
    // verilator lint_on UNUSEDSIGNAL
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [35:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [35:0]  scan_out
);

    // resets
    logic core_pre_n;
    logic core_rst_n;
    logic axi_pre_n;
    logic axi_sync_n;
    logic alarm_pre_n;
    logic alarm_sync_n;
    logic axi_in_reset;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_pre_n   (core_pre_n),
        .rst_n       (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .async_rst_n (axi_rst_n),
        .rst_pre_n   (axi_pre_n),
        .rst_n       (axi_sync_n)
    );

    reset_sync u_alarm_reset (
        .clk         (alarm_clk),
        .async_rst_n (alarm_rst_n),
        .rst_pre_n   (alarm_pre_n),
        .rst_n       (alarm_sync_n)
    );

    assign axi_in_reset = !axi_pre_n || !axi_sync_n;

    // Copies of the core reset's third stage, one for each unit at the west
    // end, so that no single flop drives the whole column. Each loads the
    // second stage as the synchronizer's own third stage does, so all of them
    // fall and rise at the same edge. The reset pipeline keeps the original.
    logic loader_rst_n;
    logic timer_rst_n;
    logic collector_rst_n;
    logic bridge_rst_n;
    logic crossing_rst_n;
    logic alarm_pipe_rst_n;

    always_ff @(posedge clk) begin
        loader_rst_n <= core_pre_n;
        timer_rst_n <= core_pre_n;
        collector_rst_n <= core_pre_n;
        bridge_rst_n <= core_pre_n;
        crossing_rst_n <= core_pre_n;
        alarm_pipe_rst_n <= core_pre_n;
    end

    // host interface, axi_clk side
    logic        core_ready;
    logic        core_idle;
    logic        acc_valid;
    logic        acc_write;
    logic [19:0] acc_addr;
    logic [31:0] acc_wdata;
    logic        acc_strb_ok;
    logic        acc_done;
    logic        acc_error;
    logic [31:0] acc_rdata;
    logic        core_req_valid;
    logic        core_req_write;
    logic        core_req_event;
    logic [2:0]  core_req_slice;
    logic [13:0] core_req_addr;
    logic [31:0] core_req_wdata;
    logic        core_rsp_valid;
    logic        core_rsp_error;
    logic [31:0] core_rsp_rdata;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [15:0] drop_count;
    logic [15:0] drop_gray;
    logic        alarm_up;
    logic        status_write;
    logic        status_clear;
    logic        enable_write;
    logic [2:0]  enable_value;
    logic        cfg_write;
    logic [3:0]  cfg_index;
    logic [55:0] profile_entry;
    logic [55:0] profile_exit;
    logic [191:0] aging_period;

    axi_lite_slave u_axi_slave (
        .axi_clk       (axi_clk),
        .axi_rst_pre_n (axi_pre_n),
        .axi_rst_n     (axi_sync_n),
        .test_mode     (test_mode),
        .core_ok       (core_ready && core_idle),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_strb_ok   (acc_strb_ok),
        .acc_done      (acc_done),
        .acc_error     (acc_error),
        .acc_rdata     (acc_rdata)
    );

    host_regs u_host_regs (
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_sync_n),
        .acc_valid      (acc_valid),
        .acc_write      (acc_write),
        .acc_addr       (acc_addr),
        .acc_wdata      (acc_wdata),
        .acc_strb_ok    (acc_strb_ok),
        .acc_done       (acc_done),
        .acc_error      (acc_error),
        .acc_rdata      (acc_rdata),
        .core_req_valid (core_req_valid),
        .core_req_write (core_req_write),
        .core_req_event (core_req_event),
        .core_req_slice (core_req_slice),
        .core_req_addr  (core_req_addr),
        .core_req_wdata (core_req_wdata),
        .core_rsp_valid (core_rsp_valid),
        .core_rsp_error (core_rsp_error),
        .core_rsp_rdata (core_rsp_rdata),
        .core_ready     (core_ready),
        .irq_status     (irq_status),
        .irq_enable     (irq_enable),
        .drop_count     (drop_count),
        .status_write   (status_write),
        .status_clear   (status_clear),
        .enable_write   (enable_write),
        .enable_value   (enable_value),
        .cfg_write      (cfg_write),
        .cfg_index      (cfg_index),
        .profile_entry  (profile_entry),
        .profile_exit   (profile_exit),
        .aging_period   (aging_period)
    );

    // clk side of the west end
    logic        axi_edge;
    logic        pipe_init_done;
    logic        pipe_changed_any;
    logic        cfg_valid;
    logic [2:0]  cfg_profile;
    logic [6:0]  cfg_entry;
    logic [6:0]  cfg_exit;
    logic        cfg_loaded;
    logic        profiles_loaded;
    logic [7:0]  aging_load;
    logic [23:0] aging_value;
    logic [7:0]  aging_tick;
    logic        req_valid;
    logic        req_write;
    logic [2:0]  req_slice;
    logic [13:0] req_addr;
    logic [31:0] req_wdata;
    logic        rsp_valid;
    logic        rsp_error;
    logic [31:0] rsp_rdata;
    logic        host_pop;
    logic        head_valid;
    logic [22:0] head_word;
    logic [7:0]  evt_pending;
    logic        pop_valid;
    logic [2:0]  pop_slice;
    logic        evt_valid;
    logic [2:0]  evt_slice;
    logic [19:0] evt_data;
    logic        upd_valid;
    logic [11:0] upd_circuit;
    logic [3:0]  upd_status;
    logic [7:0]  stage_rst_n;

    host_bridge u_host_bridge (
        .axi_clk        (axi_clk),
        .axi_rst_pre_n  (axi_pre_n),
        .axi_rst_n      (axi_sync_n),
        .req_valid      (core_req_valid),
        .req_write      (core_req_write),
        .req_event      (core_req_event),
        .req_slice      (core_req_slice),
        .req_addr       (core_req_addr),
        .req_wdata      (core_req_wdata),
        .rsp_valid      (core_rsp_valid),
        .rsp_error      (core_rsp_error),
        .rsp_rdata      (core_rsp_rdata),
        .core_ready     (core_ready),
        .core_idle      (core_idle),
        .clk            (clk),
        .rst_pre_n      (core_pre_n),
        .rst_n          (bridge_rst_n),
        .axi_edge       (axi_edge),
        .init_done      (pipe_init_done),
        .cfg_loaded     (profiles_loaded),
        .pipe_req_valid (req_valid),
        .pipe_req_write (req_write),
        .pipe_req_slice (req_slice),
        .pipe_req_addr  (req_addr),
        .pipe_req_wdata (req_wdata),
        .pipe_rsp_valid (rsp_valid),
        .pipe_rsp_error (rsp_error),
        .pipe_rsp_rdata (rsp_rdata),
        .evt_pop        (host_pop),
        .evt_ready      (head_valid),
        .evt_word       (head_word)
    );

    irq_ctrl u_irq_ctrl (
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_sync_n),
        .event_level    (head_valid),
        .overflow_level (pipe_changed_any),
        .alarm_up       (alarm_up),
        .drop_gray      (drop_gray),
        .status_write   (status_write),
        .status_clear   (status_clear),
        .enable_write   (enable_write),
        .enable_value   (enable_value),
        .irq_status     (irq_status),
        .irq_enable     (irq_enable),
        .drop_count     (drop_count),
        .irq            (irq)
    );

    cfg_loader u_cfg_loader (
        .clk           (clk),
        .rst_n         (loader_rst_n),
        .axi_in_reset  (axi_in_reset),
        .axi_edge      (axi_edge),
        .write_valid   (cfg_write),
        .write_index   (cfg_index),
        .profile_entry (profile_entry),
        .profile_exit  (profile_exit),
        .aging_period  (aging_period),
        .cfg_valid     (cfg_valid),
        .cfg_profile   (cfg_profile),
        .cfg_entry     (cfg_entry),
        .cfg_exit      (cfg_exit),
        .cfg_loaded    (cfg_loaded),
        .loaded        (profiles_loaded),
        .aging_load    (aging_load),
        .aging_value   (aging_value)
    );

    aging_timer u_aging_timer (
        .clk          (clk),
        .rst_n        (timer_rst_n),
        .load         (aging_load),
        .load_value   (aging_value),
        .tick         (aging_tick)
    );

    event_collector u_event_collector (
        .clk        (clk),
        .rst_n      (collector_rst_n),
        .scan_en    (scan_en),
        .enable     (pipe_init_done),
        .pending    (evt_pending),
        .pop_valid  (pop_valid),
        .pop_slice  (pop_slice),
        .evt_valid  (evt_valid),
        .evt_slice  (evt_slice),
        .evt_data   (evt_data),
        .host_pop   (host_pop),
        .head_valid (head_valid),
        .head_word  (head_word)
    );

    // framer alarms
    alarm_cdc u_alarm_cdc (
        .alarm_clk        (alarm_clk),
        .alarm_rst_pre_n  (alarm_pre_n),
        .alarm_rst_n      (alarm_sync_n),
        .fr_alarm_valid   (fr_alarm_valid),
        .fr_alarm_circuit (fr_alarm_circuit),
        .fr_alarm_status  (fr_alarm_status),
        .drop_gray        (drop_gray),
        .alarm_up         (alarm_up),
        .clk              (clk),
        .rst_pre_n        (core_pre_n),
        .rst_n            (crossing_rst_n),
        .upd_valid        (upd_valid),
        .upd_circuit      (upd_circuit),
        .upd_status       (upd_status)
    );

    // pipelines along the south strip
    logic [7:0]   slice_rst_pre_n;
    logic [7:0]   slice_rst_n;
    logic [7:0]   slice_req_valid;
    logic [7:0]   slice_req_write;
    logic [111:0] slice_req_addr;
    logic [255:0] slice_req_wdata;
    logic [7:0]   slice_rsp_valid;
    logic [7:0]   slice_rsp_error;
    logic [255:0] slice_rsp_rdata;
    logic [7:0]   slice_cfg_valid;
    logic [23:0]  slice_cfg_profile;
    logic [55:0]  slice_cfg_entry;
    logic [55:0]  slice_cfg_exit;
    logic [7:0]   slice_cfg_loaded;
    logic [63:0]  slice_aging_tick;
    logic [7:0]   slice_alarm_valid;
    logic [71:0]  slice_alarm_circuit;
    logic [31:0]  slice_alarm_status;
    logic [7:0]   slice_evt_pop;
    logic [7:0]   slice_evt_valid;
    logic [159:0] slice_evt_data;
    logic [7:0]   slice_evt_pending;
    logic [7:0]   slice_init_done;
    logic [7:0]   slice_changed_any;

    host_pipe u_host_pipe (
        .clk               (clk),
        .rst_pre_n         (core_pre_n),
        .rst_n             (core_rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_slice         (req_slice),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .rsp_valid         (rsp_valid),
        .rsp_error         (rsp_error),
        .rsp_rdata         (rsp_rdata),
        .cfg_valid         (cfg_valid),
        .cfg_profile       (cfg_profile),
        .cfg_entry         (cfg_entry),
        .cfg_exit          (cfg_exit),
        .cfg_loaded        (cfg_loaded),
        .aging_tick        (aging_tick),
        .pop_valid         (pop_valid),
        .pop_slice         (pop_slice),
        .evt_valid         (evt_valid),
        .evt_slice         (evt_slice),
        .evt_data          (evt_data),
        .evt_pending       (evt_pending),
        .init_done         (pipe_init_done),
        .changed_any       (pipe_changed_any),
        .stage_rst_n       (stage_rst_n),
        .slice_rst_pre_n   (slice_rst_pre_n),
        .slice_rst_n       (slice_rst_n),
        .slice_req_valid   (slice_req_valid),
        .slice_req_write   (slice_req_write),
        .slice_req_addr    (slice_req_addr),
        .slice_req_wdata   (slice_req_wdata),
        .slice_cfg_valid   (slice_cfg_valid),
        .slice_cfg_profile (slice_cfg_profile),
        .slice_cfg_entry   (slice_cfg_entry),
        .slice_cfg_exit    (slice_cfg_exit),
        .slice_cfg_loaded  (slice_cfg_loaded),
        .slice_aging_tick  (slice_aging_tick),
        .slice_evt_pop     (slice_evt_pop),
        .slice_rsp_valid   (slice_rsp_valid),
        .slice_rsp_error   (slice_rsp_error),
        .slice_rsp_rdata   (slice_rsp_rdata),
        .slice_evt_valid   (slice_evt_valid),
        .slice_evt_data    (slice_evt_data),
        .slice_evt_pending (slice_evt_pending),
        .slice_init_done   (slice_init_done),
        .slice_changed_any (slice_changed_any)
    );

    alarm_pipe u_alarm_pipe (
        .clk                 (clk),
        .rst_n               (alarm_pipe_rst_n),
        .stage_rst_n         (stage_rst_n),
        .upd_valid           (upd_valid),
        .upd_circuit         (upd_circuit),
        .upd_status          (upd_status),
        .slice_alarm_valid   (slice_alarm_valid),
        .slice_alarm_circuit (slice_alarm_circuit),
        .slice_alarm_status  (slice_alarm_status)
    );

    // The top's own chains (32 to 35) are stitched after the floorplan.
    assign scan_out[35:32] = 4'd0;

    // slices, west to east
    oam_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_rst_n[0]),
        .rst_pre_n       (slice_rst_pre_n[0]),
        .pkt_desc_valid  (pkt_desc_valid[0]),
        .pkt_desc_ready  (pkt_desc_ready[0]),
        .pkt_desc_data   (pkt_desc_data[63:0]),
        .pkt_cwreq_valid (pkt_cwreq_valid[0]),
        .pkt_cwreq_ready (pkt_cwreq_ready[0]),
        .pkt_cwreq_data  (pkt_cwreq_data[15:0]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[0]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[31:0]),
        .fr_cmd_valid    (fr_cmd_valid[0]),
        .fr_cmd_ready    (fr_cmd_ready[0]),
        .fr_cmd_data     (fr_cmd_data[15:0]),
        .host_req_valid  (slice_req_valid[0]),
        .host_req_write  (slice_req_write[0]),
        .host_req_addr   (slice_req_addr[13:0]),
        .host_req_wdata  (slice_req_wdata[31:0]),
        .host_rsp_valid  (slice_rsp_valid[0]),
        .host_rsp_error  (slice_rsp_error[0]),
        .host_rsp_rdata  (slice_rsp_rdata[31:0]),
        .cfg_valid       (slice_cfg_valid[0]),
        .cfg_profile     (slice_cfg_profile[2:0]),
        .cfg_entry       (slice_cfg_entry[6:0]),
        .cfg_exit        (slice_cfg_exit[6:0]),
        .cfg_loaded      (slice_cfg_loaded[0]),
        .aging_tick      (slice_aging_tick[7:0]),
        .alarm_valid     (slice_alarm_valid[0]),
        .alarm_circuit   (slice_alarm_circuit[8:0]),
        .alarm_status    (slice_alarm_status[3:0]),
        .evt_pop         (slice_evt_pop[0]),
        .evt_out_valid   (slice_evt_valid[0]),
        .evt_out_data    (slice_evt_data[19:0]),
        .evt_pending     (slice_evt_pending[0]),
        .init_done       (slice_init_done[0]),
        .changed_any     (slice_changed_any[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    oam_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_rst_n[1]),
        .rst_pre_n       (slice_rst_pre_n[1]),
        .pkt_desc_valid  (pkt_desc_valid[1]),
        .pkt_desc_ready  (pkt_desc_ready[1]),
        .pkt_desc_data   (pkt_desc_data[127:64]),
        .pkt_cwreq_valid (pkt_cwreq_valid[1]),
        .pkt_cwreq_ready (pkt_cwreq_ready[1]),
        .pkt_cwreq_data  (pkt_cwreq_data[31:16]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[1]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[63:32]),
        .fr_cmd_valid    (fr_cmd_valid[1]),
        .fr_cmd_ready    (fr_cmd_ready[1]),
        .fr_cmd_data     (fr_cmd_data[31:16]),
        .host_req_valid  (slice_req_valid[1]),
        .host_req_write  (slice_req_write[1]),
        .host_req_addr   (slice_req_addr[27:14]),
        .host_req_wdata  (slice_req_wdata[63:32]),
        .host_rsp_valid  (slice_rsp_valid[1]),
        .host_rsp_error  (slice_rsp_error[1]),
        .host_rsp_rdata  (slice_rsp_rdata[63:32]),
        .cfg_valid       (slice_cfg_valid[1]),
        .cfg_profile     (slice_cfg_profile[5:3]),
        .cfg_entry       (slice_cfg_entry[13:7]),
        .cfg_exit        (slice_cfg_exit[13:7]),
        .cfg_loaded      (slice_cfg_loaded[1]),
        .aging_tick      (slice_aging_tick[15:8]),
        .alarm_valid     (slice_alarm_valid[1]),
        .alarm_circuit   (slice_alarm_circuit[17:9]),
        .alarm_status    (slice_alarm_status[7:4]),
        .evt_pop         (slice_evt_pop[1]),
        .evt_out_valid   (slice_evt_valid[1]),
        .evt_out_data    (slice_evt_data[39:20]),
        .evt_pending     (slice_evt_pending[1]),
        .init_done       (slice_init_done[1]),
        .changed_any     (slice_changed_any[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    oam_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_rst_n[2]),
        .rst_pre_n       (slice_rst_pre_n[2]),
        .pkt_desc_valid  (pkt_desc_valid[2]),
        .pkt_desc_ready  (pkt_desc_ready[2]),
        .pkt_desc_data   (pkt_desc_data[191:128]),
        .pkt_cwreq_valid (pkt_cwreq_valid[2]),
        .pkt_cwreq_ready (pkt_cwreq_ready[2]),
        .pkt_cwreq_data  (pkt_cwreq_data[47:32]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[2]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[95:64]),
        .fr_cmd_valid    (fr_cmd_valid[2]),
        .fr_cmd_ready    (fr_cmd_ready[2]),
        .fr_cmd_data     (fr_cmd_data[47:32]),
        .host_req_valid  (slice_req_valid[2]),
        .host_req_write  (slice_req_write[2]),
        .host_req_addr   (slice_req_addr[41:28]),
        .host_req_wdata  (slice_req_wdata[95:64]),
        .host_rsp_valid  (slice_rsp_valid[2]),
        .host_rsp_error  (slice_rsp_error[2]),
        .host_rsp_rdata  (slice_rsp_rdata[95:64]),
        .cfg_valid       (slice_cfg_valid[2]),
        .cfg_profile     (slice_cfg_profile[8:6]),
        .cfg_entry       (slice_cfg_entry[20:14]),
        .cfg_exit        (slice_cfg_exit[20:14]),
        .cfg_loaded      (slice_cfg_loaded[2]),
        .aging_tick      (slice_aging_tick[23:16]),
        .alarm_valid     (slice_alarm_valid[2]),
        .alarm_circuit   (slice_alarm_circuit[26:18]),
        .alarm_status    (slice_alarm_status[11:8]),
        .evt_pop         (slice_evt_pop[2]),
        .evt_out_valid   (slice_evt_valid[2]),
        .evt_out_data    (slice_evt_data[59:40]),
        .evt_pending     (slice_evt_pending[2]),
        .init_done       (slice_init_done[2]),
        .changed_any     (slice_changed_any[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    oam_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_rst_n[3]),
        .rst_pre_n       (slice_rst_pre_n[3]),
        .pkt_desc_valid  (pkt_desc_valid[3]),
        .pkt_desc_ready  (pkt_desc_ready[3]),
        .pkt_desc_data   (pkt_desc_data[255:192]),
        .pkt_cwreq_valid (pkt_cwreq_valid[3]),
        .pkt_cwreq_ready (pkt_cwreq_ready[3]),
        .pkt_cwreq_data  (pkt_cwreq_data[63:48]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[3]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[127:96]),
        .fr_cmd_valid    (fr_cmd_valid[3]),
        .fr_cmd_ready    (fr_cmd_ready[3]),
        .fr_cmd_data     (fr_cmd_data[63:48]),
        .host_req_valid  (slice_req_valid[3]),
        .host_req_write  (slice_req_write[3]),
        .host_req_addr   (slice_req_addr[55:42]),
        .host_req_wdata  (slice_req_wdata[127:96]),
        .host_rsp_valid  (slice_rsp_valid[3]),
        .host_rsp_error  (slice_rsp_error[3]),
        .host_rsp_rdata  (slice_rsp_rdata[127:96]),
        .cfg_valid       (slice_cfg_valid[3]),
        .cfg_profile     (slice_cfg_profile[11:9]),
        .cfg_entry       (slice_cfg_entry[27:21]),
        .cfg_exit        (slice_cfg_exit[27:21]),
        .cfg_loaded      (slice_cfg_loaded[3]),
        .aging_tick      (slice_aging_tick[31:24]),
        .alarm_valid     (slice_alarm_valid[3]),
        .alarm_circuit   (slice_alarm_circuit[35:27]),
        .alarm_status    (slice_alarm_status[15:12]),
        .evt_pop         (slice_evt_pop[3]),
        .evt_out_valid   (slice_evt_valid[3]),
        .evt_out_data    (slice_evt_data[79:60]),
        .evt_pending     (slice_evt_pending[3]),
        .init_done       (slice_init_done[3]),
        .changed_any     (slice_changed_any[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    oam_slice u_slice4 (
        .clk             (clk),
        .rst_n           (slice_rst_n[4]),
        .rst_pre_n       (slice_rst_pre_n[4]),
        .pkt_desc_valid  (pkt_desc_valid[4]),
        .pkt_desc_ready  (pkt_desc_ready[4]),
        .pkt_desc_data   (pkt_desc_data[319:256]),
        .pkt_cwreq_valid (pkt_cwreq_valid[4]),
        .pkt_cwreq_ready (pkt_cwreq_ready[4]),
        .pkt_cwreq_data  (pkt_cwreq_data[79:64]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[4]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[159:128]),
        .fr_cmd_valid    (fr_cmd_valid[4]),
        .fr_cmd_ready    (fr_cmd_ready[4]),
        .fr_cmd_data     (fr_cmd_data[79:64]),
        .host_req_valid  (slice_req_valid[4]),
        .host_req_write  (slice_req_write[4]),
        .host_req_addr   (slice_req_addr[69:56]),
        .host_req_wdata  (slice_req_wdata[159:128]),
        .host_rsp_valid  (slice_rsp_valid[4]),
        .host_rsp_error  (slice_rsp_error[4]),
        .host_rsp_rdata  (slice_rsp_rdata[159:128]),
        .cfg_valid       (slice_cfg_valid[4]),
        .cfg_profile     (slice_cfg_profile[14:12]),
        .cfg_entry       (slice_cfg_entry[34:28]),
        .cfg_exit        (slice_cfg_exit[34:28]),
        .cfg_loaded      (slice_cfg_loaded[4]),
        .aging_tick      (slice_aging_tick[39:32]),
        .alarm_valid     (slice_alarm_valid[4]),
        .alarm_circuit   (slice_alarm_circuit[44:36]),
        .alarm_status    (slice_alarm_status[19:16]),
        .evt_pop         (slice_evt_pop[4]),
        .evt_out_valid   (slice_evt_valid[4]),
        .evt_out_data    (slice_evt_data[99:80]),
        .evt_pending     (slice_evt_pending[4]),
        .init_done       (slice_init_done[4]),
        .changed_any     (slice_changed_any[4]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16])
    );

    oam_slice u_slice5 (
        .clk             (clk),
        .rst_n           (slice_rst_n[5]),
        .rst_pre_n       (slice_rst_pre_n[5]),
        .pkt_desc_valid  (pkt_desc_valid[5]),
        .pkt_desc_ready  (pkt_desc_ready[5]),
        .pkt_desc_data   (pkt_desc_data[383:320]),
        .pkt_cwreq_valid (pkt_cwreq_valid[5]),
        .pkt_cwreq_ready (pkt_cwreq_ready[5]),
        .pkt_cwreq_data  (pkt_cwreq_data[95:80]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[5]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[191:160]),
        .fr_cmd_valid    (fr_cmd_valid[5]),
        .fr_cmd_ready    (fr_cmd_ready[5]),
        .fr_cmd_data     (fr_cmd_data[95:80]),
        .host_req_valid  (slice_req_valid[5]),
        .host_req_write  (slice_req_write[5]),
        .host_req_addr   (slice_req_addr[83:70]),
        .host_req_wdata  (slice_req_wdata[191:160]),
        .host_rsp_valid  (slice_rsp_valid[5]),
        .host_rsp_error  (slice_rsp_error[5]),
        .host_rsp_rdata  (slice_rsp_rdata[191:160]),
        .cfg_valid       (slice_cfg_valid[5]),
        .cfg_profile     (slice_cfg_profile[17:15]),
        .cfg_entry       (slice_cfg_entry[41:35]),
        .cfg_exit        (slice_cfg_exit[41:35]),
        .cfg_loaded      (slice_cfg_loaded[5]),
        .aging_tick      (slice_aging_tick[47:40]),
        .alarm_valid     (slice_alarm_valid[5]),
        .alarm_circuit   (slice_alarm_circuit[53:45]),
        .alarm_status    (slice_alarm_status[23:20]),
        .evt_pop         (slice_evt_pop[5]),
        .evt_out_valid   (slice_evt_valid[5]),
        .evt_out_data    (slice_evt_data[119:100]),
        .evt_pending     (slice_evt_pending[5]),
        .init_done       (slice_init_done[5]),
        .changed_any     (slice_changed_any[5]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20])
    );

    oam_slice u_slice6 (
        .clk             (clk),
        .rst_n           (slice_rst_n[6]),
        .rst_pre_n       (slice_rst_pre_n[6]),
        .pkt_desc_valid  (pkt_desc_valid[6]),
        .pkt_desc_ready  (pkt_desc_ready[6]),
        .pkt_desc_data   (pkt_desc_data[447:384]),
        .pkt_cwreq_valid (pkt_cwreq_valid[6]),
        .pkt_cwreq_ready (pkt_cwreq_ready[6]),
        .pkt_cwreq_data  (pkt_cwreq_data[111:96]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[6]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[223:192]),
        .fr_cmd_valid    (fr_cmd_valid[6]),
        .fr_cmd_ready    (fr_cmd_ready[6]),
        .fr_cmd_data     (fr_cmd_data[111:96]),
        .host_req_valid  (slice_req_valid[6]),
        .host_req_write  (slice_req_write[6]),
        .host_req_addr   (slice_req_addr[97:84]),
        .host_req_wdata  (slice_req_wdata[223:192]),
        .host_rsp_valid  (slice_rsp_valid[6]),
        .host_rsp_error  (slice_rsp_error[6]),
        .host_rsp_rdata  (slice_rsp_rdata[223:192]),
        .cfg_valid       (slice_cfg_valid[6]),
        .cfg_profile     (slice_cfg_profile[20:18]),
        .cfg_entry       (slice_cfg_entry[48:42]),
        .cfg_exit        (slice_cfg_exit[48:42]),
        .cfg_loaded      (slice_cfg_loaded[6]),
        .aging_tick      (slice_aging_tick[55:48]),
        .alarm_valid     (slice_alarm_valid[6]),
        .alarm_circuit   (slice_alarm_circuit[62:54]),
        .alarm_status    (slice_alarm_status[27:24]),
        .evt_pop         (slice_evt_pop[6]),
        .evt_out_valid   (slice_evt_valid[6]),
        .evt_out_data    (slice_evt_data[139:120]),
        .evt_pending     (slice_evt_pending[6]),
        .init_done       (slice_init_done[6]),
        .changed_any     (slice_changed_any[6]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24])
    );

    oam_slice u_slice7 (
        .clk             (clk),
        .rst_n           (slice_rst_n[7]),
        .rst_pre_n       (slice_rst_pre_n[7]),
        .pkt_desc_valid  (pkt_desc_valid[7]),
        .pkt_desc_ready  (pkt_desc_ready[7]),
        .pkt_desc_data   (pkt_desc_data[511:448]),
        .pkt_cwreq_valid (pkt_cwreq_valid[7]),
        .pkt_cwreq_ready (pkt_cwreq_ready[7]),
        .pkt_cwreq_data  (pkt_cwreq_data[127:112]),
        .pkt_cwrsp_valid (pkt_cwrsp_valid[7]),
        .pkt_cwrsp_word  (pkt_cwrsp_word[255:224]),
        .fr_cmd_valid    (fr_cmd_valid[7]),
        .fr_cmd_ready    (fr_cmd_ready[7]),
        .fr_cmd_data     (fr_cmd_data[127:112]),
        .host_req_valid  (slice_req_valid[7]),
        .host_req_write  (slice_req_write[7]),
        .host_req_addr   (slice_req_addr[111:98]),
        .host_req_wdata  (slice_req_wdata[255:224]),
        .host_rsp_valid  (slice_rsp_valid[7]),
        .host_rsp_error  (slice_rsp_error[7]),
        .host_rsp_rdata  (slice_rsp_rdata[255:224]),
        .cfg_valid       (slice_cfg_valid[7]),
        .cfg_profile     (slice_cfg_profile[23:21]),
        .cfg_entry       (slice_cfg_entry[55:49]),
        .cfg_exit        (slice_cfg_exit[55:49]),
        .cfg_loaded      (slice_cfg_loaded[7]),
        .aging_tick      (slice_aging_tick[63:56]),
        .alarm_valid     (slice_alarm_valid[7]),
        .alarm_circuit   (slice_alarm_circuit[71:63]),
        .alarm_status    (slice_alarm_status[31:28]),
        .evt_pop         (slice_evt_pop[7]),
        .evt_out_valid   (slice_evt_valid[7]),
        .evt_out_data    (slice_evt_data[159:140]),
        .evt_pending     (slice_evt_pending[7]),
        .init_done       (slice_init_done[7]),
        .changed_any     (slice_changed_any[7]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28])
    );

endmodule
