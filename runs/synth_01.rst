Synthesis and the counter count
===============================

The first synthesis of each level at the slow corner (RVT, LVT and the
macro's view; SLVT kept out), from commit f47113b, with the slice's
``NUM_COUNTERS`` at its planned value of 6, gave:

============ ========= ========= =================================
Level        Cells     Registers Note
============ ========= ========= =================================
oam_slice    6,667     1,609     16 fakeram7_256x32 included
nightjar_oam 10,094    3,522     the slices as black boxes
============ ========= ========= =================================

The requirements estimate 25,000 cells a slice and 14,000 for the top.
The top lands near its estimate, but the slice holds a quarter of it: its
state lives in the macros, and the logic around them is a six-cycle
read-modify-write pipeline.

We then synthesized the slice at both ends of the range that the
architects accept, with the same settings (commit bae69ea, no SDC, so the
counts are for area):

============== ======= ========= =========
NUM_COUNTERS   Cells   Registers Macros
============== ======= ========= =========
4              5,209   1,475     12
6              5,701   1,547     16
8              6,161   1,615     20
============== ======= ========= =========

Each counter adds about 230 cells and two macros, so no value from 4 to 8
comes within a factor of four of 25,000. The count stays far off with the
parameter set anywhere in its range, and we keep the planned 6. At 8 the
interface specification defines no event for counters 6 and 7, so their
cells and macros would serve no function. The planned size is corrected to
the measured one: about 6,700 cells a slice and 10,100 for the top, some
63,500 for the block before layout, against the 214,000 of the first
estimate. Placement adds taps, end caps and buffers (7,385 cells in the
slice's placed database of run 3).
