Eleventh layout: release 1.5
============================

Release 1.5 mends the merged output's miss of release 1.4, where a held
packet that the reader followed while it arrived entered the buffer at less
than one segment a cycle as hairpins of other flows took its arm. The
layout is a new run of the whole flow in the same outline, bumps, pins,
macro places and clock tree settings as the tenth, not an ECO on the tenth
layout's routed database, so no ECO script or metal patch was written for
the mend. Every run below is at eight threads.

The mend
--------

The first mend gave each arm a held write bus beside its hairpin bus
(d1937c4), and with the fence fix of 9c92ad6 ``workload`` gave 1.0 at seeds
1 to 1,200 in the simulator. Its layout could not carry the second bus. On
the placed layout of 9c92ad6, ``make cut-tracks`` counted 3,118 nets below
the notch on 3,077 free tracks (2,168 on the ninth layout), and the global
route ended over capacity at the elbow and in the strip above banks 2 and
3:

.. code-block:: text

   [INFO GRT-9038] Overflow: 2314 tracks on 2244 gcell edges, 0 edges short of tracks.
   worst slack max -227.5
   tns max -24897.7

A trial that let signals use M8 gave the router 40,321 more resources of
10,322,340 (the straps leave little between them) and ended with 2,675
tracks over on 2,576 edges. The run was stopped before detailed routing.

The layout's RTL keeps one write bus per arm (ae81f54). Slot ``j`` lies in
bank {``j[0]``, ``j[1]``}, so each stream changes arm at every segment, and
while the reader follows a held packet that is still arriving its segments
go ahead of hairpin segments, which wait a cycle in a skid (Hopak-HRA plan,
section Striped buffer). Its wires across the cut are those of the tenth
layout's design.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - 9c92ad6 (held bus)
     - ae81f54
     - b50d605 (released)
   * - Synthesized cells, flops
     - 114,359, 41,017
     - 113,811, 40,511
     - 113,919, 40,511
   * - Nets below the notch, free tracks
     - 3,118 on 3,077
     - not counted
     - 2,205 on 3,077
   * - Setup after the clock tree
     - -157.3 ps
     - -81.0 ps
     - -17.6 ps
   * - Global route after repair
     - 2,244 edges over, -227.5 ps
     - 470 edges over, -36.0 ps
     - 536 edges over, -25.6 ps
   * - After detailed routing
     - not run
     - -29.2 ps, hold +0.8 ps
     - -1.1 ps, hold +7.3 ps, 2 router violations
   * - After the ECO stage
     - not run
     - -28.8 ps, hold +1.6 ps
     - +0.2 ps, hold +7.9 ps, no router violation

Two ends of the flow
--------------------

On ae81f54 every end that the ECO stage left lay at copies of the held
stream's clock gate, whose enable waited for the admission room:

.. code-block:: text

   Startpoint: u_arbiter.depth_seen[9]$_DFF_P_  Endpoint: u_write_port.u_held_gate.u_icg_copy23  -28.84 slack (VIOLATED)

b50d605 opens that gate from registers (``held_capture``), and the held
stream's valid flag alone waits for the room. On its layout every
detailed_route left two end-of-line keep-out violations on M2 at
``u_egress.mo_tkeep[49]``:

.. code-block:: text

   Violations left: 2 Lef58EolKeepOut on M2.
     2 at ( 167.28 246.08 ) - ( 167.31 246.10 ): pins or wires hemmed in by obstructions or supply wires

Routing again the 252 nets of the cells within 3 um left both, and moving
the flop six sites either way cleared them in trials on the ECO database.
The ECO stage now does that for each cell that its last report names
(a985e36), and the layout ends with none. ``make check-flow`` passes on it,
and ``make check-floorplan`` reports only the listed miss (66.9% of the L
placed, the netlist 65.0%). ``signoff run --only slack,electrical`` on that
layout read setup +0.2 ps at func/SS and hold +7.9 ps at FF, with
``slack`` and ``electrical`` passed.

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran alone in the working tree at
f5bdeb7 on the layout above (not from a clean clone), and ended:

.. code-block:: text

   SIGNOFF PASS hopak_hra: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passed

Its figures: setup +0.2 ps at func/SS, hold +7.9 ps at FF, power 136.05 mW,
113,919 synthesized cells, merged output 1.0, recirculated share 0.5312,
uncontended hairpin latency 11 cycles. ``gatesim`` passed 24 of 24 items.
No CI run was made by hand on this layout.
