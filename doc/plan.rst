Nightjar-OAM plan
=================

Nightjar-OAM is built as eight identical hardened slices (``oam_slice``,
instances ``u_slice0`` to ``u_slice7``, all in orientation R0) and a top
level (``nightjar_oam``). What the block does at its ports and registers is
specified in the interface specification. This plan says how it is built,
placed and clocked.

Design overview
---------------

The block checks the sequence number of every received pseudowire packet on
4,096 emulated TDM circuits and keeps loss-of-packets (LOPS) state for each
circuit. It turns received and local defects into conditioning commands for
the framer and into control words for the packet processor, and it keeps
statistics counters for the host. Each slice owns 512 circuits and handles
them alone. The packet processor above it sends it at most one descriptor
and one control-word request a frame, and its commands go straight down to
the framer below it. The top holds what the slices share: the AXI4-Lite
host interface, the framer alarm crossing, the aging timer, the event
collector and the interrupt, and the register pipelines that carry their
traffic to the slices.

A slice runs a fixed frame of six cycles from the end of its
initialization. Every memory port serves a fixed client in each slot of
the frame (see Slot table below), so an ingress event, an egress event, a
host access, a scan visit and a framer update all fit into one frame with
no arbitration between them.

.. list-table:: Units of the slice
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - What it does
   * - Ingress checker
     - ``ingress_checker``
     - Takes the descriptor admitted in the frame, reads the circuit's
       receive state and finds the verdict (in order, gap, late, stray or
       malformed).
   * - Loss-of-packets engine
     - ``lops_engine``
     - Updates the run count, the idle flag and the LOPS flag from each
       verdict and from the background scan. The scan visits one circuit
       a frame and counts a missing packet for a silent circuit whose
       profile has ticked. This is the control-heavy unit.
   * - Defect mapper
     - ``defect_mapper``
     - Forms one command for each descriptor of an enabled circuit and one
       for each LOPS entry or exit that the scan finds, and queues them
       for ``fr_cmd``. Answers each control-word request with L and M from
       the stored framer status, R from the LOPS flag and the circuit's
       transmit sequence number.
   * - Statistics banks
     - ``stats_bank``, one per counter
     - Read-modify-write of one 32-bit saturating counter per circuit from
       the verdict, and clear-on-read for the host.
   * - Event FIFO
     - ``event_fifo``
     - Eight-entry FIFO of alarm-change events for the top, with the
       512-bit changed vector that takes the events which find it full.
   * - Host port
     - ``slice_host_port``
     - Takes one host request at a time from the host pipe, waits for its
       slot and returns one response.
   * - Alarm hold
     - ``alarm_hold``
     - Two-entry hold of framer updates waiting for the ``tx_state``
       slots.
   * - Initialization
     - ``init_sequencer``
     - Clears every memory after reset (both banks at once, 256 cycles),
       then waits for the profiles and raises ``init_done``.
   * - Slot table
     - ``slot_timer``
     - Frame counter and slot enables.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 20 20 18 42

   * - Unit
     - Module
     - Clock
     - What it does
   * - AXI4-Lite slave
     - ``axi_lite_slave``
     - ``axi_clk``
     - Takes one read or one write at a time and answers it.
   * - Host registers
     - ``host_regs``
     - ``axi_clk``
     - Top registers, with the eight profiles and aging periods, the
       interrupt enables and the status.
   * - Host bridge
     - ``host_bridge``
     - ``axi_clk``, ``clk``
     - Carries one access at a time to the core side and back.
   * - Alarm crossing
     - ``alarm_cdc``
     - ``alarm_clk``, ``clk``
     - Asynchronous FIFO of framer updates with Gray-coded pointers.
   * - Host pipe
     - ``host_pipe``
     - ``clk``
     - Host requests, profile loads, aging ticks and event pops east to
       the slices, and responses and events back west, one register
       stage per slice pitch.
   * - Alarm pipe
     - ``alarm_pipe``
     - ``clk``
     - Framer updates east to the slice that owns the circuit, one
       register stage per slice pitch.
   * - Event collector
     - ``event_collector``
     - ``clk``
     - Pops the slices' FIFOs round-robin into the 32-entry top FIFO that
       the host reads through ``EVENT``.
   * - Interrupt
     - ``irq_ctrl``
     - ``axi_clk``
     - ``IRQ_STATUS`` and ``irq``.
   * - Profile loader
     - ``cfg_loader``
     - ``clk``
     - Sends the profiles and aging periods to the slices after a host
       write and again after every reset.
   * - Aging timer
     - ``aging_timer``
     - ``clk``
     - One tick per profile every aging period.

SRAMs, clock gates and synchronizers are instantiated through wrappers
only: ``sram_512x32`` (two macros with the bank select), ``clock_gate``
(the kit's ICG cell, with ``scan_en`` as its test enable), ``sync_2ff``
for levels and Gray codes, and ``reset_sync``, the three-stage reset
synchronizer.

Slice boundary
--------------

Every slice port other than the packet, framer, clock and test ports connects to a register
of the top's pipelines in the south strip, and every such slice port is
registered inside the slice too, so each crossing of the boundary is a
register-to-register path of about half a period on each side.

=================== ===== ===== =============================================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================================
clk                 in    1     core clock
rst_n               in    1     logic reset, synchronous, active low (third synchronizer stage,
                                carried by the reset pipeline)
rst_pre_n           in    1     second synchronizer stage, carried alongside; the slice
                                registers both reset inputs once, and its valid and ready
                                outputs are low while either local copy is low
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

=========== ============ ============== ============ =============== ================ ===============
Memory      s0           s1             s2           s3              s4               s5
=========== ============ ============== ============ =============== ================ ===============
rx_state    ingress R    egress read    ingress W    scan or host R  alarm or host    scan or host W
                                                                     read
tx_state    egress R     ingress read   egress W     alarm or host R scan or host     alarm or host W
                                                                     read
counter[k]  host W       event R                     event W         host R
            (clear)
=========== ============ ============== ============ =============== ================ ===============

Events carry the circuit's whole alarm state, so three plain reads were
added to the first slot table: the ingress path reads the framer status
from ``tx_state`` in s1, a framer update reads the received defects and
LOPS flag from ``rx_state`` in s4, and the scan reads the framer status
from ``tx_state`` in s4. Host reads therefore use s4 alone. A framer update
takes the ``rx_state`` read of s4 ahead of a host read, which then waits one
frame, and a host RX write or TX read makes the scan skip that frame. The
one read that can meet a pending write is a scan entry and a framer update
of the same circuit in the same frame: the scan's event takes the new
framer status by forwarding, which gives the order framer update first.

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

Latency and throughput
----------------------

Since every transfer lands at the end of s5, each step of the three paths
has a fixed edge, counted from the transfer (edge 0):

===== ================================ ========================== ===============================
Edge  Descriptor                       Counter k                  Control-word request
===== ================================ ========================== ===============================
0     transfers                                                   transfers
1     ``rx_state`` takes the read                                 ``tx_state`` takes the read
2     read data registered after the   takes the event read       ``tx_state`` data registered,
      bank select                                                 ``rx_state`` takes the read
3     verdict and LOPS update,         data registered after      incremented sequence written,
      ``rx_state`` takes the write     the bank select            ``rx_state`` data registered
4     command in the south output      add and saturate, write    control word formed
      register, ``fr_cmd_valid`` high
5                                                                 word in the north output
                                                                  register, ``pkt_cwrsp_valid``
                                                                  high
===== ================================ ========================== ===============================

A command therefore leaves 4 edges after its descriptor. The
specification's bound is 8, so four edges are left for a pipeline stage
that timing may need on the bank select or on the way to the south edge.
Rebanking split the memories in width, not in depth, so the read path
keeps the 2:1 bank select of the old banks and is no deeper than before
the release.

The counter path needs no forwarding. Each read-modify-write is written
back at edge 4, before the next read of the same memory (the host read in
s4, or the next frame's event read), so a second update of the same
circuit reads the value that the first one wrote.

A minimum-size 100 GbE packet takes 6.05 cycles, so one descriptor and one
control-word request a frame keep up with a slice's share of the line
rate, and a producer waits at most 5 cycles for ready. Host accesses use
separate slots and take none of the ingress or egress ones.

When ``fr_cmd_ready`` is low, the command queue fills, descriptor admission
stops and the scan holds its next visit. Control-word requests go on,
because ``pkt_cwreq_ready`` depends only on the admission cycle, reset and
initialization. The latency above is measured with ``fr_cmd_ready`` high.

The testbench's workload run measures these targets and prints three
figures as ``FIGURE`` lines. Sign-off reads them as ``bench_NAME`` and
holds them to the goals of the limits.

============================ ======================================================== ============
Figure                       Meaning                                                  Goal
============================ ======================================================== ============
``ingress_cycles_per_event`` cycles per accepted descriptor in the slowest slice,     at most 6.0
                             with descriptors always offered and host reads
                             interleaved
``egress_cycles_per_event``  the same for control-word requests                       at most 6.0
``cmd_latency_max_cycles``   largest number of edges from a descriptor's transfer to  at most 8
                             its command on ``fr_cmd_valid``, with ``fr_cmd_ready``
                             high and random gaps of 6 and 7 cycles between packets
============================ ======================================================== ============

The run also prints ``ready_wait_max_cycles``, the longest wait from valid
to ready, which the specification bounds at 5 cycles.

Clocking and resets
-------------------

============= ============== =========== ===============================================
Clock         Pin            Period      Relation
============= ============== =========== ===============================================
``clk``       south, middle  1.111 ns    core clock of the slices and the top's pipes
``axi_clk``   west           2.222 ns    ``clk`` divided by 2 outside the block, with
                                         rising edges aligned, so the two are
                                         synchronous
``alarm_clk`` south, west    3.215 ns    311.04 MHz from the framer, asynchronous to
                                         both
============= ============== =========== ===============================================

The constraints create ``axi_clk`` as a clock generated from ``clk`` at its
port, so every path between the two is timed as a synchronous path of
one ``clk`` period. In scan shift the tester drives all three ports at
10 ns and the chip bypasses the divider, so the shift constraints create
``axi_clk`` as a clock of its own.

Synchronizers
~~~~~~~~~~~~~

Only ``alarm_clk`` is asynchronous, so the only synchronizers are those of
the three resets and of the alarm crossing. All of them stand in the west
column.

================================= ======================= ======== ===========
Signal                            From, to                Stages   Coding
================================= ======================= ======== ===========
``rst_n``                         port, ``clk``           3        level
``axi_rst_n``                     port, ``axi_clk``       3        level
``alarm_rst_n``                   port, ``alarm_clk``     3        level
alarm reset                       ``alarm_clk``, ``clk``  2        level
crossing reset request and the    ``clk``, ``alarm_clk``  2        level
read half's reset state
crossing reset acknowledge        ``alarm_clk``, ``clk``  2        level
write pointer                     ``alarm_clk``, ``clk``  2        Gray
read pointer                      ``clk``, ``alarm_clk``  2        Gray
drop count (``ALARM_DROPS``)      ``alarm_clk``,          2        Gray
                                  ``axi_clk``
================================= ======================= ======== ===========

The reset synchronizers have no asynchronous clear. A reset is asserted
asynchronously at the port but reaches the logic as a timed synchronous
signal, so every flop takes it at the same edge as its neighbours. The
clocks must therefore run while a reset is held. Every flop, the
synchronizer stages included, is a scan flop, and the kit has no scan flop
with an asynchronous reset in any case.

Reset sequence
~~~~~~~~~~~~~~

When the second stage of a reset synchronizer falls, every valid and ready
output of its domain is forced low. The logic takes the reset from the
third stage one edge later. The outputs stay forced until both stages are
high again, so the logic has left reset before a port can accept a
transfer. The minimum length of each reset and what it does alone are
given in the interface specification, section Resets.

The core synchronizer stands in the west column next to the host bridge,
which must see the core reset at once to hold off core addresses. Its
second and third stages travel east to the slices through the reset
pipeline, a pair of registers per slice pitch in the south strip, as the
slice ports ``rst_pre_n`` and ``rst_n``. Both are delayed by the same
number of stages, so each slice sees the same one-cycle step between them
and forces its valid and ready outputs low while either is low. A
slice further east sees the reset a few cycles later than one near the
west end, which changes nothing at its ports, since the order of the two
steps is kept.

After an AXI reset the core side of the bridge completes the access it
has in flight and discards the result. Core addresses are accepted again
only when that side is idle, so a late response cannot answer a new
read.

Host bridge
~~~~~~~~~~~

Every ``axi_clk`` edge is also a ``clk`` edge, but only every second
``clk`` edge is an ``axi_clk`` edge, and the release of a reset does not
tell the core side which one. A toggle flop in the ``axi_clk`` domain
changes at every ``axi_clk`` edge, and two ``clk`` flops sample it in
turn. The two samples differ only in the ``clk`` cycle that ends at an
``axi_clk`` edge, and the core side takes from and presents to the AXI side
only in that cycle. A value from the AXI side is then taken once, not
twice. No multicycle path is declared, and every path between the two
domains is timed over one ``clk`` period.

Alarm crossing
~~~~~~~~~~~~~~

Framer updates enter ``alarm_cdc``, a two-entry asynchronous FIFO written
on ``alarm_clk`` and read on ``clk``. Two entries are enough because the
framer sends at most one update in four ``alarm_clk`` cycles, which is
longer than the round trip of a pointer through the synchronizers. The
read side drains one update per ``clk`` cycle into the alarm pipe, which
carries the 12-bit circuit east. The slice named by circuit bits [11:9]
takes the update into a two-entry hold and writes it to ``tx_state`` in
the s3 and s5 pair of slots, ahead of any host write. At the contract rate
a slice needs one update a frame at most, so the drops below only happen
when the framer breaks the contract.

* An update that finds the FIFO full is dropped and counted. The count is
  kept in the ``alarm_clk`` domain as a Gray code and read in ``axi_clk``
  through a synchronizer, so no clear has to cross into the alarm domain.
  A change of the count sets ``IRQ_STATUS.alarm_drop``, but the count's
  return to zero at an alarm reset does not.
* An update that finds a slice's hold full is dropped and sets
  ``SLICE_STATUS.alarm_hold_overflow``.

A reset of either domain puts both halves of the FIFO through one
handshake, run from the ``clk`` side. The read half enters reset first.
The write half clears its pointer only once the read half is known to be
in reset, and it is released only after the read half. Neither half can
then see a pointer of the other from before the reset, as a reset of one
side alone would otherwise cause. The minimum length of ``rst_n`` is
counted in ``alarm_clk`` cycles because the write half must see it.
Updates lost in a reset are repaired by the framer's repeat.

Floorplan
---------

Every size in this section is planned. It is derived from the estimates
below and will be replaced by the figures of the floorplan and placement
runs, none of which has been made yet.

The block is long and narrow because its height is fixed by the packet
processor above and the framer below. Slices stand in a row from west to
east, all in R0. The top's logic sits in a column at the west end, where
the host and alarm pins are, and in a strip along the south edge, which
carries every wire that runs the length of the block. Slices use M1 to M6
only, and M7 is vertical, so no top wire can run west to east over a
slice. The north edge of each slice faces the packet processor's ports for
that slice and its south edge faces the strip and the framer.

.. code-block:: text

   north edge: descriptor and control-word ports above each slice
   +------+------------------------------------------------------+
   |      | north band: input port buffers                       |
   |      +---------+----+---------+----+-----+---------+--------+
   | west |         |    |         |    |     |         |        |
   | col. | slice 0 | ch | slice 1 | ch | ... | slice 7 | spare  |
   |      |         |    |         |    |     |         |        |
   |      +---------+----+---------+----+-----+---------+--------+
   |      | south strip: pipes, reset pipeline, clk trunk        |
   +------+------------------------------------------------------+
   south edge: commands below each slice, alarms at the west end

Slice outline
~~~~~~~~~~~~~

A slice is sized from its area at the starting utilization of 52%, cells
and macros together over the core:

=============================================== ====================
Item                                            Planned figure
=============================================== ====================
standard cells (25,000 at about 0.12 um2)       3,000 um2
macros (16 of 8.36 x 42.0 um, 351 um2 each)     5,618 um2
cells and macros                                8,618 um2
core at 52%                                     16,573 um2
height (the block's 164 um less strip and band)  148 um
length (16,573 / 148)                           112 um
=============================================== ====================

The cell count is the requirement's estimate, taken as the synthesized
count before scan, hold repair and the clock tree, and trial synthesis
replaces it.

Macro columns
~~~~~~~~~~~~~

The macros stand in six columns of up to three, arranged as three pairs.
The two columns of a pair face each other across a logic channel, and
neighbouring pairs stand back to back. The macro has all its signal pins
on its west edge, on M4, so the west column of each pair is mirrored (MY)
to bring its pins to the channel, and the east column stays in R0.

====== ============ =====================================================
Column Orientation  Macros, north to south
====== ============ =====================================================
1      MY           counters 0, 1 and 2, bank 0
2      R0           counters 0, 1 and 2, bank 1
3      MY           ``tx_state`` bank 0, ``rx_state`` bank 0
4      R0           ``tx_state`` bank 1, ``rx_state`` bank 1
5      MY           counters 3, 4 and 5, bank 0
6      R0           counters 3, 4 and 5, bank 1
====== ============ =====================================================

Across the slice, six columns take 50.16 um and three channels of 18 um
take 54 um. Of the remaining 8 um, about 2 um are core margins, and the
rest goes to the channels, since the macro script gives them whatever
width the core leaves. At 112 um a channel therefore comes out at about
20 um. Down the slice, the macros are stacked from the north edge of the
core in three rows of 42 um (126 um), which leaves a band of about 20 um
along the south edge with no macros, where 179 of the slice's 296 pins
are.

The two banks of one counter face each other at the same height, so its
bank select and its add and saturate logic sit in the channel between
their pins. This is the tightest path of the slice (a counter read and its
bank select share one cycle, and the add and saturate the next), and it
is kept short this way. The centre pair holds ``tx_state`` at the north
edge, next to the control-word pins, and ``rx_state`` below it on the
descriptor's way south. The centre columns hold only two macros, so
across the centre pair and its channel (about 37 um) the free area below
``rx_state`` is 42 um taller than the south band. The event FIFO, the
changed vector, the host port and the command queue are placed there,
next to the south pins.

The macros keep a halo of 2 um, so each channel loses 4 um of its rows.
Taps are placed by script along both sides of every channel and in the
short rows beside the macros, and the tap distance is checked there. The
area outside the halos is about 10,000 um2, so the 3,000 um2 of cells fill
it to about 30%. Scan, about 1,700 hold buffers on the 344 macro input
nets (about five each, since the macro pins need some 50 ps of hold at
every corner), the clock tree and repair are expected to add some
800 um2, which brings it to about 38%.

Slice pins
~~~~~~~~~~

=========== ====== ====== ==========================================================
Edge        Pins   Layer  Ports
=========== ====== ====== ==========================================================
north       117    M5     descriptors, control-word requests and responses, spread
                          over the centre pair and its channel (about 37 um)
south       179    M5     commands under the centre channel, then the clock, the
                          resets, the host, profile, aging, alarm and event ports
                          and scan, each above its registers in the strip
west, east  none
=========== ====== ====== ==========================================================

The north pins stand at a pitch of about 0.3 um. Their wires may run over
the centre macros on M5 and M6, since the macros block M1 to M4 only.

Block outline
~~~~~~~~~~~~~

================================================ ====================
Item                                             Planned figure
================================================ ====================
south strip                                      12 um
slice                                            148 um
north band for the port buffers                  4 um (about 15 rows)
**height**                                       **164 um**
west column                                      25 um
eight slices                                     896 um
seven channels of 10 um                          70 um
spare at the east end                            24 um
**length**                                       **1,015 um**
aspect ratio                                     6.2 : 1
================================================ ====================

Every top input port is buffered in the top before it reaches a slice
pin, so that each port drives one known buffer and the top's repair has a
cell on the path that it can size. The north band holds these buffers for the
descriptor and control-word inputs, 82 a slice, which fill less than one
row above each slice. The rest of the band is room for the hold and repair
buffers of these paths, which arrive with 500 ps of the period already
spent outside the block.

The channels between slices hold no logic of their own. They give the
router access to pins near the slice corners and room for the top's taps
and the keep-outs of the slices on both sides. At 10 um they stay 2 um
within the requirement's 12 um. The 24 um spare at the east end lets each
slice grow by 3 um after trial synthesis before the outline must move.

The top's 14,000 cells come to about 1,700 um2. We expect half of it in
the west column (the event collector's 32-entry FIFO, the host registers,
the bridge, the crossing, the aging timer and the AXI slave) and half in
the pipe stages of the strip. The column (25 x 164 um) is then only about
20% full. Its width is set by wiring rather than area, because the 131
west pins, the alarm inputs at the south-west corner and the strip's wires
all meet there, together with the roots of ``axi_clk`` and ``alarm_clk``.

Top pins
~~~~~~~~

====================== ======= ======================================================
Edge                   Pins    Ports
====================== ======= ======================================================
north                  936     ``pkt_*``, each slice's 117 straight above it
south, under slices    144     ``fr_cmd_*``, each slice's 18 straight below it
south, west end        19      ``fr_alarm_*``, ``alarm_clk``, ``alarm_rst_n``
south, middle          4       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
south                  72      ``scan_in`` and ``scan_out``, a slice's 8 below it
                               and the top's 8 at the west end
west                   131     ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n``
====================== ======= ======================================================

South strip
~~~~~~~~~~~

The strip holds the pipe stages, one under each slice, the reset pipeline
and the ``clk`` trunk. Its west end carries every wire between the column
and the slices. Counted from the slice boundary, with the slice number
sent as three bits, they are:

=================================================== ====== ======
Wires at the west end of the strip                  East   West
=================================================== ====== ======
reset pipeline (``rst_pre_n``, ``rst_n``)           2
host request (valid, write, slice, address, data)   51
profile loads and ``cfg_loaded``                    19
aging ticks                                         8
framer updates (valid, 12-bit circuit, status)      17
event pop (valid, slice)                            4
host response (valid, error, data)                         34
events (valid, 20-bit word)                                21
``evt_pending``, one per slice                             8
``init_done`` (AND) and ``changed_any`` (OR)               2
**total**                                           101    65
=================================================== ====== ======

With ``scan_en`` and ``test_mode``, which are not pipelined, this is under
170 wires. The 12 um strip has 250 tracks on M4 and 187 on M6, so the
pipes use about 40% of its horizontal tracks at the west end and fewer
further east.

Counters per circuit
~~~~~~~~~~~~~~~~~~~~

``NUM_COUNTERS`` (N) sets the macro count, 4 + 2N, and with it the slice
length, while the height stays fixed. The length is the larger of what the
area needs at 52% and what the macro columns need. Each counter adds two
macros (702 um2, about 9 um of length at 52%). The table holds the cells
at 25,000 for every N, so the counters' logic comes on top.

=== ======= =============================================== ========== ========== ========
N   Macros  Macro columns                                   Slice      Block      Aspect
                                                            (um)       (um)
=== ======= =============================================== ========== ========== ========
4   12      4, two pairs, counter 0 in the centre pair      94         871        5.3 : 1
5   14      6                                               112 (48%)  1,015      6.2 : 1
6   16      6                                               112        1,015      6.2 : 1
7   18      6, counter 6 in the centre pair                 121        1,087      6.6 : 1
8   20      7, the seventh at the east end, with a          139 (49%)  1,231      7.5 : 1
            separate channel
=== ======= =============================================== ========== ========== ========

Slice lengths are at 52% unless a utilization is shown, where the columns
set the length. Block lengths keep the west column, the channels and the
24 um spare. A change of N changes this floorplan, the macro placement
script and the bank map together.

Power grid
----------

The slice's grid ends on M6. Its cells get M1 and M2 rails along the rows.
M5 straps run north to south across the whole slice, macros included, and
drop vias onto the macros' supply stripes, which run across each macro on
M4, so no separate macro ring is needed. M6 straps cross the M5 straps and
are the slice's supply pins. We start from M5 straps every 2.16 um and
M6 straps every 4.32 um, so every 8.36 um macro column is crossed by
several VDD and VSS straps.

The top adds M7 straps over the whole block, which land on the slices' M6
pins and on via stacks down to the rails of the top's rows in the
column, the strip and the north band. Wide M8 and M9 straps above them
form the mesh that takes the supply from the chip. Our starting widths are
0.544 um on M7 and 1.6 um on M8 and M9, with the M9 straps of each rail
50 um apart. The top's grid analysis on its first floorplan sizes them.
The via arrays between M6 and M7 are given an explicit cut pitch, since
the default arrays break the via spacing rule there.

The requirement allows 3% of static IR drop on each rail, and the drops of
the two levels add. The limits give 0.5% to the slice, measured with its
M6 pins as the sources, and 2.5% to the top, measured with each slice as
its power. We assume that the chip's upper grid feeds VDD and VSS into our
M9 straps through connections 16 um wide and no more than 50 um apart on
each rail. Sign-off is given those connections as source points spread
along the M9 straps under each connection. If the chip feeds the block
differently, the top's drop must be analysed again.

A first estimate of the power, to be replaced by the power run of the
workload:

==================================== ============= ==============
Item                                 Power         Density
==================================== ============= ==============
16 macros, 1.5 mW each               24 mW         1.45 W/mm2
slice logic (assumed 0.5 W/mm2)      8 mW
slice                                32 mW         1.95 W/mm2
top logic (same rate per cell)       5 mW
block (8 slices and the top)         263 mW        1.6 W/mm2
==================================== ============= ==============

The macro figure is the requirement's assumption of a macro accessed every
cycle. The logic figure is a placeholder, and the figures rest on the
typical-only SRAM model, so all of them are estimates.

Clock tree
----------

Each slice builds a tree from its ``clk`` pin on the south edge. The
macros' clock pins are taken off before the tree is built and hung on its
leaves afterwards, next to the flops that drive and take their pins. On a
separate macro tree they would be clocked earlier than those flops, which
would cost hold buffers on every macro input. Clock wires are estimated
and routed on M5 and M6, with double width and spacing on the root
nets. The slice is closed with about 6 ps of extra hold margin, because
hold inside a block reads a little worse in flat timing than alone.

At the top, ``clk`` enters at the middle of the south edge and its trunk
runs west and east along the strip, with a tap up to each slice's pin and
to the pipe stages beside it. The trunk is balanced to the slices'
insertion delay, so the top's registers at a slice boundary are clocked
together with the slice's registers behind it. The insertion delay is
read from the routed slice's views, not from an earlier abstract. The
trunk also reaches the core side of the bridge, the event collector, the
aging timer and the read half of the alarm crossing in the west column.

The ``axi_clk`` tree starts at the west pin and stays in the column. It is
balanced to ``clk`` at the bridge, so the synchronous paths between the
two clocks see only the ordinary skew. The ``alarm_clk`` tree starts at
the south-west pin and clocks the write half of the crossing, its
synchronizers and the drop count. It is asynchronous to the others and is
not balanced against them.

Scan
----

The block has 36 chains, each in one clock domain, so no chain needs a
lockup latch:

=============== ============================== ==========================
Chains          Flops                          Clock
=============== ============================== ==========================
4s to 4s+3      slice s, four per slice        ``clk``
32 and 33       the top's ``clk`` flops        ``clk``
34              the top's ``axi_clk`` flops    ``axi_clk``
35              the top's ``alarm_clk`` flops  ``alarm_clk``
=============== ============================== ==========================

Flops are swapped for scan flops after the floorplan and stitched by
location after global placement, with the chains of a level balanced in
length. The kit's scan flop has only an inverted output, so the data is
inverted at each flop along a chain, and the shift simulation expects
that. Shift runs at 100 MHz on all three clocks, with ``scan_en`` and
``test_mode`` high. Capture runs with ``scan_en`` low and ``test_mode``
high.

The stages of each synchronizer are stitched in order, first stage first,
and no chain ends on a first stage. A first stage captures from another
clock domain, and one at the end of a chain would carry that value
straight to ``scan_out``.

Every clock gate takes ``scan_en`` as its test enable. The gates are open
while shifting, and in capture they follow their functional enable, which
is then tested. The flow's constraints leave ``scan_en`` and ``test_mode``
free, so that shift paths get hold repair, and the sign-off modes fix them
by case analysis.

``test_mode`` holds the SRAM chip enables off, in shift and in capture
alike, and ``scan_en`` does the same, so scan does not write a macro. It follows that scan does not test
the macros' input nets, and the registers after the bank select capture
an unknown value from the macro model in every capture cycle. Those
registers must be masked, so scan leaves the bank-select logic untested. ``test_mode`` also holds every valid and ready
output of the block low, so that scan data cannot look like a transfer to
the packet processor or the framer.

Verification
------------

The interface specification and a Python reference model are the
references for the RTL and the testbench. The model follows the
specification's rules for sequence checking, LOPS, commands, counters and
events. Its tests must include a gap that follows aging scans of the same
silence, where the two counts of the same missing packets are compared and
not added.

Two small Murphi models check the parts whose ordering is the main risk,
at the smallest size at which requests collide:

* The sequence and LOPS protocol as messages (descriptors of every
  verdict, scan visits with and without a tick, host writes of ``RX``), in
  which a message that a state does not expect is an error.
* The slot-table pipeline of ``rx_state``, ``tx_state`` and one counter,
  cycle by cycle, with the ingress, egress, scan, host and framer-update
  clients, including a host write and a scan visit to the circuit that the
  ingress path is updating.

They check ownership, data, order and deadlock, and each counterexample
becomes a test. They run with ``make model``, outside CI. Their sizes, run
times, what they leave out and what they found are in the protocol models
document.

The self-checking top-level testbench is written from the specification by
an engineer other than the RTL's author. It drives every port of
``nightjar_oam``, checks its outputs against what the specification
requires, and tests the slices where they stand. Its runs, selected with ``+test=NAME``:

=============== ===========================================================
Run             What it does
=============== ===========================================================
``sequence``    every verdict, the window edges, wrap at 65535, a stray
                number followed by in-order traffic
``lops``        entry and exit by gaps on every profile, a threshold
                lowered in mid-run, R in the control words during LOPS
``aging``       silent circuits on profiles of different periods, entry
                by the scan and its command, a whole slice silent
``defects``     AIS and RDI commands from L, R and M, ``fr_cmd_ready`` held
                low with descriptors and control-word requests flowing
``alarm``       framer updates at the contract rate and above it, drops,
                control words after one framer scan
``host``        every register, refused writes, host accesses meeting
                descriptors, scan visits and framer updates on one circuit
``overflow``    mass alarm changes with slow event pops, summary words,
                changes during overflow service
``reset_core``  ``rst_n`` alone at its minimum length, in mid-traffic and
                in each cycle of the round trips, access in the first cycle
                after ready
``reset_axi``   the same for ``axi_rst_n``
``reset_alarm`` the same for ``alarm_rst_n``, with the crossing at several
                fill levels and in each cycle of a pointer transfer
``reset_all``   the three resets together and overlapping, from a random
                state
``workload``    sustained traffic on all slices with host reads, the three
                figures, and the activity for power
=============== ===========================================================

The testbench also binds four checks into every slice: two commands in one
cycle in the defect mapper, a push into the full command queue whose head
does not leave, two of the ingress, scan and framer events in one cycle,
and a second host request while one is outstanding. Each waits until its
module has sampled its reset low, because the slice's local reset is a
register that a random start can already read high. They run in the
project's own simulations of ``tb/bench.f``, including random starts of
``reset_all``. The sign-off command's bench may not bind into the design,
and its mutants run on a flattened copy of the RTL, so neither carries
them.

Sign-off uses the installed ``signoff`` command with one configuration per
level,
``signoff/oam_slice.toml`` and ``signoff/nightjar_oam.toml``, each of
which includes the level's locked limits. The slice is signed off first,
as a whole. It has no separate bench and is tested where it stands in
the top's bench, with its power taken from the workload run. At the top,
the slice is simulated as its RTL and placed as its GDS, LEF and Liberty,
and the top's check of the levels needs the slice's run to pass on the
same GDS and RTL. Both levels are checked in the ``func`` and ``shift``
modes.

The sign-off command does not time the hierarchy flat or trace scan
chains, so short scripts of the project cover the rest:

* a scan shift simulation through every chain of the final netlist
* a four-state simulation in which no control output is unknown after
  reset
* flat timing of both levels' netlists, with the parasitics of every slice
  copy
* the targets that the command does not measure: SLVT share, utilization,
  channel widths, pin sides, macro orientation, chains and routing layers

CI runs the testbench and the design checks of the sign-off command, the
flow through global placement of the slice, the equivalence checker on the
last netlist of that flow, and the early sign-off check of each level.

No run of any of these has been made yet. Results and figures are kept in
the run records, each naming the run that made it.
