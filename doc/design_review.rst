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

The last column names what covers each case: a testbench run
(``+test=NAME``), a check of the sign-off command, one of the project's
own checks by its make target, or a run record in ``runs/``. Both levels
were routed and signed off whole in the first full pass (route_01) and
again after closure (route_02): every sign-off check named below passed in
the closure's whole runs (the slice at commit dd2e57c, the top at commit
bbbed0a), which also gave the sign-off figures quoted unless a row names
another run. In the same runs the twelve testbench runs passed at both
levels, on the RTL in the bench check and on the synthesized and final
netlists in the gate simulation check. The top was laid out again with a
stronger grid for the release and its whole run (release_01, commit
c549db3) passed every check again.
``make signoff`` on a clean checkout of commit 174e555 (release 1.0)
repeated both whole runs and ran the own checks, and every step passed. The Murphi models
named below were run with ``make model``, as the protocol models document
gives under Results. "Open" marks a case, or the part of one, that no test
or run covers yet.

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
     - ``lops`` (entry by a gap) and ``aging`` (entry by silence). The
       scoreboard checks R of every control word against the LOPS state, and
       the agent checks that each response comes exactly 5 edges after its
       request. ``defects`` counts R in three words after a gap entry and in
       two after a scan entry. Every run fails on a scan command for a circuit
       that is not enabled. The slot-table pipeline model checks that R sees
       the LOPS updates of earlier frames.
   * - DR-2
     - A circuit goes silent and the scan puts it into LOPS. Commands were
       sent only per descriptor, and none arrives, so the framer never
       plays AIS during the outage.
     - serious
     - A LOPS entry or exit found by the scan queues a command with
       ``scan = 1``. The queue takes up to two commands a frame, admission
       keeps room for both sources, and a visit that finds no room is
       retried in the next frame.
     - ``aging`` (scan entries with ``fr_cmd_ready`` high), ``defects``
       (``fr_cmd_ready`` low at the moment of entry, with the command held on
       ``fr_cmd_data``, and the command queues of all eight slices full when
       circuits 170 and 341 enter), ``overflow`` (all 512 circuits of slice 0
       silent). Every scan command is checked against the ticked passes, and an
       entry that is overdue fails the run.
   * - DR-3
     - A descriptor accepted just after the ingress read slot waited a
       frame and got its command 9 or 10 edges after the transfer. Packets
       arrive every 6.05 cycles, so every phase occurs.
     - serious
     - Both readies are high for one admission cycle a frame, just before
       the read slot, and ``pkt_desc_ready`` only while the command queue
       has room. Latency counts from the transfer, 4 edges.
     - ``workload`` (150 offers a slice with random gaps of 6 and 7 cycles,
       then 120 back to back) reports ``cmd_latency_max_cycles`` 4 and
       ``ready_wait_max_cycles`` 5 (route_02). In every run a command
       must come at edge 4, or 5 behind a scan command, while ``fr_cmd_ready``
       is high, and a ready that is high twice in one frame fails.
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
     - ``overflow`` (all 512 circuits of slice 0 and eight in each other slice
       silenced while the host pops one event every 300 cycles). Every change
       must reach the host by event or summary bit, and all 512 scan entries
       must still come in time with the FIFO full.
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
     - ``aging`` (profiles 1 and 2 with aging periods of 3,072 and 12,288
       cycles, 4:1 apart and scaled down). Lossless traffic at each profile's
       interval gives no entry. After silence the run count must climb one step
       per ticked pass, and LOPS is entered after exactly the programmed run.
   * - DR-6
     - Both Gray pointers of the alarm FIFO are at 3 and ``alarm_rst_n``
       alone sets the write pointer to 0. The read side sees 5 entries and
       replays old updates, so an alarm that has cleared is set again. A
       reset of the other side changes several Gray bits at one edge.
     - serious
     - A reset of either side holds both halves in reset through cross
       synchronizers, and both are released together. The minimum length
       of ``rst_n`` covers four ``alarm_clk`` cycles.
     - ``reset_alarm`` (twelve trials, ``alarm_rst_n`` alone in eight and
       ``rst_n`` alone in four, each at its minimum of 12.9 ns, with 0, 1, 3 or
       4 updates in the crossing). Every TX status read after the reset must be
       one that the framer's recent updates allow, and the next framer scan
       must repair all of them. The sign-off crossings check of nightjar_oam
       (route_02) sees the synchronizers of the Gray pointers and of the
       reset handshake, and leaves Gray coding to the bench. A reset in each
       ``clk`` cycle of a pointer transfer is open, since the runs drop it at
       random points.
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
     - ``reset_core`` (twelve standing alarms, ``rst_n`` alone six times),
       ``alarm`` (standing alarms across a core reset, then updates at the
       framer's full rate through each of the three resets). Once one whole
       framer scan has passed after a reset, a control word for each of those
       circuits must carry the L and M of the framer's status.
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
     - ``reset_core`` (``rst_n`` 0 to 3, 8 to 11 and 16 to 19 cycles into an RX
       write or a counter read of slice 7, and a programmed entry run of 3
       still in force after every reset), ``reset_axi`` (``axi_rst_n`` 0 to 21
       cycles into eight reads and writes), ``reset_all`` (all three resets
       overlapping in random order, and an AXI reset that outlasts the core's
       initialization). Every accepted AXI request must be answered within 200
       ``axi_clk`` cycles, and no core address may be accepted from 16 cycles
       after ``rst_n`` falls. The reset points are a sample, not every cycle of
       the round trips. The control word lost at E + 2 rests on the packet
       processor's reset (integration notes), which no run of the block can
       show.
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
     - ``reset_core``, ``reset_axi``, ``reset_alarm`` and ``reset_all`` drop
       each reset at a random point within a cycle, and every valid and ready
       output must stay low while its reset holds it. The four-state reset
       simulation (``make check-xstate``, on the RTL and with
       ``XCHECK_LEVEL=gates`` on the final netlists) passed in ``make signoff``
       at 8eee37e. The paths from the synchronizers are timed in the sign-off
       slack check of both levels (route_02). Every flop is a scan flop
       on a chain in the floorplan check of both levels, and the scan flush
       shifts all 16,394 flops of the final netlists (both in ``make signoff``
       at 8eee37e).
   * - DR-10
     - 16 macros at 1.5 mW over 0.0166 mm2 is 1.45 W/mm2 before the logic
       and about 2 W/mm2 with it. With one source point per feed 50 um
       apart, the top alone drops 2.4% to 3.5%, while its share was 2%
       and the slice's drop is about 0.2%.
     - serious
     - The limits give 0.5% to the slice and 2.5% to the top. Feeds are
       16 um wide connections on the M9 straps, modelled as points along
       them. M7 straps over every slice, M8 and M9 at the deck's maximum
       width of 2 um, M9 on an 8 um pitch so that each connection covers
       two straps of its net.
     - Sign-off ir check of oam_slice (route_02, dd2e57c) and of
       nightjar_oam with the feed points of ``scripts/power_sources.py``
       (release_01, c549db3): 0.167% and 2.005% against 0.5% and 2.5%.
       The first M9 grid (3.2 um at 25 um) read 2.73% with the same feed.
       Both figures are estimates, since the memory's power comes from its
       typical-only view. The top's run takes each slice at the power of
       the slice's own run (a note of its power check). ``make
       check-ir-split`` reads both drops from the sign-off reports.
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
     - ``alarm`` (64 updates to slice 3 on consecutive ``alarm_clk`` cycles).
       The rise of ``ALARM_DROPS`` may not exceed the updates lost,
       ``SLICE_STATUS.alarm_hold_overflow`` must be set exactly when the slice
       dropped some, and after one more framer scan the control words of the 64
       circuits must carry the right L and M. ``host`` (a host write of TX
       against a framer update of the same circuit, both kept).
   * - M-1
     - Host reads in s1 and s4 fall between a read and its write.
     - minor
     - The host port serves one request at a time and acknowledges a write
       after its write slot. The specification states what a read sees.
     - ``host`` (host reads and writes of circuits that packets, control words
       and framer updates are using), slot-table pipeline model
   * - M-2
     - The ``rx_state`` fields leave only 7 bits for the run count.
     - minor
     - Gaps add with saturation at 127, runs above 127 are refused by the
       registers, and comparisons are greater-or-equal.
     - ``lops`` (refused PROFILE values, thresholds lowered in mid-run). The
       saturation at 127 can't be reached and is excluded from coverage
       (coverage_01).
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
     - Scan chains item of the floorplan check of both levels (stages in order
       and no chain ending on a first stage, on the placed netlists) and the
       scan flush of the final netlists, both in ``make signoff`` at 8eee37e.
       The sign-off crossings check does not search mode ``shift``.
   * - M-5
     - Clock gates with their test enable on ``test_mode`` leave their
       enable logic untested.
     - minor
     - The test enable is ``scan_en`` (see S-6). The flow's constraints
       leave ``scan_en`` and ``test_mode`` free, so shift hold is
       repaired.
     - Sign-off slack check of both levels in mode ``shift`` at every corner
       (route_02)
   * - M-6
     - ``axi_clk`` as a clock generated from ``clk`` would be 20 ns in
       shift.
     - minor
     - The shift constraints create it as a separate 10 ns clock, and
       the integration notes say the chip bypasses the divider in test.
     - Sign-off slack and clocks checks of nightjar_oam in mode ``shift``
       (route_02)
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
     - ``alarm`` (``ALARM_DROPS`` read against the drops), ``reset_alarm``, and
       the sign-off crossings check of nightjar_oam (route_02), which
       sees the drop count's synchronizer and leaves its Gray coding to the
       bench
   * - M-9
     - A scan pass takes at least 3,072 cycles, so a shorter aging period
       would tick more often than a pass can count.
     - minor
     - Aging periods below 3,072 cycles are refused, and ticks stay
       pending while the scan is held.
     - ``lops`` (AGING writes of 1 and 3,071 refused, 3,072 taken), ``aging``.
       ``defects`` holds the scan for longer than an aging period, but the
       bench widens its bounds over a hold, so a tick lost there need not fail.
       Ticks pending while the scan is held are open.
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
     - open (no run checks the chip enables in shift)
   * - M-12
     - The cell limits are twice the requirement's estimates (50,000 and
       28,000).
     - minor
     - The limit is a ceiling against runaway synthesis, since synthesis
       settings alone move the count by half. After the first full pass
       the slice's limit was corrected to twice its measured 6,700 cells
       (13,400), and the top's stays at 28,000.
     - Sign-off size check of both levels (route_02, 6,651 and 10,081
       cells from synthesis), synthesis record synth_01
   * - M-13
     - 18 um channels lose their outer 2 um to the macro halos, which can
       leave rows beside the macros too far from a tap.
     - minor
     - Taps are placed by script and the tap distance is checked beside
       the macros.
     - slice_place_02 (section Halos and taps), taps item of the floorplan
       check of oam_slice (every row piece within 20.0 um of a tap, in
       ``make signoff`` at 8eee37e)
   * - M-14
     - About 344 macro input nets a slice need hold buffers (some 1,700
       cells), and the kit's separate macro tree clocks the macros early.
     - minor
     - The macros' clock pins hang on the register tree, and the hold
       buffers are counted in the slice's size.
     - route_01, section Clock trees. Each memory gets a BUFx8 of its own from
       the net of its nearest leaf buffer, so it sees the registers' insertion
       delay, and the 536 and 365 hold buffers are among the slice's 8,326
       routed cells.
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
     - ``make check-floorplan check-floorplan-top check-vt``, all passed in
       ``make signoff`` at 8eee37e
   * - M-17
     - The number of wires in the south strip was not written down.
     - minor
     - Events and profiles travel through the pipes, and the plan, section
       Floorplan, counts the wires at the west end.
     - top_place_02 (global routing with no overflow), route_01 (no router
       marker at the top)
   * - M-18
     - Slack on the memory paths rests on a typical-only model of the
       macro.
     - minor
     - Those slacks are marked as estimates. No better fix is possible,
       because the kit has no slow or fast view of the macro.
     - Sign-off slack check of oam_slice (route_02). The figures that
       rest on these paths are given as estimates.
   * - S-1
     - The aging scan counts a silent circuit's missing packets, and the
       gap of the next packet counts the same packets again, so LOPS is
       entered early.
     - serious
     - The gap and the scan's count are compared (the larger against the
       entry run), never added, and the arriving packet clears the run.
     - ``lops``, ``aging`` (packet 99, 100 to 104 lost and 105 on time, at
       entry runs of 8 and 6), the reference model's test with its variant that
       adds the counts and must fail (``make test``), and the ``add_gap``
       variant of the sequence model (``make model``)
   * - S-2
     - A framer stall closed admission for control-word requests too, so
       egress stopped with the framer.
     - serious
     - ``pkt_cwreq_ready`` depends only on its admission cycle and on
       reset and initialization.
     - ``defects`` (``fr_cmd_ready`` held low in slice 6 with 100 descriptors
       and 100 control-word requests offered). At least 95 requests must be
       taken in 600 cycles, and no descriptor may be admitted in the 300 cycles
       after the command queue has filled.
   * - S-3
     - A change that arrives while the host is serving an overflow is left
       without an interrupt.
     - serious
     - The overflow interrupt is the OR of every changed bit, and a bit
       that is set while its word is read stays set.
     - ``overflow`` (a change to summary word 0 while the host reads the later
       words keeps ``IRQ_STATUS.overflow`` and ``irq`` high until word 0 is
       read again). A set in the very cycle of its own word's read is shown
       only by the models, so it is open for the RTL.
   * - S-4
     - After an AXI reset of minimum length, the response of an old read
       could answer a new read.
     - serious
     - The core side of the bridge completes and discards the access in
       flight, and core addresses are not accepted until it is idle.
     - ``reset_axi`` (after each of eight AXI resets, the first read must
       return the RX word of its own address, not an old response)
   * - S-5
     - Ready was released one cycle before the logic left reset.
     - serious
     - Valid and ready outputs are forced low while the second or the
       third synchronizer stage is low.
     - ``reset_core``, ``reset_all`` (packets and control-word requests offered
       in the first cycle after the reset, each of which must get its command
       or response), with every valid and ready checked low while the reset
       holds them. ``reset_axi`` checks the AXI readies and valids the same
       way.
   * - S-6
     - Clock gates had two different test enables.
     - minor
     - ``scan_en`` is the test enable of every clock gate.
     - The clock-gate bench (``make unit``, part of ``make test``). A disabled
       gate stays closed in capture with ``test_mode`` high and ``scan_en``
       low, and a second run with the test enable wired to ``test_mode`` must
       fail.

Release 1.1
-----------

The functional ECO of release 1.1 changes the priority between framer
updates and the host, so the change got the same review by reading. The
reviewer was given the requirements, the revised interface specification
and the RTL change, and nothing else. Nothing was run in that review. The
findings R11-1 to R11-10 below were answered in the specification, and
the runs named were made on the patched RTL with the testbench of release
1.1 (``make eco-bench``, and the sign-off command's bench and gate
simulation checks in the ECO's whole run). Rows R11-2, R11-4 and R11-9
name runs that release 1.4 adds to that testbench, in ``make eco-bench``
at commit 2a5c045.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11-1
     - The bound of 80 ``axi_clk`` cycles on a slice access at any framer
       rate could not be recomputed, because the specification gave
       neither the slice's hold, the updates in flight below the crossing
       nor the rate at which the hold drains.
     - moderate
     - The specification gives the hold (two entries, one update a
       frame), the path below the crossing (10 cycles) and the sum, 117
       ``clk`` or 60 ``axi_clk`` cycles. It first gave 115 and 62, from an
       access entering the core 4 cycles after its acceptance instead of
       6 (R11-4).
     - ``alarm_burst_bound`` (3,000 updates at one per ``alarm_clk`` cycle
       to slice 5 with host reads and writes of slices 5, 0, 2, 4 and 6;
       longest slice access 56 ``axi_clk`` cycles) and ``alarm_rx_burst``
       (48). Both fail on release 1.0.
   * - R11-2
     - That no update is dropped at the framer's rate rested on a figure
       measured in the testbench.
     - moderate
     - The specification now argues it: updates leave the crossing at
       least 10 ``clk`` cycles apart, a slice's hold never holds two of
       them, and an access is answered within 40 cycles of entering the
       core, against the 64 that start the hold, so that its response
       rises by the 50th ``clk`` edge after its acceptance.
     - Every run that keeps the framer's rate reads ``ALARM_DROPS`` and
       every ``SLICE_STATUS.alarm_hold_overflow`` as 0 at its end.
       ``alarm_scan_slice`` runs the reviewer's case: two framer scans of
       the 512 circuits of slice 7 at one update every 4 ``alarm_clk``
       cycles, under back-to-back RX reads and TX writes of slice 7 close
       to the scanned circuit. Its longest slice access took 46 ``clk``
       edges against the 50, nothing was dropped, and it fails with
       updates 2 ``alarm_clk`` cycles apart (``make eco-bench-cases``).
   * - R11-3
     - After a burst, an update within the rate to another slice could be
       dropped while the crossing is still held, which the specification
       allowed only for updates that break the rate.
     - moderate
     - Any update may now be dropped from an update that breaks the rate
       until the host access then waiting is answered, and the framer's
       next scan repairs it.
     - ``alarm_burst_bound`` checks after the burst that the framer's scan
       repairs every stored status.
   * - R11-4
     - The window in which the crossing is held could not be seen at the
       ports, so ``ALARM_DROPS`` could not be predicted.
     - moderate
     - The specification gives the edges of the alarm path: the
       crossing's two entries, when an entry is passed on and freed, the
       hold from the 71st ``clk`` edge after the acceptance to the 2nd or
       3rd before the response, the slices' holds and the clear of
       ``SLICE_STATUS``. It derives a burst's drops from them, between
       the counts with each open choice taken at its earlier and at its
       later edge. Deriving it showed that an access enters the core 6
       cycles after its acceptance, not at most 4, so the hold begins at
       70 cycles rather than 68.
     - ``alarm_burst_bound`` replays the rules on its own burst and
       requires ``ALARM_DROPS`` between the two counts: 1,331 to 1,341
       derived and 1,341 read in ``make eco-bench``, and 1,310 to 1,316
       derived and 1,310 read in the sign-off's bench check, whose
       simulator draws other random values. Taking the hold from edge 71,
       or from edge 68 as the first derivation had it, fails, and so does
       a mutant that holds the crossing after 32 cycles (``make
       eco-bench-cases``, ``make eco-bench-mutants``).
   * - R11-5
     - The bound of 128 ``clk`` cycles from a framer update to its stored
       status did not hold for updates delayed behind a held crossing.
     - moderate
     - The bound is given while the framer keeps its rate.
     - The existing check in every run, which ``alarm_burst_bound`` no
       longer applies during its burst.
   * - R11-6
     - The bound of 16 ``clk`` edges on the first rise of the readies after
       ``axi_rst_n`` falls could not be derived.
     - moderate
     - The specification gives the path register by register. The first
       derivation took the level to fall at the first edge, and a probe of
       the bench showed it falls only after the AXI side's force begins, so
       the bound is edge 21 (slice 7). A mutant that let the level rise
       before the reload survived the bench, so the specification also
       gives the earliest rise of a slice that waited: edge 26 after the AXI
       side leaves reset.
     - ``reset_axi_init_end`` (``axi_rst_n`` falling in each cycle around the
       readies' first rise, in both ``axi_clk`` phases and at several reset
       lengths) reaches both bounds exactly, 21 and 26, and fails on that
       mutant (``make eco-bench-mutants``). ``reset_axi_late`` fails on
       release 1.0.
   * - R11-7
     - After a host reset of minimum length, a slice could raise its
       readies before the reload ended, and the 16-cycle bound on
       ``STATUS.core_ready`` then conflicted with the new table, because
       "reset in progress" was not defined.
     - moderate
     - A host interface reset is in progress until its reload has ended.
     - ``reset_axi_reload`` (a minimum-length reset falling in each of 48
       cycles after an earlier one, with accesses in the first cycle after
       it) and ``reset_axi_init_end``.
   * - R11-8
     - The table of accesses to one circuit had no row for a host read of
       ``RX`` meeting a framer update, and did not say that an update to one
       circuit delays an access to another.
     - moderate
     - Row added: the update goes first, for any circuit of the slice.
     - ``alarm_burst_bound`` (RX reads and TX writes of slice 5 during the
       burst, each within the bound of R11-1).
   * - R11-9
     - ``SLICE_STATUS.alarm_hold_overflow`` had no rule for a drop in the
       same cycle as its clear-on-read.
     - minor
     - The bit stays set, as the RTL of release 1.0 already does. The
       specification gives the edge of the read's clear, the (9 + s)th
       after its acceptance, and the edges at which a slice's hold drops,
       so that the ports can aim a drop at the read's cycle.
     - ``alarm_status_clear`` aims 96 short bursts, 12 into each slice, at
       the clear of a read, and checks 199 of its 200 reads against the
       replay. The other one turns on the order of coincident clock edges
       and is left unchecked. In ``make
       eco-bench`` every slice met both frame edges that its clear can
       reach, edges 0 and 2 after the admission cycle, 3 or 4 times each,
       with the clear at a shared edge of ``clk`` and ``axi_clk`` in the
       odd slices and between them in the even ones. It also had 1 to 3
       drops in the cycle before the clear at edges 1 and 5. Edge 4 would
       need updates at consecutive edges, which only a held crossing
       gives, and no run reaches it. A mutant in which the clear wins
       fails, and so do a clear taken an edge early or late and a run
       with one burst a slice (``make eco-bench-mutants``, ``make
       eco-bench-cases``).
   * - R11-10
     - "Accepted" and "response" were not defined for the bound, and the
       specification quoted a measured figure.
     - minor
     - Both are defined under Response bounds, and the figure went.
     - Wording only.
