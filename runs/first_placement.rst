First placement
===============

The first real RTL was taken through synthesis, floorplan, pins, macros,
taps, scan swap, power grid, global placement, scan stitching and detailed
placement at SS. The RTL was still moving while we ran, so the figures below
come from the last run, on commit 6b36208 with eight units still being edited.
The flow is rebuilt by ``make place``.

Tracker size
------------

The sizing parameter was chosen from trial synthesis of the first complete
RTL, at medium effort. Every setting gives more than the planned 80,000
cells, so the smallest in the accepted range is nearest.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Cells
     - Flops
     - Area with macros (um2)
   * - 128
     - 149,161
     - 40,166
     - 47,953
   * - 64
     - 122,398
     - 36,621
     - 45,214
   * - 32
     - 107,206
     - 34,832
     - 43,657

Synthesis at high effort gave fewer cells and a shorter clock than medium on
the same RTL (97,256 cells against 107,206, and an estimated miss of 246 ps
against 339 ps), in 27 s, so the flow uses it. The last run has 99,145 cells,
36,280 of them flops, and an SLVT share of 10.5% after synthesis.

Outline
-------

The outline follows from the synthesized area with every DFFHQN counted at the
size of its SDFH twin. The L is the core (die less a 2.16 um margin) less the
notch pulled back by the same margin, so its area is
(W - 2m)(H - 2m) - WH/4 with H = W/1.6. Tap cells stand every 50 um along a
row with about 2.5 end caps a row, and the size is iterated on that estimate.
The notch corner is put on a site and a row boundary.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells with scan flops (99,125 cells, 36,276 flops)
     - 18,400 um2
   * - Macros
     - 28,090 um2
   * - Taps, estimated
     - 167 um2
   * - L needed at 63%
     - 74,057 um2
   * - Die
     - 405.00 x 253.26 um (1.599:1)
   * - Notch
     - x >= 202.50, y >= 126.63 um
   * - L-shaped core
     - 74,103 um2, 62.96% at the floorplan

Each arm holds ten macros in one row at the south edge of the core, which
leaves 5.51 um for each of its six pin channels. A channel under 14 um would
leave rows without taps, so the channels hold no rows and serve for pin
access only. The registers beside the macros and their hold buffers go to the
strip above the macro row, which is 124.5 - 86.2 = 38 um high in the SE arm.
Each arm needs about 1,600 um2 there: ten macros of 139 inputs, each with its
port flop (0.36 um2) and five BUFx2 for the 50 ps hold (0.44 um2), and 128
read flops. That is 8 um of the strip's height at full density.

The bump grid registered to the notch gives 32 bumps, with the last column
and row clearing the notch by 3 um. The west edge lies 30 um from the first
column, and the south edge 4 um from the first row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Placed cells (taps left out)
     - 116,723
   * - Utilization of the L after repair
     - 64.6%
   * - Vt shares, LVT / RVT / SLVT
     - 16.4% / 70.8% / 12.8%
   * - Worst setup slack at SS, ideal clocks
     - -76.2 ps
   * - Total negative slack
     - -0.13 ns (2 ends)
   * - Scan chains
     - 15 of 2,397 or 2,398 flops on ``core_clk``, one of 313 on ``hclk``
   * - Flops that capture from the other clock
     - 273, none at the end of a chain

The floorplan check passes, and the early sign-off check passes its lock,
tap, SDC, constraint and exception items in both modes.

Run times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 27 s
   * - Floorplan, pins, macros, taps, scan swap, grid
     - 6 s
   * - Global placement
     - 10 s
   * - Scan stitching
     - 2 s
   * - Repair and detailed placement
     - 47 s

Repair
------

Repair at first stopped on the worst end and left most others failing. Going
on to the ends that can still be met closes most of them, and a low price of
area against period closes more for no extra area, since the core has room.
Each pair of rows started from the same placed database.

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Worst slack
     - Total negative slack
     - Placed area
   * - Stops at the worst end
     - -134.4 ps
     - -4.44 ns
     -
   * - Goes on to the ends within reach
     - -45.0 ps
     - -0.55 ns
     -
   * - Ends within reach, a later RTL
     - -136.5 ps
     - -0.64 ns
     - 47,727 um2
   * - Ends within reach, area at a low price
     - -60.5 ps
     - -0.06 ns
     - 47,698 um2

Putting the valid, ready and last pins of each stream in the middle of its bus
made no clear difference on one snapshot of the RTL (-137.9 ps against
-137.1 ps), and was kept because those nets reach every bit of the bus.

Worst paths
-----------

The target at placement is -34 ps. What is left is logic depth in the RTL, not
placement: the failing paths run through 20 gates or more before any long
wire. In the last run two ends fail.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_arbiter.pending_amount``
     - ``u_arbiter.promised_over_depth``
     - -76.2
   * - ``u_placer.room``
     - ``u_arbiter.promised_over_depth``
     - -52.6

Earlier snapshots of the RTL failed on these groups, which the RTL has partly
changed since:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Worst slack (ps)
   * - ``u_queue*.g_head[*].desc`` (tracker index and tag)
     - ``u_arbiter.eligible``
     - -136.5
   * - ``u_ahb_regs.cfg_depth``
     - ``u_nt_ingress.overflow_count``, ``u_tracker.tag_in_q``, ``tag_out_q``
     - -152.2
   * - ``u_tracker.pending_q``
     - ``u_nt_ingress.held_count``
     - -140.6
   * - ``u_hp_ingress.key_hash``
     - ``u_placer.held_desc``, ``u_nt_ingress.overflow_count``
     - -63.8
   * - ``mo_tready``
     - ``u_egress.mo_tdata``, ``mo_tkeep``
     - -71.3

The settings in use (``cfg_depth`` and what is derived from it) change only
while traffic is disabled, so they can be registered as ready thresholds
beside the units that compare against them. The counters can count one cycle
after their event, and the head eligibility can read the tracker's tag a cycle
ahead.

Open
----

- Clock tree, routing and hold are not run yet, so the macro hold and the
  clock skew towards the macros are unchecked.
- The elbow crossing and the M7 strap budget are not judged until global
  route. The NW quadrant and the elbow still have the same M7 strap pitch as
  the rest.
- IR drop is not measured.
- The cell count is 25% over plan even at the smallest tracker.
