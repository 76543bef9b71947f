Towards release 1.0: release bars, the top's feed and the hand-off views
========================================================================

This record covers the runs towards the release: the sign-off command's
release bars, the top's power grid that the plan's feed called for, and
the views that chip integration takes. The slice's layout is the
closure's (run record "Closure"); the top was laid out again with the new
grid.

The top's feed
--------------

The plan (section Power grid) assumes that the chip's grid meets the M9
straps through connections 16 um wide and no more than 50 um apart on each
rail, and that sign-off is given those connections as source points. The
sign-off configuration named none, so the command fed each net over every
M9 strap along its whole length, and the top read 1.594%. With the plan's
feed, three source points along one strap under each connection (on every
second strap of each net, at y = 32, 82 and 132 um, written by
``scripts/power_sources.py``), the same layout read:

======================== =============== ===============
Grid                     VDD             VSS
======================== =============== ===============
M8 1.6 um at 10.8 um,    2.727% (19.1    2.813% (19.7
M9 3.2 um at 25 um       mV)             mV)
M8 2.0 um at 7.2 um,     1.66%           1.90% (13.3
M9 6.4 um at 25 um                       mV)
======================== =============== ===============

With the first grid both rails fail the top's 2.5% share, worst at
``u_slice6`` (679.97, 86.3 um), between two rows of connections. M8 has a
maximum width of 2.0 um in the technology LEF, so M8 went to its widest on
a closer pitch and M9 to twice its width, and the layout was run again
from the floorplan with the ECO stage. That layout met the feed (1.90%),
and its whole top run (commit 62f1adc, ``--record``) passed every check
but the deck: 66 markers of M9.W.5, the maximum M9 width of 2 um, on the
6.4 um straps ("stock blocks have none"). The 3.2 um straps of the first
grid draw no such marker on the sampled windows.

The grid change and the feed points were taken back for a grid within the
rule. The deck's check of M9.W.5 shrinks each shape by 1 um twice, so it
marks only widths above 4 um; the first grid's 3.2 um straps passed it,
though the rule's own text allows 2 um.

The release grid keeps M8 at 2.0 um on a 7.2 um pitch and puts M9 at
2.0 um on an 8 um pitch (commit c549db3), so that no M8 or M9 shape is
wider than the rule's 2 um. Any 16 um connection then covers two M9
straps of its net. ``scripts/power_sources.py`` now places the
connections as a lattice, ``VDD`` at x = 14.72 + 50 k and ``VSS`` 25 um
to the east of each, in rows at y = 32.08, 82.08 and 132.08, and feeds
every strap of the net under each with three points along it (306 points
on ``VDD``, 288 on ``VSS``). It stops where a connection covers no strap
of its net, as it does on the first grid (``no M9 strap of VSS under the
connection at (39.7, 32.1)``). The top was laid out again from the
floorplan and through the ECO stage; nothing else changed. From the top's
whole run with ``--record``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 624 s
           note: static, with ideal supplies: VDD at the 306 points of power.sources; VSS at the 288 points of power.sources
   drop/VDD  2.0047 % (at most 2.5), 14 mV at u_slice6 (679.968, 86.304)
   drop/VSS  1.8657 % (at most 2.5), 13.1 mV at u_slice1 (172.368, 85.92)
   SIGNOFF PASS nightjar_oam: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================== =============== =============== ============
Grid, with the plan's    VDD             VSS             Deck
feed
======================== =============== =============== ============
M8 1.6 um at 10.8 um,    2.727%          2.813%          clean
M9 3.2 um at 25 um
M8 2.0 um at 7.2 um,     1.66%           1.90%           66 M9.W.5
M9 6.4 um at 25 um
M8 2.0 um at 7.2 um,     2.005%          1.866%          clean
M9 2.0 um at 8 um
(release)
======================== =============== =============== ============

The new top against the closure's, each from its whole sign-off run:

================================ ============== ==============
Figure                           Closure        Release grid
================================ ============== ==============
Setup slack, slow corner         +0.079 ns      +0.071 ns
Hold slack, fast corner          +0.007 ns      +0.002 ns
Flat timing, FF hold             +0.007 ns      +0.002 ns
Placed cells                     15,613         15,623
Hold buffers (tree + route +     198 + 16 + 93  234 + 6 + 85
ECO)
Wire length                      223,136 um     224,194 um
Power (estimate)                 538.2 mW       538.3 mW
================================ ============== ==============

The top's worst hold end is a scan hop from ``u_alarm_pipe`` into
``u_host_pipe`` (``evt_data_q[6]/SI``), at +1.9 ps in both modes. The ECO
read +10.3 ps there on its own extraction. Read in one timing session with
each extraction in turn, the launch and capture clocks arrive 293.2 and
337.7 ps after the edge on sign-off's, and 283.5 and 321.0 ps on the
ECO's, so sign-off's extraction puts 7 ps more skew between those two
leaves. The end meets hold with the 8 ps of hold uncertainty on top; the
ECO's margin of 10 ps did not cover the difference here. Over all the
top's nets sign-off's extraction holds less capacitance than the ECO's
(39.9 against 43.6 pF), and so do the clock tree's leaf nets, but the
trunk nets above them read 7 to 11% more with the same resistance:

=================== ================ ================ ==============
Net                 ECO (fF, ohm)    Sign-off         Layers
=================== ================ ================ ==============
clknet_0_clk        14.96, 1,749     16.22, 1,760     M1 to M7
clknet_2_1_0_clk    17.59, 1,972     18.95, 1,981
clknet_3_0__f_clk   15.78, 1,868     17.59, 1,880
clknet_leaf_45_clk  6.48, 2,255      5.83, 2,310
=================== ================ ================ ==============

The trunks run partly on M7, under the M8 straps that the release grid
made denser, and the closure's top (sparser M8) showed a gap of only
2.5 ps between the ECO and sign-off at its worst hold end. That points to
the coupling to M8, but it was not shown.

Release bars
------------

``signoff run signoff/oam_slice.toml --release`` on the slice (commit
c9dcac4, layout as at dd2e57c) said SIGNOFF PASS with 29 checks passed,
the record check included. Nothing that the slice's layout or sign-off
reads has changed since, and the slice's release run at commit ecdecf8
said the same (``SIGNOFF PASS oam_slice: 29 passed``, record 18 of 18). ``signoff run signoff/nightjar_oam.toml
--release`` on the release grid (commit c549db3, with the record of the
``--record`` run above) said:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1405 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nightjar_oam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck ran on 283 of the top's 1,411 windows, as the command draws them,
and no other draw was run. The pending list still holds the outline's
aspect ratio (5.05:1 against about 6:1), which neither release run fails
on.

Hand-off views
--------------

``make views`` writes both levels' views in about 20 s on the final
layouts, and ``make check-views`` reads all fourteen sets back (each level,
corner and mode, and the netlists with physical cells) and passes;
``make check-views-cases`` fails on each of seven broken views and
``make check-withdrawn-views`` finds the withdrawn shape in none of the 12
final files and in each of its cases. The hand-off SDC's input budgets
equal the block's own, and its output budgets are up to 60 ps tighter at
the slow corner on the release top (65 ps on the closure's; the clock path
that an output's register shares with the reference register is credited
only inside the block). Written without the driving cell, as the views
must be, the SDC reads input hold of -0.48 ps at the top
(``s_axi_wdata[21]``) and -2.80 ps in the slice (``scan_in[3]``) at the
fast corner; with the BUFx2 that the specification puts in front of every
input, both levels meet hold.

Release 1.0
-----------

Release 1.0 is commit 174e555. On a clean checkout of it (empty build
folder), ``make signoff`` ran for 55 minutes and every step passed: both
levels SIGNOFF PASS (slice 29 checks, top 30), flat timing (SS +0.072 ns
setup, FF +0.002 ns hold), floorplan at both levels, SLVT share, IR split
(2.172% of 3%), four-state on the RTL and the final netlists, scan flush of
36 chains, the views' read-back and the withdrawn-shape search. Its final
DEFs of both levels are byte-equal to those of the runs above. ``make
views`` then passed on the same checkout. CI (``.ci/run`` on a clean clone
with an empty HOME) passed on the same commit in 20 minutes, and on the
commit that added these verdicts (ecdecf8) in 18.
