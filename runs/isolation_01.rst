Isolation of the slice's inputs (release 1.3)
=============================================

Release 1.2's views of the slice read the top's ends into the slices'
long-wire inputs up to 10.25 ps apart from flat timing (18.25 ps at the
slow corner), because a Liberty view holds the wire that an input drives
straight from its pin as one lumped capacitance. Release 1.3 puts a buffer
next to the pin of each such input, by an ECO on the released slice, writes
the slice's views again, and signs both levels off on them. This record
gives the wires and what they moved, the ECO, the view check and the
boundary table before and after, the top on the new slices, the timing
model and the top's output ports, and what failed or was not checked.

Input wires
-----------

``make input-wires-released`` times every slice input three ways on the
released slice, on sign-off's extraction and with the top's BUFx2 as the
driver (``scripts/input_wires.tcl``): into the net's whole capacitance at
the pin (what the view holds), into the extracted RC wire (what flat timing
sees), and as an ideal ramp at the lumped slew into the RC wire (what the
view's tables assume). The error is the view's arrival at the first load
minus the layout's, worst bit of the group (a positive figure reads the
input late, so the view is pessimistic for setup and optimistic for hold):

================= ==== ============== ========= ================ =============
Port group        Read Net capacitance Longest  Error fast / slow Slew error,
                  bits (fF)           wire (um) (ps)             fast (ps)
================= ==== ============== ========= ================ =============
``scan_in``       4    1.75 to 15.53  152.3     9.67 / 12.24     19.33
``pkt_desc_data`` 44   1.54 to 12.79  59.5      6.23 / 5.82      10.02
``pkt_cwreq_data`` 9   6.00 to 8.65   45.7      3.73 / 3.50      6.42
``host_req_addr`` 14   1.87 to 9.22   59.4      3.39 / 3.15      6.27
``host_req_wdata`` 20  2.54 to 6.37   57.7      2.13 / 2.00      5.49
``host_req_write`` 1   5.94           51.6      1.66 / 1.56      4.12
``evt_pop``,      --   up to 3.61     28.6      0.57 / 0.54      2.22
``alarm_valid``,
``aging_tick``
every other group --   up to 3.45     20.8      0.46 / 0.46      1.84
``scan_en``,      --   up to 1.56     8.4       0.06 / 0.05      0.45
``test_mode``,
resets
================= ==== ============== ========= ================ =============

A group is buffered where the lumped pin moves any of its bits by more
than 1 ps at either corner, half the 2 ps that the boundary table allows.
Every read bit of such a group gets one buffer: 92 inputs in six groups,
``host_req_write`` among them (2.07 ps at the slow corner in release 1.2's
boundary table). The 39 inputs that the slice never reads get none. The
outputs get none: each is already driven by the slice's own output buffer,
and its wire to the pin (up to 61 um, ``scan_out`` 105 um) lies inside the
view's clock-to-output arc, timed on the extraction, so nothing is lumped
there. Release 1.2's boundary table agreed within 0.49 ps (fast) and 1.79
ps (slow) on the ends out of the slices.

The ECO
-------

``make isolate-slice`` runs ``flow/isolate/isolate.tcl`` on release 1.0's
final slice: it extracts the layout as sign-off does, places a
BUFx2_ASAP7_75t_R at the core's edge straight in from each pin, legalizes
only the new cells with every released cell locked, and routes only the 184
nets whose pins changed (M1 to M6, the memory pin keep-outs of the slice's
flow kept), with every other net held. The router left no marker. The layout
is then filled, reported, streamed and extracted with OpenRCX as sign-off
extracts it. BUFx2 is the smallest buffer that the slice may use; the
electrical check passes with it and it costs the inputs 12 to 28 ps, which
they have.

.. code-block:: text

   Inputs buffered: 92 with BUFx2_ASAP7_75t_R; unread inputs left alone: 39
   Cells: 92 added, none removed, resized or moved (6_iso_cells.txt)
   Added cells lie at x 9.180 to 61.398 um, y 1.350 to 147.150 um
   Nets with other pins: 184 (6_iso_nets.txt). Router markers left: 0.

The new cells sit in the bottom row (y 1.35 to 1.62 um) under the south
pins and the top row (146.34 to 147.15 um) under the north ones. After the
ECO every buffered input's net is at most 2.24 um long, and the wire table
reads at most 0.02 ps of error and 0.47 ps of slew error there.

Worst slack of the slice in its sign-off modes (``signoff run
signoff/oam_slice_iso.toml --only ...`` against release 1.0's whole run):

====== ====== ========================= =========================
Mode   Corner Setup, ns (1.0 / 1.3)     Hold, ns (1.0 / 1.3)
====== ====== ========================= =========================
func   slow   0.1825 / 0.1823           0.0257 / 0.0256
func   typ    0.2872 / 0.2874           0.0161 / 0.0163
func   fast   0.3390 / 0.3391           0.0072 / 0.0072
shift  slow   7.6270 / 7.6271           0.0257 / 0.0256
shift  typ    7.7354 / 7.7352           0.0161 / 0.0163
shift  fast   7.7890 / 7.7889           0.0072 / 0.0072
====== ====== ========================= =========================

The worst paths are inside the slice and do not pass the new cells. At the
inputs, against the SDC's budgets, the buffered groups lose 12 ps of setup
at the fast corner and 24 to 28 ps at the slow one and gain 11 and 25 ps of
hold. Their least setup slack is then +307.5 ps (``host_req_wdata``, slow)
and their least hold +27.1 ps (``pkt_desc_data``, fast). The unbuffered
groups move by under 1 ps, and the least input hold stays at ``rst_n``,
+16.03 ps (fast).

The slice's sign-off configuration of release 1.3
(``signoff/oam_slice_iso.toml``) has the locked slice limits, freezes
release 1.0's final DEF (ports, pins, pin order, outline, placement, with
no exception) and bounds the ECO at 96 cells added and 193 nets rerouted,
the 92 inputs with one cell each and one net split in two by each, with 5%
over, and none removed, resized or moved. The run's figures: 92 added, 184
rerouted. The new netlist is equal to the slice's RTL in sign-off's
equivalence check and in the project's own run (``make equiv-iso-slice``:
EQUIVALENT, registers free, ``scan_en`` held at 0, the 16 memories compared
at their pins). A second build from the same scripts gave the same DEF and
netlist, byte for byte.

The slice's views
-----------------

``make views-slice-iso`` writes the slice's LEF again from the new layout
(its pins are release 1.0's; the LEF equals the released one), the SPEF
with OpenRCX, and the three Liberty views a session a corner, with every
input's tables timed again on the layout as in release 1.2, and with the
sign-off timer's gate model (below). The input pin capacitance falls from
up to 15.5 fF to 0.67 to 0.89 fF at the buffered inputs, the pin of one
buffer and a stub of wire; the other inputs keep 0.66 to 3.57 fF.

The view check gains a driven point (``10/20/4/driver``): each input is
driven by the BUFx2 that the slice's SDC states, with 20 ps at the BUFx2's
own input, through the netlist's RC wire on one side and into the view's
pin on the other, and the input's setup and hold requirements are compared
at the BUFx2's input. The worst figure moved by at most 0.6 ps from 0 to
80 ps at the driver's input. Worst figure of the driven point, view minus
netlist (a negative hold figure is optimistic), both modes:

======== ======= ======================================= =======================================
Level    Corner  Release 1.2 views                       Release 1.3 views
======== ======= ======================================= =======================================
slice    slow    ``scan_in[3]`` hold -10.70 ps, FAIL     ``host_rsp_rdata[10]`` late slew
                                                         -0.76 ps, PASS
slice    typical ``scan_in[3]`` hold -9.15 ps, FAIL      ``evt_pop`` hold -0.67 ps, PASS
slice    fast    ``scan_in[3]`` hold -7.09 ps, FAIL      ``evt_pop`` hold -0.59 ps, PASS
top      slow    ``s_axi_awaddr[12]`` hold -1.75 ps      ``s_axi_awaddr[12]`` hold -1.75 ps
                 (1% is 4.7 ps), PASS                    PASS
top      fast    ``s_axi_awaddr[12]`` hold -1.90 ps,     ``s_axi_awaddr[12]`` hold -1.90 ps,
                 PASS                                    PASS
======== ======= ======================================= =======================================

On release 1.2's slice views the point fails at ``scan_in``,
``pkt_desc_data`` (4.06 to 5.11 ps), ``pkt_cwreq_data`` (up to 2.99 ps),
``host_req_addr`` (2.70 ps), ``host_req_wdata`` (2.07 ps) and
``host_req_write`` (1.58 ps), and passes at every other input. On release
1.3's views all 60 runs pass (``make check-view-timing-iso``, 91 s), the
four earlier points with the same worst figures as in release 1.2. The top
states no driver, so the point drives its inputs with the same BUFx2
(``VIEW_TIMING_DRIVER``). ``make check-view-timing-cases`` shows the point
failing on a copy of the slice's fast view with 10 fF more at ``cfg_valid``
(18.34 ps optimistic), which the four other points pass.

One timing model
----------------

The router times the inputs of a gate that carry one signal as switching
together, and sign-off's timer one by one (run record "Views and port hold
of release 1.2", section Causes). Release 1.3 writes both levels' views,
and runs flat timing, the boundary table and the ports table, with the
sign-off timer's model (``JOINT_INPUTS=0``, set through the hook in
``tools/``), and the view check times its netlist side so too. The router's
model was not studied on the kit's cells, so the model that the sign-off
command uses stands. Flat timing with that model, on release 1.2's
parasitics, moved setup by +0.25 to +3.5 ps and left hold and every
register-to-register figure as they were. With release 1.2's views, which
were written with the router's model, the ends into the slices then
disagreed on hold as well (13.97 ps at the slow corner), so the model and
the isolation had to come together.

The boundary table
------------------

``make check-boundary-iso`` compares the top's ends at the slice boundary,
from the top's sign-off on the views, with flat timing of the top with
every slice as its netlist, in the functional mode at all three corners,
and fails over 2 ps. Largest difference and least hold (sign-off, flat):

====== ================================================ ================================================
Corner Release 1.2                                      Release 1.3
====== ================================================ ================================================
slow   18.25 ps at ``u_slice6/scan_in[3]`` (setup),     1.79 ps at the host pipe's ``evt_data_q[18]``
       FAIL; least hold 59.93 / 57.71 ps                (setup), PASS; least hold 70.72 / 70.89 ps
typ    13.34 ps at ``u_slice6/scan_in[3]``, FAIL;       1.05 ps at ``u_slice2/evt_pop`` (setup), PASS;
       least hold 37.39 / 35.18 ps                      least hold 40.54 / 40.63 ps
fast   10.25 ps at ``u_slice1/scan_in[0]``, FAIL;       1.03 ps at ``u_slice1/evt_pop`` (setup), PASS;
       least hold 19.67 / 19.25 ps                      least hold 19.74 / 19.83 ps
====== ================================================ ================================================

(Release 1.2's column timed the ends out of the slices one by one and those
into them with joint inputs; release 1.3's times every end one by one.)
``boundary_ends`` leaves the pending list.

The top on the new slices
-------------------------

``make iso-top`` reads release 1.2's final top from its DEF with the
slice's new LEF and Liberty views and times every slice input on sign-off's
extraction, with an ideal driver on the top's inputs (``flow/isolate/top.tcl``).
The buffered inputs load the top's drivers with under 1 fF in place of up to
15.5 fF, so the top's edge into them is faster, and the slice's hold
requirement there falls by the buffer's delay. The least hold of a slice
input is +31.47 ps at the fast corner (``u_slice5/pkt_desc_data[35]``),
over the 10 ps margin, so the stage adds nothing and the top's layout stays
release 1.2's. The GDS is merged again with the new slice's.

.. code-block:: text

   Slice input ends: 2256 over 2 corners, none under the 10 ps hold margin
   corner  side     worst ps
   slow    setup       62.98
   slow    hold        24.93
   fast    setup      272.02
   fast    hold        10.01

The top's configuration of release 1.3 (``signoff/nightjar_oam_iso.toml``)
freezes release 1.2's final DEF and bounds every change at zero.

The top's output ports
----------------------

Flat timing read the top's output ports up to 65 ps tighter than sign-off.
Both timers take the same reference pin from the SDC's port budgets, and
the data arrivals agree within 0.2 ps. They differ in the clock arrival at
that pin. Sign-off adds the arrival on the data path's own side (late for
setup, early for hold) with no pessimism removal, and the router takes the
pin as a capturing clock (early for setup, late for hold) and then removes
the common path's pessimism. At ``fr_cmd_valid[6]`` (fast, hold):

.. code-block:: text

   sign-off:  371.906  data arrival time
              294.183 ^ u_host_pipe.gen_stage[3].rsp_rdata_q[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                0.000   clock reconvergence pessimism
               69.723   slack (MET)
   flat:      372.064  data arrival time
              333.260 ^ u_host_pipe.gen_stage[3].rsp_rdata_q[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               -6.220   clock reconvergence pessimism
               37.023   slack (MET)

The port budgets are the sign-off command's, which counts them from the
clock's arrival at the registers, so flat timing now reads each reference
pin's arrival once and sets the output delays on the ideal clock as
sign-off does (``scripts/flat_session.tcl``). ``make check-top-ports-iso``
tables the 492 output ports in both and fails over 2 ps:

====== =========================== =========================== ==========================
Corner Least setup, sign-off/flat  Least hold, sign-off/flat   Largest difference
====== =========================== =========================== ==========================
slow   199.72 / 200.22 ps          116.48 / 116.71 ps          1.33 ps, ``pkt_cwreq_ready[5]``
typ    316.71 / 316.78 ps          75.88 / 76.10 ps            0.60 ps, ``scan_out[14]``
fast   381.28 / 381.46 ps          53.30 / 53.41 ps            0.45 ps, ``scan_out[14]``
====== =========================== =========================== ==========================

Taken as a capturing clock, the stricter reading, the outputs still meet:
least hold 17.27 ps at the fast corner and least setup 141.56 ps at the
slow one. ``make check-top-ports-cases`` shows the check failing on a copy of
the run with ``fr_cmd_valid[6]`` moved 5 ps.

Flat timing
-----------

``make flat-timing-iso`` on release 1.3's parasitics and netlists:

====== =========== =========== ====================== =====================
Corner Setup       Hold        Register setup         Register hold
====== =========== =========== ====================== =====================
slow   +0.071 ns   +0.027 ns   +0.186 ns              +0.027 ns
typ    +0.207 ns   +0.017 ns   +0.459 ns              +0.017 ns
fast   +0.275 ns   +0.008 ns   +0.596 ns              +0.008 ns
====== =========== =========== ====================== =====================

The hold margin left is +7.2 ps in the slice (its own sign-off, unchanged),
+11.2 ps at the top (sign-off, fast corner) and +8 ps in flat timing.

Sign-off
--------

Both levels of release 1.3 were signed off whole with ``--record`` at
commit 18d7610, one after the other on the same build:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 109 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  drc          3 of 3 items passed, 1462 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS oam_slice_iso: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 246 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3345 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nightjar_oam_iso: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ======================= =======================
Figure                           Release 1.2             Release 1.3
================================ ======================= =======================
Slice setup / hold slack         +0.183 / +0.007 ns      +0.182 / +0.007 ns
Top setup slack, slow            +0.071 ns               +0.071 ns
Top hold slack, fast / typ /     +0.011 / +0.017 /       +0.011 / +0.017 /
slow                             +0.027 ns               +0.027 ns
Slice cells placed               7,761                   7,853
Slice cells added, nets          (release 1.0)           92, 184
rerouted
Top cells added, nets rerouted   66, 132                 0, 0
Static IR drop, slice / top      0.167% / 2.005%         0.178% / 2.005%
Power, slice / top (estimate)    66.7 / 538 mW           66.7 / 538 mW
================================ ======================= =======================

The slice's static drop rises from 0.167% (release 1.0's slice, signed
off again on the same build) to 0.178%, with the 92 buffers in the edge
rows; both levels together stay at 2.183% of the 3% (``make
check-ir-split-iso``).

The record check had no earlier figures of these two configurations, so
both runs wrote theirs (``runs/signoff.csv``), which the release runs in
``make signoff`` compare against.

What failed or was not checked
------------------------------

* The flat timing, boundary, ports and port hold figures above come from
  sign-off runs with ``--only`` on the same layouts (frozen, placement,
  goals, slack, equiv, and routing, electrical and parasitics for the
  slice), whose parasitics and netlists the whole runs repeat; ``make
  signoff`` runs those checks again on its own whole runs.
* ``make signoff`` on a clean checkout of commit a8c26ef (101 minutes)
  passed every step but the port hold check, whose failing case could not
  write its log: the folder was made only by release 1.2's own checks,
  which ``make signoff`` no longer runs. Commit 6444a58 makes it, and the
  step then passed on the same checkout; the whole target was not run
  again after the fix.
* The ECO's guards against a moved, resized or removed cell, a router
  marker and an unrouted net were never seen to fail; ``make
  isolate-slice-cases`` shows the stage refusing the clock and an output.
* The GDS of two builds of the slice differs in bytes though the DEF and
  netlist are equal; the cause was not looked for.
* The shift mode's ends at the slice boundary and ports are still not
  compared. In shift, 32 output ports (8 each of ``fr_cmd_valid``,
  ``pkt_cwreq_ready``, ``pkt_cwrsp_valid``, ``pkt_desc_ready``) are timed
  by sign-off alone, since ``test_mode`` holds them constant in the slices'
  netlists and the views keep the functional arcs; every port that both
  time agrees within 0.81 ps. The top's input ports are compared by hand
  only (within 0.11 ps), not by a make target.
* The top has no driver in its SDC files, so the view check's driven point
  uses the slice's BUFx2 at the top's inputs.
* Sign-off's reading of the output budgets is the looser one, by 33 ps
  (fast) to 65 ps (slow) against a capturing-clock reading.
