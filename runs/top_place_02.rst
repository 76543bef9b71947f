Top placement, run 2
====================

The second placement of ``nightjar_oam``, from the same synthesized top
netlist as run 1 (3,547 flops) and the abstract and timing views of slice
run 2 (``make place-top congestion-top check-floorplan-top picture-top``,
six threads). The slice views still come from detailed placement, so the
top's figures are estimates until the slice is routed.

Outline
-------

``flow/nightjar_oam/outline.py`` reads the new slice of 91.584 x 148.500 um
and keeps every margin of run 1:

=========================== =========
Item                        um
=========================== =========
West column                 25.056
Eight slices                732.672
Seven channels of 9.936     69.552
East margin                 2.160
Width                       829.440
Height                      164.160
=========================== =========

The block is 829.4 x 164.2 um, 131 um shorter than in run 1, and its aspect
ratio falls from 5.85:1 to 5.05:1. The height is unchanged, as the
neighbours fix it.

The south strip in run 1
------------------------

Run 1 overflowed 386 gcell edges on M2, M4 and M6, with the worst at (94, 8)
um. The strip is 12.96 um high and its rows 11.34 um. West-east wires can
only use M2, M4 and M6 there, since M7 is vertical and the slices leave M1
to M6 to themselves. The top's own grid also takes three pairs of M6 straps
(about 15% of M6) across the strip.

The overflow was not the traffic of the pipelines. It sat in three clusters,
at x = 50 to 125, 225 to 275 and 325 to 400 um, and those are where the
placer had put the column's largest register blocks:

===================== ===== ================= ================
Module                Flops x in run 1 (um)   x in run 2 (um)
===================== ===== ================= ================
``u_host_regs``       396   19 to 122, strip  1 to 16, column
``u_aging_timer``     408   222 to 274, strip 1 to 18, column
``u_event_collector`` 841   331 to 427, strip 1 to 18, column
``u_cfg_loader``      73    107 to 257, strip 11 to 18, column
===================== ===== ================= ================

The west column, 23 um of rows over 150 um, held 478 cells (67 um2), and the
strip held 12,566 (2,108 um2). Of the 334 nets that span x = 94 um, 247 join
only unnamed gates, and tracing those to the nearest registers puts about
140 of them in the host registers' own logic. A register file laid out along
a strip 11 um high has to run all its internal wiring west to east on the
three horizontal layers. The same was true of the aging timer and the event
collector further east. The pipe stages were smeared too: stage 0 of
``u_host_pipe`` spread from x = 26 to 421 um, since the event collector
pulled its event registers east.

Three other suspects were ruled out by probe placements:

* Moving ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` from the middle of
  the south edge to its west end left the blocks where they were.
* Turning timing-driven placement off left them there too, so the failing
  test paths were not pulling them.
* The soft blockages over the channels between slices start at the top of
  the strip, and the tap insertion leaves no rows under them (it drops
  pieces under 14 um), so they had no effect. They have been removed.

Placing the new slices without any other change (run 2a) gave the same
picture: 343 overflowing edges, the column holding 1,245 cells, and the
worst functional slack down to +0.030 ns on the event collector's own count.

Fix
---

``flow/nightjar_oam/regions.tcl`` creates a placement region over the
column, from the top of the strip to the top of the core and 18 um wide. It
holds the registers of the column's modules (AXI slave, host registers,
bridge, interrupt control, profile loader, aging timer, event collector,
alarm crossing and the three reset synchronizers) and every unnamed cell
whose neighbours all belong to them, found by following signal nets of up to
16 pins. The netlist is flat, so this is how the gates are found. The region
is closed to other cells, so a 5 um lane along its east side
(``TOP_COLUMN_LANE``) and the strip below it stay free for repair buffers
and for the logic that joins the column to the pipes::

    Region west_column: 7311 cells, 1339.8 um2, x 1.080 to 19.056, y from 12.960; 1745 cells left free

With the column's blocks in the column, the strip holds the pipe stages (now
at their slices, but for a few ``pending_q`` flops of the east stages near
the middle of the block) and 699 um2 of cells. The strip height stays at
12.96 um.

Results
-------

==================================== ============= ============== =============
Figure                               Run 1         Run 2a         Run 2
==================================== ============= ============== =============
Block (um)                           960.8 x 164.2 829.4 x 164.2  829.4 x 164.2
Cells west of slice 0 / in the strip 478 / 12,566  1,245 / 11,547 8,254 / 4,512
Overflowing edges at 0.25            386           343            0
Overflowing edges at 0.35            878                          0
Overflowing edges at 0.45            6,380                        2
Tightest gcell                       104%          103%           92%
Wire length at global route          289,081 um                   256,763 um
Worst setup slack, slow corner       -0.170 ns     -0.108 ns      -0.146 ns
Total negative slack                 -1.361 ns     -0.550 ns      -1.135 ns
Worst functional slack               +0.099 ns     +0.030 ns      +0.118 ns
Cell area after detailed placement   2,243.3 um2   2,221.8 um2    2,218.3 um2
SLVT share                           1.9%                         1.6%
==================================== ============= ============== =============

The overflow counts at 0.35 and 0.45 come from global routes of the placed
top with the layer adjustment raised from the platform's 0.25, as a measure
of margin. They were probes run by hand, as were the placement probes above,
and are not part of the flow. Blank cells were not measured. The tightest
gcell of run 2 is at (43.3, 12.5) um, at the mouth of slice 0's south pins,
and M7 carries 0.6%.

The worst endpoints at the slow corner after detailed placement::

    0.118    1     fr_cmd_ready[5]                               u_slice5/fr_cmd_ready
    0.122    12    u_event_collector.count[1]$_SDFF_PP0_         u_host_bridge.rsp_rdata_q[3]$_DFFE_PP_/D
    0.147    5     u_host_pipe.gen_stage[4].rst_q$_DFF_P_        pkt_cwreq_ready[4]
    -0.146   11    test_mode                                     s_axi_wready
    -0.082   10    test_mode                                     pkt_desc_ready[0]

All 14 failing endpoints start at ``test_mode``, and no functional one
fails. The flow's SDC times ``test_mode`` and ``scan_en`` at the functional
period, and ``test_mode`` runs from the middle of the south edge to the AXI
outputs at the west edge through 11 gates. Sign-off holds both by case
analysis. The worst functional endpoints are the command-ready inputs, which
go from the port straight to the slice pin and are set by the port budget,
and then the event collector's count into the bridge's read data (12 gates).

A second run from the same inputs gave the same figures. ``make
check-floorplan-top`` passes: keep-outs, taps (600 row pieces, every point
within 20 um of a tap), orientation, pin sides, layers, channels (widest
9.936 um), SLVT share and chains. The pictures are
``nightjar_oam_place.png`` and ``nightjar_oam_west.png`` (the west end, with
``nightjar_oam_west_01.png`` from run 1's DEF by the same script).

What failed or was not checked
------------------------------

* Setup slack is negative from the two test inputs only, as in run 1.
  Whether the flow should time them at the functional period belongs to the
  constraints.
* The region's lane and the strip below the column are the only room for
  repair buffers of the column's nets. Buffers from later repair and the
  clock tree join no group, so the legalizer may move them far. Not yet seen,
  since neither has run.
* The region's cell list rests on instance names of the synthesized netlist
  (``u_host_regs.*`` and the rest). The script stops if one of them matches
  no cell, but a module added to the column later must be added to the list
  by hand.
* Hold is not judged before the clock tree. No detailed routing was run.
* The static IR probe of run 1 was not repeated on the shorter block.
* The aspect ratio of 5.05:1 is below the requirement's "about 6:1", which
  follows from the smaller slice.
