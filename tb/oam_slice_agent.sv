`timescale 1ns/1ps

// Packet and framer ports of one slice
module oam_slice_agent
  import oam_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic        clk,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        cwreq_valid,
  input  logic        cwreq_ready,
  output logic [15:0] cwreq_data,
  input  logic        cwrsp_valid,
  input  logic [31:0] cwrsp_word,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [15:0] cmd_data
);

  bit presented;
  bit [15:0] head;
  longint last_scan_seen;
  longint last_desc_ready;
  longint last_cw_ready;
  longint last_cmd_low;
  longint desc_offer;
  longint cw_offer;
  longint desc_last_xfer;
  longint cw_last_xfer;
  bit desc_b2b;
  bit cw_b2b;
  bit desc_wait_reported;
  bit cw_wait_reported;
  bit low_seen;
  int low_bucket[16];

  initial begin
    desc_valid = 0;
    desc_data = '0;
    cwreq_valid = 0;
    cwreq_data = '0;
    cmd_ready = 1;
    presented = 0;
    last_scan_seen = -10;
    last_desc_ready = -100;
    last_cw_ready = -100;
    last_cmd_low = -1000;
    desc_last_xfer = -100;
    cw_last_xfer = -100;
    low_seen = 0;
    foreach (low_bucket[i])
      low_bucket[i] = 0;
  end

  function automatic longint recent_stall();
    longint sum;
    sum = 0;
    foreach (low_bucket[i])
      sum += low_bucket[i];
    return sum;
  endfunction

  function automatic void take_command(bit [15:0] c);
    expect_t e;
    int latency;
    if (c[12]) begin
      last_scan_seen = cycle;
      scan_command(SLICE, c, cycle, recent_stall());
      return;
    end
    if (exp_q[SLICE].size() == 0) begin
      fail($sformatf("slice %0d presented command %04h with no descriptor waiting for one", SLICE, c));
      return;
    end
    e = exp_q[SLICE].pop_front();
    latency = int'(cycle - e.at - 1);
    if (latency > cmd_latency_max)
      cmd_latency_max = latency;
    if (latency < 4)
      fail($sformatf("slice %0d command %04h presented %0d edges after its descriptor, earlier than edge 4", SLICE, c, latency));
    else if (e.exact && latency != 4 && !(latency == 5 && last_scan_seen == cycle - 1))
      fail($sformatf("slice %0d command %04h presented %0d edges after its descriptor with fr_cmd_ready high throughout (4, or 5 behind a scan command)",
                     SLICE, c, latency));
    desc_resolve(e, c);
  endfunction

  always @(posedge clk) begin
    bit low;
    bit desc_xfer;
    bit cw_xfer;
    desc_item_t item;
    cw_item_t cw;
    // Between the top's second stage and the force at this slice the outputs
    // are free, and what they take there is discarded.
    low = core_must_low || core_force_low;

    // valid and ready outputs under reset
    if (core_checks_on) begin
      if ($isunknown({desc_ready, cwreq_ready, cwrsp_valid, cmd_valid}))
        fail($sformatf("slice %0d valid or ready output unknown", SLICE));
      if (core_force_low && (desc_ready === 1'b1 || cwreq_ready === 1'b1 || cwrsp_valid === 1'b1 || cmd_valid === 1'b1))
        fail($sformatf("slice %0d valid or ready high (desc_ready %b cwreq_ready %b cwrsp_valid %b cmd_valid %b) at edge %0d after rst_n fell, edge %0d after it rose, while the core reset holds them low",
                       SLICE, desc_ready, cwreq_ready, cwrsp_valid, cmd_valid, cycle - core_fall_edge, cycle - core_rise_edge));
    end

    if (low && !low_seen) begin
      desc_valid <= 0;
      cwreq_valid <= 0;
      desc_items[SLICE].delete();
      cw_items[SLICE].delete();
      presented = 0;
    end
    low_seen = low;

    // command sink
    if (!cmd_ready)
      last_cmd_low = cycle;
    low_bucket[(cycle / 64) % 16] = (cycle % 64 == 0) ? !cmd_ready : low_bucket[(cycle / 64) % 16] + !cmd_ready;
    slice_hold[SLICE] += !cmd_ready;
    if (!cmd_ready)
      for (int i = 0; i < exp_q[SLICE].size(); i++)
        exp_q[SLICE][i].exact = 0;
    if (!low && core_checks_on) begin
      if (cmd_valid === 1'b1) begin
        if (cmd_data[12])
          last_scan_seen = cycle;
        if (!presented) begin
          presented = 1;
          head = cmd_data;
          take_command(head);
        end else if (cmd_data !== head) begin
          fail($sformatf("slice %0d fr_cmd_data changed from %04h to %04h while waiting for ready", SLICE, head, cmd_data));
        end
        if (cmd_ready)
          presented = 0;
      end else if (presented) begin
        fail($sformatf("slice %0d fr_cmd_valid fell prior command %04h was taken", SLICE, head));
        presented = 0;
      end
    end

    // control-word responses, exactly 5 edges after the request
    if (!low && core_checks_on) begin
      while (cw_q[SLICE].size() > 0 && cw_q[SLICE][0].due < cycle) begin
        fail($sformatf("slice %0d no control-word response for circuit %0d due at clk %0d", SLICE,
                       cw_q[SLICE][0].gc % CIRCUITS, cw_q[SLICE][0].due));
        void'(cw_q[SLICE].pop_front());
      end
      if (cwrsp_valid === 1'b1) begin
        if (cw_q[SLICE].size() == 0 || cw_q[SLICE][0].due != cycle) begin
          fail($sformatf("slice %0d control-word response %08h with no request 5 edges prior", SLICE, cwrsp_word));
        end else begin
          cw_check(SLICE, cw_q[SLICE][0], cwrsp_word);
          void'(cw_q[SLICE].pop_front());
        end
      end else if (cw_q[SLICE].size() > 0 && cw_q[SLICE][0].due == cycle) begin
        fail($sformatf("slice %0d control-word response for circuit %0d missing 5 edges after its request", SLICE,
                       cw_q[SLICE][0].gc % CIRCUITS));
        void'(cw_q[SLICE].pop_front());
      end
    end

    // admission rhythm, judged once the reset has reached this slice
    if (cwreq_ready === 1'b1) begin
      if (core_checks_on && !low && cycle - last_cw_ready < 6)
        fail($sformatf("slice %0d pkt_cwreq_ready high twice within one frame", SLICE));
      last_cw_ready = cycle;
    end
    if (desc_ready === 1'b1) begin
      if (core_checks_on && !low && cycle - last_desc_ready < 6)
        fail($sformatf("slice %0d pkt_desc_ready high twice within one frame", SLICE));
      last_desc_ready = cycle;
    end

    // control-word request producer
    cw_xfer = cwreq_valid && cwreq_ready === 1'b1 && !low;
    if (cw_xfer) begin
      cw_transfer(SLICE, cwreq_data, cycle);
      cw_transfers[SLICE]++;
      if (core_running && cycle - cw_offer > cwreq_wait_max)
        cwreq_wait_max = int'(cycle - cw_offer);
      if (cw_b2b && cw_last_xfer >= 0 && cw_offer == cw_last_xfer + 1) begin
        cw_b2b_sum[SLICE] += cycle - cw_last_xfer;
        cw_b2b_count[SLICE]++;
      end
      cw_last_xfer = cycle;
      cw_wait_reported = 0;
    end else if (cwreq_valid && core_running && !low && cycle - cw_offer > 5 && !cw_wait_reported) begin
      fail($sformatf("slice %0d control-word request waited more than 5 cycles for ready", SLICE));
      cw_wait_reported = 1;
    end
    if (!cwreq_valid || cw_xfer) begin
      if (cw_items[SLICE].size() > 0 && cycle + 1 >= cw_last_xfer + cw_items[SLICE][0].gap && core_rst_level) begin
        cw = cw_items[SLICE].pop_front();
        cwreq_valid <= 1;
        cwreq_data <= cw.data;
        cw_offer = cycle + 1;
        cw_b2b = cw.gap <= 1;
      end else begin
        cwreq_valid <= 0;
      end
    end

    // descriptor producer
    desc_xfer = desc_valid && desc_ready === 1'b1 && !low;
    if (desc_xfer) begin
      void'(desc_transfer(SLICE, desc_data, cycle, cmd_ready));
      desc_transfers[SLICE]++;
      if (core_running && cycle - last_cmd_low > 48 && cycle - desc_offer > desc_wait_max)
        desc_wait_max = int'(cycle - desc_offer);
      if (desc_b2b && desc_last_xfer >= 0 && desc_offer == desc_last_xfer + 1) begin
        desc_b2b_sum[SLICE] += cycle - desc_last_xfer;
        desc_b2b_count[SLICE]++;
      end
      desc_last_xfer = cycle;
      desc_wait_reported = 0;
    end else if (desc_valid && core_running && !low && cycle - desc_offer > 5 && !desc_wait_reported
                 && desc_offer - last_cmd_low > 48) begin
      fail($sformatf("slice %0d descriptor waited more than 5 cycles for ready with fr_cmd_ready high", SLICE));
      desc_wait_reported = 1;
    end
    if (!desc_valid || desc_xfer) begin
      if (desc_items[SLICE].size() > 0 && cycle + 1 >= desc_last_xfer + desc_items[SLICE][0].gap && core_rst_level) begin
        item = desc_items[SLICE].pop_front();
        desc_valid <= 1;
        desc_data <= item.d;
        desc_offer = cycle + 1;
        desc_b2b = item.gap <= 1;
      end else begin
        desc_valid <= 0;
      end
    end

    // framer readiness
    case (cmd_ready_mode[SLICE])
      0: cmd_ready <= 1;
      1: cmd_ready <= ($urandom_range(99) < cmd_ready_pct);
      default: cmd_ready <= 0;
    endcase
  end

endmodule
