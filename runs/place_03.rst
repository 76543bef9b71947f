Placement of both levels, run 3
===============================

Run 3 places both levels again after the RTL's timing fixes (commit
f47113b: the command queue as a ring, the slice's reset inputs registered,
registered memory-port selects, byte-wise counter adds, the top's aging
timers and event flags) and the flow SDC's treatment of the test inputs
(``test_mode`` at its functional value, ``scan_en`` given the whole period
in the flow only). It ran as ``make synth-slice place-slice check-floorplan
abstract-slice synth-top place-top check-floorplan-top`` with four
synthesis and six layout threads, in 1.5 minutes, then ``make
congestion-slice congestion-top``.

================ ============ ============ ============
Figure           Slice run 2  Slice run 3  Top run 3
================ ============ ============ ============
Synthesis cells  6,697        6,667        10,094
Utilization      52.01%       51.84%       (slices)
WNS, slow (ns)   +0.103       +0.120       +0.079
TNS (ns)         0            0            0
Overflow (GRT)   0            0            0
Tightest gcell   93%          99%          93%
================ ============ ============ ============

The top's run 2 read -0.146 ns, all of it on paths from ``test_mode`` to the
AXI ready outputs and from ``scan_en`` across the strip; with the test
inputs treated as above its worst functional slack moved from +0.118 ns to
+0.079 ns, because the slices' new views are in. Its worst paths now are
the budget paths from ``fr_cmd_ready`` straight into each slice's pin and
the event collector's hold register::

    slack    depth startpoint                        endpoint
    0.079    1     fr_cmd_ready[3]                   u_slice3/fr_cmd_ready
    0.129    16    u_host_pipe.gen_stage[0].init_q   u_event_collector.hold[36]/D
    0.168    1     u_slice6                          pkt_desc_ready[6]

The slice's worst path is ``fr_cmd_ready`` into the command queue's output
register (+0.120 ns, 9 levels), where it was -0.087 ns with ideal clocks
before the ring queue. Both levels are inside the target of 5% of the
period (no worse than -0.056 ns) with scan flops, clock gates, 5% derates
and 33 ps uncertainty in. Memory paths rest on the typical-only SRAM view
and are estimates.

The slice's utilization moved to 51.84%, within the check's one point,
because the new netlist is 30 cells smaller while the core width steps by
0.432 um, so the rederived outline is the same as in run 2.
Not checked in this run: hold (no clock tree yet), detailed routing, and
sign-off's own timing. The top reads the slice through its placed
abstract, so the top's figures are estimates until the slice is routed.
