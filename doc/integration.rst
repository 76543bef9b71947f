Nightjar-OAM integration notes
==============================

Nightjar-OAM is a hardened block of the line card chip, about
1,015 x 164 um in its planned outline, that stands between the packet
processor on its north edge and the framer on its south edge. Its
ports, formats, registers and resets are given in the interface
specification. These notes cover what the chip must provide around the
block and what the block hands over.

Placement and pins
------------------

Each slice's packet-side ports sit on the north edge straight above that
slice, and its conditioning commands on the south edge straight below it,
so the packet processor's and the framer's ports for slice s should face
those pins. The host interface is on the west edge, the framer alarms at
the west end of the south edge, and ``clk`` and ``rst_n`` at the middle of
the south edge. The block uses every metal layer up to M9, M8 and M9 for
its power mesh, so the chip routes no signal over it.

Clocks
------

In functional operation ``axi_clk`` must be ``clk`` divided by two, with
its rising edges aligned with those of ``clk`` at the block's ports. The
block's constraints take ``axi_clk`` as generated from ``clk`` at its port
with no offset, and its trees balance the two at the host bridge. Any skew
that the chip adds between the two ports therefore comes straight off the
margin of the paths between them, and the chip's clock plan must keep it
within the slack that the block's sign-off reports for those paths.

In test the chip bypasses the divider, and the tester drives ``clk``,
``axi_clk`` and ``alarm_clk`` at 10 ns each. ``alarm_clk`` is
asynchronous to both other clocks and needs no relation to them.

Resets
------

Each clock domain has its own active-low reset, which may be asserted
asynchronously and released at any time. The minimum lengths, what each
reset does alone and the time until the block is ready again are given in
the interface specification, section Resets. The clocks must run while a
reset is held, because the block takes its resets synchronously.

The packet processor's tracking of control-word requests must be reset
with ``rst_n``. A request or a descriptor in flight at a core reset is
discarded, so a request accepted shortly before the reset gets no
response, and a descriptor accepted then gets no command. A packet
processor that waited for those responses would hang. After the release
the packet-side readies stay low until the core's initialization ends.

Port drivers and loads
----------------------

The block is timed with every input port driven by a BUFx2_ASAP7_75t_R
and every output port loaded with 4 fF, because the neighbouring blocks
are close. Each input port drives one buffer in the top, so the chip sees
one buffer's input capacitance per port. The port budgets, as input and
output delays against the port's clock, are the specification's:

================ ========================== ============= ========== ==========
Interface        Ports                      Clock         Input      Output
================ ========================== ============= ========== ==========
packet side      ``pkt_*``                  ``clk``       500 ps     445 ps
framer commands  ``fr_cmd_*``               ``clk``       555 ps     555 ps
framer alarms    ``fr_alarm_*``             ``alarm_clk`` 1,600 ps
host             ``s_axi_*``, ``irq``       ``axi_clk``   780 ps     780 ps
================ ========================== ============= ========== ==========

A stronger driver or a lighter load only helps. A weaker driver, a load
above 4 fF or a budget that the neighbour cannot keep must be timed again
with the block's Liberty views.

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

Test
----

``scan_en`` and ``test_mode`` must both be 0 in functional operation.

============== =========== ============= ===========================================
Phase          ``scan_en`` ``test_mode`` Effect
============== =========== ============= ===========================================
functional     0           0
scan shift     1           1             chains shift, clock gates open
scan capture   0           1             clock gates follow their enables
============== =========== ============= ===========================================

While ``test_mode`` is high, every valid and ready output of the block is
held low, so the neighbours see no transfer, and the SRAM chip enables
are held off, so scan does not write a macro. The 36 chains are mapped as
the interface specification, section Top-level ports, states. After any
scan test the block must be reset in all three domains, each for at least
its minimum length, before functional use, because scan leaves arbitrary
values in every flop.

Power
-----

The block is fed on its M9 straps. Its IR drop analysis assumes that the
chip's upper grid connects VDD and VSS to those straps through
connections 16 um wide and no more than 50 um apart on each rail. A chip
that feeds the block more sparsely must have the block's drop analysed
again. The planned power and its density are in the plan, section Power
grid.

Hand-off views
--------------

The Makefile builds the views for chip integration from the signed-off
databases, under the build folder. None of them is kept in the repository.

=========== ==================================================================
View        Content
=========== ==================================================================
GDS         the merged layout of ``nightjar_oam``, with the slices and macros
LEF         the abstract of ``nightjar_oam``: outline, pins, obstructions and
            the supply pins on M9
Liberty     a timing model of ``nightjar_oam`` for each corner, slow (SS,
            0.63 V, 100 C) and fast (FF)
netlist     the gate-level Verilog of the top and of ``oam_slice``
SPEF        parasitics of each level for each corner
SDC         the block's constraints for the ``func`` and ``shift`` modes
=========== ==================================================================

Each Liberty view is written in a session with only that corner loaded,
since a session with several corners gives every view the slow corner's
clock-to-output. The views are written from constraints without the
input driving cell, so the chip's driver is timed once, by the chip.
