Slice placement, run 2
======================

The second placement of ``oam_slice``, from the same synthesized netlist as
run 1 (6,697 standard cells, 1,652 of them flops, and 16 fakeram7_256x32
macros), through ``make place-slice check-floorplan congestion-slice
abstract-slice`` on six threads, pinned to six cores. Run 1 missed the
utilization target at 43.95%, because the outline was held at 105.84 um by
three channels of 18.5 um. Those channels were kept wide on the belief that
rows under 14 um beside the halos get no taps. Run 2 sizes the core from the
target and shows that the short rows are tapped.

Outline
-------

``flow/oam_slice/outline.py`` now lets the utilization set the width, and
the channels take what the six macro columns leave:

======================================= ============
Item                                    Area (um2)
======================================= ============
Standard cells                          974.3
Scan flops over plain flops             120.4
Taps and end caps (estimate)            90.6
Macros, 16 x 351.1                      5,617.9
Total                                   6,803.3
Core at 52% (6,803.3 / 0.52 / 146.34)   89.4 um wide
======================================= ============

The die is rounded up to the 0.432 um step of the top, which gives a core of
89.424 x 146.340 um in a die of 91.584 x 148.500 um. Six columns of 8.36 um
take 50.16 um, so the three channels share 39.26 um, or 13.09 um each if
they are equal. We give the centre channel 6 um more than the others
(``SLICE_CENTRE_WIDENING``), so it is 17.09 um and the side channels are
11.09 um. The floorplan reads::

    core 89.424 x 146.340 um, utilization 51.99%
    centre channel 17.09 um, the others 11.09 um
    Utilization at start: 52.01% (cells and taps 1187.7 um2, macros 5617.9 um2, core 13086.3 um2)

The centre channel is wider because it carries the descriptor path from the
north pins past ``tx_state`` and ``rx_state`` to the commands in the south,
and it holds most of the logic. Counted on the placed DEF, the centre
channel with the area below ``rx_state`` holds 72% of the cell area, each
side channel 10 to 11%, and the band below the macros 7%. The split was
chosen by global routing the placed slice at the platform's capacity
adjustment (0.25) and at two harsher ones (0.35 and 0.45, that is 13% and
27% fewer tracks), as a measure of margin. ``make congestion-slice`` routes
at 0.25 only. The harsher routes and the sweep itself were probes run by
hand on the placed database and are not part of the flow.

==================== ======== ============= ============= ============= ========
Side, centre (um)    Tightest Overflow 0.25 Overflow 0.35 Overflow 0.45 WNS (ns)
==================== ======== ============= ============= ============= ========
18.56, 18.56 (run 1) 92%      0             2             6             +0.088
13.09, 13.09         99%      0             1             210           +0.115
12.42, 15.09         98%      0             3             174           +0.098
11.75, 17.75         93%      0             0             162           +0.099
11.09, 17.09         93%      0             2             13            +0.103
10.42, 18.42         94%      0             1             11            +0.093
==================== ======== ============= ============= ============= ========

"Tightest" is the router's fullest gcell at 0.25 and WNS is the slow
corner's after detailed placement. With equal channels, the 210 edges that
overflowed at 0.45 were 109 on M3, 69 on M5, 26 on M6, 4 on M4 and 2 on M2,
and of the places that the report lists, 161 were vertical edges in the
centre channel and 5 horizontal ones in a side channel. So the limit is the
north-south traffic of the centre channel, not the 74 M4 pins that each
facing macro brings into a channel.

Halos and taps
--------------

The halo beside a macro is 1 um. The macro's signal pins are 0.024 um
squares on M4 at its edge, 0.53 um apart, and each is reached on M4 from the
channel with a drop to M3 beside the macro. One micron keeps those drops
(about 27 M3 tracks) clear of cell pins. Global routing cannot tell the halo
apart: at 0.5, 1 and 2 um it read 91%, 93% and 93% at the tightest spot and
11, 13 and 8 overflowing edges at 0.45. The value therefore rests on pin
access, which only detailed routing will show. Below a macro the halo is two
rows (0.54 um), so that the last rails stay off its M1 and M2 obstruction.

The tap insertion cuts the rows around the halos and puts an end cap at both
ends of every row piece. The end cap is the tap cell itself
(TAPCELL_ASAP7_75t_R, LEF class CORE WELLTAP), so a side-channel row of 9.0
um is tapped at both ends, and no piece is dropped with the default minimum
width of 0. The 14 um figure of run 1 is the option ``-row_min_width 14``,
which drops shorter pieces rather than leaving them untapped. It has been
taken out::

    [INFO ODB-0303] The initial 542 rows (897552 sites) were cut with 16 shapes for a total of 1480 rows (455966 sites).
    [INFO TAP-0004] Inserted 2960 endcaps.
    [INFO TAP-0005] Inserted 228 tapcells.
    Taps added by script: 0 in 0 row pieces

``flow/oam_slice/fill_taps.tcl`` runs after the insertion and adds taps to
any row piece where a site lies more than 20 um from a tap centre, spread
evenly over the gap. It added none here. To see it work, a probe on this
floorplan deleted all 1,876 taps of the 938 pieces under 14 um (the side
channels) after the insertion: the script put one tap in the middle of each
piece, and a second pass added none.

``scripts/check_floorplan.py`` now measures the rule as a ``taps`` check on
the placed DEF: every point of every row piece must lie within 30 um of a
tap centre in the same piece, and every cell must stand on a row piece. Taps
in the rows above and below are not counted, which is stricter than the
kit's rule. The new cases ``tap_missing`` (a channel row without taps) and
``tap_distance`` (a 67.7 um row with its end caps only) fail as they must.
The slice reads::

    PASS taps: 1480 row pieces and 7608 cells within 20.0 um of a tap in their row, limit 30 um

Results
-------

======================================= ================= =================
Figure                                  Run 1             Run 2
======================================= ================= =================
Die                                     108.000 x 148.500 91.584 x 148.500
Utilization at start                    43.95%            52.01%
Worst setup slack, slow corner          +0.088 ns         +0.103 ns
Total negative slack                    0                 0
Cell area after detailed placement      1,172.4 um2       1,164.3 um2
SLVT share                              2.8%              4.1%
Global-route overflow (0.25)            0                 0
Tightest gcell                          92%               93%
Wire length at global route             102,543 um        97,956 um
======================================= ================= =================

The worst endpoints at the slow corner after detailed placement::

    0.103    6     rst_n                                             pkt_desc_ready
    0.113    6     rst_n                                             pkt_cwreq_ready
    0.128    20    g_counter[1].u_bank.u_sram.read_data[15]$_DFFE_PP_  g_counter[1]...g_bank[0].u_macro/wd_in[31]
    0.145    20    u_slot.slot[3]$_SDFF_PP0_                         u_tx_state.g_bank[1].u_macro/wd_in[15]

The first two cross the slice from the ``rst_n`` pin in the south to the
ready outputs in the north through six gates. The memories' write data are
next, as in run 1. The tightest gcell is at (68.4, 61.6) um, over the
mirrored macro of the east pair next to its pin edge. M3 is the busiest
layer at 20.2%. ``make check-floorplan`` passes on every target, and a
second run gave a byte-identical DEF.

The slice's views were written again from this placement. The top reads the
new abstract of 91.584 x 148.500 um (top run 2).

What failed or was not checked
------------------------------

* The halo of 1 um and the narrow side channels are judged at global route
  only. Pin access to the macros is unproven until detailed routing.
* The early sign-off check (``signoff run --early``) was not run on this
  placement, so the kit's own tap check has not read it yet.
* Hold is not judged before the clock tree, and the side channels now have
  about 9 um of rows for the hold buffers of the counter macros' inputs.
* The memory's timing view is typical only, so paths through the macros are
  estimates.
* The sweep of channel splits and halos ran once per setting with the
  placer's default seed, so differences of a few points between neighbouring
  rows are within its noise.
