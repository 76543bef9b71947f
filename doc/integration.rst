Nightjar-OAM integration notes
==============================

Nightjar-OAM is a hardened block of the line card chip, 829.44 x 164.16 um,
placed between the packet processor on its north edge and the framer on its
south edge. Eight copies of the slice ``oam_slice`` stand in a row from west
to east, each facing the packet processor's and the framer's ports for its
512 circuits. The top ``nightjar_oam`` holds the host interface, the framer
alarm crossing and the pipelines that carry traffic along the block, in a
column at the west end and a strip along the south edge. Its ports,
formats, registers and resets are given in the interface specification.
These notes say what the chip must provide around the block and what the
block hands over.

The slice described here is the closure's (run record "Closure"), which
took both levels through the timing ECO. The top is the release's, laid
out again with a stronger power grid (run record "Towards release 1.0"),
with the closure's outline, signal pins and scan chains. Each figure
names the run that made it. Figures that rest on the memory's
typical-only view are estimates, and the last section lists them.

Outline and layers
------------------

The outline is derived from the routed slice's abstract
(``flow/nightjar_oam/outline.py``). The figures are those of the closure's
layouts and have not changed since the first full pass.

================================ ====================================
Item                             Size (um)
================================ ====================================
west column                      25.056
slice                            91.584 x 148.500
slice pitch (slice and channel)  101.520, channels 9.936
east margin                      2.160
south strip                      12.960
north rows                       2.700
**block**                        **829.440 x 164.160** (5.05:1)
core inset from the die          1.080 on every side
================================ ====================================

Slice ``s`` (instance ``u_slice<s>``, orientation R0) has its lower left
corner at x = 25.056 + 101.52 s, y = 12.960, so slice 0 spans x = 25.056
to 116.640 and slice 7 spans x = 735.696 to 827.280.

Signals are routed on M2 to M7 at the top and on M2 to M6 inside the
slices. M8 and M9 carry only the power mesh. The block thus uses every
layer of the kit, so the chip routes no signal over it. The top's DEF
holds no routing or placement blockage. Its only placement region keeps
the top's column logic in the west column, inside the outline.

Pins
----

Pins are on the die edge: M5 on the north and south edges (0.024 x
0.192 um, on M5 tracks), M4 on the west edge (0.192 x 0.024 um). Rows run
at a pitch of 0.144 um, and bits of a vector stand in ascending order
(from west to east, or from south to north on the west edge). A port that
serves one slice stands straight above or below that slice's own pin. The
east edge has no pins.

The per-slice rows below repeat at the slice pitch of 101.52 um. For slice
``s`` add 101.52 s to the x range given for slice 0. The figures are read
from the final top DEF, whose signal pins are the same in the closure and
the release.

============ ====== ========================================================== ====== ========================
Edge         Layer  Ports                                                      Pins   Position (um)
============ ====== ========================================================== ====== ========================
north        M5     slice s: ``pkt_desc_valid``, ``pkt_desc_ready``,           117    x 62.508 to 79.212
                    ``pkt_desc_data``, ``pkt_cwreq_valid``,                           (slice 0)
                    ``pkt_cwreq_ready``, ``pkt_cwreq_data``,
                    ``pkt_cwrsp_valid``, ``pkt_cwrsp_word``, west to east
south        M5     slice s: ``fr_cmd_valid``, ``fr_cmd_ready``,               18     x 69.708 to 72.300
                    ``fr_cmd_data``                                                   (slice 0)
south        M5     slice s: ``scan_in[4s+3:4s]``, then                        8      x 85.932 to 86.940
                    ``scan_out[4s+3:4s]``                                             (slice 0)
south        M5     ``scan_en``, ``test_mode``, ``rst_n``, ``clk``             4      x 414.492 to 414.924
                    (under slice 3, at the middle of the edge)
south        M5     ``fr_alarm_circuit``, ``fr_alarm_status``,                 19     x 1.980 to 4.572
                    ``fr_alarm_valid``, ``alarm_clk``, ``alarm_rst_n``
south        M5     ``scan_in[35:32]``, then ``scan_out[35:32]``               8      x 6.732 to 7.740
west         M4     ``s_axi_*``, then ``axi_clk``, ``axi_rst_n``,              131    y 72.732 to 91.452
                    ``irq`` at the north end
============ ====== ========================================================== ====== ========================

The clock pins are ``clk`` at x = 414.924 um on the south edge,
``axi_clk`` at y = 91.164 um on the west edge and ``alarm_clk`` at
x = 4.428 um on the south edge.

Clocks
------

============= ========= ================================================
Clock         Period    Relation
============= ========= ================================================
``clk``       1.111 ns  core clock
``axi_clk``   2.222 ns  ``clk`` divided by two outside the block, with its
                        rising edges aligned with those of ``clk`` at the
                        block's ports
``alarm_clk`` 3.215 ns  311.04 MHz from the framer, asynchronous to both
============= ========= ================================================

The constraints create ``axi_clk`` as a clock generated from ``clk`` at its
port with no offset, so every path between the two domains is timed over
one ``clk`` period as a synchronous path. The block's own trees balance the
two domains inside: a chain of 15 buffers at the root of ``axi_clk``,
sized at the fast corner, brings its mean arrival at the host bridge to
within 0.1 ps of that of ``clk`` there. It scales with the corner unlike
the ``clk`` tree, so at the slow corner ``axi_clk`` reaches the bridge
about 43 ps after ``clk`` (run record "Closure"). The chip therefore aligns
the two edges at the block's ports and does not account for the insertion
delays inside.

Any skew that the chip adds between the two ports comes off the slack of
the paths between the domains. An ``axi_clk`` edge that arrives early at
its port takes slack from the setup of paths from ``clk`` to ``axi_clk``
and from the hold of paths from ``axi_clk`` to ``clk``. A late one takes
slack from the other two. ``make clock-window`` measures the worst slack
of each of the four groups on the final top, in a timing session at each
corner with the functional constraints and the extraction that the top's
sign-off run made. Each group takes every path launched on one clock and
captured on the other, ports included. On the release top (run record
"Towards release 1.0", commit c549db3):

======================== ======= ============== ==============
Paths                    Check   SS slack (ps)  FF slack (ps)
======================== ======= ============== ==============
``clk`` to ``axi_clk``   setup   +432.6         +729.3
``clk`` to ``axi_clk``   hold    +32.8          +22.6
``axi_clk`` to ``clk``   setup   +302.4         +721.9
``axi_clk`` to ``clk``   hold    +97.9          +19.2
======================== ======= ============== ==============

The skew that the block tolerates at its boundary is the lower of the two
slacks that each direction takes from:

=========== ============================= ============================
Corner      ``axi_clk`` early, at most    ``axi_clk`` late, at most
=========== ============================= ============================
SS          97 ps                         32 ps
FF          19 ps                         22 ps
**block**   **19 ps**                     **22 ps**
=========== ============================= ============================

The limits are both hold checks at the fast corner. The read data returned
from the core side of the bridge (``u_host_bridge.rsp_rdata_q[24]``) into
``u_host_regs.rdata_q[24]`` sets the late limit, and the write data taken
into the bridge (``u_host_bridge.a_wdata_q[29]`` into
``u_host_bridge.req_wdata_q[29]``) sets the early one. As a check, the same
session moves the root of ``clk`` against ``axi_clk`` by each figure, and
the limiting group then reads 0.0 ps at its corner. The tolerance comes on
top of the 33 ps of setup and 8 ps of hold uncertainty that the
constraints hold on every path, and it covers everything that the chip
adds between the two ports: divider skew, tree skew and any jitter between
the edges beyond that uncertainty. An early ``axi_clk`` of 19 ps at most is
tight, and the chip's clock plan should derive ``axi_clk`` so that it can
only lag.

The sign-off command's own timer read the same crossing paths with equal
or more slack, by up to 20 ps, on the closure's earlier top (before the
last ECO margin). That comparison was not repeated on the release top.

``alarm_clk`` needs no relation to the other two clocks. It reaches only
the write half of the alarm crossing, its synchronizers and the drop count,
and every path out of its domain passes a synchronizer.

In test the chip bypasses the divider, and the tester drives ``clk``,
``axi_clk`` and ``alarm_clk`` at 10 ns each. The shift constraints make
``axi_clk`` a clock of its own there, with the same period and edges as
``clk``. The shift timing holds the same hold checks between the two as
above (the same session in the shift mode reads the same slack), and
capture runs on the same paths, so the tester's ``clk`` and ``axi_clk``
must reach the ports within the same window.

Resets
------

Each clock domain has its own active-low reset, which may be asserted
asynchronously and released at any time. Each passes a three-flop
synchronizer with no asynchronous clear in its own domain, so the clocks
must run while a reset is held. The minimum lengths, what each reset does
alone and when the block is ready again are given in the interface
specification, section Resets:

=============== ============= ================================= ==========================================
Reset           Domain        Minimum                           What it clears, alone
=============== ============= ================================= ==========================================
``rst_n``       ``clk``       12.9 ns (4 ``alarm_clk`` cycles)  the slices, the core side of the host
                                                                bridge, the pipelines, the event collector,
                                                                the aging timer and both halves of the
                                                                alarm crossing, with every descriptor,
                                                                request and command in flight. The slices
                                                                then clear their memories, and the profiles
                                                                and aging periods are loaded again.
``axi_rst_n``   ``axi_clk``   8.9 ns (4 ``axi_clk`` cycles)     the host registers and the AXI slave, and
                                                                ``irq`` falls. The reset values of the
                                                                profiles and aging periods are then loaded
                                                                into the core. A counter or summary word
                                                                whose clear-on-read the core side still
                                                                completes loses its value.
``alarm_rst_n`` ``alarm_clk`` 12.9 ns (4 ``alarm_clk`` cycles)  both halves of the alarm crossing and
                                                                ``ALARM_DROPS``
=============== ============= ================================= ==========================================

``rst_n`` is counted in ``alarm_clk`` cycles because the write half of the
alarm crossing must see it. A reset shorter than its minimum is outside the
specification. Resets may overlap in any order, and the block is ready when
the last has ended and the core's initialization is done, at most 2,000
``clk`` cycles after ``rst_n`` is released. Every valid and ready output of
the packet and framer ports is low from the 12th rising edge of ``clk``
after ``rst_n`` falls at the latest, and the AXI side's readies from the
second rising edge of ``axi_clk`` after ``axi_rst_n`` falls.

The packet processor's tracking of control-word requests must be reset
with ``rst_n``. A request or a descriptor in flight at a core reset is
discarded, so a request accepted shortly before the reset gets no
response, and a descriptor accepted then gets no command. A packet
processor that waited for those responses would hang. After the release
the packet-side readies stay low until the core's initialization ends.

Port budgets, drivers and loads
-------------------------------

The block is timed with every input port driven by a BUFx2_ASAP7_75t_R and
every output port loaded with 4 fF, because the neighbouring blocks are
close. Each data input port drives one buffer in the top (BUFx2 to BUFx6f
in the closure's final top), so the chip sees one buffer's input
capacitance per port. The ten inputs that the specification ignores (the
AXI PROT inputs and address bits [1:0]) drive nothing. The budgets are the
maximum input and output delays of the specification, in the functional
mode:

=================== ======================================================== ============= ======== ========
Interface           Ports                                                    Clock         Input    Output
=================== ======================================================== ============= ======== ========
packet side         ``pkt_desc_valid``, ``pkt_desc_data``,                   ``clk``       500 ps
                    ``pkt_cwreq_valid``, ``pkt_cwreq_data``
packet side         ``pkt_desc_ready``, ``pkt_cwreq_ready``,                 ``clk``                445 ps
                    ``pkt_cwrsp_valid``, ``pkt_cwrsp_word``
framer commands     ``fr_cmd_ready`` in, ``fr_cmd_valid`` and                ``clk``       555 ps   555 ps
                    ``fr_cmd_data`` out
framer alarms       ``fr_alarm_*``                                           ``alarm_clk`` 1,600 ps
host                ``s_axi_*`` in and out, ``irq``                          ``axi_clk``   780 ps   780 ps
scan                ``scan_in``, ``scan_out`` and ``scan_en``: chains 0 to   chain's clock 222 ps   222 ps
                    33 on ``clk``, 34 on ``axi_clk``, 35 on ``alarm_clk``
=================== ======================================================== ============= ======== ========

Every minimum delay is 0, so a neighbour's output may change no earlier
than the clock edge. ``test_mode`` is set before a test and holds still
through it, and the resets have no budget: each is bounded to one ``clk``
period (1,111 ps) into its synchronizer and has no hold check. In the shift
mode every port has 2,000 ps, a fifth of the tester's period. The scan
budgets are the block's own choice, and the sign-off limits hold all of the
others.

Each budget is counted from the clock edge as the block's registers of that
domain see it. The constraints take as reference the register whose clock
arrival lies nearest the mean of the domain. On the release top (commit
c549db3, read by ``make views``, whose SDC files name them in their
headers), those references lie this far after the edge at the clock port,
early and late:

============= ============ ============
Clock         SS (ps)      FF (ps)
============= ============ ============
``clk``       506 to 573   280 to 316
``axi_clk``   559 to 633   293 to 330
``alarm_clk`` 94 to 109    52 to 61
============= ============ ============

A lighter load only helps, and so does a stronger driver for setup. In
releases 1.0 and 1.1 hold needed the BUFx2: with an ideal driver in its
place, the top's own constraints read input hold of -0.48 ps at the fast
corner (``s_axi_wdata[21]``, release 1.0) and the slice's -2.80 ps
(``scan_in[3]``), both from ``make check-views``. Release 1.2 meets hold at
every input of the top with an ideal driver (section Release 1.2). A
weaker driver, a load above 4 fF or a budget that the neighbour cannot
keep must be timed again with the block's Liberty views.

``irq`` is a level, active high, in the ``axi_clk`` domain. An interrupt
controller on another clock must synchronize it.

Framer alarms
-------------

The block relies on the framer's contract given in the interface
specification, section Framer alarm update: a bounded update rate and a
continuous repeat of every circuit's status. The block has no ready on
this interface. It repairs an update lost to a reset, or dropped because
the rate was broken, only through that repeat, so a framer that sends
only changes leaves stale alarm bits in the control words after any reset.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Each
slice's grid ends on its M6 straps, which are its supply pins, and the
top's M7 straps land on them. The top's M8 and M9 straps form the mesh
that the chip feeds (``flow/nightjar_oam/pdn.tcl``):

======= ============ ======== ============ =========== ===============================================
Layer   Direction    Width    Pitch        Straps      Where
                              (per net)    per net
======= ============ ======== ============ =========== ===============================================
M7      vertical     0.544    5.4          153 or 154  over the whole block, landing on the slices'
                                                       M6 pins
M8      horizontal   2.0      7.2          22 or 23    the whole length, ``VSS`` at y = 3.08 + 7.2 k,
                                                       ``VDD`` at y = 6.68 + 7.2 k
M9      vertical     2.0      8.0          103         the whole height (y = 1.071 to 163.089),
                                                       ``VSS`` at x = 5.08 + 8 k, ``VDD`` at
                                                       x = 9.08 + 8 k
======= ============ ======== ============ =========== ===============================================

Widths and pitches are in um, and positions are the centre lines in the
final top. The M9 straps are the block's supply pins, 2 um apart between a
``VSS`` and the next ``VDD`` strap. M8 and M9 are at the deck's maximum
width of 2 um, so M9 stands on a close pitch instead of in wide straps.

The grid is sized for the feed that the plan (section Power grid) assumes:
the chip's grid meets the M9 straps through connections 16 um wide and no
more than 50 um apart on each rail. Any such connection covers two M9
straps of its net. Sign-off is given the feed as source points, written by
``scripts/power_sources.py`` from the final DEF: connections 16 um square,
``VDD`` at x = 14.72 + 50 k and ``VSS`` at x = 39.72 + 50 k, both in rows
at y = 32.08, 82.08 and 132.08, with three points along every strap of the
net under each connection. A chip that feeds the straps further apart or
through narrower connections must have the top's drop analysed again with
its own points.

The requirement allows 3% of static drop on each rail, and the drops of the
two levels add. The specification's limits share it out as follows. The
slice is measured with its M6 pins as the sources, and the top with each
slice as its power and the feed points above. The figures are the worst
rail (``VDD``) of each level's whole sign-off run (the slice's after the
closure, the top's on the release grid, run record "Towards release 1.0"),
at 0.7 V.

============= ========== ============================
Level         Limit      Measured (estimate)
============= ========== ============================
slice         0.5%       0.167% (1.17 mV)
top           2.5%       2.005% (14.0 mV)
**block**     **3.0%**   **2.172%**
============= ========== ============================

``VSS`` reads 0.16% in the slice and 1.87% at the top, whose worst points
lie inside ``u_slice6`` (``VDD``) and ``u_slice1`` (``VSS``). Of the 3% on each rail, 0.83% is left for the drop of the chip's own grid
down to the M9 straps, which neither level's figure contains. The power
behind these figures is that of the workload run on each level's final
netlist (slice 66.7 mW, top 538.3 mW with the eight slices), with every
macro at 1.5 mW.

Test
----

``scan_en`` and ``test_mode`` must both be 0 in functional operation.

============== =========== ============= ===========================================
Mode           ``scan_en`` ``test_mode`` Effect
============== =========== ============= ===========================================
functional     0           0
scan shift     1           1             chains shift, clock gates open
scan capture   0           1             clock gates follow their enables
============== =========== ============= ===========================================

While ``test_mode`` is high, every valid and ready output of the block is
held low, so the neighbours see no transfer. The SRAM chip enables are held
off while either input is high, so scan does not write a macro. The
registers behind the memories' bank select capture an unknown value in
capture and must be masked by the pattern generator.

The block has 36 chains, each in one clock domain, so no chain needs a
lockup latch. Lengths are those of the closure's final netlists, as the
scan flush reads them.

=============== ============================== ============= ==================
Chains          Flops                          Clock         Length (flops)
=============== ============================== ============= ==================
4s to 4s+3      slice s, in that order         ``clk``       402, 403, 402, 402
32              the top's ``clk`` flops        ``clk``       1,413
33              the top's ``clk`` flops        ``clk``       1,412
34              the top's ``axi_clk`` flops    ``axi_clk``   601
35              the top's ``alarm_clk`` flops  ``alarm_clk`` 96
=============== ============================== ============= ==================

That makes 16,394 scan flops, and a shift of the whole block takes 1,413
cycles. The scan flop of the kit has only an inverted output, so data is
inverted at each flop. Chains 4s+1, 32 and 34 come out inverted at
``scan_out``, the others true. After any scan test the block must be
reset in all three domains, each for at least its minimum length, before
functional use, because scan leaves arbitrary values in every flop.

Memories and technology set-up
------------------------------

Every memory is built on fakeram7_256x32 (8.36 x 42.0 um) behind the
``sram_512x32`` wrapper, two macros per 512 x 32 memory with circuit bit 8
as the bank select:

=============== ========= ======= ==========================================
Memory          Shape     Macros  Holds
=============== ========= ======= ==========================================
rx_state        512 x 32  2       receive sequence, LOPS state and run, enable
tx_state        512 x 32  2       transmit sequence, framer status
counter 0 to 5  512 x 32  2 each  one statistics counter each
Per slice                 16
Block                     128
=============== ========= ======= ==========================================

The memory release withdraws the kit's 256x64 single-port shape
(``fakeram_256x64``). ``make tech`` runs ``flow/tech/make_platform.py``,
which copies the kit's ASAP7 platform into the build folder without that
shape's LEF, Liberty and model, fails if any file of the copy still names
it, and lists the files left out (``withdrawn.txt``). Every run of the
flow reads that copy, so a netlist that uses the shape fails to link.
``make check-withdrawn`` shows that it does and that fakeram7_256x32 still
links. A chip that builds from the same kit should read its platform
through the same set-up.

Hand-off views
--------------

``make views`` builds the views for chip integration from the final
databases of both levels, under the build folder. None of them is kept in
the repository.

=========== ==================================================================
View        Content
=========== ==================================================================
GDS         the merged layout of each level, the top's with the slices and
            macros, with the stream's dates cleared so that the same layout
            always gives the same bytes
LEF         the abstract of each level: outline, pins, obstructions and the
            supply pins (M9 at the top, M6 in the slice)
Liberty     a timing model of each level at the slow (SS, 0.63 V, 100 C),
            typical and fast corners
netlist     the final gate-level Verilog of each level, with the physical cells
            (fillers, taps) and without them
SPEF        the extracted parasitics of each level, one file for each corner,
            all three from the platform's one set of extraction rules
SDC         the constraints of each level in the ``func`` and ``shift`` modes,
            with the port budgets counted from the block's boundary
=========== ==================================================================

Each Liberty view is written in a session with only its corner loaded,
because a session with several corners gives every view the slow corner's
clock-to-output. The views are written from the constraints without the
input driving cell, so the chip's driver is timed once, by the chip.
``make check-views`` reads every view back in a fresh session and fails on
one that does not read, link or annotate.

The SDC files give the port budgets against the clock at the block's
clock port, one file for each mode and corner. The block's own constraints
count each budget from a register whose clock arrives at the mean of its
tree, so the hand-off files add that register's arrival at the corner to
every input delay and take it off every output delay. The late arrival is
used for an input's maximum and an output's minimum, and the early arrival
for the other two, and each file's header names the register and its
arrivals. A chip that times the block through its Liberty view then sees
the input budgets of the block's sign-off exactly. Its output budgets are
up to 60 ps tighter at the slow corner at the top (21 ps in the slice),
because the block's own timing credits the clock path that an output's
register shares with the reference register. ``make check-views`` holds
every port of every file to no more slack than the block's own constraints
give it.

Release 1.1
-----------

Release 1.1 is a functional ECO of the top on release 1.0's final layout
(run record "Functional ECO of release 1.1"). It changes two behaviours,
both given in the interface specification:

* A host access to a slice is answered within 80 ``axi_clk`` cycles at any
  framer rate. Once such an access has waited 64 ``clk`` cycles, the alarm
  crossing passes no update until it is answered, and updates that a framer
  sends above its rate meanwhile are dropped and counted in
  ``ALARM_DROPS``. Within the framer's rate nothing changes.
* A host interface reset that falls while the core is initializing holds
  the packet-side readies low until the profiles have been loaded again
  after it. Readies of a running core are not affected.

No port, pin, pin layer or outline of either level changes: the sign-off
command's frozen check holds the ECO's top to release 1.0's ports, pin
shapes, pin order and outline, and to the place of every released cell.
The slice is not changed at all. Chip integration takes again the top's
views that ``make views`` writes for the ECO under ``eco/views/nightjar_oam``
in the build folder: the GDS, the Liberty views, the netlists, the SPEF and
the SDC files. The top's LEF abstract is the same as release 1.0's, and so
are the slice's views in the same folder (compared file by file with
release 1.0's views). The ECO's SPEF is extracted as
sign-off extracts it, while release 1.0's came from the router's
extraction, which reads the clock trunks 7 to 12% lighter. The window
between ``clk`` and ``axi_clk`` is unchanged: ``make clock-window`` on the
ECO's top and its sign-off run gave ``axi_clk`` at most 19.1 ps early and
22.7 ps late at the fast corner (97.8 and 32.9 ps at the slow), as for
release 1.0.

Release 1.2
-----------

Release 1.2 keeps release 1.1's RTL and every released cell and adds a
delay cell behind 66 inputs of the top, so that every input of the top
meets hold with an ideal driver (run record "Views and port hold of release
1.2"). No port, pin, pin layer or outline of either level moves: the sign-off
command's frozen check holds the top to release 1.1's ports, pin shapes, pin
order, outline and the place of every cell. The slice's layout, GDS, LEF
and netlists are release 1.0's.

Chip integration takes again, from ``hold/views`` in the build folder:

* the top's GDS, netlists, SPEF, Liberty views and SDC files;
* the slice's SPEF, Liberty views and SDC files, which now come from its
  released layout extracted as the sign-off command extracts it.

The top's LEF abstract and the slice's GDS, LEF and netlists are the same
as before. The Liberty views of both levels time within 1 ps or 1% of the
level's netlist at clock slews of 10 to 40 ps, input slews of 0 to 160 ps
and loads of 4 to 16 fF, in both modes and at every corner (``make
check-view-timing-hold``).

Drivers and loads that the views assume:

============ =========================== ================== ==============
Level        Inputs                      Clock ports        Outputs
============ =========================== ================== ==============
top          none (ideal) in the SDC     none; the view is  4 fF
             files; the top's own        indexed by the
             constraints time setup      clock's slew
             behind a BUFx2
slice        BUFx2_ASAP7_75t_R, stated   none               4 fF
             in the SDC files, the
             driver that the top gives
             it
============ =========================== ================== ==============

With those, no port of either level has negative slack in any mode or
corner (``make check-views-hold``). The top's inputs meet hold with an
ideal driver and a BUFx2 on the clocks at every corner and in both modes
on the top's own constraints (``make check-port-hold``), so a chip may
drive them with any cell. The top's constraints take the slices' early
arcs at the common 5% derate, as flat timing does. Each reset is bounded in
the SDC files by a maximum delay that counts the clock latency, less the
latest clock arrival at the registers that it reaches, in place of the
released bound that ignores the latency, because a Liberty view holds the
clock tree in its arcs.

Release 1.3
-----------

Release 1.3 isolates the slice's inputs at their pins (run record
"Isolation of the slice's inputs"). A buffer (BUFx2) now sits next to the
pin of each of the 92 read inputs of ``pkt_desc_data``, ``pkt_cwreq_data``,
``host_req_addr``, ``host_req_wdata``, ``host_req_write`` and ``scan_in``,
in the slice's bottom and top rows, so that the views no longer hold the
wire behind those pins as one lumped capacitance. Every other cell of the
slice keeps its master and place, and the top's layout is release 1.2's.
No pin of either level moves: the sign-off command's frozen check holds the
slice to release 1.0's ports, pin shapes, pin order, outline and placement,
and the top to release 1.2's.

Chip integration takes again, from ``iso/views`` in the build folder:

* the slice's GDS, netlists, SPEF, Liberty views and SDC files, and its LEF
  (written again from the new layout, with the same pins and blockages);
* the top's GDS, which merges the new slice's, and its Liberty views, SPEF
  and SDC files, written again on the new slices' views with the sign-off
  timer's gate model.

The top's LEF is release 1.2's, and its netlists hold the same cells and
connections in another order. The Liberty views of both
levels time within 1 ps or 1% of their netlists at the four ramp points of
release 1.2 and at a point where each input is driven by a BUFx2 through
the layout's wire (``make check-view-timing-iso``).

The slice's input pin capacitance in the views is now 0.67 to 0.89 fF at
the 92 buffered inputs (up to 15.5 fF in release 1.2), 0.66 to 3.57 fF at
the other inputs that it reads, and 1.23 fF at ``clk``. The drivers and
loads that the views assume are those of release 1.2: a BUFx2_ASAP7_75t_R
on every slice input but the clock, stated in the slice's SDC files, no
driver in the top's, and 4 fF on every output of both levels.

Release 1.4
-----------

Release 1.4 changes no layout. Its views are release 1.3's, written again
from the same layouts with byte-equal LEF, Liberty, netlist and SDC files.
Two files differ in bytes only: the GDS of each level, whose library and
structure records no longer carry the time of the build, and the SPEF,
whose ``*DATE`` line is now empty. Chip integration need not take them
again. The interface specification now gives the edges of the alarm path
(section Framer alarm update) and corrects one figure: a slice access
enters the core 6 ``clk`` cycles after its AXI request is accepted, not at
most 4, so the bound on a slice access at any framer rate comes to 60
``axi_clk`` cycles, within the 80 that the specification states.

Estimates
---------

The memory has a typical view alone. The slice times it at every corner
with twice the OCV derate (0.90 early, 1.10 late), and the power analysis
takes 1.5 mW for each macro. The following figures therefore rest on it and
are estimates:

* the power and static IR drop of both levels;
* the slack of every path into or out of a memory, all of them inside the
  slices.

The paths that set the clock skew tolerance run between the top's
registers in the west column and pass no memory. The outline, pins, straps
and chains are read from the layout and the netlists.
