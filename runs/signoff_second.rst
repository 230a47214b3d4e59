Whole sign-off run of the second layout
=======================================

The second layout (runs/routed_second.rst, commit c23c7b7) went through
``signoff run signoff/hopak_hra.toml -j 4 --record`` in both modes, func and
shift, at the one level (2 h 20 min). The verdict was SIGNOFF OPEN: 22 checks
passed and six stayed open on their pending rows. The run wrote
runs/signoff.csv. The lines are in signoff_second_excerpt.txt.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figure or reason
   * - lock, size, design, structure, placement, equiv, coverage, bench, rtl, crossings, grid, gatesim, parasitics, corners, power, macros, exceptions, constrained, sdc, goals
     - pass
     - rtl rests on random cycles for 11 of 117,156 compare points (``u_placer.held_desc``)
   * - mutants
     - pass
     - 26 of 30 and 16 of 20 caught
   * - ir
     - pass
     - VDD 1.25%, VSS 1.45% against 2.4%, at 133.4 mW
   * - slack
     - open
     - setup -220.5 ps at func/SS (650 of 82,273 endpoints, 40.6 ns in all), from ``u_queue3.desc_land[32]`` to ``u_queue3.g_head[0].segments[2]``; output setup -96.9 ps at ``mo_tdata[435]``; hold met (+8.2 ps)
   * - electrical
     - open
     - slew over 0.32 ns at 203 pins at SS, 79 at TT, 72 at FF; no port without a buffer
   * - clocks
     - open
     - port register skew 36.1 ps against 34 ps at SS (2 of 2,767 registers); clock pin slew 79.8 ps against 60 ps at TT (7 of 37,884 pins)
   * - drc
     - open
     - 66 V6 spacing markers in the via arrays over the macros (the grid's M4 to M7 connection), and 11 markers of the router's leftovers at the elbow; 214 of 1,066 windows checked
   * - routing, lvs
     - open
     - 63 shorts and 121 other rule markers of the router check (45 of them M1 corner spacings), mostly around the elbow

Against the first layout's whole run, IR, mutants, rtl and goals now pass,
the port buffers are in, hold is met and the clock skew miss is down to two
registers. Setup, slew and routing are worse, all at the congested elbow.

The project's own checks (``make -k`` of the ``make signoff`` targets, on
``6_2_eco.odb``) all passed and each caught its failing case: 16 chains shift
37,880 flops, all 8 control outputs are known after reset, SLVT is 25.88% of
the cells, the L is 68.44% used (51,793 of 75,681 um2), and the worst clock
slew is 100.8 ps at SS at a register clock pin, with no clock-path limit in
the constraints. Port register skew by the own check at SS: hp\_ 51.1 ps,
nt\_ 14.0 ps, mo\_ 55.0 ps, AHB-Lite 2.8 ps; it takes the latest less the
earliest arrival, where sign-off takes the distance from the mean.

The IR map at 1.25 times peak power, drawn by ``make ir-map`` from this run's
voltage files, is doc/ir_map_second_layout.png: VDD peaks at 1.56% and VSS at
1.82%, under the 3.0% line everywhere.

Not done: the V6 spacing in the macro via arrays needs a wider cut pitch on
that grid connection, and the elbow needs relief before routing. Neither was
tried on a layout.
