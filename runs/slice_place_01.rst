Slice placement, run 1
======================

The first placement of ``oam_slice`` at full size, from the synthesized netlist
of the slice RTL (6,697 standard cells, 1,652 of them flops, and 16
fakeram7_256x32 macros), through the floorplan, scan swap, chain stitch, global
placement, repair and detailed placement (``make place-slice``, six threads,
about 40 s).

Outline
-------

The outline is derived by ``flow/oam_slice/outline.py`` from the netlist, with
the core height fixed at 542 rows (146.34 um) and a 1.08 um margin on every
side:

======================================= ============
Item                                    Area (um2)
======================================= ============
Standard cells                          974.3
Scan flops over plain flops             120.4
Taps and end caps (estimate)            110.4
Macros, 16 x 351.1                      5,617.9
Total                                   6,823.1
Core at 52% (6,823.1 / 0.52 / 146.34)   89.7 um wide
======================================= ============

An 89.7 um core does not hold the macros: six columns of 8.36 um and three
channels of 18.5 um need 105.7 um, and a narrower channel leaves rows under
14 um beside the macros, which get no taps. The macros therefore bind the
width. The core is 105.84 x 146.34 um, the die 108.00 x 148.50 um, and the
channels 18.56 um.

Results
-------

From the logs and reports of the run::

    Utilization at start: 43.95% (cells and taps 1189.1 um2, macros 5617.9 um2, core 15488.6 um2)
    [INFO TAP-0004] Inserted 2984 endcaps.
    [INFO TAP-0005] Inserted 250 tapcells.
    Scan flop swap: 1652 flops now scan flops, SE on scan_en
    Scan chain  0 (clk):   413 flops, ...
    Timing at 3_3_place_gp (slow):
    worst slack max 80.292
    tns max 0.000

======================================= ================= =================
Figure                                  Global placement  Detailed placement
======================================= ================= =================
Worst setup slack, slow corner          +0.080 ns         +0.088 ns
Total negative slack                    0                 0
Placement overflow                      0.0999            (legal)
Cells (with taps and buffers)           10,922            10,938
Cell area                               1,169.9 um2       1,172.4 um2
SLVT share                                                2.8%
======================================= ================= =================

The worst paths run into the memories' write data: from the slot counter
(``u_slot.slot[3]``) to ``u_tx_state`` ``wd_in`` through 20 gates, and from
``u_ingress.count_inc[42]`` to the write data of counter 3 through 21. They
meet the clock with 80 ps to spare, but their depth is the first place to look
if the clock tree or the hold buffers take that margin.

A global route of the placed slice, run as a probe and not part of the flow,
found no overflow. M3 is the busiest layer at 15.8%, and the tightest spot is
at (72, 62) um, the mouth of the east channel beside ``rx_state``, at 92% of
what detailed routing can fill.

What failed or was not checked
------------------------------

* Utilization at start is 43.95%, against the target of 52% within one point.
  ``make check-floorplan`` fails on it. The target assumes about 25,000 cells
  a slice, and the slice has 6,697. Keep-outs, orientation, pin sides, layers,
  SLVT share and chains pass.
* Hold is not judged before the clock tree.
* The memory's timing view is typical only, so paths through the macros are
  estimates.
* A second run from the same netlist gave byte-identical DEFs after global and
  detailed placement.
