Views and port hold of release 1.2
==================================

Chip integration times the block with its hand-off views, and three things
in the views of releases 1.0 and 1.1 did not hold up there: inputs that met
hold only behind the BUFx2 driver, slice views that the top's SDC had to
take 10% short on their early arcs, and slice views written from the
router's extraction. This record gives the cause of each view error, the
fixes, the view check's figures before and after, the port hold ECO on
release 1.1's final top, and what failed or was not checked.

Causes
------

**The 10 ps at the slice's outputs was mostly the timers.** Release 1.0's
closure (run record "Routing closure", section Flat timing) read
``host_rsp_rdata[27]`` of ``u_slice1`` into the host pipe 10 ps later at
the fast corner in the top's own timing than in flat timing, and took it
for a view error. Timed again on release 1.1's sign-off data, the path
splits into two parts:

========================================== ============ ============ ============
Part of the path (fast corner, min)        Top on views Flat timing  Difference
========================================== ============ ============ ============
slice clock pin to ``host_rsp_rdata[27]``  185.5 ps     184.1 ps     +1.4 ps
AND-OR gate ``_13329_`` behind it (A2)     22.25 ps     14.53 ps     +7.7 ps
========================================== ============ ============ ============

``_13329_`` is an AO32 whose ``A2`` and ``A3`` both sit on the slice's
output net. The router times the inputs of a gate that carry one signal as
switching together, which makes the gate faster (the router's report of
the arc: 27.2 ps from its table, 8.2 ps off for the inputs that switch
together). The sign-off command's timer takes them one by one. Flat timing
runs on the router, the top's sign-off on its own timer, so most of the
difference was the two timers' model of that gate and not the view. With
the router's model turned off, flat timing and the top's sign-off agree on
every end out of the slices within 0.49 ps at the fast corner (section
Flat timing and the slice boundary).

**The remaining 1.4 ps was the extraction.** The slice's views were written
from the router's extraction, which gives the slice 12.766 pF over its
8,439 nets against 11.817 pF from OpenRCX, which sign-off runs (+8.0%).
Extracted again with OpenRCX, the slice's SPEF equals sign-off's on every
net (``scripts/compare_spef.py``: 0 nets over 1% or 0.01 fF), and the same
early arc of ``host_rsp_rdata[27]`` (0 ps of clock slew, 1.54 fF) falls from
193.86 to 192.32 ps.

**Clock-port slew, loads and derates were not the cause.** The views are
written from the constraints without a driving cell, so their arcs are
indexed by the clock port's slew and the output load, and the view check
below finds them within 1 ps from 0 to 40 ps of clock slew and 4 to 16 fF.
The clock-to-output arcs carry no OCV derate, and the constraint arcs carry
the slice's: the slice's view times ``host_rsp_rdata[27]`` 196.73 ps early
under the common 5% derate against 196.75 ps for its netlist (clock slew
20 ps, 4 fF).

**The view check found two more errors.**

* An input's setup table rose with the input's slew about half as fast as
  the layout's where the input drives a long wire. ``scan_in[0]`` of the
  slice carries 13.4 fF to its first buffer, whose delay grows by 10.1 ps
  from 10 to 40 ps of input slew; the writer's table grew by 5.3 ps. The
  view was 4.0 ps optimistic at 40 ps and 8.3 ps at 160 ps, and the top
  drives that pin with up to 113 ps at the slow corner. The hold tables
  followed the layout. ``flow/views/input_tables.tcl`` now times every
  input's setup and hold table again on the layout, in the view's own
  session set-up and at the table's own index slews, and
  ``scripts/view_inputs.py`` writes the figures into the view (568 tables
  of the slice, largest change +8.3 ps at ``scan_in[3]``; 2,330 of the top,
  largest +1.45 ps at ``s_axi_awaddr[12]``).
* The top's resets are bounded by ``set_max_delay -ignore_clock_latency``,
  which a Liberty view cannot carry, since its arcs hold the clock tree: the
  top's view read the resets 296 ps (fast) to 559 ps (slow) later than
  allowed. The integration SDC of release 1.2 bounds each reset with the
  latency counted, less the latest clock arrival at the registers that it
  reaches (``VIEW_LATENCY_BOUNDS``), which holds in a view as in the
  layout. The top's view of release 1.1 also read its outputs up to 25.5 ps
  late for hold, from the 10% early derate on the slices, which the
  integration SDC carried and a view session drops with the slices.

The view check
--------------

``make check-view-timing`` times each level's final netlist with its SPEF
and its Liberty view with the same integration SDC and boundary, at every
corner and in both modes, and compares every input's setup and hold
requirement and every output's early and late delay and slew. It fails
where a view is optimistic by more than 1 ps or 1% of the arc. The boundary
points are the clock slew at the clock port, the input slew and the output
load: 10/0/4 (the ideal driver), 10/10/4, 40/40/16 and 20/160/8 ps and fF,
which span what the top gives the slices (clock 8 to 17 ps, inputs up to
113 ps, loads 1 to 3 fF) and what the top's SDC states at its own ports.
``make check-view-timing-cases`` shows it failing on the slice's fast view
with every early clock-to-output table raised 3%.

Worst arc of each level and corner over both modes and the four points,
view minus netlist (a positive setup or negative slew figure is
optimistic):

======== ======= =================================== ===================================
Level    Corner  Release 1.1 views                   Release 1.2 views
======== ======= =================================== ===================================
slice    slow    ``scan_in[3]`` setup +8.20 ps, FAIL ``host_rsp_rdata[7]`` late slew
                                                     -0.83 ps, PASS
slice    typical ``scan_in[3]`` setup +8.23 ps, FAIL ``pkt_cwrsp_word[13]`` late slew
                                                     -0.57 ps, PASS
slice    fast    ``scan_in[3]`` setup +8.27 ps, FAIL ``host_rsp_rdata[7]`` late slew
                                                     -0.44 ps, PASS
top      slow    ``axi_rst_n`` setup +569.73 ps,     ``rst_n`` setup +0.73 ps (1% is
                 FAIL (902 to 904 figures)           6 ps), PASS
top      typical ``axi_rst_n`` setup +400.29 ps,     ``rst_n`` setup +0.75 ps, PASS
                 FAIL
top      fast    ``rst_n`` setup +304.05 ps, FAIL    ``rst_n`` setup +0.76 ps, PASS
======== ======= =================================== ===================================

Release 1.1's slice views pass at the two lower points and fail at 40 and
160 ps of input slew. All 48 runs on release 1.2's views pass (``make
check-view-timing-hold``, 55 s).

The port hold ECO
-----------------

The top's constraints of release 1.2 (``constraints/nightjar_oam_hold.sdc``)
read the released ones, take the slices' early arcs at the common 5%, and
with ``IDEAL_INPUT_DRIVER`` set time hold with an ideal driver on every
data input and setup behind the BUFx2. Timed so on release 1.1's final top
and sign-off's extraction, one input missed hold at the fast corner
(``s_axi_wdata[30]``, -1.28 ps) and 66 lay under the top's 10 ps hold
margin, none at the slow corner.

``make hold-top`` runs ``flow/ports/hold.tcl`` on release 1.1's final
database: it extracts the layout as sign-off does, holds every cell and
every net but those of the 66 inputs, and lets hold repair add delay cells
there alone. Each input got one cell (60 BUFx2, 6 BUFx4), all at the west
end (x 1.9 to 20.4 um, y 7.3 to 103.4 um), between its port and its loads:
28 ``s_axi_wdata``, 11 ``s_axi_awaddr``, 9 ``s_axi_araddr``, 2
``s_axi_wstrb``, ``s_axi_awvalid``, ``s_axi_arvalid``, ``s_axi_bready``,
``s_axi_rready``, 8 ``fr_alarm_circuit``, 2 ``fr_alarm_status`` and 2
``scan_in``. Only the new cells were placed, the 132 nets whose pins changed
were routed with no marker, and the layout was filled and streamed again.

=========== ====== ============== =============
Corner      Check  Release 1.1    Release 1.2
=========== ====== ============== =============
slow        setup  +62.72 ps      +62.72 ps
slow        hold   +12.68 ps      +24.93 ps
fast        setup  +268.52 ps     +268.52 ps
fast        hold   -1.28 ps       +10.01 ps
=========== ====== ============== =============

(The ECO's own timing, on sign-off's extraction, with an ideal driver on
the inputs.) The sign-off command's timing rule wants a driving cell on
both sides of every input, so the top's sign-off modes keep the BUFx2 on
both, and ``make check-port-hold`` times the inputs with the ideal driver
on sign-off's final netlist and parasitics at all three corners and in both
modes. It fails on release 1.1's top (``s_axi_wdata[30]``, -0.92 ps at the
fast corner, functional mode).

Sign-off
--------

A first run of the timing checks alone (``--only``, on the constraints
that timed hold with an ideal driver in every mode) failed the sign-off
command's rule on drivers::

   fail driver/func: alarm_rst_n, axi_rst_n, fr_alarm_circuit[0] and 794 more: no set_driving_cell for both edges, min and max

so the top's sign-off modes keep the BUFx2 on both sides and the ideal
driver stays with the repair and the port check (above).

``signoff run signoff/nightjar_oam_hold.toml -j 8 --record`` on the ECO's
layout at commit 018e04f then said SIGNOFF PASS with 30 checks passed in
34 minutes. The frozen check compared the final layout with release 1.1's
final DEF (ports, pins, pin order, outline, the place of every cell):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 80 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  sdc          24 of 24 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  drc          3 of 3 items passed, 2041 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nightjar_oam_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ======================= =======================
Figure                           Release 1.1 (eco_01)    Release 1.2
================================ ======================= =======================
Setup slack, slow                +0.071 ns               +0.071 ns
Hold slack, fast / typ / slow    +0.011 ns (fast)        +0.011 / +0.017 /
                                                         +0.027 ns
Cells added, removed, moved      99, 3, 0                66, 0, 0
Nets rerouted                    199                     132
Placed cells                     15,719                  15,785
Static IR drop, top              2.005%                  2.005%
Power (estimate)                 538 mW                  538 mW
================================ ======================= =======================

The goals (``cells_added`` at most 69, ``nets_rerouted`` at most 139, none
removed, resized or moved) are the 66 inputs under the margin, one cell
each and one net split in two by each, with 5% over. The equivalence of the
ECO's final netlist with the patched RTL passed in sign-off and in the
project's own run (``make equiv-hold-top``: EQUIVALENT, registers free,
``scan_en`` held at 0, the slices compared at their pins).

The hold margin left is +11.2 ps at the top (sign-off, fast corner, a scan
hop in the event collector), +7.2 ps in the slice (its own sign-off run,
unchanged since release 1.0) and +8 ps in flat timing across the hierarchy.

Flat timing and the slice boundary
----------------------------------

``make flat-timing-hold`` times the top with every slice as its netlist,
on both levels' sign-off parasitics, in the router (which keeps its
joint-input model):

====== =========== =========== ====================== =====================
Corner Setup       Hold        Register setup         Register hold
====== =========== =========== ====================== =====================
slow   +0.071 ns   +0.027 ns   +0.186 ns              +0.027 ns
typ    +0.205 ns   +0.017 ns   +0.459 ns              +0.017 ns
fast   +0.272 ns   +0.008 ns   +0.596 ns              +0.008 ns
====== =========== =========== ====================== =====================

``make check-boundary`` tabulates the top's ends at the slice boundary from
the top's sign-off run (its ``sta.tsv``, every endpoint's worst slack and
startpoint) and from flat timing, in the functional mode at all three
corners, and fails where they differ by more than 2 ps. Flat timing runs
the ends out of the slices with the router's joint-input model off, as
sign-off times the top's gates, and the ends into the slices with it on,
as the slices' views are written; the other model's hold stands beside each
end. The top's own ports are no ends at the slice boundary and are left
out. ``make check-boundary-cases`` shows it failing on a copy of the
sign-off run with one boundary slack moved by 5 ps.

.. code-block:: text

   boundary SS func: 1601 ends, largest difference 18.25 ps at u_slice6/scan_in[3] (setup); least hold: sign-off 59.93 ps, flat 57.71 ps, flat with joint inputs throughout 56.12 ps
   boundary TT func: 1601 ends, largest difference 13.34 ps at u_slice6/scan_in[3] (setup); least hold: sign-off 37.39 ps, flat 35.18 ps, flat with joint inputs throughout 33.08 ps
   boundary FF func: 1600 ends, largest difference 10.25 ps at u_slice1/scan_in[0] (setup); least hold: sign-off 19.67 ps, flat 19.25 ps, flat with joint inputs throughout 18.28 ps

The 480 ends out of the slices agree within 0.49 ps at the fast corner and
1.79 ps at the slow one. The ends into the slices do not. Of 1,120, 348 (fast)
to 356 (slow) differ by more than 2 ps, all at inputs whose wire inside the
slice is long: ``pkt_desc_data`` (up to +8.1 ps setup, -5.0 ps hold at the
fast corner), ``pkt_cwreq_data`` (+4.9, -3.1), ``host_req_addr`` (+4.5,
-2.9), ``host_req_wdata`` (+2.7, -1.0) and ``scan_in`` (+10.3, -5.6; +18.3,
-9.6 at the slow corner). The other kinds of slice input agree within 1.92 ps
at the fast corner (``host_req_write``), and two ends of ``host_req_write``
reach 2.07 ps at the slow one. Sign-off reads these ends later than flat timing, so the views are
pessimistic for setup there and optimistic for hold. At ``u_slice1/scan_in[0]``
(fast corner, both on sign-off's timer) the top's ``input793`` (a BUFx2)
takes 26.64 ps into the view's pin, whose 13.4 fF of wire the view holds as
one lumped capacitance, and 20.34 ps into the same wire as the layout's RC
network, where the far end shields part of it: hold 58.94 ps on the view
against 53.36 ps flat. The view check above does not see this, because it
drives each input with an ideal ramp and no driver. Flat timing meets hold
at every one of these ends by 19.8 ps at least.

What failed or was not checked
------------------------------

* The table of the ends at the slice boundary fails at the slices'
  long-wire inputs, by up to 10.25 ps (setup) and 5.58 ps (hold) at the fast
  corner and 18.25 and 9.55 ps at the slow one (section above). The pending
  list holds it (``boundary_ends``). A buffer at each such input of the
  slice, a layout change of the slice, would remove the lumped wire from its
  views; it was not made.
* The view check drives each input with an ideal ramp, so it does not see
  the driver's interplay with a long input wire (as above). Between index
  slews its interpolation read 1.07 ps at 110 ps of input slew on the
  slice's ``scan_in[3]``, a point that the check does not run.
* Sign-off's timer and the router differ on gates whose inputs carry one
  signal (up to 7.7 ps of hold at the top's ``_13329_``). Sign-off reads
  them one by one. The slices' views are written with the router's model,
  so the slices' insides are timed with it wherever the top is signed off
  on the views, and the top's gates without it. Flat timing keeps the
  router's model (+8 ps of hold at the fast corner), and the boundary table
  gives both. Which model holds for the kit's cells was not studied.
* The shift mode's ends at the slice boundary are not compared: the views
  keep the functional arcs that ``test_mode`` holds constant in shift, so
  sign-off times paths there that flat timing finds constant.
* The top's output ports are left out of the boundary table. Flat timing
  reads them up to 65 ps tighter than sign-off on both sides (the clock path
  of the reference register is timed differently by the two timers); their
  budgets are the top's own sign-off's.
* The view's input tables are retimed at the index points that the view's
  writer chose. The combinational arcs from inputs to outputs (12 in the
  slice) keep the writer's figures, and the check compares output delays
  from the clock only.
* Four inputs of the top that are timed against several clocks (``scan_en``)
  or bounded by a maximum delay (the resets) keep the writer's tables.
* ``make signoff`` on a clean checkout of commit 3ede0dc (56 minutes) ran
  ``signoff run signoff/nightjar_oam_hold.toml --release``: SIGNOFF PASS,
  31 passed, with the record check against the run above. Every own check
  passed there but the boundary table. An earlier clean run, at commit
  f73a980, also failed the port hold check's case, which read release
  1.1's sign-off run that ``make signoff`` no longer makes; the case now
  reads release 1.1's final netlist and SPEF. ``make signoff-earlier`` on
  the same build then signed off releases 1.0 (SIGNOFF PASS, 30 passed)
  and 1.1 (SIGNOFF PASS, 31 passed) whole.
