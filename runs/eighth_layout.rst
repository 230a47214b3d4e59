Eighth layout: release 1.2
==========================

Release 1.2 carries three RTL mends of release 1.1, each with a bench case
that fails on the RTL of release 1.1 and passes after it (doc/plan.rst,
RTL freeze, which lists them). The layout keeps the outline, bumps, pins
and macro places of release 1.1 and the clock tree of the seventh layout,
built to a tighter clock-path slew. Every run below is at eight threads.

The mends and their cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mend
     - Case
     - RTL of release 1.1, seed 1
   * - A SOP of a flow known untracked moves on in its first cycle
       (e56a345); a queue's next head of any flow is eligible after a pop
       (85ad142); a bank is closed to reads only in a cycle with a hairpin
       push (45a26c5)
     - ``heavy``, short new traffic over eight flows; ``workload``, short
       packets with eight flows shared by both inputs and 45% returned.
       Every cycle of each window must carry a segment.
     - 2,051 of 3,000, then 1,304, 1,391 and 1,458 of 1,500; 4, 10 and 11
       empty cycles in the three windows of ``workload``
   * - An overflow entry returns both tags to zero when emptied (878bba2)
     - ``overflow``, two rounds of a full table and one more flow of bucket
       0, drained in between
     - tags 244 and 245 where 0 is specified
   * - Settings hold the configuration word's enable at 0 until a word with
       the enable at 0 has carried them (42488c8)
     - ``ahb``, CTRL = 0, LOOKUP_DEPTH, CREDIT_LIMIT, an IDLE cycle, CTRL =
       1, twelve times
     - old pair left in use in 2 of 12

The short-packet cases ran as runs of their own at first. Sign-off's design
check allows at most 12 bench runs and failed the 14 (``design``, ``bench/runs:
14 runs (at most 12)``), so they moved into ``heavy`` and ``workload``
(bac07cc). Inside ``workload`` the lookup stage's share was counted over the
whole run, so after the workload window at 53% it sent no hairpin until its
share fell to 45% and then a burst; that lost up to 6 cycles on ``mo_`` about
1,000 cycles in, at sign-off's seed too. The case now restarts the share
(13f7cc4).

A sweep in the simulator (13f7cc4, the RTL of d04bcc1, ``+full_rate``) gave
1.0 in ``heavy`` at seeds 1 to 120 and in ``workload`` at seeds 1 to 400 but
61, whose first window carries 3,999 segments in 4,000 cycles. There a held
SOP waited at the key register on its flow's bypass packet with the FIFO
full, and when that packet had left, six unissued bypass segments were left
for the seven cycles of the held path. Release 1.1 passed seed 61, and the
mend of the next head's eligibility changed the order of choices that leads
there. The seed is a listed miss (doc/verification.rst, Known weaknesses).

Mutants
-------

The mutant check on the mended RTL (``--only lock,design,coverage,mutants``
at 023aa7b) caught 25 of 30 over all modules, one short of the 85% bar, and
passed in control logic; coverage passed. Survivors 0 (``hra_queue.sv:691``,
the next head's copy when one head and an arrival meet) and 16
(``hra_nt_ingress.sv:570``, the clean flag of entry 2 or 3 loaded on the
neighbouring write) are new logic of the mends. Two cases of ``order``
catch them (6ada405, 16b36cf), each seen to fail on a copy of the RTL with
the change made by hand at seeds 1 to 3. With mutant 16 the new packet of a
tracked flow is lost, since it moves on as untracked, the tracker answers
tracked, and its flow's bypass packet keeps it off the held route.
Survivors 10, 20 and 32 stand (doc/verification.rst, Mutants).

The flow
--------

Run I of the seventh layout had two trunk pins at 61.6 ps at SS against the
60 ps clock-path limit. The tree is now built to 55 ps (3b7a7da). On the RTL
of release 1.1 that flow gave flow setup +3.0 ps, hold +8.4 ps and a worst
clock-path slew of 57.6 ps at SS in both modes (``make check-clocks``
passed). On the mended RTL synthesis gives 112,582 cells (108,739 before)
and 39,903 flops, and the flow reads setup +7.2 ps and hold +7.3 ps after
its ECO stage, with the worst clock-path slew at 58.9 ps at SS.

Whole sign-off run
------------------

A first whole ``make signoff SIGNOFF_RECORD=1`` from a clean clone of
9ca974d had no verdict when its session had to land: 23 checks had passed
and none had failed, and ``sdc`` was still in its constraint audit at SS.
Its checks took longer than those of the run below (``drc`` ended at
7,911 s against 6,655 s).

One whole ``make signoff SIGNOFF_RECORD=1`` then ran alone from a clean
clone of 5ccdbe9 with an empty build and home folder
(``signoff_eighth_excerpt.txt``). The flow rebuilt the final DEF of the
earlier clones exactly (equal SHA-256), since the RTL and the flow are the
same. Verdict: **SIGNOFF PASS**, 28 checks passed, with frozen, antenna,
levels, faults and record not applicable, and "make signoff: SIGNOFF PASS
and every own check passed". The clone stood where the locked limits were
not beside it, so ``lock`` was not applicable in that run; ``signoff run
--only lock`` from a clone of the same commit beside them passed (2 of 2
items). The sign-off part took 12,704 s, the ``sdc`` audit at SS over 2 h
of it. runs/signoff.csv is that run's record, written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (2eb1812)
     - Release 1.2 (5ccdbe9)
   * - Setup, func/SS
     - +8.0 ps
     - +7.9 ps
   * - Hold, FF
     - +6.1 ps
     - +7.3 ps
   * - Port registers of ``core_clk`` (func, limit 34 ps), clock pin slew at TT (limit 60 ps), sign-off ``clocks``
     - 30.7 ps, 33.2 ps
     - 15.3 ps at SS from their mean (13.0 ps at TT), 35.4 ps
   * - Worst clock-path slew at SS (``make check-clocks``, limit 60 ps)
     - 51.3 ps, no limit
     - 58.9 ps at ``u_queue0.u_desc.u_macro_clock_driver/Y`` in both modes
   * - Static IR drop, VDD and VSS (limit 2.4%)
     - 1.97% worst
     - 1.64%, 1.82%
   * - IR map at 1.25 times peak (limit 3%)
     - 2.31%, 2.46%
     - 2.05%, 2.27% (doc/ir_map_eighth_layout.png)
   * - ``power_mw``, ``workload`` at TT
     - 134.43
     - 141.88, not comparable (below)
   * - Synthesized cells (sign-off ``synth_cells``)
     - 108,719
     - 112,562
   * - Placed cells, cell area, wire
     - 146,358, 24,387 um2, 2.18 m
     - 156,425, 24,394 um2, 2.22 m
   * - SLVT share, utilization of the L routed
     - 21.77%, 69.50%
     - 19.81%, 69.51%
   * - Coverage, mutants
     - 99.64% / 99.31%, 27 of 30 and 16 of 20
     - 99.66% / 99.34%, 27 of 30 and 15 of 20
   * - Scan, BIST
     - 16 chains, 39,814 flops; 20 of 20 stuck bits
     - 16 chains, 39,899 flops; 20 of 20 stuck bits

Sign-off takes the power workload's activity over the whole ``workload``
run, and that run now carries the short-packet case after its window, at
full rate with hairpins. So ``power_mw`` is not comparable with release
1.1's figure (runs/power_eighth_layout.rst gives the split of this run by
class). Holding the activity to the workload window (``power.from_ns`` and
``power.to_ns``) or moving the case to another run would make it comparable
again; neither was done, since the power job of this release is deferred.

Floorplan check at placement
----------------------------

CI's run on 5ccdbe9 failed in the project's floorplan check: the placed
design fills 66.20% of the L (50,098 of 75,681 um2) against the window of
62 to 66%. Placed designs of release 1.1's RTL had passed it in CI. The synthesized netlist of
release 1.2 with its scan flops, taps and macros fills 48,773 um2, 64.4% of
the L, in the outline frozen with release 1.0's RTL, which sign-off's
die-area limit (at most 104,720 um2) holds. Global placement's timing passes
keep their repairs and add 1,099 um2 (16,054 cells, nearly all from the
pass at overflow 0.3); port buffers, design repair and timing repair add 226 um2
more.

A probe with the global placer's repairs taken back (``global_placement
-keep_resize_below_overflow 0``, not committed) gave 66.08% after
placement's repairs, whose design repair then inserted 10,114 buffers in
place of 3,059, with placed setup at +22.6 ps against +20.2 ps. Since it still
misses the window and would make a new layout, it was not adopted. The
fault is listed in checks/floorplan_misses.txt in its exact words; the
check prints it as a listed miss and fails on any other fault, on a
changed figure and on a listed miss that no longer shows, and its failing
cases show both (doc/verification.rst, Sign-off checks). CI then passed from a
clean clone of fc36707 with an empty home folder (``make test`` exit 0 in
1,780 s).

What failed or went unchecked
-----------------------------

- The placed design fills 66.2% of the L, a listed miss (above).
- ``workload`` at seed 61 (0.9998) is a listed miss.
- Mutants 10, 20 and 32 survive (doc/verification.rst, Mutants).
- The short-packet cases ran at simulator seeds 1 to 400 (``workload``) and
  1 to 120 (``heavy``), and in Verilator at sign-off's seed only.
- The known-untracked rule of the new-traffic ingress and the bank's busy
  rule rest on reasoning, assertions and the bench, with no proof.
- ``power_mw`` is not comparable with release 1.1's (above).
