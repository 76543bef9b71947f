Closure: hold padding, the ECO stage and the pin-edge keep-out
==============================================================

The first full pass (run record "First full pass") left the top with 4,382
hold buffers in 10,092 synthesized cells and the slice with 901. This
record reads those buffers by the paths that carry them, fixes the cause,
adds a timing ECO stage on the routed and extracted database, and holds the
slice's supply vias to the 0.2 um keep-out at the memories' pins. The
layout ran as ``make eco-slice abstract-slice eco-top`` with six layout
threads. Sign-off figures are in the section "Sign-off after the changes".

Hold buffers
------------

We took every chain of hold buffers in the routed top of the first pass
(commit b098aa0) and read, at the slow and the fast corner on the flow's
extraction, the hold slack at the chain's endpoint and the chain's own
delay. Their difference is the slack that the endpoint would have without
the chain. For 3,638 of the 4,382 buffers that slack was 10 ps or more at
both corners, so the chain was not needed even for the flow's own margin.
Of those, 3,312 came from the repair at global route.

Two causes stacked there. The global-route estimate reads the clock tree's
trunk nets far slower than their extraction. On the axi_clk to clk path
into ``u_host_bridge.req_wdata_q[18]`` the capture clock arrived at
378.1 ps at the fast corner on the estimate and at 317.1 ps once extracted.
The trunk buffer ``clkbuf_2_1_0_clk`` took 60.8 ps against 28.8 ps, and its
net ``clknet_2_1_0_clk`` carried 26.6 fF of wire against 18.6 fF extracted
(routed on M6 at the tree's double width and spacing). So 332 endpoints
missed hold at global route (worst -23 ps), where the tree's repair had
left none. The second cause is the router's hold repair itself, which by
default also keeps slack in hand at endpoints that already meet its margin.
In the log of global route the worst slack passed 0 in the sixth iteration
and 8.86 ps in the eighth, and the repair went on adding buffers for 26
more iterations until it reached its cap of 20% (RSZ-0508, 3,648 buffers),
while its worst endpoint (``u_alarm_cdc.in_circuit_q[11]``) stayed at
8.86 ps. The same happened in an ECO trial at the top, where 1,060 of
1,317 buffers went in after every endpoint had met 5 ps.

The fixes, each at its stage:

* At global route hold is no longer repaired (``pre_global_route.tcl``):
  its margin there lies below any slack the estimate can show. Setup
  repair there still mends the few hold misses it meets (38 buffers in the
  slice, 6 at the top).
* After the tree the repair pads only the endpoints that miss its margin
  (the tools' make include gives the option), and its margin is 0: the
  SDC's 8 ps of hold uncertainty is counted once.
* The ECO stage repairs hold again on the extracted database at both
  corners with a margin of 5 ps, which covers what its own reroute moves
  (up to 1.5 ps in a trial).

With these three the top came to 309 buffers. Read by path, 121 of them
padded scan shift hops: the chains are stitched by location at placement,
before the tree exists, and 1,810 of the top's 3,518 hops joined flops on
different leaves, the needed ones launching 10 to 55 ps before they
captured at the fast corner. Two more fixes followed:

* Once the tree is built, each chain is ordered by leaf
  (``flow/scan/order_by_leaf.tcl``): its units (a flop, or a
  synchronizer's stages in order) are grouped by the leaf net of their
  first flop, the groups in the order in which the chain first reached
  them. The chains keep their flops, ports and lengths, and the buffers
  that served only the old hops are removed. Hops across leaves went from
  1,424 to 196 in the top's own chains and from 687 to 119 in the slice's,
  and the scan flush of both final netlists passes.
* The chain of buffers that delays axi_clk to clk at the root was sized at
  the slow corner on the whole domains' mean arrival. It scales with the
  corner unlike clk's tree, so at the fast corner it left the bridge's
  clk registers 19 ps after its axi_clk registers, and that run padded 144
  crossings into clk. It is now sized at the fast corner on the bridge's
  own registers, with as many buffers as bring axi_clk's mean arrival
  there nearest to clk's (15, 0.1 ps apart), which leaves axi_clk 43 ps
  later than clk at the slow corner, where the crossings into clk have
  setup to spare.

=============================== =================== ===================
Hold buffers                    Slice               Top
=============================== =================== ===================
First pass (tree + route)       536 + 365 = 901     734 + 3,648 = 4,382
Now (tree + route + ECO)        241 + 38 + 71 = 350 198 + 16 + 93 = 307
=============================== =================== ===================

Both ECOs keep 10 ps of hold rather than the stage's default of 5 (section
"Flat timing" below). Read the same way as above, 178 of the top's 307
buffers are needed outright, 105 keep their endpoint within the 10 ps that
the ECO holds, and 24 could go:

=========================================== ======= ===================
Path                                        Buffers Needed, 0-10, spare
=========================================== ======= ===================
Host inputs into axi_clk registers          109     105, 4, 0
clk registers to output ports               105     28, 71, 6
Scan inputs and shift hops                  32      16, 16, 0
Alarm inputs into alarm_clk registers       22      22, 0, 0
clk to axi_clk at the bridge                12      7, 5, 0
axi_clk to clk at the bridge                10      0, 0, 10
Other register paths in clk                 17      0, 9, 8
=========================================== ======= ===================

Inputs and outputs have a minimum delay of 0 against the mean clock
arrival, so an input into a register on a late leaf, or an output from a
register on an early one, needs the difference; these are the budgets of
the interface specification. The buffers to spare were put in by the
repair after the tree, on the placement estimate. In the slice 298 of the
350 buffers are needed outright and 50 keep their endpoint within 0 to
10 ps: 279 sit on paths into the memories' write-data, address and enable
pins, which want 50 ps of hold, 62 on inputs from the top
(``pkt_desc_data``, ``cfg_entry``, ``cfg_exit``, ``alarm_*``) into
registers on late leaves, and 9 behind the scan inputs and on shift hops.

The top's count moves from run to run with the tree: the runs of this
closure with chains ordered by leaf gave between 251 and 336 (at a 5 ps
ECO margin), the difference mostly in the host inputs and the output ports
as the slice's views and the tree changed.

The ECO stage
-------------

``make eco-slice`` and ``make eco-top`` (``flow/eco.mk``,
``flow/eco/eco.tcl``) run on each level's routed database. They extract
it, read the extraction at the slow and the fast corner, read the SDC again
with the tree built, and repair slew and capacitance, then setup and hold
below 5 ps. New and resized cells are legalized with the others locked,
the touched nets are rerouted incrementally, the level is extracted again,
and the flow's final report and GDS merge make the final set in the
variant ``eco``. The report names what changed, and a level that needs no
repair passes through unchanged (a trial on the first pass's databases
gave byte-equal results). The slice's views, the top's merge, sign-off
and the own checks read the ECO's results.

On the final layouts of this closure it repaired real hold misses, since
hold is no longer repaired at global route (from the ECO's report, both
levels with a 10 ps margin):

====== ====== =========== =========== ================ ================
Level  Corner Worst hold  Worst hold  Ends under 0 /   Ends under 0 /
              before      after       margin, before   margin, after
====== ====== =========== =========== ================ ================
slice  slow   -0.81 ps    +27.57 ps   1 / 6            0 / 0
slice  fast   -2.83 ps    +10.02 ps   10 / 102         0 / 0
top    slow   -20.27 ps   +10.86 ps   4 / 10           0 / 0
top    fast   -3.98 ps    +9.85 ps    10 / 101         0 / 1
====== ====== =========== =========== ================ ================

The slice took 71 buffers, 15 resized cells and 163 rerouted nets, the top
93 buffers, 23 resized cells and 224 rerouted nets, with no router marker.
Worst setup did not move (slow corner: slice +178.9 ps, top +78.6 ps). The
top's last endpoint under its margin kept +9.85 ps.

The top's worst path before, at the slow corner on the flow's extraction,
crossed from clk into axi_clk, which arrives late at that corner since its
delay chain is sized at the fast one::

    u_event_collector.head_q$_DFFE_PP_/CLK                 451.7
    .../QN                                          85.0   536.7
    _16689_/Y (INVx1_ASAP7_75t_R)                   25.4   562.1
    _16690_/Y (AND2x2_ASAP7_75t_R)                  43.8   605.9
    u_irq_ctrl.event_q$_SDFF_PP0_/D                        607.3 arrival
    capture clock 613.8, uncertainty 8.0, hold 5.7         627.6 required
                                                           -20.3 slack (VIOLATED)

and after the ECO::

    _16690_/Y (AND2x2_ASAP7_75t_R)                  43.6   605.7
    hold5717/Y (BUFx2_ASAP7_75t_R)                  32.9   638.6
    hold5718/Y (BUFx4_ASAP7_75t_R)                  35.1   673.7
    u_irq_ctrl.event_q$_SDFF_PP0_/D                        673.7 arrival
                                                           630.7 required
                                                            43.0 slack (MET)

In the slice the worst path at the fast corner ran from the input
``alarm_circuit[6]`` through its input buffer into
``u_alarm_hold.in_circuit[6]`` (-2.6 ps on the flow's extraction, the
capture leaf 8.9 ps after the mean). The ECO put ``hold1257`` (BUFx4,
19.3 ps) before the register, and the path reads +13.8 ps.

Pin-edge keep-out
-----------------

The floorplan check now measures every V3 and V4 supply via's shape
against the box round each memory's signal pins, on the placed and on the
routed slice, and fails one that comes within 0.2 um (two new cases show it
failing). On the first pass's slice it found 165 VSS vias 0.172 um from
the pins of the three mirrored memories of one column, since the floorplan
removed vias by their centres (0.256 um from the edge). The floorplan now
removes them by shape, 327 in all, and the nearest via stands 0.270 um
from the pins. None of these was a DRC marker, since M4 needs 40 nm.

Outline
-------

The block stays at 829.44 x 164.16 um (5.05:1) against about 6:1 with the
height fixed. The slices at 52% utilization and channels of at most 12 um
set the width, so 6:1 would take about 156 um of empty width. It is listed
on the pending list (``outline_aspect``) and nothing is padded.

Flat timing
-----------

With the slice's ECO at 10 ps and the top's at 5 ps, whole sign-off
passed both levels (hold +7.2 ps in the slice and +3.9 ps at the top, at
the fast corner), but flat timing read -3.7 ps at the fast corner on a path
from a slice into the top::

    u_slice1/u_host.rsp_rdata[27]$_SDFFE_PP0P_/CLK          252.1
    ... u_slice1/output203/Y                                329.4
    _13329_/Y (AO32x1_ASAP7_75t_R)                  14.5   343.9
    u_host_pipe.gen_stage[1].rsp_rdata_q[27]$_DFF_P_/D     344.5 arrival
                                                           348.2 required
                                                            -3.7 slack (VIOLATED)

The top's own run read the same path at +5.9 ps: the slice's view gave
``host_rsp_rdata[27]`` 185.5 ps from the slice's clock pin against 183.1 ps
in the slice itself, and a slower edge, so the AND-OR gate behind it took
21.0 ps against 14.5 ps. The views are written as the closing notes of the
sign-off command advise (one corner a session, without the driving cell),
and still read the slices' outputs about 10 ps late at the fast corner. The
top's SDC now takes the slices' early arcs 10% short instead of 5%, only
where the slices stand as views (flat timing reads the slices themselves).
With that derate and the top's ECO still at 5 ps, sign-off read the top's
hold at +0.4 ps and flat timing at +0.3 ps, about 5 ps under the ECO's own
figure, so the top's ECO keeps 10 ps as well. Sign-off then read +7.3 ps at
the top and flat timing +7.2 ps.

Sign-off after the changes
--------------------------

Both levels were signed off whole, one at a time, in both modes, with
``signoff run ... -j 8 --record`` from a clean clone: the slice at commit
dd2e57c and the top at commit bbbed0a (the slice unchanged between them).
Flat timing ran on both runs' outputs (``make flat-timing``).

=============================== ===================== =====================
Figure                          First pass (route_01) Closure (route_02)
=============================== ===================== =====================
Hold buffers, slice             901                   350
Hold buffers, top               4,382                 307
Placed cells, slice             8,326                 7,761
Placed cells, top               19,379                15,613
Synthesized cells, top          10,092                10,081
Setup, slice (SS)               +0.195 ns             +0.183 ns
Setup, top (SS)                 +0.054 ns             +0.079 ns
Hold, slice, func and shift     SS +0.018, FF +0.008  SS +0.026, FF +0.007
Hold, top, func and shift       SS +0.027, FF +0.008  SS +0.028, FF +0.007
Flat, SS (setup, hold)          +0.054, +0.028 ns     +0.080, +0.027 ns
Flat, FF (setup, hold)          +0.265, +0.008 ns     +0.271, +0.007 ns
Power, slice (estimate)         66.75 mW              66.74 mW
Power, top (estimate)           538.4 mW              538.2 mW
Static IR drop (estimate)       0.167%, 1.595%        0.167%, 1.594%
Clock-pin slew (TT)             31 ps, 33 ps          31 ps, 32 ps
=============================== ===================== =====================

Both runs said SIGNOFF PASS (slice: 28 passed; top: 29 passed, with the
levels check on the slice's run), with every figure written to
``runs/signoff.csv``. In both modes the hold figures are the same, since
the shift hops and the functional paths share their worst endpoints. The
top's power falls by 0.2 mW with 4,075 fewer hold buffers, most of the
block's power being the memories'. The figures on power, IR drop and the
paths through the memories rest on the memory's typical-only view and are
estimates. The decks again ran on the sign-off command's own sample of
windows.

``make signoff`` on a clean checkout of commit 8eee37e (48 minutes) built
both levels again to the same final DEFs and gave SIGNOFF PASS for both
(slice 29 checks, top 30, the record check included) and a pass in every
own check; the README's table gives its verdicts.
