Third layout: elbow routability
===============================

The second layout routed with 168 router violations and missed setup by
220.5 ps, nearly all of it at the elbow. Its global route overflowed 27,326
gcell tracks (M6 12,689, M4 7,033, M2 5,455), all of it horizontal and in the
SE arm, and the worst paths ran across the elbow.

Cause
-----

We binned the global router's congestion report of the second layout by
position. In the SE arm 90% of the horizontal overflow over the macros and
most of it in the strip above them lay in the gcells of the M7 strap
columns, every 5.4 um::

    phase of the gcell within the 10.8 um strap pitch (0..19), overflow
    over the macros: 3: 1,055  4: 638  12: 769  13: 1,288, all others 29 to 95
    strip above:     3: 2,478  4: 1,812  12: 1,069  13: 2,132, all others 231 to 445

Over the macros the grid connected every M4 supply stripe of a macro (one
every 0.384 um) to each M7 strap with a stack whose M6 pad took one or two M6
tracks, and M6 is the only horizontal layer there. Above the macros each
rail's M2 to M7 stack took an M4 and an M6 track in every 0.54 um at each
strap. The cut below the notch then had about as many nets as free tracks
(doc/plan.rst, Elbow crossing).

Changes (attempt A, 5863a52)
----------------------------

- Macro grid: M5 straps over the macros take the M4 stripes, and M6 straps
  every 21.6 um join them to M7, with the V6 cut pitch that the rules need
  (``-cut_pitch {0.34 0.08}``). This also answers the 66 V6 spacing markers
  of the second layout's DRC.
- Rails in the strip above the SE macros and at the elbow (x >= 150 um,
  y 86 to 140 um) take every other stack of their net, staggered between
  neighbouring rails.
- Global route adjustment by layer: 0.35 on M2, 0.3 on M3, 0.2 on M4 to M7,
  in place of 0.25 on all.
- A repeater at least every 120 um at placement and after global route.
- The floorplan holds the frozen outline as fixed numbers.

Attempt A on the frozen RTL (its synthesis, 104,228 cells) reached global
route in 7 minutes at eight threads:

.. list-table::
   :header-rows: 1

   * - Global route
     - Second layout (c23c7b7)
     - Attempt A (5863a52)
   * - Overflow, gcell tracks (M2 / M4 / M6)
     - 27,326 (5,455 / 7,033 / 12,689)
     - 15,948 (7,033 / 3,750 / 3,977)
   * - Worst slack and TNS after repair
     - -282.8 ps, -72.0 ns
     - -242.2 ps, -44.8 ns

The overflow over the macros went away, and what is left lies in the strip
above the SE macros from x = 175 to 325 um, heaviest at the elbow (x 200 to
225 um), still mostly at the strap columns.

Paths
-----

The layout tool's report of failing paths on attempt A's global route splits
each worst path into logic, buffers, wire and skew, and gives what the best
repeated wire would take over the same distance::

    register                     slack  skew    logic buffer wire  best_wire distance per_mm best_per_mm
    u_arbiter.reader_user        -270.6 -107.5  83.9  291.0  323.1 78.0      235 um   2580   332
    u_queue3.g_head[1].segments  -270.2 -106.3  186.9 257.9  225.8 69.9      212 um   2231   330
    u_egress.elbow_data          -269.9 -131.4  88.3  277.7  333.5 49.3      149 um   2564   332
    mo_tdata                     -215.6 -145.5  3.6   159.3  156.6 72.2      223 um   1400   325

The long wires across the elbow took six to eight times the delay per mm of
a well repeated wire, and the clock of the SE registers came 100 to 145 ps
after that of the NW ones. At the tree stage the SE registers are already 30
to 50 ps late. On the global route's wires the NW registers gain 30 to 50 ps
more, while the tree had been balanced on estimated clock wires.

Probes, each from attempt A's databases:

- Nets over 40 um kept to M4 to M7 (a hook before global route): overflow
  17,606, worst slack after repair -288.0 ps, TNS -33.4 ns. Not kept.
- Clock nets kept to M6 and M7 and the tree built with M6's wire values:
  worst slack after repair -409.8 ps. Not kept.
- One more repair of attempt A's global route at high effort with room for
  long late wires: -270.6 to -102.9 ps, TNS -59.2 to -6.1 ns, read on the
  routes before they are made again.
- The layout tool's tree repair on the global route changed nothing in
  ``core_clk``, whose skew it counts with the macros' intended lead (310 ps).
- Regions for the queue logic of each arm: the placer closes a region to all
  other cells whatever its type, and the flat netlist names only registers
  and clock gates, so the logic cells of a queue cannot follow them.

The bypass FIFO
---------------

Commit 0662a5f fixed the workload miss with a read-ahead and a 12-entry
bypass FIFO, 6,742 cells more (110,970 at 03dcde8). With the same flow the
global route's overflow doubled, and every run's route after repair stopped
on congestion (GRT-0232):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change against attempt A
     - Overflow before repair
     - After repair
   * - J
     - frozen
     - port budgets read again on the routes, gate supplies joined
     - 16,243
     - -333.6 ps, -40.3 ns, hold -5.3 ps
   * - K
     - frozen
     - J, repairs at high effort
     - 17,077
     - -283.6 ps, -45.6 ns, hold +5.2 ps
   * - F
     - 03dcde8
     - J
     - 31,752
     - route stopped
   * - E
     - 03dcde8
     - K with room for long late wires
     - 23,701
     - 70,238 over, route stopped
   * - G
     - 03dcde8
     - F, cells at the elbow held to 25% (soft blockage)
     - 25,657
     - -281.3 ps, -75.0 ns (run stopped)
   * - H
     - 03dcde8
     - G, placement density 0.7
     - 28,133
     - -439.7 ps, -84.7 ns
   * - I
     - 03dcde8
     - H, repairs at high effort
     - 21,835
     - -396.2 ps, -77.9 ns, 12% of the die over 100%

The 11-entry form of 98534f0 saves only 1,352 cells, so 2f431ea returns to 8
entries with the read-ahead (105,372 cells). ``workload`` at seed 8 is then
a listed miss (Hopak-HRA verification, Bypass FIFO depth).

Routed layouts
--------------

Four layouts went through detailed routing at eight threads. The router
left most of its violations at the elbow end of the strip (x 200 to 225 um,
y 100 to 125 um: 140 of the 221 of run J), where the elbow registers stand
among the wires that pass through. From run 3 on the cells there are held to
a quarter of the area by a soft placement blockage (x 185 to 235 um, from the
macros' top to the notch corner's row), which the placer keeps to (1,577
cells against 6,316 on the 12-entry RTL). Detailed placement then drops it,
because the sign-off's DEF reader refused a blockage that is both soft and
partial (CI's early check, DEFPARS-6543). Run 4 also takes out the fill
patches that the stacks removed at the elbow left floating (5,607 shapes,
which the flow check's supply item failed in CI). Run 4 is the third layout.

.. list-table::
   :header-rows: 1

   * - Run
     - J
     - 2
     - 3
     - 4 (third layout)
   * - RTL, cells
     - frozen, 104,228
     - 2f431ea, 105,372
     - 2f431ea
     - 2f431ea
   * - Flow
     - attempt A, budgets read again, routed repair in the ECO
     - J at high effort
     - 2 with the elbow blockage, no routed repair
     - 3, blockage dropped after placement, patches removed (96c949d)
   * - Global route overflow, before repair
     - 16,243
     - 12,118
     - 18,311
     - 17,345
   * - After repair: WNS, TNS, hold
     - -333.6 ps, -40.3 ns, -5.3 ps
     - -482.4 ps, -42.1 ns, -1.1 ps
     - -275.5 ps, -35.1 ns, +0.9 ps
     - -216.0 ps, -23.2 ns, -0.2 ps
   * - Detailed route: violations, time
     - 221, 33 min
     - 799, 13 min
     - 62, 9 min
     - 0, 20 min
   * - Routed, extracted: WNS, TNS, hold
     - -339.1 ps, -15.9 ns, +4.1 ps
     - -167.5 ps, -18.5 ns, +5.3 ps
     - -191.3 ps, -17.3 ns, +3.7 ps
     - -165.4 ps, -10.4 ns, +6.9 ps
   * - After the ECO
     - 221 violations, timing unchanged
     - 254 violations, -168.7 ps, -18.5 ns
     - 7 violations, -191.2 ps, -17.3 ns
     - 0 violations, -165.4 ps, -10.4 ns, hold +6.9 ps

Run 3 with the blockage dropped after placement (an intermediate run) routed
to 22 violations and -209.5 ps. The placement and the tree are not the same
as in run 3, because the blockage counted in the tree stage's legalization.

The routed repair of the layout tool (three rounds on extracted wires, each
rerouting its changes) was undone in every round of runs J and 2, because
its reroute brought hundreds of new violations at the elbow, so the ECO
stage is back to hold repair and a further detailed route. In run 3 that
route took the violations from 62 to 7.

Against the second layout the third has no router violation instead of 168,
and setup is at -165.4 ps instead of -230.6 ps (TNS -10.4 ns instead of
-44.2 ns) on the flow's own extraction. The elbow cut carries 2,372 nets
against 3,082 free tracks (77%, make cut-tracks). The worst paths still cross the
elbow and carry 100 ps or more of clock skew between the SE arm and the NW
quadrant. Neither the tree nor the skew was changed in this round.

Sign-off checks on the third layout
-----------------------------------

The third layout's own figures do not look closed, so it was checked by
sign-off runs of single checks (``signoff run --only``, each with its own
``--out``) from commit 96c949d's build, and no whole run was made::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row hopak_hra:lvs: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row hopak_hra:routing: remove the row
    PASS  power        4 of 4 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 38 pins over; worst load_slew215667/A 0.5109 ns (at most 0.32)
            fail slew/func/TT: 16 pins over; worst load_slew215667/A 0.3825 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst _142923_/B1 0.3415 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        43 of 45 items passed
            fail setup/func/SS: -0.15915 ns (at least 0), u_write_port.arm_data[885]$_DFF_P_/QN
                 to u_queue2.port_data[373]$_DFF_P_/D; 281 of 82544 endpoints miss, by 7.936 ns in all
            fail output_setup/func/SS: -0.03937 ns (at least 0), u_egress.mo_tdata[403]$_DFF_P_/QN
                 to mo_tdata[403]; 2 of 740 endpoints miss, by 0.04044 ns in all
    PASS  corners      11 of 11 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                 direction perpendicular to the M1 length' at (49.26, 237.46) in hopak_hra

Routing and LVS pass on their items, and fail only on their stale pending
rows, which are removed. Against the second layout's sign-off, setup moves
from -220.5 ps on 650 endpoints to -159.2 ps on 281, output setup from -96.9
to -39.4 ps, and slew misses at SS from 203 pins to 38. Hold is met. DRC
keeps one marker of a cell-level via rule in the NW quadrant, and the 66 V6
spacing markers of the macro grid are gone.

The own checks on the ECO stage passed with their failing cases: 16 chains
shift 37,955 flops, all 8 control outputs known after reset, SLVT 27.80%, the
L 68.70% used, macros upright, memory BIST over AHB-Lite on the routed netlist
with 20 of 20 stuck bits caught. CI from a clean clone passed in 2,118 s at
96c949d.

IR drop
-------

The IR check, run on its own (``signoff run --only ir``), fails on the third
layout::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.8169 % (at most 2.4), 19.7 mV at clkbuf_leaf_192_core_clk (201.366, 139.59)
            fail drop/VSS: 2.476 % (at most 2.4), 17.3 mV at hold211170 (202.176, 132.3)

The second layout read 1.25% and 1.45%. The map at 1.25 times peak power
(doc/ir_map_third_layout.png, 3.52% and 3.10%) shows the drop along the strip
above the SE macros and at the notch corner, where each rail takes only every
other stack of its net. The stagger that freed the elbow's tracks thus costs
more drop than the corner can spare, and above the notch corner's row (y 128
to 140 um) it also took stacks from the NW quadrant, which feeds the corner.
Limiting the stagger to the strip below the notch, or feeding those rails
from an M5 strap between the M7 columns, is the next change. It needs a new
layout and was not run in this round. The clocks check of sign-off on this
layout had not ended when this record was written, and its last figures are
those of the second layout.
