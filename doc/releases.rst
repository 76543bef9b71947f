Nightjar-OAM release notes
==========================

Nightjar-OAM is delivered as releases of one checkout. Every release still
builds from the latest commit: the RTL, testbench and layout scripts of
release 1.0 are frozen, release 1.1's functional change stands as patches
in ``eco/``, and each later release adds its own constraints, scripts and
sign-off configuration beside the earlier ones. A release is the commit
whose message begins with its name.

======= ======== ============================================================= ==================
Release Commit   Change                                                        Run record
======= ======== ============================================================= ==================
1.0     174e555  Both levels routed to GDS through a timing ECO and signed     ``release_01``
                 off whole
1.1     e28dff9  Functional ECO of the top: slice accesses bounded at any      ``eco_01``
                 framer rate, readies held through a host interface reset
1.2     b76ac19  Views on sign-off's extraction with retimed input tables,     ``views_01``
                 and a port hold ECO so that every top input meets hold with
                 an ideal driver
1.3     d5b260d  The slice's 92 long-wire inputs isolated at their pins, so    ``isolation_01``
                 that the views time the slice boundary as the layout does
1.4     (below)  No layout change: the hand-off as integration reads it, the   ``handoff_01``
                 open review rows run, the ECO scripts' repeated steps
                 written once
======= ======== ============================================================= ==================

The run records are in ``runs/``. Each ``make signoff`` table below was
made on a clean checkout of the commit that it names, and gives the last
line of each step's log as it was then.

Release 1.4
-----------

Release 1.4 is the commit whose message begins "Release 1.4". It changes
no layout. Its levels are release 1.3's, built to byte-equal DEFs,
netlists and views and signed off again, and it changes what integration
reads and what the checks show.

* The README is short, and the history of the releases is here.
* Every step of ``make signoff`` ends its log with its own verdict line:
  the equivalence steps with the checker's answer, the view check after it
  has shown release 1.2's slice views failing, and flat timing, the
  boundary and port tables, port hold, the views' read-back and the
  release 1.0 misses with a summary line.
* The port table compares the top's input ports too, at all three corners
  with the 2 ps bar (0.92 ps at most), on the ends whose worst path starts
  at each input.
* Review rows R11-2, R11-4 and R11-9 are run on the ECO's bench. The
  interface specification gives the edges of the alarm path, and the bench
  replays them from the ports: ``alarm_burst_bound`` requires
  ``ALARM_DROPS`` within the derived range (1,331 to 1,341 in ``make
  eco-bench``, read 1,341), ``alarm_scan_slice`` runs the framer's scan
  into slice 7 under back-to-back host accesses (46 of 50 ``clk`` edges at
  most, no update dropped), and ``alarm_status_clear`` aims drops at the
  clear of ``SLICE_STATUS`` in every frame edge that the bench reaches. The
  derivation showed that a slice access enters the core 6 ``clk`` cycles
  after its acceptance, not at most 4 as the specification had it. The
  specification was corrected, so the hold begins at 70 cycles and the sum
  is 117 ``clk`` or 60 ``axi_clk`` cycles, within the bound of 80.
* The isolation ECO's guards are seen to fail: ``make
  isolate-slice-cases`` shows all eight refusals of the stage, six of them
  on fault files that a test hook sources after the edit (a released cell
  moved, resized and removed, a router marker, an open net and an extra
  cell).
* The ECO scripts' repeated steps are written once: the environment checks
  and the released-cell check in shared procedures, and the stage,
  equivalence, views and own-check rules of releases 1.1 to 1.3 in one make
  include. A fresh build then gave byte-equal DEFs, netlists, LEFs,
  Liberty views and SDC files to release 1.3's build at every level.
* The GDS merge stamps the time of the run into the library record and
  every structure record, which made two builds of one layout differ in
  bytes. Each ECO stage now clears those dates after the merge, and the
  extraction clears the SPEF's date line, so that a build repeats byte
  for byte.
* CI runs its five parts side by side and took 13 minutes alone,
  against 30 one part after another.

The run record is ``handoff_01``. ``make signoff`` on a clean checkout of
ea4804f, whose tree differs from the release commit only in documents and
run records, took 97 minutes and passed every step. Each log now ends with
its own verdict:

======================== ====== ==================================================================
Step                     Result Last line of its log
======================== ====== ==================================================================
signoff_oam_slice_iso    PASS   SIGNOFF PASS oam_slice_iso: 30 passed; not applicable: antenna,
                                rebuilt, levels, faults
signoff_nightjar_oam_iso PASS   SIGNOFF PASS nightjar_oam_iso: 31 passed; not applicable: antenna,
                                rebuilt, faults
equivalence_slice        PASS   equivalence oam_slice: EQUIVALENT, with scan_en held at 0
                                (build/iso/equivalence/oam_slice/run.log)
equivalence_top          PASS   equivalence nightjar_oam: EQUIVALENT, with scan_en held at 0
                                (build/iso/equivalence/nightjar_oam/run.log)
flat_timing              PASS   flat-timing-iso: PASS, setup/hold slack in ns at SS 0.071/0.027,
                                TT 0.207/0.017, FF 0.275/0.008
boundary_ends            PASS   check-boundary-iso: PASS, every end at the slice boundary within 2
                                ps at SS TT FF
top_ports                PASS   ports: PASS, largest difference inputs SS func 0.92 ps, TT func
                                0.92 ps, FF func 0.88 ps; outputs SS func 1.33 ps, TT func 0.60
                                ps, FF func 0.45 ps
port_hold                PASS   check-port-hold-iso: PASS, 6 runs, least 9.33 ps (fast func at
                                fr_alarm_circuit[0])
floorplan_slice          PASS   check_floorplan: PASS, the slice meets its floorplan and scan
                                targets
floorplan_top            PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                targets
slvt_share               PASS   check_vt: PASS, every level is within 32% SLVT
ir_split                 PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl               PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416 AXI
                                samples from axi_clk edge 2, 4408 irq samples, up to clk edge 4419
xstate_gates             PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416 AXI
                                samples from axi_clk edge 2, 4408 irq samples, up to clk edge 4419
scan_flush               PASS   BENCH PASS scan flush: 36 chains, 16401 flops, longest 1420, 2872
                                shifts
views_read_back          PASS   check-views-iso: PASS, 14 sessions read release 1.3's views back
view_timing              PASS   check-view-timing-iso: PASS, 60 runs on release 1.3's views within
                                the tolerance, and release 1.2's slice views fail the driven point
withdrawn_views          PASS   check-withdrawn-views: PASS, 12 files hold none of
                                fakeram7_256x64, fakeram_256x64
bench_misses_1_0         PASS   bench-misses: PASS, 2 runs fail on release 1.0 as listed
======================== ====== ==================================================================

Release 1.3
-----------

Release 1.3 isolates the slice's inputs at their pins. A timing ECO on
release 1.0's final slice puts a BUFx2 next to the pin of each of the 92
inputs whose wire the views would otherwise lump into one pin capacitance
(``pkt_desc_data``, ``pkt_cwreq_data``, ``host_req_addr``,
``host_req_wdata``, ``host_req_write`` and ``scan_in``), reroutes their 184
nets and keeps every released cell. The slice's views are written again
from that layout, and release 1.2's top takes them with no cell or pin
changed. The views, flat timing and the own tables time with the sign-off
timer's gate model, which takes a gate's inputs on one signal one by one,
and flat timing reads the top's output budgets as sign-off does. The table
of the top's ends at the slice boundary then passes within 2 ps at every
end (1.79 ps at most, against 18.25 ps in release 1.2) and left the
pending list. The view check gained a point that drives each input with
the BUFx2 through the layout's wire. It fails on release 1.2's slice views
(``scan_in[3]``, 10.70 ps) and passes on release 1.3's.

Figures (``isolation_01``, commit 18d7610): slice setup +0.182 ns and hold
+0.007 ns, top +0.071 ns and +0.011 ns, flat +0.071/+0.027 ns (slow),
+0.207/+0.017 ns (typical) and +0.275/+0.008 ns (fast), 7,853 cells placed
in the slice and 15,785 at the top, and a static drop of 0.178% (slice) and 2.005%
(top).

``make signoff`` on a clean checkout of a8c26ef took 101 minutes. Its one
failing step was the port hold check's failing case, which wrote its log
into a folder that only release 1.2's own checks had made. Commit 6444a58
makes the folder, and the step then passed on the same checkout.

======================== ====== ===========================================================
Step                     Result Last line of its log
======================== ====== ===========================================================
signoff_oam_slice_iso    PASS   SIGNOFF PASS oam_slice_iso: 30 passed; not applicable:
                                antenna, rebuilt, levels, faults
signoff_nightjar_oam_iso PASS   SIGNOFF PASS nightjar_oam_iso: 31 passed; not applicable:
                                antenna, rebuilt, faults
equivalence_slice        PASS   cp build/iso/equivalence/oam_slice.key
                                build/iso/equivalence/oam_slice.pass
equivalence_top          PASS   cp build/iso/equivalence/nightjar_oam.key
                                build/iso/equivalence/nightjar_oam.pass
flat_timing              PASS   flat timing FF: setup slack 0.275 ns, hold slack 0.008 ns;
                                register to register: setup 0.596 ns, hold 0.008 ns
boundary_ends            PASS   boundary FF func: PASS, every end within 2 ps
top_ports                PASS   ports FF func: PASS, every port within 2 ps
port_hold                FAIL   tail: cannot open
                                'build/hold/own_checks/port_hold_case.log' for reading: No
                                such file or directory
floorplan_slice          PASS   check_floorplan: PASS, the slice meets its floorplan and
                                scan targets
floorplan_top            PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                targets
slvt_share               PASS   check_vt: PASS, every level is within 32% SLVT
ir_split                 PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl               PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
xstate_gates             PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
scan_flush               PASS   BENCH PASS scan flush: 36 chains, 16401 flops, longest
                                1420, 2872 shifts
views_read_back          PASS   CHECK PASS nightjar_oam fast shift: 15793 instances linked,
                                parasitics on every loaded net (12 drivers without a load),
                                5727 SDC objects found, 2063 port slacks none better than
                                the block's own, at most 72.13 ps worse (rst_n max), least
                                port slack here 840.75 ps setup (rst_n, 912.88 ps under the
                                block's own), 11.14 ps hold (clk, 11.14 ps under the
                                block's own)
view_timing              PASS   VIEW TIMING FAIL oam_slice fast func at 10/20/4/driver: 90
                                failing, worst scan_in[3] hold_fall view 86.68 netlist
                                93.77 (-7.09 ps)
withdrawn_views          PASS   check-withdrawn-views: PASS, 12 files hold none of
                                fakeram7_256x64, fakeram_256x64
bench_misses_1_0         PASS   reset_axi_late fails as listed (Resets): BENCH FAIL at
                                1543.593 ns (clk cycle 1388): packet-side ready at clk
                                1009, inside the host interface reset that began 20.0 ns
                                after the core reset ended and lasted to clk 1388
======================== ====== ===========================================================

On a clean checkout of the release commit d5b260d, started after the
release had landed, it took 93 minutes and passed every step. The two
equivalence steps' logs still ended with make's copy of their key (after
the checker's EQUIVALENT), and the view check's with its expected failure
on release 1.2's slice views. Release 1.4 makes each log end with its
verdict.

======================== ====== ===========================================================
Step                     Result Last line of its log
======================== ====== ===========================================================
signoff_oam_slice_iso    PASS   SIGNOFF PASS oam_slice_iso: 30 passed; not applicable:
                                antenna, rebuilt, levels, faults
signoff_nightjar_oam_iso PASS   SIGNOFF PASS nightjar_oam_iso: 31 passed; not applicable:
                                antenna, rebuilt, faults
equivalence_slice        PASS   cp build/iso/equivalence/oam_slice.key
                                build/iso/equivalence/oam_slice.pass
equivalence_top          PASS   cp build/iso/equivalence/nightjar_oam.key
                                build/iso/equivalence/nightjar_oam.pass
flat_timing              PASS   flat timing FF: setup slack 0.275 ns, hold slack 0.008 ns;
                                register to register: setup 0.596 ns, hold 0.008 ns
boundary_ends            PASS   boundary FF func: PASS, every end within 2 ps
top_ports                PASS   ports FF func: PASS, every port within 2 ps
port_hold                PASS   port hold fast shift: PASS, 540 inputs, least 9.33 ps at
                                fr_alarm_circuit[0]
floorplan_slice          PASS   check_floorplan: PASS, the slice meets its floorplan and
                                scan targets
floorplan_top            PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                targets
slvt_share               PASS   check_vt: PASS, every level is within 32% SLVT
ir_split                 PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl               PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
xstate_gates             PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
scan_flush               PASS   BENCH PASS scan flush: 36 chains, 16401 flops, longest
                                1420, 2872 shifts
views_read_back          PASS   CHECK PASS nightjar_oam fast shift: 15793 instances linked,
                                parasitics on every loaded net (12 drivers without a load),
                                5727 SDC objects found, 2063 port slacks none better than
                                the block's own, at most 72.13 ps worse (rst_n max), least
                                port slack here 840.75 ps setup (rst_n, 912.88 ps under the
                                block's own), 11.14 ps hold (clk, 11.14 ps under the
                                block's own)
view_timing              PASS   VIEW TIMING FAIL oam_slice fast func at 10/20/4/driver: 90
                                failing, worst scan_in[3] hold_fall view 86.68 netlist
                                93.77 (-7.09 ps)
withdrawn_views          PASS   check-withdrawn-views: PASS, 12 files hold none of
                                fakeram7_256x64, fakeram_256x64
bench_misses_1_0         PASS   reset_axi_late fails as listed (Resets): BENCH FAIL at
                                1543.593 ns (clk cycle 1388): packet-side ready at clk
                                1009, inside the host interface reset that began 20.0 ns
                                after the core reset ended and lasted to clk 1388
======================== ====== ===========================================================

``make signoff-earlier`` was run once at release 1.3, at commit 50ef1de,
on a build that a fresh build of commit e22f178 matches byte for byte in
every final DEF, netlist and view (187 minutes, beside release 1.3's own
runs). Releases 1.1 and 1.2 run with their record checks, so their
figures are those of their own releases.

========================= ====== ===========================================================
Step                      Result Last line of its log
========================= ====== ===========================================================
signoff_oam_slice         PASS   SIGNOFF PASS oam_slice: 29 passed; not applicable: frozen,
                                 antenna, rebuilt, levels, faults
signoff_nightjar_oam      PASS   SIGNOFF PASS nightjar_oam: 30 passed; not applicable:
                                 frozen, antenna, rebuilt, faults
signoff_nightjar_oam_eco  PASS   SIGNOFF PASS nightjar_oam_eco: 31 passed; not applicable:
                                 antenna, rebuilt, faults
signoff_nightjar_oam_hold PASS   SIGNOFF PASS nightjar_oam_hold: 31 passed; not applicable:
                                 antenna, rebuilt, faults
========================= ====== ===========================================================

Release 1.2
-----------

Release 1.2 makes the hand-off views time as the layout does and lets the
top's inputs meet hold whatever drives them. The slice's SPEF and Liberty
views are written again from its released layout, extracted as the
sign-off command extracts it, with every input's setup and hold tables
timed again on the layout. A timing ECO on release 1.1's final top adds
one delay cell behind each of 66 inputs, so that every input of the top
meets hold with an ideal driver (+9.33 ps least, against -0.92 ps in
release 1.1), and the top's constraints take the slices' early arcs at the
common 5%. No pin of either level moved, and the slice's layout is release
1.0's. One own check fell short and stood on the pending list: the table
of the top's ends at the slice boundary, where the slices' long-wire inputs
read up to 10.25 ps apart (18.25 ps at the slow corner). Release 1.3
closed it.

Figures (``views_01``, commit 018e04f): top setup +0.071 ns and hold
+0.011 ns, views within 0.83 ps of their netlists.

``make signoff`` on a clean checkout of 3ede0dc took 56 minutes:

========================= ====== ===========================================================
Step                      Result Last line of its log
========================= ====== ===========================================================
signoff_oam_slice         PASS   SIGNOFF PASS oam_slice: 29 passed; not applicable: frozen,
                                 antenna, rebuilt, levels, faults
signoff_nightjar_oam_hold PASS   SIGNOFF PASS nightjar_oam_hold: 31 passed; not applicable:
                                 antenna, rebuilt, faults
equivalence               PASS   cp build/hold/equivalence/nightjar_oam.key
                                 build/hold/equivalence/nightjar_oam.pass
flat_timing               PASS   flat timing FF: setup slack 0.272 ns, hold slack 0.008 ns;
                                 register to register: setup 0.596 ns, hold 0.008 ns
boundary_ends             FAIL   boundary FF func: FAIL, 348 ends disagree (635 figures
                                 differ by more than 2 ps), first u_slice0/host_req_addr[0]:
                                 setup differs by +2.62 ps
port_hold                 PASS   port hold fast shift: PASS, 540 inputs, least 9.33 ps at
                                 fr_alarm_circuit[0]
floorplan_slice           PASS   check_floorplan: PASS, the slice meets its floorplan and
                                 scan targets
floorplan_top             PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                 targets
slvt_share                PASS   check_vt: PASS, every level is within 32% SLVT
ir_split                  PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl                PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                 AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                 clk edge 4419
xstate_gates              PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                 AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                 clk edge 4419
scan_flush                PASS   BENCH PASS scan flush: 36 chains, 16401 flops, longest
                                 1420, 2872 shifts
views_read_back           PASS   FAULT: pkt_cwreq_data[1] min slack -2.50 ps under the
                                 driver and load that the views state
view_timing               PASS   check-view-timing: worst arcs in
                                 build/hold/own_checks/view_timing/worst.tsv
withdrawn_views           PASS   check-withdrawn-views: PASS, 12 files hold none of
                                 fakeram7_256x64, fakeram_256x64
bench_misses_1_0          PASS   reset_axi_late fails as listed (Resets): BENCH FAIL at
                                 1543.593 ns (clk cycle 1388): packet-side ready at clk
                                 1009, inside the host interface reset that began 20.0 ns
                                 after the core reset ended and lasted to clk 1388
========================= ====== ===========================================================

``make signoff-earlier`` on the same build (64 minutes):

======================== ====== ===========================================================
Step                     Result Last line of its log
======================== ====== ===========================================================
signoff_nightjar_oam     PASS   SIGNOFF PASS nightjar_oam: 30 passed; not applicable:
                                frozen, antenna, rebuilt, faults
signoff_nightjar_oam_eco PASS   SIGNOFF PASS nightjar_oam_eco: 31 passed; not applicable:
                                antenna, rebuilt, faults
======================== ====== ===========================================================

Release 1.1
-----------

Release 1.1 is a functional ECO of the top on release 1.0's final layout.
It closes the two runs of the top testbench that release 1.0 listed as
failing: a host access to a slice is answered within 80 ``axi_clk``
cycles at any framer rate (56 at most, ``alarm_burst_bound``), and the
packet-side readies no longer rise inside a host interface reset that
begins while the core is initializing. The slice and every pin of both
levels are unchanged. The ECO added 99 cells (15,719 placed) and times on
an extraction that equals sign-off's on every net.

Figures (``eco_01``, commits 4b2e922 and 57d1901): top setup +0.071 ns and
hold +0.011 ns, with the slices' early arcs 10% short.

``make signoff`` on a clean checkout of 57d1901 took 88 minutes:

======================== ====== ===========================================================
Step                     Result Last line of its log
======================== ====== ===========================================================
signoff_oam_slice        PASS   SIGNOFF PASS oam_slice: 29 passed; not applicable: frozen,
                                antenna, rebuilt, levels, faults
signoff_nightjar_oam     PASS   SIGNOFF PASS nightjar_oam: 30 passed; not applicable:
                                frozen, antenna, rebuilt, faults
flat_timing              PASS   flat timing FF: setup slack 0.272 ns, hold slack 0.002 ns;
                                register to register: setup 0.596 ns, hold 0.002 ns
floorplan_slice          PASS   check_floorplan: PASS, the slice meets its floorplan and
                                scan targets
floorplan_top            PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                targets
slvt_share               PASS   check_vt: PASS, every level is within 32% SLVT
ir_split                 PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl               PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
xstate_gates             PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
scan_flush               PASS   BENCH PASS scan flush: 36 chains, 16394 flops, longest
                                1413, 2858 shifts
views_read_back          PASS   CHECK PASS nightjar_oam fast shift: 15631 instances linked,
                                parasitics on every loaded net (2 drivers without a load),
                                5727 SDC objects found, 2063 port slacks none better than
                                the block's own, at most 33.19 ps worse (s_axi_rdata[29]
                                min), least port slack here 898.63 ps setup (rst_n, 898.63
                                ps under the block's own), 3.33 ps hold (fr_cmd_data[65],
                                5.11 ps under the block's own)
withdrawn_views          PASS   check-withdrawn-views: PASS, 12 files hold none of
                                fakeram7_256x64, fakeram_256x64
signoff_nightjar_oam_eco PASS   SIGNOFF PASS nightjar_oam_eco: 31 passed; not applicable:
                                antenna, rebuilt, faults
eco_equivalence          PASS   cp build/eco/eqcheck/nightjar_oam.key
                                build/eco/eqcheck/nightjar_oam.pass
eco_flat_timing          PASS   flat timing FF: setup slack 0.272 ns, hold slack 0.008 ns;
                                register to register: setup 0.596 ns, hold 0.008 ns
eco_floorplan_top        PASS   check_floorplan: PASS, the top meets its floorplan and scan
                                targets
eco_slvt_share           PASS   check_vt: PASS, every level is within 32% SLVT
eco_ir_split             PASS   check_ir_split: PASS, both levels are within their shares
eco_xstate_rtl           PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
eco_xstate_gates         PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                                AXI samples from axi_clk edge 2, 4408 irq samples, up to
                                clk edge 4419
eco_scan_flush           PASS   BENCH PASS scan flush: 36 chains, 16401 flops, longest
                                1420, 2872 shifts
eco_views_read_back      PASS   CHECK PASS nightjar_oam fast shift: 15727 instances linked,
                                parasitics on every loaded net (12 drivers without a load),
                                5727 SDC objects found, 2063 port slacks none better than
                                the block's own, at most 36.46 ps worse (irq max), least
                                port slack here 912.88 ps setup (rst_n, 912.88 ps under the
                                block's own), 5.73 ps hold (s_axi_awvalid, 5.73 ps under
                                the block's own)
eco_withdrawn_views      PASS   check-withdrawn-views: PASS, 12 files hold none of
                                fakeram7_256x64, fakeram_256x64
bench_misses_1_0         PASS   reset_axi_late fails as listed (Resets): BENCH FAIL at
                                1543.593 ns (clk cycle 1388): packet-side ready at clk
                                1009, inside the host interface reset that began 20.0 ns
                                after the core reset ended and lasted to clk 1388
======================== ====== ===========================================================

Release 1.0
-----------

Release 1.0 routes both levels to GDS through a timing ECO and signs each
off whole under the release bars. The top's power grid meets the feed that
the plan assumes, 16 um connections 50 um apart on each rail.

Figures (``route_02``, commit dd2e57c, and ``release_01``, commit
c549db3): slice setup +0.183 ns and hold +0.007 ns, top +0.071 ns and
+0.002 ns; 7,761 cells routed in the slice and 15,623 at the top.

``make signoff`` on a clean checkout of 8eee37e, before the release grid,
took 48 minutes:

==================== ====== ===========================================================
Step                 Result Last line of its log
==================== ====== ===========================================================
signoff_oam_slice    PASS   SIGNOFF PASS oam_slice: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
signoff_nightjar_oam PASS   SIGNOFF PASS nightjar_oam: 30 passed; not applicable:
                            frozen, antenna, rebuilt, faults
flat_timing          PASS   flat timing FF: setup slack 0.271 ns, hold slack 0.007 ns;
                            register to register: setup 0.596 ns, hold 0.007 ns
floorplan_slice      PASS   check_floorplan: PASS, the slice meets its floorplan and
                            scan targets
floorplan_top        PASS   check_floorplan: PASS, the top meets its floorplan and scan
                            targets
slvt_share           PASS   check_vt: PASS, every level is within 32% SLVT
ir_split             PASS   check_ir_split: PASS, both levels are within their shares
xstate_rtl           PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                            AXI samples from axi_clk edge 2, 4408 irq samples, up to
                            clk edge 4419
xstate_gates         PASS   BENCH PASS xcheck: 4407 core samples from clk edge 12, 4416
                            AXI samples from axi_clk edge 2, 4408 irq samples, up to
                            clk edge 4419
scan_flush           PASS   BENCH PASS scan flush: 36 chains, 16394 flops, longest
                            1413, 2858 shifts
views_read_back      PASS   CHECK PASS nightjar_oam fast shift: 15621 instances linked,
                            parasitics on every loaded net (2 drivers without a load),
                            5727 SDC objects found, 2063 port slacks none better than
                            the block's own, at most 30.58 ps worse (irq max), least
                            port slack here 923.97 ps setup (rst_n, 923.97 ps under the
                            block's own), 2.65 ps hold (clk, 10.30 ps under the block's
                            own)
withdrawn_views      PASS   check-withdrawn-views: PASS, 12 files hold none of
                            fakeram7_256x64, fakeram_256x64
==================== ====== ===========================================================
