`timescale 1ns/1ps

module nightjar_oam_tb;
  import oam_tb_pkg::*;

  // Ports of the block

  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic alarm_clk;
  logic alarm_rst_n;

  logic [7:0]   pkt_desc_valid;
  logic [7:0]   pkt_desc_ready;
  logic [511:0] pkt_desc_data;
  logic [7:0]   pkt_cwreq_valid;
  logic [7:0]   pkt_cwreq_ready;
  logic [127:0] pkt_cwreq_data;
  logic [7:0]   pkt_cwrsp_valid;
  logic [255:0] pkt_cwrsp_word;
  logic [7:0]   fr_cmd_valid;
  logic [7:0]   fr_cmd_ready;
  logic [127:0] fr_cmd_data;
  logic         fr_alarm_valid;
  logic [11:0]  fr_alarm_circuit;
  logic [3:0]   fr_alarm_status;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  nightjar_oam dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .alarm_clk        (alarm_clk),
    .alarm_rst_n      (alarm_rst_n),
    .pkt_desc_valid   (pkt_desc_valid),
    .pkt_desc_ready   (pkt_desc_ready),
    .pkt_desc_data    (pkt_desc_data),
    .pkt_cwreq_valid  (pkt_cwreq_valid),
    .pkt_cwreq_ready  (pkt_cwreq_ready),
    .pkt_cwreq_data   (pkt_cwreq_data),
    .pkt_cwrsp_valid  (pkt_cwrsp_valid),
    .pkt_cwrsp_word   (pkt_cwrsp_word),
    .fr_cmd_valid     (fr_cmd_valid),
    .fr_cmd_ready     (fr_cmd_ready),
    .fr_cmd_data      (fr_cmd_data),
    .fr_alarm_valid   (fr_alarm_valid),
    .fr_alarm_circuit (fr_alarm_circuit),
    .fr_alarm_status  (fr_alarm_status),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Slice port agents

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    oam_slice_agent #(.SLICE(s)) u_agent (
      .clk         (clk),
      .desc_valid  (pkt_desc_valid[s]),
      .desc_ready  (pkt_desc_ready[s]),
      .desc_data   (pkt_desc_data[s*64 +: 64]),
      .cwreq_valid (pkt_cwreq_valid[s]),
      .cwreq_ready (pkt_cwreq_ready[s]),
      .cwreq_data  (pkt_cwreq_data[s*16 +: 16]),
      .cwrsp_valid (pkt_cwrsp_valid[s]),
      .cwrsp_word  (pkt_cwrsp_word[s*32 +: 32]),
      .cmd_valid   (fr_cmd_valid[s]),
      .cmd_ready   (fr_cmd_ready[s]),
      .cmd_data    (fr_cmd_data[s*16 +: 16])
    );
  end

  // Run settings

  string test;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real alarm_phase_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "sequence";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    void'($urandom(seed));
    clk_high_ns = $ceil(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    alarm_phase_ns = ((seed * 7919) % 3200) / 1000.0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    quiet_fail = $test$plusargs("quiet_fail");
    if (!$value$plusargs("trace_gc=%d", trace_gc))
      trace_gc = -1;
  end

  // Clocks and the bench copies of the reset synchronizers

  longint irq_quiet_from;
  bit [2:0] core_sync;
  bit [2:0] axi_sync;
  bit core_low_prev;
  bit axi_low_prev;
  bit axi_must_low;
  bit axi_checks_on;
  bit axi_phase;

  initial begin
    clk = 0;
    axi_clk = 0;
    core_sync = 0;
    axi_sync = 0;
    core_low_prev = 1;
    axi_low_prev = 1;
    axi_phase = 1;
    cycle = 0;
    axi_cycle = 0;
    #1;
    forever begin
      #(clk_low_ns);
      core_must_low = !(core_sync[1] && core_sync[2]);
      core_force_low = core_low_history[9];
      core_low_history = {core_low_history[8:0], core_must_low};
      if (core_must_low && !core_low_prev)
        core_logic_reset();
      core_low_prev = core_must_low;
      core_sync = {core_sync[1:0], rst_n};
      cycle++;
      if (axi_phase) begin
        axi_must_low = !(axi_sync[1] && axi_sync[2]);
        if (axi_must_low && !axi_low_prev) begin
          model_host_reset(cycle);
          irq_quiet_from = axi_cycle + 4;
        end
        axi_low_prev = axi_must_low;
        axi_sync = {axi_sync[1:0], axi_rst_n};
        axi_cycle++;
      end
      clk = 1;
      axi_clk = axi_phase;
      #(clk_high_ns);
      clk = 0;
      axi_phase = !axi_phase;
    end
  end

  initial begin
    alarm_clk = 0;
    #(1.0 + alarm_phase_ns);
    forever begin
      alarm_clk = 1;
      #1.608;
      alarm_clk = 0;
      #1.607;
    end
  end

  // Resets

  int core_resets;
  int axi_resets;
  int alarm_resets;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint axi_fall_cycle;
  int resets_active;

  function automatic void core_logic_reset();
    model_core_reset(cycle);
    drops_lo = 0;
  endfunction

  function automatic void loss_begin();
    resets_active++;
    loss_from = cycle - ALARM_LATENCY;
    loss_until = 64'h7FFF_FFFF_FFFF;
    fr_mark_lost(loss_from);
  endfunction

  function automatic void loss_end(longint settle);
    resets_active--;
    if (resets_active == 0)
      loss_until = cycle + settle;
  endfunction

  task automatic core_reset_fall();
    rst_n = 0;
    core_rst_level = 0;
    core_resets++;
    core_running = 0;
    core_fall_cycle = cycle;
    core_fall_edge = cycle + 1;
    ready_watch = 1;
    ready_first_t = -1;
    loss_begin();
  endtask

  // The readies may still be high until the force reaches the slices.
  always @(posedge clk)
    if (ready_watch && ready_first_t < 0 && cycle >= core_fall_edge + 12
        && ((|pkt_desc_ready) === 1'b1 || (|pkt_cwreq_ready) === 1'b1))
      ready_first_t = cycle;

  task automatic core_reset_rise();
    rst_n = 1;
    core_rst_level = 1;
    core_rise_cycle = cycle;
    core_rise_edge = cycle + 1;
  endtask

  task automatic axi_reset_fall();
    axi_rst_n = 0;
    axi_resets++;
    axi_fall_cycle = cycle;
  endtask

  task automatic alarm_reset_fall();
    alarm_rst_n = 0;
    alarm_resets++;
    drops_lo = 0;
    drops_hi = 0;
    loss_begin();
  endtask

  task automatic alarm_reset_rise();
    alarm_rst_n = 1;
    loss_end(ALARM_LATENCY);
  endtask

  // Reset pulses start at a random point inside a clock period
  task automatic pulse(input int which, input real length_ns);
    #($urandom_range(1000) / 1000.0 * period_ns + 0.003);
    $display("%s low for %0.3f ns from %0.3f ns (clk cycle %0d)", which == 0 ? "rst_n" : which == 1 ? "axi_rst_n" : "alarm_rst_n",
             length_ns, $realtime, cycle);
    case (which)
      0: begin
        core_reset_fall();
        #(length_ns);
        core_reset_rise();
      end
      1: begin
        axi_reset_fall();
        #(length_ns);
        axi_rst_n = 1;
      end
      default: begin
        alarm_reset_fall();
        #(length_ns);
        alarm_reset_rise();
      end
    endcase
  endtask

  // Host interface master and monitor

  localparam bit [19:0] A_ID = 20'h00000;
  localparam bit [19:0] A_STATUS = 20'h00004;
  localparam bit [19:0] A_IRQ_STATUS = 20'h00008;
  localparam bit [19:0] A_IRQ_ENABLE = 20'h0000C;
  localparam bit [19:0] A_EVENT = 20'h00010;
  localparam bit [19:0] A_ALARM_DROPS = 20'h00014;


  bit axi_busy;
  bit rd_outstanding;
  bit wr_outstanding;
  int bready_delay_max;
  int rready_delay_max;
  longint axi_ops;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;
    axi_busy = 0;
    bready_delay_max = 0;
    rready_delay_max = 0;
  end

  // The master drives its outputs a short skew after the axi_clk edge with
  // blocking assignments. Verilator turns non-blocking assignments in an
  // initial process into blocking ones, which would race the block's flops.
  localparam real SKEW_NS = 0.05;

  task automatic axi_abort(input bit write, input bit [19:0] addr, input bit [31:0] wdata);
    #(SKEW_NS);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    host_lost(write, addr, wdata, cycle);
    axi_busy = 0;
  endtask

  task automatic axi_op(input bit write, input bit [19:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                        output bit [31:0] rdata, output int resp, output bit done);
    int my_resets;
    int my_core_resets;
    bit was_running;
    bit aw_ok;
    bit w_ok;
    int lenient;
    longint wait_start;
    longint accept_axi;
    longint t_a;
    longint t_r;
    int delay;
    done = 0;
    rdata = 0;
    resp = -1;
    axi_busy = 1;
    while (axi_rst_n !== 1'b1)
      @(posedge axi_clk);
    @(posedge axi_clk);
    #(SKEW_NS);
    my_resets = axi_resets;
    my_core_resets = core_resets;
    was_running = core_running;
    wait_start = axi_cycle;
    axi_ops++;
    t_a = cycle;
    accept_axi = axi_cycle;
    if (write) begin
      host_write_start(addr, wdata, strb, cycle);
      if (addr == A_IRQ_ENABLE)
        irq_quiet_from = 64'h7FFF_FFFF_FFFF;
      s_axi_awvalid = 1;
      s_axi_awaddr = addr;
      s_axi_awprot = 3'($urandom_range(7));
      s_axi_wvalid = 1;
      s_axi_wdata = wdata;
      s_axi_wstrb = strb;
      aw_ok = 0;
      w_ok = 0;
      while (!(aw_ok && w_ok)) begin
        @(posedge axi_clk);
        if (axi_resets != my_resets) begin
          axi_abort(1, addr, wdata);
          return;
        end
        if (!aw_ok && s_axi_awready === 1'b1) begin
          aw_ok = 1;
          t_a = cycle;
          accept_axi = axi_cycle;
          wr_outstanding = 1;
        end
        if (!w_ok && s_axi_wready === 1'b1)
          w_ok = 1;
        #(SKEW_NS);
        if (aw_ok)
          s_axi_awvalid = 0;
        if (w_ok)
          s_axi_wvalid = 0;
        if (axi_cycle - wait_start > 6000) begin
          fail($sformatf("write to %05h not accepted in 6000 axi_clk cycles", addr));
          axi_abort(1, addr, wdata);
          return;
        end
      end
      delay = ($urandom_range(3) == 0) ? $urandom_range(bready_delay_max) : 0;
      forever begin
        s_axi_bready = (delay == 0);
        @(posedge axi_clk);
        if (axi_resets != my_resets) begin
          axi_abort(1, addr, wdata);
          return;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready)
          break;
        if (delay > 0)
          delay--;
        #(SKEW_NS);
        // A late response would answer the next request, so the first
        // time-out ends the run.
        if (axi_cycle - accept_axi > 200) begin
          fail($sformatf("write to %05h accepted at clk %0d not answered within 200 axi_clk cycles", addr, t_a));
          finish_run();
        end
      end
      resp = s_axi_bresp;
      t_r = cycle;
      #(SKEW_NS);
      wr_outstanding = 0;
      s_axi_bready = 0;
      lenient = (core_resets != my_core_resets) ? 2 : (!was_running || !core_running) ? 1 : 0;
      host_write_done(addr, wdata, strb, resp, t_a, t_r, lenient);
      if (addr == A_IRQ_ENABLE)
        irq_quiet_from = axi_cycle + 4;
    end else begin
      s_axi_arvalid = 1;
      s_axi_araddr = addr;
      s_axi_arprot = 3'($urandom_range(7));
      forever begin
        @(posedge axi_clk);
        if (axi_resets != my_resets) begin
          axi_abort(0, addr, 0);
          return;
        end
        if (s_axi_arready === 1'b1)
          break;
        if (axi_cycle - wait_start > 6000) begin
          fail($sformatf("read of %05h not accepted in 6000 axi_clk cycles", addr));
          axi_abort(0, addr, 0);
          return;
        end
      end
      t_a = cycle;
      accept_axi = axi_cycle;
      rd_outstanding = 1;
      #(SKEW_NS);
      s_axi_arvalid = 0;
      delay = ($urandom_range(3) == 0) ? $urandom_range(rready_delay_max) : 0;
      forever begin
        s_axi_rready = (delay == 0);
        @(posedge axi_clk);
        if (axi_resets != my_resets) begin
          axi_abort(0, addr, 0);
          return;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
          break;
        if (delay > 0)
          delay--;
        #(SKEW_NS);
        // ends the run, as for writes
        if (axi_cycle - accept_axi > 200) begin
          fail($sformatf("read of %05h accepted at clk %0d not answered within 200 axi_clk cycles", addr, t_a));
          finish_run();
        end
      end
      rdata = s_axi_rdata;
      resp = s_axi_rresp;
      t_r = cycle;
      #(SKEW_NS);
      rd_outstanding = 0;
      s_axi_rready = 0;
      lenient = (core_resets != my_core_resets) ? 2 : (!was_running || !core_running) ? 1 : 0;
      host_read_done(addr, rdata, resp, t_a, t_r, lenient);
    end
    done = 1;
    axi_busy = 0;
  endtask

  // All host accesses go through one server process, so that the callers
  // stay small. Verilator inlines every task with timing at each call.
  typedef struct {
    bit write;
    bit [19:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
  } host_req_t;

  host_req_t host_q[$];
  event host_kick;
  event host_step;
  int host_posted;
  int host_finished;
  bit [31:0] host_rdata[int];
  int host_rresp[int];
  bit host_rdone[int];

  initial begin : host_server
    host_req_t req;
    bit [31:0] data;
    int resp;
    bit done;
    host_posted = 0;
    host_finished = 0;
    forever begin
      while (host_q.size() == 0)
        @(host_kick);
      req = host_q.pop_front();
      axi_op(req.write, req.addr, req.data, req.strb, data, resp, done);
      host_finished++;
      host_rdata[host_finished] = data;
      host_rresp[host_finished] = resp;
      host_rdone[host_finished] = done;
      -> host_step;
    end
  end

  function automatic int host_post(bit write, bit [19:0] addr, bit [31:0] data, bit [3:0] strb);
    host_req_t req;
    req.write = write;
    req.addr = addr;
    req.data = data;
    req.strb = strb;
    host_q.push_back(req);
    host_posted++;
    -> host_kick;
    return host_posted;
  endfunction

  task automatic host_access(input bit write, input bit [19:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                             output bit [31:0] data, output int resp, output bit done);
    int id;
    id = host_post(write, addr, wdata, strb);
    while (host_finished < id)
      @(host_step);
    data = host_rdata[id];
    resp = host_rresp[id];
    done = host_rdone[id];
    host_rdata.delete(id);
    host_rresp.delete(id);
    host_rdone.delete(id);
  endtask

  task automatic rd(input bit [19:0] addr, output bit [31:0] data);
    int resp;
    bit done;
    host_access(0, addr, 0, 4'hF, data, resp, done);
  endtask

  task automatic wr(input bit [19:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    int resp;
    bit done;
    host_access(1, addr, data, 4'hF, unused, resp, done);
  endtask

  task automatic wr_strb(input bit [19:0] addr, input bit [31:0] data, input bit [3:0] strb);
    bit [31:0] unused;
    int resp;
    bit done;
    host_access(1, addr, data, strb, unused, resp, done);
  endtask

  function automatic bit host_idle();
    return host_q.size() == 0 && !axi_busy;
  endfunction

  // host interface checks
  bit prev_rvalid;
  bit prev_rready;
  bit [33:0] prev_r;
  bit prev_bvalid;
  bit prev_bready;
  bit [1:0] prev_b;
  int axi_low_samples;

  always @(posedge axi_clk) begin
    if (axi_checks_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("host interface valid, ready or irq unknown");
      if (axi_must_low && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
                           || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
        fail($sformatf("host interface ready or valid high (aw %b w %b ar %b b %b r %b) while its reset synchronizer holds them low",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (!axi_must_low) begin
        if (s_axi_rvalid === 1'b1 && !rd_outstanding)
          fail("RVALID with no read outstanding");
        if (s_axi_bvalid === 1'b1 && !wr_outstanding)
          fail("BVALID with no write outstanding");
        if (prev_rvalid && !prev_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== prev_r))
          fail("RVALID fell or read data changed prior RREADY");
        if (prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_b))
          fail("BVALID fell or BRESP changed prior BREADY");
      end
      if (irq === 1'b1 && irq_enable == 0 && axi_cycle > irq_quiet_from)
        fail($sformatf("irq high while IRQ_ENABLE is 0 or the host interface is in reset (sample %0d of the reset, %0d axi_clk cycles after the enable was written)",
                       axi_low_samples, axi_cycle - irq_quiet_from + 4));
      if (rst_n === 1'b0 && cycle - core_fall_cycle > 16) begin
        if (s_axi_arvalid && s_axi_arready === 1'b1 && core_address(s_axi_araddr))
          fail($sformatf("read of core address %05h accepted during the core reset", s_axi_araddr));
        if (s_axi_awvalid && s_axi_awready === 1'b1 && core_address(s_axi_awaddr))
          fail($sformatf("write of core address %05h accepted during the core reset", s_axi_awaddr));
      end
    end
    axi_low_samples = axi_must_low ? axi_low_samples + 1 : 0;
    if (axi_must_low) begin
      rd_outstanding = 0;
      wr_outstanding = 0;
    end
    prev_rvalid = s_axi_rvalid === 1'b1 && !axi_must_low;
    prev_rready = s_axi_rready;
    prev_r = {s_axi_rresp, s_axi_rdata};
    prev_bvalid = s_axi_bvalid === 1'b1 && !axi_must_low;
    prev_bready = s_axi_bready;
    prev_b = s_axi_bresp;
  end

  // Framer alarm source

  typedef struct {
    int gc;
    bit [3:0] status;
    bit burst;
  } alarm_item_t;

  alarm_item_t alarm_items[$];
  int fr_scan_list[$];
  bit fr_scan_on;
  int fr_scan_next;
  int alarm_spacing;
  int alarm_since;
  longint alarm_sent;
  longint scan_rounds;

  initial begin
    fr_alarm_valid = 0;
    fr_alarm_circuit = 0;
    fr_alarm_status = 0;
    fr_scan_on = 0;
    fr_scan_next = 0;
    alarm_spacing = 4;
    alarm_since = 0;
  end

  always @(posedge alarm_clk) begin
    alarm_item_t item;
    bit send;
    fr_alarm_valid <= 0;
    alarm_since++;
    send = 0;
    if (alarm_items.size() > 0 && (alarm_since >= alarm_spacing || alarm_items[0].burst)) begin
      item = alarm_items.pop_front();
      send = 1;
    end else if (fr_scan_on && fr_scan_list.size() > 0 && alarm_since >= 4) begin
      if (fr_scan_next >= fr_scan_list.size()) begin
        fr_scan_next = 0;
        scan_rounds++;
      end
      item.gc = fr_scan_list[fr_scan_next];
      item.status = fr_truth[item.gc];
      item.burst = 0;
      fr_scan_next++;
      send = 1;
    end
    if (send) begin
      fr_alarm_valid <= 1;
      fr_alarm_circuit <= 12'(item.gc);
      fr_alarm_status <= item.status;
      fr_sent(item.gc, item.status, cycle, item.burst);
      alarm_since = 0;
      alarm_sent++;
    end
  end

  function automatic void fr_watch(int gc);
    foreach (fr_scan_list[i])
      if (fr_scan_list[i] == gc)
        return;
    fr_scan_list.push_back(gc);
  endfunction

  // New framer status, sent at once and then repeated by the scan
  function automatic void fr_set(int gc, bit [3:0] status);
    alarm_item_t item;
    fr_truth[gc] = status;
    item.gc = gc;
    item.status = status;
    item.burst = 0;
    alarm_items.push_back(item);
    fr_watch(gc);
  endfunction

  task automatic fr_wait_sent();
    while (alarm_items.size() > 0)
      @(posedge alarm_clk);
    repeat (8) @(posedge alarm_clk);
  endtask

  // One whole round of the framer scan after the call
  task automatic fr_wait_scan();
    longint start;
    while (cycle <= loss_until)
      @(posedge clk);
    start = scan_rounds;
    while (scan_rounds < start + 2)
      @(posedge alarm_clk);
    repeat (ALARM_LATENCY) @(posedge clk);
  endtask

  // Addresses

  function automatic bit [19:0] a_word(int gc, int word);
    return {1'b1, 3'(gc / CIRCUITS), 1'b0, 9'(gc % CIRCUITS), 4'(word), 2'b00};
  endfunction

  function automatic bit [19:0] a_rx(int gc);
    return a_word(gc, 0);
  endfunction

  function automatic bit [19:0] a_tx(int gc);
    return a_word(gc, 1);
  endfunction

  function automatic bit [19:0] a_cnt(int gc, int k);
    return a_word(gc, 8 + k);
  endfunction

  function automatic bit [19:0] a_slice(int s, int offset);
    return {1'b1, 3'(s), 16'(16'h8000 + offset)};
  endfunction

  function automatic bit [19:0] a_profile(int p);
    return 20'h00040 + 20'(4 * p);
  endfunction

  function automatic bit [19:0] a_aging(int p);
    return 20'h00060 + 20'(4 * p);
  endfunction

  // Packet traffic

  bit [15:0] src_seq[TOTAL];
  int touched[$];
  int aging_watch[$];

  function automatic void touch(int gc);
    foreach (touched[i])
      if (touched[i] == gc)
        return;
    touched.push_back(gc);
  endfunction

  function automatic desc_t make_desc(int gc, bit [15:0] seq, bit l, bit r, bit [1:0] m, bit malformed, int length);
    desc_t d;
    d.circuit = 9'(gc % CIRCUITS);
    d.seq = seq;
    d.l = l;
    d.r = r;
    d.m = m;
    d.malformed = malformed;
    d.length = 14'(length);
    d.reserved = 20'($urandom);
    return d;
  endfunction

  function automatic void send(int gc, bit [15:0] seq, int gap = 1, bit l = 0, bit r = 0,
                               bit [1:0] m = 0, bit malformed = 0, int length = 64);
    desc_item_t item;
    item.d = make_desc(gc, seq, l, r, m, malformed, length);
    item.gap = gap;
    desc_items[gc / CIRCUITS].push_back(item);
  endfunction

  function automatic void send_next(int gc, int gap = 1);
    send(gc, src_seq[gc], gap);
    src_seq[gc] = src_seq[gc] + 16'd1;
  endfunction

  function automatic void cw_req(int gc, int gap = 1);
    cw_item_t item;
    item.data = {7'($urandom), 9'(gc % CIRCUITS)};
    item.gap = gap;
    cw_items[gc / CIRCUITS].push_back(item);
  endfunction

  // A random packet from a mix of verdicts, defects and lengths
  function automatic void send_random(int gc, int gap);
    int pick;
    bit [15:0] seq;
    bit l;
    bit r;
    bit [1:0] m;
    pick = $urandom_range(99);
    l = ($urandom_range(9) == 0);
    r = ($urandom_range(9) == 0);
    m = ($urandom_range(7) == 0) ? 2'($urandom) : 2'b00;
    if (pick < 62) begin
      seq = src_seq[gc];
      src_seq[gc] = seq + 16'd1;
    end else if (pick < 72) begin
      seq = src_seq[gc] + 16'($urandom_range(1, ($urandom_range(9) == 0) ? 255 : 6));
      src_seq[gc] = seq + 16'd1;
    end else if (pick < 80) begin
      seq = src_seq[gc] - 16'($urandom_range(1, 256));
    end else if (pick < 85) begin
      seq = src_seq[gc] - 16'd1;
    end else if (pick < 90) begin
      seq = src_seq[gc] + 16'($urandom_range(256, 65279));
    end else if (pick < 95) begin
      seq = 16'($urandom);
      send(gc, seq, gap, l, r, m, 1, $urandom_range(16383));
      return;
    end else begin
      seq = src_seq[gc];
      src_seq[gc] = seq + 16'd1;
    end
    send(gc, seq, gap, l, r, m, 0, $urandom_range(16383));
  endfunction

  task automatic enable(int gc, bit [15:0] expected, int profile);
    wr(a_rx(gc), {12'b0, 3'(profile), 1'b1, expected});
    src_seq[gc] = expected;
    touch(gc);
    if (aging_period[profile] != 0)
      aging_watch.push_back(gc);
  endtask

  function automatic bit agents_idle();
    for (int s = 0; s < SLICES; s++)
      if (desc_items[s].size() > 0 || cw_items[s].size() > 0 || exp_q[s].size() > 0 || cw_q[s].size() > 0)
        return 0;
    return pkt_desc_valid == 0 && pkt_cwreq_valid == 0;
  endfunction

  task automatic wait_idle(input int extra = 24);
    longint start;
    start = cycle;
    while (!agents_idle()) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        for (int s = 0; s < SLICES; s++)
          if (exp_q[s].size() > 0)
            fail($sformatf("slice %0d: %0d descriptors still wait for their command (first circuit %0d from clk %0d)",
                           s, exp_q[s].size(), exp_q[s][0].d.circuit, exp_q[s][0].at));
        fail("packet traffic did not drain");
        for (int s = 0; s < SLICES; s++) begin
          exp_q[s].delete();
          desc_items[s].delete();
          cw_items[s].delete();
        end
        break;
      end
    end
    repeat (extra) @(posedge clk);
  endtask

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Readiness

  task automatic wait_core_ready(input int limit = 2300);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      rd(A_STATUS, status);
      if (status[0])
        break;
      if (cycle - start > limit + 200) begin
        fail($sformatf("STATUS.core_ready not seen %0d clk cycles after the core reset ended", cycle - start));
        break;
      end
    end
    core_running = 1;
    core_ready_t = cycle;
    if (resets_active > 0)
      resets_active--;
    if (resets_active == 0)
      loss_until = cycle + ALARM_LATENCY;
  endtask

  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    alarm_rst_n = 0;
    resets_active = 1;
    loss_from = 0;
    loss_until = 64'h7FFF_FFFF_FFFF;
    ready_watch = 1;
    ready_first_t = -1;
    #(12.0);
    core_checks_on = 1;
    axi_checks_on = 1;
    #($urandom_range(20000) / 1000.0);
    fork
      begin
        #($urandom_range(8000) / 1000.0);
        rst_n = 1;
        core_rst_level = 1;
        core_rise_cycle = cycle;
      end
      begin
        #($urandom_range(8000) / 1000.0);
        axi_rst_n = 1;
      end
      begin
        #($urandom_range(8000) / 1000.0);
        alarm_rst_n = 1;
      end
    join
    wait_core_ready();
  endtask

  // Periodic check that no scan entry is overdue
  initial begin
    forever begin
      repeat (1024) @(posedge clk);
      if (core_running)
        foreach (aging_watch[i])
          age_overdue(aging_watch[i], cycle);
    end
  end

  // Host-side checks at the end of a run

  task automatic drain_events();
    bit [31:0] w;
    int guard;
    for (int pass = 0; pass < 2; pass++) begin
      guard = 0;
      forever begin
        rd(A_EVENT, w);
        guard++;
        if (w == 0 || guard > 4200)
          break;
      end
      clocks(EVENT_LATENCY);
    end
    for (int s = 0; s < SLICES; s++)
      for (int word = 0; word < 16; word++)
        rd(a_slice(s, 4 * word), w);
  endtask

  task automatic check_circuit(int gc);
    bit [31:0] w;
    rd(a_rx(gc), w);
    rd(a_tx(gc), w);
    for (int k = 0; k < COUNTERS; k++)
      rd(a_cnt(gc, k), w);
  endtask

  task automatic final_checks();
    bit [31:0] w;
    int changes;
    for (int s = 0; s < SLICES; s++)
      cmd_ready_mode[s] = 0;
    fr_wait_sent();
    wait_idle(ALARM_LATENCY);
    foreach (touched[i])
      check_circuit(touched[i]);
    for (int pass = 0; pass < 4; pass++) begin
      changes = preds.size();
      drain_events();
      rd(A_IRQ_STATUS, w);
      if (preds.size() == changes)
        break;
    end
    if (w[1:0] != 0)
      fail($sformatf("IRQ_STATUS %08h after every event was popped and every summary word read", w));
    rd(A_ALARM_DROPS, w);
    foreach (aging_watch[i])
      age_overdue(aging_watch[i], cycle);
    ev_final();
  endtask

  task automatic finish_run();
    longint descs;
    descs = 0;
    for (int s = 0; s < SLICES; s++)
      descs += desc_transfers[s];
    $display("checked: %0d descriptors, %0d commands, %0d scan commands, %0d control words, %0d host accesses, %0d events, %0d summary bits, %0d alarm updates, %0d clk cycles",
             descs, commands_checked, scan_commands_checked, words_checked, axi_ops, events_popped, summary_bits_seen, alarm_sent, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", failures, test);
    $finish;
  endtask

  // Watchdog

  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 1500.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test, watchdog_us));
    finish_run();
  end

  // Background host reads

  bit background_on;
  int background_list[$];

  task automatic background_reads();
    bit [31:0] w;
    int gc;
    while (background_on) begin
      if (background_list.size() == 0) begin
        clocks(16);
        continue;
      end
      gc = background_list[$urandom_range(background_list.size() - 1)];
      case ($urandom_range(3))
        0: rd(a_rx(gc), w);
        1: rd(a_tx(gc), w);
        default: rd(a_cnt(gc, $urandom_range(COUNTERS - 1)), w);
      endcase
      clocks($urandom_range(12));
    end
  endtask

  task automatic background_stop();
    background_on = 0;
    while (!host_idle())
      @(posedge clk);
  endtask

  // Sequence checking

  task automatic run_sequence();
    int gc;
    int list[$];
    bit [31:0] w;
    power_up();
    fr_scan_on = 1;

    // in order, gap, late, duplicate, malformed, LOPS by gap and its exit
    gc = 0 * CIRCUITS + 1;
    enable(gc, 100, 0);
    fr_set(gc, 4'h0);
    send(gc, 100);
    send(gc, 101);
    send(gc, 103);
    send(gc, 104);
    send(gc, 102);
    send(gc, 104);
    send(gc, 105);
    send(gc, 106, 1, 0, 0, 0, 1);
    send(gc, 106);
    send(gc, 361);
    for (int s = 362; s <= 370; s++)
      send(gc, 16'(s), 3);
    send(gc, 626);
    send(gc, 883);
    for (int s = 884; s <= 891; s++)
      send(gc, 16'(s));

    // wrap from 65535 to 0
    gc = 1 * CIRCUITS + 2;
    enable(gc, 65534, 0);
    send(gc, 65534);
    send(gc, 65535);
    send(gc, 0);
    send(gc, 1);
    send(gc, 65535);
    send(gc, 2);
    send(gc, 3);

    // a stray followed by in-order traffic
    gc = 2 * CIRCUITS + 3;
    enable(gc, 100, 0);
    send(gc, 100);
    send(gc, 101);
    send(gc, 40000);
    send(gc, 102);
    send(gc, 103);
    send(gc, 104);

    // window edges: 257 behind is stray, 256 behind is late, 256 ahead is stray
    gc = 3 * CIRCUITS + 4;
    enable(gc, 1000, 0);
    send(gc, 1000);
    send(gc, 744);
    send(gc, 745);
    send(gc, 489);
    send(gc, 490);
    send(gc, 65771 - 65536);
    send(gc, 16'(235 - 256));
    send(gc, 16'(235 - 257));
    send(gc, 16'(235 - 257 + 1));
    send(gc, 16'(235 - 257 + 1 + 256));
    send(gc, 16'(235 - 257 + 1 + 256 + 1 + 255));

    // received L, R and M
    gc = 4 * CIRCUITS + 5;
    enable(gc, 10, 0);
    send(gc, 10, 1, 1, 0, 2'b00);
    send(gc, 11, 1, 1, 1, 2'b00);
    send(gc, 12, 1, 0, 0, 2'b10);
    send(gc, 13, 1, 0, 0, 2'b01);
    send(gc, 14, 1, 0, 0, 2'b11);
    send(gc, 5, 1, 1, 0, 2'b10);
    send(gc, 15, 1, 1, 1, 2'b10);
    send(gc, 16, 1, 0, 0, 2'b00, 1);
    send(gc, 16, 1, 0, 0, 2'b00);

    // a circuit that is not enabled
    gc = 5 * CIRCUITS + 6;
    touch(gc);
    for (int i = 0; i < 5; i++)
      send(gc, 16'(i));

    // malformed packets at every distance from E count as malformed alone,
    // also inside the late window
    for (int s = 0; s < SLICES; s++) begin
      gc = s * CIRCUITS + 450 + s;
      enable(gc, 1000, 0);
      send(gc, 1000);
      send(gc, 1000, 1, 1, 0, 2'b00, 1);
      send(gc, 745, 1, 0, 1, 2'b00, 1);
      send(gc, 900, 1, 0, 0, 2'b10, 1);
      send(gc, 744, 1, 0, 0, 2'b00, 1);
      send(gc, 1001, 1, 0, 0, 2'b00, 1);
      send(gc, 1200, 1, 0, 0, 2'b00, 1);
      send(gc, 1001);
      send(gc, 995);
      send(gc, 1001, 1, 0, 0, 2'b00, 1);
      send(gc, 1002);
    end
    wait_idle();

    // random traffic on three circuits a slice, with framer stalls and host reads
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++) begin
        gc = s * CIRCUITS + 64 + 67 * i + s;
        enable(gc, 16'($urandom), 0);
        list.push_back(gc);
        background_list.push_back(gc);
        if ($urandom_range(1))
          fr_set(gc, 4'($urandom));
      end
    cmd_ready_mode[2] = 1;
    cmd_ready_mode[5] = 1;
    background_on = 1;
    fork
      background_reads();
    join_none
    for (int n = 0; n < 40; n++)
      foreach (list[i]) begin
        send_random(list[i], $urandom_range(1, 8));
        if ($urandom_range(2) == 0)
          cw_req(list[i], $urandom_range(1, 12));
      end
    wait_idle();
    background_stop();
    cmd_ready_mode[2] = 0;
    cmd_ready_mode[5] = 0;

    // a new expected number written between packets
    gc = 2 * CIRCUITS + 3;
    wr(a_rx(gc), {12'b0, 3'd0, 1'b1, 16'd5000});
    send(gc, 5000);
    send(gc, 5001);
    send(gc, 4999);
    wait_idle();
    final_checks();
  endtask

  // LOPS entry and exit with every profile

  // Every run differs from the reset value of 8, so a profile that kept its
  // reset value is seen.
  int lops_in[8] = '{1, 2, 3, 5, 9, 127, 4, 10};
  int lops_out[8] = '{1, 3, 1, 5, 7, 127, 2, 6};

  task automatic run_lops();
    int gc;
    bit [15:0] seq;
    bit [31:0] w;
    int resp;
    bit done;
    power_up();

    // refused profile and aging values
    foreach (lops_in[p])
      wr(a_profile(p), {16'b0, 8'(lops_out[p]), 8'(lops_in[p])});
    wr(a_profile(0), 32'h0000_0000);
    wr(a_profile(0), 32'h0000_0180);
    wr(a_profile(0), 32'h0000_8001);
    wr(a_profile(0), 32'h0000_0100);
    wr(a_profile(0), 32'h0000_0001);
    wr_strb(a_profile(0), 32'h0000_0202, 4'h3);
    rd(a_profile(0), w);
    wr(a_aging(0), 1);
    wr(a_aging(0), PASS_CYCLES - 1);
    wr(a_aging(0), 32'h00FF_FFFF);
    rd(a_aging(0), w);
    wr(a_aging(0), PASS_CYCLES);
    rd(a_aging(0), w);
    wr(a_aging(0), 0);
    rd(a_aging(0), w);
    foreach (lops_in[p])
      rd(a_profile(p), w);

    // every profile in every slice, entry and exit at exactly their runs
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 8; p++) begin
        gc = s * CIRCUITS + 17 + 8 * s + p;
        enable(gc, 1000, p);
        seq = 1000;
        send(gc, seq);
        cw_req(gc);
        seq++;
        if (lops_in[p] > 1) begin
          seq = seq + 16'(lops_in[p] - 1);
          send(gc, seq);
          seq++;
        end
        seq = seq + 16'(lops_in[p]);
        send(gc, seq);
        seq++;
        cw_req(gc, 8);
        send(gc, seq - 16'd3);
        send(gc, seq, 1, 0, 0, 0, 1);
        if (lops_out[p] > 1) begin
          for (int i = 0; i < lops_out[p] - 1; i++) begin
            send(gc, seq);
            seq++;
          end
          cw_req(gc, 8);
          seq = seq + 16'd1;
          send(gc, seq);
          seq++;
          for (int i = 0; i < lops_out[p] - 2; i++) begin
            send(gc, seq);
            seq++;
          end
          seq = seq + 16'd300;
          send(gc, seq);
          seq++;
          cw_req(gc, 8);
        end else begin
          send(gc, seq);
          seq++;
        end
        send(gc, seq);
        cw_req(gc, 8);
      end
    end
    wait_idle();

    // thresholds lowered in mid-run: exit at the next packet, entry at the next gap
    gc = 4 * CIRCUITS + 100;
    enable(gc, 0, 4);
    send(gc, 0);
    seq = 16'(lops_in[4] + 1);
    for (int i = 0; i < 4; i++)
      send(gc, seq + 16'(i));
    wait_idle();
    wr(a_profile(4), {16'b0, 8'd2, 8'd8});
    clocks(64);
    send(gc, seq + 16'd4);
    cw_req(gc, 8);
    gc = 7 * CIRCUITS + 100;
    enable(gc, 0, 7);
    send(gc, 0);
    send(gc, 6);
    wait_idle();
    wr(a_profile(7), {16'b0, 8'd6, 8'd3});
    clocks(64);
    send(gc, 11);
    cw_req(gc, 8);
    wait_idle();
    final_checks();
  endtask

  // Aging per profile

  longint entry_time[TOTAL];

  task automatic wait_lops(int gc, longint limit, output longint when);
    longint start;
    start = cycle;
    while (!rx[gc].lops && cycle - start < limit)
      @(posedge clk);
    when = cycle;
    if (!rx[gc].lops)
      fail($sformatf("slice %0d circuit %0d: no scan LOPS entry within %0d clk cycles", gc / CIRCUITS, gc % CIRCUITS, limit));
  endtask

  // Polls RX of a silent circuit and checks that its run count climbs one
  // step per ticked pass up to exactly the entry run.
  task automatic watch_run(int gc, longint silent_from, longint period, int entry_run, longint poll);
    bit [31:0] w;
    int last_run;
    int top_run;
    longint last_step;
    longint start;
    bit idle_seen;
    last_run = 0;
    top_run = 0;
    idle_seen = 0;
    last_step = silent_from;
    start = cycle;
    forever begin
      rd(a_rx(gc), w);
      if (w[20]) begin
        entry_time[gc] = cycle;
        break;
      end
      if (w[21])
        idle_seen = 1;
      if (int'(w[31:25]) != last_run) begin
        if (int'(w[31:25]) != last_run + 1)
          fail($sformatf("slice %0d circuit %0d: run count went from %0d to %0d between polls", gc / CIRCUITS, gc % CIRCUITS, last_run, w[31:25]));
        if (last_run > 0 && (cycle - last_step < period - poll - 64 || cycle - last_step > period + poll + 64))
          fail($sformatf("slice %0d circuit %0d: run count stepped after %0d clk cycles, aging period %0d", gc / CIRCUITS, gc % CIRCUITS,
                         cycle - last_step, period));
        last_run = w[31:25];
        last_step = cycle;
        if (last_run > top_run)
          top_run = last_run;
      end
      if (cycle - start > (entry_run + 3) * period) begin
        fail($sformatf("slice %0d circuit %0d: silent for %0d cycles without LOPS", gc / CIRCUITS, gc % CIRCUITS, cycle - start));
        break;
      end
      clocks(int'(poll));
    end
    if (!idle_seen && entry_run > 0)
      fail($sformatf("slice %0d circuit %0d: idle flag never seen prior the entry", gc / CIRCUITS, gc % CIRCUITS));
    if (top_run != entry_run - 1)
      fail($sformatf("slice %0d circuit %0d: highest run count prior the entry %0d, entry run %0d", gc / CIRCUITS, gc % CIRCUITS,
                     top_run, entry_run));
    if (entry_time[gc] - silent_from < entry_run * period || entry_time[gc] - silent_from > (entry_run + 1) * period + poll + 200)
      fail($sformatf("slice %0d circuit %0d: entry %0d clk cycles after the last packet, aging period %0d, entry run %0d",
                     gc / CIRCUITS, gc % CIRCUITS, entry_time[gc] - silent_from, period, entry_run));
  endtask

  task automatic run_aging();
    int a;
    int b;
    int g8;
    int g6;
    int lowered;
    longint silent_a;
    longint silent_b;
    longint when;
    bit [31:0] w;
    longint t;
    bit lowered_done;
    bit watch_done;
    bit zero_done;
    int zero[2];
    longint zero_when;
    power_up();
    t = PASS_CYCLES;
    lowered_done = 0;
    watch_done = 0;
    zero_done = 0;
    wr(a_profile(1), {16'b0, 8'd2, 8'd3});
    wr(a_profile(2), {16'b0, 8'd2, 8'd2});
    wr(a_profile(3), {16'b0, 8'd8, 8'd8});
    wr(a_profile(4), {16'b0, 8'd8, 8'd6});
    wr(a_profile(6), {16'b0, 8'd2, 8'd4});
    a = 1 * CIRCUITS + 5;
    b = 2 * CIRCUITS + 9;
    g8 = 3 * CIRCUITS + 20;
    g6 = 4 * CIRCUITS + 21;
    lowered = 5 * CIRCUITS + 7;
    enable(a, 1000, 1);
    enable(b, 2000, 2);
    enable(g8, 97, 3);
    enable(g6, 97, 4);
    enable(lowered, 0, 6);
    wr(a_aging(1), t);
    wr(a_aging(2), 4 * t);
    wr(a_aging(3), t);
    wr(a_aging(4), t);
    wr(a_aging(6), t);

    // profile 0 ages like the others once its period is set
    zero = '{0 * CIRCUITS + 170, 7 * CIRCUITS + 341};
    wr(a_profile(0), {16'b0, 8'd3, 8'd2});
    wr(a_aging(0), t);
    foreach (zero[i])
      enable(zero[i], 16'(300 * i), 0);
    fork
      begin
        foreach (zero[i])
          wait_lops(zero[i], 6 * t, zero_when);
        zero_done = 1;
      end
    join_none

    // lossless traffic at each profile's interval, then silence
    for (int i = 0; i < 9; i++)
      send_next(a, (i == 0) ? 1 : int'(t));
    for (int i = 0; i < 3; i++)
      send_next(b, (i == 0) ? 1 : int'(4 * t));

    // packet 99, 100 to 104 lost, 105 arrives at its time
    fork
      begin
        clocks(int'(2 * t));
        for (int i = 0; i < 3; i++) begin
          send(g8, 16'(97 + i), (i == 0) ? 1 : int'(t));
          send(g6, 16'(97 + i), (i == 0) ? 1 : int'(t));
        end
        send(g8, 105, int'(6 * t));
        send(g6, 105, int'(6 * t));
      end
    join_none

    // a lowered entry run takes effect at the next visit
    fork
      begin
        bit [31:0] r;
        longint write_t;
        do begin
          clocks(1000);
          rd(a_rx(lowered), r);
        end while (r[31:25] < 2 && !r[20]);
        if (r[20])
          fail("circuit with the lowered entry run entered LOPS prior the threshold was lowered");
        wr(a_profile(6), {16'b0, 8'd2, 8'd2});
        write_t = cycle;
        wait_lops(lowered, t + 400, when);
        if (when - write_t > t + 300)
          fail($sformatf("lowered entry run took effect %0d clk cycles after the write", when - write_t));
        lowered_done = 1;
      end
    join_none

    // silence on a and b once their traffic has gone
    while (desc_items[1].size() > 0 || pkt_desc_valid[1])
      @(posedge clk);
    silent_a = cycle - 1;
    fork
      begin
        watch_run(a, silent_a, t, 3, t / 3);
        watch_done = 1;
      end
    join_none
    while (desc_items[2].size() > 0 || pkt_desc_valid[2])
      @(posedge clk);
    silent_b = cycle - 1;
    watch_run(b, silent_b, 4 * t, 2, t);
    while (!lowered_done || !watch_done || !zero_done)
      @(posedge clk);

    // control words show R while in LOPS, exit after the exit run
    wait_idle();
    cw_req(a);
    cw_req(b);
    send_next(a, 6);
    cw_req(a, 7);
    send_next(a, 6);
    cw_req(a, 7);
    send_next(b, 6);
    send_next(b, 6);
    cw_req(b, 7);
    wait_idle();
    if (rx[a].lops || rx[b].lops)
      fail("circuits did not leave LOPS after the exit run");
    final_checks();
  endtask

  // Defects, conditioning commands and control words

  task automatic wait_idle_flag(int gc, longint limit);
    bit [31:0] w;
    longint start;
    start = cycle;
    do begin
      clocks(400);
      rd(a_rx(gc), w);
    end while (!w[21] && cycle - start < limit);
    if (!w[21])
      fail($sformatf("slice %0d circuit %0d: idle flag not set by the scan", gc / CIRCUITS, gc % CIRCUITS));
  endtask

  task automatic run_defects();
    int gc;
    int r_seen;
    int held[$];
    bit [7:0] held_slices;
    longint when;
    longint hold_start;
    longint transfers;
    bit [31:0] w;
    longint t;
    power_up();
    t = PASS_CYCLES;
    fr_scan_on = 1;

    // received L, R and M into AIS and RDI
    gc = 0 * CIRCUITS + 40;
    enable(gc, 0, 0);
    send(gc, 0, 1, 1, 0, 2'b00);
    send(gc, 1, 1, 0, 1, 2'b00);
    send(gc, 2, 1, 0, 0, 2'b10);
    send(gc, 3, 1, 0, 0, 2'b01);
    send(gc, 4, 1, 0, 0, 2'b11);
    send(gc, 5, 1, 1, 1, 2'b10);
    send(gc, 2, 1, 0, 0, 2'b00);
    send(gc, 6, 1, 0, 0, 2'b00, 1);
    send(gc, 6);

    // framer status into L and M of the control word
    for (int v = 0; v < 16; v++) begin
      gc = 1 * CIRCUITS + 3 + v;
      fr_set(gc, 4'(v));
    end
    fr_wait_sent();
    clocks(ALARM_LATENCY);
    for (int v = 0; v < 16; v++) begin
      gc = 1 * CIRCUITS + 3 + v;
      cw_req(gc, 6);
      touch(gc);
    end
    wait_idle();

    // R from LOPS entered by a gap
    gc = 2 * CIRCUITS + 50;
    enable(gc, 0, 0);
    send(gc, 0);
    send(gc, 9);
    wait_idle();
    r_seen = words_with_r;
    for (int i = 0; i < 3; i++)
      cw_req(gc, 6);
    wait_idle();
    if (!rx[gc].lops)
      fail("gap of 8 with entry run 8 did not enter LOPS");
    if (words_with_r - r_seen != 3)
      fail($sformatf("%0d of 3 control words of a circuit in LOPS by a gap carried R", words_with_r - r_seen));
    for (int i = 10; i < 18; i++)
      send(gc, 16'(i));
    wait_idle();
    cw_req(gc);
    wait_idle();

    // LOPS found by the scan: AIS command with ready high, with ready low
    // at the entry, and with no room in the command queue
    wr(a_profile(1), {16'b0, 8'd1, 8'd1});
    wr(a_aging(1), t);
    enable(3 * CIRCUITS + 60, 0, 1);
    cw_req(3 * CIRCUITS + 60, 1);
    wait_lops(3 * CIRCUITS + 60, 4 * t, when);
    wait_idle();
    r_seen = words_with_r;
    cw_req(3 * CIRCUITS + 60);
    cw_req(3 * CIRCUITS + 60, 6);
    wait_idle();
    if (words_with_r - r_seen != 2)
      fail($sformatf("%0d of 2 control words of a circuit in LOPS by silence carried R", words_with_r - r_seen));

    enable(4 * CIRCUITS + 61, 0, 1);
    wait_idle_flag(4 * CIRCUITS + 61, 3 * t);
    cmd_ready_mode[4] = 2;
    if (rx[4 * CIRCUITS + 61].lops)
      fail("circuit entered LOPS at the first ticked visit, before its idle flag was seen");
    wait_lops(4 * CIRCUITS + 61, 2 * t + 400, when);
    if (fr_cmd_valid[4] !== 1'b1 || fr_cmd_data[4*16 +: 16] !== {3'b000, 1'b1, 1'b0, 1'b0, 1'b1, 9'd61})
      fail($sformatf("scan command not held on fr_cmd_data while fr_cmd_ready is low (valid %b data %04h ready %b)",
                     fr_cmd_valid[4], fr_cmd_data[4*16 +: 16], fr_cmd_ready[4]));
    clocks(50);
    cmd_ready_mode[4] = 0;

    // The queue of every slice is filled once circuit 170 is idle, so that its
    // entry and that of 341 find no room. Between them the two circuit
    // numbers have every bit at 0 and at 1, and no other aging circuit of the
    // slice is one bit away from either.
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 6; i++)
        enable(s * CIRCUITS + 200 + i, 0, 0);
      enable(s * CIRCUITS + 170, 0, 1);
      enable(s * CIRCUITS + 341, 0, 1);
    end
    held_slices = 0;
    hold_start = cycle;
    while (held_slices != 8'hFF && cycle - hold_start < 3 * t) begin
      clocks(200);
      for (int s = 0; s < SLICES; s++)
        if (!held_slices[s]) begin
          rd(a_rx(s * CIRCUITS + 170), w);
          if (w[21]) begin
            held_slices[s] = 1;
            cmd_ready_mode[s] = 2;
            for (int i = 0; i < 60; i++) begin
              send(s * CIRCUITS + 200 + i % 6, 16'(i / 6), 1);
              cw_req(s * CIRCUITS + 170, 1);
            end
          end
        end
    end
    if (held_slices != 8'hFF)
      fail($sformatf("idle flag of circuit 170 not set by the scan in slices %08b", ~held_slices));
    clocks(int'(2 * t + 200));
    for (int s = 0; s < SLICES; s++)
      cmd_ready_mode[s] = 0;
    for (int s = 0; s < SLICES; s++) begin
      wait_lops(s * CIRCUITS + 170, 2 * t, when);
      wait_lops(s * CIRCUITS + 341, 2 * t, when);
    end
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 6; i++)
        touch(s * CIRCUITS + 200 + i);

    // a framer stall keeps control words flowing and stops admission
    gc = 6 * CIRCUITS + 70;
    enable(gc, 0, 0);
    cmd_ready_mode[6] = 2;
    transfers = cw_transfers[6];
    hold_start = cycle;
    for (int i = 0; i < 100; i++) begin
      send_next(gc, 1);
      cw_req(gc, 1);
    end
    clocks(300);
    hold_start = desc_transfers[6];
    clocks(300);
    if (desc_transfers[6] != hold_start)
      fail($sformatf("slice 6 admitted %0d descriptors in 300 cycles with fr_cmd_ready low and the queue full", desc_transfers[6] - hold_start));
    if (cw_transfers[6] - transfers < 95)
      fail($sformatf("slice 6 took only %0d control-word requests in 600 cycles with fr_cmd_ready low", cw_transfers[6] - transfers));
    cmd_ready_mode[6] = 0;
    wait_idle();
    final_checks();
  endtask

  // Framer alarm crossing

  task automatic repair_check(int list[$]);
    bit [15:0] possible;
    bit [31:0] w;
    fr_wait_scan();
    foreach (list[i]) begin
      possible = fr_possible(list[i], cycle);
      if (possible != (16'h1 << fr_truth[list[i]]))
        fail($sformatf("framer scan did not repair slice %0d circuit %0d (possible %04h)", list[i] / CIRCUITS, list[i] % CIRCUITS, possible));
      cw_req(list[i], 1);
    end
    wait_idle();
    foreach (list[i])
      if (i % 4 == 0)
        rd(a_tx(list[i]), w);
  endtask

  // A burst of 200 updates to slice 2 on consecutive alarm_clk cycles, past
  // the framer's rate, keeps the slice's alarm hold full for about 580 clk
  // cycles. Host reads of the slice must still be answered within 200 axi_clk
  // cycles. The burst repeats the stored status, so it raises no event. The
  // RTL holds an RX read of the slice until the burst ends, so only the
  // alarm_rx_burst run adds one.
  task automatic burst_with_reads(bit rx_read);
    bit [31:0] w;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] hold;
    alarm_item_t item;
    rd(A_ALARM_DROPS, drops_before);
    for (int i = 0; i < 200; i++) begin
      item.gc = 2 * CIRCUITS + 400 + i % 40;
      item.status = fr_truth[item.gc];
      item.burst = 1;
      alarm_items.push_back(item);
    end
    drops_hi = drops_lo + 200;
    alarm_drop_may = 1;
    loss_from = cycle;
    loss_until = 64'h7FFF_FFFF_FFFF;
    clocks(60);
    rd(a_cnt(2 * CIRCUITS + 401, 0), w);
    rd(a_tx(2 * CIRCUITS + 402), w);
    rd(a_cnt(2 * CIRCUITS + 403, 1), w);
    if (rx_read)
      rd(a_rx(2 * CIRCUITS + 404), w);
    if (alarm_items.size() == 0)
      fail("alarm burst to slice 2 ended before the host reads were answered");
    fr_wait_sent();
    loss_until = cycle + 300;
    clocks(400);
    rd(A_ALARM_DROPS, drops_after);
    rd(a_slice(2, 'h40), hold);
    if (!hold[0])
      fail("SLICE_STATUS.alarm_hold_overflow of slice 2 not set by a burst of 200 updates");
    if (drops_after[15:0] != drops_before[15:0]) begin
      wr(A_IRQ_STATUS, 32'h4);
      alarm_drop_sticky = 0;
    end
    drops_lo = drops_after[15:0];
    drops_hi = drops_after[15:0];
    alarm_drop_may = 0;
    for (int i = 0; i < 4; i++)
      touch(2 * CIRCUITS + 400 + i);
  endtask

  task automatic run_alarm();
    int standing[$];
    int burst[$];
    int applied;
    int lost;
    bit [31:0] w;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] hold;
    bit [31:0] irq_status;
    alarm_item_t item;
    power_up();
    wr(A_IRQ_ENABLE, 32'h4);
    fr_scan_on = 1;

    // standing alarms within the framer's contract
    for (int i = 0; i < 40; i++) begin
      standing.push_back((i % 8) * CIRCUITS + 100 + i);
      fr_set(standing[i], 4'(1 + i % 15));
      touch(standing[i]);
    end
    repair_check(standing);
    rd(A_ALARM_DROPS, w);
    for (int s = 0; s < SLICES; s++) begin
      rd(a_slice(s, 'h40), w);
      if (w[0])
        fail($sformatf("SLICE_STATUS of slice %0d shows a hold overflow with updates inside the contract", s));
    end

    // updates on consecutive alarm_clk cycles for one slice
    rd(A_ALARM_DROPS, drops_before);
    for (int i = 0; i < 64; i++) begin
      item.gc = 3 * CIRCUITS + 200 + i;
      item.status = 4'(1 + (i * 7) % 15);
      item.burst = 1;
      fr_truth[item.gc] = item.status;
      burst.push_back(item.gc);
      alarm_items.push_back(item);
    end
    drops_hi = drops_lo + 64;
    alarm_drop_may = 1;
    loss_from = cycle;
    loss_until = 64'h7FFF_FFFF_FFFF;
    fr_wait_sent();
    loss_until = cycle + 300;
    clocks(400);
    rd(A_ALARM_DROPS, drops_after);
    rd(a_slice(3, 'h40), hold);
    applied = 0;
    foreach (burst[i]) begin
      rd(a_tx(burst[i]), w);
      if (w[19:16] == fr_truth[burst[i]])
        applied++;
    end
    lost = 64 - applied;
    $display("burst of 64 updates to slice 3: %0d applied, ALARM_DROPS %0d to %0d, alarm_hold_overflow %0d",
             applied, drops_before[15:0], drops_after[15:0], hold[0]);
    if (lost < int'(drops_after[15:0] - drops_before[15:0]))
      fail($sformatf("ALARM_DROPS rose by %0d but only %0d updates were lost", drops_after[15:0] - drops_before[15:0], lost));
    if (hold[0] != (lost > int'(drops_after[15:0] - drops_before[15:0])))
      fail($sformatf("SLICE_STATUS.alarm_hold_overflow %0d with %0d updates lost and %0d counted at the crossing",
                     hold[0], lost, drops_after[15:0] - drops_before[15:0]));
    rd(a_slice(3, 'h40), hold);
    if (hold[0])
      fail("SLICE_STATUS.alarm_hold_overflow not cleared by its read");
    clocks(40);
    rd(A_IRQ_STATUS, irq_status);
    if (irq_status[2] != (drops_after[15:0] != drops_before[15:0]))
      fail($sformatf("IRQ_STATUS.alarm_drop %0d with ALARM_DROPS going from %0d to %0d", irq_status[2], drops_before[15:0], drops_after[15:0]));
    clocks(8);
    if (irq !== irq_status[2])
      fail("irq does not follow IRQ_STATUS.alarm_drop with its enable set");
    wr(A_IRQ_STATUS, 32'h4);
    clocks(16);
    rd(A_IRQ_STATUS, irq_status);
    if (irq_status[2])
      fail("IRQ_STATUS.alarm_drop not cleared by writing 1");
    clocks(8);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS.alarm_drop was cleared");
    drops_lo = drops_after[15:0];
    drops_hi = drops_after[15:0];
    alarm_drop_may = 0;
    alarm_drop_sticky = 0;
    foreach (burst[i]) begin
      fr_watch(burst[i]);
      touch(burst[i]);
    end
    repair_check(burst);

    burst_with_reads(0);

    // standing alarms across a core reset
    foreach (burst[i])
      standing.push_back(burst[i]);
    pulse(0, 12.9);
    wait_core_ready();
    foreach (standing[i])
      if (i % 3 == 0)
        cw_req(standing[i], 1);
    wait_idle();
    repair_check(standing);

    // peak update rate through each reset
    for (int which = 0; which < 3; which++) begin
      fork
        begin
          for (int i = 0; i < 60; i++) begin
            fr_set(standing[$urandom_range(standing.size() - 1)], 4'($urandom));
            repeat (12) @(posedge alarm_clk);
          end
        end
        begin
          clocks(200 + $urandom_range(200));
          pulse(which, which == 1 ? 8.9 : 12.9);
          if (which == 0)
            wait_core_ready();
          if (which == 1)
            wr(A_IRQ_ENABLE, 32'h4);
        end
      join
      fr_wait_sent();
      repair_check(standing);
    end
    rd(A_ALARM_DROPS, w);
    final_checks();
  endtask

  // Host reads during a burst past the framer's rate

  task automatic run_alarm_rx_burst();
    int standing[$];
    power_up();
    wr(A_IRQ_ENABLE, 32'h4);
    fr_scan_on = 1;
    for (int i = 0; i < 40; i++) begin
      standing.push_back(2 * CIRCUITS + 400 + i);
      fr_set(standing[i], 4'(1 + i % 15));
      touch(standing[i]);
    end
    repair_check(standing);

    burst_with_reads(1);
    repair_check(standing);
    final_checks();
  endtask

  // Host accesses, collisions on one circuit and clear-on-read

  task automatic run_host();
    int gc;
    int x;
    int y;
    int z;
    int v;
    int u;
    int written;
    int updated;
    int offset;
    int writes_first;
    longint when;
    int packets_first;
    bit [31:0] w;
    bit [31:0] data;
    int resp;
    bit done;
    bit [19:0] bad_top[6] = '{20'h00018, 20'h0001C, 20'h0003C, 20'h00080, 20'h00100, 20'h7FFFC};
    longint t;
    power_up();
    t = PASS_CYCLES;
    bready_delay_max = 6;
    rready_delay_max = 6;
    fr_scan_on = 1;

    // register map
    rd(A_ID, w);
    rd(A_STATUS, w);
    wr(A_ID, 32'h1234_5678);
    wr(A_STATUS, 32'h1);
    wr(A_EVENT, 32'h1);
    wr(A_ALARM_DROPS, 32'h1);
    wr(A_IRQ_ENABLE, 32'h7);
    rd(A_IRQ_ENABLE, w);
    wr_strb(A_IRQ_ENABLE, 32'h0, 4'h1);
    rd(A_IRQ_ENABLE, w);
    wr_strb(A_IRQ_ENABLE, 32'h0, 4'hE);
    wr(A_IRQ_ENABLE, 32'h0);
    rd(A_IRQ_ENABLE, w);
    foreach (bad_top[i]) begin
      rd(bad_top[i], w);
      wr(bad_top[i], 32'h0);
    end
    gc = 6 * CIRCUITS + 300;
    for (int word = 2; word < 16; word++) begin
      if (word >= 8 && word < 8 + COUNTERS) begin
        wr(a_word(gc, word), 32'h0);
        continue;
      end
      rd(a_word(gc, word), w);
      wr(a_word(gc, word), 32'h0);
    end
    wr(a_slice(6, 'h00), 32'h0);
    wr(a_slice(6, 'h40), 32'h0);
    rd(a_slice(6, 'h44), w);
    rd(a_slice(6, 'h80), w);
    rd(a_slice(6, 'h7FFC), w);
    wr_strb(a_rx(gc), 32'h0001_0000, 4'h7);
    rd(a_rx(gc), w);
    touch(gc);

    // host reads of RX, TX and counters against packets and control words
    x = 6 * CIRCUITS + 30;
    enable(x, 0, 0);
    for (int i = 0; i < 60; i++) begin
      send_next(x, 6);
      cw_req(x, 6);
    end
    for (int i = 0; i < 30; i++) begin
      case (i % 4)
        0: rd(a_rx(x), w);
        1: rd(a_tx(x), w);
        2: rd(a_cnt(x, 0), w);
        default: rd(a_cnt(x, 1), w);
      endcase
    end
    wait_idle();

    // host write of RX against a packet: in order prior it, late after it
    y = 6 * CIRCUITS + 31;
    enable(y, 0, 0);
    writes_first = 0;
    packets_first = 0;
    for (int i = 0; i < 20; i++) begin
      wr(a_rx(y), {12'b0, 3'd0, 1'b1, 16'(1000 * i)});
      wait_idle(8);
      offset = i * 3;
      fork
        wr(a_rx(y), {12'b0, 3'd0, 1'b1, 16'(1000 * i + 10)});
        begin
          clocks(offset);
          send(y, 16'(1000 * i), 1);
        end
      join
      wait_idle();
      if (cnt_total[y][3] > writes_first)
        writes_first++;
      else
        packets_first++;
      rd(a_rx(y), w);
    end
    $display("host write against packet: write first %0d times, packet first %0d times", writes_first, packets_first);

    // host write of TX against a control-word request
    z = 6 * CIRCUITS + 32;
    for (int i = 0; i < 20; i++) begin
      wr(a_tx(z), 32'(16'(500 * i)));
      offset = i * 3;
      fork
        wr(a_tx(z), 32'(16'(500 * i + 100)));
        begin
          clocks(offset);
          cw_req(z, 1);
        end
      join
      wait_idle();
      rd(a_tx(z), w);
    end
    touch(z);

    // host write of TX against a framer update: both are kept
    v = 6 * CIRCUITS + 33;
    for (int i = 0; i < 8; i++) begin
      fork
        wr(a_tx(v), 32'(16'(77 * i)));
        begin
          clocks(i * 2);
          fr_set(v, 4'(i + 3));
        end
      join
      fr_wait_sent();
      clocks(ALARM_LATENCY);
      rd(a_tx(v), w);
      if (w[15:0] != 16'(77 * i) || w[19:16] != 4'(i + 3))
        fail($sformatf("TX %08h after a host write of %0d against a framer update of %0d", w, 77 * i, i + 3));
    end
    touch(v);

    // host write of TX against a control word and a framer update of the
    // same circuit, in every slice
    for (int s = 0; s < SLICES; s++) begin
      u = s * CIRCUITS + 34;
      for (int i = 0; i < 6; i++) begin
        fork
          wr(a_tx(u), 32'(16'(1000 * s + 100 * i + 37)));
          begin
            clocks(i);
            cw_req(u, 1);
          end
          begin
            clocks(2 * i);
            fr_set(u, 4'(s + i + 1));
          end
        join
        fr_wait_sent();
        wait_idle(ALARM_LATENCY);
        rd(a_tx(u), w);
      end
      touch(u);
    end

    // A framer update reads the RX word of its own circuit, also when a host
    // write of RX to another circuit of the slice takes the same frame. The
    // written circuit carries L, R and M-RDI, the updated one none of them,
    // and each event is popped to compare its fields.
    drain_events();
    for (int s = 0; s < SLICES; s++) begin
      written = s * CIRCUITS + 36;
      updated = s * CIRCUITS + 35;
      enable(written, 0, 0);
      for (int i = 0; i < 12; i++) begin
        send(written, src_seq[written], 1, 1, 1, 2'b10);
        src_seq[written]++;
        wait_idle(8);
        fork
          begin
            clocks(i < 4 ? 4 - i : 0);
            wr(a_rx(written), {12'b0, 3'd0, 1'b1, src_seq[written]});
          end
          begin
            clocks(i < 4 ? 0 : i - 4);
            fr_set(updated, 4'(1 + (s + i) % 15));
          end
        join
        fr_wait_sent();
      end
      clocks(EVENT_LATENCY);
      for (int n = 0; n < 64; n++) begin
        rd(A_EVENT, w);
        if (w == 0)
          break;
      end
      touch(written);
      touch(updated);
    end

    // host write of RX against a scan visit
    wr(a_profile(2), {16'b0, 8'd2, 8'd2});
    wr(a_aging(2), t);
    for (int i = 0; i < 32; i++)
      enable(7 * CIRCUITS + i, 0, 2);
    clocks(int'(2 * t + 300));
    for (int i = 0; i < 32; i++)
      wr(a_rx(7 * CIRCUITS + i), {12'b0, 3'd2, 1'b1, 16'd0});
    for (int i = 0; i < 32; i += 4)
      rd(a_rx(7 * CIRCUITS + i), w);
    for (int i = 0; i < 32; i++)
      wait_lops(7 * CIRCUITS + i, 5 * t, when);

    // interrupt levels
    wr(A_IRQ_ENABLE, 32'h1);
    drain_events();
    rd(A_IRQ_STATUS, w);
    if (w[0])
      fail("IRQ_STATUS.event set with the event FIFO empty");
    clocks(8);
    if (irq !== 1'b0)
      fail("irq high with the event FIFO empty");
    send(x, src_seq[x], 1, 1);
    src_seq[x]++;
    wait_idle(EVENT_LATENCY);
    rd(A_IRQ_STATUS, w);
    if (!w[0])
      fail("IRQ_STATUS.event clear with an event waiting");
    clocks(8);
    if (irq !== 1'b1)
      fail("irq low with an event waiting and its enable set");
    wr(A_IRQ_STATUS, 32'h3);
    rd(A_IRQ_STATUS, w);
    if (!w[0])
      fail("IRQ_STATUS.event cleared by a write, it is a level");
    wr(A_IRQ_ENABLE, 32'h0);
    clocks(16);
    drain_events();
    final_checks();
  endtask

  // Event overflow and the changed vectors

  task automatic run_overflow();
    int gc;
    bit [31:0] w;
    bit [31:0] irq_status;
    longint t;
    bit pop_slowly;
    longint when;
    power_up();
    t = PASS_CYCLES;
    wr(a_profile(1), {16'b0, 8'd1, 8'd1});
    wr(a_aging(1), t);
    wr(A_IRQ_ENABLE, 32'h3);
    fr_scan_on = 1;

    // host pops slowly while a whole slice goes silent
    pop_slowly = 1;
    fork
      while (pop_slowly) begin
        clocks(300);
        rd(A_EVENT, w);
      end
    join_none
    gc = 1 * CIRCUITS + 5;
    enable(gc, 0, 0);
    cw_req(0 * CIRCUITS + 1, 1);
    for (int i = 0; i < 2000; i++) begin
      send_next(gc, 1);
      cw_req(i % 2 ? 0 * CIRCUITS + 1 : 0 * CIRCUITS + 300, 1);
    end
    for (int c = 0; c < CIRCUITS; c++) begin
      wr(a_rx(0 * CIRCUITS + c), {12'b0, 3'd1, 1'b1, 16'd0});
      src_seq[0 * CIRCUITS + c] = 0;
      aging_watch.push_back(0 * CIRCUITS + c);
    end
    for (int s = 1; s < SLICES; s++)
      for (int c = 0; c < 8; c++)
        enable(s * CIRCUITS + 400 + c, 0, 1);
    rd(A_IRQ_STATUS, irq_status);
    clocks(int'(3 * t));
    for (int c = 0; c < CIRCUITS; c++)
      if (!rx[c].lops)
        wait_lops(c, 2 * t, when);
    pop_slowly = 0;
    wait_idle();
    while (!host_idle())
      @(posedge clk);

    // overflow interrupt through a read of every summary word, with a change
    // behind the reader. The FIFOs are filled first, so that the change can
    // only set its bit.
    for (int c = 300; c < 360; c++)
      fr_set(0 * CIRCUITS + c, 4'h1);
    fr_wait_sent();
    clocks(EVENT_LATENCY);
    wr(A_IRQ_ENABLE, 32'h2);
    rd(A_IRQ_STATUS, irq_status);
    if (!irq_status[1])
      fail("IRQ_STATUS.overflow clear after 512 changes with the host popping slowly");
    for (int s = 0; s < SLICES; s++)
      for (int word = 0; word < 16; word++) begin
        rd(a_slice(s, 4 * word), w);
        if (s == 0 && word == 3) begin
          fr_set(0 * CIRCUITS + 5, 4'h2);
          fr_wait_sent();
          clocks(EVENT_LATENCY);
        end
      end
    clocks(16);
    rd(A_IRQ_STATUS, irq_status);
    if (!irq_status[1])
      fail("IRQ_STATUS.overflow fell while a change made behind the reader was still unread");
    if (irq !== 1'b1)
      fail("irq fell while a changed bit was still unread");
    rd(a_slice(0, 0), w);
    if (!w[5])
      fail("summary word 0 of slice 0 lost the change of circuit 5 made while the host read the other words");
    clocks(16);
    rd(A_IRQ_STATUS, irq_status);
    if (irq_status[1])
      fail("IRQ_STATUS.overflow still set after every summary bit was read");
    clocks(8);
    if (irq !== 1'b0)
      fail("irq still high after every summary bit was read");
    wr(A_IRQ_ENABLE, 32'h0);

    // A read clears its own summary word and no other. With the FIFOs full,
    // a change in every word of every slice sets only its bit. The words are
    // read in rising order, then after new changes in falling order, each
    // twice, so that a read that clears another word either loses that
    // word's bit or leaves the bit of its own word for the second read.
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 14; i++)
        fr_set(s * CIRCUITS + 368 + i, 4'h3);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++)
        for (int word = 0; word < 16; word++)
          fr_set(s * CIRCUITS + 32 * word + (7 + 5 * s + 13 * round) % 32, 4'(5 + round));
      fr_wait_sent();
      clocks(ALARM_LATENCY + EVENT_LATENCY);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 16; i++) begin
          rd(a_slice(s, 4 * (round == 0 ? i : 15 - i)), w);
          rd(a_slice(s, 4 * (round == 0 ? i : 15 - i)), w);
        end
    end
    touch(1 * CIRCUITS + 5);
    touch(0 * CIRCUITS + 5);
    touch(0 * CIRCUITS + 511);
    final_checks();
  endtask

  // Resets

  function automatic void send_gentle(int gc, int gap);
    int pick;
    pick = $urandom_range(9);
    if (pick < 7) begin
      send_next(gc, gap);
    end else if (pick == 7) begin
      src_seq[gc] = src_seq[gc] + 16'd1;
      send_next(gc, gap);
    end else if (pick == 8) begin
      send(gc, src_seq[gc] - 16'd2, gap);
    end else begin
      send(gc, src_seq[gc], gap, 0, 0, 0, 1);
    end
  endfunction

  task automatic traffic(int list[$], int count, bit gentle);
    for (int n = 0; n < count; n++)
      foreach (list[i]) begin
        if (gentle)
          send_gentle(list[i], $urandom_range(1, 9));
        else
          send_random(list[i], $urandom_range(1, 9));
        cw_req(list[i], $urandom_range(1, 9));
      end
  endtask

  // Starts an access and drops a reset a given number of clk cycles into it
  task automatic access_with_reset(bit write, bit [19:0] addr, bit [31:0] data, int which, real length_ns, int delay);
    bit [31:0] w;
    int resp;
    bit done;
    fork
      host_access(write, addr, data, 4'hF, w, resp, done);
      begin
        clocks(delay);
        pulse(which, length_ns);
      end
    join
  endtask

  task automatic run_reset_core();
    int list[$];
    int standing[$];
    int gc;
    bit [31:0] w;
    int resp;
    bit done;
    power_up();
    fr_scan_on = 1;
    wr(a_profile(3), {16'b0, 8'd2, 8'd3});
    for (int i = 0; i < 12; i++) begin
      standing.push_back((i % 8) * CIRCUITS + 480 + i);
      fr_set(standing[i], 4'(1 + i));
    end
    for (int k = 0; k < 6; k++) begin
      list.delete();
      for (int s = 0; s < SLICES; s++) begin
        gc = s * CIRCUITS + 10 + k;
        enable(gc, 16'($urandom), (s % 2) ? 3 : 0);
        list.push_back(gc);
      end
      background_list = list;
      traffic(list, 12, 0);
      clocks(60 + 17 * k);
      if (k % 2 == 0) begin
        // a core access in flight when the reset falls
        access_with_reset(k % 4 == 0, k % 4 == 0 ? a_rx(list[7]) : a_cnt(list[7], 0), {12'b0, 3'd0, 1'b1, 16'd5},
                          0, 12.9, 4 * k + $urandom_range(3));
      end else begin
        pulse(0, 12.9 + $urandom_range(20000) / 1000.0);
        // first cycle after the reset ends
        for (int s = 0; s < SLICES; s++) begin
          send(list[s], 0, 1);
          cw_req(list[s], 1);
        end
        fork
          rd(a_rx(list[3]), w);
          begin
            clocks(2);
            if (pkt_desc_valid == 0 || pkt_cwreq_valid == 0)
              fail("producers did not offer in the first cycle after the core reset");
          end
        join
      end
      wait_core_ready();
      wait_idle();
      clocks(8);

      // profiles reloaded after the core reset: entry run 3 on profile 3
      gc = 1 * CIRCUITS + 40 + k;
      enable(gc, 100, 3);
      send(gc, 100);
      send(gc, 103);
      send(gc, 107);
      cw_req(gc, 8);
      wait_idle();
      if (!rx[gc].lops)
        fail("gap of 3 with the programmed entry run 3 did not enter LOPS after a core reset");
      repair_check(standing);
    end
    background_list.delete();
    final_checks();
  endtask

  task automatic run_reset_axi();
    int list[$];
    int idle_circuit;
    int fresh;
    int gc;
    bit [31:0] w;
    power_up();
    fr_scan_on = 1;
    for (int s = 0; s < SLICES; s++) begin
      gc = s * CIRCUITS + 20;
      enable(gc, 16'(1000 * s), 0);
      list.push_back(gc);
    end
    idle_circuit = 7 * CIRCUITS + 90;
    fresh = 6 * CIRCUITS + 91;
    enable(idle_circuit, 0, 0);
    enable(fresh, 16'h5A5A, 0);
    for (int k = 0; k < 8; k++) begin
      wr(a_profile(0), {16'b0, 8'd2, 8'd2});
      wr(A_IRQ_ENABLE, 32'h1);
      send(list[k], src_seq[list[k]], 1, !rx[list[k]].l);
      src_seq[list[k]]++;
      wait_idle(EVENT_LATENCY);
      clocks(8);
      if (irq !== 1'b1)
        fail("irq low with an event waiting and its enable set");
      traffic(list, 8, 1);
      clocks(30 + 11 * k);
      case (k % 4)
        0: access_with_reset(0, a_cnt(list[k], 0), 0, 1, 8.9, 3 * k);
        1: access_with_reset(0, a_rx(list[k]), 0, 1, 8.9 + $urandom_range(5000) / 1000.0, 3 * k);
        2: access_with_reset(1, a_profile(5), {16'b0, 8'd9, 8'd9}, 1, 8.9, 3 * k);
        default: access_with_reset(1, a_rx(idle_circuit), {12'b0, 3'd0, 1'b1, 16'(k)}, 1, 8.9, 3 * k);
      endcase

      // first cycle after the reset ends: a read that an old response must not answer
      rd(a_rx(fresh), w);
      if (w[15:0] != 16'h5A5A)
        fail($sformatf("first read after the host interface reset returned %08h, not the RX word of the new address", w));
      rd(A_ID, w);
      wait_idle();
      clocks(300);

      // profiles back at their reset values: a gap of 3 does not enter
      gc = list[(k + 1) % 8];
      send(gc, src_seq[gc] + 16'd3, 1);
      src_seq[gc] = src_seq[gc] + 16'd4;
      wait_idle();
      if (rx[gc].lops)
        fail("gap of 3 entered LOPS after the host interface reset returned the entry run to 8");
      rd(a_rx(idle_circuit), w);
      foreach (list[i])
        rd(a_cnt(list[i], 0), w);
    end
    final_checks();
  endtask

  task automatic run_reset_alarm();
    int trial_list[$];
    int occupancy[4] = '{0, 1, 3, 4};
    int occ;
    int which;
    int gc;
    bit [31:0] w;
    bit [3:0] kept;
    alarm_item_t item;
    power_up();
    for (int i = 0; i < 8; i++) begin
      trial_list.push_back(i * CIRCUITS + 222 + i);
      touch(trial_list[i]);
    end
    for (int trial = 0; trial < 12; trial++) begin
      occ = occupancy[trial % 4];
      which = (trial >= 8) ? 0 : 2;
      fr_scan_on = 0;
      foreach (trial_list[i])
        fr_set(trial_list[i], 4'(1 + (trial * 3 + i) % 15));
      fr_wait_sent();
      clocks(ALARM_LATENCY);

      // updates still in the crossing when the reset falls
      drops_hi += occ;
      alarm_drop_may = 1;
      for (int i = 0; i < occ; i++) begin
        item.gc = trial_list[(trial + i) % 8];
        item.status = 4'(1 + (trial * 3 + 7 + i) % 15);
        item.burst = 1;
        alarm_items.push_back(item);
      end
      fork
        fr_wait_sent();
        begin
          repeat (occ + $urandom_range(2)) @(posedge alarm_clk);
          pulse(which, 12.9);
        end
      join
      fr_set(trial_list[trial % 8], fr_truth[trial_list[trial % 8]]);
      if (which == 0)
        wait_core_ready();
      clocks(2 * ALARM_LATENCY);

      // no stale update replayed: every status is one the framer sent last
      foreach (trial_list[i])
        rd(a_tx(trial_list[i]), w);
      rd(A_ALARM_DROPS, w);
      fr_scan_on = 1;
      fr_scan_list = trial_list;
      repair_check(trial_list);
    end

    // updates are ignored while the crossing is in reset
    gc = trial_list[2];
    fr_scan_on = 0;
    kept = fr_truth[gc];
    fork
      begin
        alarm_reset_fall();
        #200.0;
        alarm_reset_rise();
      end
      begin
        #100.0;
        item.gc = gc;
        item.status = kept ^ 4'hF;
        item.burst = 0;
        alarm_items.push_back(item);
      end
    join
    clocks(2 * ALARM_LATENCY);
    rd(a_tx(gc), w);
    if (w[19:16] != kept)
      fail($sformatf("update sent in the middle of an alarm reset was applied (status %h, kept %h)", w[19:16], kept));
    fr_scan_on = 1;
    repair_check(trial_list);
    final_checks();
  endtask

  // A host interface reset that begins after a core reset ends, while the
  // core reloads the profiles, and outlasts the core's initialization. The
  // reload starts again after the host interface reset, so no packet-side
  // ready may rise before that reset has ended. The reset begins start_ns
  // after the core reset ends in the first of eight tries, and step_ns later
  // in each further try. The STATUS reads start later by one axi_clk cycle
  // each time, so that over the tries they meet the first ready at every
  // phase of their 12 clk cycles.
  task automatic host_reset_after_core(real start_ns, real step_ns);
    for (int k = 0; k < 8; k++) begin
      longint axi_rise;
      real delay_ns;
      delay_ns = start_ns + step_ns * k;
      #($urandom_range(1000) / 1000.0 * period_ns + 0.003);
      $display("rst_n low for 12.900 ns from %0.3f ns (clk cycle %0d), axi_rst_n low %0.1f ns after it ends",
               $realtime, cycle, delay_ns);
      core_reset_fall();
      #(12.9);
      core_reset_rise();
      #(delay_ns + 0.001);
      axi_reset_fall();
      #(700.0 + 41.0 * k);
      axi_rst_n = 1;
      axi_rise = cycle;
      if (ready_first_t >= 0)
        fail($sformatf("packet-side ready at clk %0d, inside the host interface reset that began %0.1f ns after the core reset ended and lasted to clk %0d",
                       ready_first_t, delay_ns, axi_rise));
      clocks(12 + 2 * k);
      wait_core_ready();
    end
  endtask

  task automatic run_reset_all();
    int list[$];
    int gc;
    int order[3];
    real length[3];
    real minimum[3] = '{12.9, 8.9, 12.9};
    bit [31:0] w;
    power_up();
    fr_scan_on = 1;
    for (int k = 0; k < 4; k++) begin
      list.delete();
      for (int s = 0; s < SLICES; s++) begin
        gc = s * CIRCUITS + 30 + k;
        enable(gc, 16'($urandom), 0);
        list.push_back(gc);
        fr_set(gc, 4'($urandom));
      end
      wr(A_IRQ_ENABLE, 32'h3);
      traffic(list, 10, 0);
      background_list = list;
      background_on = 1;
      fork
        background_reads();
      join_none
      clocks(80 + $urandom_range(100));

      // all three resets, overlapping in a random order
      order = '{0, 1, 2};
      for (int i = 2; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 3; i++)
        length[i] = (k == 0) ? minimum[i] : minimum[i] + $urandom_range(15000) / 1000.0;
      fork
        begin
          #($urandom_range(3000) / 1000.0);
          pulse(order[0], length[order[0]]);
        end
        begin
          #($urandom_range(6000) / 1000.0);
          pulse(order[1], length[order[1]]);
        end
        begin
          #($urandom_range(9000) / 1000.0);
          pulse(order[2], length[order[2]]);
        end
      join
      background_on = 0;

      // first cycle after the last reset ends
      fork
        rd(A_ID, w);
        begin
          for (int s = 0; s < SLICES; s++) begin
            send(list[s], 0, 1);
            cw_req(list[s], 1);
          end
        end
      join
      rd(a_rx(list[1]), w);
      wait_core_ready();
      wait_idle();
      foreach (list[i])
        enable(list[i], 16'(7 * i), 0);
      traffic(list, 6, 0);
      wait_idle();
      foreach (list[i])
        check_circuit(list[i]);
    end

    // a host interface reset that outlasts the core's initialization, so that
    // the packet side waits for the reload of the profiles after it
    fork
      pulse(1, 3000.0);
      begin
        #(300.0);
        pulse(0, 12.9);
      end
    join
    foreach (list[i]) begin
      send(list[i], 0, 1);
      cw_req(list[i], 1);
    end
    wait_core_ready();
    wait_idle();

    host_reset_after_core(0.0, 2.0);
    foreach (list[i]) begin
      send(list[i], 0, 1);
      cw_req(list[i], 1);
    end
    wait_idle();
    background_list.delete();
    final_checks();
  endtask

  // Host interface reset 20 to 300 ns after a core reset

  task automatic run_reset_axi_late();
    int list[$];
    int gc;
    power_up();
    fr_scan_on = 1;
    for (int s = 0; s < SLICES; s++) begin
      gc = s * CIRCUITS + 40;
      enable(gc, 16'($urandom), 0);
      list.push_back(gc);
      fr_set(gc, 4'($urandom));
    end
    wr(A_IRQ_ENABLE, 32'h3);
    traffic(list, 10, 0);
    wait_idle();

    host_reset_after_core(20.0, 40.0);
    foreach (list[i])
      enable(list[i], 16'(7 * i), 0);
    traffic(list, 6, 0);
    wait_idle();
    final_checks();
  endtask

  // Sustained workload

  task automatic run_workload();
    int list[SLICES][$];
    int gc;
    real ingress;
    real egress;
    real worst_ingress;
    real worst_egress;
    power_up();
    fr_scan_on = 1;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 16; i++) begin
        gc = s * CIRCUITS + 32 * i + s;
        wr(a_rx(gc), {12'b0, 3'd0, 1'b1, 16'(gc * 13)});
        src_seq[gc] = 16'(gc * 13);
        list[s].push_back(gc);
        background_list.push_back(gc);
        if (i < 2) begin
          touch(gc);
          fr_set(gc, 4'(s + i));
        end
      end
    background_on = 1;
    fork
      background_reads();
    join_none

    // offers with gaps of 6 and 7 cycles
    cmd_latency_max = 0;
    desc_wait_max = 0;
    cwreq_wait_max = 0;
    for (int n = 0; n < 150; n++)
      for (int s = 0; s < SLICES; s++) begin
        send_random(list[s][$urandom_range(15)], 6 + $urandom_range(1));
        cw_req(list[s][$urandom_range(15)], 6 + $urandom_range(1));
      end
    wait_idle();

    // back-to-back offers
    for (int s = 0; s < SLICES; s++) begin
      desc_b2b_sum[s] = 0;
      desc_b2b_count[s] = 0;
      cw_b2b_sum[s] = 0;
      cw_b2b_count[s] = 0;
    end
    for (int n = 0; n < 120; n++)
      for (int s = 0; s < SLICES; s++) begin
        send_next(list[s][n % 16], 1);
        cw_req(list[s][(n * 7) % 16], 1);
      end
    wait_idle();
    background_stop();

    worst_ingress = 0;
    worst_egress = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (desc_b2b_count[s] == 0 || cw_b2b_count[s] == 0) begin
        fail($sformatf("slice %0d took no back-to-back transfers", s));
        continue;
      end
      ingress = real'(desc_b2b_sum[s]) / real'(desc_b2b_count[s]);
      egress = real'(cw_b2b_sum[s]) / real'(cw_b2b_count[s]);
      if (ingress > worst_ingress)
        worst_ingress = ingress;
      if (egress > worst_egress)
        worst_egress = egress;
    end
    $display("FIGURE ingress_cycles_per_event %0.3f", worst_ingress);
    $display("FIGURE egress_cycles_per_event %0.3f", worst_egress);
    $display("FIGURE cmd_latency_max_cycles %0d", cmd_latency_max);
    $display("FIGURE ready_wait_max_cycles %0d", desc_wait_max > cwreq_wait_max ? desc_wait_max : cwreq_wait_max);
    if (worst_ingress > 6.0 || worst_egress > 6.0)
      fail($sformatf("sustained rate of %0.3f and %0.3f cycles per event, one every 6 cycles required", worst_ingress, worst_egress));
    if (cmd_latency_max > 8)
      fail($sformatf("descriptor to command latency of %0d edges, at most 8 required", cmd_latency_max));
    if (desc_wait_max > 5 || cwreq_wait_max > 5)
      fail($sformatf("producers waited %0d and %0d cycles for ready, at most 5 allowed", desc_wait_max, cwreq_wait_max));
    background_list.delete();
    final_checks();
  endtask

  initial begin : main
    model_init();
    rst_n = 0;
    axi_rst_n = 0;
    alarm_rst_n = 0;
    for (int s = 0; s < SLICES; s++)
      cmd_ready_mode[s] = 0;
    cmd_ready_pct = 70;
    irq_quiet_from = 0;
    #2;
    void'($urandom(seed));
    $display("run %s seed %0d clk %0.3f ns alarm_clk phase %0.3f ns", test, seed, period_ns, alarm_phase_ns);
    case (test)
      "sequence":       run_sequence();
      "lops":           run_lops();
      "aging":          run_aging();
      "defects":        run_defects();
      "alarm":          run_alarm();
      "host":           run_host();
      "overflow":       run_overflow();
      "reset_core":     run_reset_core();
      "reset_axi":      run_reset_axi();
      "reset_alarm":    run_reset_alarm();
      "reset_all":      run_reset_all();
      "workload":       run_workload();
      "alarm_rx_burst": run_alarm_rx_burst();
      "reset_axi_late": run_reset_axi_late();
      default:          fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
