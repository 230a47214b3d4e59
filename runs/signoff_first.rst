First whole sign-off run
========================

The routed layout of the frozen RTL (2a86996, flow scripts of 1d12a21) went
through ``signoff run signoff/hopak_hra.toml -j 2`` in both modes, func and
shift, at the one level, as far as its DRC step. The lines of both runs are
in signoff_first_excerpt.txt. The block is flat, so flat timing across a hierarchy
does not apply. The layout has 102,335 synthesized cells, 51,511 um2 of cells
after the ECO stage and 68.3% utilization of the L.

A first attempt stopped in the netlist reader: the clock tree stage had named
each macro's clock feed buffer after the net it drives. The ECO stage now
renames those 67 buffers, and the run below is the second one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figure or reason
   * - lock, size, design, structure, bench, coverage, placement, grid, macros, power, parasitics, corners, crossings
     - pass
     -
   * - equiv
     - pass (6 of 6)
     - routed netlist against the RTL, scan_en and test_mode at 0
   * - rtl
     - error
     - the RTL reader stops on a concurrent assertion (rtl/hra_tracker.sv, line 461) and on an inferred memory
   * - lvs
     - fail (6 of 7)
     - 3 shorts left by the router
   * - electrical
     - fail (6 of 13)
     - slew over 0.32 ns at 279 pins at SS, worst 0.526 ns at a hold buffer
   * - ir
     - fail (1 of 2)
     - VSS drop 4.47% against 2.4%, at the west edge of the NW quadrant (3.0, 223.0 um), 37 um from the first bump column
   * - routing
     - fail (4 of 8)
     - 3 shorts on M2 and M4 and 3 M1 corner spacings at the elbow, x 204 to 232 um
   * - gatesim
     - pass (24 of 24)
     - the bench on the routed netlist, memory BIST included
   * - slack (separate run with ``--only slack,clocks,goals``)
     - open (42 of 45)
     - setup -150.3 ps at func/SS, 1,590 of 82,057 endpoints missing; hold -0.98 ps at SS on ``nt_tdata[504]``
   * - drc, mutants, clocks, goals, levels, faults, record
     - not reached
     - the whole run was stopped at DRC after 55 of 214 windows (about 40 minutes) when the session ran out of time, and the separate run timed out after slack

Own checks
----------

Run by the targets of ``make signoff`` on the ECO stage (make -k, log in
build/own_checks.log):

- scan shift: all 16 chains shift, 37,880 flops; the failing cases (swapped
  scan inputs, a cut chain) are caught.
- reset state: all 8 control outputs are known after reset, in the RTL and in
  the routed netlist; a removed reset is caught.
- SLVT share 23.85% (limit 32%), 14,740 LVT cells (10.5%).
- utilization of the L 68.3% (51,511 of 75,376 um2), reported without a
  verdict at the final stage; the floorplan check passes and catches a
  rotated macro.
- clocks: no clock-path slew limit is set in the constraints, so slew is
  reported (worst 106.0 ps at a tree buffer and 61.2 ps at a register clock
  pin at SS). Port register skew at SS: hp\_ 61.9 ps, nt\_ 24.6 ps,
  mo\_ 67.8 ps, AHB-Lite 17.2 ps; insertion delay 412 to 486 ps on
  ``core_clk``.

Timing from the ECO stage on extracted wires: setup -155.4 ps at SS
(TNS -144.7 ns), hold +6.5 ps at FF.

Complete run
------------

The same layout went through the whole run again, to its end, with ``-j 4``
(2 h 14 min, 17 GB at most), from the working tree of c63d727, whose RTL
differs only by the packed FIFO slots (doc/plan.rst, RTL freeze). The lines
are in signoff_first_complete_excerpt.txt. The verdict was SIGNOFF FAIL: 18
checks passed, three failed (rtl and goals only because their pending rows had
nothing left to cover, record because runs/signoff.csv had no row yet), and
eight stayed open on their pending rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figure or reason
   * - lock, size, design, structure, bench, placement, coverage, equiv, crossings, grid, gatesim, parasitics, corners, macros, power, exceptions, constrained, sdc
     - pass
     -
   * - rtl
     - pass, but for its stale pending row
     - the final netlist matches the RTL by proof
   * - goals
     - pass, but for its stale pending row
     - merged output 1.0, recirculated share 0.5325, latency 11 cycles
   * - record
     - error
     - no row in runs/signoff.csv (the run had no ``--record``)
   * - slack
     - open
     - setup -150.3 ps at func/SS, 1,590 of 82,057 endpoints missing; hold -0.98 ps at SS on ``nt_tdata[504]``
   * - electrical
     - open
     - slew over 0.32 ns at 279 pins at SS; 14 ports with no buffer (``haddr``, ``hready``, ``hsize`` and more)
   * - clocks
     - open
     - port register skew 44.1 ps at SS against 34 ps (155 of 2,767 port registers), 37.9 ps at TT, 34.1 ps at FF, at ``u_egress.mo_tdata``
   * - ir
     - open
     - VSS 4.35% against 2.4% at (3.0, 223.0 um)
   * - drc
     - open
     - 23 V6 spacing markers in via arrays at x 210.13 um beside the macro at x 210 um, 3 V0.M1.AUX.3 markers; 214 of 1,066 windows checked, 193,714 markers of the 18 rules that stock blocks break not judged
   * - routing, lvs
     - open
     - 3 shorts (M2, M4) and 3 M1 corner spacings at the elbow
   * - mutants
     - open
     - 23 of 30 caught (2 proved equivalent, 1 set aside), against 26; control logic passed

The IR map of this run at 1.25 times peak power, drawn by ``make ir-map`` from
the run's own voltage files, is doc/ir_map_first_layout.png: VDD peaks at
2.70% and VSS at 5.43% in the NW quadrant, over the 3.0% line on the west
edge.
