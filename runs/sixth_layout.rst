Sixth layout: release 1.1
=========================

Release 1.1 is a functional change to release 1.0, laid out again in the
same outline. The bypass FIFO has 11 entries instead of 8 (5f83a6a), and the
reader takes the bypass packet first while the SOP at the key register
waits on a packet of its flow in the FIFO (7120047). With both, no run of
``workload`` at simulator seeds 1 to 1400 or of ``heavy`` at seeds 1 to 400
falls below one segment per cycle (plan, Throughput; verification notes,
section Eleven bypass entries). Synthesis gives 108,739 cells, 39,818 of
them flops (release 1.0: 105,372 and 37,959), and estimates 651 ps. Every
run below is at eight threads, from synthesis with the flow of release 1.0
unless a row says otherwise.

The outline, bumps, pins and macro places are those of release 1.0 (409.10 x
255.96 um, 104,714 um2, held as fixed numbers), and the LEF abstract built
from this layout equals the committed one.

Congestion at bank 3
--------------------

On the 11-entry netlist the flow of release 1.0 met the targets at the
global route (no gcell edge short of tracks, setup within 30 ps), but with
twice the fifth layout's overflow at one spot, the strip above bank 3's
descriptor macro at x = 300 to 340 um. The router then stalled there: 811,
761, 634 and 631 violations in its fifth to eighth passes, all of them
between x = 300 and 340 um and y = 80 and 140 um (364 shorts, 183 spacing),
and the run was stopped at 607.

Of the 4,591 nets in the crowded gcells, 2,183 had pins in ``u_queue2``,
whose own strip lies west of x = 310 um. Cell area along the strip above the
SE macros (y = 86 to 126 um, 10 um bins) shows why:

.. list-table::
   :header-rows: 1

   * - Stage of the fifth layout's flow
     - Elbow, x 190 to 235
     - Above bank 2, x 235 to 310
     - x 310 to 340
     - x 340 to 409
   * - Global placement
     - 10 to 13%
     - 13 to 18%
     - 49 to 50%
     - 50 to 54%
   * - After legalization (``3_3_detail_place``)
     - 6%
     - 6%
     - 66 to 80%
     - 50 to 54%

Global placement honours the soft partial blockages over the elbow (25%) and
above bank 2 (35%) and thins both strips. The legalizer of the placement
stage, which ran while the blockages were still there, took them as hard
blockages, moved nearly every cell out of both strips and packed them into
the nearest free rows just east of x = 310 um. The fifth layout had the
same pile-up and the same worst gcells, and its router just closed them. The
4% more cells of the 11-entry netlist tipped it over.

The placement stage now removes the soft partial blockages before its first
legalization (74b68e0), so that the cells stay where global placement put
them. A density cap over x = 310 to 345 um was tried first and moved the
pile-up, and the worst gcell, to x = 353 um. Global placement with
``-routability_driven``, and a lower final overflow (``-overflow 0.05``),
left the legalized profile unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Gcell edges over the adjusted capacity after repair (tracks)
     - Setup after repair at the global route (ps)
     - Nets below the notch (of 3,077 free tracks)
     - Router
   * - Fifth layout (release 1.0)
     - -14.3
     - 526 (546)
     - -40.7
     - 2,390 (78%)
     - 0 violations
   * - 11 entries (5f83a6a), flow of release 1.0
     - +16.8
     - 1,295 (1,555), 8% of the die over what routing can fill
     - -28.9
     - 2,267 (74%)
     - stopped at 607 violations
   * - 7120047, flow of release 1.0
     - +13.7
     - 1,107 (1,258), 9% of the die over what routing can fill
     - -89.8
     - 2,301 (75%)
     - not run
   * - 7120047, blockages removed before legalization (74b68e0)
     - +15.0
     - 353 (357)
     - -11.5
     - 2,155 (70%)
     - 0 violations after 12 passes
   * - The same with every stack on the first rails (5e604df, section
       below)
     - +15.0 (same placement)
     - 437 (442)
     - -19.2
     - 2,155 (70%)
     - 0 violations after 13 passes

After legalization the strips hold 10 to 13% (elbow) and 15 to 18% (above
bank 2) of their area in cells, and x = 310 to 409 um holds 49 to 54%.

Routed and ECO
--------------

At 74b68e0 the router reached 0 violations (18,931, 5,662, 2,988, 1,252,
775, 61, 13, 1, 1, 1, 0 and 0 in its passes). The ECO stage read setup -2.1
ps and hold +3.7 ps after routing, and after its routed repair the repair on
the open extractor's reading went from setup -0.5 ps and hold +8.0 ps to
setup +1.2 ps, with no threshold swap and no useful-skew buffer. At 5e604df, the released
layout, the router passes went 21,024, 6,662, 3,365, 1,612, 994, 51, 73, 17,
2 and 0. The ECO stage read setup -15.5 ps and hold +2.4 ps after routing,
and its routed repair left setup +7.8 ps and hold +7.5 ps on the open
extractor's reading, so no repair on that reading, no swap and no skew
buffer followed. The flow runs in about 12 minutes from synthesis to the
GDS at eight threads.

Static drop on the first rail above the macros
----------------------------------------------

The first whole sign-off run of this layout (``make signoff
SIGNOFF_RECORD=1`` from a clean clone of 7f51d9c, with the locked limits
beside it) failed ``ir`` alone among the 21 checks it had finished: VDD
2.4224% against 2.4%, at ``load_slew74371`` (285.6, 87.2 um), while VSS
passed. Lock, rebuilt, size, structure, design, crossings, LVS, bench,
placement, rtl, grid, coverage, equiv, macros, power, electrical,
parasitics, slack, corners and gatesim had passed, and the run was stopped
there (DRC, routing, clocks, mutants and the record not reached) to start
the next layout. Every
point over 2.2% lay on one VDD rail, the first above the SE and SW macros
(y = 87.21 um), which reads 1.1 to 2.4% along x = 150 to 300 um, against 0.3
to 0.6% on the next rail up. That rail feeds the bottom row of the strip,
where repair puts the large buffers (``BUFx6f``) that drive into the macro
channels, five of them between x = 272 and 290 um. Its stacks to M7 stand
21.6 um apart, because the strip above the SE macros takes every other
stack to leave horizontal tracks, and x = 285 um lies
half-way between two of them. The fifth layout read 1.64% at the same spot,
with the strip emptied by the legalizer.

The grid stage now leaves the first rails of the strip (up to y = 87.51 um)
with every stack (commit 5e604df).

Slew on a test-mode net
-----------------------

The second whole run (``make signoff SIGNOFF_RECORD=1`` from a clean clone
of 5e604df) passed ``ir`` (worst 1.97%, the first rail above the SE macros
at about 1.1% near x = 285 um) and 20 more checks, among them slack (setup
+8.0 ps at func/SS, hold +7.5 ps at FF), and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1545 s
           fail slew/func/SS: 2 pins over; worst max_length27170/A 0.3225 ns (at most 0.32), _114539_/Y 0.3224 ns (at most 0.32)

The net runs 29 um from an ``INVxp33`` whose input is ``test_mode`` to a
repeater. The functional constraints hold ``test_mode`` at 0, and the flow's
timer then leaves its nets out of the slew check, while sign-off checks them
(the placement and global-route repairs already lift the case of
``scan_en`` for the same reason, but not that of ``test_mode``). With both
cases lifted, the flow's reading gives 322.3 ps on that pin. The run was
stopped there (DRC, routing, clocks, mutants and the record not reached).

The ECO stage now repairs slew on the open extractor's reading with both
cases lifted, on nets within a tenth of the limit, with an incremental route
(2eb1812). On this layout it took the worst slew from 322.3 ps to 281.1 ps
(38.9 ps under the limit), resized the driver to ``INVx1``, and four threshold swaps then mended the
ends left under 1 ps. The stage ended at setup +7.8 ps and hold +6.1 ps on
that reading, with no router violation.

Sign-off
--------

The third whole run, ``make signoff SIGNOFF_RECORD=1`` from a clean clone of
2eb1812 with the locked limits beside it and an empty build and home folder,
rebuilt the flow from empty (the same ``final.def`` as the layout judged
above) and gave SIGNOFF PASS with 29 checks passed, lock among them, then
every own check with its failing case, the hand-off views and the notch
check on the new abstract (runs/signoff_sixth_excerpt.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout (2eb1812)
     - Fifth layout (bc187a8)
   * - Setup, func/SS
     - +8.0 ps
     - +1.36 ps
   * - Hold, FF
     - +6.1 ps
     - +1.85 ps
   * - Port register skew, clock pin slew
     - 30.7 ps, 33.2 ps
     - 24.4 ps, 42.2 ps
   * - Static IR drop at peak (worst rail)
     - 1.97%
     - 1.92%
   * - At 1.25 times peak, VDD and VSS
     - 2.31%, 2.46%
     - 2.39%, 2.30%
   * - Power in the workload run
     - 134.4 mW
     - 130.3 mW
   * - Cells placed, cell area, wire
     - 146,358, 24,387 um2, 2.18 m
     - see run record "Fifth layout"
   * - SLVT share, utilization of the L
     - 21.77%, 69.50%
     - 24.96%, 68.80%
   * - Scan
     - 16 chains, 39,814 flops
     - 16 chains, 37,955 flops
   * - Coverage, mutants
     - 99.64% / 99.31%, 27 of 30 and 16 of 20
     - the same

The port register skew grew from 24.4 to 30.7 ps of the 34 ps allowed, and
the VSS drop at 1.25 times peak rose to 2.46% at the NW corner, within the
3% budget. Both are left as they are.
