Nightjar-OAM protocol models
============================

The sequence rules, the LOPS hysteresis and the slot table are where an
ordering mistake would hide, so we check them in models beside the RTL.
There are three. A Python reference model covers the whole interface at
the level of transactions. A Murphi model covers the sequence and LOPS
protocol of one circuit as messages, and a second Murphi model steps the
slot table of one slice cycle by cycle. The Python model runs in the test
suite, and the Murphi models run with ``make model``, outside CI.

Reference model
---------------

``model/nightjar_model.py`` follows the interface specification one whole
transaction at a time. A descriptor, a control-word request, a framer
update, a scan visit or a host access is applied in one call, in the order
of the calls, so the model knows nothing of cycles, latency or admission.
It holds the receive and transmit state of every circuit, the six
counters, the event FIFOs and changed vectors, and the host registers, and
it answers host accesses as the host address map says, refusals included.
The aging timer is driven either with ``advance`` (clock cycles) or with
single ticks, and each scan pass takes the ticks raised since the previous
pass started.

``tests/test_model.py`` works each rule on small cases: every verdict and
window edge, the wrap at 65535, a stray followed by in-order traffic, LOPS
entry by a gap and by silence, exit, thresholds lowered in mid-run, the
run count, two profiles whose packet intervals differ 4:1, counter
saturation and clear-on-read, summary words and the register map. One case
is worth spelling out. With an entry run of 8 and an aging period equal to
the packet interval, packet 99 arrives, 100 to 104 are lost and 105
arrives. The first tick after 99 only sets the idle flag, so the scan has
counted 5 when 105 brings a gap of 5. The two are compared, not added, and
the circuit stays out of LOPS. A further test replaces the model's gap
rule with one that adds the two counts and shows that this case then
fails.

Since release 1.1 the model follows the core through its initialization
and a host interface reset. ``reset_core(initialize=False)`` leaves the
slices initializing until ``end_initialization``, and ``begin_host_reset``
and ``end_host_reset`` mark the two ends of a host interface reset and its
reload. A running core keeps its readies and the profiles it holds until
the reload, while a core that is still initializing waits for the reload and
starts on the reset values. ``STATUS.core_ready`` reads 1 once the core runs
and no reload is pending. ``hold_crossing`` and ``release_crossing`` stand
for a host access that has waited 64 cycles in a slice. While it is held the
crossing keeps two updates and counts every further one in ``ALARM_DROPS``,
and on release the two go on in order. The ECO changes the host bridge, the
alarm crossing and the configuration loader at the top and nothing in the
slice, so the slot table and its priorities are those of release 1.0 and
the slot-table Murphi model below is unchanged.

Where the specification leaves a choice, the model takes the one below.
Each is an open question for the specification until it says so.

* A descriptor with ``malformed`` set is malformed whatever its sequence
  number.
* A host write of ``RX`` raises no event and sends no command, even when
  it clears LOPS.
* A framer update raises an event when it changes the stored status,
  whether or not the circuit is enabled.
* Address bits [1:0] are ignored, and so are the bits of a written word
  outside the register's fields.
* A write of ``AGING[p]`` restarts the timer of profile p.
* In LOPS, a gap packet sets the run count to 1 and is not compared with
  the exit run, so with an exit run of 1 it does not end LOPS.

Sequence and LOPS model
-----------------------

``model/murphi/sequence_lops.m`` is one circuit seen as messages. A sender
numbers packets, and the network holds up to two of them, so packets can
arrive in any order, be lost, be duplicated or arrive malformed. Any other
number can also be injected, which gives strays and every window edge.
Aging ticks, pass starts and scan visits are rules of their own, and the
host can rewrite the profile's runs and the circuit's ``RX`` word at any
time. Commands go through a two-entry queue to a framer that takes them
whenever it likes, and a command that the framer's view cannot explain is
an error.

The sizes are cut down as follows.

=================== ======================== ==========================
Quantity            Design                   Model
=================== ======================== ==========================
sequence space      2^16                     8
gap window          1 to 255                 1 to 2
late window         1 to 256                 1 to 3
entry and exit runs 1 to 127                 1 to 3
run count           7 bits, saturates at 127 2 bits, saturates at 3
packets in flight   any                      2
command queue       not stated               2 entries
=================== ======================== ==========================

The gap window stays one less than the late window, as in the design,
because that is what makes the mirror image of a stray number a stray as
well. Every stored sequence number is kept relative to the expected one,
which is therefore always 0. The rules use only differences modulo 8, so
this loses no behaviour, wraps included, and divides the states by 8.

The model checks that:

* LOPS is entered only when the gap, or the number of ticked passes of
  silence less the first one (which only sets the idle flag), reaches the
  entry run, and always when one of them does. An observer counts both
  apart from the run count.
* LOPS is left only after a run of good packets as long as the exit run,
  and always then.
* The run count stays below its saturation value.
* The in-order packet after an injected stray comes back as a stray, so it
  is played and brings the expected number back.
* No command is lost in the queue, every scan command marks a new LOPS
  entry, and once the queue is empty the framer's view agrees with the
  LOPS flag, unless a host write of ``RX`` came after the last command
  (one of the open questions above).
* LOPS can always be left again (a liveness property).

It leaves out L, R and M, the counters and events, writes that disable the
circuit, and other circuits, so a pass is one visit. A scan visit that
finds the queue full cannot happen here, because admission keeps the queue
nearly empty, and the pipeline model covers that case.

Slot-table pipeline model
-------------------------

``model/murphi/slot_pipeline.m`` steps one slice through its frame a clock
cycle at a time, with two circuits, so that every pair of clients can meet
on one circuit or on two. It has the three memories of the plan's slot
table, each single-port (``rx_state``, ``tx_state`` and one counter that
stands for all six), and every client: the ingress path with its framer
status read, the egress path, the scan with its framer status read, the
host port, framer updates through the two-entry hold with their
``rx_state`` read, the counter event and the host's clear-on-read. It has
the stalls and the forwarding that the plan states and no others.

* A descriptor is admitted only when the command queue has room for it
  and one scan command.
* A scan visit that needs a command and finds no room is dropped and
  repeated in the next frame.
* A host write of ``RX`` or a host read of ``TX`` makes the scan skip the
  frame.
* A framer update goes ahead of a host write in the ``tx_state`` pair and
  ahead of a host read in the ``rx_state`` slot of s4.
* A scan event takes the new framer status when a framer update of the
  same circuit is written in the same frame.

In every cycle the model chooses freely whether ``fr_cmd_ready`` is high,
whether a host request of any kind arrives for either circuit (when the
port is idle), and whether a framer update arrives. In s5 it chooses the
descriptor and the control-word request. It also chooses whether a write
changes enough to raise an event, whether the event FIFO is full, and
whether a scan visit needs a command.

The checks fall into four groups.

* Ownership. At most one access to each memory in a cycle, and every
  write comes from the client whose read opened that read-modify-write.
* Data. No read-modify-write reads a memory before the previous one on
  that memory has written, so no update is lost. Plain reads may fall
  inside one and then see the older word. The counter is kept modulo 2
  beside an observer of increments less values read, which catches a lost
  or doubled increment around a clear-on-read. A changed bit is returned
  by a summary read or left set. Each event carries the other memory's
  half as it stands at the event's write, with the framer update ordered
  first at the end of s5.
* Order. A control word's R sees every LOPS update of earlier frames and
  not that of the descriptor admitted at the same edge. Framer updates
  keep their arrival order.
* Deadlock. The command queue never overflows, control-word requests are
  taken in every s5 however full the queue is, a descriptor's command is
  presented at edge 4 when ``fr_cmd_ready`` has been high since the
  transfer, a scan pass never skips a circuit, and from every state a
  descriptor can be admitted again and a host request can finish (both
  liveness properties).

It leaves out the contents of ``rx_state`` and ``tx_state`` (only who
reads and writes them is tracked), counter widths and saturation, the
event FIFO depth, the collector and the rest of the top, resets and
initialization, and the aging ticks (a visit's outcome is chosen freely).
Host requests arrive in s0 to s4 only, since one that arrives in s5 is
served like one from s4. Framer updates come at most once a frame, about
twice the framer's contract rate. A host request is checked to finish
eventually, not within a bound.

The model had to decide what the plan does not state:

* The command queue has 2 entries. A scan command enters it at the end of
  s5 and a descriptor command at the end of s3 (edge 4).
* The event FIFO takes two events in one cycle, because a scan entry and a
  framer update can both raise one at the end of s5.
* The summary words are registers that the host can read in any cycle. A
  read returns the bits as they were before its edge.
* The clear of a counter read is the write of a read-modify-write that
  starts with the host read in s4 and ends in s0 of the next frame.

Results
-------

The figures below are from one ``make model`` run on the development
machine (Rumur v2025.02.02-1, one thread, checkers built with
``cc -O2 -mcx16``). Both models found no error.

================= ============== ============= ==========
Model             States         Rules fired   Time
================= ============== ============= ==========
sequence_lops     2,851,200      61,986,240    101 s
slot_pipeline     259,200        4,471,456     123 s
================= ============== ============= ==========

The whole ``make model`` run, variants included, took 4 min 8 s. An
earlier run of the same models took 83 s and 120 s, so the times move with
the load on the machine. Each run is cut at five minutes and then fails.

To see the checks fail, ``make model`` also builds variants that change
one constant and must fail with a given message. Two of them, ``gap_exit``
and ``host_write_view``, do not break the design. They switch on a check
that the specification's present wording fails, and so they reproduce the
open questions above.

================= ======================================= =========================================
Variant           Change                                  Message
================= ======================================= =========================================
add_gap           gap and scan count added                LOPS entered on fewer missing packets
                                                          than the entry run
gap_exit          exit compared after a gap in LOPS       good run reached but LOPS not left
host_write_view   framer view checked after RX writes     framer view matches the LOPS state once
                                                          the queue is empty (invariant failed)
host_read_s2      host counter read moved to s2           read-modify-write starts before the
                                                          previous one has written
one_event_port    event FIFO takes one event a cycle      more events in one cycle than the event
                                                          FIFO takes
no_forwarding     no forwarding to the scan's event       scan event carries a stale framer status
================= ======================================= =========================================

The following variants were run once by hand, with the same kind of edit,
and are not part of ``make model``: admission without the scan command's
room (command queue overflow), a summary read whose clear wins over a set
(changed bit lost), a clear that writes back the value read (increment
counted twice), the ingress write moved to s1 and the egress read to s2
(control word sees a later descriptor), a host ``RX`` read given s4 ahead
of a framer update (framer event without the receive state), a late window
of 1 to 4 in the sequence model (the in-order packet after a stray is
taken as late) and a 6-entry command queue (a descriptor command
presented at edge 5). A 3-entry queue passed.

Counterexamples and bench cases
-------------------------------

Each trace below is the shortest that the checker found. The last column
names the testbench run that should hold the case.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Variant
     - Trace
     - Bench case
   * - add_gap
     - Entry run 2. Two ticked passes of silence (the first sets the idle
       flag, the second counts 1), then a packet with a gap of 1. Added,
       the counts reach 2 and enter LOPS.
     - ``aging``: entry run 8, aging period equal to the packet interval,
       packet 99, 100 to 104 lost, 105 arrives. No LOPS, ``lost_packets``
       rises by 5, R stays 0.
   * - gap_exit
     - A gap of 2 enters LOPS, the host writes exit run 1, and a gap packet
       arrives. The run count becomes 1, equal to the exit run, and LOPS
       stays.
     - ``lops``: exit run 1, LOPS entered by a gap, then a second gap
       packet. The outcome is set by the specification's answer. Today
       LOPS stays, and the next in-order packet ends it.
   * - host_write_view
     - A gap enters LOPS and queues a command with ``ais``, the host
       writes ``RX``, and the framer takes the command. The framer plays
       AIS for a circuit that is no longer in LOPS, until its next
       descriptor.
     - ``host``: LOPS by a gap, ``RX`` written for that circuit, no
       command, then the next descriptor's command has ``ais`` = 0 and
       the next control word R = 0.
   * - host_read_s2
     - A descriptor's counter event reads in s1, and the host read moved
       to s2 opens a second read-modify-write before the event has
       written in s3.
     - ``host``: counter reads of a circuit that gets a descriptor every
       frame. The values read plus the final value equal the increments.
   * - one_event_port
     - A framer update for circuit 0 waits in the hold, and in the same
       frame the scan enters LOPS on circuit 0. Both raise an event at the
       end of s5.
     - ``overflow``: a scan entry and a framer status change in one frame
       of one slice, on the same circuit and on two. Both events reach
       ``EVENT``, or their changed bits are set.
   * - no_forwarding
     - The same frame as above. The scan read the framer status in s4,
       before the update wrote it in s5.
     - ``alarm``: the same frame on one circuit. The framer event carries
       the old LOPS flag and the scan event the new framer status.
