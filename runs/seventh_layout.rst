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
F, 0.5 mW more in all. The registers now sit below gated branches two to four
levels deep, which part from each other near the top of the tree, so the
common part of the launch and capture clock paths is shorter and more of
each path takes the 5% early and late derates. The ends were not fixed at
their cause in this release; it is listed.
