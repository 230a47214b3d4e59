Synthesis estimate and placed timing
====================================

On the frozen RTL the placed worst slack at SS was -134.6 ps (TNS -82.4 ns),
against +2.3 ps on nearly the same RTL at 6ee35c4. The synthesis log shows why
the netlist moves so much between close texts: synthesis found the clock
missed by 165 ps by its estimate of the layout, took the clock to be out of
reach and warned that other paths may then miss by as much as the worst. The
lines are kept with the tool notes (tools/logs/placed_timing.txt).

With the clock out of reach, synthesis aims every path at what the worst one
can make, so the whole netlist is built for a period near 845 ps and placement
repair has to win the rest back. The estimate report (synth/reports/estimate.txt,
now written by every synthesis) names the cause. It charges port paths with a
clock tree of 202 ps, while our port budgets count from the mean clock arrival,
so the tree's depth cancels at the ports. With the free period of run A the
binding path was the one-inverter path from ``u_arbiter.hp_credit_valid`` to
its port.

Cause and fix
-------------

We set the tree latency of the estimate to zero. The clock gates are copied
beside their registers by the clock tree stage (clock_tree.rst), so the gated
branches lead the registers by about 30 ps, not by a subtree. We then let the
period float with 1% of period worth 3% of area, which aims every path below
the clock instead of at the worst one.

Runs
----

All runs were synthesized and placed at commit c63d727 with four threads, in a
build folder of their own, and differ only in the synthesis settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis settings
     - Synthesis estimate
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - frozen flow
     - given clock
     - missed by 165 ps, out of reach
     - -134.6
     - -82.4
   * - A
     - trade-off 1
     - period 832 ps, set by the hp_credit_valid port path
     - not placed
     - not placed
   * - B
     - goal speed
     - missed by 140 ps, out of reach
     - not placed
     - not placed
   * - C
     - three tries
     - missed by 139 ps, out of reach
     - not placed
     - not placed
   * - D
     - tree latency 0
     - missed by 96 ps
     - -192.3
     - -124.2
   * - E
     - tree latency 0, trade-off 1
     - period 653 ps
     - -125.1
     - -16.6
   * - F
     - tree latency 0, trade-off 3
     - period 647 ps
     - -21.0
     - -0.27

Run F has 104,248 cells after synthesis (102,355 before) and 48,613 um2 after
placement (48,824 before), with 13.8% SLVT cells (15.1% before). Its worst
placed path runs from ``u_tracker.pending_index_q[0]`` to
``u_placer.held_desc[103]``. Run D shows that the estimate alone is not enough:
at the given clock, synthesis still spent its effort on the worst path.

Clock gate lead at placement
----------------------------

With setting F in the flow, the port buffers and the new supply mesh, placement
with eight threads ended at -63.9 ps (TNS -0.81 ns). The worst path, from
``u_queue2.g_head[0].desc[121]`` to ``u_arbiter.eligible[2]``, was still made
of the smallest LVT cells: repair had stopped early. Its log says that under
ideal clocks it times each clock gate enable for the tree to come, that the
worst end at the start was a gate enable at -144.7 ps, and that it took the
target to be out of reach and took fewer steps (tools/logs/placed_timing.txt).

Repair charged each clock gate enable with the lead of a whole subtree, could
not meet it, and gave up on the rest. Our tree stage copies each gate beside its
registers, and on the first layout the copies led their registers by about
30 ps (u_nt_ingress key gate copies at 455 ps against a mean of 486 ps at SS).
The placement stage now sets that lead as a latency of -30 ps on the gates'
clock pins; the tree stage times the real lead.

.. list-table::
   :header-rows: 1

   * - Run (eight threads, same placed start)
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - flow with setting F
     - -63.9
     - -0.81
   * - G, repair at high effort
     - -65.5
     - -1.73
   * - H, a second repair of few cells
     - -63.9
     - -0.76
   * - I, gate lead of 30 ps
     - +17.5
     - 0.0

Run I is the committed flow (9ff0eb4). Its placed netlist was proved equal to
the RTL (exit 0 in 28 s).

Not checked here
----------------

Runs A to H were judged at placement only. The later stages were run on the
flow of run I (see the runs table).
