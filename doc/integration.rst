Hopak-HRA integration notes
===========================

Hopak-HRA sits between the lookup result stage, the parser and the input of
one lookup pipeline. It is a flat hard block of 409.10 x 255.96 um with 20
``fakeram_256x128`` macros, whose northeast quarter (x >= 204.552 um,
y >= 127.980 um) is left free for the neighbour's binding-table memory. The
block has its own power mesh on M8 and M9, fed from the bumps above it.
Every port, the metadata, the credit rules and the register map are specified
in the Hopak-HRA interface specification. These notes cover what the chip
around the block must provide and what it receives.

The views below are those of release 1.7, the thirteenth routed layout (RTL
of c200501, flow of 3661a18), built from the final layout of the whole
``make signoff SIGNOFF_RECORD=1`` in the working tree at 9ed4e32, which
builds them after its run (run record "Thirteenth layout"). Its LEF
abstract, which obstructs M8 and M9 over the L except on the straps, equals
the committed one. The pins, clock arrivals, port slacks and IR drop below
come from that layout.

Pins
----

Coordinates are from the block's origin at its southwest corner. Each pin is
a 0.4 um deep rectangle at the edge. Vertical edges carry pins on M4 and M6,
horizontal edges on M5 and M7, alternating along the edge.

.. list-table::
   :header-rows: 1
   :widths: 24 34 12 30

   * - Edge
     - Ports
     - Pins
     - Place and layers
   * - West, NW quadrant
     - ``nt_*``, ``nt_tready``
     - 675
     - x = 0, y 130.2 to 253.7, M4 and M6
   * - North, west of the notch
     - ``mo_*``
     - 687
     - y = 255.96, x 2.3 to 202.2, M5 and M7
   * - Notch's east-facing edge
     - ``hp_*``, ``hp_credit_valid``
     - 675
     - x = 204.052 to 204.452, y 130.2 to 253.7, M4 and M6
   * - South
     - AHB-Lite, ``bist_*``, ``scan_*``, ``test_mode``, clocks, resets
     - 126
     - y = 0, x 13.2 to 396.0, M5 and M7

The pins on the notch edge stop 0.1 um short of it, so that they keep their
spacing from the notch obstruction. The chip's wires to them must reach
0.1 um into the block's outline there. The abstract leaves that strip open.

On the south edge ``core_clk`` is at x = 203.3 um and ``hclk`` at 205.8 um
(both M5), in the middle of the elbow channel between the two arms' macros,
with the root buffers of the block's clock trees right above them.
``core_rst_n`` is at x = 170.5 um and ``hresetn`` at 184.8 um. The AHB-Lite
pins lie between x = 184.8 and 224.3 um on both sides of the clock pins, and
the scan pins are spread along the whole edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Mean arrival at the port registers (SS / TT / FF)
   * - ``core_clk``
     - 1.47 GHz (680 ps)
     - 100 MHz
     - 518 / 381 / 303 ps
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``
     - 100 MHz
     - 260 / 194 / 156 ps

The arrivals are measured from the clock pin on the routed tree, midway
between the early and late arrival of the register that the port
constraints refer to (the hand-off views of the thirteenth layout, on the
open extractor's parasitics: 479.8 to 556.1 ps at SS for ``core_clk``).
Release 1.4 gave 490 / 355 / 279 ps and 244 / 178 / 140 ps, so the
``core_clk`` port registers of release 1.7 are clocked 24 to 28 ps later
and the ``hclk`` ones 16 ps later. The
chip must clock the registers that talk to our ports at these arrivals,
because the port budgets below count from them.

Each reset is asserted asynchronously and released by a two-stage
synchronizer in its own domain. Each must be held low for at least 8 cycles of
its own clock, which is 5.44 ns for ``core_rst_n`` and 20 ns for ``hresetn``.
Both may be asserted in any order. No port accepts a transfer while the logic
behind it is in reset, and every port takes transfers from the first cycle
after its reset ends.

- ``core_rst_n`` alone clears the queues, the tracker, the credit counts, the
  counters and ``ERROR[4:0]``, and stops BIST. The registers and ``ERROR[5]``
  keep their values. No credit is returned in the first four cycles after
  release.
- ``hresetn`` alone returns the registers to their reset values, so traffic
  is disabled once that reaches the core. Packets already in the block still
  leave on ``mo_``.
- ``core_rst_n`` is shared with the lookup stage and the parser, so that their
  credit counters clear with ours.
- With ``test_mode`` at 1 the synchronizers are bypassed and the pins reset
  the logic directly.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside
the block, counted from the mean clock arrival at the block's port registers.
The block has the rest of the period, less 20 ps of setup uncertainty, and
the table gives the slack that it leaves there. Every input is assumed to be
driven by ``BUFx2_ASAP7_75t_L`` and every output to see 4 fF, the clock
pins ``core_clk`` and ``hclk`` included, as the specification sets. Each
clock pin drives a few um of wire and the input of one BUFx12f, the root of
its tree, so a BUFx2 at the pin keeps the edge within the 60 ps clock-path
limit of the constraints at every corner.

.. list-table::
   :header-rows: 1
   :widths: 32 12 16 40

   * - Ports
     - Clock
     - Budget outside the block
     - Worst setup / hold slack inside, SS, TT, FF (ps)
   * - ``hp_*`` inputs
     - ``core_clk``
     - 360 ps
     - 1 / 24, 98 / 15, 148 / 5
   * - ``hp_credit_valid``
     - ``core_clk``
     - 360 ps
     - 62 / 110, 145 / 84, 173 / 48
   * - ``nt_*`` inputs
     - ``core_clk``
     - 310 ps
     - 23 / 29, 129 / 19, 183 / 10
   * - ``nt_tready``
     - ``core_clk``
     - 310 ps
     - 90 / 103, 176 / 69, 228 / 53
   * - ``mo_*`` outputs
     - ``core_clk``
     - 270 ps
     - 51 / 77, 164 / 48, 226 / 24
   * - ``mo_tready``
     - ``core_clk``
     - 270 ps
     - 23 / 32, 132 / 23, 183 / 18
   * - AHB-Lite inputs
     - ``hclk``
     - 1.25 ns
     - 484 / 113, 726 / 76, 860 / 57
   * - AHB-Lite outputs, ``bist_done``, ``bist_fail``
     - ``hclk``
     - 1.25 ns
     - 181 / 264, 524 / 173, 722 / 122
   * - ``scan_*``, ``test_mode`` (func)
     - either
     - 30% of the period
     - 72 / 38, 167 / 30, 221 / 19

In ``shift`` every port has 30% of the 10 ns period outside the block, and
the worst setup slack at SS is 5.9 ns.

The figures are the worst slack of each group under the project's
constraints, from the hand-off views of the thirteenth layout
(``sdc/ports.MODE.CORNER.txt``), one corner a session, on the open
extractor's SPEF that the hand-off delivers. Sign-off's whole run of the
same layout met setup and hold at every corner in both modes (worst setup
+2.3 ps at func/SS, worst hold +5.2 ps at FF). The hairpin inputs are
the tightest group in setup (1.1 ps at SS) and in hold at FF (5.3 ps), with
the new-traffic inputs (10.2 ps) next in hold. The new-traffic inputs and
``mo_tready`` follow in setup at SS (22.8 and 23.3 ps).

Lookup depth and credits
------------------------

``LOOKUP_DEPTH`` (``D``) is set per chip. It must be at least the number of
segments that can be in flight from ``mo_`` back to ``hp_``, counting every
stage of the lookup pipeline and any buffer in it. The hardware raises any
value below 32 to 32, the longest packet. A larger value is safe, but it holds
buffer space back for the lookup stage and costs output rate. While fewer
than ``D`` + 32 credits are out, a held packet is admitted only while the
queues hold at most 1024 - 93 - (``D`` + 32) segments with it (32 at 867), and
a bypass packet waits for ``promised`` >= ``D`` + ``L``. A held packet
whose flow still has a packet in the bypass FIFO goes into its queue only
while the queues hold at most 819 - 2 ``D`` segments with it (691 at the
reset depth), and waits at ``nt_`` otherwise, so nearly full queues, or a
depth above 409, bring that wait back. With half of the output recirculated
and a depth of several hundred, the merged output can then fall below one
segment per cycle. ``CREDIT_LIMIT`` is clamped to at least ``D`` + 32. Both
are written while ``CTRL.TRAFFIC_EN`` is 0, and traffic is enabled after
them. The core takes them only once no held packet waits behind a bypass
packet of its flow, which needs ``mo_tready``, and keeps its traffic disabled
until then, so software that must know when the new settings apply reads
``DEPTH_IN_USE`` and ``LIMIT_IN_USE``.

The lookup stage must:

- start a hairpin packet on ``hp_`` only while it holds a credit for each of
  its segments, spend one credit per segment, and send the segments of a
  packet on consecutive cycles,
- send on ``hp_`` only packets that it has taken from ``mo_``, so that ``D``
  bounds the hairpins still to come,
- count one credit for every cycle in which ``hp_credit_valid`` is 1, with no
  other source of credits,
- take every segment of a packet from ``mo_`` before it waits for that
  packet's credits. A pipeline shorter than 32 segments needs a buffer ahead
  of its credit check to do this, because the credits for a queued packet
  are returned as that packet is read,
- never stall ``mo_`` for credits in any other way.

If any of these is broken, the credit loop can deadlock with the queues full.

Bumps and power
---------------

The block takes VDD and VSS from 32 bumps on a 50 um grid, 16 on each rail,
in a checkerboard with 20 um pads. Each bump lands on the M9 straps under its
pad, and these points are the only supply sources of the block's IR analysis.

.. list-table::
   :header-rows: 1

   * - Region
     - Pad centres (um)
     - Bumps
   * - Below the notch row (y < 127.98)
     - x = 41.55 + 50 k for k = 0 to 7, y = 14.98, 64.98, 114.98
     - 24
   * - NW quadrant
     - x = 41.55, 91.55, 141.55, 191.55, y = 164.98, 214.98
     - 8

The pad at (41.55, 14.98) is VDD, and the rails alternate along each row and
column. The last column west of the notch and the last row south of it clear
the notch by 3.0 um. No pad may touch the notch, whose bumps belong to the
neighbour.

The specification limits the static drop to 3% of each rail at 1.25 times peak
power. The block is one flat level with the bumps straight above it, so the
whole budget is given to the block, measured from ideal bumps. Peak power is
134.1 mW in the workload run of the thirteenth layout's whole sign-off run,
with each macro counted at 3.0 mW; that run also carries the short-packet
case and the three pair cases at full rate after the workload window. At
1.25 times that, the worst drop of the thirteenth layout is 1.73% on VDD
(12.1 mV at 178.0, 121.2 um, below the notch's south edge) and 2.75% on VSS
(19.2 mV at 2.4, 239.2 um, at the west edge), within the 3% that the block
may take, which leaves 1.27% and 0.25% to the package and the chip's bump
supply (release 1.4: 1.88% and 2.33%). The third layout read 3.52% and
3.10% at the notch corner, over that budget, because of its staggered rail
stacks above the notch row; the fourth layout keeps the stagger below it.

.. image:: ir_map_thirteenth_layout.png
   :alt: static drop of VDD and VSS at 1.25 times peak power

The map and the drop figures come from the IR check of the thirteenth
layout's whole sign-off run (``make signoff SIGNOFF_RECORD=1`` in the working
tree at 9ed4e32: 2.20% on the worse rail at peak power against 2.4%), scaled
by 1.25. ``make handoff`` writes the same data for each rail, a row for each
supply pin, worst first.

Test
----

The block has full scan with 16 chains. Chains 0 to 14 hold the ``core_clk``
domain and chain 15 the ``hclk`` domain, so no chain crosses a domain. The
interface specification, section Ports, gives each chain's length in the
released netlist. The scan flops have an inverting output, which the
patterns must allow for (the interface specification, section Ports, gives
each chain's behaviour). For shift, ``scan_en`` and ``test_mode`` are held at
1 and both clocks run at up to 100 MHz from their own pins. In functional
operation both must be held at 0. The clock gates take ``scan_en`` as their
test enable.

Memory BIST runs March C- over all 20 macros in parallel.

1. After a core reset, and before traffic is first enabled, write 1 to
   ``CTRL.BIST_START`` over AHB-Lite. A start after traffic was enabled is
   refused and sets ``STATUS`` bit 4.
2. ``STATUS`` bit 1 shows BIST running. On the final netlist of the
   thirteenth layout a run took 2,596 core cycles (1.77 us, ``make
   check-bist`` in the whole ``make signoff`` at 9ed4e32).
3. ``bist_done`` rises at the end, with ``bist_fail`` valid. The queues are
   cleared after BIST, and traffic may then be enabled.

A core reset stops BIST and clears ``bist_done`` and ``bist_fail``.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the final
routed database of the layout folder given by ``FLOW_BUILD``, and lists them
with their checksums, the database and the commit in ``manifest.txt``. The
abstract is also kept in ``release/hopak_hra.lef`` for the reader. It is a
generated file, and sign-off fails when it differs from the one built from
the layout, so it is committed again with every new layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - Corner and mode
     - Content
   * - ``hopak_hra.gds``
     - all
     - the layout with the kit's cells merged. The die boundary is the L, and
       no layer has a shape in the notch (``make check-notch``). The macro
       has no layout in the kit, so ``fakeram_256x128`` is an empty cell that
       the chip's memory layout must replace
   * - ``hopak_hra.lef``
     - all
     - abstract, described below
   * - ``hopak_hra_SS.lib``, ``_TT``, ``_FF``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), func
     - timing model from the routed layout with its parasitics
   * - ``hopak_hra.v``
     - all
     - routed netlist with the scan chains, without taps and fill
   * - ``spef/hopak_hra.CORNER.spef``
     - SS, TT, FF
     - extracted parasitics, written by the open extractor as sign-off's
       are. The kit has one set of extraction rules, so the three files hold
       the same extraction
   * - ``sdc/hopak_hra.MODE.CORNER.sdc``
     - func and shift, each at SS, TT, FF
     - constraints that stand alone
   * - ``ir/VDD.drop.csv``, ``ir/VSS.drop.csv``, ``ir/ir_map.png``
     - TT power corner
     - drop at 1.25 times peak power

The LEF abstract gives the bounding box as the block's size, because a LEF
macro is a rectangle. The L is expressed by the obstructions: M1 to M7 are
covered over the L and nowhere else, with a hole around each pin that is one
spacing wider than the pin and reaches the edge. The notch has no pin and no
obstruction on any layer, so the neighbour's memory can be placed there. The
kit's technology LEF has no overlap layer, so the abstract cannot state the
L outline as such, and a placer that checks overlaps by the bounding box will
report one with the neighbour's memory. The abstract has no antenna figures.

M8 and M9 carry only the supply straps over the L, and the abstract keeps
chip signals off them:

- The straps are the shapes of the ``VDD`` and ``VSS`` pins, as routed.
- An obstruction covers the rest of the L on both layers, up to the edges of
  the straps and without a spacing gap, so no signal wire fits anywhere over
  the block.
- The chip connects to the M9 straps from above, with vias that land within
  their 1.9 um width. The M8 straps are reached only through the block's own
  vias, and neither layer can be entered from the side.

``make check-notch`` holds the abstract to this. Every point of the L on M8
and M9 must be a strap or an obstruction, no obstruction may lie on a strap,
no signal pin may use either layer, and the notch stays empty. On the fifth
layout the abstract has 254 obstruction rectangles on M8 and 274 on M9, and
the straps take 60.0% and 59.4% of the L on those layers (``make handoff
check-notch`` at d4a67fa).

The timing models were written one corner at a time, each in a session that
read only that corner's libraries and the constraints without the driving
cells, so that no arc counts a driver. They hold the functional mode, with
``scan_en`` and ``test_mode`` at 0, so the scan ports have no arcs. No port
path starts or ends at a macro, so no arc rests on the macro's typical-only
view. Each model's library comment says so and would list the pins if one
did. The crossing bounds between the two clocks are not in the models, and no
port arc needs them.

The standalone constraints replace the reference register that the
project's constraints take from the routed tree with plain figures. An input
delay holds the budget plus the late clock arrival at that register, and an
output delay the budget less the early one. Against the project's
constraints the inputs time the same, and the outputs up to about 20 ps
tighter, because the plain figures give no credit for the clock path that a
port register shares with the reference register.

What must not change
--------------------

- The bump positions and rails. The IR drop is signed off from exactly these
  bumps, with no other source.
- The straps on M8 and M9 over the block. No chip wiring may cut or narrow
  them, and no chip signal may be routed over the L on M8 or M9. The
  abstract's obstructions on those layers state this, so the chip's router
  needs no blockage of its own there.
- The block's orientation. It may not be mirrored or turned, since the bump
  grid and the notch would no longer match.
- The notch. The block needs nothing there, and the neighbour's memory may
  fill it on every layer.
- ``test_mode`` and ``scan_en`` at 0 in functional operation.
- The reset lengths, the credit rules of the lookup stage, and a
  ``LOOKUP_DEPTH`` of at least the real round trip.
- The clock arrival at the registers that talk to our ports. The budgets above
  assume the chip's registers are clocked at the block's mean arrival.
