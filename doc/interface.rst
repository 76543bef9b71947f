Nightjar-OAM interface specification
====================================

Nightjar-OAM checks the sequence of every received pseudowire packet on
4,096 emulated TDM circuits, runs loss-of-packets (LOPS) hysteresis per
circuit, turns received and local defects into conditioning commands for
the framer and into control words for the packet processor, and keeps
statistics counters per circuit for the host. The block is eight identical
slices of 512 circuits each (``oam_slice``) and a top level
(``nightjar_oam``). This document gives what is seen at the ports and
registers, in enough detail to verify the block from it. Circuit numbers in
the block are 12 bits; bits [11:9] select the slice and bits [8:0] the
circuit within it.

Clocks
------

=========== =========== ========== ==============================================
Clock       Port        Period     Relation
=========== =========== ========== ==============================================
clk         clk         1.111 ns   core clock
axi_clk     axi_clk     2.222 ns   ``clk`` divided by 2 outside the block, rising
                                   edges aligned, so the two are synchronous
alarm_clk   alarm_clk   3.215 ns   311.04 MHz, asynchronous to both
=========== =========== ========== ==============================================

In scan shift the tester drives all three clock ports at 10 ns with
``scan_en`` and ``test_mode`` at 1. The chip bypasses the ``axi_clk``
divider in test, so there ``axi_clk`` is a clock of its own. In functional
operation ``scan_en`` and ``test_mode`` are 0.

Top-level ports
---------------

Per-slice interfaces are packed vectors; slice ``s`` uses bits
``[s*W +: W]`` of a vector of width ``8*W``.

======================= ===== ====== ========= ===================================
Port                    Dir   Width  Clock     Meaning
======================= ===== ====== ========= ===================================
clk                     in    1                core clock
rst_n                   in    1      async     core reset, active low
axi_clk                 in    1                host interface clock
axi_rst_n               in    1      async     host interface reset, active low
alarm_clk               in    1                framer alarm clock
alarm_rst_n             in    1      async     alarm reset, active low
pkt_desc_valid          in    8      clk       descriptor valid, per slice
pkt_desc_ready          out   8      clk       descriptor ready, per slice
pkt_desc_data           in    512    clk       descriptor, 64 bits per slice
pkt_cwreq_valid         in    8      clk       control-word request valid
pkt_cwreq_ready         out   8      clk       control-word request ready
pkt_cwreq_data          in    128    clk       control-word request, 16 bits per slice
pkt_cwrsp_valid         out   8      clk       control-word response valid
pkt_cwrsp_word          out   256    clk       control word, 32 bits per slice
fr_cmd_valid            out   8      clk       conditioning command valid
fr_cmd_ready            in    8      clk       conditioning command ready
fr_cmd_data             out   128    clk       conditioning command, 16 bits per slice
fr_alarm_valid          in    1      alarm_clk framer alarm update valid
fr_alarm_circuit        in    12     alarm_clk circuit of the update
fr_alarm_status         in    4      alarm_clk alarm status of that circuit
s_axi_*                 --    --     axi_clk   AXI4-Lite slave, 20-bit address, 32-bit data
irq                     out   1      axi_clk   interrupt, active high, level
scan_en                 in    1      all       scan shift enable
test_mode               in    1      all       test mode
scan_in                 in    36     all       scan chain inputs
scan_out                out   36     all       scan chain outputs
======================= ===== ====== ========= ===================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[19:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[19:0]``,
``s_axi_arprot[2:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The PROT inputs are
ignored.

All valid/ready interfaces follow the usual rule: a transfer happens at a
rising edge where both are high, valid must stay high with its data until
the transfer, and ready may wait for valid.

Scan chains ``[4s+3:4s]`` belong to slice ``s``. Chains 32 and 33 hold the
top's ``clk`` flops, chain 34 its ``axi_clk`` flops and chain 35 its
``alarm_clk`` flops. ``scan_out`` is 0 in functional operation until the
chains are stitched, which happens after the floorplan. ``test_mode`` holds
every valid and ready output of the block low, so that scan data does not
reach the neighbouring blocks, and holds the SRAM chip enables off.

Descriptor (``pkt_desc_data``, 64 bits)
---------------------------------------

========= ============ ===========================================
Bits      Field        Meaning
========= ============ ===========================================
[8:0]     circuit      circuit within the slice
[24:9]    seq          RTP/control-word sequence number
[25]      l            received L bit
[26]      r            received R bit
[28:27]   m            received M field
[29]      malformed    the packet processor found the packet malformed
[43:30]   length       payload length in bytes
[63:44]   reserved     ignored
========= ============ ===========================================

Conditioning command (``fr_cmd_data``, 16 bits)
-----------------------------------------------

========= ========= ===========================================================
Bits      Field     Meaning
========= ========= ===========================================================
[8:0]     circuit   circuit within the slice
[9]       ais       play out AIS in place of the payload
[10]      rdi       signal RDI towards the TDM line
[11]      discard   the packet's payload must not be played (late, duplicate,
                    malformed)
[12]      scan      the command comes from the LOPS scan, not from a packet
[15:13]   reserved  0
========= ========= ===========================================================

Control-word request and response
---------------------------------

The request (``pkt_cwreq_data``, 16 bits) holds the circuit in [8:0]; bits
[15:9] are ignored. The response (``pkt_cwrsp_word``, 32 bits) is the
pseudowire control word of that circuit's next outgoing packet:

========= ========= ======================================================
Bits      Field     Value
========= ========= ======================================================
[31:28]   zero      0000
[27]      l         1 while the framer reports LOS, AIS or LOF
[26]      r         1 while the circuit is in LOPS
[25:24]   m         10 while the framer reports RDI, else 00
[23:16]   zero      fragmentation and length, always 0
[15:0]    seq       the circuit's transmit sequence number before this
                    request's increment
========= ========= ======================================================

The transmit sequence number is incremented (modulo 2^16) by each request.
``pkt_cwrsp_valid`` is high for one cycle exactly 5 rising edges after the
edge at which the request transferred; the response has no ready. ``r``
gives the LOPS state as written by the updates of earlier frames (a
descriptor of the same circuit that transferred at the same edge is not yet
seen). ``l`` and ``m`` give the framer status as stored when the request's
frame read it. A request for a circuit that is not enabled is answered all
the same.

Framer alarm update
-------------------

``fr_alarm_status`` bits: [0] LOS, [1] AIS, [2] RDI, [3] LOF. An update is
one ``alarm_clk`` cycle with ``fr_alarm_valid`` high; there is no ready.

The framer's contract: it sends at most one update in any 4 consecutive
``alarm_clk`` cycles, and repeats the status of every circuit in a
continuous scan, so each circuit's status is sent again within 52.7 us
(4,096 updates of 12.86 ns). An update that breaks the rate can be dropped;
a drop in the crossing is counted in ``ALARM_DROPS``, a drop in a slice
sets ``SLICE_STATUS.alarm_hold_overflow``. Because the status repeats, a
dropped update, or one lost to any reset, is repaired within one framer
scan (52.7 us) after the block is ready again.

An update is written to the circuit's transmit state. When it differs from
the stored status, an event is raised (framer status changed).

A slice takes at most one framer update a frame from a hold of two
entries, and an update goes ahead of a host read of ``RX`` or a host
write of ``TX`` waiting in the same frame, whatever their circuits (table
under Access to one circuit from several sources). Updates that find the
hold full are dropped. A framer that breaks its rate could therefore hold
such an access for as long as it goes on, so the host bridge bounds the
wait. A slice access enters the core 6 ``clk`` cycles after its AXI
request is accepted (the AR handshake for a read, the AW and W handshakes
for a write). Once it has been in the core for 64 ``clk`` cycles without
an answer, the crossing passes no further update until the answer has
reached the bridge. Updates that then find the crossing's two entries
full are dropped and counted in ``ALARM_DROPS``, and updates already past
the crossing that find the slice's hold full set
``SLICE_STATUS.alarm_hold_overflow``. From an update that breaks the
framer's rate until the host access then waiting is answered, any update
may be dropped in this way, and the framer's next scan repairs it.

Within the framer's rate the crossing is never held. Updates leave the
crossing at least 10 ``clk`` cycles apart and keep that spacing to the
slices, so a slice's hold never holds more than one of them and a host
access loses at most one frame to each. A slice access is then answered
within 40 ``clk`` cycles of entering the core (9 to reach slice 7, 6 to
its decision cycle, 6 for an update, 4 for the memory access and 9 back),
well inside the 64, and its response rises by the 50th ``clk`` edge after
its acceptance.

Above the rate, the hold begins 70 ``clk`` cycles after the request was
accepted. The updates below the crossing then reach the slice within 10
cycles (its output register and the eight stages of the alarm pipeline),
the slice's hold is left with at most two entries and empties within
three frames, and the access is granted at the next decision cycle and
answered as above. That is 70 + 10 + 18 + 6 + 4 + 9 = 117 ``clk`` cycles
until the answer reaches the bridge. The response rises 3 or 4 ``clk``
edges later, within 60 ``axi_clk`` cycles of the request, which the bound
of 80 under Response bounds covers.

Edges of the alarm path
~~~~~~~~~~~~~~~~~~~~~~~

Which updates are dropped follows from the edges of the two clocks. The
rules below count edges from the one named, so that the next edge is the
first. Where an edge of ``clk`` and one of ``alarm_clk`` fall at the same
instant, either may act as the earlier one.

====================================== ==========================================
Step                                   Edge
====================================== ==========================================
an update on the framer ports takes    the second ``alarm_clk`` edge (the first
one of the crossing's two entries      registers the ports); it is dropped there
                                       and counted in ``ALARM_DROPS`` when the
                                       framer side sees both entries taken
the core side passes the oldest entry  the 3rd ``clk`` edge after the entry was
on                                     taken, or the first later edge that
                                       passes no other entry and at which the
                                       crossing is not held
the framer side sees the entry free    from the 3rd ``alarm_clk`` edge after it
                                       was passed on
a slice access not yet answered holds  from the 71st ``clk`` edge after its
the crossing                           acceptance to the 2nd or 3rd edge before
                                       the one at which RVALID or BVALID rises
an entry passed on reaches the hold    the (s + 3)th ``clk`` edge after it was
of slice ``s``                         passed on
the slice's hold passes its oldest     the edge that ends the 3rd cycle after
entry on                               the admission cycle (the cycle in which
                                       ``pkt_cwreq_ready`` is high)
a read of ``SLICE_STATUS`` of slice    the (9 + s)th ``clk`` edge after the read
``s`` clears ``alarm_hold_overflow``   is accepted
====================================== ==========================================

The slice's hold takes an update that reaches it unless both entries are
taken and none is passed on at that edge. Otherwise the update is dropped
and sets ``SLICE_STATUS.alarm_hold_overflow``. A read returns the drops
up to the second edge before its clear. A drop at the edge just before the
clear falls in the cycle of the read and leaves the bit set for the next
read. For example, a read of slice 7 accepted at edge ``A`` returns the
drops of slice 7 up to edge ``A + 14`` and clears the bit at ``A + 16``,
and a drop at ``A + 15`` reads as 1 the next time.

Take a burst of updates on consecutive ``alarm_clk`` cycles. An entry
taken at one edge is passed on between 2 and 3 ``clk`` cycles later, and
3 ``clk`` cycles (3.333 ns) are longer than one ``alarm_clk`` cycle
(3.215 ns). The entry is therefore free again at the 3rd ``alarm_clk``
edge after it was taken, or at the 4th for an update taken within
0.118 ns after a ``clk`` edge. Because the two clocks drift past each
other by 0.118 ns every ``alarm_clk`` cycle, about one update in 9.4 is
taken in that window. While no access holds the crossing, at most two of
any three consecutive updates pass, and at least two of any four. Once a
held access has let both entries fill, every further update is dropped
until the entries come free after the hold, 3 or 4 ``alarm_clk`` edges
after it ends. The slice's hold meanwhile takes one update a frame, so it
stays full and turns away the updates past that rate.

The count of a burst's drops at the crossing follows from applying the
rules to each update in turn, from an empty crossing, with the edges of
the run and the acceptance and response of each access that held the
crossing. Two choices stay open: the last held edge of each access, and
the order of coincident edges. Taking every choice at its earlier edge
gives the fewest drops, and every choice at its later edge the most, and
``ALARM_DROPS`` must lie between the two. For the testbench's burst of
3,000 updates to one slice with 36 held accesses (run
``alarm_burst_bound`` after ``alarm`` and ``alarm_rx_burst``, seed 1), the
rules give 1,331 to 1,341 drops, a little over a third of the burst, and
``ALARM_DROPS`` reads 1,341.

Sequence checking
-----------------

Sequence arithmetic is modulo 2^16; 65535 is followed by 0. Each enabled
circuit keeps its expected sequence number ``E``. A descriptor with
sequence number ``S`` has the verdict:

============== ======================================= =============================
Verdict        Condition                               Effect on ``E``
============== ======================================= =============================
in order       ``S == E``                              ``E = S + 1``
gap            ``1 <= (S - E) mod 2^16 <= 255``        ``E = S + 1``; the gap
                                                       ``G = (S - E) mod 2^16``
                                                       packets are lost
late           ``1 <= (E - S) mod 2^16 <= 256``        unchanged; late or duplicate
stray          anything else                           ``E = S + 1`` (resynchronize)
malformed      ``malformed`` set                       unchanged
============== ======================================= =============================

A single stray number therefore costs at most the stray packet and the next
in-order one, which is itself a stray relative to the new ``E`` and
resynchronizes back. In-order, gap and stray packets are played; late and
malformed packets are discarded. The received ``l``, ``r`` and ``m`` of a
played packet replace the stored ones; a discarded packet leaves them.

Loss of packets (LOPS)
----------------------

There are 8 profiles. Profile ``p`` has an entry run ``N_in`` and an exit
run ``N_out`` (1 to 127 each) and an aging period ``T`` in ``clk`` cycles.
Each circuit has a profile number, a LOPS flag, an idle flag and a 7-bit
run count ``C``, which saturates at 127. Comparisons with the runs are
greater-or-equal, so a threshold lowered in mid-run takes effect at the
next update.

Aging. An aging timer at the top raises profile ``p``'s tick every ``T``
cycles (``T = 0`` means no ticks). A background scan visits every circuit
of a slice in ascending circuit order, one a frame, except a frame in which
a host write of ``RX`` or a host read of ``TX`` of that slice takes the
scan's slots. A pass takes at least 512 frames (3,072 cycles). At the start
of each pass the ticks raised since the previous pass start are taken for
that pass; a circuit counts aging only in a pass in which its profile
ticked. A visit to an enabled circuit in such a pass does:

* idle flag clear: set it (the circuit was heard from since the last tick);
* idle flag set, not in LOPS: ``C = min(C + 1, 127)``; if ``C >= N_in``,
  enter LOPS and set ``C = 0``;
* idle flag set, in LOPS: ``C = 0`` (the run of good packets is broken).

Every played packet clears the idle flag. Packets update the run like this:

* not in LOPS, in-order or stray: ``C = 0``;
* not in LOPS, gap ``G``: if ``max(C, G) >= N_in`` enter LOPS; in either
  case ``C = 0``. The scan's count and the gap count the same missing
  packets, so they are compared, never added;
* in LOPS, in-order or stray: ``C = min(C + 1, 127)``; if ``C >= N_out``
  leave LOPS and set ``C = 0``;
* in LOPS, gap: ``C = 1`` (this packet starts a new run of good ones), and
  the exit is not decided on this packet;
* late and malformed packets change neither ``C`` nor the idle flag.

The packet that causes an entry does not count towards the exit run. Every
run is compared after each increment and is at most 127, so ``C`` never
exceeds 126 after an update; the saturation is a guard only. A descriptor
with ``malformed`` set is malformed whatever its sequence number.

Conditioning commands
---------------------

Every descriptor for an enabled circuit yields exactly one command, in
descriptor order. ``ais`` is the received L of the stored state after the
update, or'ed with the LOPS flag after the update. ``rdi`` is the stored R
or'ed with (stored M == 10). ``discard`` is set for late and malformed
packets. A descriptor for a circuit that is not enabled is taken and has no
effect: no command, no counter, no event.

Each LOPS entry found by the scan (the scan never ends LOPS) yields one command with
``scan = 1``, ``discard = 0`` and ``ais`` and ``rdi`` as above. A scan
visit that would need a command while the command queue has no room is
not done; the same circuit is visited again in the next frame.

Latency. A descriptor transfers at edge 0, the edge that ends its slice's
admission cycle. Its command is presented on ``fr_cmd_valid`` from edge 4,
provided ``fr_cmd_ready`` was high since the transfer. A scan command is
presented from the first edge after its slice's admission edge, or once
the commands queued ahead of it have left. The bound required is 8 edges.

Admission and throughput
------------------------

Each slice runs a frame of 6 ``clk`` cycles, free-running from the end of
its initialization. ``pkt_desc_ready`` and ``pkt_cwreq_ready`` are high in
at most one cycle a frame (the admission cycle), so each accepts one
transfer a frame: one ingress and one egress event every 6 cycles,
sustained, with host accesses interleaved. A producer waits at most 5
cycles for ready while the block is running and, for descriptors, while
``fr_cmd_ready`` has been high for the last 8 cycles.

``pkt_desc_ready`` is high in the admission cycle only while the command
queue has room for every command that may still enter it (the descriptors
in flight, the descriptor to be admitted and one scan command). While
``fr_cmd_ready`` is low the queue fills, descriptor admission stops and the
scan is held; nothing is dropped. ``pkt_cwreq_ready`` depends only on the
admission cycle and on reset and initialization, never on the command
queue, since a control word needs no command.

Statistics counters
-------------------

Each circuit has ``NUM_COUNTERS`` = 6 counters of 32 bits that saturate at
2^32-1. Only descriptors for enabled circuits count.

===== ============== ==================================================
k     Name           Added per descriptor
===== ============== ==================================================
0     rx_packets     1 for each played packet
1     rx_octets      ``length`` of each played packet
2     lost_packets   ``G`` for a gap verdict
3     late_packets   1 for each late packet
4     malformed      1 for each malformed packet
5     resyncs        1 for each stray packet
===== ============== ==================================================

A host read of a counter returns its value and clears it (clear-on-read).
No increment is lost or counted twice: while the counter has not
saturated, the sum of all values read and the current value equals the
total of all increments since the circuit's counters were last cleared by
reset.

Events
------

A slice raises an event when a LOPS entry or exit happens, when a played
packet changes the stored L, R or (M == 10), or when a framer update
changes the stored framer status. The event carries the circuit's state
after the change and a mask of what changed. Each slice has an event FIFO
of 8 entries beside a 512-bit changed vector. The FIFO never stalls the
slice: an event that finds it full sets only the circuit's bit in the
changed vector. The top collects events from the slices round-robin into a
top event FIFO of 32 entries, which the host pops by reading ``EVENT``.
The collector's rate is free, so an event may find its slice FIFO full
while the top FIFO has room.

The changed vector is read as 16 summary words per slice, clear-on-read.
A bit that is set in the same cycle as its word is read and cleared stays
set. ``IRQ_STATUS.overflow`` is the OR of every changed bit of every slice,
so it stays high until every bit has been read.

Event word, as read from ``EVENT``:

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[8:0]     circuit      circuit within the slice
[11:9]    slice        slice number
[12]      lops         LOPS flag after the change
[13]      l            stored received L
[14]      r            stored received R
[15]      m_rdi        stored received M == 10
[19:16]   fr_status    stored framer status
[20]      lops_chg     the LOPS flag changed
[21]      rx_chg       the received L, R or M-RDI changed
[22]      fr_chg       the framer status changed
[30:23]   reserved     0
[31]      valid        1 when an event was popped; 0 (whole word) when empty
========= ============ ===================================================

Host address map
----------------

Addresses are byte addresses; accesses are 32-bit words. A write with
``WSTRB`` other than 1111, an access to an unmapped address, a write to a
read-only register and a refused value answer SLVERR and change nothing.
Address bits [1:0], and written bits outside a register's fields, are
ignored. Bits outside a register's fields read as 0. Bit 19 of the address
selects the class:

* ``addr[19] = 0``: top registers (below).
* ``addr[19] = 1``: slice ``addr[18:16]``. ``addr[15] = 0`` addresses
  circuit ``addr[14:6]``, word ``addr[5:2]``; ``addr[15] = 1`` addresses
  the slice registers.

Top registers
~~~~~~~~~~~~~

=========== ============== ====== ======================================================
Offset      Name           Access Fields
=========== ============== ====== ======================================================
0x00000     ID             R      0x4E4A4F41
0x00004     STATUS         R      [0] core_ready: the core domain is out of reset and
                                  initialization and the profiles are loaded
0x00008     IRQ_STATUS     R/W1C  [0] event: the top event FIFO is not empty (level);
                                  [1] overflow: a changed bit is set (level);
                                  [2] alarm_drop: an update was dropped at the crossing
                                  since the bit was last cleared (sticky, write 1 to
                                  clear); the clearing of ALARM_DROPS by alarm_rst_n
                                  does not set it
0x0000C     IRQ_ENABLE     R/W    [2:0] enables of IRQ_STATUS[2:0]; reset 0
0x00010     EVENT          R      pops one event (event word above)
0x00014     ALARM_DROPS    R      [15:0] updates dropped at the crossing, wrapping;
                                  cleared by alarm_rst_n alone; a read from the fall
                                  of alarm_rst_n until 8 axi_clk cycles after it
                                  rises may return any value
0x00040+4p  PROFILE[p]     R/W    [7:0] entry run, [15:8] exit run; each 1 to 127, or
                                  the write is refused; reset 8 and 8
0x00060+4p  AGING[p]       R/W    [23:0] aging period in clk cycles: 0 (off) or 3,072
                                  to 16,777,215, or the write is refused; reset 0
=========== ============== ====== ======================================================

``irq = |(IRQ_STATUS & IRQ_ENABLE)``. ``EVENT`` is a core-domain register
and behaves as a slice address for resets.

Circuit words (slice window)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ========== ====== ==========================================================
Word      Name       Access Fields
========= ========== ====== ==========================================================
0         RX         R/W    read: [15:0] expected sequence, [16] enable, [19:17]
                            profile, [20] lops, [21] idle, [22] l, [23] r,
                            [24] m_rdi, [31:25] run count. Write: [15:0] expected
                            sequence, [16] enable, [19:17] profile; the other fields
                            are cleared
1         TX         R/W    read: [15:0] transmit sequence, [19:16] framer status.
                            Write: [15:0] transmit sequence; the status is kept
8+k       COUNTER[k] R      counter k, clear-on-read (k < NUM_COUNTERS)
========= ========== ====== ==========================================================

Writes to counters and to other words answer SLVERR. A host write of RX
raises no event and sends no command, even where it clears the LOPS flag
or the received defects; the framer keeps the last command's conditioning
until the circuit's next descriptor. A write of ``AGING[p]``, and the
load of the periods after a reset, restart profile ``p``'s timer.

Slice registers
~~~~~~~~~~~~~~~

============ =============== ====== ================================================
Offset       Name            Access Fields
============ =============== ====== ================================================
0x8000+4w    SUMMARY[w]      R      changed bits of circuits 32w to 32w+31,
                                    clear-on-read (w = 0 to 15)
0x8040       SLICE_STATUS    R      [0] alarm_hold_overflow, clear-on-read; a drop in
                                    the same cycle as the read leaves it set
============ =============== ====== ================================================

Access to one circuit from several sources
------------------------------------------

Every client of a memory has fixed slots in the frame, and each
read-modify-write ends before another read-modify-write of the same memory
reads it, so accesses to one circuit are serializable: the result is
always that of some order of the whole accesses, and a word is never read
half-updated. A plain read that falls inside a read-modify-write returns
the word as it was before that update. Where the table below says that
one request goes first, this holds when both are waiting as the frame's
slot pair begins; a visit or update that has already read the circuit
completes first, and the other follows in the next frame. A framer update
raises its event whether or not the circuit is enabled.

=========================================== ========================================
Requests that meet on one circuit           Outcome
=========================================== ========================================
host read of RX and a descriptor            order free: the read gives the state
                                            before or after that descriptor
host write of RX and a descriptor           order free; neither update is lost
host write of RX and a scan visit           the host write goes first; the visit
                                            is retried in the next frame on the new
                                            state
host read of a counter and a descriptor     order free; no increment lost or
                                            counted twice
host read of TX and a control-word request  order free
host write of TX and a control-word request order free; neither update is lost
host write of TX and a framer update        the framer update goes first
host read of RX and a framer update, on     the framer update goes first, for any
any circuit of the slice                    circuit of that slice; see Framer alarm
                                            update for the bound on the wait
framer update and a control-word request    order free: the word carries the old
                                            or the new L and M
descriptor and a control-word request       the word's R is the LOPS state before
(same edge)                                 that descriptor
host read of SUMMARY[w] and an event        the event's bit is either returned or
                                            left set, never lost
=========================================== ========================================

The host may offer a read and a write together. The slave takes one
access at a time and alternates between reads and writes while both wait.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released at any time. Each passes a three-flop synchronizer in its domain.
When the second stage falls (in a slice, the copy of it that the reset
pipeline brings there), every valid and ready output behind it is forced
low, and the logic behind it takes the reset one edge later, from the third
stage. The outputs stay low until both stages are high again, so no
transfer completes at an edge at which the logic behind it is still in
reset.

The core reset reaches the slices through the reset pipeline along the
south strip, so the force at the packet and framer ports of slice ``s``
begins some edges after ``rst_n`` falls. Every valid and ready output of
those ports is low from the 12th rising edge of ``clk`` after ``rst_n``
falls at the latest, and stays low until the core is ready again. A
transfer that completes before the force begins is taken by logic that is
not yet in reset, and is then discarded by the reset like any other
transfer in flight. At the AXI port the force begins at the second rising
edge of ``axi_clk`` after ``axi_rst_n`` falls.

============= ============ ===============================================================
Reset         Minimum      What a reset of this domain alone does
============= ============ ===============================================================
rst_n         12.9 ns      Clears the slices, the core side of the host bridge, the
              (4 alarm_clk pipelines, the event collector and aging timer, and the
              cycles)      alarm crossing (both halves). Descriptors, control-word
                           requests and commands in flight are discarded. After the
                           release each slice initializes its memories: every circuit
                           disabled, every counter, sequence and status 0, the changed
                           vectors and event FIFOs empty. The profiles and aging
                           periods in the host registers are then loaded again into
                           the core, and ``STATUS.core_ready`` rises. Until then the
                           packet-side readies stay low, and the AXI side holds
                           AWREADY and ARREADY low for core addresses; an access to
                           a core address already accepted when the reset began
                           answers SLVERR, unless its response rises before the 6th
                           rising edge of ``clk`` after ``rst_n`` falls, in which
                           case it completes normally.
axi_rst_n     8.9 ns       Returns the host registers to their reset values and the
              (4 axi_clk   AXI slave to idle; ``irq`` falls. An access to a core
              cycles)      address accepted at or after the last rising edge of
                           ``axi_clk`` before ``axi_rst_n`` falls is dropped without
                           effect. One accepted earlier is completed by the core side
                           and its response discarded, and a counter or summary word
                           whose clear-on-read access is completed in this way loses
                           its value. Core addresses are not accepted again until the
                           core side is idle and the reload below has ended. The reset
                           values of the profiles and aging periods are then loaded
                           into the core, and ``STATUS.core_ready`` rises. The packet
                           side is described below.
alarm_rst_n   12.9 ns      Clears both halves of the alarm crossing and
              (4 alarm_clk ``ALARM_DROPS``. Updates in the crossing are lost and
              cycles)      repaired by the framer's scan. Updates are ignored while
                           the crossing is in reset, and an update on the ports at the
                           10th rising edge of ``alarm_clk`` after ``alarm_rst_n``
                           rises, or at any later edge, is taken.
============= ============ ===============================================================

A host interface reset alone does not stop a core that is running. The
slices keep their packet-side readies and go on with the profiles that they
hold until the reload replaces them with the reset values. A slice whose
initialization is still going on when ``axi_rst_n`` falls waits for that
reload instead, so that it starts on the loaded values. The level that it
waits for falls at the ``clk`` edge after the AXI side's force begins (the
second rising edge of ``axi_clk`` after ``axi_rst_n`` falls, the 3rd or 4th
``clk`` edge), and reaches slice ``s`` through ``s + 2`` registers. A
slice that ended its initialization before the level reached it starts
its frame, and its readies are high by edge ``14 + s`` after the fall at
the latest, edge 21 for slice 7. The AXI side leaves reset at the fourth
rising edge of ``axi_clk`` after ``axi_rst_n`` rises. The reload then
sends the 16 values in 16 cycles and the level rises two cycles later, so
a slice that waited has its readies high from edge ``26 + s`` after the AXI
side left reset, edge 26 for slice 0. These edge numbers count the edge
at which a ready is first sampled high. The testbench checks these bounds
around a host interface reset:

==================================================== ===============================
What                                                 Bound
==================================================== ===============================
packet-side readies rising for the first time after  only up to the 21st rising
a core reset, while ``axi_rst_n`` is low or its      edge of ``clk`` after
reload is going on                                   ``axi_rst_n`` falls, or from
                                                     the 26th after the AXI side
                                                     leaves reset
``STATUS.core_ready`` reading 1 after the            16 ``clk`` cycles, as after a
packet-side readies first rise, where they rose      core reset
after the reload
``STATUS.core_ready`` reading 1 after ``axi_rst_n``  64 ``clk`` cycles
rises, where the core's initialization has ended
packet-side readies of a running core                unchanged by ``axi_rst_n``
==================================================== ===============================

Every accepted AXI request is answered within 200 ``axi_clk`` cycles,
resets included. A reset shorter than its minimum is outside this
specification. Resets may overlap in any order; each domain then behaves
as if reset alone, and the block is ready when the last of them has ended
and the core's initialization is done, which takes at most 2,000 ``clk``
cycles after ``rst_n`` is released.

Response bounds
---------------

These bounds hold whenever no reset is in progress, and the testbench
checks them. A host interface reset is in progress until the reload that
follows it has ended. An accepted request is one whose AR handshake, or
AW and W handshakes, has happened, and its response is the first cycle of
RVALID or BVALID.

==================================================== ===============================
What                                                 Bound
==================================================== ===============================
framer update taken at the ports to the stored       128 ``clk`` cycles
status of its circuit (when not dropped), while the
framer keeps its rate
a change of state to its event in the top event FIFO 192 ``clk`` cycles
or its bit in the changed vector
a PROFILE or AGING write to its effect in the slices 64 ``clk`` cycles after the write
                                                     response
one scan pass, while no visit is held                exactly 512 frames
core addresses no longer accepted after ``rst_n``    16 ``clk`` cycles
falls
``irq`` low after the AXI side's force begins        4 ``axi_clk`` cycles
``STATUS.core_ready`` reading 1 after the            16 ``clk`` cycles (the status
packet-side readies first rise                       crosses to the AXI side)
an accepted AXI request to its response              200 ``axi_clk`` cycles
an accepted access to a slice address to its         80 ``axi_clk`` cycles, at any
response                                             framer rate
==================================================== ===============================

Integration
-----------

The rules for chip integration (the reset of the packet processor's request
tracking, the ``axi_clk`` divider, port drivers and loads) are given in the
integration notes.
