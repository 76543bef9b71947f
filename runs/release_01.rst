Towards release 1.0: release bars, the top's feed and the hand-off views
========================================================================

This record covers the runs towards the release on the closure's layout
(run record "Closure"): the sign-off command's release bars, one fault
that the plan's power feed brought out, and the views that chip
integration takes.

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

The grid change and the feed points were taken back, and the release
layout is the closure's, which sign-off feeds over every M9 strap along
its length (1.594%). The integration notes say that the chip must feed
the block so until the grid is strengthened within the deck's widths, for
example with M9 straps of at most 2 um on a closer pitch. The feed points'
generator stays in ``scripts/`` for that work.

Release bars
------------

``signoff run signoff/oam_slice.toml --release`` on the slice (commit
c9dcac4, layout as at dd2e57c) said SIGNOFF PASS with 29 checks passed,
the record check included. The top's release run was not made: the feed
above is open, and a top whose drop passes only with every strap fed is
not what the plan describes.

Hand-off views
--------------

``make views`` writes both levels' views in about 20 s on the final
layouts, and ``make check-views`` reads all fourteen sets back (each level,
corner and mode, and the netlists with physical cells) and passes;
``make check-views-cases`` fails on each of seven broken views and
``make check-withdrawn-views`` finds the withdrawn shape in none of the 12
final files and in each of its cases. The hand-off SDC's input budgets
equal the block's own, and its output budgets are up to 65 ps tighter at
the slow corner (the clock path that an output's register shares with the
reference register is credited only inside the block).
