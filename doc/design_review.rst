Hopak-HRA design review
=======================

The plan was reviewed before design work by reviewers who had only the
customer's requirements and the plan, and who reported faults that they could
show with a failing case. A second review of the revised plan added five
cases, and a review of the release 1.1 change (section Review of the bypass
depth) added three. Every finding was accepted, and the plan and the interface
specification carry the fixes. Each row names the testbench run, model or
physical check that covers it. Where a row names a bench run, sign-off runs
it on the RTL, on the synthesized netlist and on the final routed netlist.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Cut-through on a single-port queue
     - Back-to-back one-segment hairpins into one queue: reads of packets 0
       to 2 displace writes of packets 3 to 5 and the two-entry skid
       overflows at cycle 10, losing a credited segment. With writes first
       instead, segment 0 of a 32-segment packet leaves at cycle 39.
     - Serious
     - The skid is gone. After the second review, each bank serves a read
       first, holds delayed writes in a four-entry write buffer and forwards
       them to reads, and a packet's segments are striped over the banks.
     - latency run; order run with back-to-back one-segment hairpins
   * - Queue port bandwidth under load and for one heavy flow
     - With the queue fixed by ``flow_hash[1:0]``, a hairpin starting in the
       queue being read stalls the read about one packet in eight (about
       0.94 segments per cycle), and one flow at half the line rate needs two
       accesses a cycle on one queue (0.5 segments per cycle).
     - Serious
     - The placer chooses the queue per packet, away from the queue being
       read and the other stream's queue. Per-flow order is kept by tags at
       the arbiter.
     - workload run (flows spread) and heavy run, each printing
       ``merged_segments_per_cycle``
   * - Held packet ahead of an earlier hairpin of its flow
     - Hairpin H and new-traffic N of one flow arrive in one cycle. N is held
       behind H at the tracker but has no translator stages, reaches the
       queue at cycle 3 or 4 against H's cycle 5, and leaves first.
     - Serious
     - The placer assigns segment places and the descriptor slot at the
       tracker stage, in tracker order.
     - order run with SOPs of one flow on both inputs 0 to 3 cycles apart;
       the tracker pipeline model
   * - Held packet ahead of an earlier bypass packet of its flow
     - B0 of flow F waits in the bypass FIFO behind a head blocked by the
       credit rule. A hairpin of F arrives, so B1 of F is held and can leave
       before B0.
     - Serious
     - A packet that would be held waits at ``nt_`` while the bypass FIFO
       holds a packet of its flow, or, while 1024 - ``reserved`` - ``L`` >=
       ``R`` + 2 ``D`` + 112, is admitted fenced and chosen only after that
       packet. New settings wait until no fence stands (release 1.4).
     - order run with the bypass head held back by credits; the pair cases
       of ``workload`` for the fenced admission; the depth change behind
       fenced packets in ``credit``
   * - Order lost on tracker overflow
     - With every entry in use, a held packet of an unknown flow behind an
       untracked hairpin is counted nowhere, so the flow's next packet
       bypasses it.
     - Serious
     - Four bucket overflow entries tag every unknown flow of a bucket while
       the table is full.
     - overflow run, with more flows than ``TRACKER_ENTRIES``
   * - Bypass credit check deadlocks with every queue full
     - ``D`` = 32, a full buffer, 32 hairpin segments in flight and
       ``promised`` = 32. A 32-segment bypass packet passes ``promised`` >=
       ``D``, the segments in flight spend every credit, and the lookup stage
       then stalls ``mo_`` waiting for one more.
     - Serious
     - A bypass packet of ``L`` segments needs ``promised`` >= ``D`` + ``L``,
       and ``LIMIT`` >= ``D`` + 32.
     - full run with ``D`` larger than a packet; the protocol model
   * - First credit after a core reset lost
     - Our reset synchronizer releases one edge before the lookup stage's,
       and the credit returned in our first cycle is dropped, so one credit
       is counted that the lookup stage never had.
     - Serious
     - No credit is returned in the first four cycles after the core reset
       is released.
     - resets run with the lookup model released a cycle late, and an
       access in the first cycle after each reset
   * - Tracker cycle too long
     - Keys taken from the pin registers 184 um away: 82 ps clock to output,
       140 ps of wire and fanout, compare, a 32-bit AND, a 128-way OR and
       the allocation add up to 700 to 760 ps against about 628 ps usable.
     - Serious
     - Keys are registered beside the table, the free entry is chosen a
       cycle ahead, and the compare logic is in SLVT. The latency becomes 12
       of 14 cycles.
     - placed timing at SS (run record "Synthesis estimate and placed
       timing"); latency run
   * - Elbow tracks overfilled
     - Two write streams and two read buses into the SE arm need 1,900 to
       2,500 horizontal wires across x = 184 against about 2,000 usable.
     - Serious
     - Each arm has one write bus from its own register in the write port,
       and a held segment and a hairpin segment that want the same arm take
       turns (plan, Striped buffer). The SE arm's
       two banks are combined before the elbow register, so one write bus
       and one read bus cross, about 1,630 wires in all, which the plan
       derives.
     - global route congestion maps in the run record "Elbow congestion and
       the first routed layout". The elbow still holds the router's 63 shorts
       of the second layout, an open item of sign-off
   * - Macro power counted twice
     - The kit's macro Liberty charges 1.345 pJ on each clock edge (about
       4.1 mW at 1.47 GHz with leakage) and ``power.macro_mw`` adds on top,
       so 3.0 mW becomes 7.1 mW a macro.
     - Serious
     - The power and IR runs read a build-time copy of the macro Liberty
       without power tables, with ``power.macro_mw`` = 3.0.
     - power check of the whole sign-off run of the second layout (62.0 mW
       for the 20 macros); IR check of the same run
   * - UDP zero checksum
     - A non-zero delta added to a UDP checksum of 0 gives a wrong checksum.
     - Minor
     - A checksum of 0 stays 0, and a computed 0 is sent as 0xFFFF.
     - order run with UDP packets whose checksum is 0, checked against the
       reference model
   * - Counts updated too late
     - With occupancy raised only at the macro write, up to seven segments
       in transit are uncounted, and seven extra credits can be returned
       into a nearly full buffer.
     - Minor
     - Each count moves at the first stage that sees its event, and
       segments in transit are counted against the rules.
     - full and credit runs, with an assertion that no assigned place is
       written twice before it is read
   * - Settings unchecked
     - ``CREDIT_LIMIT`` below ``D`` + 32, or written mid-traffic, leaves
       ``nt_tready`` low for good.
     - Minor
     - The settings are clamped in hardware, written only while traffic is
       disabled, and applied together.
     - ahb run, writing values out of range and mid-traffic
   * - BIST during traffic
     - March C- overwrites queued packets and descriptors while the lookup
       stage still holds credits.
     - Minor
     - BIST starts only if traffic has not been enabled since the last core
       reset, and the queues are cleared after it.
     - bist run, including a start refused after traffic was enabled; the
       BIST check on the final netlist (``make check-bist``)
   * - Credit return shared round robin over queues
     - A 32-segment read from one queue earned it only 8 credits.
     - Minor
     - None needed. Credits are now one pool for the whole buffer.
     - credit run, which checks the pool's accounting
   * - Bump column lost by 1 um
     - Pads at x = 165 to 185 overlap a notch at x >= 184 and are dropped,
       leaving the hairpin ingress 59 to 77 um from its rail's nearest bump
       (1.65 times the drop).
     - Minor
     - The bump grid is registered to the outline so that the last column
       and row clear the notch by at most 5 um.
     - IR map of the second layout (1.56% on VDD and 1.82% on VSS at 1.25
       times peak power), and the bump list of the floorplan check
   * - Cell area estimate low
     - 23,000 to 25,000 scan flops alone take 8,300 to 9,000 um2, so the
       cells are nearer 14,000 to 15,000 um2 and the outline about 4% larger
       each way.
     - Minor
     - The first synthesis with scan flops sets the outline.
     - runs table, row First synthesis; the outline is sized from the
       synthesized netlist by the floorplan stage (plan, section Sizes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lookup depth shorter than a packet
     - A 16-deep lookup pipeline, the queues full, ``promised`` = 17 and a
       32-segment packet that hairpins again. The lookup stage waits for 32
       credits while ``mo_`` stalls, and the credit loop deadlocks.
     - Serious
     - The hardware clamps ``D`` to at least 32, the longest packet, even
       when the real pipeline is shorter. The lookup side takes a whole
       packet from ``mo_`` before it waits for that packet's credits. The
       protocol model includes a lookup pipeline shorter than a packet.
     - full run with a 16-cycle lookup model; the protocol model
   * - Hairpin writes blocking in-order reads
     - Hairpin writes took the port of the one queue being read in order, so
       one heavy flow could not sustain one segment per cycle.
     - Serious
     - Each packet's segments are striped over the four banks (slot ``j`` of
       queue ``q`` in bank {``j[0]``, ``j[1]``}, row ``64*q + j/4``). Each bank serves a
       read first and holds delayed writes in a four-entry write buffer that
       forwards to reads.
     - heavy run with mixed lengths and a directed pattern
   * - Latency of a long hairpin
     - The forwarded first segment of a long hairpin had passed before the
       read could take it, so 32-segment hairpins missed the 14-cycle
       latency.
     - Serious
     - With striping the read trails the write on other banks, and a read
       of a segment still in the write buffer takes it from there.
     - latency run with 32-segment packets
   * - Held packet tagged before it had room
     - A held packet that took its tag before it had room kept every later
       packet of its flow waiting behind it, and with the buffer full of them
       it never got room.
     - Serious
     - Admission, tag, count, reservation and placement of a held packet are
       one step, taken only when it has room. A held packet waiting for room
       changes no state, and hairpins pass it.
     - directed case in the credit run; the protocol model, which also shows
       the old behaviour failing
   * - Sign of the checksum delta
     - The delta's sign was undefined, so the parser and the translator
       could patch in opposite directions and every patched checksum would
       be wrong.
     - Serious
     - The delta is the one's-complement sum of ``~m + m'`` over the changed
       words, and the new checksum is ``~(~HC + delta)`` (RFC 1624,
       equation 3), as stated in the interface specification.
     - order run with the example of RFC 1624 as a directed packet, checked
       against the reference model

Review of the bypass depth
--------------------------

The change of release 1.1 (bypass FIFO of 11 entries, commit 5f83a6a) was
reviewed with the requirements and the changed plan sections. The reviewer
worked through the order of one flow across both inputs, the rule 4 bound,
credits with every queue full, resets in mid-traffic with the FIFO full and
its pointers wrapping at 11, and the hairpin latency, in the simulator, and
found no fault in those. The three findings below were accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Held SOP waiting on its flow's bypass packet
     - ``workload`` with ``+full_rate`` at seeds 765 (0.9992) and 1035
       (0.9975) with 11 entries. A SOP of a tracked flow waited 35 to 47
       cycles at the key register while a bypass packet of its flow sat in
       the FIFO and the reader served a long queued packet. Nothing else
       entered the FIFO meanwhile, so the depth did not help, and once the
       bypass packet left, ``mo_`` idled for the held packet's eight
       cycles (cycles 4051 to 4060 at seed 1035).
     - Serious
     - The reader takes the bypass packet first while a SOP at the key
       register waits on a packet of its flow in the FIFO (commit
       7120047). ``workload`` at seeds 1 to 1400 and ``heavy`` at 1 to 400
       then give 1.0 with ``+full_rate``.
     - ``workload`` at seeds 765 and 1035 in ``make bench-sim``; the
       directed case at the end of the ``order`` run (b111c24), which idles
       ``mo_`` for 9 of 69 cycles without the rule on release 1.1. The
       case runs at ``D`` = 400, where the fence room is never there, so
       that its held SOP still waits.
   * - Rule 4 check at the ports with 11 entries
     - The bench takes the worst case of 14 new-traffic segments without a
       place off the limit in every cycle, even with the FIFO empty. A
       mutant with ``RESERVE`` = 80 in ``hra_nt_ingress`` passed ``credit``
       at the ports at 0 of 6 seeds (6 of 6 with the bound of 11); only the
       RTL assertion ``held_admit_has_room`` caught it.
     - Minor
     - The check counts, in each cycle, the new-traffic segments that may
       hold no place, capped at 14 (7b68ba4, 46408fc). An error of three
       places or fewer (``RESERVE`` 90 to 92) still passes at the ports and
       is caught by the RTL assertion alone.
     - ``credit``: the ``RESERVE`` = 80 mutant fails at 6 of seeds 1 to 6
       with the bench's rule 4 message
   * - Plan and notes left at 8 entries
     - The Throughput section of the plan and the verification notes still
       described the 8-entry FIFO and its open shortfall after 5f83a6a.
     - Minor
     - Both documents give the 11 entries, the arbitration rule and the
       seed sweeps of release 1.1.
     - not a test; the documents

Review of the clock network
---------------------------

The change of release 1.2 (the clock tree planned from the gates down, the
clock-path slew limit and the clock pins' driver) was reviewed with the
requirements, the changed plan section (Clocking) and the layouts of runs B
and C (run record, Seventh layout). The reviewer worked through the enable
timing of every gate class at 0.68 ns with its copies' placement, scan shift
through the gates, resets and BIST, the skew of the port registers at SS and
FF, and the slew of every clock pin on the extracted layout. Scan (16 chains,
39,814 flops, every copy's test enable traced to ``scan_en``), BIST (20 of 20
stuck bits), the reset state and the port register skew (within 28 ps of the
mean) were found sound on run C. The eight findings below were accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Class of a gate from a wrong slack
     - The stage read each gate's enable slack inside the loop that makes
       the copies, after earlier gates' copies already loaded shared enable
       logic. ``u_nt_ingress.g_entry[9]`` read -451.1 ps against 209.0 ps
       on the placed design, ``u_nt_ingress.u_key_gate`` -536.6 against
       164.2, ``u_write_port.u_held_gate`` -546.7 against 137.0; 14 of 98
       gates took the wrong class.
     - Serious
     - Every slack is read before any copy is made, and the steps are set
       from the losses seen between placement and the tree (100 and
       300 ps, 046ae23).
     - Run F: ``gate_clusters.txt`` gives 209.0 ps for ``g_entry[9]``,
       the placed slack
   * - Clock-path slew over 60 ps at SS
     - On the final layouts of runs B and C, leaf buffers below copies of
       256 registers within 150 um read 61 to 68 ps at SS (for example
       ``clkbuf_leaf_2__042446__copy4/A`` 67.5 ps), where one root buffer
       drove leaves 58 to 73 um away. The tree stage's own slew report
       estimated the wires on M5 and showed none.
     - Serious
     - The span of the 256-register clusters is 100 um (046ae23). A limit
       of 75 ps was tried and withdrawn (run E).
     - ``make check-clocks`` on run F: worst 59.4 ps at SS in both modes,
       no pin over 60 ps; on the eighth layout, whose tree is built to
       55 ps, worst 58.9 ps at SS in both modes in the own checks of the whole run from a
       clean clone of 5ccdbe9; on the ninth layout 58.6 ps
   * - Setup after the ECO stage
     - Run C ended at -13.2 ps (``u_arbiter.depth_seen[7]`` to
       ``u_placer.room[34]``), where the branches parted near the top of
       the tree and the common path credit fell from 37.2 to 20.6 ps.
     - Serious
     - Run C's class of 32 registers is gone, and the classes of 046ae23
       put fewer copies on the late enables. Run F ends at +1.1 ps.
     - Run F's ECO stage; sign-off ``slack`` in the whole run
   * - Plan's branches and leads
     - The plan said that a 32-register copy has nothing below it and a
       64-register copy one level; on run C 92 of 702 and 67 of 169 copies
       had more, with leads up to 79 and 93 ps, and 13 copies missed their
       enable after the tree (worst -6.3 ps).
     - Minor
     - The plan gives the levels of run F (8 to 13 to the gates, 14 to the
       deepest register) and the losses behind the steps. On run F, enables
       missed by up to 12.0 ps after the tree and were met by the repairs.
     - Run F's ``cts_gates.txt`` and ``eco_wns.txt``
   * - Clock pins' driver
     - The change took the clock pins as driven by a BUFx12f, and the
       integration notes still said BUFx2 for every input. With a BUFx2 the
       root buffers' inputs read 86 and 101 ps at SS and the port
       registers' arrivals 37 to 42 ps later. The specification sets the
       BUFx2 for every port, clocks too, and sign-off's ``sdc`` check
       failed the whole run of 046ae23 on it.
     - Minor as found, serious after the whole run
     - The driver goes back to the specification's BUFx2, and the notes say
       so. The tree is built as if a BUFx12f drove the clock pins. The
       clock pins' own nets stayed over 60 ps until release 1.6 (section
       Sign-off of release 1.5 from a clean checkout).
     - sign-off ``sdc`` and ``electrical`` passed in the whole run of the
       eighth layout (clean clone of 5ccdbe9, SIGNOFF PASS,
       runs/eighth_layout.rst); run I of the seventh layout's run record
       (flow only)
   * - Comment on BUFx12f
     - The stage script said that no BUFx12f stood below the root, where
       328 roots of gated branches were BUFx12f.
     - Minor
     - The comment speaks of the shared tree only; the plan states the
       gated branches' roots.
     - not a test; the script and the plan
   * - Macro lead
     - The plan said 70 ps; ``macro_clocks.txt`` of run C gave up to
       255.5 ps, since a macro whose port registers sit behind a copy can
       only take a net above it. No path failed (macro output hold
       34.1 ps, input setup 74.7 ps at worst).
     - Minor
     - The plan says that the lead aims at about 70 ps and why it can be
       more; run F gives 67.5 to 272.8 ps.
     - Sign-off ``slack`` on the macro pins in the whole run
   * - Notes on the clock check
     - The verification notes said that the constraints set no clock-path
       limit; the check reads SS and FF, not TT; its port skew has no
       verdict by default.
     - Minor
     - The notes give the 60 ps limit. The port skew stays without a
       verdict in the project's check, since sign-off's ``clocks`` judges
       it. From release 1.6 the check reads TT too (section Sign-off of
       release 1.5 from a clean checkout).
     - not a test; the documents

Sign-off of release 1.5 from a clean checkout
---------------------------------------------

A sign-off run of 5eca611 from a clean checkout, with a sign-off command
that holds clock paths to the constraints' ``set_max_transition
-clock_path``, reported the clock pins and the root buffers' inputs over
60 ps in both modes (run record, Twelfth layout). The finding below was
accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Subject
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Clock pins over the clock-path limit
     - ``hopak_hra:electrical:slew/func/SS``: 4 pins over; worst
       ``clkbuf_0_hclk/A`` 0.1143 ns, ``hclk`` 0.1107 ns; TT 3 pins over
       (0.07913 ns), FF 1 pin (0.06137 ns), ``shift`` the same. The
       project's clock check passed release 1.5: it reported the clock
       pins' own nets without a verdict and read no TT.
     - Serious
     - The clock pins enter in the elbow channel, with the root buffers in
       rows right above them and a repeater at the channel mouth
       (3661a18). The clock check holds every pin of both trees, the clock
       pins included, at SS, TT and FF (a04a1d6).
     - ``make check-clocks`` in ``make signoff`` on the twelfth layout:
       clock pins 19.6 to 19.8 ps at SS, worst pin 57.9 ps at SS; on
       release 1.5's layout it fails with 4 pins over at SS and 2 at TT
