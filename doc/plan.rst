Nightjar-OAM plan
=================

Nightjar-OAM is built as eight identical hardened slices (``oam_slice``,
instances ``u_slice0`` to ``u_slice7``, all in orientation R0) and a top
level (``nightjar_oam``). What the block does at its ports and registers is
specified in the interface specification; this document is the plan of the
implementation: the units, the slice boundary, the slot table, the
memories, the floorplan and the clocking.

Slice boundary
--------------

Every slice port except the packet and framer ports connects to a register
of the top's pipelines in the south strip, and every such slice port is
registered inside the slice too, so each crossing of the boundary is a
register-to-register path of about half a period on each side.

=================== ===== ===== =============================================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================================
clk                 in    1     core clock
rst_n               in    1     logic reset, synchronous, active low (third synchronizer stage,
                                carried by the reset pipeline)
rst_pre_n           in    1     second synchronizer stage, carried alongside; valid and ready
                                outputs are low while either reset input is low
pkt_desc_valid      in    1
pkt_desc_ready      out   1
pkt_desc_data       in    64
pkt_cwreq_valid     in    1
pkt_cwreq_ready     out   1
pkt_cwreq_data      in    16
pkt_cwrsp_valid     out   1
pkt_cwrsp_word      out   32
fr_cmd_valid        out   1
fr_cmd_ready        in    1
fr_cmd_data         out   16
host_req_valid      in    1     one cycle per request; the top never has two outstanding
host_req_write      in    1
host_req_addr       in    14    word address within the slice window (address bits [15:2])
host_req_wdata      in    32
host_rsp_valid      out   1     one cycle per request, exactly once
host_rsp_error      out   1     SLVERR
host_rsp_rdata      out   32
cfg_valid           in    1     one cycle per profile load
cfg_profile         in    3
cfg_entry           in    7
cfg_exit            in    7
cfg_loaded          in    1     level: every profile has been loaded since the last reset
aging_tick          in    8     one-cycle pulse per profile tick
alarm_valid         in    1     framer update for this slice (at most one per cycle)
alarm_circuit       in    9
alarm_status        in    4
evt_pop             in    1     one-cycle request to pop one event
evt_out_valid       out   1     one cycle, a fixed 2 cycles after ``evt_pop``, only when
                                an event was popped
evt_out_data        out   20    slice event word (below)
evt_pending         out   1     level: the slice event FIFO is not empty
init_done           out   1     level: memory initialization is done and ``cfg_loaded`` was
                                seen; the frame runs
changed_any         out   1     level: OR of the changed vector
scan_en             in    1
test_mode           in    1
scan_in             in    4
scan_out            out   4
=================== ===== ===== =============================================================

Slice event word: [8:0] circuit, [9] lops, [10] l, [11] r, [12] m_rdi,
[16:13] framer status, [17] lops changed, [18] received defects changed,
[19] framer status changed. The top adds the slice number and the valid
bit.

Slot table
----------

The frame counter runs s0 to s5 from the end of initialization. A read in
slot s presents its address during s and the macro takes it at the end of
s; the data passes the bank select and is registered at the end of the
next cycle. The compute cycle follows, and its result goes to the macro as
the write of the same read-modify-write, taken at the end of that cycle.

=========== ============ ============ ============ ============== ============ ===============
Memory      s0           s1           s2           s3             s4           s5
=========== ============ ============ ============ ============== ============ ===============
rx_state    ingress R    egress read  ingress W    scan or host R host read    scan or host W
tx_state    egress R     host read    egress W     alarm or host R host read   alarm or host W
counter[k]  host W       event R                   event W        host R
            (clear)
=========== ============ ============ ============ ============== ============ ===============

``pkt_desc_ready`` and ``pkt_cwreq_ready`` are high in s5, the admission
cycle before the read slot. A descriptor that transfers at the end of s5
(edge 0) is read at edge 1, registered at edge 2, its verdict and LOPS
update are computed and written at edge 3, and its command enters the
output register at edge 4. A control-word request transferring at edge 0
reads ``tx_state`` at edge 1 and ``rx_state`` at edge 2, and its response
leaves from an output register at edge 5.

Memories
--------

The release withdraws the 256x64 single-port macro. Every memory is built
on fakeram7_256x32 (8.36 x 42.0 um, single port, pins on the west edge on
M4) behind the wrapper ``sram_512x32``: two macros, with circuit bit 8 as
the bank select.

================= ========= ========== ========================================================
Memory            Size      Macros     Holds
================= ========= ========== ========================================================
rx_state          512 x 32  2          expected sequence, enable, profile, LOPS, idle, L, R,
                                       M-RDI, run count (the RX word of the interface)
tx_state          512 x 32  2          transmit sequence, framer status (the TX word)
counter[k]        512 x 32  2 each     counter k, k = 0 to NUM_COUNTERS-1
================= ========= ========== ========================================================

A slice holds 4 + 2 x NUM_COUNTERS macros, 16 at NUM_COUNTERS = 6, and the
block 128.
