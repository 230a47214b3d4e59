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
