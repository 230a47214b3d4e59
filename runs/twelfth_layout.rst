Twelfth layout: release 1.6
===========================

Release 1.6 mends the clock-path slew of release 1.5 at its clock pins. A
sign-off run of 5eca611 from a clean checkout, with a sign-off command that
holds clock paths to the constraints' ``set_max_transition -clock_path``,
reported:

.. code-block:: text

   hopak_hra:electrical:slew/func/SS: 4 pins over; worst clkbuf_0_hclk/A 0.1143 ns (at most 0.06), hclk 0.1107 ns (at most 0.06); 4 are over the SDC's limit on clock paths
   hopak_hra:electrical:slew/func/TT: 3 pins over; worst clkbuf_0_hclk/A 0.07913 ns (at most 0.06), hclk 0.07336 ns (at most 0.06); 3 are over the SDC's limit on clock paths
   hopak_hra:electrical:slew/func/FF: 1 pins over; worst clkbuf_0_hclk/A 0.06137 ns (at most 0.06); 1 are over the SDC's limit on clock paths
   hopak_hra:electrical:slew/shift/SS: 4 pins over; worst clkbuf_0_hclk/A 0.1143 ns (at most 0.06), hclk 0.1107 ns (at most 0.06); 4 are over the SDC's limit on clock paths
   hopak_hra:electrical: 2 more items fail

The sign-off command on this machine (1.6d) holds slews to Liberty's
0.32 ns alone and passed ``electrical`` on that layout, and the project's
clock check reported the clock pins and the root buffers' inputs without
holding them to the limit, and read no TT. The RTL is that of release 1.5
(b50d605). Every run below is at eight threads.

The cause
---------

Both clock pins sat on the south edge over macros (``core_clk`` at
x = 171.2 um, ``hclk`` at 184.8 um), and the first row above the macros lies
85 um from the die edge. The specification's BUFx2 at each pin drove that
wire and a BUFx12f root, 15 to 18 fF by the slews read, where a BUFx2 at
SS meets 60 ps up to about 9 fF. The pins of release 1.5 are rebuilt here from 5eca611 (the flow
repeats its figures: tree -17.6 ps, global route 536 edges over and
-25.6 ps, ECO stage +0.2 ps and hold +7.9 ps), and the new clock check
(a04a1d6) fails on that layout in both modes:

.. code-block:: text

   FAIL 4 clock pins over 60 ps in func at SS
     clkbuf_0_hclk/A                                                 92.6 ps
     clkbuf_0_core_clk/A                                             90.3 ps
     hclk                                                            89.5 ps
     core_clk                                                        87.2 ps
   FAIL 2 clock pins over 60 ps in func at TT
     clkbuf_0_hclk/A                                                 64.8 ps
     clkbuf_0_core_clk/A                                             63.2 ps

The new floorplan rule fails on the same layout's final DEF with "no root
rows at the bottom of the elbow channel" and "core_clk enters at
x = 171.2 um, away from the middle of the south edge".

The mend
--------

Both clock pins enter in the middle of the elbow channel, the 11.9 um gap
between the arms' macros (``core_clk`` at x = 203.3 um, ``hclk`` at
205.8 um), the only channel near the middle that the M7 straps of both
supplies cross (VDD at x = 199.1 um, VSS at 204.5 um). The taps stage adds
four rows at its bottom (x = 199.2 to 210.0 um, y = 2.16 to 3.24 um) with a
tap at each end and fixed fillers elsewhere, and cuts the channel's
placement blockage back above them. The tree stage places each root there,
FIRM, above its pin (3661a18).

A first run with the roots alone (run A) met the pins but not the roots'
own nets: each root drove its first tree buffer 110 to 150 um away, and the
clock check read ``clkbuf_1_0_0_hclk/A`` at 71.8 ps at SS, 66.8 ps at TT and
64.5 ps at FF. The released flow (run B) splits each root's net with a
BUFx12f in the first row above the channel mouth.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Release 1.5 (5eca611)
     - A: roots in the channel
     - B: with mouth repeaters (released)
   * - Setup after the clock tree
     - -17.6 ps
     - -0.9 ps
     - 0.0 ps
   * - Global route after repair
     - 536 edges over, -25.6 ps
     - 452 edges over, -33.3 ps
     - 639 edges over, -126.1 ps
   * - After detailed routing
     - -1.1 ps, hold +7.3 ps, 2 router violations
     - -0.5 ps, hold +6.7 ps, no router violation
     - -81.2 ps, hold +6.8 ps, no router violation
   * - After the ECO stage
     - +0.2 ps, hold +7.9 ps, no router violation
     - +2.2 ps, hold +7.2 ps, no router violation
     - +2.8 ps, hold +6.8 ps, no router violation
   * - Clock check at SS, clock pins' nets
     - 87.2 to 92.6 ps (fails)
     - not read
     - 19.6 to 19.8 ps
   * - Clock check, worst pin at SS, TT, FF
     - 92.6, 64.8, 50.9 ps (fails)
     - 71.8, 66.8, 64.5 ps (fails)
     - 57.9, 42.1, 34.3 ps

Run B's worst ends after global route and detailed routing lie on the read
path across the elbow (``u_queue2.read_selected`` to
``u_egress.elbow_data[431]``, an INVx1 driving 22 fF at 243 ps of slew), and
the ECO stage repairs them. ``signoff run --only slack,electrical`` on run A
read setup +2.2 ps at func/SS and hold +7.2 ps at FF, both passed.

Run B's clock check reads the same in ``func`` and ``shift``: the clock pins
and the roots' inputs at 19.6 to 19.8 ps at SS and 13.7 to 13.8 ps at TT,
and its worst pin at 57.9 ps at SS, at
``u_queue0.u_data1.u_macro_clock_driver/Y``. A timer session on the SS SPEF
of the whole sign-off run below read the clock pins at 19.5 to 19.6 ps, the
mouth repeaters' inputs at 31.5 and 34.4 ps, and the worst pin at 58.7 ps
(``u_queue0.u_data0.u_macro_clock_driver/Y``).

``make check-floorplan`` passes with its listed miss, now 66.8% of the L
placed (the netlist 64.9%), and ``make check-floorplan-selftest`` passes.
The LEF abstract changes at the south edge only; it is committed as built
(2c07e93).

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran alone in the working tree at
b4685be on run B's layout (not from a clean clone), and ended:

.. code-block:: text

   sign-off run: SIGNOFF PASS hopak_hra: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passed

Its figures: setup +3.1 ps at func/SS, hold +6.8 ps at FF, power 132.15 mW,
merged output 1.0, recirculated share 0.5312, uncontended hairpin latency 11
cycles. The own clock check in that run read the clock pins' own nets at
19.6 to 19.8 ps at SS, 13.7 to 13.8 ps at TT and 10.7 to 10.8 ps at FF in
both modes, and its worst pin at 57.9 ps at SS. The sign-off command here
(1.6d) does not hold clock paths to the constraints' limit in
``electrical``. ``make check-flow``, ``make check-flow-selftest``, ``make
ci-early``, ``make ci-scan`` and ``make ci-equiv`` passed on this layout.
No CI run was made by hand.
