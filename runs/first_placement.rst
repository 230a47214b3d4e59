First placement
===============

The first real RTL was taken through synthesis, floorplan, pins, macros,
taps, scan swap, power grid, global placement, scan stitching and detailed
placement at SS. The RTL was still moving while we ran, so the figures below
come from the last run, on the units of commit b44127e with the arbiter,
egress, new-traffic ingress and queue units as they stood an hour later. The
flow is rebuilt by ``make place``.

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
against 339 ps), in 27 s, so the flow uses it. The last run has 99,561 cells,
36,260 of them flops, and an SLVT share of 7.3% after synthesis.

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
   * - Cells with scan flops (99,541 cells, 36,256 flops)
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
     - 118,380
   * - Utilization of the L after repair
     - 65.0%
   * - Vt shares, LVT / RVT / SLVT
     - 17.2% / 63.3% / 19.5%
   * - Worst setup slack at SS, ideal clocks
     - -152.2 ps
   * - Total negative slack
     - -64.5 ns
   * - Scan chains
     - 15 of 2,396 or 2,397 flops on ``core_clk``, one of 313 on ``hclk``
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
     - 5 s
   * - Global placement
     - 11 s
   * - Scan stitching
     - 2 s
   * - Repair and detailed placement
     - 59 s

Repair
------

Repair at first stopped on the worst end and left most others failing. With
repair going on to the ends that can still be met, it closes most of them.
Both runs started from the same placed database.

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Worst slack
     - Total negative slack
   * - Stops at the worst end
     - -134.4 ps
     - -4.44 ns
   * - Goes on to the ends within reach
     - -45.0 ps
     - -0.55 ns

Putting the valid, ready and last pins of each stream in the middle of its bus
made no clear difference on one snapshot of the RTL (-137.9 ps against
-137.1 ps), and was kept because those nets reach every bit of the bus.

Worst paths
-----------

The target at placement is -34 ps. What is left is logic depth in the RTL, not
placement: the worst paths run through 20 to 25 gates before any long wire.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Ends
   * - ``u_ahb_regs.cfg_depth``
     - ``u_nt_ingress.overflow_count``
     - -152.2
     - 29
   * - ``u_nt_ingress.key_segments``
     - ``u_arbiter.promised_over_depth``
     - -144.7
     - 9
   * - ``u_tracker.pending_index_q``
     - ``u_nt_ingress.overflow_count``
     - -142.3
     - 3
   * - ``u_tracker.pending_q``
     - ``u_nt_ingress.held_count``
     - -140.6
     - 30
   * - ``u_ahb_regs.cfg_depth``
     - ``u_tracker.tag_out_q``, ``tag_in_q``
     - -111.0
     - 365
   * - ``u_egress.accepted``
     - ``u_queue0.desc_port_data``
     - -83.0
     - 28
   * - ``u_hp_ingress.key_hash``
     - ``u_arbiter.pending_amount``
     - -66.2
     - 6

The settings in use (``cfg_depth`` and the thresholds derived from it) change
only while traffic is disabled, so they can be registered as ready-made
thresholds beside the units that compare against them. The counters
(``overflow_count``, ``held_count``) can count one cycle after their event.
Earlier snapshots also showed ``mo_tready`` reaching the enable of every
egress flop (-71 ps on 59 ends), which the RTL has since removed.

Open
----

- Clock tree, routing and hold are not run yet, so the macro hold and the
  clock skew towards the macros are unchecked.
- The elbow crossing and the M7 strap budget are not judged until global
  route. The NW quadrant and the elbow still have the same M7 strap pitch as
  the rest.
- IR drop is not measured.
- The cell count is 25% over plan even at the smallest tracker.
