Functional ECO of release 1.1
=============================

Release 1.0 kept two runs of the top testbench that fail on its RTL, and
chip integration already holds its views, so both are fixed in release 1.1
as a functional ECO of the top on release 1.0's final layout. The slice is
not touched. This record gives the diagnosis of each miss, the change, the
ECO's layout and its extraction, the figures before and after, and what
was not checked.

The two misses
--------------

``alarm_rx_burst`` sends framer updates to one slice faster than the
framer's contract of one in four ``alarm_clk`` cycles. In a slice, framer
updates go ahead of host reads of ``RX`` and host writes of ``TX`` in the
frame's slot pair, whatever their circuits. The crossing lets about one
update a frame through, so the slice's two-entry hold never empties, and
the read waited as long as the burst lasted::

   BENCH FAIL at 3316.829 ns (clk cycle 2985): read of a6500 accepted at clk 2583 not answered within 200 axi_clk cycles

``reset_axi_late`` starts a host interface reset 20 to 300 ns after a core
reset has ended. The profiles-loaded level that the slices wait for
(``cfg_loaded`` in the configuration loader) rose after the core reset's
reload and was only frozen, not cleared, by the host interface reset. A
slice that finished clearing its memories inside that reset therefore
started with the profiles that the host reset was about to replace, and
``STATUS.core_ready``, which does wait for the second reload, rose long
after the readies::

   BENCH FAIL at 1543.593 ns (clk cycle 1388): packet-side ready at clk 1009, inside the host interface reset that began 20.0 ns after the core reset ended and lasted to clk 1388

The change
----------

Both fixes are inside the top, so the slice and its views stay as
released, and no port of either level changes (``eco/rtl.patch``, four
files):

* The host bridge counts the cycles that a slice access has been waiting
  in the core (a seven-bit saturating counter). After 64 cycles it holds
  the alarm crossing's read side until the slice answers. The crossing's
  FIFO then fills, and the updates that find it full are dropped and
  counted in ``ALARM_DROPS`` as before; the framer's next scan repairs
  them. Within the framer's rate a slice access is answered within 40
  cycles (a probe of the bench's alarm, host, workload and reset_all runs
  saw 33 at most), so
  the hold never starts there.
* ``cfg_loaded`` is cleared during a host interface reset and rises again
  after its reload, like the loader's other level. A running slice latches
  its initialization and ignores the fall, so only a slice that is still
  initializing waits for the reload.

The interface specification gives the behaviour and its bounds (sections
Framer alarm update, Resets and Response bounds), and the design review's
table lists the ten findings of the review of the change (R11-1 to R11-10).
The Murphi slot-table model is unchanged, because the slot table is, and
``make model`` at commit 57d1901 passed both models, with each of the six
variants failing as it must.

Tests
-----

``eco/tb.patch`` revises ``reset_axi_late`` to the new bounds and adds
three runs. The bench runs several tests in one simulation where a run
names them, so that the sign-off command's limit of twelve runs holds:

============================================ ========= ==========================================
Run                                          Patched   Release 1.0 (patched bench)
============================================ ========= ==========================================
``alarm_rx_burst``                           pass      read not answered within 80 axi_clk cycles
``reset_axi_late``                           pass      ready first high 251 edges after the fall
``alarm_burst_bound`` (3,000 updates at one   pass      read not answered within 80 axi_clk cycles
per ``alarm_clk`` cycle to slice 5, with
host reads and writes of five slices)
``reset_axi_reload`` (a minimum-length       pass      passes; its checks fail on broken inputs
``axi_rst_n`` falling in each of 48 cycles
of the reload, accesses in the first cycle
after it)
``reset_axi_init_end`` (``axi_rst_n``        pass      not run
falling in each cycle around the readies'
first rise)
the twelve runs of release 1.0               pass      as released
============================================ ========= ==========================================

The longest slice access in ``alarm_burst_bound`` took 56 ``axi_clk``
cycles against the bound of 80. ``make eco-bench-frozen`` shows the three
runs failing on the 1.0 RTL, and ``make eco-bench-cases`` shows the checks
that pass there (no drop at the framer's rate, both ``STATUS.core_ready``
bounds, both readies bounds) failing on broken bench inputs. ``make
bench-misses`` still fails both misses on the released tree.

The specification first gave the readies' first rise after an
``axi_rst_n`` fall as edge 16, on the assumption that the profiles-loaded
level falls at the first ``clk`` edge. The host interface's reset
synchronizer has no asynchronous clear, so the level falls only after the
AXI side's force begins (the 4th or 5th edge), and slice 7's readies can
rise at edge 21. The bench had judged a first rise only while its own
copy of the synchronizer held the AXI side, which a minimum-length reset
releases before edge 21, so it read exactly 16. In the ECO's whole
sign-off run the mutation check then left one survivor in the changed
line: ``any`` stuck at 0 lets the level rise one cycle after the AXI side
leaves reset, before the 16 values of the reload have gone, and no run
caught it, because no circuit can be enabled before the reload ends. The
specification now derives both edges register by register: a slice that
did not wait has its readies high by edge ``14 + s`` after the fall (21
for slice 7), and one that waited from edge ``26 + s`` after the AXI side
leaves reset (26 for slice 0). The bench judges every first rise against
both, ``reset_axi_init_end`` sweeps the fall in both ``axi_clk`` phases and
at several reset lengths and reaches both bounds exactly (21 and 26), and
on the mutant it fails at 9 edges after the AXI side left reset (``make
eco-bench-mutants``)::

   BENCH FAIL at 1000.344 ns (clk cycle 900): packet-side ready first high at clk 900, 24 clk edges after axi_rst_n fell, inside the host interface reset (9 clk edges after the AXI side left reset at clk 891; allowed up to edge 21 after the fall or from edge 26 after the AXI side left reset, slice 0)

The layout
----------

``make patch-top`` synthesizes the patched RTL with the release's script,
and ``scripts/scan_target.py`` gives the new netlist the released scan
chains: each register keeps its scan flop and its place in its chain, and
the seven new registers join the end of chain 32 (1,413 to 1,420 flops).
The router's netlist update then brings the netlist into release 1.0's
final database with every released cell locked. Of the 16,162 inputs of
registers, blocks and output ports, 31 take another signal; 23 gates of
the new netlist come in and 56 gate inputs move, and its equivalence
solver matched 315 nets and left none undecided. Of the 18,133 cells, 3 go
and 41 come, one pin of a kept cell changes net, and 58 nets get other
pins. The router's own log lines are kept with the tool notes.

The 41 new cells lie at the east edge of the west column, next to the host
bridge and the crossing (picture, new cells green). The three that go are
the crossing's old read-enable gates and the port buffer of
``scan_out[32]``.

.. image:: nightjar_oam_eco_west.png
   :width: 560
   :alt: The west end of the ECO's top, x 0 to 45 um and y 0 to 40 um, with the new cells highlighted

The changed nets were routed, the layout was extracted as sign-off
extracts it (below) and timed against the ECO's margins of 5 ps for setup
and 10 ps for hold. 58 ends were under the hold margin, the worst the
output ``fr_cmd_data[65]`` at -0.94 ps and the scan hop into
``u_host_pipe`` at +1.95 ps. Hold repair with every released cell kept
added one buffer to each, and the route and extraction ran again:

======= ====== ============ ============
Corner  Check  Routed (ps)  Final (ps)
======= ====== ============ ============
slow    setup  +62.20       +62.19
slow    hold   +19.68       +27.09
fast    setup  +268.21      +268.21
fast    hold   -0.94        +10.03
======= ====== ============ ============

The ECO's extraction against sign-off's
---------------------------------------

Release 1.0's top met hold by +1.9 ps at the fast corner, at the scan hop
into ``u_host_pipe.gen_stage[2].evt_data_q[6]/SI``, where the timing ECO
had read +10.3 ps on its own extraction. The two extractions were compared
net by net on the release layout (``scripts/compare_spef.py``), changing
one setting of the router's extraction at a time. None closes the gap:
the cut resistances that sign-off sets change resistance alone, the
router's extraction versions and its coupling and depth options move the
trunks by under 1% or further away, the DEF import reads the same, and
the gap stays with the M8 and M9 straps, or every power shape, removed.
The trunks run mostly on M6 (``clknet_0_clk``: 106 um on M6, 8 um on M7),
not under the M8 straps as the release record supposed.

The difference lies in the extractors themselves. On the same rules file
a 20 um M6 wire reads the same alone or beside another M6 wire, but 8%
more under crossing M7 wires, 12% more over crossing M5 wires and 55% more
over parallel M4 wires in OpenROAD's extractor, which sign-off runs, than
in the router's. The ECO therefore extracts with OpenROAD's extractor on
the layout written as DEF, with the platform's cut resistances, and the
final SPEF of the ECO's views is made the same way:

=================== =============== ================ ===============
Net                 Sign-off        Router           ECO extraction
                    (fF, ohm)       (fF, ohm)        (fF, ohm)
=================== =============== ================ ===============
clknet_0_clk        16.22, 1,760    14.96, 1,748     16.22, 1,760
clknet_2_1_0_clk    18.95, 1,981    17.59, 1,972     18.95, 1,981
clknet_3_0__f_clk   17.59, 1,880    15.78, 1,868     17.59, 1,880
clknet_leaf_45_clk  5.83, 2,310     6.48, 2,255      5.83, 2,310
All nets            39.89 pF        43.65 pF         39.89 pF
=================== =============== ================ ===============

These are release 1.0's layout. On the ECO's final layout its extraction
and sign-off's agree on all 17,448 nets, and the router's reads 7.7% less
on ``clknet_0_clk`` again. The end that decided release 1.0's hold, timed
at the fast corner as the ECO times it:

============================================= ================= ================
Parasitics                                    Release 1.0 top   ECO top
============================================= ================= ================
sign-off's extraction                         +1.95 ps          +21.10 ps
the router's extraction (release 1.0's ECO)   +10.32 ps         not used
the ECO's extraction                          +1.95 ps          +21.10 ps
worst hold end, on sign-off's extraction      -0.94 ps          +10.03 ps
============================================= ================= ================

The worst end at the fast corner is now an input, ``s_axi_wdata[30]`` into
``u_axi_slave.acc_wdata_q[30]``, at +10.03 ps. The slice is not changed,
so its hold margin stays +0.007 ns at sign-off (run record "Closure"),
which is timed on sign-off's own extraction. It was timed again against
its changed neighbour in flat timing across the ECO's hierarchy, with
every slice copy on its own parasitics and the ECO's top on sign-off's
(+0.008 ns hold at the fast corner, +0.071 ns setup at the slow), so no
repair of the slice was needed.

Sign-off
--------

``signoff run signoff/nightjar_oam_eco.toml --record`` on the ECO's top
(commit 4b2e922) said SIGNOFF PASS with 30 checks passed. The frozen
check compared the final layout with release 1.0's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 89 s
           note: placement: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nightjar_oam_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals bound the ECO by what it took, with 5% over: the netlist update
brings 41 cells and takes 3 (7 registers, 23 gates of the new netlist and
their inverters, and the new port buffer), and hold repair adds one buffer
for each of the 58 ends under the margin on sign-off's extraction.

================================ ============== ============== ======
Figure                           Release 1.0    ECO            Goal
================================ ============== ============== ======
Setup slack, slow corner         +0.071 ns      +0.071 ns
Hold slack, fast corner          +0.002 ns      +0.011 ns
Flat timing, SS setup and hold   +0.072, +0.027 +0.071, +0.027
Flat timing, FF setup and hold   +0.272, +0.002 +0.272, +0.008
Placed cells                     15,623         15,719
Cells added, removed             --             99, 3          104, 3
Cells resized, moved             --             0, 0           0, 0
Nets rerouted                    --             199            209
Wire length                      224,194 um     224,418 um
Static IR drop, VDD and VSS      2.005, 1.866%  2.005, 1.866%
Power (estimate)                 538.3 mW       538.3 mW
Line and branch coverage         100, 99.76%    100, 99.76%
Mutants caught, all              28 of 30       28 of 30
Mutants caught, control          19 of 20       19 of 20
================================ ============== ============== ======

With the bench of commit 57d1901, ``signoff run
signoff/nightjar_oam_eco.toml --release`` on the same layout said:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1887 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nightjar_oam_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release run's frozen check found no change at all beyond the three
listed, and the mutation check caught 19 of 20 mutants of the control
logic (18 in the whole run at 4b2e922, before the bench caught the new
survivor). The survivors are the three that release 1.0's top also leaves
(a counter's high bit, a redundant memory read, a slot-timer step inside
reset; run record "Mutants, second round").

The bench's twelve runs pass on the patched RTL and on the synthesized and
final netlists from four start states each, ``alarm_rx_burst`` and
``reset_axi_late`` among them. One mutant survivor was new, in the changed
line of the configuration loader (``any`` stuck at 0 in the rise of
``cfg_loaded``). The bench now catches it (section Tests). The project's own checks passed on
the ECO's hierarchy (the released slice under the ECO's top): flat timing
at both corners, the floorplan and scan targets (chain 32 now 1,420
flops), the SLVT share, the split of the IR drop (2.172% of 3%), the
four-state check on the patched RTL and on the final netlists, the scan
flush of all 36 chains (16,401 flops), the read-back of the ECO's views
and the search for the withdrawn shape. The project's equivalence run
proved the final netlist equal to the patched RTL with the slices as black
boxes.

``make signoff`` on a clean checkout of commit 57d1901 rebuilt release
1.0 and the ECO from the netlists and passed all 25 steps in 88 minutes:
the three whole sign-off runs (slice, release 1.0's top and the ECO's
top), the own checks on both hierarchies, the ECO's equivalence run and
the listed misses of release 1.0. Its three final DEFs are byte-equal to
those of the runs above.

What failed or was not checked
------------------------------

* The readies' first rise meets both of its bounds exactly (21 and 26
  edges), as the specification derives them. The mutant above was caught
  by a bench changed after the ECO's whole run at 4b2e922. The run that
  follows with that bench is the one of ``make signoff`` under Sign-off in
  the README.
* ``reset_axi_reload`` passes on the 1.0 RTL too, so its checks were seen
  to fail only on broken bench inputs (``eco-bench-cases``). The ALARM_DROPS
  half of the no-drop check is reported after two older checks of the same
  read, so its own line is not the first failure of its case.
* The number of drops is not predicted at the ports, only that drops were
  counted (review finding R11-4). No run sets ``SLICE_STATUS`` in the cycle
  of its read (R11-9), and the reviewer's case of the framer's scan order
  into one slice with continuous RX reads and TX writes was not run (R11-2).
* The bench shows that the readies of a running core stay up through a host
  interface reset through the producers' wait check and the count of
  transfers, not cycle by cycle.
