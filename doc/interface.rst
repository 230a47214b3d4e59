Hopak-HRA interface
===================

Hopak-HRA takes hairpinned packets back from the lookup result stage on ``hp_``,
merges them with new traffic from the parser on ``nt_`` and sends both to the
lookup pipeline on ``mo_``. Its registers are on an AHB-Lite slave on ``hclk``.
This document gives everything that is seen at the ports and registers. The
Hopak-HRA plan gives the structure behind it.

Ports
-----

All ports of the three streams and ``hp_credit_valid`` are on ``core_clk``.
The AHB-Lite ports and ``bist_done``/``bist_fail`` are on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.47 GHz (0.680 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``hp_tvalid``
     - in
     - 1
     - hairpin segment valid (no TREADY)
   * - ``hp_tdata``
     - in
     - 512
     - hairpin segment data
   * - ``hp_tkeep``
     - in
     - 64
     - hairpin byte enables
   * - ``hp_tlast``
     - in
     - 1
     - hairpin last segment
   * - ``hp_tuser``
     - in
     - 96
     - hairpin metadata, valid on every segment, read at the first
   * - ``hp_credit_valid``
     - out
     - 1
     - one buffer credit returned to the lookup stage in this cycle
   * - ``nt_tvalid``
     - in
     - 1
     - new-traffic segment valid
   * - ``nt_tready``
     - out
     - 1
     - new-traffic ready, driven from a register
   * - ``nt_tdata``, ``nt_tkeep``, ``nt_tlast``, ``nt_tuser``
     - in
     - 512, 64, 1, 96
     - as for ``hp_``
   * - ``mo_tvalid``
     - out
     - 1
     - merged output segment valid
   * - ``mo_tready``
     - in
     - 1
     - merged output ready
   * - ``mo_tdata``, ``mo_tkeep``, ``mo_tlast``, ``mo_tuser``
     - out
     - 512, 64, 1, 96
     - as for ``hp_``
   * - ``mo_tag``
     - out
     - 11
     - the packet's per-flow sequence tag, 0 for an untracked packet. It
       holds its value on every segment of the packet
   * - ``mo_recirculated``
     - out
     - 1
     - 1 for a packet that came in on ``hp_``, held on every segment of the
       packet
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - 
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - AHB-Lite slave outputs
   * - ``bist_done``
     - out
     - 1
     - memory BIST has finished since it was last started
   * - ``bist_fail``
     - out
     - 1
     - memory BIST found a fault (valid with ``bist_done``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan chain inputs, chain 15 on ``hclk``
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are 0. The scan chains are
stitched in the layout, so the RTL leaves ``scan_in`` unread and drives
``scan_out`` low.

In the released netlist chains 0 to 14 hold 2,958 flops of the ``core_clk``
domain each (2,957 in chain 7) and chain 15 holds the 314 flops of the
``hclk`` domain, 44,683 flops in all. With ``scan_en`` and ``test_mode`` at 1, every rising edge of a chain's
clock moves it by one flop, so a bit reaches ``scan_out`` after as many edges as
the chain has flops. The scan flops have an inverting output, so a chain
passes a bit inverted or not according to its length and the inverters on
its path, which the chain trace of the layout gives.

Metadata
--------

The 96-bit ``tuser`` has one layout on all three streams. It is valid on every
segment of a packet and is read on the first segment (SOP) only.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``flow_hash``
     - flow identifier used by the tracker
   * - 43:32
     - ``length``
     - packet length in bytes, 1 to 2048
   * - 46:44
     - ``realm``
     - address realm; 0 is outside
   * - 47
     - ``ipv4``
     - 1 when the L3 header is IPv4 (it has a header checksum)
   * - 53:48
     - ``l3_offset``
     - byte offset of the L3 header in the packet, even
   * - 55:54
     - ``l4_kind``
     - 0 none, 1 TCP, 2 UDP, 3 reserved (handled as none)
   * - 63:56
     - ``l4_offset``
     - byte offset of the L4 header in the packet, even
   * - 79:64
     - ``ip_delta``
     - IPv4 header checksum delta of the first translation
   * - 95:80
     - ``l4_delta``
     - TCP or UDP checksum delta of the first translation

Packet byte ``i`` is carried in segment ``i / 64``, in ``tdata[8*(i%64)+7 : 8*(i%64)]``.
A 16-bit field at byte offset ``o`` has its high byte at ``o`` and its low byte
at ``o+1`` (network order). The L4 checksum may not overlap the IPv4 header
checksum.

Framing
-------

A packet has ``L = ceil(length / 64)`` segments, 1 to 32. Framing follows
``length`` alone: the segment after the ``L``-th is the next packet's SOP.
``tkeep`` is all ones on every segment but the last, which has the low
``length % 64`` bytes set (all ones when that is 0).

Protocol errors set sticky bits in ``ERROR``, and never stall or reorder the
block:

- ``length`` of 0 or above 2048: the packet is taken as 2048 bytes (``L`` = 32).
- ``tlast`` that disagrees with the length on any segment: ignored.
- ``tkeep`` that disagrees with the length: ignored; ``mo_tkeep`` is rebuilt.
- An odd ``l3_offset`` or ``l4_offset`` on ``hp_``: the checksum behind it is not
  patched.

Hairpin input and credits
-------------------------

``hp_`` has no TREADY. The lookup stage sends a packet only while it holds a
credit for each of its segments, spends one credit per segment, and sends the
segments of a packet on consecutive cycles. Every pulse of ``hp_credit_valid``
gives it one credit. The block returns at most one credit a cycle.

The buffer holds 1,024 segments. The block counts:

- ``reserved``: places in the buffer assigned to packets that have not yet
  been read out,
- ``promised``: credits that the lookup stage holds (plus one on each credit
  returned, minus ``L`` at the SOP of each hairpin packet),
- ``free`` = 1024 - ``reserved`` - ``promised``.

``D`` is ``LOOKUP_DEPTH``, the most segments that can be in flight from ``mo_``
back to ``hp_`` (an integration setting), and ``LIMIT`` is ``CREDIT_LIMIT``.
``R`` = 93. The rules:

1. A read from a queue is never gated by credits.
2. A credit is returned while ``promised`` < ``LIMIT`` and ``free`` > ``R``.
   While a held packet waits at ``nt_`` for any reason (room, a queue that fits
   it, a bypass packet of its flow) and ``promised`` >= ``D`` + 32, no credit is
   returned, so that the free space goes to the held packet. Below ``D`` + 32
   the credit goes first and the held packet waits.
3. A packet of ``L`` segments from the bypass FIFO is chosen only in a cycle in
   which ``promised`` >= ``D`` + ``L``, and once chosen it leaves whatever
   ``promised`` or ``D`` does. Here ``promised`` counts a returned credit from
   the cycle in which ``hp_credit_valid`` is 1, and a hairpin from the second
   cycle after its SOP is sampled. The choice comes at least five cycles
   before the packet's first segment on ``mo_``.
4. A held packet reserves its whole length when it is admitted, and is
   admitted only while ``free`` >= ``R`` + ``L`` + max(0, ``D`` + 32 -
   ``promised``). Below ``D`` + 32 the credits go first, so a held packet
   never takes a place that must still become a credit before ``promised``
   covers every hairpin that the lookup pipeline can return. Admission, tag, count and
   placement are one step: a held packet that is not admitted changes no state,
   and hairpins pass it.
5. The settings in use are clamped: ``D`` to 32 .. 867, then ``LIMIT`` to
   ``D`` + 32 .. 899. ``D`` may not be below 32, the longest packet, even when
   the real lookup pipeline is shorter.

The lookup stage must take every segment of a packet from ``mo_`` before it
waits for that packet's credits. Its pipeline, with any buffer ahead of its
credit check, therefore holds at least one whole packet (32 segments), and
``D`` counts that buffer. Without this, a lookup stage that stalls ``mo_`` in
the middle of a packet that will hairpin again can wait for credits that only
the rest of that packet would return, and the loop deadlocks whatever ``D``
says.

New traffic waits at ``nt_`` while hairpins take every cycle of ``mo_`` and the
lookup stage spends each credit as it is returned.

No credit is returned while the core is in reset, in the first four cycles
after the core reset is released, before traffic has first been enabled since
the core reset, or while BIST runs.

Ordering
--------

Each packet that enters the block is either tracked (every hairpin, and every
new-traffic packet whose flow has tracked packets in the block) or untracked
(new traffic of any other flow, sent through the bypass FIFO).

- Tracked packets of one flow leave on ``mo_`` in the order in which their
  SOPs passed the tracker stage. In one cycle the hairpin goes first.
- A hairpin reaches the tracker stage two cycles after its SOP is sampled.
  A new-traffic SOP does so two cycles after it is taken at ``nt_`` unless it
  waits there, behind a packet that is held back or for room of its own, and
  hairpins of its flow that arrive meanwhile pass it. A new-traffic packet
  therefore never overtakes a hairpin of its flow that was sampled before
  it was taken, and the order between a hairpin and a waiting new-traffic
  packet of one flow is otherwise free.
- A tracked packet counts for its flow until the cycle after its last segment
  is taken on ``mo_``.
- A tracked packet carries its flow's tag on ``mo_tag``. Tags of one flow count
  up by one per packet from 0, modulo 2048, and restart at 0 once the flow
  has no tracked packet in the block.
- A new-traffic packet never overtakes a packet of its flow that entered the
  block before it. A packet that would be held while the bypass FIFO holds a
  packet of its flow is admitted only while 1024 - ``reserved`` - ``L`` >=
  ``R`` + 2 ``D`` + 112, and then leaves after every such bypass packet.
  Otherwise it waits at ``nt_`` (``nt_tready`` low) until the bypass FIFO
  holds no packet of its flow or that room is there. While a packet admitted
  this way waits, every held packet is admitted only within the same room.
- A hairpin may overtake an untracked packet of its flow that is still in the
  bypass FIFO. The order between them is free.
- Packets of different flows may leave in any order.

When the tracker table has no free entry, a hairpin of an unknown flow uses
the overflow entry of its bucket (``flow_hash[1:0]``). While a bucket's
overflow entry has packets in the block, every packet of an unknown flow in
that bucket, on either input, uses it too, and is ordered with all of them.
Tags then count per bucket.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Hairpin and new-traffic SOPs of one flow in one cycle
     - the hairpin gets the earlier tag; the new-traffic packet is held behind it
   * - Hairpin and new-traffic SOPs of one flow a few cycles apart
     - the earlier SOP at the pins gets the earlier tag
   * - Allocation and release of one tracker entry in one cycle
     - a released entry is free for allocation two cycles later; a packet of
       the same flow in the release cycle keeps the entry
   * - A queue read and a hairpin write on one memory bank
     - the read goes first; the write waits in the bank's write buffer, and a
       read of a segment still waiting there takes it from the buffer
   * - Credit return against a held reservation
     - rule 2 above: the held packet goes first once ``promised`` >= ``D`` + 32
   * - Register write against a hardware update of a counter
     - counters are read-only; ``COUNTER_CLEAR`` in the cycle of an increment
       clears the counter and the increment is lost
   * - BIST against traffic
     - BIST starts only if traffic has not been enabled since the last core
       reset; otherwise it is refused. Traffic stays disabled while BIST runs

Merged output
-------------

``mo_`` is AXI4-Stream. A packet's segments are sent in order and are never
interleaved with another packet's. ``mo_tvalid`` may be low between segments of
a packet. ``mo_tlast`` and ``mo_tkeep`` are rebuilt from ``length``.

A recirculated packet leaves with ``realm`` = 0, both deltas 0 and its other
metadata unchanged. Its payload is patched as follows, with one's-complement
16-bit arithmetic (``+'`` adds with end-around carry):

- The delta is the one's-complement sum, over the changed words, of ``~m +' m'``
  (old word ``m``, new word ``m'``).
- The new checksum is ``HC' = ~(~HC +' delta)`` (RFC 1624, equation 3).
- IPv4 header checksum at ``l3_offset + 10``, patched with ``ip_delta`` when
  ``ipv4`` is 1.
- TCP checksum at ``l4_offset + 16`` with ``l4_delta`` when ``l4_kind`` is 1.
- UDP checksum at ``l4_offset + 6`` with ``l4_delta`` when ``l4_kind`` is 2. A UDP
  checksum of 0 is left at 0, and a computed 0 is sent as 0xFFFF.

For example, with ``HC`` = 0xDD2F and one word changed from 0x5555 to 0x3285,
``delta`` = 0xAAAA +' 0x3285 = 0xDD2F and ``HC'`` = ~(0x22D0 +' 0xDD2F) = 0x0000.

New-traffic packets leave with their data and metadata unchanged.

An uncontended hairpin's first segment leaves on ``mo_`` at most 14 core cycles
after it is sampled on ``hp_``, for any packet length, with ``mo_tready`` high.

With ``mo_tready`` high and ``LOOKUP_DEPTH`` at 64, the output sustains one
segment per cycle while half of the traffic is recirculated, whether the flows
are spread or all traffic belongs to one flow, as long as the parser keeps
``nt_tvalid`` high.

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. Each reset must be held low for at least 8 cycles of its own clock.
A reset ends at the second rising edge of its clock after the pin rises,
when the synchronizer releases the logic. A transfer offered before that
(an AHB-Lite address phase, a new-traffic segment, a hairpin) is not taken:
``nt_tready`` is still 0, ``hp_`` is ignored, and an AHB-Lite transfer gets
OKAY with no effect. Every port takes transfers from the first cycle after
its reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every queue, the bypass FIFO, the tracker, the credit counts, the
       counters and ``ERROR[4:0]`` are cleared, and BIST stops. While it is low,
       ``nt_tready``, ``mo_tvalid`` and ``hp_credit_valid`` are 0 and ``hp_``
       is ignored. After release the core takes the register settings again
       from the fabric side within 16 ``hclk`` cycles, starts with traffic
       disabled until then, and returns no credit in its first four cycles.
       The outputs are 0 from the second rising edge of ``core_clk`` after
       the pin falls (the reset synchronizer asserts at once, and every
       register behind it is reset synchronously).
       The registers and ``ERROR[5]`` keep their values. ``bist_done`` and
       ``bist_fail`` fall once the new status reaches the fabric side. A BIST
       start or counter clear written in the 16 ``hclk`` cycles before the
       reset takes effect once after it, or not at all.
   * - ``hresetn`` alone
     - The registers return to their reset values, so traffic is disabled
       once that reaches the core: ``nt_tready`` falls, and packets in the
       queues and the bypass FIFO and hairpins in flight still leave on
       ``mo_``, with credits returned as in Traffic enable below. While
       it is low, ``hreadyout`` is 1 and no transfer is accepted.
       The counters and ``ERROR[4:0]`` are kept in the core. They read 0,
       and ``bist_done`` and ``bist_fail`` are 0, until the core status
       arrives. ``ERROR[5]`` clears. A BIST start or counter clear written
       in the 16 ``hclk`` cycles before the reset may be lost.
   * - both
     - as each alone
   * - ``test_mode`` = 1
     - the synchronizers are bypassed and the pins reset the logic directly

Registers
---------

Word registers at ``haddr[11:2]``. Only 32-bit aligned accesses are supported;
any other size or alignment gets a two-cycle ERROR response and has no effect.
Every access is otherwise zero-wait with an OKAY response. An unmapped
address reads 0 and ignores writes, and so do the bits outside the listed
fields. Values from the core side are a snapshot, renewed at least every 16
``hclk`` cycles. The first snapshot after ``hresetn`` can be older by the
length of that reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_4101
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``TRAFFIC_EN``; [1] ``BIST_START``, write 1 to start, reads 0;
       [2] ``COUNTER_CLEAR``, write 1 to clear every counter and ``ERROR``,
       reads 0
   * - 0x008
     - ``LOOKUP_DEPTH``
     - RW
     - 64
     - [9:0] ``D``
   * - 0x00C
     - ``CREDIT_LIMIT``
     - RW
     - 512
     - [9:0] ``LIMIT``
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] traffic enabled in the core; [1] BIST running; [2] BIST done;
       [3] BIST fail; [4] BIST start refused; [5] a held packet is waiting
   * - 0x014
     - ``DEPTH_IN_USE``
     - RO
     - 32
     - [9:0] ``D`` after clamping, as the core uses it. It reads 32 only
       until the settings first reach the core after a reset
   * - 0x018
     - ``LIMIT_IN_USE``
     - RO
     - 64
     - [9:0] ``LIMIT`` after clamping, as the core uses it, likewise
   * - 0x01C
     - ``ERROR``
     - RO
     - 0
     - sticky: [0] ``hp_`` length out of range; [1] ``hp_`` framing; [2]
       ``nt_`` length out of range; [3] ``nt_`` framing; [4] odd offset of a
       hairpin with a checksum behind it (``ipv4`` with ``l3_offset``,
       ``l4_kind`` 1 or 2 with ``l4_offset``); [5] ``LOOKUP_DEPTH`` or
       ``CREDIT_LIMIT`` written while traffic enabled. Framing ([1], [3]) is
       ``tlast`` or ``tkeep`` against the length
   * - 0x020
     - ``HP_PACKETS``
     - RO
     - 0
     - hairpin packets received
   * - 0x024
     - ``NT_PACKETS``
     - RO
     - 0
     - new-traffic packets received
   * - 0x028
     - ``MO_PACKETS``
     - RO
     - 0
     - packets sent on ``mo_``
   * - 0x02C
     - ``HELD_PACKETS``
     - RO
     - 0
     - new-traffic packets held in a queue
   * - 0x030
     - ``OVERFLOW_PACKETS``
     - RO
     - 0
     - packets that used a bucket overflow entry
   * - 0x034
     - ``CREDITS_RETURNED``
     - RO
     - 0
     - credits returned on ``hp_credit_valid``
   * - 0x038
     - ``PROMISED``
     - RO
     - 0
     - [10:0] ``promised``
   * - 0x03C
     - ``RESERVED``
     - RO
     - 0
     - [10:0] ``reserved``

``NT_PACKETS`` and ``ERROR[2]`` take a packet as its SOP moves on from the
input FIFO at the pins, and ``ERROR[3]`` takes each segment as it moves on from
there. This can be long after the handshake while an earlier packet waits.

A write of ``LOOKUP_DEPTH`` or ``CREDIT_LIMIT`` while ``CTRL.TRAFFIC_EN`` is 1 is
ignored and sets ``ERROR[5]``. The core takes both settings together, clamped,
while its traffic is disabled. While a held packet waits behind a bypass packet
of its flow (section Ordering), or a SOP at ``nt_`` waits on one, the settings
in use stay as they are, no further packet is admitted that way, and the core
keeps its traffic disabled whatever ``CTRL.TRAFFIC_EN`` says. It takes the new
settings, and follows the enable, once every such bypass packet has been
chosen, which needs ``mo_tready``. ``DEPTH_IN_USE`` and ``LIMIT_IN_USE`` read
the old settings until then.

Traffic enable
--------------

With traffic disabled, ``nt_`` takes no new packet: a packet whose first
segment was taken before is taken whole, and ``nt_tready`` is 0 from its end
on. Hairpins in flight are still
accepted, and every packet in the queues and the bypass FIFO still leaves on
``mo_``. Credits are returned by rule 2 once traffic has been enabled since
the last core reset, whether it is enabled now or not, so that a bypass packet
that rule 3 holds back still gets out. Before the first enable after a core
reset no credit is returned, so that no hairpin can be in a queue when BIST
starts.

Memory BIST
-----------

Writing ``CTRL.BIST_START`` runs March C- (``{w0} up(r0,w1) up(r1,w0)
down(r0,w1) down(r1,w0) {r0}``) over every word of all 20 memories at once, with
all-zero and all-one words. It takes about 2,600 core cycles. ``STATUS[1]`` is
1 while it runs; at the end ``bist_done`` and ``STATUS[2]`` rise and
``bist_fail`` and ``STATUS[3]`` give the result. A start after traffic was
enabled since the last core reset is refused: ``STATUS[4]`` rises and nothing
else changes. ``STATUS[4:2]``, ``bist_done`` and ``bist_fail`` stay until the
next accepted start or core reset. The queues are cleared after BIST.

A write that sets ``TRAFFIC_EN`` and ``BIST_START`` together, before traffic
was first enabled after a core reset, runs BIST, and traffic is enabled when
it ends. Note that ``nt_tready`` is then 1 in the first cycle of BIST, so a
packet whose SOP is offered in that cycle is taken while BIST runs, as far as
the input and bypass FIFOs hold it, and leaves on ``mo_`` after BIST.
