Hopak-HRA plan
==============

Hopak-HRA takes hairpinned packets back from the lookup result stage, tags
and counts them per flow, rewrites their realm and checksums so that the
second lookup sees them arriving from outside, and buffers them in four
queues. A credit arbiter merges them with new traffic from the parser onto
the bus into the lookup pipeline and returns buffer credits to the lookup
stage. A flow tracker keeps every flow's packets in the order in which they
entered the block.

The block is one flat level in ASAP7: about 110,000 cells (section Sizes)
and 20 ``fakeram_256x128`` macros, with ``core_clk`` at 1.47 GHz (0.680 ns, SS,
0.63 V, 100 C) and the AHB-Lite registers on ``hclk`` at 400 MHz. The ports,
metadata, framing, credit rules, ordering, resets, registers and BIST as seen
from outside are specified in the Hopak-HRA interface specification. This
plan describes the structure behind them, and the floorplan, power and
clocking of the block.

Units and pipeline
------------------

Memories, clock gates and synchronizers are used only through their wrappers
(``hra_sram``, ``hra_clock_gate``, ``hra_sync``, ``hra_reset_sync``). The top
module ``hopak_hra`` takes one parameter, ``TRACKER_ENTRIES`` (planned 128,
accepted 32 to 160, set after the first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Instance
     - Function
   * - ``hra_hp_ingress``
     - ``u_hp_ingress``
     - Input register at the ``hp_`` pins, segment counter, SOP detect,
       ``L`` from the length, credit bookkeeping at the SOP.
   * - ``hra_tracker``
     - ``u_tracker``
     - Associative table of ``TRACKER_ENTRIES`` entries plus four bucket
       overflow entries. Search A (hairpin SOP) and search B (new-traffic
       SOP, which sees A) in one cycle, one release port, eight tag-read
       ports (each queue's head and next head). Keys are registered beside
       the table.
   * - ``hra_loopback``
     - ``u_loopback``
     - Realm set to 0, IPv4 and L4 checksums patched from the deltas, deltas
       cleared. Two stages on every segment.
   * - ``hra_nt_ingress``
     - ``u_nt_ingress``
     - Two-entry input FIFO at the ``nt_`` pins so that ``nt_tready`` comes
       from a register, tracker query, then either the bypass FIFO or the
       held stream.
   * - ``hra_placer``
     - ``u_placer``
     - At each admitted SOP, in tracker order, picks the queue and assigns
       the start slot and descriptor slot. Keeps the tail, descriptor tail
       and free count of each queue.
   * - ``hra_write_port``
     - ``u_write_port``
     - The hairpin and held streams merged into one write register per arm,
       each segment tagged with its bank and row. The held stream register
       holds a held segment while it waits.
   * - ``hra_queue`` (x4)
     - ``u_queue0`` .. ``u_queue3``
     - Bank ``b``: four data macros (``u_data0`` .. ``u_data3``) forming one
       512-bit row, the bank port register, the write buffers, the read
       register, and the descriptor macro ``u_desc`` with the ring, valid
       bits and head FIFO of logical queue ``b``.
   * - ``hra_arbiter``
     - ``u_arbiter``
     - Packet-granular choice among the four queue heads and the bypass
       FIFO, per-flow eligibility by tag, reads, tracker release, credit
       return.
   * - ``hra_egress``
     - ``u_egress``
     - Arm read mux, elbow register, source mux, egress register at ``mo_``
       with a five-entry skid, ``mo_tkeep`` and ``mo_tlast`` rebuilt from the
       length.
   * - ``hra_ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave, registers, and the two handshakes that carry the
       configuration word to the core and the status word back.
   * - ``hra_mbist``
     - ``u_mbist``
     - March C- over all 20 macros in parallel through the bank port and read
       registers.
   * - ``hra_reset_sync``
     - ``u_core_reset_sync``, ``u_fabric_reset_sync``
     - Asynchronous assertion, two-stage release, bypassed by ``test_mode``.
   * - ``hra_sram``
     - ``u_data0`` .. ``u_data3``, ``u_desc``
     - One macro (``u_macro``). Read data appears the cycle after the read
       and holds until the next access.
   * - ``hra_sync``
     - in ``u_ahb_regs``
     - Two-flop synchronizer for the handshake requests and acknowledges.
   * - ``hra_clock_gate``
     - in the units
     - ``ICG`` cell with its test enable on ``scan_en``.

Hairpin path
~~~~~~~~~~~~

An uncontended hairpin passes twelve register stages. Cycle 0 is the cycle in
which the SOP is sampled at ``hp_``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``hra_hp_ingress``
     - Pin register. SOP and ``L`` decoded, ``promised`` lowered and
       ``reserved`` raised by ``L``.
   * - 1
     - ``hra_tracker``
     - Key register beside the table (flow hash, ``L``, SOP). Data follows in
       a parallel register.
   * - 2
     - ``hra_tracker``, ``hra_placer``
     - Search A gives tag and tracker index. The placer gives queue, start
       slot and descriptor slot.
   * - 3
     - ``hra_loopback``
     - One's-complement sums of the checksum words and deltas.
   * - 4
     - ``hra_loopback``
     - Final checksum, UDP zero rules, realm and deltas cleared in the
       metadata.
   * - 5
     - ``hra_write_port``
     - Arm write register: segment with its bank and row. Segment 0
       carries the descriptor.
   * - 6
     - ``hra_queue``
     - Bank port register drives the macros, write at the end of the cycle.
       The descriptor becomes visible to its queue.
   * - 7
     - ``hra_arbiter``
     - Choice among the four heads and the bypass FIFO.
   * - 8
     - ``hra_queue``
     - Read row in the bank port register.
   * - 9
     - ``hra_queue``
     - Read register beside the bank, or the segment taken from the write
       buffer.
   * - 10
     - ``hra_egress``
     - Each arm's two banks combined beside the arm, then the arm select
       and the elbow register.
   * - 11
     - ``hra_egress``
     - Egress register at ``mo_``.

This uses 12 of the 14 cycles allowed. Input and tracking take three, the
translator two, the write two, arbitration and the read three, and the egress
two. We keep the two spare cycles for timing closure, because the tracker and
the elbow crossing are the paths most likely to need another register. The
figure holds for any packet length because a read trails the write of the
same packet by two segments on other banks (see the next section). The
latency run measures it with 32-segment packets.

The checksum fields can lie in any of the first five segments
(``l4_offset`` reaches 255). Offsets are even and segments are 64 bytes, so a
16-bit field never straddles two segments and each segment is patched on its
own.

New traffic
~~~~~~~~~~~

New traffic enters a two-entry FIFO at the pins. ``nt_tready`` is a register
set from the FIFO count after the current cycle, so it never waits on a
transfer in flight. The FIFO entries do not move, and a pop only steps the
read slot. The head then takes cycle 1 at the key register and cycle 2 at
search B, in the same cycle as search A and after it. A packet whose flow has
packets in the block (an entry hit, a hairpin of the same flow in search A,
or a busy overflow entry of its bucket) is held. Other packets go to the
bypass FIFO, which holds eleven segments with their metadata and flow hash.

The depth follows from the held path. A held SOP that goes into an empty
queue is issued seven cycles after it leaves the key register, set by its
descriptor: the placer's descriptor register, the write into the queue's
descriptor macro, the read back, the macro's read data, the landing
register, and the head entry with the choice, since its eligible flag loads
with it. While the held packet streams in no segment enters the FIFO, so the
reader needs seven unissued bypass segments at that point when nothing else
is eligible. The FIFO has them only if the held SOP leaves the key register
in its first cycle, as the bypass SOPs ahead of it did. A held SOP that
waited there on its flow's bypass packet would let the FIFO drain with
nothing behind it, so such a SOP is fenced and moves on (see the fence
below), and waits only while the queues are too full for the fence. An
issued bypass segment keeps its entry for three more cycles,
until the egress loads it into the elbow register, so seven plus three
entries are needed. The FIFO keeps the eleven of release 1.1, whose held
path took eight cycles, so one entry is spare. The FIFO and its read
port stay in the new-traffic ingress, and its one 512-bit read bus runs to
the elbow register as before, so the depth adds no wire to the elbow cuts.

A held packet is admitted only when all of these hold:

- ``free`` >= ``R`` + ``L``, or ``R`` + ``L`` + 1 while ``promised`` <
  ``D`` + 32, so that it never takes the place of a credit returned in the
  same cycle (rule 4),
- the queue that the placer offers it has ``L`` free slots,
- the bypass FIFO holds no packet of its flow and no fence stands, or
  1024 - ``reserved`` - ``L`` >= ``R`` + 2 ``D`` + 112 (the fence below),
- the held write stream can take its first segment.

Admission, tag, count, reservation and placement are then one step in that
cycle. The admission comes late in the cycle from the tracker, so it reaches
``free`` and ``reserved`` one cycle later. The arbiter takes the pending
length off ``free`` in that cycle, so that rules 2 and 4 never see the space
twice. A held packet that is not admitted changes no state. Held segments go
through the held write stream without translation. The oldest held packet
of a queue can reach the head before its last segment is pushed, and it is
then chosen only when no complete head is ready and read up to its last
pushed segment.

A held packet admitted while the FIFO holds a packet of its flow is fenced.
Its descriptor carries a fence flag, and each SOP entry of its flow in the
FIFO at that moment gets a fence bit, which clears when that SOP is issued
or leaves. The arbiter does not choose a fenced head while any fence bit is
set, and it chooses the bypass packet first whenever rule 3 allows, so the
held packet leaves after its flow's bypass packets and a hairpin of its
flow that came before it keeps its earlier tag. A fenced head stops its
queue, and heads of other queues can wait on it through their flows' tags,
so the fenced entries must be sure to pass rule 3 even if every read stops.
Rule 2 returns a credit in every cycle while ``promised`` is below ``D`` +
32 and ``free`` is above ``R``, so it is enough that ``free`` +
``promised``, which is 1024 - ``reserved``, stays at ``R`` + ``D`` + 33 or
more until the last fenced entry is chosen. A queued segment read after
the admission frees its place before it can come back as a hairpin, so
until then that sum falls only by hairpins of segments that had left the
buffer before, what the lookup pipeline holds (``demand``, at most ``D`` +
31, see section Credits) and the egress (6), and by bypass segments, the
rest of the packet being read (32) and the entries ahead of the fenced
one (10). That is ``D`` + 79, so a fenced packet is admitted only while
1024 - ``reserved`` - ``L`` >= ``R`` + 2 ``D`` + 112. Every other held
admission lowers the sum too, so while any fence bit is set each held
packet is admitted only within the same room. The arbiter registers the
room from the next counts, as 1024 - (2 ``D`` + 112) - ``reserved``, takes
the pending held length off after the register as for rule 4, and the
new-traffic ingress compares it with ``R`` + ``L``. At the reset depth the
queues may then hold 691 segments with the fenced packet, at any ``LIMIT``,
and above ``D`` = 409 the room is never there. Otherwise the held packet
waits at the key register as before, which happens only while the queues
are nearly full.

The argument holds for one ``D``. A depth raised while fenced packets hold
their places can leave 1024 - ``reserved`` - ``R`` below the new ``D`` +
``L`` of the fenced bypass entries, and rule 2 then stops at ``free`` =
``R`` for good. The core therefore takes new settings only in a cycle in
which no fence bit is set and no SOP at the key register waits on its
flow's bypass packet, keeps its traffic disabled while they wait, and
admits no fenced packet meanwhile (interface specification, section
Registers). The fenced entries then pass rule 3 by the depth of their
admission, as the argument above needs.

A SOP moves on from the key register in its first cycle when both of its
routes have room, so that the tracker's late answer only selects the route
and never gates a wide register. A SOP whose flow is known untracked needs
room only in the bypass FIFO, where it goes behind its own flow's packets. A
flow becomes tracked only through a hairpin SOP of that flow, or a hairpin
SOP of its bucket that takes the bucket's overflow entry, and every SOP in
the FIFO was routed untracked. Each FIFO entry therefore keeps a clean flag,
cleared by such a hairpin SOP from its routing cycle on, and
``flow_untracked`` is registered a cycle ahead when the SOP about to enter
the key register finds a clean SOP entry of its flow, or follows an
untracked SOP of its flow at the key register. The tracker's overflow answer
comes late in the cycle and reaches only these registers. In the SOP's first
cycle a hairpin SOP of its flow cancels the flag, and so does one of its
bucket while the tracker's registered hint says that it may take the
overflow entry (no free entry on offer, or the overflow entry busy). The
tracker's answer reaches only these one-bit registers. A SOP that waits
keeps the answer of its first cycle, which still holds unless such a
hairpin SOP or a release of its entry came in between, and from then on
waits only for the room of its own route. While it waits, ``nt_tready``
falls once the FIFO is full, and hairpins of its flow that arrive meanwhile
pass it.

Traffic disable takes effect at a packet boundary. A counter at the pins
follows the framing of the packet being taken, from the length on its SOP,
and keeps ``nt_tready`` up until the last segment of a packet that has
started. A bypass packet can be chosen before all of it has arrived, so a
packet cut short at the pins would stop the reader and every queue behind
it.

Arbiter and egress
~~~~~~~~~~~~~~~~~~

A queue head is eligible when its tag equals its flow's next tag out plus
the packets of its flow in flight, that is chosen but not yet released. The
flag is registered and also counts the packet chosen in the same cycle, so
the late tag read meets only a compare. The next head of each queue is
judged the same way, from copies of its tracker index and tag and a tag read
of its own, and the flags load from that judgement on a pop and while the
queue is empty. A new head is therefore eligible in the cycle after the pop
or its arrival, whatever its flow, as the choice after a one-segment packet
needs. An eight-entry ring holds the tracker index of each chosen queued
packet until its release. The bypass head is eligible when a whole SOP is at
the FIFO head and ``promised`` >= ``D`` + ``L``. The arbiter chooses round
robin over eligible sources, alternating recirculated and new traffic when
both are eligible, and chooses the next packet one cycle before the current
one ends so that packets follow without a gap. While the SOP at the key
register waits on a packet of its flow in the bypass FIFO, the bypass packet
goes first, because nothing enters the FIFO until it has left. It also goes
first while a fenced held packet waits (section New traffic), and a fenced
head is not chosen until its fence clears. ``reserved``
falls by one per segment read.

The tracker release of a queued packet is made in the cycle after its last
segment is taken on ``mo_``, not at the choice. Until then the packet still
counts for its flow, so a new-traffic packet of that flow that arrives
meanwhile is held behind it and cannot overtake it through the bypass FIFO.

``mo_tready`` only enables the egress register and the skid. The handshake
is registered before it reaches the reader's count of segments in flight,
the tracker release and ``MO_PACKETS``. The reader issues while fewer than six
segments lie between the bank port register and ``mo_``, counting a segment
taken in the cycle before as gone, and the egress register and the
five-entry skid hold all six. ``mo_tkeep`` is built at the source and kept in
the skid with its segment.

Each bank raises a read flag in the cycle after its read register loads, and
only the bank being read raises it. Each arm ORs its two read registers, each
gated by its own flag, and ``lane_bank[1]`` then selects the arm at the elbow
register. The two arm buses are kept as nets through synthesis, so that one
512-bit read bus leaves each arm.

Throughput
~~~~~~~~~~

Every saturated run must carry a segment in every cycle of its window:
``workload`` and ``heavy`` with ``+full_rate``, and their further cases
always (short packets with hairpins and pairs of a bypass and a held packet
of one flow in ``workload``, short new traffic over eight flows and
untracked new traffic beside hairpins of other flows in ``heavy``). The figures below were run with
``+full_rate`` by ``make bench-sim``: release 1.0 (8 entries) at fef864e,
and release 1.1 (11 entries and the bypass-first rule above) at 7120047.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Release 1.0, seeds 1 to 400
     - Release 1.1, seeds
     - Release 1.1, below 1.0
   * - ``heavy``
     - none below 1.0
     - 1 to 400
     - none
   * - ``workload``
     - 25 below, lowest 0.9975 (seed 159)
     - 1 to 1400
     - none

The RTL of b50d605 gives 1.0 in ``heavy`` at seeds 1 to 120, and in
``workload`` at seeds 1 to 1,200 with every case inside, the pairs with
hairpins of eight other flows at 40%, at a ``LIMIT`` of 150 to 271 and
beside runs of other hairpins among them (simulator runs of b50d605).

At commit 96626d7 the Verilator build of ``make bench`` (seed 3) gave 1.0000
for ``heavy`` and 0.9995 for ``workload``. The sign-off bench run measures
1.0 for both at its own seed. The workload's lost
cycles have a cause of their own. In every one of them the reader found no
eligible packet, because the queues held at most a head that had just
arrived and new traffic was the only source. Any stall of the new-traffic
path then shows on ``mo_``:

- a held packet that is still streaming in (up to 32 cycles) is read only
  up to its last pushed segment, so the reader can go no faster than the
  parser on it,
- a SOP waits at the key register while a packet of its flow is in the
  bypass FIFO, its flow is not known untracked and one of its routes has no
  room, and a held SOP waits there on its flow's bypass packet while the
  fence room is not there,
- a held segment waits for a hairpin segment in its arm while the reader
  does not follow its packet, and at the start of a held packet, so a held
  packet can enter at less than one segment a cycle until the reader
  chooses it (section Striped buffer),
- a reader that trails a hairpin by one segment waits a cycle for a segment
  pushed late from the write port's skid,
- a fenced head waits while any fence bit is set, also one of another
  flow's packet, and fence bits stand only on SOPs that the reader has not
  yet taken.

In release 1.0 the bypass FIFO held eight segments, and new traffic built no
reserve beyond that while the reader was on a long queued packet. Its misses
came from the held path, which then needed eight unissued bypass segments
ahead of the reader, and release 1.1 has the 11 entries of section New
traffic. With 11 entries alone, ``workload`` still lost cycles at seeds 765
and 1035, where a SOP waited 35 to 47 cycles at the key register on its
flow's bypass packet while the reader served a long queued packet. The
bypass-first rule closes that case (Hopak-HRA verification, section Eleven
bypass entries).

Before the placer change of 96626d7, at seeds 1 to 40 with 8 entries, a
16-segment bypass FIFO left 2 seeds below 1.0 (lowest 0.9990, about 5,000
more flops), and bypass packets first whenever they held up ``nt_``, or
queued packets always first, left 10 and 8. None of these was taken.

Striped buffer
--------------

The buffer has 1,024 segment places in four logical queues of 256. Slot ``j``
of queue ``q`` is held in bank {``j[0]``, ``j[1]``} at row ``64*q + j/4``. A packet takes
consecutive slots of one queue, so its segments rotate over the four banks
from a start bank set by the queue's tail. One stream, either a hairpin being
written or a packet being read, therefore meets each bank at most once in
four cycles within a packet. A read that trails a write of the same packet by
a fixed distance meets it on a bank only if the distance is a multiple of
four, and on the uncontended hairpin it is two.

Reads go first so that a packet being read, even one of a single heavy flow,
keeps one segment per cycle while writes to the same bank wait. Each bank
does one access per cycle, in this order:

1. a read,
2. the oldest hairpin entry of the bank's write buffers,
3. the oldest held entry,
4. a new write, hairpin before held.

Each arm has one write bus of row and 512 data bits from its own register in
the write port, so at most one segment enters an arm per cycle. Each bank
keeps four write entries for the hairpin stream and two for the held stream,
and both kinds are loaded from the arm's bus. A read of a row that is
still in an entry takes the data from it, so a read never waits for a write
to reach the macro. A place is never written twice before it is read, so a
read matches at most one entry.

The read register loads two cycles after the read, and in the cycle between
a full hairpin buffer drains its oldest entry and refills it with the next
push. A read that matched the entry being drained then takes its data from
the bank port register, which holds the same copy for the write.

A hairpin write never waits upstream, and it takes its arm's register in
the cycle after the translator, or a cycle later from the skid described
below. A bank drains an entry only in a cycle without a read, so the
hairpin entries must hold every push that arrives while the bank is read.
The slots of one queue in a bank lie four apart, and both the reader and a
hairpin packet take a queue's slots in order, so in any run of cycles each
queue gives a bank at most one read and one push in four. The reader
therefore reads a bank in at most four cycles in a row (a head of each
queue in that bank), and at most four pushes arrive in those cycles. After
such a run the next heads and tails of those queues lie in other banks, and
the bank drains faster than pushes reach it. Four hairpin entries cover the
run, and the bank stays open to reads. With two, a third push in a run of
reads found both entries in use and the bank had to close to the read, which
cost a segment on ``mo_``.

The busy flag remains as the guard of the entries. A bank whose four
hairpin entries are all in use is closed to reads in a cycle with a hairpin
push, because a read leaves the entries as they are and needs room for the
push. The bound above does not cover hairpin packets of one queue that
have held packets between them in its slots, where the pushes to a bank may
come closer than one in four (Hopak-HRA verification, section Known
weaknesses).

Slot ``j`` of a queue lies in bank {``j[0]``, ``j[1]``}, so each stream
changes arm from one segment to the next (banks 0, 2, 1, 3 in turn). When a
hairpin segment and a held segment want the same arm, one of them waits a
cycle, and the two streams then run in opposite arms until one of them
starts a new packet. While the reader follows a held packet that is still
arriving, the held segment goes first and the hairpin segment waits in a
skid register of the write port. The skid drains in the next cycle, since the
held stream has moved to the other arm, so a hairpin stream is at most one
cycle late and never waits upstream. At other times the hairpin segment goes
first, because the reader may trail a hairpin by the least distance, and the
held segment waits in the held stream register. The held segment also waits
where it would take the arm of the skid's segment, which happens only at the
start of a held packet, and while its bank's held entries could be full when
it arrives. The write port reads the bank's count a cycle ahead of the push,
so a held push already on the arm bus counts as an entry in use. The
new-traffic pipeline waits behind a waiting held segment.

A followed held packet therefore enters the buffer at the pace of the parser
once its first segment is in. A hairpin segment that came from the skid
reaches its bank a cycle late, and a reader that trails that hairpin by one
segment waits a cycle for it. A second write bus for each arm would remove
the waits of either stream, but it brings 520 more wires across the elbow to
the SE arm (run record, Eleventh layout).

The descriptor macro of each queue is a ring of 256 descriptors with a valid
bit per slot kept in flops. A head refill read has priority over a descriptor
write, and writes wait in a two-entry buffer. Each queue keeps a head FIFO of
six descriptors, refilled from the ring ahead of the arbiter, so that the
next packet's descriptor is ready when the current one is chosen. A
descriptor for an empty queue goes straight into the head FIFO.

The head FIFO offers the arbiter its second entry as the next head, or the
arrival from the ring when it holds one entry or none, so that a head of any
flow can be chosen in the cycle after a pop (section Arbiter and egress). A
descriptor that is still arriving is offered only when it comes from the
ring. A hairpin descriptor that goes straight into the head FIFO arrives two
cycles ahead of its first segment, and a choice in its arrival cycle would
read that segment in the cycle of its push, before the bank holds it.

A refill takes several cycles from the pop that makes room to the
descriptor being eligible at the head, through the ring read, the macro's
read data and the landing register. Runs of one-segment packets of one
flow can all go to one queue, and four entries then left a gap of a cycle
in every five packets on the heavy run (0.989 segments per cycle). Six
entries cover the refill, and the run holds one segment per cycle.

Six entries are enough only while the descriptor port is free for the
refills. Every descriptor write into a queue takes that port for a cycle.
When held packets went to the queue with the most room, they went to the
queue being read, because reads free its slots, and a run of one-segment
held packets then shared the port with that queue's refills. Its head FIFO
ran empty and the output lost two or three cycles (heavy run at seeds 2, 4
and 31 of 1 to 40 in the simulator, 0.9992 to 0.9995). A held packet
therefore goes to a queue that the reader is not on whenever such a queue
fits it (see Ordering and the tracker).

Every macro input is driven straight from the bank port register beside the
bank, and every macro output lands in the read register beside it.

Descriptors
-----------

One descriptor per packet is kept in its queue's descriptor macro. The
metadata layout is given in the interface specification, section Metadata.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 95:0
     - ``metadata``
     - ``tuser`` as it will leave on ``mo_``. For a hairpin this is after
       translation (realm 0, deltas 0). A held packet keeps its own.
   * - 103:96
     - ``start``
     - first slot of the packet in its queue
   * - 111:104
     - ``index``
     - tracker entry, ``TRACKER_ENTRIES`` + bucket for an overflow entry
       (``INDEX_WIDTH`` = 8 for 128 and 160 entries, zero-extended below)
   * - 122:112
     - ``tag``
     - the packet's per-flow tag
   * - 123
     - ``recirculated``
     - 1 for a hairpin
   * - 127:124
     -
     - zero

``L`` is not stored. It is derived from the stored length by the framing rule
(``L`` = 32 for a length of 0 or above 2048), which keeps the descriptor
within the macro's 128 bits. Every descriptor is tracked, so no tracked flag
is needed.

Credits
-------

The credit rules, numbered 1 to 5, are given in the interface
specification, section Hairpin input and credits. Internally, each count
moves at the first stage that sees its event (``promised`` and ``reserved``
at the hairpin ingress register, ``reserved`` again one cycle after the
admission of a held packet, with the pending length taken off ``free`` in
between), and segments in transit between stages are counted against the
rules, so that no credit is returned for a place that is about to be taken.

Because ``free`` + ``promised`` = 1024 - ``reserved``, the margin of rule 4 is
met below ``D`` + 32 exactly when 1024 - ``reserved`` - (``D`` + 32) >= ``R`` +
``L``, and that sum does not change when a credit is returned. The arbiter
therefore registers one admission room, ``free`` from ``D`` + 32 up and that
sum below it (never less than 0), takes the pending held length off after the
register, and the new-traffic ingress compares it with ``R`` + ``L``. No held
packet is admitted in the cycle after ``LOOKUP_DEPTH`` changes, because the
registered room still holds the old depth then.

We call ``demand`` the segments that the lookup stage will still need credits
for: the segments that have left on ``mo_`` and can still return on ``hp_``,
and those already credited by the lookup stage that have not arrived yet. The
lookup pipeline holds at most ``D`` segments, so ``demand`` is at most ``D``
plus the rest of the packet now leaving on ``mo_``.

Why the rules hold
~~~~~~~~~~~~~~~~~~

- ``free`` >= ``R`` always. Only a credit return (while ``free`` > ``R``) and
  a held admission (while ``free`` >= ``R`` + ``L``) lower ``free``. A hairpin
  SOP moves ``L`` from ``promised`` to ``reserved`` and leaves ``free`` as it
  was.
- ``promised`` >= ``demand`` always. A hairpin arrival lowers both by ``L``.
  A bypass packet adds ``L`` to ``demand`` only after rule 3 has seen
  ``promised`` >= ``D`` + ``L``. A queued segment that is read adds one to
  ``demand``. While ``promised`` < ``D`` + 32 the place it frees lifts
  ``free`` above ``R`` and is returned as a credit, because credits go ahead
  of held packets in that range and both reads and credits run at one a
  cycle. A held packet admitted in that range leaves ``D`` + 32 -
  ``promised`` places beyond its length, at least one, so a credit of the
  same cycle still finds ``free`` above ``R``. From ``D`` + 32 up the margin
  covers ``D`` in flight and a whole packet.
- The lookup stage never waits for a credit, provided it has taken every
  segment of a packet from ``mo_`` before it checks that packet's credits. The
  credits for a queued packet are returned as that packet is read, so they are
  all there by then.
- Reads always make room. A read is never gated by credits (rule 1), ``mo_``
  never stalls for credits, and the oldest queued packet is always eligible by
  tag. Every read raises ``free`` or ``promised``. A fenced head waits only
  for the bypass packets that were in the FIFO at its admission, which go
  first. The fence room keeps ``free`` + ``promised`` at ``R`` + ``D`` + 33
  or more until they are chosen, so rule 2 returns credits until they pass
  rule 3 whatever the reads do (section New traffic), and the wait ends
  without any read.
- A hairpin always finds a queue with room. It arrives only while the lookup
  stage holds ``L`` credits, so at least ``R`` + ``L`` places are unassigned.
  A queue's free slots are contiguous in its ring, so if no queue could take
  the packet, each would have at most ``L`` - 1 free and the total would be at
  most 4(``L`` - 1). That needs ``R`` <= 3 ``L`` - 4, which is 92 for
  ``L`` = 32. ``R`` = 93 = 3 x 31 is the smallest value that rules this out.
  The same argument places an admitted held packet, and after admission
  ``free`` >= ``R`` still holds for the hairpins.
- A held packet is starved only while ``promised`` stays below ``D`` + 32.
  From ``D`` + 32 up, no credit is returned while it waits, so reads raise
  ``free`` until it is admitted. A lookup stage that spends each credit as
  soon as it is returned keeps ``promised`` below ``D`` + 32 and ``D`` + ``L``
  while hairpins take every cycle of ``mo_`` (for example when every packet
  hairpins again). New traffic, held and bypass alike, then waits for as long
  as that lasts, and it is taken again once the hairpins fall to half of the
  output.

So with every queue full the lookup stage holds a credit for every hairpin
in flight, reads continue and the arbiter cannot deadlock.

Lookup depth of at least 32
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 16-deep lookup pipeline with the queues full and ``promised`` at 17 fails.
A 32-segment packet is read and will hairpin again, its first 16 segments fill
the pipeline and return 16 credits, and the lookup stage then waits for 32
credits while ``mo_`` stalls, so the rest of the packet is never read. The
hardware therefore clamps ``D`` to at least 32, the longest packet, even when
the real pipeline is shorter (rule 5). The lookup side must take a whole
packet from ``mo_`` before it waits for that packet's credits, and a pipeline
shorter than 32 segments needs a buffer ahead of its credit check to do so.
The integration notes state this obligation.

Held admission in one step
~~~~~~~~~~~~~~~~~~~~~~~~~~

If a held packet took its tag before it had room, every later packet of its
flow would wait behind it by tag. With the buffer full of those packets, no
read could make the room it waits for, and its flow would be blocked for
good. Admission, tag, count, reservation and placement are therefore one step,
taken only when the packet has room. A held packet that waits changes no
state, and hairpins of its flow pass it and take the earlier tags.

Models
~~~~~~

The protocol model covers the credit, queue and tracker protocol at two
queues, two tracker entries and short packets, with ``R`` scaled to those
sizes and a lookup pipeline shorter than a packet. It keeps the lookup stage's
in-flight segments and credit count, and it also contains the old held
behaviour (tag before room) to show that failing. The tracker pipeline model
follows the tracker, placer and admission cycle by cycle with its tables,
including searches A and B in one cycle, release and allocation on one entry,
and the bypass compare. What each model leaves out is recorded with its
results.

Ordering and the tracker
------------------------

The ordering seen at the ports is specified in the interface specification,
sections Ordering and Where requests meet. Inside, a tracker entry holds a
valid bit, the 32-bit flow hash, the next tag in and the next tag out. Their
difference is the count of the flow's packets in the block. Tags are 11 bits.
At most 1,024 packets fit in the buffer, plus a few in the pipeline stages,
so a flow's tags never wrap onto a packet still in the block.

- On a miss with a free entry, and the bucket's overflow entry idle, the entry
  is allocated with tag 0.
- On a miss with no free entry, or with the bucket's overflow entry busy, the
  overflow entry of bucket ``flow_hash[1:0]`` gives the tag. Overflow entries
  are never freed and are idle while their count is 0. When a release brings
  that count to 0 and no packet joins in that cycle, both tags return to 0,
  as for a freed entry. A flag per bucket (``overflow_clear_q``) applies this
  a cycle late, with the tags read as 0 meanwhile, so the table-wide hit
  still reaches only flag registers.
- Search B sees search A of the same cycle. Both on one flow give B the tag
  after A's.
- An entry is freed when a release brings its count to 0 and no packet joins
  it in that cycle. A release and a join in one cycle move both counters.
- The free entry for an allocation is chosen a cycle ahead from the
  registered valid bits, so an entry freed in cycle ``t`` can be allocated
  from ``t`` + 2.

The placer puts each packet in any queue with room, so a flow's packets can
sit in several queues. The hairpin takes the queue with the most free slots.
A held packet takes, of the other queues when a hairpin is placed in the
same cycle, the one with the most free slots among those that fit it and
are not being read, and only when none of them fits the one with the most
free slots. A head leaves only when its tag is
its flow's next tag out. The oldest queued packet is at the head of its
queue and is the oldest of its flow, so it is always eligible and this order
cannot deadlock. One heavy flow spreads over all four queues. The placer
forms its choices from its registered counts, and the hairpin SOP and the
held packet's fit only select among them, so little of the choice lies in
the tracker cycle.

Resets
------

What each reset alone does at the ports is given in the interface
specification, section Clocks and resets. Each reset is asserted
asynchronously and released through ``hra_reset_sync`` in its own domain.
Every other register has a synchronous reset or none (pure data qualified by
a valid bit). Every clock gate is held open while its domain's reset is
asserted, so that the synchronous reset reaches the gated registers.
Every control output comes straight from a flop with a synchronous reset.
The egress data register has none, so ``mo_tlast`` has a flop of its own on
the free-running clock, loaded with the same enable.

Each reset must be held low for at least 8 cycles of its own clock. This is
enough for the following reasons.

- The synchronized reset falls at once with the pin and rises two edges after
  it, so the registers of the domain see it for at least 10 edges. One edge
  clears every register, and every pipeline with it, because all are reset
  together. The rest is margin for the reset net's distribution, which is
  timed as an ordinary synchronous path.
- The macros hold no state that matters. Queue contents are qualified by the
  pointers and valid bits, which are registers.
- The two handshakes between the domains are four-phase and use levels, not
  pulses. A side in reset drives its request or acknowledge to 0, which is the
  idle level, and the other side then completes its phase. After release the
  core drops the settings of the first configuration word, which may have
  been loaded before the reset, and takes them from the next. The BIST start
  and the counter clear ride as level bits in exactly one word each, and the
  core uses them even in that first word. A start written just before a core
  reset therefore runs once after it, or is lost.
- ``core_rst_n`` is shared with the lookup stage and the parser, so their
  credit counters clear with ours. No credit is returned in the first four
  cycles after the core's release, which covers a lookup stage released a few
  edges later.

The resets run tests each reset alone and both together in mid-traffic, with
an access in the first cycle after each. The reset_min run holds each at
8 cycles from a random state and in each cycle of a crossing.

Registers
---------

The register map is given in the interface specification, section
Registers. The registers live on the fabric side. The core side holds the
clamped ``D`` and ``LIMIT`` in use, the traffic enable, the counters,
``ERROR[4:0]`` and the BIST status, and ``ERROR[5]`` stays with the registers.
A configuration word carries a traffic enable, ``D``, ``LIMIT`` and one bit
each for the BIST start and the counter clear to the core, and a written
start or clear rides in exactly one word. A status word carries the status,
errors, counters, ``promised`` and ``reserved`` back. Both words cross
continuously through their handshakes, so a snapshot is at most 16 ``hclk``
cycles old.

The core applies a new ``D`` and ``LIMIT`` together, and only from a word
whose enable is 0. The word's enable is therefore ``TRAFFIC_EN`` held at 0
while settings are unsent: a write of ``LOOKUP_DEPTH`` or ``CREDIT_LIMIT``
taken with ``TRAFFIC_EN`` at 0, and the fabric reset, set
``settings_unsent``, and it clears when a word with the enable at 0 is
loaded. Without it, ``TRAFFIC_EN`` at 0 only between two loads of the word
would leave the old settings in use. ``TRAFFIC_EN`` written to 1 before the
settings have gone out takes about one handshake longer to reach the core.

Memory BIST
-----------

``hra_mbist`` runs March C- over all 20 macros in parallel. March C- takes
10 operations per word, 2,560 for the 256 words, so a run takes about 2,600
core cycles with the start crossing and the read pipeline (2,596 on the
routed netlist of the second layout). Each bank drives
its five macros from its own bank port register with the BIST row and a
replicated data bit, registers the read data beside the macros, compares it
with the expected bit, and returns one registered mismatch bit per macro. The
controller ORs the 20 bits into the result.

BIST starts only if traffic has not been enabled since the last core reset,
and traffic stays disabled while it runs, so no credit can be outstanding.
The queues, write buffers, descriptor valid bits and head FIFOs are
cleared at the end, because BIST has overwritten every place.

Scan and clock gating
---------------------

- Full scan with ``SDFH`` flops. Their output inverts, which the stitching
  and the shift simulation must allow for.
- 16 chains, stitched by location after global placement. Chains 0 to 14
  hold the ``core_clk`` domain and chain 15 the ``hclk`` domain, so no chain
  crosses a domain.
- Clock gates are ``ICG`` cells through ``hra_clock_gate``, with ``SE`` on
  ``scan_en``.
- The two reset synchronizers keep their asynchronous reset, are left off the
  chains and are bypassed by ``test_mode``.
- In ``shift`` both clocks run at 100 MHz from their own pins, with
  ``scan_en`` and ``test_mode`` at 1. Hold in shift is met by the stitch order
  and buffers on the scan path, and is checked at every corner.
- The macros are not scanned. Memory BIST covers them.

Chain lengths are balanced within each domain. On the second layout chains 0
to 14 hold 2,504 or 2,505 flops each and chain 15 holds 313, 37,880 in all.

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Macros, 20 x 16.72 x 84 um (LEF footprint)
     - 28,090 um2
   * - Cells with scan flops, first estimate
     - 14,000 to 15,000 um2
   * - of which 23,000 to 25,000 ``SDFHx1`` at 0.3645 um2
     - 8,400 to 9,100 um2
   * - L-shaped core at 63% utilization
     - 66,800 to 68,400 um2
   * - Bounding box, 1.6:1, L = 0.75 of the box
     - 378 x 236 to 382 x 239 um
   * - First sketch for the scripts
     - 370 x 230 um, notch at x >= 185, y >= 115
   * - Released outline, sized from the synthesized netlist (104,228 cells,
       37,880 flops, 19,380 um2 of cells)
     - 409.10 x 255.96 um, notch at x >= 204.55, y >= 127.98, L of
       75,681 um2 at 63.0%

Utilization counts cells, taps and macros over the L. The L is three
quarters of a 1.6:1 box, so its area is 1.2 H\ :sup:`2` for a box height H.
The first sketch of 370 x 230 um holds 63,800 um2 and fits only 12,100 um2 of
cells at 63%, so it is 2 to 4% small each way against the estimate above.
The striped write buffers add about 8,300 flops (four banks of four entries of
520 bits), about 3,000 um2 before their forwarding muxes, which the estimate
did not include. The outline was sized from the synthesized netlist at 63%
for the second layout, and from the third layout on the floorplan stage holds
it as fixed numbers (2 x 3,788 sites by 2 x 474 rows, 104,714 um2 against
the goal of at most 104,720 um2), whatever the netlist. The coordinates below
are those of this outline.
After routing and repair the cells take 23,578 um2 and the L is 68.4% used
(whole sign-off run and own checks of the second layout).

The first estimate planned about 80,000 cells. The synthesized netlist
replaces it as the planned size. With ``TRACKER_ENTRIES`` = 32, the bottom of
its range, the RTL at the freeze gave 104,248 cells and 37,884 flops with
the synthesis settings of the second layout. The RTL of the third layout
(commit 2f431ea) gives 105,372 cells, of which 37,959 are flops, 95 are clock
gates and 20 are macros, and 19,441 um2 of cell area counted with scan flops
(floorplan record of the third layout). A 12-entry bypass FIFO (commit
03dcde8) gave 110,970 cells, which the frozen outline could not route (run
record "Third layout"). The tracker has no room to grow at this outline. The netlist names its flops by unit, and
its logic cells by number only.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Unit
     - Flops, frozen RTL
     - Flops, 2f431ea
     - Held in
   * - ``hra_nt_ingress``
     - 7,316
     - 7,316
     - bypass FIFO entries of 616 bits (8), two input FIFO slots,
       key register
   * - ``hra_queue`` (4)
     - 4 x 4,493
     - 4 x 4,509
     - four write buffer entries of 520 bits, bank port and read registers,
       six head descriptors and the descriptor port of each bank
   * - ``hra_egress``
     - 4,784
     - 4,784
     - five-entry skid, elbow and egress registers
   * - ``hra_tracker``
     - 1,871
     - 1,871
     - flow hashes and tags of the 32 entries, tags of the four overflow
       entries
   * - ``hra_write_port``
     - 1,578
     - 1,582
     - two arm write registers and the held stream register
   * - ``hra_hp_ingress``
     - 1,436
     - 1,436
     - pin register and key register
   * - ``hra_loopback``
     - 1,246
     - 1,246
     - two translator stages
   * - ``hra_arbiter``
     - 685
     - 692
     - sideband lane, reader, credit counts
   * - ``hra_ahb_regs``
     - 634
     - 634
     - status snapshot, both crossing words, registers
   * - ``hra_placer``
     - 318
     - 318
     - descriptors on their way to the queues, tails and room
   * - ``hra_mbist``
     - 40
     - 40
     - March C- controller
   * - ``hra_reset_sync`` (2)
     - 4
     - 4
     - synchronizer stages
   * - Total
     - 37,884
     - 37,959
     -

The counts were taken from the instance names of the two netlists, the one
behind the second layout and the one of the third layout (commit 2f431ea).

The notch gets a hard placement blockage, routing obstructions on every
layer, and no rows, straps or bumps. The LEF abstract leaves it free for the
neighbour's memory.

Quadrants
~~~~~~~~~

- NW quadrant (x < 204.55, y >= 127.98): the convergence zone, without macros. The
  egress stage lies along the north edge, the new-traffic ingress along the
  west edge, and the hairpin ingress and translator along the notch's
  east-facing edge. The tracker and placer sit between the two SOP sources,
  with the arbiter and bypass FIFO between them and the egress.
- SW arm (x < 204.55, y < 127.98): banks 0 and 1 (``u_queue0``, ``u_queue1``).
- SE arm (x >= 204.55, y < 127.98): banks 2 and 3 (``u_queue2``, ``u_queue3``).
  Their read data is combined inside the arm before the elbow register, and
  one write bus enters the arm.
- The AHB-Lite registers, the crossings and the BIST controller sit on the
  south edge near x = 204, beside their pins.

Macros
~~~~~~

The macros stand upright, R0 or MY, with the pin edge (the 84 um side, pins
on M4) facing a pin channel. Within a bank the macros pair up back to back
across a shared channel, MY on its west side and R0 on its east side, and
the descriptor macro faces a channel of its own. Each bank's five macros stand
together, and the bank port register, write buffer and read register sit at
the mouths of its channels on the side nearest the elbow.

Each arm holds ten macros in one row along the south edge, 167 um of its
202 um width, so the channels of an arm are 5.8 um wide. They carry
placement blockages and serve for pin access only, but for the root rows at
the bottom of the elbow channel (Clocking). The pins reach the register
strip on M5 to M7 over the macros, which block only M1 to M4. The macro row
takes 84 um of the arm's 126 um height (y = 2.16 to 86.16 um), which leaves
about 42 um for the register strip on the elbow side and the south-edge
logic.

Elbow crossing
~~~~~~~~~~~~~~

Everything between the SE arm and the rest of the block crosses x = 204.55
below the notch. One write bus enters the arm from its register in the write
port, and one read bus leaves it for the elbow register. The widths below
are counted from the RTL at ``TRACKER_ENTRIES`` = 32 (122-bit descriptors).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Bus across the elbow
     - Wires
   * - Write bus of the SE arm (data, row, push flags, held completions)
     - 526
   * - Read bus of the SE arm, after its arm combine
     - 512
   * - Read requests and bank state (valid, row, busy, held entries)
     - 16
   * - Descriptor writes of both streams, to every queue
     - 250
   * - Head state of queues 2 and 3 (head descriptor, length, next tag and
       index, valid, pop)
     - about 300
   * - BIST, clear, reset and scan enable
     - about 25
   * - Total
     - about 1,630

Before the arms had their own buses, both 512-bit write streams and both
banks' read registers crossed, about 2,650 wires by the same count.

The RTL count is a floor. The placer also spreads the queue logic of banks 2
and 3 west of the elbow and other units' registers into the SE strip, and
every such register adds wires to the crossing. ``make cut-tracks`` counts,
on the placed layout, the nets with pins on both sides of each cut, and the
tracks that the supply grid and the macros leave across it. A track counts
only if nothing blocks it within 10.8 um on either side of the cut, which
takes in a strap column of each rail and, below the notch, the macros on both
sides of the elbow gap.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Cut
     - Layer
     - Tracks
     - Free
     - Nets
     - Nets over free tracks
   * - Below the notch, x = 204.55, y 2.16 to 127.98
     - M2
     - 3,263
     - 931
     - 
     - 
   * - 
     - M4
     - 2,622
     - 587
     - 
     - 
   * - 
     - M6
     - 1,966
     - 1,564
     - 2,372
     - 77%
   * - Above the SW arm, y = 127.98, x 2.16 to 204.55
     - M3
     - 5,622
     - 5,288
     - 
     - 
   * - 
     - M5
     - 4,217
     - 3,975
     - 
     - 
   * - 
     - M7
     - 3,162
     - 2,939
     - 3,817
     - 31%

The figures are from the placement of the third layout (RTL of 2f431ea, flow
of 96c949d). On the placement of attempt A (frozen RTL, no elbow blockage)
2,454 nets crossed below the notch (80%), and on the 12-entry RTL of 03dcde8
2,569 (84%) (run record "Third layout"). Below the notch only the 42 um strip above the SE
macros gives M2 and M4, and over the macros M6 is the only horizontal layer.
The M7 straps' via stacks block M4 and M6 at every strap column, and before
the third layout the macro grid dropped a stack from every second M4 supply
stripe of a macro to each M7 strap, which blocked M6 over the macros at the
same columns. The cut below the notch is at 77% of its free tracks, above the
70% we aim at, and the global router's layer adjustment took a further 20 to
35% of them on the third layout. We cannot widen the cut: the outline is frozen and the macro
row takes 84 um of the arm's 126 um. The third layout gains tracks at the
cut (macro grid through M5 and M6 straps, staggered stacks above the SE
macros), keeps the elbow end of the strip at a quarter of its area in cells,
and leaves the rest of the overage to the router, which closed it with no
violation. The cut above the
SW arm has room to spare.

On the placement of the fourth layout (flow of cd8580e) 2,390 nets cross
below the notch on 3,077 free tracks (78%), and 4,069 cross above the SW
arm's macros on 12,202 (33%). Its global route keeps half the reserves of
the third layout's (M2 0.2, M3 0.15, M4 to M7 0.1), and the strip above bank
2's data macros is held to 35% of its area in cells, since the router had
left its detours there (run record "Fourth layout").

Pins
~~~~

Horizontal edges take pins on M5 and M7, and vertical edges on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Edge
     - Ports
     - Pins
   * - Notch's east-facing edge (x = 204.55, y 130.2 to 253.7)
     - ``hp_*``, ``hp_credit_valid``
     - 675 over 123 um
   * - West edge, NW quadrant (y 130.2 to 253.7)
     - ``nt_*``
     - 675 over 123 um
   * - North edge, west of the notch (x 2.3 to 202.2)
     - ``mo_*``
     - 687 over 200 um
   * - South edge
     - AHB-Lite, ``bist_*``, ``scan_*``, ``test_mode``, clocks and resets
     - 126

Both clock pins enter on the south edge in the middle of the elbow channel,
``core_clk`` at x = 203.3 and ``hclk`` at x = 205.8, the only place on that
edge where rows can stand right above a pin with both supplies' straps over
them (Clocking, below). The AHB-Lite pins lie between x = 184.8 and 224.3
beside the registers, on both sides of the clock pins; ``core_rst_n`` stays
at x = 170.5, below the centroid of the L at (170.5, 106.7), and the scan
pins are spread along the edge to suit the stitching. The pins on the notch
edge stop 0.1 um short of it, to keep their spacing from the notch's
obstructions.

Bumps and power grid
--------------------

Bumps lie on a 50 um grid with VDD and VSS in a checkerboard and 20 um pads,
none touching the notch. The grid is registered to the outline so that the
last column west of the notch and the last row south of it clear it by at
most 5 um. A column that just misses the notch would leave the hairpin
ingress 60 to 80 um from its nearest bump.

For the released outline the pad centres are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Pad centres (um)
   * - Below y = 127.98
     - x = 41.55 + 50 k for k = 0 to 7, and y = 14.98, 64.98, 114.98
   * - NW quadrant
     - x = 41.55, 91.55, 141.55, 191.55 and y = 164.98, 214.98

Numbering the columns and rows from the southwest pad, a pad is VDD where the
two numbers add up to an even number and VSS elsewhere. That gives 32 bumps,
16 on each rail. The column at x = 191.55 and the row at y = 114.98 clear the
notch by 3.0 um.

Each bump feeds the M9 straps under its pad, and these are the only sources
given to the IR analysis. M8 and M9 carry the mesh, M7 straps link it to the
lower grid, and via stacks tie the M7 straps to the M1 rails of the rows and
to the macros' M4 supply stripes. Signals stop at M7. The NW quadrant and the
elbow are fed from bumps on one side only, so the M7 strap pitch there is half
that elsewhere. Those straps take M7 tracks from the buses through the same
area, which we check on the first global route congestion map.

IR budget
~~~~~~~~~

The limit is a static drop of 3% of each rail at 1.25 times peak power.
Static drop is linear in the current, so the limit at peak power is
3% / 1.25 = 2.4%, which is the specification's limit for the IR run. Peak
power is that of the saturated workload run, with every macro counted at
3.0 mW. The block is one flat level whose own M9 straps take the bumps, so the
whole budget is the block's. On the second layout the saturated workload
ran at 133.4 mW, and the drop at that power was 1.25% on VDD and 1.45% on VSS
against 2.4%, that is 1.56% and 1.82% at 1.25 times peak power (run record
"Whole sign-off run of the second layout").

Macro power
~~~~~~~~~~~

The kit's macro Liberty charges 1.345 pJ on each clock edge, rising and
falling, whether or not the macro is accessed. At 1.47 GHz that is 3.95 mW,
about 4 mW, before 0.13 mW of leakage. The sign-off power figure adds
``power.macro_mw`` per macro on top of the Liberty, so the power and IR runs
read a build-time copy of the macro Liberty with its power tables removed and
its timing untouched, and set ``power.macro_mw`` = 3.0. That is 60 mW for
the 20 macros.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - ``core_clk`` period
     - 680 ps
   * - Uncertainty, setup and hold
     - 20 ps, 8 ps
   * - Derate on cells (OCV)
     - 5%
   * - Derate on the macros' typical-only view
     - 10%
   * - Macro read, clock to ``rd_out``
     - 218 ps, 240 ps derated (estimate)
   * - Macro setup and hold
     - 50 ps each, 55 ps derated (estimate)
   * - Macro to read register, wire and setup
     - 420 ps (estimate)
   * - Port register to macro, clock to output and wire
     - 605 ps (estimate)

The macro Liberty is a single view at 0.7 V and 25 C, with no SS or FF
corner, so every macro figure is an estimate. To meet the macros' hold
without chains of delay cells, the clock tree reaches each macro ahead of its
port registers. With the macro clock earlier by ``d``, the port register's
clock to output and wire need only exceed 63 ps minus ``d``, and the write
path loses ``d`` of its 605 ps.

Port budgets are measured from the mean clock arrival at the port registers.
What is left inside the block is the period less the external delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Ports
     - External delay
     - Inside the block
   * - ``hp_`` inputs, ``hp_credit_valid``
     - 360 ps
     - 300 ps
   * - ``nt_`` inputs, ``nt_tready``
     - 310 ps
     - 350 ps
   * - ``mo_`` outputs, ``mo_tready``
     - 270 ps
     - 390 ps
   * - AHB-Lite, ``bist_done``, ``bist_fail`` (``hclk``)
     - 1,250 ps
     - 1,230 ps
   * - ``scan_*``, ``test_mode``
     - 30% of the period
     - the rest of the period

The block is one flat level, so no budget is shared out between levels and
a check of flat timing across a hierarchy does not apply to it.

Every port of the three streams is registered at the pins, and ``mo_tready``
drives only the skid enable. The long internal paths are the tracker's search
and update (key fanout to every entry, 32-bit compare, hit, allocation, tags),
the eligibility of the four heads, the reads across the elbow, and the macro
pins. The tracker's compare logic is budgeted in SLVT. On the second layout
SLVT cells are 25.9% of all cells, against at most 32%.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 680 ps
     - Everything but the AHB-Lite registers. ``shift``: 10 ns.
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite registers and the fabric side of the crossings.
       ``shift``: 10 ns.

The clocks are asynchronous. Only the configuration word and the status word
cross, each qualified by its own four-phase handshake through ``hra_sync``.
The BIST start and the counter clear travel as level bits in exactly one
configuration word each, and ``bist_done`` and ``bist_fail`` are taken from the
status word on the fabric side.

Each crossing path is bounded to 680 ps without clock latency in both
directions, and hold is not checked between the two clocks. A word is held
stable from request to acknowledge, so this bound lets it settle well before
the two-stage synchronizer presents the request. In ``shift`` the two clocks
come from their own pins and no chain crosses between them.

Clocking
~~~~~~~~

``core_clk`` reaches 39,503 sinks: 20 macros, 3,874 registers on the shared
tree, and 35,629 registers behind the 98 clock gates of the RTL. ``hclk``
reaches 315 registers. The specification takes every input, the clock pins
included, as driven by a BUFx2, and the clock-path limit below holds at the
clock pins and the root buffers' inputs too. A BUFx2 meets 60 ps at SS only
up to about 9 fF, some 40 um of wire, while above the macros the first row
lies 85 um from the south edge. Four rows at the bottom of the elbow
channel, between the macros' halos (x = 199.2 to 210.0 um, y = 2.16 to
3.24 um), therefore hold the two root buffers right above their pins, with
a tap at each end of each row and fixed fillers in the rest, and the
channel's placement blockage starts above them. The M7 straps of both
supplies cross that channel (VDD at x = 199.1, VSS at 204.5), which no
channel nearer the centroid has. Each root, a BUFx12f, drives the 85 um up
the channel to its tree, which delays every sink alike. The tree builder
places a root at the centre of its tree while it builds, so it is shown a
BUFx12f at the clock pins for the build; the constraints, read again after
the tree, give the BUFx2 back to all later timing.

A gate's clock pin is a 2.2 fF load, four and a half times a register's, and
the gate and everything above it switch at the full clock rate. Below a gate
the wires, buffers and register pins switch only in the cycles that the gate
passes, and 75 of the 98 gates pass fewer than one cycle in ten in the
``workload`` run (clock gating notes). In release 1.1 every gate was copied
for each 16 of its registers within 25 um, which made 4,220 gates and copies
and 1,776 buffers of shared tree to reach them (29.7 mW of the 74.4 mW of
cells). The tree is therefore planned from the gates down: as few copies as
the enables allow, each at the centre of its registers, with the further
buffering below the copy.

A copy leads its registers by the branch below it, and its enable loses that
lead and the fan-out to every copy. The stage script reads each gate's enable
slack on the placed design before it makes any copy, and picks the cluster
from this table. The steps come from the losses seen between placement and
the tree: 120 to 160 ps with clusters of 64 and 250 to 300 ps with clusters
of 256.

.. list-table::
   :header-rows: 1

   * - Enable slack at placement
     - Cluster
     - Gates
     - Registers
     - Copies, gates included
   * - under 100 ps
     - 16 registers within 25 um
     - 0
     - 0
     - 0
   * - 100 to 300 ps
     - 64 registers within 60 um
     - 58
     - 17,909
     - 774
   * - 300 ps and more
     - 256 registers within 100 um
     - 40
     - 17,720
     - 222

The builder puts one level of buffers below a 64-register copy where it
needs it, and two or three below a 256-register copy. The span of 100 um
keeps the wire from a branch's root buffer to its leaves short enough for
the slew limit below.

The shared tree is built from BUFx4, BUFx6f and BUFx8, with a BUFx12f at the
root, in leaves of up to 32 pins within 40 um. It aims at 50 ps of slew at
the register pins at SS and balances the gated branches against the rest
within 25 ps. The root buffer of each clock is moved from the centre of its
tree to the row above its pin. Clock wires are estimated on M5 (19 ohm/um);
the router lays them on M2 to M7, most on M3 and M4. The macros are hung on
the tree after it is built, from the lowest net on the way up from their
earliest port register that gives them a lead of about 70 ps at SS,
through repeaters and a buffer at the clock pin. A macro whose port
registers sit behind a gate copy can take only a net above the copy, so its
lead can be larger (67.5 to 272.8 ps on the seventh layout).

Every pin of both trees is held to 60 ps of slew at every corner
(``set_max_transition -clock_path`` in the ``func`` and ``shift``
constraints). The tree is built to 55 ps, since the routed trunk reads up to
a few picoseconds above the tree stage's estimate (58.6 ps at worst on the
ninth layout, 58.9 ps on the eighth). ``make check-clocks`` reads each pin at SS and FF on the
final layout, and sign-off reads the register clock pins at TT against
60 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage of the seventh layout
     - Release 1.1
     - Release 1.2
   * - Gates and copies
     - 4,220
     - 996
   * - Shared tree buffers
     - 1,776
     - 942
   * - Buffers below gates
     - 7
     - 3,728
   * - Levels, root to gates
     - 9 to 10
     - 8 to 13
   * - Levels, root to the deepest register
     - 11
     - 14
   * - Insertion at SS, builder's estimate
     - 432 to 451 ps
     - 432 to 456 ps
   * - Skew at SS, builder's estimate
     - 19 ps
     - 24 ps, 25 ps bound
   * - Slew at register pins, SS, builder's estimate
     - 50 ps
     - 50 ps
   * - Clock network power, estimate at the tree stage
     - 55.5 mW
     - 40.8 mW

The power estimate is that of ``make power-estimate`` (run record, Seventh
layout), with the activity of the release 1.1 sign-off run. The figures of
the routed layout are in the run record.

RTL freeze
----------

The RTL is frozen at commit 2a86996, the last commit that changes ``rtl/``.
It holds one write bus and one read bus for each arm, the timing fixes of the
placed runs, the placer's choice of a queue that the reader is not on, and the
assertion guards for unknown state before the first reset. The outline is
frozen with it at 408.35 x 255.42 um, the notch at x >= 204.17 um and
y >= 127.71 um, from that commit's synthesis (102,335 cells). Later RTL
changes need a reason from a report, a review finding or a failing test, and
each names it in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c200501
     - Each bank of ``hra_queue`` keeps four hairpin write entries instead
       of two (``HP_ENTRIES``), so a run of reads on one bank no longer
       closes it to a read (123,416 cells, 44,687 flops). Part of release
       1.7.
     - Failing test: ``banks`` at Verilator seed 633 lost a cycle on ``mo_``
       on the RTL of release 1.6, where a third hairpin push during four
       reads in a row on one bank found both entries in use. ``make
       unit-queue`` closes the bank to the third read on that RTL and passes
       with four entries.
   * - b50d605
     - The held stream's data registers in ``hra_write_port`` load on
       ``held_capture`` from ``hra_nt_ingress`` (a SOP still to be routed
       or a held body segment at the key register, with the stream ready)
       instead of ``held_load`` (113,919 cells, 40,511 flops). Part of
       release 1.5.
     - The layout of ae81f54 ended its ECO stage at setup -28.8 ps, all at
       copies of the held stream's clock gate, whose enable waited for the
       admission room (run record, Eleventh layout).
   * - ae81f54
     - Slot ``j`` lies in bank {``j[0]``, ``j[1]``}, so each stream changes
       arm at every segment. While the reader follows an arriving held
       packet its segments take their arm ahead of a hairpin segment, which
       waits a cycle in a skid register of ``hra_write_port``. The reader
       waits a cycle for a hairpin segment pushed late from the skid
       (``late_push``). 520 skid flops. Part of release 1.5.
     - Failing tests: the pair case of ``workload`` with other hairpins at
       40% lost 1 to 7 cycles at 80 of seeds 1 to 600 on the RTL of
       515114a, sign-off's gate-level runs from start 3 lost 2, and the case
       of pairs beside a run of other hairpins loses 12 to 21 cycles at
       seeds 1 to 20 (Hopak-HRA verification, section Held stream beside
       hairpins).
   * - 9c92ad6
     - ``hra_nt_ingress`` sets a fence bit only on a bypass SOP entry that
       the reader has not yet taken (an issued flag for each entry, 11
       flops). Part of release 1.5.
     - Seeds 118, 513, 721 and 1095 of ``workload`` lost a cycle each in
       the pair case with other hairpins at 40% once held segments no
       longer waited for hairpins: a fence bit set on the SOP being read
       stood for two cycles and held back another flow's fenced head
       (Hopak-HRA verification, section Held stream beside hairpins).
   * - 515114a
     - A held packet behind a bypass packet of its flow is admitted fenced
       while 1024 - ``reserved`` - ``L`` >= ``R`` + 2 ``D`` + 112 (the
       registered ``fence_free`` of ``hra_arbiter``), every held admission
       meets the same room while a fence stands, and ``hra_ahb_regs`` takes
       new settings only while no fence stands and no SOP at the key register
       waits on its flow's bypass packet, holding traffic disabled until then
       (112,609 cells, 39,966 flops). Part of release 1.4.
     - Failing tests: the depth change behind fenced packets in ``credit``
       deadlocks, and the pair case of ``workload`` at a ``LIMIT`` of 150 to
       271 loses 352 and 359 cycles in 4,000, on the RTL of release 1.3 at
       seeds 1 and 2 (Hopak-HRA verification, section Fence room and
       settings behind a fence).
   * - fce91ad
     - A hairpin SOP clears the clean flags and a waiting SOP's known route
       in ``hra_nt_ingress`` only when it carries that flow or may take its
       bucket's overflow entry (``bucket_may_overflow`` from
       ``hra_tracker``). A held packet behind a bypass packet of its flow is
       admitted fenced, then while ``promised`` >= 2 ``D`` + 112, with a
       fence flag in its descriptor and fence bits on the flow's FIFO SOP
       entries, and
       ``hra_arbiter`` chooses a fenced head only after they are issued
       (112,661 cells, 39,953 flops). Part of release 1.3.
     - Failing tests: the case of untracked new traffic beside hairpins of
       other flows in ``heavy`` and the pair case in ``workload`` lose 2 to
       598 cycles in 4,000 on the RTL of release 1.2 at seeds 1 to 6
       (Hopak-HRA verification, section Fenced held packets and exact clean
       flags).
   * - c63d727
     - The two input FIFO slots of ``hra_nt_ingress`` are packed registers
       instead of an unpacked array.
     - The sign-off RTL check read the array, written under two gated clocks,
       as a memory and stopped. Synthesis gives the same netlist.
   * - f0df277
     - No RTL change. Synthesis now aims every path below the clock, which
       gives 104,248 cells (102,335 before), and the floorplan stage sizes
       the L from that netlist at 63%: 409.10 x 255.96 um, the notch at
       x >= 204.55 um and y >= 127.98 um.
     - The placed slack of the frozen outline's netlist was -134.6 ps against
       -34 ps (run record, Synthesis estimate and placed timing). The outline
       grew by 0.2%. From the third layout on, the floorplan stage holds this
       outline as fixed numbers.
   * - 0662a5f, 98534f0
     - The oldest incomplete held packet of a queue leaves the descriptor
       ring before its last segment and is read up to its last pushed
       segment, only when no complete head is ready. The bypass FIFO has 12
       entries instead of 8 (110,990 cells). Commit 98534f0 loads a bypass
       segment into the elbow register of ``hra_egress`` in its lane cycle
       and lets a full FIFO take a write in the cycle of that read, which
       keeps the same eight segments ahead of the reader with 11 entries.
       Synthesis then gives 109,638 cells and 39,818 flops. Commit 2f431ea
       keeps the read-ahead and the elbow load and returns the FIFO to 8
       entries (105,372 cells, 37,959 flops).
     - Failing test: ``workload`` fell below one segment per cycle at 9 of
       seeds 1 to 40 (0.9985 at seed 25), while a held packet streamed in and
       nothing else was inside (Hopak-HRA verification, section Throughput).
       Its test is ``workload`` at seed 25 with ``+full_rate``. With 8 to 10
       entries after 98534f0 the miss remains (same document, section Bypass
       FIFO depth). The 12 entries doubled the global router's overflow on
       the frozen outline, so 2f431ea goes back to 8, and ``workload`` at
       seed 8 (0.9992) stays a listed miss. The hairpin latency stays at 11
       cycles.
   * - e56a345
     - A SOP of a flow known untracked leaves the key register of
       ``hra_nt_ingress`` in its first cycle with room in the bypass FIFO
       alone, behind its flow's packets. A clean flag per bypass entry (11
       flops) and ``flow_untracked`` carry the knowledge, and the tracker's
       answer reaches only these one-bit registers.
     - Failing test: the short new-traffic case of ``heavy`` (cd8bf49) on the RTL of release
       1.1 carried 2,092 segments in 3,000 cycles with one-segment packets
       over eight flows, and 1,321, 1,406 and 1,453 in 1,500 with two, three
       and four segments (seed 1), because a SOP whose flow had a packet in
       the bypass FIFO waited a cycle at the key register. After the change
       every cycle of each window carries a segment.
   * - 85ad142, 45a26c5
     - Each queue keeps copies of its next head's tracker index and tag, the
       tracker has a second tag-out read for each queue, and ``hra_arbiter``
       judges the next head as it does the head (``next_follows`` removed,
       68 flops more). A new head is eligible in the cycle after a pop, or
       after its arrival into an empty queue, whatever its flow. Commit
       45a26c5 closes a bank with two hairpin entries to reads only in a
       cycle with a hairpin push.
     - Failing test: the short-packet case of ``workload`` (f06dcab) on the RTL of
       release 1.1 lost 3 to 13, 9 to 19 and 2 to 17 cycles in its three
       windows at seeds 1 to 12, each right after a one-segment packet read
       from a queue. With 85ad142 alone, stalls of 1 to 4 cycles on a busy
       bank remained at 10 of those seeds, and with both none. The hairpin
       latency stays at 11 cycles. ``workload`` with ``+full_rate`` then
       loses one cycle at seed 61 of seeds 1 to 400 (0.9998), a listed miss
       (Hopak-HRA verification, section Known weaknesses).
   * - 42488c8
     - A write of ``LOOKUP_DEPTH`` or ``CREDIT_LIMIT`` taken with
       ``TRAFFIC_EN`` at 0, and the fabric reset, set ``settings_unsent`` in
       ``hra_ahb_regs``, which holds the enable of the configuration word at 0
       until a word with the enable at 0 has been loaded.
     - Failing test: the back-to-back case of ``ahb`` (``CTRL`` = 0,
       ``LOOKUP_DEPTH``, ``CREDIT_LIMIT``, an IDLE cycle, ``CTRL`` = 1, twelve
       times from ``D`` 384 and ``LIMIT`` 666) left the old pair in use in 2
       of 12 sequences at each of seeds 1 to 4 on the RTL of release 1.1,
       and the unit bench of the registers in 6 to 8 of 24.
   * - 878bba2
     - An overflow entry of ``hra_tracker`` returns both tags to 0 when a
       release empties it and no packet joins in that cycle, a cycle late
       through a flag per bucket (``overflow_clear_q``).
     - Failing test: the restart case of ``overflow`` (twice a full table
       of one-segment hairpins with ``mo_`` held, one more flow in bucket 0,
       then a drain) needs the last flow to leave with tag 0. On the RTL of
       release 1.1 the two rounds gave tags 244 and 245, since the earlier
       cases of the run had used bucket 0, and from a fresh bucket the
       second round gives 1.
   * - 7120047
     - The reader takes the bypass packet first while the SOP at the key
       register waits on a packet of its flow in the bypass FIFO
       (``bypass_blocking`` from ``hra_nt_ingress`` to the choice in
       ``hra_arbiter``; 108,739 cells). Part of release 1.1.
     - Review finding: with 11 entries alone ``workload`` with
       ``+full_rate`` fell below one segment per cycle at seeds 765
       (0.9992) and 1035 (0.9975), which are bench cases of ``make
       bench-sim`` and fail at 5f83a6a (Hopak-HRA design review, section
       Review of the bypass depth).
   * - 5f83a6a
     - The bypass FIFO has 11 entries instead of 8, with the read-ahead and
       the elbow load of 98534f0 kept (109,638 cells, 39,818 flops). This is
       the functional change of release 1.1.
     - Failing test: in release 1.0, ``workload`` with ``+full_rate`` fell
       below one segment per cycle at 25 of seeds 1 to 400 (0.9975 at seed
       159, 0.9992 at seed 8). Those seeds are bench cases of ``make
       bench-sim``, which stops at seed 8 on the RTL of release 1.0 and
       passes them all with 11 entries. The other two ways were counted and
       not taken (Hopak-HRA verification, section Eleven bypass entries).
   * - 03dcde8
     - Every assertion also waits for a flag set by the first core reset
       (``reset_seen``), which loads nothing. The netlist is unchanged.
     - Failing test: from a random start at seed 5, ``resets``, ``order`` and
       ``overflow`` stopped at 0 ns on an assertion (Hopak-HRA verification,
       section Random start). Its test is those three runs at seed 5 in
       ``make bench-verilator``.
