Fourth layout: drop, detours and routed repair
==============================================

The third layout (RTL of 2f431ea, flow of 96c949d) routed with no router
violation, but its sign-off runs of single checks left setup at -159.2 ps
(281 endpoints), 38 slew pins at SS and a static drop of 2.82% (VDD) and 2.48%
(VSS) at the notch corner, against 2.4% (runs/third_layout.rst). This round
reads those misses at their causes and builds the fourth layout from them.
The RTL is unchanged (2f431ea, 105,372 cells). Every run below is at eight
threads.

Causes read on the third layout
-------------------------------

- IR drop: binned by 25 um, the drop inside the area where each rail took
  only every other via stack (x >= 150 um, y 86 to 140 um) was 10 to 17 mV
  against 5 to 7 mV elsewhere, and the worst bins (17.8 and 19.7 mV on VDD)
  lay where that area reached above the notch row. The global route's
  overflow, which the stagger was made for, lay at x 225 to 300 um.
- Setup: the worst path (``u_write_port.arm_data[885]`` to
  ``u_queue2.port_data[373]``) is +92 ps at the tree stage and -245.8 ps on
  the global route's wires. Between the two, two repeaters 13 um apart at
  y = 124 um took a 35 fF net: the global route had led the net far round
  the crowded strip above the SE macros, where it was over capacity, and the
  repairs that followed did not buffer the detours (their buffering rounds
  were undone). The report of failing paths put the wires of the worst
  paths at three to six times the delay of well repeated wires over the
  same distance.
- Clock: the tree came to 460 ps at SS over nine levels, so that paths between
  branches that part at the second level lose the early and late derate of
  5% on nearly all of it (about 45 ps), besides 20 to 30 ps of skew between
  the SE arm and the NW quadrant on the extracted wires.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the third layout
     - Tree (SS mean, tree-stage slack)
     - Global route after repair: WNS, TNS, hold; overflow
     - Router violations, time
     - Routed, extracted: WNS, TNS, hold; slew pins (flow)
   * - S (probe)
     - stagger area below the notch row and to x = 300 um; tree of SLVT
       buffers
     - 421.4 ps; -62.0 ps
     - -349.5 ps, -27.7 ns, -16.1 ps; 15,989
     - not routed
     - 
   * - R (probe)
     - S with the global route's reserves halved (M2 0.2, M3 0.15, M4 to M7
       0.1)
     - as S
     - -157.2 ps, -8.8 ns, +1.5 ps; 108 (7.1% of the die over what the
       router can fill)
     - 1, 7 min
     - -86.6 ps, -5.1 ns, +5.9 ps; 189
   * - L
     - R with the LVT tree of the third layout
     - 471.5 ps; -21.3 ps
     - -178.4 ps, -8.3 ns, +4.3 ps; 65 (7.5%)
     - 0, 7 min
     - -87.7 ps, -1.5 ns, +8.7 ps; 124
   * - B
     - L with the cells in the strip above bank 2 (x 235 to 310 um) held to
       35% by a soft blockage
     - 520.4 ps; -66.7 ps
     - -31.6 ps, -1.4 ns, +0.8 ps; 748 (4.5%)
     - 0, 11 min
     - -35.3 ps, -1.6 ns, +2.5 ps; 17
   * - B with routed repair (probe)
     - B, ECO by the layout tool's routed repair (four rounds)
     - as B
     - as B
     - 0 after the repair
     - -15.5 ps, -0.04 ns, +2.4 ps; 0

The SLVT tree (run S) was 84 ps faster, but its skew at the tree stage
doubled and its slack fell from -21.3 to -62.0 ps there; on the global
route the NW quadrant came 50 to 70 ps before the SE arm. The LVT tree
stays. Halving the global route's reserves (run R) cured the detours of the
global route: its overflow fell from 15,989 to 108 and the slack after repair
from -349.5 to -157.2 ps. The router then finished as clean as before, but
left its own detours in the strip above bank 2's data macros: 32 of the 39
nets with slew misses of run L ran two to ten times their bounding box
there (nets of 10 to 30 um between bank 2's registers took 120 to 200 um).
The soft blockage over that strip (run B) spread those registers; the cells
there fell to about 10% of the strip's area, those east of it rose to 62%,
and the global route's crowded share fell from 7.5% to 4.5% of the die.

Two ECO trials on the extracted wires of runs R and L repaired slew and
capacitance by repair_design with an incremental global route before the
router: they cut the slew misses (189 to 59, 124 to 95), but their new
repeaters were routed round the same crowded strip and setup fell by 34 and
147 ps, so the ECO stage stays without that repair.

On run L, sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) read setup -82.2 ps at func/SS on 50 endpoints (0.635 ns
in all), hold +8.4 ps, and slew over 0.32 ns at 154 pins at SS, 15 at TT and
3 at FF, the worst on scan enable nets in the SE arm.

Routed repair
-------------

The layout tool's routed repair (rounds of repair on extracted wires, each
rerouting what it changed and undone if it loses) had had every round undone
on the third layout, because each reroute brought hundreds of router
violations at the crowded elbow. On run B's routed database four rounds kept
two: -35.3 to -15.4 ps, then -3.0 and -3.2 ps by the tool's own reading, and
the stage's extraction after it read -15.5 ps, TNS -35.4 ps, hold +2.4 ps, no
pin over a limit and no router violation. The ECO stage runs it again
(tools/stage_hooks.tcl), with six rounds and a setup margin of 5 ps.

The fourth layout
-----------------

The fourth layout is run B with the scan enable repaired at placement and
global route, the routed repair in the ECO stage and threshold voltage swaps
after it, built by ``make final`` at cd8580e (RTL of 2f431ea). A first build of the same flow also lifted
scan_en's case for the routed repair; the repair then timed the scan chains'
paths between the two clocks as well, chased a miss of 2.3 ns on 41,792 ends,
and ended at -41.5 ps, so the ECO stage keeps the functional case (b5b2a62)
and only that stage was run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, TNS, hold (flow, SS and FF)
     - Other
   * - Detailed placement
     - -14.3 ps, -17.2 ps
     - 3,171 repeaters from design repair (2,207 without the scan enable)
   * - Clock tree
     - -15.0 ps, -0.12 ns, +5.6 ps
     - port registers at SS: mean 423.5 ps, -5.3 to +8.9 ps about it
   * - Global route, after repair
     - -40.7 ps, -0.27 ns, +1.2 ps
     - overflow 795 before repair; 5.2% of the die over what the router can
       fill
   * - Detailed route, extracted
     - -41.6 ps, -3.99 ns, -2.0 ps
     - 0 router violations, 7 min
   * - ECO, routed repair (two rounds kept in each of its two passes)
     - -15.4 ps, -0.094 ns, +3.0 ps
     - no pin over a slew or load limit, also with scan_en's case lifted; 0
       router violations; 52,035 um2 of cells
   * - ECO, threshold voltage swaps (Last violations, below)
     - -4.2 ps, -4.2 ps, +3.1 ps
     - 24 swaps, no cell moved and no wire changed

Sign-off's single checks on the ECO before its swaps (``--only
slack,electrical`` and ``--only ir``):

- slack: setup -10.0 ps at func/SS on 8 endpoints, 0.059 ns in all
  (``u_arbiter.pending_amount[1]`` to ``u_arbiter.promised_over_depth[10]``,
  and four hairpin inputs); hold -1.0 ps at FF on 3 hairpin inputs, 1.8 ps in
  all;
- electrical: all items pass, at SS, TT and FF, in both modes (the pending
  row is removed);
- IR: VDD 1.89% (13.2 mV at ``clkbuf_0_core_clk``, 172.4, 87.2 um) and VSS
  1.84% (12.9 mV at 2.4, 248.9 um), against 2.4%; the drop no longer peaks at
  the notch corner (doc/ir_map_fourth_layout.png, drawn at 1.25 times peak
  power: 2.36% and 2.30%). The pending row is removed.

Last violations
---------------

After the routed repair the failing ends were the four top bits of
``u_arbiter.promised_over_depth``, behind logic that is all SLVT already, and
four hairpin inputs that were 34 ps over hold and 8 ps short of setup, while
three other hairpin inputs met hold at the fast corner by 0.3 to 3 ps. The ECO
stage now ends with threshold voltage swaps on the failing paths (cells of the
same footprint, so no cell moves and no wire changes): faster cells on setup
paths, kept only where the endpoint gains and the worst hold slack stays at 6
ps or above it or does not fall, and slower delay cells on hold paths, kept
only where setup stays at 2 ps or above it or does not fall. The clock tree is
left alone. It made 24 swaps (build/layout/reports/eco_vt.txt): nine capture
registers of the failing ends (16 swaps, RVT to LVT and then to SLVT), four
hold buffers of the over-padded hairpin inputs from RVT to LVT, and four input
buffers of hairpin and new-traffic inputs to slower ones (three LVT to RVT,
one SLVT to LVT). The flow then read -4.2 ps (only
``promised_over_depth[10]``, whose path has nothing left to swap) and hold
+3.1 ps.

Whole sign-off run
------------------

The fourth layout's own figures looked closed (setup -4.2 ps and hold +3.1 ps
in the flow, no router violation, no limit missed), so it went through one
whole sign-off run, ``signoff run signoff/hopak_hra.toml -j 4 --record``, at
443701a (flow of cd8580e), in 1 h 41 min. ``--record`` rewrote
runs/signoff.csv. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  bench        16 of 16 items passed, 206 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 505 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  crossings    9 of 9 items passed, 875 s
    PASS  macros       7 of 7 items passed, 892 s
    PASS  power        4 of 4 items passed, 1345 s
    PASS  electrical   13 of 13 items passed, 1406 s
    PASS  parasitics   3 of 3 items passed, 1409 s
    OPEN  slack        43 of 45 items passed, 1416 s
    PASS  corners      11 of 11 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  gatesim      24 of 24 items passed, 2287 s
    OPEN  drc          3 of 4 items passed, 4821 s
    PASS  mutants      2 of 2 items passed, 5405 s
    PASS  exceptions   3 of 3 items passed, 5478 s
    PASS  constrained  19 of 19 items passed, 5480 s
    PASS  clocks       16 of 16 items passed, 5481 s
    PASS  sdc          21 of 21 items passed, 5483 s
    PASS  routing      6 of 6 items passed, 6040 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hopak_hra (not signed off): 27 passed; open: drc, slack; not applicable: frozen, antenna, levels, faults, record

The two open checks, with their items::

    fail hold/func/FF: -0.000954 ns (at least 0), hp_tdata[86] to
         u_hp_ingress.in_data[86]$_DFF_P_/D; 1 of 82336 endpoints miss,
         by 0.000954 ns in all
    fail hold/shift/FF: the same end
    fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (59.80,
         205.33), (83.46, 215.87), (80.54, 213.44) and (27.62, 188.87)

Setup is met in every mode and corner (func/SS +1.4 ps, at
``u_arbiter.promised_over_depth[10]``); hold misses by 0.95 ps at one
hairpin input at FF. Other figures of the run: clock pins at most 39.8 ps of
slew at TT (limit 60), port registers of ``core_clk`` within 25.7 ps of the
mean arrival at SS (limit 34) and 33.3 ps in the shift mode (limit 500), mean
clock arrival 362.6 ps at SS; static drop VDD 1.89%, VSS 1.84%; power 130.0
mW in the workload run at TT; lines 99.64%, branches 99.31%; mutants 27 of
30 and 16 of 20; 23,820 um2 of cells, 2.16 m of wire, no router violation.

The four DRC markers are of the same rule as the third layout's one, all in
the NW quadrant where the router's M1 wires meet cell pins. This flow's
router takes M1 for signals (29,421 M1 wire segments in the final DEF), while the
platform's own flow starts signal routing at M2 (its minimum routing layer),
so routing from M2 up is the next change (probe below, with no DRC marker).

Hold by delay cells (probe, not in the flow)
--------------------------------------------

The one hold miss left at sign-off (``hp_tdata[86]`` to
``u_hp_ingress.in_data[86]``, -1.0 ps at FF) has only RVT delay cells on its
path, so no swap can slow it, and the flow's extraction read +0.4 ps there,
1.4 ps better than sign-off. A probe on a copy of the fourth layout's routed
database ran the ECO stage with one more step after the swaps: hold repair
to a margin of 4 ps with an incremental route, then the router again from
its own wires. The repair added 1,127 delay cells (every end that the flow
read under 4 ps of hold), the router left no violation, and the flow read
setup -4.2 ps (TNS -9.6 ps) and hold +7.4 ps. Sign-off's slack and
electrical checks on that probe (``--only slack,electrical``) passed every
item: setup +1.4 ps at func/SS, hold +4.3 ps, no slew, capacitance or fanout
miss; only the pending slack row failed, as stale.

The step is not in the flow of this round, because the whole sign-off run of
the fourth layout had already started on the layout without it, and because
the flow's own extraction still reads setup at -4.2 ps where sign-off reads
+1.4 ps: with no slack row in signoff/pending, CI's flow check, which reads
the flow's own figures at detailed routing, would fail. A second probe that
also ran setup repair (``repair_timing -setup``, 34 cells resized) in the same
incremental step read -2.8 ps (TNS -5.1 ps) and hold +7.4 ps in the flow, so
the flow's extraction stays about 4 to 6 ps below sign-off. Closing setup in
the flow's own reading, checking the flow at the ECO stage in CI, and then one
whole sign-off run are the next steps.

Routing from M2 (probe, not in the flow)
----------------------------------------

A second probe routed the fourth layout's global route again with the
router's lowest layer at M2 (``detailed_route -bottom_routing_layer M2`` in
the detailed route and ECO stages) and ran the ECO stage with the hold
repair step above. The router took 3.5 minutes and left no violation, and
the final DEF holds 726 M1 wire segments instead of 29,421. Routed and
extracted it read -42.8 ps (TNS -4.2 ns) and hold +0.2 ps; the ECO (routed
repair, 84 threshold voltage swaps, 1,240 delay cells for hold, router clean)
ended at -8.9 ps setup (TNS -23.7 ps) and +4.2 ps hold in the flow's own
extraction, with no slew or load miss.

Sign-off's checks of slack, electrical, routing, LVS and DRC on that probe
(``signoff run --only slack,electrical,drc,routing,lvs``, its own
``--out``): electrical, routing and LVS pass; hold passes at every corner,
and setup misses by 2.5 ps at func/SS on two hairpin inputs (``hp_tdata[27]``
to ``u_hp_ingress.in_data[27]``, 3.7 ps in all), which the 4 ps hold margin
padded past their setup window.

DRC passed on that probe: no marker of any rule that sign-off judges, on the
same 214 of the die's 1,066 windows as the whole run (the four
V0.M1.AUX.3 markers are gone), and only the stale pending row failed. Routing
from M2 up thus cures the DRC row, and hold repair after the swaps cures the
hold miss, at the price of two hairpin inputs 2.5 ps short of setup with a
4 ps margin. Both changes, a hold margin that stays inside the hairpin
inputs' window, setup closed in the flow's own reading, CI's flow check at
the ECO stage, and one whole sign-off run are the next steps; none of them
is in the flow of this round.
