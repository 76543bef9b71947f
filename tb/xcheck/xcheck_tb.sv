`timescale 1ns/1ps

// Four-state check that no control output of the block is unknown after reset.
module xcheck_tb;

  // Clocks and resets
  localparam real CLK_LOW_NS = 0.555;
  localparam real CLK_HIGH_NS = 0.556;
  localparam real ALARM_LOW_NS = 1.607;
  localparam real ALARM_HIGH_NS = 1.608;
  localparam real ALARM_PHASE_NS = 0.7;
  localparam real CORE_RESET_NS = 12.9;
  localparam real AXI_RESET_NS = 8.9;
  localparam real ALARM_RESET_NS = 12.9;

  // Checks start where the interface specification (sections Resets and
  // Response bounds) has the outputs forced low after a reset falls: the
  // packet and framer ports at the 12th rising clk edge, the AXI port at the
  // 2nd rising axi_clk edge and irq 4 axi_clk cycles after that.
  localparam int CORE_FORCE_EDGE = 12;
  localparam int AXI_FORCE_EDGE = 2;
  localparam int IRQ_LOW_EDGE = AXI_FORCE_EDGE + 4;

  localparam int READY_LIMIT = 2300;
  localparam int AXI_LIMIT = 400;
  localparam real SKEW_NS = 0.05;

  localparam bit [19:0] A_ID = 20'h00000;
  localparam bit [19:0] A_STATUS = 20'h00004;
  localparam bit [19:0] A_IRQ_ENABLE = 20'h0000C;

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         alarm_clk;
  logic         alarm_rst_n;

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

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [19:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [19:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  nightjar_oam dut (.*);

  // Clock generators
  // axi_clk is clk divided by 2 with aligned rising edges, as the chip makes it.
  initial begin
    clk = 0;
    axi_clk = 0;
    forever begin
      #(CLK_LOW_NS);
      clk = 1;
      axi_clk = !axi_clk;
      #(CLK_HIGH_NS);
      clk = 0;
    end
  end

  initial begin
    alarm_clk = 0;
    #(ALARM_PHASE_NS);
    forever begin
      alarm_clk = 1;
      #(ALARM_HIGH_NS);
      alarm_clk = 0;
      #(ALARM_LOW_NS);
    end
  end

  // Edge counts since the resets fell at time 0
  int clk_edges = 0;
  int axi_edges = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge axi_clk)
    axi_edges++;

  // Checks
  // Outputs are sampled at every falling edge of clk, where the logic of all
  // three domains has settled. Data buses are checked only while their valid
  // is high.
  int unknowns = 0;
  int core_samples = 0;
  int axi_samples = 0;
  int irq_samples = 0;

  function automatic void report_unknown(string kind, string name, string value);
    unknowns++;
    if (unknowns <= 20)
      $error("%s output %s is %s at clk edge %0d", kind, name, value, clk_edges);
  endfunction

  function automatic void check_core_outputs();
    for (int s = 0; s < 8; s++) begin
      if ($isunknown(pkt_desc_ready[s]))
        report_unknown("control", $sformatf("pkt_desc_ready[%0d]", s), $sformatf("%b", pkt_desc_ready[s]));
      if ($isunknown(pkt_cwreq_ready[s]))
        report_unknown("control", $sformatf("pkt_cwreq_ready[%0d]", s), $sformatf("%b", pkt_cwreq_ready[s]));
      if ($isunknown(pkt_cwrsp_valid[s]))
        report_unknown("control", $sformatf("pkt_cwrsp_valid[%0d]", s), $sformatf("%b", pkt_cwrsp_valid[s]));
      if ($isunknown(fr_cmd_valid[s]))
        report_unknown("control", $sformatf("fr_cmd_valid[%0d]", s), $sformatf("%b", fr_cmd_valid[s]));
      if (pkt_cwrsp_valid[s] === 1'b1 && $isunknown(pkt_cwrsp_word[s*32 +: 32]))
        report_unknown("data", $sformatf("pkt_cwrsp_word[%0d +: 32]", s*32), $sformatf("%b", pkt_cwrsp_word[s*32 +: 32]));
      if (fr_cmd_valid[s] === 1'b1 && $isunknown(fr_cmd_data[s*16 +: 16]))
        report_unknown("data", $sformatf("fr_cmd_data[%0d +: 16]", s*16), $sformatf("%b", fr_cmd_data[s*16 +: 16]));
    end
    core_samples++;
  endfunction

  function automatic void check_axi_outputs();
    if ($isunknown(s_axi_awready))
      report_unknown("control", "s_axi_awready", $sformatf("%b", s_axi_awready));
    if ($isunknown(s_axi_wready))
      report_unknown("control", "s_axi_wready", $sformatf("%b", s_axi_wready));
    if ($isunknown(s_axi_bvalid))
      report_unknown("control", "s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
    if ($isunknown(s_axi_arready))
      report_unknown("control", "s_axi_arready", $sformatf("%b", s_axi_arready));
    if ($isunknown(s_axi_rvalid))
      report_unknown("control", "s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      report_unknown("data", "s_axi_bresp", $sformatf("%b", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
      report_unknown("data", "s_axi_rresp", $sformatf("%b", s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
      report_unknown("data", "s_axi_rdata", $sformatf("%b", s_axi_rdata));
    axi_samples++;
  endfunction

  always @(negedge clk) begin
    if (clk_edges >= CORE_FORCE_EDGE)
      check_core_outputs();
    if (axi_edges >= AXI_FORCE_EDGE)
      check_axi_outputs();
    if (axi_edges >= IRQ_LOW_EDGE) begin
      if ($isunknown(irq))
        report_unknown("control", "irq", $sformatf("%b", irq));
      irq_samples++;
    end
  end

  // Host accesses
  // The master drives its outputs a short skew after the axi_clk edge.
  task automatic axi_read(input bit [19:0] addr, output logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    #(SKEW_NS);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_LIMIT);
    if (waited >= AXI_LIMIT)
      $fatal(1, "read of %05h not accepted in %0d axi_clk cycles", addr, AXI_LIMIT);
    #(SKEW_NS);
    s_axi_arvalid = 0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_LIMIT);
    if (waited >= AXI_LIMIT)
      $fatal(1, "read of %05h not answered in %0d axi_clk cycles", addr, AXI_LIMIT);
    data = s_axi_rdata;
  endtask

  task automatic axi_write(input bit [19:0] addr, input bit [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(posedge axi_clk);
    #(SKEW_NS);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      waited++;
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      #(SKEW_NS);
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
    end
    if (waited >= AXI_LIMIT)
      $fatal(1, "write of %05h not accepted in %0d axi_clk cycles", addr, AXI_LIMIT);
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_LIMIT);
    if (waited >= AXI_LIMIT)
      $fatal(1, "write of %05h not answered in %0d axi_clk cycles", addr, AXI_LIMIT);
    if (s_axi_bresp !== 2'b00)
      $fatal(1, "write of %05h answered %b", addr, s_axi_bresp);
  endtask

  // Run
  int window;
  int rise_edge;
  logic [31:0] status;
  logic [7:0] admitted = '0;
  logic idle_clock = 0;
  logic never_loaded;

  always_ff @(posedge idle_clock)
    never_loaded <= 1'b1;

  always @(negedge clk)
    admitted |= pkt_cwreq_ready & ~{8{$isunknown(pkt_cwreq_ready)}};

  initial begin
    if (!$value$plusargs("window=%d", window))
      window = 4096;

    // A run in two states, or with registers started at a value, would hide
    // every unknown, so a register that is never clocked must read x.
    #0;
    if (never_loaded !== 1'bx)
      $fatal(1, "a register that was never clocked reads %b, so the run is not in four states", never_loaded);

    // idle inputs and all three resets asserted
    rst_n = 0;
    axi_rst_n = 0;
    alarm_rst_n = 0;
    pkt_desc_valid = '0;
    pkt_desc_data = '0;
    pkt_cwreq_valid = '0;
    pkt_cwreq_data = '0;
    fr_cmd_ready = '1;
    fr_alarm_valid = 0;
    fr_alarm_circuit = '0;
    fr_alarm_status = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // each reset held for its minimum length
    fork
      #(CORE_RESET_NS) rst_n = 1;
      #(AXI_RESET_NS) axi_rst_n = 1;
      #(ALARM_RESET_NS) alarm_rst_n = 1;
    join
    rise_edge = clk_edges;
    $display("resets released by clk edge %0d, core outputs checked from edge %0d, AXI outputs from axi_clk edge %0d, irq from %0d",
             rise_edge, CORE_FORCE_EDGE, AXI_FORCE_EDGE, IRQ_LOW_EDGE);

    // initialization
    status = '0;
    while (status[0] !== 1'b1 && clk_edges - rise_edge < READY_LIMIT)
      axi_read(A_STATUS, status);
    if (status[0] !== 1'b1)
      $fatal(1, "STATUS.core_ready not read as 1 within %0d clk cycles of the reset release (last read %h)",
             READY_LIMIT, status);
    $display("STATUS.core_ready read as 1 at clk edge %0d", clk_edges);

    // window with the interrupts enabled and the host polling
    axi_write(A_IRQ_ENABLE, 32'h7);
    axi_read(A_IRQ_ENABLE, status);
    if (status[2:0] !== 3'b111)
      $fatal(1, "IRQ_ENABLE read back as %h", status);
    fork
      repeat (window) @(posedge clk);
      forever begin
        axi_read(A_ID, status);
        repeat (64) @(posedge axi_clk);
        axi_read(A_STATUS, status);
        repeat (64) @(posedge axi_clk);
      end
    join_any
    disable fork;
    @(negedge clk);

    if (core_samples < window || axi_samples < window || irq_samples < window)
      $fatal(1, "only %0d core, %0d AXI and %0d irq samples were checked", core_samples, axi_samples, irq_samples);
    if (admitted !== 8'hFF)
      $fatal(1, "pkt_cwreq_ready never rose in the slices of mask %b, so the window did not see a running block", ~admitted);
    if (unknowns > 0)
      $fatal(1, "XCHECK FAIL: %0d unknown samples of control outputs or of data under their valid", unknowns);
    $display("BENCH PASS xcheck: %0d core samples from clk edge %0d, %0d AXI samples from axi_clk edge %0d, %0d irq samples, up to clk edge %0d",
             core_samples, CORE_FORCE_EDGE, axi_samples, AXI_FORCE_EDGE, irq_samples, clk_edges);
    $finish;
  end

endmodule
