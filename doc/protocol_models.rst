Protocol models
===============

The credit loop and the flow tracker are checked with two Murphi models before
the arbiter and tracker RTL. The protocol model (``murphi/protocol.m``) holds
messages: credits, hairpin segments from the lookup stage, new-traffic packets,
queue reads and tracker releases, with every step atomic and any interleaving
allowed. The pipeline model (``murphi/pipeline.m``) steps the tracker stage one
core cycle at a time. Both run with ``make model`` (see Running below).

Protocol model
--------------

The model is the block at the smallest size at which packets compete for
places and credits. The sizes are scaled from the interface specification
(section Hairpin input and credits) as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - queues
     - 4
     - 2
   * - places per queue, buffer
     - 256, 1,024
     - 4, 8
   * - packet length ``L``
     - 1 to 32 segments
     - 1 to 2 segments
   * - ``R`` = (queues - 1) x (longest - 1)
     - 93
     - 1
   * - ``D`` clamp, ``LIMIT`` range
     - ``D`` >= 32, ``D`` + 32 .. 1024 - ``R`` - 32
     - ``D`` >= 2, ``D`` + 2 .. 5
   * - bypass FIFO
     - 4 segments
     - 2 segments
   * - flows, table entries
     - any, ``TRACKER_ENTRIES`` + 4 overflow
     - 1 or 2, 1 + 1 overflow
   * - tag space
     - 2,048
     - 9

``LIMIT`` is chosen at the start state over its whole clamped range. With two
flows and one table entry, the second flow of a full table goes through the
overflow entry. The lookup
pipeline is a FIFO of ``PIPE_DEPTH`` segments fed by ``mo_``. The lookup stage
decides whether a packet will be hairpinned when it enters the pipeline, so a
hairpin SOP at the head cannot escape by being forwarded. It sends a hairpin
only with credits for the whole packet, and ``mo_`` stalls while the pipeline is
full. The placer may choose any queue with room, which covers every preference
policy. A new-traffic packet waits in the key register until it goes to the
bypass FIFO or is admitted as a held packet.

The model checks:

- ownership: a place is written only once before it is read, only inside the
  places of its packet, and ``reserved`` equals the places assigned in the
  queues,
- data: every place read carries the flow, tag and segment number of the head
  descriptor,
- order: every packet carries the count of packets of its flow that must leave
  first (tracked packets, and new-traffic packets), which must be zero when it
  is chosen,
- no overflow: ``reserved`` + ``promised`` <= 1024 scaled, ``free`` >= ``R``, and a
  credited hairpin always finds a queue with room,
- credits: whenever the lookup stage lacks credits for the hairpin at its
  head, the block can still return them without the lookup stage moving,
- tracker counts: each entry's count equals its packets in the queues,
- unexpected messages: a continuation outside a packet, a SOP inside a packet
  and a segment for a packet without places are errors,
- deadlock (Murphi's own check) and a liveness property that the buffer can
  always drain from every reachable state.

Pipeline model
--------------

The pipeline model has three flows, two table entries and one overflow entry
(one bucket), two queues of two descriptors and tags of five values, one more
than the descriptors, so that tags wrap. Each cycle takes a
hairpin SOP at search A, the waiting new-traffic SOP at search B, a release
from the arbiter and a new key, all chosen freely. Only these same-cycle paths
are modelled:

- search B sees the entry that search A allocated or joined in that cycle,
- an entry released to zero stays when a packet joins it in that cycle,
- the offered free entry is picked from the registered valid bits, so a freed
  entry is offered two cycles later,
- a queue head compares its tag against the registered next tag out, so a
  release is seen one cycle later.

A hairpin descriptor becomes visible two cycles after the tracker stage and a
held one after one cycle, so a held packet reaches its queue first, as in the
third serious case of the design review. The model checks that counts equal the packets of
each entry, that tags of one entry are distinct and lie in its window, that a
flow's packets share one entry and leave in tracker order, that the offered
entry is idle and idle entries hold zero tags, and that some queue head is
always the next packet of its entry, so the heads cannot block each other.

Release 1.1
-----------

Release 1.1 adds one arbiter rule (the bypass packet goes first while the
SOP at the key register waits on a packet of its flow in the bypass FIFO)
and gives the FIFO 11 entries. Neither model changes. The protocol model lets
the arbiter choose any eligible queue head or the bypass head in every step,
and the pipeline model chooses the queue it reads freely in every cycle, so
the rule only narrows choices that both already cover. The FIFO depth is
scaled to two segments in the protocol model and is not part of the pipeline
model.

Fence
-----

Release 1.3 lets a held packet whose flow has a packet in the bypass FIFO
into its queue, fenced behind that packet (Hopak-HRA plan, section New
traffic). The protocol model has it behind ``FENCE``. A fenced admission
marks every bypass packet of the flow and gives the descriptor a fence flag,
a fenced head is not chosen while a marked packet remains, and the bypass
head goes first while one remains and its credits allow. A bypass packet
leaves the model's FIFO when it is chosen, so only packets not yet chosen
are marked, as the RTL sets fence bits only on SOP entries that the reader
has not taken. The fence is global, as in the RTL.

Since release 1.4 the fence is bounded by room rather than by credits
(release 1.3 asked ``promised`` >= 2 ``D`` + 112). A fenced admission is
made only while 1024 - ``reserved`` - ``L`` >= ``R`` + 2 ``D`` + 112 after
it, and while any fence stands every held admission, fenced or not, must
leave the same room. Until the last marked packet is chosen, ``free`` +
``promised`` then falls only by hairpins of segments that left the buffer
before the admission and by bypass segments. Rule 2 therefore keeps
returning credits until ``promised`` covers the marked packets by rule 3,
even if no queue is read. The model compares ``BUFFER`` - ``reserved`` -
``L`` with ``R`` + ``FENCE_ROOM``, where ``FENCE_ROOM`` = 2 ``D`` +
``MAXLEN`` + ``BYPASS_DEPTH``. It has no egress stage, so ``D`` +
``MAXLEN`` stands for the lookup pipeline and the packet on ``mo_``,
``BYPASS_DEPTH`` for the marked packet and the bypass packets ahead of it,
and the last ``D`` for the credits that the marked packet needs on top of
its length. That is 8 at ``D`` = 2. ``FENCE_GATE`` = 0 leaves the other
held admissions out of the room while a fence stands.

We run the fence at these sizes:

- ``protocol_fence`` and ``protocol_fence_low_limit`` have one flow,
  pipeline 1, ``D`` = 2 and 11 places in two queues of six. A fenced
  admission needs a queued packet of its flow and leaves ``R`` + 8 places,
  so 11 is the smallest buffer, and at five slots a queue a credited
  hairpin finds no queue with room. The room does not depend on
  ``promised``, so the fence now goes up at every ``LIMIT``, also below the
  old bound of 8. The two runs take the ends of the range, ``LIMIT`` = 8 and
  ``LIMIT`` = 4 (``D`` + ``MAXLEN``). Each takes about four minutes at three
  threads, most of it in the single-threaded liveness proof, so 5 to 7 are
  not run.
- ``protocol_fence_flows`` has two flows, one-segment packets, ``R`` = 0,
  ``D`` = 1 and 7 places in two queues of four, the smallest buffer for
  ``FENCE_ROOM`` = 5, at ``LIMIT`` = 2 and without the liveness property.
  With one flow every held packet admitted during a fence is itself fenced,
  so ``FENCE_GATE`` has no effect there (in a probe, ``protocol_fence`` with
  ``FENCE_GATE`` = 0 reached the same 6,063,864 states). A probe with two
  flows at the 11-place sizes (``LIMIT`` = 4, ungated, no liveness) was
  stopped after 600 s with 70 million states explored and no error.

A cover statement makes a fence run fail if no fenced admission is reached.
The place and tracker-count invariants loop over the slots, and the tag
space is ``BUFFER`` + 1, which is 9 at the other runs' sizes. Those runs
explore the same states as before the fence.

The model fails in three ways without the rules:

- Without the room (``FENCE_ROOM`` = 0) it deadlocks. Three held packets of
  two segments are admitted fenced behind a marked two-segment bypass packet,
  and after two hairpins ``BUFFER`` - ``reserved`` falls to 4 while
  ``promised`` = 3 and ``free`` = ``R``. The marked packet waits for
  ``promised`` = 4, no credit can be returned, and the queue heads are
  fenced or wait on their flow's tags.
- Without the fence wait, a fenced head leaves before its flow's bypass
  packet and the per-flow order check fires. This now happens under the
  committed room, since a fence can go up while ``promised`` is below ``D``
  + ``L`` of the bypass head. Under the old credit bound the wait was never
  exercised.
- Without the gate (``protocol_fence_ungated``), held packets of the other
  flow are admitted while the marked packet waits, behind the fenced head and
  at the head of the other queue, where they wait by tag on their flow's
  packets behind the fenced head. ``BUFFER`` - ``reserved`` falls to 1 with
  ``promised`` = 1 and ``free`` = ``R``, one credit short of the marked
  packet's ``D`` + ``L``, and the model deadlocks.

In probes that were not committed, ``FENCE_ROOM`` = 5 passed the deadlock
check at ``LIMIT`` 4 and 8 without the liveness property, and 4 deadlocked,
so the room of 8 is enough but not tight. An invariant added in another
probe showed that ``BUFFER`` - ``reserved`` stays at ``R`` + 6 or more while
a fence stands in ``protocol_fence`` (``R`` + 7 fails), against the ``R`` +
4 that the marked packets need.

The model has a fixed ``D``. The RTL never changes ``LOOKUP_DEPTH`` while a
fence stands, because the core defers new settings until every fenced bypass
packet has been issued, keeps the traffic disabled meanwhile and makes no
fenced admission while settings wait. The model runs therefore leave depth
changes out. The deferral is checked by the testbench case
``fenced_across_depth_change`` in the ``credit`` run and by the unit bench of
the registers.

Results
-------

The figures come from ``make model MODEL_THREADS=3`` at commit c7acec2, so
every run uses three threads. Times are on the project machine with rumur
2025.02.02, and the whole of ``make model`` took 20 minutes. A run that
fails stops at its first error, so its state count varies a little between
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Expected
     - Result
     - States
     - Time
   * - ``protocol_long``
     - pipeline 3, ``D`` = 3
     - pass
     - pass
     - 347,856
     - 10 s
   * - ``protocol_short``
     - pipeline 1, ``D`` = 2 (clamped)
     - pass
     - pass
     - 147,234
     - 4 s
   * - ``protocol_flows``
     - pipeline 1, ``D`` = 2, two flows, no liveness
     - pass
     - pass
     - 15,885,970
     - 155 s
   * - ``protocol_fence``
     - pipeline 1, ``D`` = 2, 11 places, six slots a queue, ``LIMIT`` = 8,
       fence with ``FENCE_ROOM`` = 8
     - pass
     - pass, fenced admission reached 11,010 times
     - 6,063,864
     - 259 s
   * - ``protocol_fence_low_limit``
     - as ``protocol_fence``, ``LIMIT`` = 4
     - pass
     - pass, fenced admission reached 6,186 times
     - 5,817,516
     - 254 s
   * - ``protocol_fence_flows``
     - pipeline 1, ``D`` = 1, one-segment packets, two flows, 7 places,
       four slots a queue, ``LIMIT`` = 2, ``FENCE_ROOM`` = 5, no liveness
     - pass
     - pass, fenced admission reached 34,896 times
     - 17,589,360
     - 188 s
   * - ``pipeline``
     - three flows, two entries
     - pass
     - pass
     - 633,304
     - 206 s
   * - ``protocol_unclamped``
     - pipeline 1, ``D`` = 1
     - fail
     - credit invariant fails
     - 447,530
     - 3 s
   * - ``protocol_tag_first``
     - pipeline 3, ``D`` = 3, tag before room
     - fail
     - deadlock
     - 7,266
     - 0 s
   * - ``protocol_no_margin``
     - pipeline 1, ``D`` = 2, held admission without the credit margin
     - fail
     - credit invariant fails
     - 65,215
     - 0 s
   * - ``protocol_fence_no_credit``
     - as ``protocol_fence``, ``FENCE_ROOM`` = 0
     - fail
     - deadlock
     - 671,736
     - 4 s
   * - ``protocol_fence_no_wait``
     - as ``protocol_fence``, fenced heads not held back
     - fail
     - per-flow order
     - 6,415
     - 0 s
   * - ``protocol_fence_ungated``
     - as ``protocol_fence_flows``, other held admissions not gated
     - fail
     - deadlock
     - 2,547,939
     - 21 s
   * - ``pipeline_b_blind``
     - search B reads only the registered table
     - fail
     - bypass of a tracked flow
     - 8
     - 0 s

Decisions
---------

These were needed to write the models and belong in the specification.

- Rule 4 needs a margin. A held packet is admitted only while ``free`` >=
  ``R`` + ``L`` + max(0, ``D`` + 32 - ``promised``). Without it a held packet can
  take the place that a read has just freed, and that read no longer turns
  into a credit (counterexample 3). With it, ``protocol_short`` and
  ``protocol_long`` pass.
- A held packet counts as waiting for rule 2 whenever a tracked packet sits in
  the new-traffic key register without being admitted, for any reason.
- In the models a packet leaves its tracker count when the arbiter chooses
  it. The next packet of its flow can then get the same tag while the tail of
  the first is still arriving or being read, so the write stream addresses
  places, never tags. The design releases later, in the cycle after the last
  segment is taken on ``mo_``. In both, the testbench must expect a tag to
  repeat on ``mo_`` once a flow has drained.
- The fence is bounded by the room 1024 - ``reserved`` - ``L``, not by
  ``promised``, and while it stands the room binds every held admission.
  Without the second part ``protocol_fence_ungated`` deadlocks.
- An overflow entry returns both tags to zero when its count returns to zero,
  like a freed table entry.
- The tag space must exceed the number of places. A flow can hold one packet
  per place, so 11-bit tags suffice for 1,024 places.
- The credit check allows for the return rate. Credits come back one at a
  time, so the lookup stage may lack a credit for a cycle. The model requires
  that the block can still return the missing credits from ``free`` and from
  the reads of the packet in progress that fit into the lookup pipeline.

Counterexamples
---------------

Each is a testbench case. The scaled traces are translated to design sizes.

1. **Lookup pipeline shorter than a packet, without the clamp.** Real lookup
   pipeline of 8 segments with ``D`` taken as 8. Fill the buffer with hairpins
   until ``free`` = ``R`` and ``promised`` is below 32, then let the arbiter
   start a 32-segment packet that the lookup model hairpins. Its SOP reaches
   the lookup stage with fewer than 32 credits, the pipeline is full, so the
   rest of the packet cannot leave the queue and no place is freed. The model
   found this at pipeline 1 and ``D`` = 1, with ``reserved`` = 6, ``promised``
   = 0 and one credit left to return. The testbench writes ``LOOKUP_DEPTH`` = 8,
   checks that ``DEPTH_IN_USE`` reads 32, and runs the same sequence with an
   8-stage lookup model without a stall.
2. **Held packet tagged before it has room.** ``D`` = 64, ``LIMIT`` =
   1024 - 93 - 32. A hairpin H1 of flow F arrives, then a 32-segment
   new-traffic packet N of F, while ``promised`` is at ``LIMIT`` and ``free``
   is below ``R`` + 32. With tag first, N takes tag 0 and waits. H1 leaves,
   H2 of F arrives with tag 1 and waits behind N's tag. No read, credit or
   admission can then happen. The testbench must see H2 leave first and N
   admitted after it.
3. **Held packet admitted while credits are short.** An 8-stage lookup model,
   ``D`` = 32, ``LIMIT`` = 64. Hairpins spend ``promised`` to near zero while
   held packets of a tracked flow keep arriving. Without the margin each freed
   place goes to a held packet, and a 32-segment packet whose SOP enters the
   lookup stage then waits with the pipeline full. The testbench must see
   ``nt_tready`` held low in this phase and no gap on ``hp_``.
4. **Search B blind to search A.** A hairpin SOP of a new flow F and a
   new-traffic SOP of F reach the tracker in one cycle. Search B must see the
   entry that A allocates and hold the packet behind the hairpin. If it reads
   only the registered table, the new-traffic packet goes through the bypass
   FIFO while F has a packet in the block. The order run covers it with the
   two SOPs 0 to 3 cycles apart.

What the models leave out
-------------------------

- The protocol model has at most two flows and one table entry. The run with
  two flows leaves out the liveness property, whose proof did not finish in
  five minutes after the 15.9 million states had been explored, and relies on
  Murphi's deadlock check. An earlier version with three flows and two
  entries passed 47 million states in five minutes without finishing, so two
  table entries are checked in the pipeline model only.
- The protocol model keeps tags relative to the next tag out of their entry.
  Tags are only compared for equality, so this hides only the wrap, which the
  pipeline model covers.
- A held packet's data is written at admission. Segment timing, bank
  conflicts, the striped buffer, the write buffers and the egress skid are not
  modelled, nor are resets, traffic enable, register changes and BIST.
- Credit returns are not limited to one a cycle and have no register delay or
  four-cycle hold-off after reset. The credit run in the testbench covers
  these.
- The pipeline model makes a hairpin descriptor visible two cycles after the
  tracker stage instead of four. With four it passed 2.0 million states in
  five minutes without finishing. Its packets are one segment long, queue room
  is an input, and it has one bucket.
- The pipeline model checks that the heads cannot block each other with an
  invariant. Its liveness proof in Murphi did not finish in time.
- The fence runs with two-segment packets have one flow, so the gate on the
  other held admissions is checked only with one-segment packets, at one
  ``LIMIT`` and without the liveness property. ``LIMIT`` 5 to 7 are not run
  at the 11-place sizes. Their pipeline is one segment shorter than ``D``, so
  the pipeline term of ``FENCE_ROOM`` has a segment of slack. The RTL's room
  of 2 ``D`` + 112 is derived in the plan, not by the model.
- Depth changes are left out of every run, since the RTL holds
  ``LOOKUP_DEPTH`` while a fence stands (section Fence).

Running
-------

``make model`` runs every configuration and fails when a passing run finds an
error, when an expected failure does not end with its error, or when a run
exceeds ten minutes (``MODEL_TIMEOUT``). It needs the Debian package ``rumur`` (``apt-get install -y
rumur``) and a C compiler, and it is not part of CI. Generated C, binaries and
logs go to ``build/murphi`` (``MODEL_BUILD``), and the verifiers are compiled with
``-O2 -mcx16`` and run with four threads (``MODEL_THREADS``).
