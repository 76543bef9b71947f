Mutants, first rounds
=====================

The first landing whose testbench passed ran the sign-off command's mutant
check at both levels (``signoff run ... --only lock,design,bench,mutants``).
The top's draw caught 22 of 30 mutants over all modules (85% needed) and
passed the control group with 18 of 20. Each survivor got a better test in
the existing runs; the design and the draw were left as they are.

======================================== ======================= ===========================
Survivor                                 New test (run)          Result
======================================== ======================= ===========================
late window ignores ``malformed``        malformed descriptors   caught
                                         at every distance from
                                         E, counters 3 and 4
                                         read (sequence)
scan entry written without queue room    scan entries while the  caught
                                         queue is full, in every
                                         slice (defects)
summary word 6 clears word 14            a bit in every summary  caught
                                         word, read in both
                                         orders (overflow)
profile 0 aging never on                 profile 0 with a        caught
                                         non-zero period (aging)
profile 7 entry run held at reset value  every profile with its  caught
                                         own entry run (lops)
scan command circuit bit 1 inverted      scan commands for       caught
                                         circuits 170 and 341 in
                                         every slice (defects)
TX write read in the wrong slot          TX write racing a       not caught
                                         control word and a
                                         framer update (host)
counter 5 bit 19 stuck at 0              none                    out of reach
slot timer steps once inside reset       none                    not caught
loader's reload flag stuck               long AXI reset past the not caught
                                         core's initialization
                                         (reset_all)
======================================== ======================= ===========================

After the new tests the top catches 28 of 30 over all modules and 18 of
20 in control logic, and the slice 27 of 30 and 19 of 20, so both levels
pass both bars. Why the rest survive, by reading the RTL and the runs (no
tool proved them equivalent):

* Bit 19 of counter 5 (and bit 31 of the lost-packet counter at the
  slice) needs over half a million events on one circuit, far beyond the
  bench's 40 s.
* The TX write's extra reads in s4, s5 and s0 fetch the address that the
  scan or the control word reads in that slot anyway.
* A slot timer that steps once more inside a reset makes one clear write
  that the initialization overwrites.
* A reload flag stuck at 0 matters only when the AXI reset outlasts the
  core's initialization, and the values then reloaded equal the slices'
  reset values; the readies rise about 17 cycles earlier, which the
  specification allows.
* At the slice, an inverted load strobe of the profile copy reloads the
  same host value a cycle early, inside the 64-cycle bound, and a host
  access that always waits for framer updates is only one frame later.

The bench also found that ``STATUS.core_ready`` can read 0 for up to 7
cycles after the packet-side readies first rise, since it crosses to the
AXI side. The interface specification now bounds that lag at 16 cycles.
