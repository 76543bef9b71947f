RTL coverage, first measurement
===============================

We measured line and branch coverage of the RTL at both levels with the
sign-off command's coverage check, which builds the testbench in Verilator
with line coverage and merges the twelve runs of the bench:

.. code-block:: sh

   signoff run signoff/nightjar_oam.toml --only coverage --out build/coverage/top -j 2
   signoff run signoff/oam_slice.toml --only coverage --out build/coverage/slice -j 2

The runs before were made on commit 8eee0af. The runs after added only
the exclusions below, which came in with commit 234effa, and the RTL and
testbench are the same in both commits. Every one of the twelve runs
printed BENCH PASS at both levels. The bench
already reached the 90% bar everywhere, so no test was added or
lengthened. What remained uncovered were three points at the top and two in
the slice:

.. code-block:: text

   rtl/slice/lops_engine.sv:176  lops_engine     cond_then  assign count_plus = (word_count == 7'd127) ? word_count : word_count + 7'd1;
   rtl/slice/stats_bank.sv:63    stats_bank      cond_then  assign saturated = carry[BYTES] ? 32'hffff_ffff : sum;
   rtl/top/axi_lite_slave.sv:142 axi_lite_slave  case       default: begin

Two of them can't be reached by any input and are now excluded at the end
of each level's sign-off configuration. The third is reachable and stays
uncovered.

Results
-------

============= ===================== ===================== ===================== =====================
Level         Lines before          Branches before       Lines after           Branches after
============= ===================== ===================== ===================== =====================
nightjar_oam  99.80% (988 of 990)   99.28% (415 of 418)   100% (987 of 987)     99.76% (414 of 415)
oam_slice     100% (476 of 476)     99.07% (214 of 216)   100% (475 of 475)     99.53% (213 of 214)
============= ===================== ===================== ===================== =====================

The lines and branches items pass at both levels, before and after. The
check as a whole still ends in FAIL at both levels, and only because the
pending list keeps its row for coverage (``*:coverage``), under which
nothing fails any more. That row has to be removed for the check to pass.

Exclusions
----------

================ ================================================ ===================================================
Module           Point                                            Why it can't be reached
================ ================================================ ===================================================
lops_engine      the saturation of ``count_plus`` at a count      The stored run count never exceeds 126. The scan
                 of 127 (both levels)                             stores the incremented count only while it is
                                                                  below the entry run, the packet path adds one only
                                                                  while the count is below the exit run less one,
                                                                  PROFILE refuses runs above 127, and
                                                                  initialization and host writes of RX clear it.
axi_lite_slave   the ``default`` arm of the state machine (top)   The state register is reset to IDLE and every arm
                                                                  assigns one of the six named states, so codes 6
                                                                  and 7 never occur.
================ ================================================ ===================================================

The interface specification says the same of the run count (section Loss
of packets (LOPS), "the saturation is a guard only"). The ``lops_engine``
exclusion matches the whole line, so it also takes out the other arm of
that expression, the plain increment, which the bench does reach. That is
why one covered branch leaves the count at each level along with the
uncovered one.

What stays uncovered
--------------------

The saturation of the statistics counters (``stats_bank``, the
``32'hffff_ffff`` arm) is reachable but is not reached. A counter saturates
at 2^32-1, and the fastest way there is the octet counter of one circuit
fed with payloads of the largest length (16,383 bytes). That takes about
262,000 descriptors at one per 6-cycle frame, some 1.6 million ``clk``
cycles. The coverage build simulates about 30,000 cycles a second, so the
run would last close to a minute. That is beyond the bench's budget of 40 s
for all runs together, which gate simulation and the mutant check repeat
many times. The counters can't be preset from the host (a write answers
SLVERR), so there is no shorter route. The point is left uncovered and is
not excluded. The same reach limit is why the high counter bits survive
the mutant check (run record "Mutants, first rounds").

Mutants and bench after the change
----------------------------------

Since the bench did not change, the mutant figures should not move. We ran
the check again with the new configuration to confirm it:

.. code-block:: sh

   signoff run signoff/nightjar_oam.toml --only bench,mutants --out build/coverage/mutants_top -j 2
   signoff run signoff/oam_slice.toml --only bench,mutants --out build/coverage/mutants_slice -j 2

============= ============ ====================== ======================
Level         Bench        Mutants, all modules   Mutants, control logic
============= ============ ====================== ======================
nightjar_oam  17 of 17     28 of 30 (26 needed)   18 of 20 (14 needed)
oam_slice     15 of 15     27 of 30 (26 needed)   19 of 20 (14 needed)
============= ============ ====================== ======================

The survivors are the same kinds as before. At the top they are bit 19
of counter 5, the TX write's read in slot 3, the slot timer inside reset
and the loader's reload flag. In the slice they are the slot timer inside
reset, bit 31 of the lost-packet counter, the inverted load strobe of the
profile copy and a host access that always waits for framer updates.

No test was added, so no new run was needed in the simulator.
