Top placement, run 1
====================

The first placement of ``nightjar_oam`` with the eight slices as hardened
blocks, from the synthesized top netlist (3,547 flops) and the abstract and
timing views of slice run 1 (``make abstract-slice place-top``, six threads,
about 40 s). The slice views come from detailed placement, so the top's
figures are estimates until the slice is routed.

Outline
-------

``flow/nightjar_oam/outline.py`` takes the slice's size from its abstract
(108.000 x 148.500 um) and adds the margins of the plan, each rounded to the
0.432 um grid on which the slices' M5 pins meet the top's tracks:

=========================== =========
Item                        um
=========================== =========
West column                 25.056
Eight slices                864.000
Seven channels of 9.936     69.552
East margin                 2.160
Width                       960.768
South strip                 12.960
Slice                       148.500
North rows                  2.700
Height                      164.160
=========================== =========

The block is 960.8 x 164.2 um (5.85:1). The slices stand at
x = 25.056 + 117.936 s, y = 12.96, all in R0.

Results
-------

From the logs and reports of the run::

    Pins aligned with slice pins: 1144
    Scan chain 32 (clk):  1408 flops, ...
    Scan chain 33 (clk):  1407 flops, ...
    Scan chain 34 (axi_clk):   600 flops, ...
    Scan chain 35 (alarm_clk):   132 flops, ...
    Timing at 3_3_place_gp (slow):
    worst slack max -146.352
    tns max -1022.700
    worst slack of functional paths 0.097 ns

======================================= ================= =================
Figure                                  Global placement  Detailed placement
======================================= ================= =================
Worst setup slack, slow corner          -0.146 ns         -0.170 ns
Total negative slack                    -1.023 ns         -1.361 ns
Worst slack without scan_en, test_mode  +0.097 ns         +0.099 ns
Placement overflow                      0.0984            (legal)
Cell area                               2,242.7 um2       2,243.3 um2
SLVT share                                                1.9%
======================================= ================= =================

Every failing endpoint starts at ``scan_en`` or ``test_mode``. The flow's SDC
times both at the functional period with a 222 ps input budget, and they
cross half the block: ``test_mode`` from the middle of the south edge to the
AXI ready outputs at the west edge (-0.146 ns, 12 gates), and ``scan_en`` to
``u_slice7/scan_en`` (-0.119 ns). Sign-off holds both by case analysis in
either mode, so these paths are never judged there. The worst functional
endpoint is ``scan_out[33]`` from the last pipeline stage (+0.097 ns), then
``u_event_collector.count`` (+0.110 ns, 17 gates).

A global route probe found 386 overflowing edges on M2, M4 and M6, all in the
south strip below slice 0, where the host and alarm pipelines leave the west
column. The tightest spot is at (94, 8) um, at 104%. M7 over the slices is
0.3% used.

What failed or was not checked
------------------------------

* Setup slack is negative from the two test inputs only, as above. Whether the
  flow should time them at the functional period belongs to the constraints.
* Hold is not judged before the clock tree.
* The top's grid (M7 straps at 5.4 um over every slice, M8 at 10.8 um and M9
  straps of 3.2 um at 25 um) connects (``PSM-0040`` on both nets). A static
  IR probe on the placed top, with each slice taken as 32 mW (2 W/mm2 over its
  outline) and 16 um feeds 50 um apart on every rail's M9 straps, read a worst
  drop of 0.78% on VDD and 0.76% on VSS against the top's share of 2.5%. The
  probe used the flow's layer resistances (M8 and M9 from the extraction
  rules), not sign-off's, and a power figure that no slice run has measured
  yet, so it is an estimate. It is not part of the flow.
* ``make check-floorplan-top`` passes: keep-outs, orientation, pin sides,
  layers, channels (widest 9.936 um), SLVT share and chains.
