First full pass: clock trees, routing, GDS and whole sign-off
==============================================================

This pass takes the placed trial netlist of both levels through the clock
trees, routing and the GDS merge, and signs each level off whole in both
modes (``func`` and ``shift``). It ran as ``make finish-slice
abstract-slice finish-top`` with six layout threads, then ``signoff run``
on the slice and on the top with eight jobs, one at a time. The layout
steps take about 5 minutes a level, a whole sign-off run 18 minutes for
the slice and 35 for the top.

Run 1 (the slice at commit 234effa, the top at f171fca) found one fault in
the layout and two lists of inputs and outputs that the specification
leaves unused. Run 2 (commit 801b5f3, with the pending list emptied) has
them fixed.

Clock trees
-----------

The tree builder gives macros a tree of their own. In the slice it hung the
16 memories on four leaf nets, where four 25 fF clock pins on one BUFx4
gave a slew of 459 ps and a clock arrival at the memories of 487 ps against
about 240 ps at the registers. The memories' clock pins now come off the
clock net before the tree is built, and after it each memory gets a BUFx8
of its own at its pin, driven from the net that feeds the nearest leaf
buffer (``flow/oam_slice/post_cts.tcl``). The memories then see the
registers' insertion delay.

At the top, the tree of ``clk`` is balanced against the slices' own
insertion delay, which the slice's views give as their clock tree path
(about 270 ps at the slow corner), so the top's ``clk`` registers see the
edge about 250 ps after the slices' clock pins. ``axi_clk`` is ``clk``
divided outside the block, and its own tree arrived 420 ps before ``clk``
at the bridge. That gave 765 setup misses and hold misses of up to 338 ps
on the crossing paths in the first try. A chain of 14 BUFx4 at the root of
``axi_clk`` now brings its mean arrival within 18 ps of ``clk``'s
(``flow/nightjar_oam/post_cts.tcl``), and the misses went away.

After each tree the SDC is read again, so that the port budgets count from
the registers' mean clock arrival, and timing is repaired with a setup and
a hold margin of 10 ps each. Neither SDC limits the clock slew, so no own
script measures it; the sign-off command's clock check reads 31 ps in the
slice and 33 ps at the top at the typical corner, against its 60 ps.

The top reads the slice through its abstract and a timing view for each
corner, written from the routed and extracted slice by ``make
abstract-slice`` in one session a corner, from the SDC without its
driving-cell lines (``SDC_VIEWS=1``). The views' clock-to-output differs by
corner as it should: the first entry of ``evt_pending``'s rise table reads
343 ps at the slow corner, 234 ps at the typical and 173 ps at the fast
one.

============================= ============== ==============================
Tree                          Slice          Top
============================= ============== ==============================
Clock buffers                 76 + 16        191 (clk), 33 + 14 (axi_clk),
                                             9 (alarm_clk)
Latency, slow corner          228 to 250 ps  clk 286 (slice pins) to 614 ps
Hold buffers (tree, route)    536, 365       734, 3,648
============================= ============== ==============================

The top's 3,648 hold buffers at global route pad paths that already meet
hold up to the 10 ps margin, most of them scan paths between the top's
registers. A smaller margin at the top would save most of them, and is
left for the closure runs.

Routing fault
-------------

The slice's first detailed route left 12 markers, all at the memories
stacked in columns: where two macros abutted, a wire into the upper one's
lowest pin (0.048 um above its edge) broke the M4 spacing to the lower
one's obstruction, and one became a short. Stacked memories now keep a gap
of 0.144 um (three M4 tracks), and both levels route with no marker.

The top's first sign-off then found 20 markers of rule M4.S.2 (40 nm)
inside the slices::

    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm'
      at (299.13, 106.61) in nightjar_oam, (299.09, 106.61) in nightjar_oam,
      (806.69, 74.45) in nightjar_oam and 17 more

All of them lie on the pin edge of the mirrored bank of the east memory
pair (x = 71.03 um inside the slice). A memory's M4 supply stripes end
24 nm short of its pin column, and the slice's M5 strap at x = 70.93 to
71.05 um lands a via on the stripes' ends there, whose M4 enclosure comes
39 nm from the pins. The floorplan now removes every M4 supply via within
0.2 um of a memory's pin edge (165 vias). Each stripe keeps its vias to
the other straps, and both supply nets stay connected. The slice's own
run passed this rule in both runs, since its deck ran on 36 of 150
windows and drew none of these places.

Unused ports
------------

The structure check lists inputs that nothing reads and outputs that never
change. Each one is declared so by the interface specification, and is now
listed with its section: descriptor bits [63:44], request bits [15:9] and
write-data bits [31:20] in the slice; the AXI PROT inputs and address bits
[1:0] at the top; and bit 0 of BRESP and RRESP, which stays 0 since every
response is OKAY or SLVERR.

Results
-------

================================ ============ ============ ============
Figure                           Slice run 2  Top run 1    Top run 2
================================ ============ ============ ============
Verdict                          PASS         FAIL         PASS
Setup slack, slow corner (ns)    +0.195       +0.054       +0.054
Hold slack, fast corner (ns)     +0.008       +0.008       +0.008
Clock skew (ns)                  0.053        0.047        0.047
Clock slew, typical (ps)         31           33           33
Router markers                   0            0            0
DRC markers                      0            20 (M4.S.2)  0
Static IR drop                   0.167%       1.595%       1.595%
Power (mW)                       66.8         538.4        538.4
Utilization                      53.1%        83.2%        83.2%
Die (um)                         91.584 x     829.44 x     829.44 x
                                 148.5        164.16       164.16
================================ ============ ============ ============

The slice's run 1 gave the same figures as its run 2 and failed only on
the pending rows under which nothing failed any more, the unread inputs
and the missing record. The top's run 2 passed every check, the levels
check on the slice's passing run among them, and its figures equal run
1's: the removed vias change no signal wire. Both runs 2 wrote their main
figures to ``runs/signoff.csv`` (``--record``). Power and IR drop rest on the memory's typical
view and on its power as the specification gives it, so they are
estimates; so are paths through the memories.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with every slice copy
as its final netlist, reads each copy's parasitics under its own path, and
times the functional mode at one corner per session, with the top's
constraints and the slice's derates on the memory. On the run-2 layouts:

============ ============== ============== ===================== =====================
Corner       Setup (ns)     Hold (ns)      Register setup (ns)   Register hold (ns)
============ ============== ============== ===================== =====================
SS           +0.054         +0.028         +0.054                +0.031
FF           +0.265         +0.008         +0.584                +0.010
============ ============== ============== ===================== =====================

The register columns take paths from a register to a register or memory
alone, the ones that cross the hierarchy. Hold between registers is 2 ps
better than the slice's own run (+0.008 ns), and setup equals the top's.

A first version of the script read the port paths 8 ps short of hold at
the fast corner and 23 ps short of the top's setup at the slow one. The
SDC's helper had taken the mean clock arrival over every register that it
saw, the slices' too, which put the reference of the port budgets on a
gated register in ``u_slice7`` (271 ps, against the top's own mean). The
specification counts the budgets from the top's own registers, as the
top's sign-off run does, so the script now takes the port delays with
their reference pins from that run's constraints as read, and the figures
above are with them.

What was not run
----------------

* The decks of both levels ran on a sample of windows, as the sign-off
  command chooses (36 of 150 in the slice, 283 of 1,411 at the top).
* No ECO stage was needed: both levels route with no marker and meet
  timing at every corner in both modes.
