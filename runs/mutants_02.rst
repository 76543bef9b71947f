Mutants, second round
=====================

The mutant check of the first full pass left four survivors at each level.
At the top they were bit 19 of counter 5 in slice 3 (#25), the TX write's
read outside slot 3 in slice 0 (#30), the slot timer that steps inside a
reset (#93) and the loader's ``cfg_loaded`` that ignores pending values
(#95). In the slice they were the same slot timer mutant (#3), the top bit
of the lost-packet counter's sum without a carry (#13), the inverted load
strobe of the profile copy (#18) and a host access that always waits for
framer updates (#106). The RTL is frozen, so every answer is a test, a
proof or a written reason. The draw is the command's and was not changed.

Each test was shown to fail with its mutant applied to a private copy of
the RTL, where a plusarg switches the mutant on, and to pass on the frozen
RTL with the same bench build flags as the sign-off command.

Survivors and their tests
-------------------------

=========== ============================== ========================== ==================
Survivor    Test (run)                     With the mutant applied    Result
=========== ============================== ========================== ==================
top #95     host interface reset that      reset_all fails at the     caught at the top
            begins 0 to 14 ns after a      first try, and in all
            core reset ends and outlasts   eight with quiet failures
            the core's initialization,
            eight tries (reset_all)
slice #106  burst of 200 framer updates    alarm fails on the first   caught at the
            to slice 2, past the framer's  counter read                slice
            rate, with counter and TX
            reads of that slice during it
            (alarm)
top #25     counters of one circuit put    the unit bench fails       survives in the
            near their limits through the                             sign-off draw
            memory model, then events,
            reads and clears (slice unit
            bench)
slice #13   the same unit bench case,      the unit bench fails       survives in the
            lost_packets from 0x80000000                              sign-off draw
            plus a gap of 4
top #30     none                           the twelve runs pass       survives
top #93,    none                           the twelve runs pass       survives
slice #3
slice #18   none                           the twelve runs pass       survives
=========== ============================== ========================== ==================

The failing lines, from the bench and from the unit bench:

.. code-block:: text

   #95   BENCH FAIL at 19686.833 ns (clk cycle 17719): packet-side ready at clk 17358, inside the
         host interface reset that began 0.0 ns after the core reset ended and lasted to clk 17719
   #106  BENCH FAIL at 10716.089 ns (clk cycle 9645): read of a6460 accepted at clk 9243 not
         answered within 200 axi_clk cycles
   #25   FAIL at cycle 13089: resyncs carried into bit 19 00000000
   #13   FAIL at cycle 13077: lost_packets with bit 31 set 00000004

Loader (#95). With ``!any`` stuck, ``cfg_loaded`` rises in the first
cycle after the core reset in which no value is being picked, before the
16 values are sent. The first round's long host interface reset could not
show it, because it began before the core reset and froze the loader.
The new case drops ``axi_rst_n`` just after ``rst_n`` rises, while the
loader is sending. The frozen RTL then waits for the reload after the host
interface reset, as the specification's Resets section asks, and the
mutant lets the slices finish their initialization and raise the readies
inside that reset. The bench checks that no packet-side ready rises before
the host interface reset has ended. The mutant run stops at the first try
(0 ns). Run again with ``+quiet_fail``, which turns the failures into
printed lines, all eight tries failed, and three of them also read
``STATUS.core_ready`` as 0 more than 16 cycles after the first ready.

Host access behind framer updates (#106). The mutant makes counter reads,
TX reads and RX writes wait for a framer update as RX reads and TX writes
do. A burst past the framer's rate keeps the slice's two-entry hold full,
so the access waits for the whole burst (about 580 clk cycles) and misses
the 200 axi_clk response bound. The burst repeats the stored status, so it
raises no event and changes no state.

Counter top bits (#25, #13). Both need a counter near 2^31 or 2^19 before
an event, far beyond the bench's 40 s. The sign-off bench can't preload a
counter: a probe with one backdoor write from the top bench failed the
design check (``fail bench/inside: 1 places where the bench reaches inside
the design: tb/nightjar_oam_tb.sv:2580 dut.u_slice3``). The preload went
into the slice's unit bench instead, which ``make unit`` runs and the
sign-off command does not, so the draw still counts both as survivors.
The unit bench was run with the simulator on one thread, on the frozen
RTL (``UNIT PASS at cycle 13410``) and on copies with each mutant.

TX read outside slot 3 (#30). The extra reads of ``tx_state`` in s4 and
s0 use the address that the slot's own owner selects (the scan's circuit
in s4, the egress circuit in s0). Their data reach the read register, but
no output takes that register except in the slot of a real read. We ran
the equivalence checker on the mutated slice RTL against the synthesized
slice netlist, as the project's equivalence recipe does. The job is the recipe's
(mode replace, registers free, ``scan_en`` held at 0, the 16 macros as
boxes compared at their pins), on one thread. It answered NOT-EQUIVALENT
at ``u_tx_state.g_bank[0].u_macro.ce_in``, the same pin of bank 1 and the
wrapper's read-pending register. The same job on the frozen RTL answered
EQUIVALENT. The macro pins are where the extra reads show, so the proof
says nothing about the outputs, and the survivor stays listed.

Slot timer inside reset (#93, #3). The timer steps once more in the first
reset cycle, so the next cycle's clear write goes to another client's
address with its data. Every reset of at least two cycles clears address 0
again, and the initialization then clears every address. A reset is at
least 12.9 ns long, so no legal input shows the change. It is a write,
not an idle pin, so the command does not set it aside. The same
equivalence job on this mutant answered NOT-EQUIVALENT at
``u_rx_state.g_bank[0].u_macro.addr_in[7]`` and at the registered port
selects, which is that write. No proof covers the initialization that
overwrites it.

Profile load strobe (#18). At the slice's own ports it is not equivalent:
the sign-off proof sees it in the first frame, since ``cfg_profile`` and
``cfg_entry`` are free there. Behind the top's loader the mutant loads the
same value one cycle late, and again when the loader sends that profile's
aging period, since the loader then drives the profile's current entry and
exit runs. The specification allows 64 cycles for a PROFILE write to take
effect, so no test from the top's ports can tell the two apart.

Counter saturation
------------------

The slice unit bench now puts four counters of one circuit near their
limits through the memory model and sends five descriptors (in order, a
gap of 4, two in order, a stray). The same steps are in the model's tests,
which give the expected values:

================ ============ ============== ===========================
Counter          Preloaded    Read           Then
================ ============ ============== ===========================
rx_packets       0xFFFFFFFD   0xFFFFFFFF     0 on a second read, 1 after
                                             one more packet
rx_octets        0xFFFFFF00   0xFFFFFFFF     100 after one more packet
lost_packets     0x80000000   0x80000004
resyncs          0x0007FFFF   0x00080000
================ ============ ============== ===========================

Both counters that reach 2^32-1 stay there through further events and read
as 0 after the clearing read. The model's tests add one case for every
counter at 2^32-1, with one descriptor of each verdict. Each of the new
model tests fails on a model whose counters wrap instead of saturating.

The sign-off bench still does not reach saturation. Through the ports it
takes about 262,000 descriptors of 16,383 bytes on one circuit, some 1.6
million clk cycles, which at the bench's 40,000 to 60,000 cycles a second
is over 25 s on top of the present runs. The saturation arm of
``stats_bank`` (line 63) stays uncovered at both levels.

Sign-off checks
---------------

.. code-block:: sh

   signoff run signoff/oam_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out build/tb_dev/so_slice
   signoff run signoff/nightjar_oam.toml --only lock,design,bench,mutants,coverage -j 3 --out build/tb_dev/so_top

============= ============ ========================= ========================= ======================
Level         Bench        Mutants, all modules      Mutants, control logic    Branches
============= ============ ========================= ========================= ======================
oam_slice     15 of 15     27 of 30 (was 27)         20 of 20 (was 19)         99.53% (213 of 214)
nightjar_oam  17 of 17     28 of 30 (was 28)         19 of 20 (was 18)         99.76% (414 of 415)
============= ============ ========================= ========================= ======================

Both levels pass both bars, and both drew the same 50 mutants as before.
Lines stay at 100% at both levels (475 of 475 and 987 of 987), and the one
branch left is the saturation arm of ``stats_bank``, as before, so the
coverage did not change. The survivors are #3, #13 and #18 in the slice and
#25, #30 and #93 at the top:

.. code-block:: text

   note: survivor 25 (all): rtl/slice/stats_bank.sv:67: u_slice3.g_counter[5].u_bank.u_sram.write_data[19] stuck at 0
   note: survivor 30 (all): rtl/slice/slice_host_port.sv:143: u_slice0.u_slot.slot[3] stuck at 1 in 'slot[3] && op_tx_write'
   note: survivor 93 (control): rtl/slice/slot_timer.sv:13: u_slice1.g_counter[0].u_bank.u_sram.rst_n stuck at 1 in '!rst_n'

The slice's #106 is now caught by the alarm run and the top's #95 by the
reset_all run, as in the table above.

The twelve runs took 12.4 s together in the slice's bench check
(``rtl_simulation_s``) and 12.2 s in the top's, against 7.5 s and 9.1 s
in the first round's reports and a budget of 40 s. An earlier pair of the
same runs, before a failure message was reworded, gave 8.2 s and 11.9 s,
so the machine's load moves the figure by a few seconds. The alarm run
grew by about 1,500 clk cycles and the reset_all run by about 6,600, and
the twelve runs one after another on our own build of the bench took
12.1 s.

What is still open
------------------

* #25 and #13 are killed only by the unit bench, outside the sign-off
  draw, and #30, #93, #3 and #18 are not killed. No survivor was proved
  equivalent.
* Two runs of the bench fail on the frozen RTL and are kept as listed
  misses. They are not in the sign-off command's list, so its bench still
  runs the twelve. ``make bench-misses`` runs both on the simulator with one
  worker thread (about 3 s, part of ``make test``) and passes only while each
  still fails with its listed first failure, so a fix or another failure
  shows there.

  ========================= ================= ===========================================
  Run                       Section           First failure (``make bench-misses``)
  ========================= ================= ===========================================
  ``+test=alarm_rx_burst``  Response bounds   ``read of a6500 accepted at clk 2583 not
                                              answered within 200 axi_clk cycles``
  ``+test=reset_axi_late``  Resets            ``packet-side ready at clk 1009, inside the
                                              host interface reset that began 20.0 ns
                                              after the core reset ended and lasted to
                                              clk 1388``
  ========================= ================= ===========================================

* alarm_rx_burst sends the alarm run's burst of 200 updates to slice 2 and
  reads RX of that slice during it. RX reads wait for every framer update
  of their slice, so a framer that breaks its rate holds them past the
  200-cycle bound, which the specification gives without that condition.
  On a private copy of the RTL in which RX reads do not wait for framer
  updates, the run passes.
* reset_axi_late starts the host interface reset 20 ns after the core
  reset ends, and 40 ns later in each of seven further tries. The
  simulator of ``make bench-misses`` carries on after a failure, and all
  eight tries raised the readies inside the host interface reset. The
  first three (20, 60 and 100 ns) also read ``STATUS.core_ready`` as 0
  more than 16 cycles after the first ready. Once the core has taken the
  profiles, the frozen RTL keeps ``cfg_loaded`` through a host interface
  reset, while the core-ready status waits for the reload after it. The
  specification's Resets section (the block is ready when the last reset
  has ended) and its 16-cycle bound on ``STATUS.core_ready`` both say
  otherwise, so the specification or the RTL has to change. No corrected
  RTL was tried.
