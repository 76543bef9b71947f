// Unit test of oam_slice: descriptor to command latency, LOPS by gap and by
// silence, control word, host read, clear-on-read counter and event pop,
// counters at their limit and a reset at the ports.
`timescale 1ns / 1ps
module oam_slice_unit_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_pre_n = 1'b0;
    logic        pkt_desc_valid = 1'b0;
    logic        pkt_desc_ready;
    logic [63:0] pkt_desc_data = '0;
    logic        pkt_cwreq_valid = 1'b0;
    logic        pkt_cwreq_ready;
    logic [15:0] pkt_cwreq_data = '0;
    logic        pkt_cwrsp_valid;
    logic [31:0] pkt_cwrsp_word;
    logic        fr_cmd_valid;
    logic        fr_cmd_ready = 1'b1;
    logic [15:0] fr_cmd_data;
    logic        host_req_valid = 1'b0;
    logic        host_req_write = 1'b0;
    logic [13:0] host_req_addr = '0;
    logic [31:0] host_req_wdata = '0;
    logic        host_rsp_valid;
    logic        host_rsp_error;
    logic [31:0] host_rsp_rdata;
    logic        cfg_valid = 1'b0;
    logic [2:0]  cfg_profile = '0;
    logic [6:0]  cfg_entry = '0;
    logic [6:0]  cfg_exit = '0;
    logic        cfg_loaded = 1'b0;
    logic [7:0]  aging_tick = '0;
    logic        alarm_valid = 1'b0;
    logic [8:0]  alarm_circuit = '0;
    logic [3:0]  alarm_status = '0;
    logic        evt_pop = 1'b0;
    logic        evt_out_valid;
    logic [19:0] evt_out_data;
    logic        evt_pending;
    logic        init_done;
    logic        changed_any;
    logic [3:0]  scan_out;

    int cycle = 0;
    int errors = 0;

    always #0.5555 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    oam_slice dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_pre_n       (rst_pre_n),
        .pkt_desc_valid  (pkt_desc_valid),
        .pkt_desc_ready  (pkt_desc_ready),
        .pkt_desc_data   (pkt_desc_data),
        .pkt_cwreq_valid (pkt_cwreq_valid),
        .pkt_cwreq_ready (pkt_cwreq_ready),
        .pkt_cwreq_data  (pkt_cwreq_data),
        .pkt_cwrsp_valid (pkt_cwrsp_valid),
        .pkt_cwrsp_word  (pkt_cwrsp_word),
        .fr_cmd_valid    (fr_cmd_valid),
        .fr_cmd_ready    (fr_cmd_ready),
        .fr_cmd_data     (fr_cmd_data),
        .host_req_valid  (host_req_valid),
        .host_req_write  (host_req_write),
        .host_req_addr   (host_req_addr),
        .host_req_wdata  (host_req_wdata),
        .host_rsp_valid  (host_rsp_valid),
        .host_rsp_error  (host_rsp_error),
        .host_rsp_rdata  (host_rsp_rdata),
        .cfg_valid       (cfg_valid),
        .cfg_profile     (cfg_profile),
        .cfg_entry       (cfg_entry),
        .cfg_exit        (cfg_exit),
        .cfg_loaded      (cfg_loaded),
        .aging_tick      (aging_tick),
        .alarm_valid     (alarm_valid),
        .alarm_circuit   (alarm_circuit),
        .alarm_status    (alarm_status),
        .evt_pop         (evt_pop),
        .evt_out_valid   (evt_out_valid),
        .evt_out_data    (evt_out_data),
        .evt_pending     (evt_pending),
        .init_done       (init_done),
        .changed_any     (changed_any),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out)
    );

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            $display("FAIL at cycle %0d: %s", cycle, what);
            errors++;
        end
    endtask

    task automatic load_profile(input int p, input int entry, input int exit_run);
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_profile = 3'(p);
        cfg_entry = 7'(entry);
        cfg_exit = 7'(exit_run);
        @(negedge clk);
        cfg_valid = 1'b0;
    endtask

    task automatic host(input bit write, input int address, input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        @(negedge clk);
        host_req_valid = 1'b1;
        host_req_write = write;
        host_req_addr = 14'(address);
        host_req_wdata = wdata;
        @(negedge clk);
        host_req_valid = 1'b0;
        while (!host_rsp_valid) begin
            @(negedge clk);
        end
        rdata = host_rsp_rdata;
        error = host_rsp_error;
        @(negedge clk);
        check(!host_rsp_valid, "response longer than one cycle");
    endtask

    // descriptor: returns the edges from its transfer to its command; cycle is
    // read at falling edges, where it counts the rising edges so far
    task automatic descriptor(input int circuit, input int seq, input bit malformed, input bit l, output int latency, output logic [15:0] command);
        int start;
        @(negedge clk);
        pkt_desc_valid = 1'b1;
        pkt_desc_data = '0;
        pkt_desc_data[8:0] = 9'(circuit);
        pkt_desc_data[24:9] = 16'(seq);
        pkt_desc_data[25] = l;
        pkt_desc_data[29] = malformed;
        pkt_desc_data[43:30] = 14'd100;
        while (!pkt_desc_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        start = cycle;
        pkt_desc_valid = 1'b0;
        while (!(fr_cmd_valid && !fr_cmd_data[12])) begin
            @(negedge clk);
            if (cycle - start > 20) begin
                break;
            end
        end
        latency = cycle - start;
        command = fr_cmd_data;
    endtask

    task automatic control_word(input int circuit, output int latency, output logic [31:0] word);
        int start;
        @(negedge clk);
        pkt_cwreq_valid = 1'b1;
        pkt_cwreq_data = 16'(circuit);
        while (!pkt_cwreq_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        start = cycle;
        pkt_cwreq_valid = 1'b0;
        while (!pkt_cwrsp_valid) begin
            @(negedge clk);
        end
        latency = cycle - start;
        word = pkt_cwrsp_word;
    endtask

    // scan commands seen
    int          scan_commands = 0;
    logic [15:0] last_scan_command;

    always @(posedge clk) begin
        if (fr_cmd_valid && fr_cmd_ready && fr_cmd_data[12]) begin
            scan_commands <= scan_commands + 1;
            last_scan_command <= fr_cmd_data;
        end
    end

    // transfers and packet commands
    int desc_count = 0;
    int packet_commands = 0;

    always @(posedge clk) begin
        if (pkt_desc_valid && pkt_desc_ready) begin
            desc_count <= desc_count + 1;
        end
        if (fr_cmd_valid && fr_cmd_ready && !fr_cmd_data[12]) begin
            packet_commands <= packet_commands + 1;
        end
    end

    // aging: profile 1 ticks every 3,500 cycles
    always @(posedge clk) begin
        aging_tick <= (init_done && (cycle % 3500 == 0)) ? 8'b0000_0010 : 8'd0;
    end

    logic [31:0] rdata;
    logic [15:0] command;
    logic [31:0] word;
    bit          error;
    int          latency;

    initial begin
        repeat (5) @(negedge clk);
        rst_pre_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        load_profile(0, 3, 2);
        load_profile(1, 2, 2);
        cfg_loaded = 1'b1;
        while (!init_done) begin
            @(negedge clk);
        end
        check(cycle > 256, "initialization shorter than the memory clear");

        // circuit 5 on profile 0, expected 100; circuit 7 on profile 1
        host(1'b1, (5 << 4) | 0, 32'h0001_0064, rdata, error);
        check(!error, "RX write refused");
        host(1'b1, (7 << 4) | 0, 32'h0003_0000, rdata, error);
        check(!error, "RX write refused");

        descriptor(5, 100, 1'b0, 1'b0, latency, command);
        check(latency == 4, $sformatf("in-order command latency %0d", latency));
        check(command == 16'h0005, $sformatf("in-order command %h", command));

        descriptor(5, 110, 1'b0, 1'b0, latency, command);
        check(latency == 4, $sformatf("gap command latency %0d", latency));
        check(command == 16'h0205, $sformatf("gap command %h (expect AIS from LOPS)", command));

        descriptor(5, 105, 1'b0, 1'b0, latency, command);
        check(command == 16'h0a05, $sformatf("late command %h", command));

        descriptor(5, 7, 1'b1, 1'b0, latency, command);
        check(command == 16'h0a05, $sformatf("malformed command %h", command));

        host(1'b0, (5 << 4) | 0, 32'd0, rdata, error);
        check(!error && rdata[15:0] == 16'd111 && rdata[16] && rdata[20], $sformatf("RX read %h", rdata));

        control_word(5, latency, word);
        check(latency == 5, $sformatf("control word latency %0d", latency));
        check(word == 32'h0400_0000, $sformatf("control word %h", word));
        control_word(5, latency, word);
        check(word == 32'h0400_0001, $sformatf("second control word %h", word));

        // counters: two played, one gap of 9, one late, one malformed
        host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
        check(rdata == 32'd2, $sformatf("rx_packets %0d", rdata));
        host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
        check(rdata == 32'd0, $sformatf("rx_packets after clear %0d", rdata));
        host(1'b0, (5 << 4) | 9, 32'd0, rdata, error);
        check(rdata == 32'd200, $sformatf("rx_octets %0d", rdata));
        host(1'b0, (5 << 4) | 10, 32'd0, rdata, error);
        check(rdata == 32'd9, $sformatf("lost_packets %0d", rdata));
        host(1'b0, (5 << 4) | 11, 32'd0, rdata, error);
        check(rdata == 32'd1, $sformatf("late_packets %0d", rdata));
        host(1'b0, (5 << 4) | 12, 32'd0, rdata, error);
        check(rdata == 32'd1, $sformatf("malformed %0d", rdata));
        host(1'b1, (5 << 4) | 8, 32'd0, rdata, error);
        check(error, "counter write accepted");
        host(1'b0, (5 << 4) | 2, 32'd0, rdata, error);
        check(error, "unmapped word accepted");

        // events: LOPS entry of circuit 5
        check(evt_pending, "no event pending");
        @(negedge clk);
        evt_pop = 1'b1;
        @(negedge clk);
        evt_pop = 1'b0;
        check(!evt_out_valid, "event early");
        @(negedge clk);
        check(evt_out_valid && evt_out_data[8:0] == 9'd5 && evt_out_data[9] && evt_out_data[17], $sformatf("event %h", evt_out_data));

        // framer update on circuit 5: control word L follows it
        @(negedge clk);
        alarm_valid = 1'b1;
        alarm_circuit = 9'd5;
        alarm_status = 4'b0001;
        @(negedge clk);
        alarm_valid = 1'b0;
        repeat (20) @(negedge clk);
        control_word(5, latency, word);
        check(word == 32'h0c00_0002, $sformatf("control word after LOS %h", word));
        host(1'b0, (5 << 4) | 1, 32'd0, rdata, error);
        check(rdata == 32'h0001_0003, $sformatf("TX read %h", rdata));

        // silence on circuit 7: entry by the scan
        while (scan_commands == 0 && cycle < 40000) begin
            @(negedge clk);
        end
        check(scan_commands == 1 && last_scan_command == 16'h1207, $sformatf("scan command %h count %0d", last_scan_command, scan_commands));
        host(1'b0, (7 << 4) | 0, 32'd0, rdata, error);
        check(rdata[20] && rdata[21], $sformatf("RX read after silence %h", rdata));

        host(1'b0, 14'h2010, 32'd0, rdata, error);
        check(!error && rdata == 32'd0, "SLICE_STATUS");
        host(1'b0, 14'h2000, 32'd0, rdata, error);
        check(!error && rdata == 32'd0, "SUMMARY[0]");

        // framer not ready: admission stops with the queue full, nothing is lost
        begin
            int first_count;
            int seq;
            first_count = desc_count;
            seq = 111;
            packet_commands = 0;
            fr_cmd_ready = 1'b0;
            pkt_desc_data = '0;
            pkt_desc_data[8:0] = 9'd5;
            pkt_desc_valid = 1'b1;
            for (int i = 0; i < 120; i++) begin
                pkt_desc_data[24:9] = 16'(seq);
                pkt_desc_data[25] = seq[0];
                @(negedge clk);
                if (desc_count != first_count + seq - 111) begin
                    seq++;
                end
            end
            pkt_desc_valid = 1'b0;
            check(desc_count - first_count == 3, $sformatf("admitted %0d with the framer stalled", desc_count - first_count));
            fr_cmd_ready = 1'b1;
            repeat (20) @(negedge clk);
            check(packet_commands == desc_count - first_count, $sformatf("%0d commands for %0d descriptors", packet_commands, desc_count - first_count));
        end

        // events beyond the FIFO go to the changed vector
        for (int i = 0; i < 10; i++) begin
            descriptor(5, 114 + i, 1'b0, 1'(i), latency, command);
        end
        check(changed_any, "changed vector empty after an event overflow");
        host(1'b0, 14'h2000, 32'd0, rdata, error);
        check(rdata == 32'h0000_0020, $sformatf("SUMMARY[0] %h", rdata));
        host(1'b0, 14'h2000, 32'd0, rdata, error);
        check(rdata == 32'd0, $sformatf("SUMMARY[0] after clear %h", rdata));
        repeat (2) @(negedge clk);
        check(!changed_any, "changed_any after the summary read");

        // framer updates on consecutive cycles overflow the hold
        @(negedge clk);
        alarm_valid = 1'b1;
        alarm_circuit = 9'd9;
        repeat (6) begin
            alarm_status = alarm_status + 4'd1;
            @(negedge clk);
        end
        alarm_valid = 1'b0;
        repeat (30) @(negedge clk);
        host(1'b0, 14'h2010, 32'd0, rdata, error);
        check(rdata == 32'd1, "SLICE_STATUS after hold overflow");
        host(1'b0, 14'h2010, 32'd0, rdata, error);
        check(rdata == 32'd0, "SLICE_STATUS not cleared on read");

        // counters near their limit
        // The words are put straight into the macro model while no access is
        // in flight. The sums must carry across bytes and saturate.
        begin
            logic [15:0] next_seq;
            host(1'b0, (5 << 4) | 0, 32'd0, rdata, error);
            next_seq = rdata[15:0];
            repeat (10) @(negedge clk);
            dut.g_counter[0].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'hffff_fffe;
            dut.g_counter[1].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'h00ff_ffc0;
            dut.g_counter[2].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'hffff_fff0;
            descriptor(5, next_seq, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 1, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 22, 1'b0, 1'b0, latency, command);
            host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
            check(rdata == 32'hffff_ffff, $sformatf("rx_packets near the limit %h", rdata));
            host(1'b0, (5 << 4) | 9, 32'd0, rdata, error);
            check(rdata == 32'h0100_00ec, $sformatf("rx_octets across bytes %h", rdata));
            host(1'b0, (5 << 4) | 10, 32'd0, rdata, error);
            check(rdata == 32'hffff_ffff, $sformatf("lost_packets near the limit %h", rdata));
        end

        // saturated counters keep their value, and the read clears them
        // The same steps stand in the reference model's tests. The top bits
        // of lost_packets and resyncs are also set without a carry into them.
        begin
            logic [15:0] next_seq;
            host(1'b0, (5 << 4) | 0, 32'd0, rdata, error);
            next_seq = rdata[15:0];
            repeat (10) @(negedge clk);
            dut.g_counter[0].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'hffff_fffd;
            dut.g_counter[1].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'hffff_ff00;
            dut.g_counter[2].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'h8000_0000;
            dut.g_counter[5].u_bank.u_sram.g_bank[0].u_macro.mem[5] = 32'h0007_ffff;
            descriptor(5, next_seq, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 5, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 6, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 7, 1'b0, 1'b0, latency, command);
            descriptor(5, next_seq + 1007, 1'b0, 1'b0, latency, command);
            host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
            check(rdata == 32'hffff_ffff, $sformatf("rx_packets after events at saturation %h", rdata));
            host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
            check(rdata == 32'd0, $sformatf("rx_packets not cleared by the read at saturation %h", rdata));
            host(1'b0, (5 << 4) | 9, 32'd0, rdata, error);
            check(rdata == 32'hffff_ffff, $sformatf("rx_octets after events at saturation %h", rdata));
            host(1'b0, (5 << 4) | 10, 32'd0, rdata, error);
            check(rdata == 32'h8000_0004, $sformatf("lost_packets with bit 31 set %h", rdata));
            host(1'b0, (5 << 4) | 13, 32'd0, rdata, error);
            check(rdata == 32'h0008_0000, $sformatf("resyncs carried into bit 19 %h", rdata));
            descriptor(5, next_seq + 1008, 1'b0, 1'b0, latency, command);
            host(1'b0, (5 << 4) | 8, 32'd0, rdata, error);
            check(rdata == 32'd1, $sformatf("rx_packets after a clear at saturation %h", rdata));
            host(1'b0, (5 << 4) | 9, 32'd0, rdata, error);
            check(rdata == 32'd100, $sformatf("rx_octets after a clear at saturation %h", rdata));
        end

        // reset at the ports in mid-traffic
        // Both reset inputs are registered in the slice, so no output follows
        // them within a cycle. The outputs fall at the edge that takes
        // rst_pre_n low, the logic resets one edge after the one that takes
        // rst_n low, and the held command is dropped.
        begin
            int start;
            fr_cmd_ready = 1'b0;
            @(negedge clk);
            pkt_desc_valid = 1'b1;
            pkt_desc_data = '0;
            pkt_desc_data[8:0] = 9'd5;
            while (!pkt_desc_ready) begin
                @(negedge clk);
            end
            @(negedge clk);
            pkt_desc_valid = 1'b0;
            while (!fr_cmd_valid) begin
                @(negedge clk);
            end
            rst_pre_n = 1'b0;
            #0.1;
            check(fr_cmd_valid, "valid fell in the same cycle as rst_pre_n");
            @(negedge clk);
            check(!fr_cmd_valid, "command valid after the edge that took rst_pre_n low");
            check(init_done, "logic reset at the edge that took rst_pre_n low");
            rst_n = 1'b0;
            @(negedge clk);
            check(init_done, "logic reset at the edge that took rst_n low");
            @(negedge clk);
            check(!init_done, "logic not reset one edge after rst_n fell");
            repeat (12) begin
                check(!(pkt_desc_ready || pkt_cwreq_ready || pkt_cwrsp_valid || fr_cmd_valid || host_rsp_valid || evt_out_valid),
                      "valid or ready high in reset");
                @(negedge clk);
            end
            rst_pre_n = 1'b1;
            @(negedge clk);
            rst_n = 1'b1;
            fr_cmd_ready = 1'b1;
            start = cycle;
            while (!init_done && cycle - start < 1000) begin
                check(!(pkt_desc_ready || pkt_cwreq_ready || pkt_cwrsp_valid || fr_cmd_valid || host_rsp_valid || evt_out_valid),
                      "valid or ready high before initialization");
                @(negedge clk);
            end
            check(init_done && cycle - start > 256, $sformatf("initialization after reset took %0d cycles", cycle - start));
            host(1'b0, (5 << 4) | 0, 32'd0, rdata, error);
            check(!error && rdata == 32'd0, $sformatf("RX after reset %h", rdata));
        end

        if (errors == 0) begin
            $display("UNIT PASS at cycle %0d", cycle);
        end else begin
            $error("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $error("UNIT FAIL: watchdog");
        $finish;
    end

endmodule
