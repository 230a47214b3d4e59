Elbow congestion and the first routed layout
============================================

Global routing had failed at the elbow in every run of the first full pass.
We counted the nets that cross the line x = 203.4 um below the notch, which is
the only way between the SE arm and the rest of the L. The router gives that
line about 2,300 to 2,600 horizontal tracks at the 25% layer adjustment, since
over the macros only M6 runs horizontally. The RTL of 1a39db2 sent about 4,000
nets across it::

    u_write_port hp_push_data and held_push_data   2 x 512, each broadcast to all four banks
    read_data[2], read_data[3]                     2 x 512 into the 4:1 mux before the elbow register
    descriptor writes, head descriptors            about 800

In the placed design each write bus bit crossed twice, once as the register's
inverted output into the port muxes and once through an inverter into the
write buffers.

Changes
-------

- RTL (7e22884, 9a78e33, 4006112): one write register and one 512-bit write
  bus for each arm, and the two banks of an arm combined by a one-hot AND-OR
  before the elbow register. A held segment waits while a hairpin write takes
  its arm. The elbow count from the RTL fell from about 2,650 to about 1,630
  wires.
- Floorplan (2_3_macros): placement blockages over the eleven macro channels,
  so that the pin escape to M5 and M6 is left free.
- Global placement: remove_buffers before placement and no buffering inside
  the placer were tried with bank regions and then dropped with them (see
  below). The free placement of f7cb112 is kept.

Trials
------

Each trial ran synthesis to detailed placement and then a global route with
``-allow_congestion`` on the placed layout. "Over" is the router's share of
the die above what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Placed WNS (ps)
     - Nets across x = 203.4
     - Global route
   * - Free placement
     - 1a39db2
     - -36.9
     - 3,478
     - 14% over, 62,587 tracks over 115%
   * - Arm regions, synthesis buffers removed
     - 1a39db2
     - -62.2
     - 5,088
     - 29% over, 531,308 tracks over 115%
   * - Arm regions with the write and read buses by arm
     - 7e22884
     - -65.2
     - 3,434
     - 12% over, 123,783 tracks over 115%
   * - The same, with the arm write register kept in its arm and channel blockages
     - 7e22884
     - -117.7
     - 3,065
     - 14% over, 93,164 tracks over 115%
   * - Bank regions, data and descriptor registers
     - 7e22884
     - -431.7
     - not counted
     - not run
   * - Bank regions, data registers only
     - 7e22884
     - -128.3
     - not counted
     - 16% over, 122,438 tracks over 115%
   * - Free placement, buses by arm, channel blockages
     - 7e22884
     - -172.9 (before the timing fixes)
     - not counted
     - no gcell short of tracks, 14,413 over the adjusted capacity
   * - The same with the timing fixes
     - cbaedd6
     - -47.6
     - not counted
     - no gcell short of tracks, 18,324 over the adjusted capacity

Regions made things worse. A kept arm packs its buses into the 41 um strip
above the macros, whose horizontal tracks then overflow (8,757 gcells over in
the SE strip in the arm trial), and a kept bank stretches the descriptor ring's
control loop between the bank and the arbiter to 300 um (-431.7 ps on
``u_queue3.written_pointer``). The free placement with one bus each way per arm
is what routes.

The first routed layout
-----------------------

The flow then ran through the clock tree, global route and detailed route on
two netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS / TNS
     - Clock tree WNS / TNS, hold
     - Global route WNS / TNS, hold
     - Detailed route
   * - First routed pass
     - 895e0d0
     - -224.7 ps / -65.2 ns
     - -202.3 ps / -111.9 ns, +4.3 ps
     - -347.5 ps / -236.2 ns, +9.6 ps (ideal clocks, see below)
     - stopped at iteration 8 with 286 violations after 10 minutes
   * - Frozen RTL
     - 2a86996
     - -134.6 ps / -82.4 ns
     - -191.6 ps / -129.7 ns, +5.3 ps
     - -283.7 ps / -257.1 ns, +0.3 ps
     - see the sign-off record

The global route stage of the first pass read the constraints without the tree
flag, so it timed ideal clocks and the port budgets of the placement. The
stages after the tree now set the flag and propagated clocks (a389b31).

Open
----

- Placed timing moves by 100 ps and more between netlists of nearly the same
  RTL: -47.6 ps at cbaedd6, -224.7 ps at 895e0d0, -134.6 ps at 2a86996.
  Synthesis reports the clock as out of reach (its worst path by its own
  estimate -211 to -342 ps, from ``mo_tready`` or ``u_hp_ingress.in_index``),
  and then builds for what it can reach. The worst placed ends are
  ``u_arbiter.promised_over_depth``, ``u_arbiter.admission_base`` and
  ``u_tracker.tag_in_q``.
- Timing falls by a further 100 to 600 ps from the clock tree to global
  route. The worst paths run from arbiter logic that the placer put in the SE
  strip to the NW quadrant and back.
