First full pass
===============

We took the RTL of commit 271a9d5 (``TRACKER_ENTRIES`` = 32, 101,733 cells
after synthesis) through the new clock tree stage to global routing. Global
routing overflowed in every run, so no run reached detailed routing, fill,
the GDS or the whole sign-off. The figures are from the flow's own timer at SS
(setup) and FF (hold) on estimated wires.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow, first routes (tracks)
     - Area (um2)
   * - 1, macros on gated nets
     - clock tree
     - -3,057 (shift constraints left in)
     - -5,838
     - -0.5
     - not run
     -
   * - 2, macros on their own nets, unbuffered
     - clock tree
     - -230.6
     - -34.9
     - -42.6
     - not run
     -
   * - 3, macros buffered from their own tree
     - global route (failed, GRT-0116)
     - -160.1
     - -12.5
     - +1.3
     - 383,127
     - 48,432 placed
   * - 4, macro registers fenced above their queue
     - global route (failed, GRT-0116)
     - -162.7
     - -5.2
     - +4.1
     - 529,775
     - 50,336

Clock tree
----------

In run 1 the macros were hung on the nearest tree net above their port
registers. Those registers sit behind the queues' clock gates, so the macros
ended up gated too, which changes the function. A shift-mode hold pass in the
same session also left the shift port delays in force and inserted 26,503
buffers. Both were dropped. The stage now hangs each macro only on nets that
the tree's buffers made of its own clock net (``core_clk``).

In run 2 the macro pins loaded upper tree nets directly. Their 25 fF and long
wires delayed whole branches, and ``report_clock_skew`` showed a macro at
769 ps against 235 ps at a register. Each macro now has its own BUFx6f beside
the driver of the chosen net. Run 3 then met the 70 ps lead at every macro
(72 to 236 ps) with hold at +1.3 ps.

What still fails setup is the clock gate enables. The tree builder puts the
gates near the root, so a gate's clock leads its registers by about 277 ps
(CTS-0927)::

    mo_tready (in) ... u_egress.u_output_gate.u_icg/ENA   -230.58 (run 2)
    u_queue0.g_head[1].u_head_gate.u_icg/ENA              -162.0  (run 3)

Copies of the gates (176 made) did not cure it.

Congestion
----------

The overflow lies at the elbow, x = 175 to 275 um and y = 0 to 150 um, and
peaks at the notch corner (204.1, 127.7) at 810% of the detailed router's
capacity in run 3. Half of the 5,979 macro pin connections reached cells more
than 40 um away along the arm (up to 104 um on average for one macro). Over
the macros, M6 is the only horizontal layer, so those wires compete for it
with the elbow crossing.

Run 4 fenced the 788 registers at each queue's macro pins into the strip
above its own macros. The overflow grew to 529,775 tracks and placement
repair was taken back (WNS -487.5 ps). The fence is not the cure, so the
global placement stage is back as it was for run 3.

Open
----

- Routing, fill, the ECO stage, final.def, final.gds and the whole sign-off
  were never run. No DRC count exists.
- The elbow congestion needs a floorplan change, such as more room above the
  macro row or the banks' registers split between the two arms' channels.
- Clock gate enables miss by up to 230 ps.
- The crossings check lists 2,121 crossings. Most come from ``core_rst_n``
  reaching core registers other than its synchronizer.
