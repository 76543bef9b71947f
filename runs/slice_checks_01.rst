Slice checks bound from the testbench
=====================================

The slice's RTL once held four immediate assertions, and the commit that
shortened the slice's long paths (f47113b) took them out because they fired
from a random start before the reset reached the slice. The fault lay in
the guard. Each check was enabled by the slice's local reset, which is a
register, so a random start could already read it high over an arbitrary
state. The same commit rewrote the command queue as a ring, which then had
no overflow check. The RTL and both layouts are frozen, so the checks now
stand in the testbench (``tb/slice_checks.sv``) and are bound into every
slice. Each one waits until its module has sampled its reset low.

================================ ================ ====================================================
Message                          Module           Fails when
================================ ================ ====================================================
two commands in one cycle        defect mapper    an ingress outcome and a scan entry in one cycle
command queue overflow           defect mapper    a push into the full ring while the output register
                                                  holds its command
two events in one cycle          defect mapper    more than one of the ingress, scan and framer events
second host request outstanding  slice host port  a request while one waits or is being carried out
================================ ================ ====================================================

Where they run
--------------

They are in ``tb/bench.f``, which every run of the top testbench in the
project's own targets reads: ``make bench-misses``, ``eco-bench`` (the
sign-off's twelve runs and the two more), ``eco-bench-frozen``,
``eco-bench-cases``, ``eco-bench-mutants`` and ``eco-bench-start``. In
``make test`` on this commit every passing run still passed and every
listed miss failed with its listed first failure.

The sign-off command carries none of them, which was tried:

* With the file in the slice's bench list, the design check refused the
  list and the bench step passed all twelve runs with the checks bound::

      FAIL  design       13 of 14 items passed, 32 s
              fail bench/inside: 2 places where the bench reaches inside the design: tb/slice_checks.sv:61 bind defect_mapper, tb/slice_checks.sv:73 bind slice_host_port
      PASS  bench        15 of 15 items passed, 258 s

* The design check accepted the file in an ``[[extra_bench]]``, which the
  mutant check runs. But the mutant check simulates one flattened module
  (its ``mutated.v`` holds ``oam_slice`` and the mutant select alone), in
  which a bound check finds no module to bind to, and the sign-off's
  simulator gives no message for a bind without a target. That run was
  stopped once ``mutated.v`` had been read. An extra bench would so have
  added runs without a check, and none was added.

The sign-off's bench, gate-level runs and mutant draw therefore observe
these rules only end to end, as before. The slice's unit bench does not
read the file either.

Random starts
-------------

``make eco-bench-start`` runs ``reset_all`` from random two-state starts of
the design (seeds 1, 2 and 3), and again with the guard taken off
(``tests/cases/slice_checks/guard_off.sed``):

==== ============ ================================================================
Seed With guard   Guard off, first failure
==== ============ ================================================================
1    BENCH PASS   clk cycle 1, ``u_slice1.u_mapper``: two commands in one cycle
2    BENCH PASS   clk cycle 1, ``u_slice4.u_mapper``: two events in one cycle
3    BENCH PASS   clk cycle 1, ``u_slice0.u_host``: second host request outstanding
==== ============ ================================================================

Broken inputs
-------------

Four rows of ``tests/cases/eco_mutants/mutants.tsv`` each change one line of
the patched RTL so that one rule breaks. Each run fails first on its check.
For comparison, the same mutants were run once by hand with the file left
out of the bench list (seed 1, the same tree):

======================= ======== ============================ ==================================
Mutant                  Run      With the checks              Without, first failure
======================= ======== ============================ ==================================
``desc_room_always``    defects  cycle 18,595, queue overflow cycle 26,423, a wrong command
``scan_as_post``        aging    cycle 13,606, two commands   cycle 13,607, a command with no
                                                              descriptor waiting
``waiting_kept``        host     cycle 1,627, second request  cycle 1,640, a command 10 edges
                                                              after its descriptor
``alarm_event_stuck``   defects  cycle 19,793, two events     cycle 206,901, IRQ_STATUS set
                                                              after every event was popped
======================= ======== ============================ ==================================

Not run: random starts of other runs or seeds, the checks on any netlist,
and the mutants under other runs. ``desc_room_always`` under ``workload``
was tried and passes with the checks too: with that mutant the run never
pushes into a full queue.

Sign-off after the change
-------------------------

The sign-off's configurations and design files are unchanged, and only the
listed misses of release 1.0 read the checks among its steps. ``make
signoff`` on a clean checkout of commit 784159c took 91 minutes and gave
release 1.4's verdicts line for line (rows ``checks_slice`` and
``checks_top`` of the run table)::

    signoff_oam_slice_iso    PASS   SIGNOFF PASS oam_slice_iso: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff_nightjar_oam_iso PASS   SIGNOFF PASS nightjar_oam_iso: 31 passed; not applicable: antenna, rebuilt, faults
    bench_misses_1_0         PASS   bench-misses: PASS, 2 runs fail on release 1.0 as listed
