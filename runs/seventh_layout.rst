Seventh layout: release 1.2
===========================

Release 1.2 recovers power in the clock network of release 1.1, with the same
RTL (7120047), testbench, outline, bumps, pins and macro places. Synthesis
gives the same netlist as release 1.1 (108,739 instances, 39,818 flops). Only
the clock tree stage, the constraints' clock-path slew limit and the clock
pins' driver changed (046ae23). Every run below is at eight threads.

Where the power went
--------------------

Sign-off's power figure of release 1.1 is 134.43 mW in the ``workload`` run at
TT. ``runs/power_table.py`` sums its instance table by class and unit
(``power_release11.rst``, total within 0.001% of sign-off's):

.. list-table::
   :header-rows: 1

   * - Class, release 1.1
     - Cells
     - mW
   * - Tree buffers (shared tree 1,776, below gates 7)
     - 1,783
     - 23.86
   * - Clock gates and copies
     - 4,220
     - 7.30
   * - Flops
     - 39,818
     - 24.17
   * - Hold buffers
     - 9,895
     - 0.50
   * - Repeaters
     - 25,095
     - 11.47
   * - Logic
     - 65,547
     - 5.70
   * - Macros (pins 1.43, charge 60.00)
     - 20
     - 61.43

The tree, the gates and the flops' clock pins are 55.3 mW of the 74.4 mW of
cells. A gate's clock pin is 2.2 fF (ICGx1 to ICGx5 alike), against 0.48 fF
for a flop's, and each gate had been copied for every 16 of its registers
within 25 um. So 4,220 gates and copies hung on the full-rate tree, with
9.3 pF of clock pins, while 75 of the 98 gates pass fewer than one cycle in
ten (clock gating notes). Below the gates the tree had only 7 buffers.

The levers, costed
------------------

``make power-estimate`` prices a stage's DEF by class with the activity of
the release 1.1 sign-off run (``runs/power_estimate.py``, ``.tcl``). On the
release 1.1 layout it reads 23.8 mW of tree, 7.5 of gates and 24.1 of flops
at the tree stage, against sign-off's 23.9, 7.3 and 24.2 on the routed
layout. Each lever was tried at the tree stage from the release 1.1
placement. Trials T3 to T7 stop after the tree, before the macros' feeds and
the repair, with the clock pins still driven by a BUFx2; F is the tree stage
of release 1.2 (clock network = tree, gates and flops):

.. list-table::
   :header-rows: 1

   * - Trial at the tree stage
     - Tree mW
     - Gates mW
     - Flops mW
     - Network mW
     - Change
   * - Release 1.1 (copies of 16 within 25 um, BUFx4 to BUFx12f)
     - 23.84
     - 7.47
     - 24.14
     - 55.45
     -
   * - Shared tree of BUFx4/x6f/x8, leaves of 32 within 40 um (T3)
     - 15.86
     - 8.53
     - 24.12
     - 48.51
     - -6.9
   * - As T3, slew aim 60 ps in place of 50 (T4)
     - 15.53
     - 7.96
     - 24.11
     - 47.60
     - -7.9
   * - As T3, copies by enable slack (T7)
     - 13.91
     - 2.35
     - 24.11
     - 40.37
     - -15.1
   * - Release 1.2 (F)
     - 14.92
     - 1.59
     - 24.29
     - 40.80
     - -14.7

T4 was not taken: its register pins reached 59 ps at SS on estimated wires,
against the 60 ps limit. The other levers of the issue were costed from the
same tables and not taken:

- Gating efficiency: 13 ungated register groups could save an estimated
  7.5 mW with new gates on existing signals, ``u_tracker.hash_q`` alone
  2.8 mW (clock gating notes). Each is an RTL change with its own review and
  equivalence; the tree alone met the target, so none was made.
- Threshold voltage: all SLVT leakage is 0.36 mW at TT. Swapping gate copies
  back from SLVT saves 0.16 fF of clock pin each (2.35 against 2.19 fF).
  Not done.
- Hold repair: see below; it went the wrong way.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - A
     - Classes by enable slack (16/25, 64/60, 256/150), new tree, clock-path
       limit of 60 ps in the constraints, clock pins still driven by BUFx2
     - The clock pins' nets read 112 to 120 ps at the tree stage, over the
       limit, and the builder left 84 ps of skew; setup -55.0 ps after the
       tree. Stopped.
   * - B
     - As A, clock pins driven by a BUFx12f
     - Flow setup +1.3 ps, hold +8.7 ps. Sign-off ``slack`` +2.1 ps at
       func/SS, hold +8.7 ps at FF, ``electrical`` passed, ``power``
       119.71 mW (``--only power``). ``make check-clocks`` failed: 7 pins
       below gate copies of 256 within 150 um at 61 to 68 ps at SS. The
       class of 14 gates came from a wrong slack (review, below).
   * - C
     - As B, the 11 bypass entry gates in clusters of 32 within 35 um
     - 1,122 copies; setup -13.2 ps after the ECO stage (TNS -27.0 ps).
       Rejected.
   * - D
     - As B, tree estimated at 26 ohm/um (the routed layer mix)
     - Insertion 46 ps longer, setup -46.2 ps after the tree. Stopped.
   * - E
     - As B, constraint limit 75 ps with the tree built to 60 ps
     - The limit changed timing-driven placement; setup -32.2 ps after
       routing, -19.4 ps in the ECO stage. Stopped, and the limit went back
       to 60 ps.
   * - F
     - Slacks read before any copy is made, classes 64/60 from 100 ps and
       256/100 from 300 ps (046ae23)
     - 996 gates and copies; flow setup +1.1 ps, hold +8.9 ps;
       ``make check-clocks`` worst 59.4 ps at SS (limit 60). Release 1.2.

B's power table against release 1.1 (from the two sign-off runs' instance
tables):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 mW
     - Run B mW
   * - Tree buffers
     - 23.86
     - 15.01
   * - Clock gates
     - 7.30
     - 2.04
   * - Flops
     - 24.17
     - 24.36
   * - Hold buffers
     - 0.50
     - 0.67
   * - Repeaters
     - 11.47
     - 9.84
   * - Logic
     - 5.70
     - 6.35
   * - Macros
     - 61.43
     - 61.45
   * - Total
     - 134.43
     - 119.71

Hold buffers
------------

The hold buffers rose from 9,895 (release 1.1) to 16,662 in B and 19,288 in
F, about 0.5 mW more. Following each buffer to the register pin that it
feeds shows where they went:

.. list-table::
   :header-rows: 1

   * - Hold buffers feeding
     - Release 1.1
     - Release 1.2 (F)
   * - Scan inputs (``SI``)
     - 6,462
     - 14,886
   * - Data inputs (``D``)
     - 3,259
     - 3,928
   * - Other cell pins
     - 174
     - 473

The growth is in the scan shift paths. The chains are stitched by location
after global placement, before the tree. Neighbouring flops of a chain now
often sit below different gated branches, two to four levels deep, which
part near the top of the tree, so their clocks differ by more and less of
the two paths is shared for the derates. The cause is fixed by stitching the
chains again after the tree, in the order of its branches; that was not done
in this release and is listed.

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran from a clean clone of
046ae23 with the locked limits beside it and an empty build and home folder
(``signoff_seventh_excerpt.txt``). The flow rebuilt run F exactly (final DEF
of equal SHA-256). The verdict is **SIGNOFF FAIL**: 28 checks passed and
``sdc`` failed on one item in each mode:

::

    FAIL  sdc          19 of 21 items passed, 5974 s
            fail driver/func: core_clk, hclk: driven by BUFx12f_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L
            fail driver/shift: core_clk, hclk: driven by BUFx12f_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L

The specification sets a BUFx2 as the driver of every port, the clock pins
included, and a stronger driver can only loosen it. The BUFx12f of runs B to
F was taken to bring the root buffers' inputs under the clock-path limit, and
it is not allowed. So the seventh layout is not a release, and release 1.1
stays the release.

Every other figure of the run met its limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (2eb1812)
     - Seventh layout (046ae23)
   * - ``power_mw``, ``workload`` at TT
     - 134.43
     - 119.35 (target at most 121)
   * - Setup, func/SS
     - +8.0 ps
     - +3.0 ps
   * - Hold, FF
     - +6.1 ps
     - +8.9 ps
   * - Port register skew (sign-off ``clocks``)
     - 30.7 ps
     - 18.6 ps
   * - Clock pin slew at TT (sign-off ``clocks``)
     - 33.2 ps
     - 37.8 ps
   * - Worst clock-path slew at SS (``make check-clocks``, limit 60 ps)
     - 51.3 ps at a clock pin, no limit
     - 59.4 ps at a leaf buffer, passed
   * - Static IR drop, VDD and VSS
     - 1.97% worst
     - 1.13%, 1.59%
   * - IR drop at 1.25 times peak, VDD and VSS (``ir_map_seventh_layout.png``)
     - 2.31%, 2.46%
     - 1.41%, 1.99%
   * - Cell area
     - 24,387 um2
     - 24,416 um2
   * - Cells placed (fill, tap and decap left out)
     - 146,378
     - 156,118

Every own check of ``make signoff`` passed with its failing case: 16 chains
shift 39,814 flops, all 8 control outputs known after reset, BIST 20 of 20
stuck bits, SLVT 20.80% (limit 32%), utilization of the L 69.54%, the clock
check in both modes, the IR map and the notch check on the hand-off views.
The layout picture is ``doc/layout_seventh.png``. The run took 141 min.

The power table of both runs by class and unit is ``power_seventh_layout.rst``:
the tree fell by 9.05 mW, the gates by 5.74 mW, the repeaters by 0.80 mW, and
the hold buffers rose by 0.28 mW.

What is open
------------

With the specification's BUFx2 at the clock pins, the pins' own nets run
87 um to the first row, and the pins and the root buffers' inputs read 84 to
101 ps at SS. No tree can mend that wire, so the 60 ps limit cannot hold at
those four pins, while it does hold at every other pin of both trees (run
F). The constraints now drive every port by a BUFx2 again, and ``make
check-clocks`` names those four pins with their reason instead of holding
them to the limit (it reads them at 84.0, 87.3, 87.0 and 90.4 ps at SS on run
H). Three runs of the flow followed the whole run:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - G
     - Clock pins driven by a BUFx2, constraints' limit of 60 ps seen by
       the builder
     - The builder left 74.7 ps of skew, as in run A; setup -30.4 ps after
       the tree. Stopped.
   * - H
     - As G, tree built against 120 ps, the 60 ps read again after it
     - Skew 19.6 ps and flow setup +1.1 ps, hold +2.5 ps, but 595 pins of
       the tree over 60 ps at SS (88.7 ps at worst) and the ``hp_`` port
       registers 33.7 ps below their mean at SS. Not taken.
   * - I
     - As G, the builder shown a BUFx12f at the clock pins; the
       constraints, read again after the tree, give the BUFx2 back
     - Skew 19.0 ps at the tree; flow setup +2.0 ps, hold +3.1 ps; clock
       network estimated 40.7 mW at the tree (F: 40.8 mW). ``make
       check-clocks`` failed on two pins of the shared tree at SS (61.6 ps
       at ``clkbuf_4_3_0_core_clk/A``, limit 60 ps; 39.4 ps at FF). The
       port registers lie within 23.4 ps at SS.

Sign-off's ``electrical`` and ``slack`` checks passed on run H, whose
constraints hold every clock-path pin to 60 ps and whose clock pins are
driven by a BUFx2 (``--only slack,electrical,sdc``; its ``sdc`` check had
not finished when this record was written). So sign-off does not fail the
clock pins' own nets.

Run I is the flow of 1352a8d. Its two trunk pins over 60 ps show that the
builder's 60 ps on estimated wires leaves too little room for the extracted
ones; building the tree to a tighter clock-path limit than the constraints'
is the next change, then one more whole run.
