Hopak-HRA integration notes
===========================

Hopak-HRA sits between the lookup result stage, the parser and the input of
one lookup pipeline. It is a flat hard block with 20 SRAM macros, an L-shaped
outline whose northeast quarter is left free for the neighbour's binding-table
memory, and its own power grid fed from the bumps above it. Every port, the
metadata, the credit rules and the register map are specified in the
Hopak-HRA interface specification. These notes cover what the chip around the
block must provide.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Interface
     - Peer
     - Clock
     - Edge
   * - ``hp_*``, ``hp_credit_valid``
     - lookup result stage
     - ``core_clk``
     - notch's east-facing edge
   * - ``nt_*``
     - parser
     - ``core_clk``
     - west edge, north half
   * - ``mo_*``
     - lookup pipeline input
     - ``core_clk``
     - north edge, west of the notch
   * - AHB-Lite, ``bist_done``, ``bist_fail``
     - fabric
     - ``hclk``
     - south edge
   * - ``scan_*``, ``test_mode``
     - chip test controller
     - both
     - south edge
   * - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``
     - clock and reset generation
     -
     - south edge

``core_clk`` runs at 1.47 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. The port budgets that the block
meets are in the plan, section Timing budget. The chip must meet the
complementary external delays (360 ps on ``hp_``, 310 ps on ``nt_``, 270 ps on
``mo_`` and 1.25 ns on AHB-Lite), measured from the mean clock arrival at the
block's port registers.

Lookup depth and credits
------------------------

``LOOKUP_DEPTH`` (``D``) is set per chip. It must be at least the number of
segments that can be in flight from ``mo_`` back to ``hp_``, counting every
stage of the lookup pipeline and any buffer in it. The hardware raises any
value below 32 to 32, the longest packet. A larger value is always safe, and
costs only buffer space held back for the lookup stage. ``CREDIT_LIMIT`` is
clamped to ``D`` + 32 at least. Both are written while ``CTRL.TRAFFIC_EN`` is
0, and traffic is enabled after them.

The lookup stage must:

- start a hairpin packet on ``hp_`` only while it holds a credit for each of
  its segments, spend one credit per segment, and send the segments of a
  packet on consecutive cycles,
- count one credit for every cycle in which ``hp_credit_valid`` is 1, with no
  other source of credits,
- take every segment of a packet from ``mo_`` before it waits for that
  packet's credits. A pipeline shorter than 32 segments needs a buffer ahead
  of its credit check to do this, because the credits for a queued packet
  are returned as that packet is read,
- never stall ``mo_`` for credits in any other way.

If any of these is broken, the credit loop can deadlock with the queues full.

Resets
------

``core_rst_n`` is shared by the block, the lookup stage and the parser. Their
credit counters clear with the block's, which returns no credit in its first
four cycles after release, so a lookup stage whose synchronizer releases a few
edges later loses none. ``hresetn`` resets the registers alone, and the block
keeps draining its queues (see the interface specification, section Clocks
and resets).

Each reset must be held low for at least 8 cycles of its own clock, which is
5.44 ns for ``core_rst_n`` and 20 ns for ``hresetn``. Both may be asserted
asynchronously and in any order. With ``test_mode`` at 1 the reset pins act
on the logic directly.

Floorplan and notch
-------------------

The block's outline is a 1.6:1 box with its northeast quarter notched out.
The first sketch is 370 x 230 um with the notch at x >= 185, y >= 115. The
final outline is set by the first synthesis and frozen with the RTL, and the
LEF abstract gives it exactly. The notch has no cells, rows, straps, bumps or
routing of the block on any layer, and is left free for the neighbour's
memory. The lookup result stage sits across the notch, so the ``hp_`` wires
should run straight to the notch's east-facing edge.

Signals stop at M7. M8 and M9 inside the outline carry the block's own power
mesh and are not available for routing over the block.

Power bumps
-----------

The block takes VDD and VSS from bumps on a 50 um grid above it, in a
checkerboard with 20 um pads. The grid is registered to the block's outline so
that the last column west of the notch and the last row south of it clear
the notch by at most 5 um, and no pad touches the notch. For the first sketch
that is 22 bumps, 11 on each rail (the plan, section Bumps and power grid,
gives the positions). The chip's bump map must keep this registration,
because the static IR drop is signed off from exactly these bumps, and the
whole drop budget is the block's.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - full layout, macros merged
   * - LEF abstract
     - outline with the notch, pins, and obstructions on M1 to M9
   * - Liberty
     - timing model of the block at each sign-off corner
   * - Netlist
     - final netlist with scan chains, as signed off
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints for the functional and shift modes
   * - IR map
     - static drop of each rail at 1.25 times peak power

``make handoff`` builds every view from the final routed database into
``build/handoff/``. The macro figures in the timing model rest on the macro's
typical-only view and are estimates.
