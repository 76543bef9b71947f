Nightjar-OAM design review
==========================

Before design work began, the plan was reviewed by reviewers who had no
part in it and were given the requirements, the plan and the draft limits.
They worked concrete cases through it by reading and arithmetic,
recomputed its budgets, and reported only faults that they could show
with a failing case. Nothing was run in that review. A second review added
six cases (S-1 to S-6), whose outcomes now stand in the interface
specification. The plan and the specification were changed as the table
says.

The last column names the testbench run (``+test=NAME``), the flow run or
the check that covers each case. All twelve testbench runs pass on the RTL
of commit f47113b, in the simulator and in the sign-off command's bench
check. The placement runs are recorded in ``runs/``. Rows that name the
sign-off command's ir, slack or clocks checks are still to be shown, since
no level has been routed, and "open" marks a case that has no test yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A circuit enters LOPS (``rx_state`` written in s2), then a
       control-word request for it arrives. The egress path read only
       ``tx_state``, which held no LOPS bit, and no ``rx_state`` slot was
       free, so R stayed 0 for the whole outage. The circuit enable was in
       ``tx_state`` too, so the scan could not skip unused circuits and
       would have driven them into LOPS.
     - serious
     - The egress path reads ``rx_state`` in s1, and host reads keep s4.
       The enable moved to ``rx_state``. The response leaves 5 edges after
       its request, and R shows LOPS as written by earlier frames.
     - ``lops`` (entry by a gap), ``aging`` (entry by silence), R checked
       in the control words of both. The pipeline model has the egress
       client.
   * - DR-2
     - A circuit goes silent and the scan puts it into LOPS. Commands were
       sent only per descriptor, and none arrives, so the framer never
       plays AIS during the outage.
     - serious
     - A LOPS entry or exit found by the scan queues a command with
       ``scan = 1``. The queue takes up to two commands a frame, admission
       keeps room for both sources, and a visit that finds no room is
       retried in the next frame.
     - ``aging`` (one circuit silent, with ``fr_cmd_ready`` high and
       then low at the moment of entry, then a whole slice silent)
   * - DR-3
     - A descriptor accepted just after the ingress read slot waited a
       frame and got its command 9 or 10 edges after the transfer. Packets
       arrive every 6.05 cycles, so every phase occurs.
     - serious
     - Both readies are high for one admission cycle a frame, just before
       the read slot, and ``pkt_desc_ready`` only while the command queue
       has room. Latency counts from the transfer, 4 edges, or 5 behind a
       scan command.
     - ``workload``, with random gaps of 6 and 7 cycles, reports
       ``cmd_latency_max_cycles`` and the longest wait for ready
   * - DR-4
     - One port fails and its 512 circuits enter LOPS within one scan pass
       (3.4 us), while the host pops about one event per AXI read. A flop
       FIFO deep enough would be half a slice, and the plan said neither
       stall nor drop.
     - serious
     - An 8-entry FIFO with a 512-bit changed vector beside it. The FIFO
       never stalls the slice. An event that finds it full only sets its
       circuit's bit, ``IRQ_STATUS.overflow`` is the OR of all bits, and
       the host reads 16 clear-on-read summary words a slice.
     - ``overflow`` (one slice and then every slice silenced, slow pops,
       every change seen by event or summary bit, admission still one a
       frame)
   * - DR-5
     - With one aging period for all circuits, a 250 us tick lets a
       circuit that sends every 1 ms count 2 or 3 missing packets with
       nothing lost, and it flaps. A 1 ms tick makes a silent 250 us
       circuit wait four times its programmed run.
     - serious
     - Each of the 8 profiles has its own aging period. A scan visit counts
       a missing packet only in a pass in which the circuit's profile
       ticked. The specification states how scan counts and gaps combine
       (see S-1).
     - ``aging`` (two profiles with intervals 4:1 apart, scaled down,
       lossless traffic gives no entry, silence gives entry after exactly
       the programmed run)
   * - DR-6
     - Both Gray pointers of the alarm FIFO are at 3 and ``alarm_rst_n``
       alone sets the write pointer to 0. The read side sees 5 entries and
       replays old updates, so an alarm that has cleared is set again. A
       reset of the other side changes several Gray bits at one edge.
     - serious
     - A reset of either side holds both halves in reset through cross
       synchronizers, and both are released together. The minimum length
       of ``rst_n`` covers four ``alarm_clk`` cycles.
     - ``reset_alarm`` (each reset alone at its minimum length, with 0, 1,
       3 and 4 entries and in each ``clk`` cycle of a pointer transfer, no
       update applied twice), ``reset_core``, sign-off crossings check of
       nightjar_oam
   * - DR-7
     - The framer reported LOS on 300 circuits long ago and sends only
       changes. ``rst_n`` alone clears ``tx_state``, so their control
       words carry L = 0 until each alarm clears and comes back. Updates
       that arrive during initialization are lost as well.
     - serious
     - The framer repeats every circuit's status in a continuous scan at a
       bounded rate (the interface specification, section Framer alarm
       update), so a lost or reset status is repaired within one framer
       scan after the block is ready again.
     - ``reset_core`` (standing alarms, ``rst_n`` alone, then control-word
       requests, L and M right within one scan), ``reset_all`` (the same at
       the peak update rate)
   * - DR-8
     - ``rst_n`` during an AXI read of slice 7 drops the request, and the
       AXI side, not in reset, never raises RVALID. A control-word request
       accepted at edge E is lost by a reset at E + 2. The slices' profile
       copies reset while the host registers keep the programmed values.
       ``axi_rst_n`` during a clear-on-read loses a value already cleared.
     - serious
     - While the core is in reset or initialization the AXI side holds
       AWREADY and ARREADY low for core addresses and answers accepted
       ones with SLVERR. The profiles are loaded again before the slices
       leave initialization. The packet processor resets its request
       tracking with ``rst_n`` (integration notes). The clear-on-read loss
       is stated in the specification.
     - ``reset_core``, ``reset_axi``, ``reset_all`` (each reset in each
       cycle of the AXI and control-word round trips, every accepted AXI
       request answered within the specification's bound, LOPS after
       ``rst_n`` following the programmed profile)
   * - DR-9
     - ``rst_n`` falls 150 ps before an edge while a command is loaded.
       The synchronizer's clear reaches the flops over about 100 ps, so
       ``fr_cmd_valid`` can leave high with some circuit bits cleared, and
       a descriptor transfer completes into a register being reset.
     - serious
     - Three-flop synchronizers with no asynchronous clear, so the reset
       is a timed path. Every valid and ready is forced low from the second
       stage, one cycle before the logic resets. Every flop, the
       synchronizers included, is a scan flop.
     - ``reset_core``, ``reset_axi``, ``reset_alarm``, ``reset_all`` (each
       reset dropped at random points within a cycle), four-state reset
       simulation
   * - DR-10
     - 16 macros at 1.5 mW over 0.0166 mm2 is 1.45 W/mm2 before the logic
       and about 2 W/mm2 with it. With one source point per feed 50 um
       apart, the top alone drops 2.4% to 3.5%, while its share was 2%
       and the slice's drop is about 0.2%.
     - serious
     - The limits give 0.5% to the slice and 2.5% to the top. Feeds are
       16 um wide connections on the M9 straps, modelled as points along
       them. M7 straps over every slice, wide M8 and M9 straps.
     - sign-off ir check of oam_slice and of nightjar_oam. The top's grid
       analysis on its first floorplan, with each slice at its measured
       power, is open.
   * - DR-11
     - 64 alarm updates on 64 consecutive ``alarm_clk`` cycles outrun a
       drain of one a frame. With host writes taking the s3 and s5 pair of
       ``tx_state`` every other frame, a slice absorbs only one update in
       12 cycles.
     - serious
     - The specification states the framer's rate and its continuous
       repeat. The crossing drains one update per ``clk`` cycle, and
       updates go ahead of host writes in ``tx_state``, with a two-entry
       hold per slice. An update beyond the rate is dropped and counted,
       and the next framer scan repairs it.
     - ``alarm`` (updates on consecutive cycles for one slice, the drop
       count, then control words right after one more scan)
   * - M-1
     - Host reads in s1 and s4 fall between a read and its write.
     - minor
     - The host port serves one request at a time and acknowledges a write
       after its write slot. The specification states what a read sees.
     - ``host`` (a host read and a host write to the circuit that the
       ingress path is updating), pipeline model
   * - M-2
     - The ``rx_state`` fields leave only 7 bits for the run count.
     - minor
     - Gaps add with saturation at 127, runs above 127 are refused by the
       registers, and comparisons are greater-or-equal.
     - ``lops`` (a threshold lowered in mid-run), ``host`` (refused
       values)
   * - M-3
     - The kit's model of the 256x32 macro ORs the write data and drives X
       after a cycle with the chip enable low.
     - minor
     - The project writes a model of the macro and keeps the X.
     - Every testbench run uses that model. A check of the model itself
       is open.
   * - M-4
     - Synchronizer stages that are scan flops can be stitched out of
       order.
     - minor
     - Each synchronizer's stages are stitched in order, and no chain ends
       on a first stage.
     - scan shift simulation of nightjar_oam, sign-off crossings check of
       nightjar_oam
   * - M-5
     - Clock gates with their test enable on ``test_mode`` leave their
       enable logic untested.
     - minor
     - The test enable is ``scan_en`` (see S-6). The flow's constraints
       leave ``scan_en`` and ``test_mode`` free, so shift hold is
       repaired.
     - sign-off timing check of both levels in mode ``shift``
   * - M-6
     - ``axi_clk`` as a clock generated from ``clk`` would be 20 ns in
       shift.
     - minor
     - The shift constraints create it as a separate 10 ns clock, and
       the integration notes say the chip bypasses the divider in test.
     - sign-off timing check of nightjar_oam in mode ``shift``
   * - M-7
     - The bridge cannot tell from the release of a reset which ``clk``
       edge is aligned with an ``axi_clk`` edge.
     - minor
     - It samples an ``axi_clk`` toggle flop on ``clk``.
     - ``host``, ``reset_axi`` (access in the first cycle after the
       reset)
   * - M-8
     - A host clear crossing into ``alarm_clk`` as a 2.2 ns pulse can be
       missed.
     - minor
     - No clear crosses. The drop count stays in the alarm domain and is
       read through a synchronized Gray count.
     - ``alarm``, ``reset_alarm``, sign-off crossings check of
       nightjar_oam
   * - M-9
     - A scan pass takes at least 3,072 cycles, so a shorter aging period
       would tick more often than a pass can count.
     - minor
     - Aging periods below 3,072 cycles are refused, and ticks stay
       pending while the scan is held.
     - ``host`` (refused values), ``aging``
   * - M-10
     - One stray sequence number far ahead would make every following
       packet look late.
     - minor
     - The specification defines the window, the resynchronization rule and
       the wrap.
     - ``sequence`` (a stray number followed by in-order traffic)
   * - M-11
     - SRAM chip enables toggle with scan data while shifting.
     - minor
     - ``test_mode`` holds the chip enables off. The plan, section Scan,
       states the capture coverage lost around the bank select.
     - open
   * - M-12
     - The cell limits are twice the requirement's estimates (50,000 and
       28,000).
     - minor
     - No change. The limit is a ceiling against runaway synthesis, since
       synthesis settings alone move the count by half. The sizing is set
       from trial synthesis to come nearest 25,000 a slice, and the count
       is reported against the requirement's estimate.
     - synthesis run of oam_slice and of nightjar_oam
   * - M-13
     - 18 um channels lose their outer 2 um to the macro halos, which can
       leave rows beside the macros too far from a tap.
     - minor
     - Taps are placed by script and the tap distance is checked beside
       the macros.
     - placement run of oam_slice, floorplan check of oam_slice
   * - M-14
     - About 344 macro input nets a slice need hold buffers (some 1,700
       cells), and the kit's separate macro tree clocks the macros early.
     - minor
     - The macros' clock pins hang on the register tree, and the hold
       buffers are counted in the slice's size.
     - clock tree run of oam_slice
   * - M-15
     - At N = 8 a slice has 20 macros, a seventh column and a longer
       outline.
     - minor
     - The floorplan and the bank map follow N (the plan, section
       Floorplan).
     - open (no floorplan run at an N other than 6)
   * - M-16
     - SLVT share, utilization and channel widths are not measured by the
       sign-off command.
     - minor
     - A target check of the project measures them.
     - target check of oam_slice and of nightjar_oam
   * - M-17
     - The number of wires in the south strip was not written down.
     - minor
     - Events and profiles travel through the pipes, and the plan, section
       Floorplan, counts the wires at the west end.
     - global routing run of nightjar_oam
   * - M-18
     - Slack on the memory paths rests on a typical-only model of the
       macro.
     - minor
     - Those slacks are marked as estimates. No better fix is possible,
       because the kit has no slow or fast view of the macro.
     - sign-off timing check of oam_slice
   * - S-1
     - The aging scan counts a silent circuit's missing packets, and the
       gap of the next packet counts the same packets again, so LOPS is
       entered early.
     - serious
     - The gap and the scan's count are compared (the larger against the
       entry run), never added, and the arriving packet clears the run.
     - ``lops``, ``aging``, and the reference model's test
   * - S-2
     - A framer stall closed admission for control-word requests too, so
       egress stopped with the framer.
     - serious
     - ``pkt_cwreq_ready`` depends only on its admission cycle and on
       reset and initialization.
     - ``defects`` (``fr_cmd_ready`` held low with control-word requests
       flowing)
   * - S-3
     - A change that arrives while the host is serving an overflow is left
       without an interrupt.
     - serious
     - The overflow interrupt is the OR of every changed bit, and a bit
       that is set while its word is read stays set.
     - ``overflow``
   * - S-4
     - After an AXI reset of minimum length, the response of an old read
       could answer a new read.
     - serious
     - The core side of the bridge completes and discards the access in
       flight, and core addresses are not accepted until it is idle.
     - ``reset_axi``
   * - S-5
     - Ready was released one cycle before the logic left reset.
     - serious
     - Valid and ready outputs are forced low while the second or the
       third synchronizer stage is low.
     - ``reset_core``, ``reset_axi``, ``reset_all``
   * - S-6
     - Clock gates had two different test enables.
     - minor
     - ``scan_en`` is the test enable of every clock gate.
     - the clock-gate bench (a disabled gate stays closed in capture
       with ``test_mode`` high and ``scan_en`` low, and the check fails
       when the test enable is wired to ``test_mode``)
