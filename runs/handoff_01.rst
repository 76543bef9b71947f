The hand-off of release 1.4
===========================

Release 1.4 keeps release 1.3's layouts and changes what integration
reads and what the checks show. This record gives the three review rows
that no run had covered, the top's input ports in the port table, the
isolation ECO's guards, the builds that now repeat byte for byte, the time
of CI and the whole ``make signoff``, and what failed or was not checked.

Review rows R11-2, R11-4 and R11-9
----------------------------------

The three rows were run on the ECO's bench, the top testbench of releases
1.1 to 1.3 (``eco/tb.patch``). The bench now replays the alarm path from
its ports: it records every update that it sends, the acceptance and
response of every slice access that held the crossing, and each slice's
admission cycle, and applies the edges that the interface specification
now gives (section Framer alarm update, Edges of the alarm path). It
reads no signal inside the design, so it serves the netlists too.

Deriving the count showed that the specification was wrong on one
figure: a slice access enters the core 6 ``clk`` cycles after its AXI
request is accepted, not at most 4. A probe of 36, 33 and 33 held accesses
(seeds 1, 2 and 7) saw every hold begin at the 71st edge after acceptance
and end 2 or 3 edges before the response. The specification now gives 6,
a hold from 70 cycles and a sum of 117 ``clk`` or 60 ``axi_clk`` cycles,
still within the bound of 80. No port requirement changed, and the RTL was
not touched.

========= ======================= ============================================== ==================================
Row       Run                     Result in ``make eco-bench`` (commit 2a5c045)  Seen to fail on
========= ======================= ============================================== ==================================
R11-2     ``alarm_scan_slice``    two framer scans of slice 7's 512 circuits,    updates 2 ``alarm_clk`` cycles
                                  one update every 4 ``alarm_clk`` cycles,       apart (read answered at edge
                                  under back-to-back RX reads and TX writes of   106, against 50)
                                  slice 7: longest access 46 ``clk`` edges of
                                  the 50, ``ALARM_DROPS`` and every
                                  ``SLICE_STATUS`` 0
R11-4     ``alarm_burst_bound``   ``ALARM_DROPS`` rose by 1,341, derived 1,331   the hold taken from edge 68 or 71;
                                  to 1,341 (3,043 updates, 36 held accesses)     a mutant that holds after 32
                                                                                 cycles
R11-9     ``alarm_status_clear``  96 bursts, 12 a slice, aimed at the clear of   the clear taken an edge early or
                                  ``SLICE_STATUS``: 199 of 200 reads as the      late; one burst a slice; a mutant
                                  replay says, every slice hit both reachable    in which the clear wins
                                  frame edges 3 or 4 times, and the bit reads
                                  set after a drop in the clear's cycle
========= ======================= ============================================== ==================================

The derived range of R11-4 comes from two choices that the ports leave
open: the last held edge of each access, and the order of coincident
edges of ``clk`` and ``alarm_clk``. The read count met both ends of the
range in different runs (1,341 at the top end in ``make eco-bench``,
1,310 at the bottom end of 1,310 to 1,316 in the sign-off's bench check,
whose simulator draws other random values).

The two new runs take about 2.2 s each and run in ``make eco-bench``
only. Added to the sign-off's alarm run they passed but took its twelve
runs to 36.1 s of the 40 that the design file allows, so they were left
out of it.

The top's input ports
---------------------

Sign-off reports the worst path to every end with its startpoint, not a
figure for each input port. ``make check-top-ports`` therefore compares an
input on the ends whose worst path starts there, in sign-off and in flat
timing, with the same 2 ps bar as the outputs (``make check-top-ports-iso``
at commit c0ce800):

====== ================ ============================ ============================
Corner Inputs compared  Largest input difference     Largest output difference
====== ================ ============================ ============================
SS     559 of 812       0.92 ps, ``pkt_cwreq_valid`` 1.33 ps
TT     559              0.92 ps, ``pkt_cwreq_valid`` 0.60 ps
FF     560              0.88 ps, ``pkt_cwreq_valid`` 0.45 ps
====== ================ ============================ ============================

The clocks, the two inputs held by case analysis and 226 inputs with no
timed path are listed with that reason. A case with one input's hold
slack 5 ps short fails at that port (``fr_cmd_ready[6]``).

The isolation ECO's guards
--------------------------

``make isolate-slice-cases`` runs the isolation ECO on release 1.0's
slice eight times. Two runs name the clock and an output as inputs to
isolate. Six source a fault file from ``tests/cases/isolate`` after the
edit and before the guards, through one test hook in the script, and each
must stop with its message: a released cell moved, resized or removed, a
marker added to the router's report, one net's wires removed, and one
cell too many. All eight stopped as listed, and a run with the moved-cell
guard switched off failed the target.

Builds that repeat
------------------

Two builds of the isolated slice gave equal DEFs and netlists but
different GDS bytes. The GDS merge writes the stream with the time of the
run in the library's record and in every structure's record (``BGNLIB``,
``BGNSTR``), and nothing else differed. Each ECO stage now clears those
dates after the merge (``scripts/gds_dates.py``), as the stream writer
does with its timestamps off. The SPEF written by the extraction carried
the time in its ``*DATE`` line, which is now cleared too.

Two fresh builds of every level of releases 1.0 to 1.3 with the tree of
commit d431a82 gave byte-equal GDS of every ECO stage. Against release 1.3's build, 149
of 194 files were byte-equal, among them every DEF, netlist, LEF, Liberty
view and SDC; the others differ only in the GDS dates (16), the SPEF date
(21) and the commit named in the views' README files (8). The flow's own
GDS of the placed-and-routed levels before their timing ECO
(``base/6_final.gds``) still carries its dates, and no release hands it
off. The clean checkout of commit ea4804f that ``make signoff`` built
(below) matched the working build file for file in all 194: every GDS of
an ECO stage and every SPEF byte for byte, the views' README files but for
their commit line, and the two ``base`` GDS files but for their dates.

CI
--

CI ran its parts one after another, 30 minutes alone on a clean clone
(commit d5b260d), most of it in the sign-off command's mutant runs of the
slice (about 12 minutes) and the top (about 12.5). It now runs five parts
side by side after the run-time platform and the patched tree, and took
13 minutes 6 seconds alone on a clean clone with an empty home folder
(commit ea4804f), every check kept. The two mutant runs still set its
length. The parts share only the platform's stage key, which each part
checks again, and the first side-by-side run stopped on the key's shared
temporary file, which is now a file of each writer's own.

Sign-off
--------

``make signoff`` on a clean checkout of commit ea4804f, with the
specification's locked limits beside it as a new user has them, built
every level of releases 1.0 to 1.3 in 19 minutes and took 97 in all. Both
levels of the release say SIGNOFF PASS under the release bars, and every
own check passed, each log ending with its verdict (the table is in the
README and the release notes). The figures equal release 1.3's:

===================== ==================== ====================
Figure                Slice                Top
===================== ==================== ====================
setup slack (SS)      +0.182 ns            +0.071 ns
hold slack (FF)       +0.007 ns            +0.011 ns
cells placed          7,853                15,785
static drop           0.178%               2.005%
checks passed         30                   31
===================== ==================== ====================

``make signoff-earlier`` was not run for release 1.4. Its levels are
built from the same scripts to the same DEFs and netlists as in release
1.3, where it passed every step.

What failed or was not checked
------------------------------

* No run reaches a slice drop one edge after the slice's hold passes an
  entry on (frame edge 4): it needs updates at consecutive edges, which
  only a released crossing hold gives. One read of ``alarm_status_clear``
  turns on the order of coincident edges and is left unchecked.
* The router-marker and open-net cases add a marker to the router's
  report or remove one net's wires after a clean route; the router itself
  was not made to fail.
* The port table compares an input only where it starts an end's worst
  path: 21 or 22 timed inputs by corner start none, and 52 or 53 more
  start only setup or only hold ones. If two starts were nearly tied, the
  two timers could pick different ones and the check would fail falsely;
  this did not happen. Release 1.3's hand comparison (0.11 ps) is not
  reproduced, since it does not say what it measured.
* The shift mode's ends at the slice boundary and its ports are still
  compared by sign-off alone.
