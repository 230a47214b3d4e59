Second routed layout
====================

This layout comes from the flow of commits f0df277 to 2da032b on the RTL of
c63d727: the synthesis that aims every path below the clock, the clock gate
lead and the port buffers at placement, and the wider supply mesh
(synthesis_estimate.rst, ir_grid.rst). It was built with eight threads by
`make final`.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - detailed placement
     - +17.5
     - 0.0
     - not run
     - 48,791 um2
   * - clock tree
     - -28.2
     - -0.74
     - +6.5
     -
   * - global route, after repair
     - -282.8
     - -72.0
     - +1.2
     - 3.8% of the die over 100% (2.8% on the first layout)
   * - detailed route, extracted
     - -230.6
     - -44.2
     - +7.7
     - 169 router violations after 23 rounds, 145 slew misses
   * - ECO, extracted
     - -230.6
     - -44.2
     - +7.7
     - 168 router violations, 51,793 um2

Against the first layout (frozen flow, -174.2 ps and TNS -150.6 ns routed,
6 router violations) timing is spread far less, but the worst paths and the
routing are worse. The worst paths run across the elbow, from the queue
macros and read registers of the NE arm to ``u_egress.elbow_data`` and from
``u_loopback`` to ``u_write_port.arm_data``. The tightest gcells are at the
notch corner (201.8, 126.5), where global routing had 133% of what detailed
routing can fill. The new netlist has about 2,000 more cells (port buffers and
a faster synthesis), and the elbow took more of them than it can route.

ECO trials
----------

The ECO stage first repaired setup, hold and slew on the extracted wires. In
this layout each repair made the incremental global route move thousands of
nets around the congested elbow, and the router could not take them in again
within its 15 minutes.

.. list-table::
   :header-rows: 1

   * - ECO
     - Changes
     - Router violations
     - WNS (ps)
   * - full setup, hold and slew repair
     - 8,166 cells resized, 4,190 buffers, 566 hold buffers
     - 14,023
     - -417.0
   * - setup repair of few cells, hold and slew
     - 280 resized, 298 hold buffers, 138 slew buffers
     - 3,014
     - -348.7
   * - hold only (none needed), the router going on from its wires
     - none
     - 168
     - -230.6

The ECO stage now repairs hold only and lets the router go on. The last
violations (66 shorts, 46 corner spacings, 50 end-of-line rules) did not clear
in a further call. Setup and slew remain open on this layout.

Not done
--------

No whole sign-off run was made on this layout. Its sign-off figures come from
a run of some checks alone (see the runs table). Relieving the elbow needs a
placement change before routing, which was not tried here.
