Tenth layout: release 1.4
=========================

Release 1.4 carries two RTL mends of release 1.3's fence, each with a bench
case that fails on the RTL of release 1.3, and one new step of the ECO
stage. The layout is a new run of the whole flow on the RTL of 515114a, in
the same outline, bumps, pins, macro places and clock tree settings as the
ninth. It is not an ECO on the ninth layout's routed database, so no ECO
script or metal patch was written for the mends. Every run below is at eight
threads.

The mends and their cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mend
     - Case
     - RTL of release 1.3 (cceacfd)
   * - The core takes new settings only while no fence stands and no SOP
       at the key register waits on its flow's bypass packet, keeps its
       traffic disabled until then, and admits no fenced packet meanwhile
     - ``credit``, two or eleven 2,048-byte packets fenced behind a bypass
       packet with every credit and ``mo_`` held, then ``LOOKUP_DEPTH`` 867
       (600 to 800, 400 to 800) and ``LIMIT`` 899
     - deadlock with 3 packets inside and 867 credits held at seeds 1 and 2
   * - A fenced packet is admitted while 1024 - ``reserved`` - ``L`` >=
       ``R`` + 2 ``D`` + 112, and every held packet meets the same room
       while a fence stands
     - ``workload``, the pairs A and B of a fresh flow around its hairpin
       at a random ``LIMIT`` of 150 to 271
     - 352 and 359 empty cycles in 4,000 at seeds 1 and 2

Release 1.3 registered its fence flag from ``promised`` >= 2 ``D`` + 144,
which ``LIMIT`` below 272 never allows, so the held packet of the pair case
waited at the key register there as in release 1.2. Its argument held for
one ``D`` only: a depth raised while fenced packets held their places left
1024 - ``reserved`` - ``R`` below the new ``D`` + ``L`` of the fenced bypass
packet, and rule 2 stopped at ``free`` = ``R`` for good. The room bound does
not depend on ``promised``, because rule 2 refills it as long as ``free`` +
``promised`` stays at ``R`` + ``D`` + 33, which the room keeps until the last
fenced entry is chosen (Hopak-HRA plan, section New traffic). The expected
outcome of the depth change in the issue, the bypass packet leaving once
``promised`` >= 867 + 3, cannot be reached while the two fenced packets keep
their 64 places, since rule 2 stops at ``promised`` = 1024 - 64 - 93 = 867.
The mend keeps the old depth in use instead until the bypass packet has
been chosen, and the new settings are in use after it.

Three more cases of ``credit`` check the room at the ports, and three
assertions guard it. Copies of the RTL without the room, without the gate
on the other admissions, without credits while a fence stands and with the
settings taken at once each fail a case, and the assertions fire on them
(Hopak-HRA verification, section Fence room and settings behind a fence).
The protocol model passes with the room and the gate and deadlocks without
either (doc/protocol_models.rst, Fence).

Throughput sweep
----------------

A sweep in the simulator with ``+full_rate`` (the bench of 8be88cc, the RTL
of 515114a) gave 1.0 in ``heavy`` at seeds 1 to 60 and in ``workload`` at
167 of seeds 1 to 200. The other 33 seeds lose 1 to 7 cycles in the pair
case with hairpins of eight other flows at 40%, the listed miss of release
1.3, which stays open. The pairs at a ``LIMIT`` of 150 to 271 lose none, and
seed 127, which release 1.3 missed in its short-packet window, passes.

The flow
--------

Synthesis gives 112,609 cells and 39,966 flops (112,661 and 39,953 in release
1.3; the fence room is a 12-bit register in place of the flag, and the
settings add two). A trial run of release 1.3's flow (3b7a7da) on the new
RTL, in a clone of 4662b14, ended with two setup ends missing after every
repair, both clock gates of the egress whose enables come from
``mo_tready``:

.. code-block:: text

   Startpoint: mo_tready (input port clocked by core_clk)
   Endpoint: u_egress.g_skid[0].u_skid_gate.u_icg_copy30
                              0.2700    0.7931 v input external delay
        2    9.8184    0.0241    0.0193    1.0250 ^ rebuffer134286/Y (INVx8_ASAP7_75t_SL)
                       0.0297    0.0019    1.0948 ^ u_egress.g_skid[0].u_skid_gate.u_icg_copy30/CLK (ICGx1_ASAP7_75t_L)
                                -0.0491    1.0258   library setup time
                                          -0.0037   slack (VIOLATED)

The port budget counts from the registers' mean clock arrival (523 ps in
that report), while a gate's own clock arrives about 110 ps earlier, and the
enable crosses some 330 um from the pin (eight inverters of SLVT). The
threshold voltage swaps of the ECO stage leave clock tree cells alone, so
nothing mended the two ends. ``signoff run --only slack,electrical`` on the
trial read setup -3.7 ps (copy30) and -0.1 ps
(``u_egress.u_output_gate.u_icg_copy21``, an ICGx3 of SLVT).

The ECO stage now tries such a gate as its faster twin of the same
footprint and as each SLVT gate that fits in its place, and keeps the change
that lifts its own end most while the worst setup of the other ends and the
worst hold stay above the flow's targets or where they were (eed0dba). On
the trial it took copy30 to an ICGx1 of SLVT and copy21 to an ICGx2 of SLVT
(an ICGx1 gave 0.4 ps but took hold to 0.5 ps, under the 1 ps target), and a
narrower gate is routed again:

.. code-block:: text

   u_egress.g_skid[0].u_skid_gate.u_icg_copy30/ENA: ICGx1_ASAP7_75t_SL taken, end 4.8 ps
   u_egress.u_output_gate.u_icg_copy21/ENA: ICGx3_ASAP7_75t_SL -> ICGx1_ASAP7_75t_SL, end -0.5 -> 0.4 ps, other setup 1.9 -> 1.9 ps, hold 4.9 -> 0.5 ps, outside the targets
   u_egress.u_output_gate.u_icg_copy21/ENA: ICGx2_ASAP7_75t_SL taken, end -0.0 ps
   clock gates changed: 2, 1 of them narrower

``signoff run --only slack,electrical`` on that trial then read setup +0.3 ps
at func/SS and hold +4.6 ps at FF, with no pin over an electrical limit. The
margin is small. The clock gates of the egress stay the block's tightest
ends, and a new placement can move them by a few ps either way.

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran alone from a clean clone of
baabb91 beside the locked limits, with an empty build and home folder
(``signoff_tenth_excerpt.txt``). Its final DEF equals the trial's (equal
SHA-256). Verdict: **SIGNOFF FAIL**, 28 checks passed with ``lock`` among
them, ``gatesim`` failed, and frozen, antenna, levels, faults and record
were not applicable. runs/signoff.csv is that run's record, written by
``--record``. The project's own checks that ``make signoff`` runs after the
verdict (scan, reset state, BIST, SLVT share, the floorplan at the final
stage, clocks, the IR map, the notch and the hand-off views) passed, each
with its failing case.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 2478 s
           fail synth/test=workload: fails from seed3: BENCH FAIL [22608.980 ns] throughput: 2 empty cycles on mo_ in a window of 4000 cycles with held packets behind a bypass packet and a hairpin of their flow, hairpins of 8 other flows at 40% of mo_, CREDIT_LIMIT 512
           fail final/test=workload: fails from seed3: (the same)

The gate-level runs start ``workload`` from three random states and from all
ones, and at start 3 the pair case with other hairpins loses 2 cycles on
both netlists, in a held packet that the reader follows while it arrives
(``mo_packet open`` in the bench's idle notes). That is the listed throughput
miss of release 1.3, which the RTL-level bench of sign-off passes at its own
seed. The miss is open, so the release is not signed off. The ninth layout's
gate-level runs had passed the same case at their starts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (6d9f6c5)
     - Release 1.4 (baabb91)
   * - Setup, func/SS
     - +5.7 ps
     - +0.3 ps
   * - Hold, FF
     - +8.2 ps
     - +4.6 ps
   * - Port registers of ``core_clk`` from their mean at SS (limit 34 ps), clock pin slew at TT (limit 60 ps)
     - 14.4 ps, 36.9 ps
     - 22.0 ps, 35.0 ps
   * - Worst clock-path slew at SS (``make check-clocks``, limit 60 ps)
     - 58.6 ps
     - 58.3 ps at ``u_queue0.u_data2.u_macro_clock_driver/Y``
   * - Static IR drop, VDD and VSS (limit 2.4%)
     - 2.12%, 2.14%
     - 1.50%, 1.86%
   * - IR map at 1.25 times peak (limit 3%)
     - 2.65%, 2.68%
     - 1.88%, 2.33% (doc/ir_map_tenth_layout.png)
   * - ``power_mw``, ``workload`` at TT
     - 138.34
     - 135.05, not comparable (the run carries a third pair case)
   * - Synthesized cells (sign-off ``synth_cells``), flops
     - 112,641, 39,953
     - 112,589, 39,966
   * - Placed cells, cell area, wire
     - 158,202, 24,798 um2, 2.22 m
     - 160,711, 24,963 um2, 2.17 m
   * - SLVT share, utilization of the L routed
     - 21.58%, 70.05%
     - 23.56%, 70.27%
   * - Coverage, mutants
     - 99.66% / 99.35%, 25 of 30 (fails) and 15 of 20
     - 99.66% / 99.35%, 27 of 30 and 15 of 20
   * - Global route after repair
     - 665 gcell edges over the adjusted capacity
     - 489 gcell edges over the adjusted capacity

The worst static drop moved away from the notch's south edge, and the VSS
worst now sits at the west edge (2.2, 229.5 um). Its cause was not looked
into. The elbow cut was not measured on this layout (``make cut-tracks``
was not run).

CI on the same layout
---------------------

CI (.ci/run) from a clean clone of e6d7bb2, whose flow builds the same
layout, failed two of its checks: the floorplan check, whose listed miss
read 66.8% where the placed layout gives 66.4% (the netlist with scan flops,
taps and macros fills 64.6% and the repairs add 1.8 points), and the flow's
own check, which read setup -0.0 ps at ``u_output_gate.u_icg_copy21`` where
sign-off read +0.3 ps. 6a977ae lists the new floorplan figure and lets the
gate step take a change that keeps the worst hold met, repairing hold to
the ECO's 1.5 ps margin afterwards. On the trial the flow then reads setup
+0.2 ps and hold +4.8 ps, with copy21 an ICGx1 of SLVT, and ``signoff run
--only slack,electrical`` read setup +0.9 ps at func/SS and hold +5.3 ps at
FF with no pin over an electrical limit. The flow and floorplan checks and
their failing cases passed on it. That layout has not had a whole sign-off
run.
