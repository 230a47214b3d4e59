Ninth layout: release 1.3
=========================

Release 1.3 carries two RTL mends of release 1.2 for new traffic that
stopped at the key register, each with a bench case that fails on the RTL
of release 1.2. The layout is a new run of the whole flow of release 1.2
(3b7a7da) on the RTL of fce91ad, in the same outline, bumps, pins, macro
places and clock tree settings, so no ECO script or metal patch was written.
Every run below is at eight threads.

The mends and their cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mend
     - Case
     - RTL of release 1.2, seeds 1 to 6
   * - A hairpin SOP clears a bypass entry's clean flag, and makes a
       waiting SOP's route unknown, only when it carries that flow or may
       take its bucket's overflow entry (the tracker's registered hint)
     - ``heavy``, one-segment new traffic of eight flows beside one-segment
       hairpins of eight other flows, all in bucket 0 (10 to 30%), then
       over the four buckets (15%)
     - 434 to 598 empty cycles in 4,000; 2 to 4 over the four buckets
   * - A held packet behind a bypass packet of its flow is admitted fenced
       while ``promised`` >= 2 ``D`` + 112 and chosen after the fenced
       bypass SOPs, which go first
     - ``workload``, pairs A and B of a fresh flow every 50 to 80 cycles
       with its hairpin right after A's SOP, alone and with hairpins of
       eight other flows at 40%
     - 326 to 374 empty cycles; 71 to 181 with the other hairpins

Before the mends a hairpin SOP of any flow of a bucket cleared the clean
flags of every bypass entry of that bucket, so with the 16 flows of case 1 in
one bucket most new-traffic SOPs lost their known route and waited for room
on both routes, which a SOP with a packet of its flow in the FIFO never had.
A held SOP of case 2 waited at the key register until its flow's bypass
packet had left the FIFO, three cycles after its issue, and then took the
seven cycles of the held path with nothing behind it in the FIFO, so about
eight cycles of ``mo_`` were lost for each pair.

The fence needs a bound, or a fenced head that blocks its queue can
deadlock the block while its bypass packet starves for credits. The plan
derives 2 ``D`` + 112 (Hopak-HRA plan, section New traffic), and the
protocol model deadlocks without a bound and passes with it at its own
scale (doc/protocol_models.rst, Fence). Two assertions were added,
each seen to fail on a throw-away copy of the RTL: ``overflow_hint_covers``
(the hint without its same-cycle join term fails in the tracker's unit
bench) and ``fenced_bypass_has_credit`` (the fence at any ``promised``
fails in ``order`` at seeds 1 to 3).

Throughput sweep
----------------

A sweep in the simulator with ``+full_rate`` (the bench of e71eda2, the RTL
of fce91ad) gave 1.0 in ``heavy`` at seeds 1 to 120 and in ``workload`` at
339 of seeds 1 to 400. The 61 other seeds lose 1 to 5 cycles in the pair
case with hairpins of eight other flows, every time in the middle of a held
packet that the reader follows while it arrives: hairpin segments take the
held packet's arm, so it arrives at less than one segment a cycle. At seed
127 the short-packet window of every length loses one cycle as well, where
a hairpin push closes the bank that the reader needs. With the bench of
release 1.2 the same RTL gives 1.0 in ``workload`` at seeds 1 to 400 but
127 (seed 61, the listed miss of release 1.2, passes), and ``heavy`` at 1 to
120. Both misses are listed (doc/verification.rst, Known weaknesses).

Two probes of the reader, not committed, did not mend the first miss. An open
held packet chosen only with four segments pushed ahead left 7 of seeds 1
to 70 below 1.0 (11 before). Chosen only with half its segments pushed, it
lost 110 to 281 cycles a window, since the reader then idles while the
packet arrives.

.. code-block:: text

   [22266.600 ns] idle output in cycle 32745: 11 packets inside (34 hairpin segments), 504 credits held, nt_tready 1, mo_packet open
   BENCH FAIL [22623.260 ns] throughput: 1 empty cycles on mo_ in a window of 4000 cycles with held packets behind a bypass packet and a hairpin of their flow, hairpins of 8 other flows at 40% of mo_

Mutants
-------

The whole run caught 25 of 30 mutants over all modules against the 26
required, and 15 of 20 in control logic. Survivors 16 and 20 are new logic of
the mends, and the fence hides both at the ports: with ``promised`` above the
bound, a SOP judged untracked by mistake is still held through the fence.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 5914 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 16 (all): rtl/hra_nt_ingress.sv:596: bit 0 of a constant inverted in 'write_pointer == POINTER_WIDTH'(i)', in the logic of u_nt_ingress.entry_clean (Yosys's $eq, pin B, bit 0 of 2)
           note: survivor 20 (all): rtl/hra_nt_ingress.sv:364: 'hp_hash[1:0] == hash[1:0]' inverted in '(hp_hash[1:0] == hash[1:0]) & overflow', in the logic of u_nt_ingress.hp_slot_taken

The bench of e880e1d runs the two ``order`` cases of a held SOP behind its
flow's bypass packet at ``LIMIT`` = 256, below the bound, and adds a case to
``overflow`` that sweeps a hairpin taking a full table's overflow entry
across an untracked flow's second SOP. Hand-made copies of both mutants
(entries 2 and 3, slots 0 and 1) with the assertions taken out, as the
mutant runs have none, fail ``order`` and ``overflow`` at seeds 1 to 3 with
a packet that never leaves, and pass the bench of 6d9f6c5. The function
checks of sign-off at e880e1d (``make ci-function``) then passed in 632 s of
mutants, with 27 of 30 and 15 of 20 caught (survivors 10, 21 and 32, and 99,
102, 104, 105 and 110 in control logic). The whole run was not repeated with
them.

The flow
--------

Synthesis gives 112,661 cells and 39,953 flops (112,582 and 39,903 in
release 1.2). After its ECO stage the flow reads setup +1.6 ps and hold +8.3
ps with its own extraction. The placed design fills 66.8% of the L, over
the floorplan check's window: the netlist with scan flops, taps and macros
fills 64.6% (48,862 of 75,681 um2) and placement's repairs add 2.3 points
(1.8 on the eighth layout). The fault is listed in its new words
(checks/floorplan_misses.txt). ``signoff run --only slack,electrical`` on a
trial run of the same RTL and flow, whose final DEF the sign-off clone
rebuilt exactly (equal SHA-256), gave setup +5.7 ps at func/SS and hold
+8.2 ps at FF.

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran alone from a clean clone
of 6d9f6c5 beside the locked limits, with an empty build and home folder
(``signoff_ninth_excerpt.txt``). Its final DEF equals the trial's (equal
SHA-256). Verdict: **SIGNOFF FAIL**, 28 checks passed with ``lock`` among
them, ``mutants`` failed (section Mutants above), and frozen, antenna,
levels, faults and record were not applicable. The sign-off part took
7,460 s. runs/signoff.csv is that run's record, written by ``--record``.
The project's own checks ran after it in the same clone, and also on a
copy of its build before the verdict (scan, reset state, BIST, SLVT share,
floorplan on the final layout, clocks, the IR map's failing cases, flow
checks, early check and routed equivalence, each with its failing case),
all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (5ccdbe9)
     - Release 1.3 (6d9f6c5)
   * - Setup, func/SS
     - +7.9 ps
     - +5.7 ps
   * - Hold, FF
     - +7.3 ps
     - +8.2 ps
   * - Port registers of ``core_clk`` from their mean at SS (limit 34 ps), clock pin slew at TT (limit 60 ps)
     - 15.3 ps, 35.4 ps
     - 14.4 ps, 36.9 ps
   * - Worst clock-path slew at SS (``make check-clocks``, limit 60 ps)
     - 58.9 ps
     - 58.6 ps at ``u_queue2.u_desc.u_macro_clock_driver/Y`` in both modes
   * - Static IR drop, VDD and VSS (limit 2.4%)
     - 1.64%, 1.82%
     - 2.12%, 2.14%
   * - IR map at 1.25 times peak (limit 3%)
     - 2.05%, 2.27%
     - 2.65%, 2.68% (doc/ir_map_ninth_layout.png)
   * - ``power_mw``, ``workload`` at TT
     - 141.88
     - 138.34, not comparable (below)
   * - Synthesized cells (sign-off ``synth_cells``), flops
     - 112,562, 39,903
     - 112,641, 39,953
   * - Placed cells, cell area, wire
     - 156,425, 24,394 um2, 2.22 m
     - 158,202, 24,798 um2, 2.22 m
   * - SLVT share, utilization of the L routed
     - 19.81%, 69.51%
     - 21.58%, 70.05%
   * - Coverage, mutants
     - 99.66% / 99.34%, 27 of 30 and 15 of 20
     - 99.66% / 99.35%, 25 of 30 (fails) and 15 of 20
   * - Elbow cut below the notch
     - 2,168 nets on 3,077 free tracks (70%)
     - 2,224 nets on 3,077 free tracks (72%)

The worst static drop moved along the notch's south edge towards the elbow
(211.2, 125.6 um on VDD and 227.3, 125.3 um on VSS; 273.0, 125.0 um and
268.1, 125.3 um on the eighth layout). It passes both limits, with 0.26
points left at peak and 0.32 at 1.25 times peak. Its cause was not looked
into. ``power_mw`` takes its
activity over the whole ``workload`` run, which now carries the two pair
cases after the short-packet case, so it is not comparable with release
1.2's figure.
