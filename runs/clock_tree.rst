Clock tree
==========

We rebuilt the clock tree stage on the placement of commit 1a39db2
(``TRACKER_ENTRIES`` = 32) and judged it at the end of that stage, after setup
repair at SS and hold repair at FF with the constraints read again. Nothing
was routed. The figures come from the flow's own timer on estimated wires,
``build/layout/reports/cts_*.txt`` and ``macro_clocks.txt``, and from the
tree builder's log.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Gate lead (ps)
     - Hold buffers
     - Cells
   * - A, the stage as it stood
     - 1a39db2
     - -113.3
     - -2.13
     - +6.7
     - 237.5
     - 22,959
     - 153,101
   * - B, gate copies in clusters of 32
     - 636b439
     - -115.9
     - -10.31
     - +6.0
     - 84.2
     - 5,307
     - 135,404
   * - C, macro feeds, clusters of 32
     - b98c78b
     - -108.2
     - -14.61
     - +5.8
     - 84.2
     - 5,458
     - 135,956
   * - D, clusters of 16
     - 86dbd5e
     - -109.4
     - -14.95
     - +5.8
     - 52.7
     - 4,852
     - 139,451

The gate lead is the tree builder's own figure from its log, the time by
which the clock reaches a clock gate ahead of that gate's last register.

Clock gates
-----------

Of 37,015 clock sinks, 33,266 sit behind the 94 clock gates, and one gate can
clock 616 registers spread over 400 x 142 um (``u_nt_ingress`` held entries).
The tree builder balanced each gate against the free branches by putting it
at the top of a five-level branch, so in run A a gate's clock led its
registers by up to 237.5 ps and the enables lost that time::

    u_arbiter.pending_amount[1]$_SDFF_PP0_/CLK   448.47 (launch)
    u_nt_ingress.g_entry[3].u_entry_gate.u_icg/CLK   186.46 (capture)
    slack  -113.28

Its own copies of the gates (254 made) did not help, because they stood up to
220 um from the centre of their registers.

The stage now copies every gate once for each cluster of its registers before
the tree is built and stands the copy at the cluster's centre. Clusters are
halved along their longer side until they hold at most 16 registers within
25 um (half perimeter). Each copy takes its test enable from the ``SE`` pin
of a scan flop of its own cluster, so the ``scan_en`` tree stays local. The
tree then ends in the gates, which lead their registers by their own delay
and one level at most.

The gate lead fell from 237.5 to 52.7 ps, and hold repair had far less to do
(12,685 ends in run A, 2,624 in run D). The enables did not gain as much. An
enable now reaches up to 77 instances of its gate across the block, and the
wire and inverters for that cost about what the lead saved (run D)::

    u_arbiter.admission_base[2]$_SDFF_PP0_/CLK          447.55 (launch)
    rebuffer63241/Y                                     892.22
    ... eleven more inverters ...
    u_nt_ingress.g_entry[3].u_entry_gate.u_icg_copy75/ENA   1103.29
    u_nt_ingress.g_entry[3].u_entry_gate.u_icg_copy75/CLK   1041.13 (680 + 361.13)
    slack  -109.44

The same 18 of 94 gates miss in every run. Their worst enables are:

.. list-table::
   :header-rows: 1

   * - Gate
     - Run A (ps)
     - Run D (ps)
   * - ``u_nt_ingress.g_entry[3]`` (worst of the eight entry gates)
     - -113.3
     - -109.4
   * - ``u_egress.g_skid`` (worst of the five skid gates)
     - -88.8
     - -77.6
   * - ``u_write_port.u_held_gate``
     - -77.7
     - -76.0
   * - ``u_egress.u_output_gate`` (from ``mo_tready``)
     - -64.1
     - -26.4
   * - ``u_nt_ingress.u_key_gate``
     - -0.4
     - -56.8
   * - ``u_queue0.g_head[1].u_head_gate``
     - +61.2
     - +72.0

A trial with clusters of 128 registers within 100 um gave a lead of 133.7 ps
and no better enables. What is left is the admission logic of the held stream
(``u_arbiter`` to the entry gates) and the spread of the registers behind one
gate, which the tree cannot shorten.

Macros
------

The macros hang on the tree after it is built, from the lowest net on the
way up from their earliest port register that gives a lead of 70 ps at SS.
In run B two macros of ``u_queue3`` found that lead only on the clock port's
own net, and their wires there blunted the root buffer's input to 435.8 ps.
The stage now skips the port's net, places a buffer at each macro's clock
pin (on its top edge) and feeds it from the chosen net through repeaters
every 45 um at most. In run A the macro clock pins reached 560 ps of slew
(all 20 over 60 ps), and in run D every macro and register clock pin is
under 60 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run D
   * - Macro lead at SS (ps)
     - 70.6 to 181.3 (read as each was hung)
     - 68.3 to 179.3
   * - Largest slew at a macro clock pin, SS (ps)
     - 560.2
     - under 60
   * - Clock pins over 60 ps at SS
     - 83
     - 21 (tree buffer inputs)

In run C, with clusters of 32, no near net on the way up from the earliest
port register of ``u_queue3.u_data0`` gave the lead. It was hung from a net
whose driver stood 311 um away, ended 204.4 ps late through the repeaters,
and its 128 read registers missed by up to 96.3 ps. ``u_data2`` ended 6.3 ps
late. With clusters of 16 every macro leads. The outcome depends on the
tree's shape, so the leads in ``macro_clocks.txt`` need reading after each
change.

Skew and slew
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run D
   * - Register tree skew, tree builder (ps)
     - 15.6
     - 17.8
   * - ``core_clk`` at port registers, SS, about a mean of (ps)
     - 448.6, -4.9 to +11.0
     - 450.7, -8.3 to +11.2
   * - ``core_clk`` at port registers, FF (ps)
     - -10.4 to +12.2
     - -5.5 to +9.8
   * - ``hclk`` at port registers, SS (ps)
     - -1.4 to +1.6
     - -1.9 to +1.5
   * - Largest slew at a register clock pin, SS (ps)
     - 49.8
     - 49.7

``report_clock_skew`` gives 233.1 ps for ``core_clk`` in run D, between
``u_queue3.u_data0`` and one of its port registers, which is the intended
lead. The root buffers' inputs still see 120.7 ps (``core_clk``) and
121.4 ps (``hclk``), since the ports are driven by the ``BUFx2`` that the
constraints give, and 19 upper tree buffers see 60 to 78 ps.

Repair and the rest
-------------------

Setup repair runs at SS and hold repair at FF with a margin of 5 ps, after
the constraints are read again with the tree built. The stage asks for no
repair against crosstalk, and the log shows no such step. The worst ten setup ends of run D are all copies of the entry
gates (-109.4 to -90.6 ps). TNS rose from -2.13 to -14.95 ns because each
copy counts as an end, and 284 enable ends miss in ``cts_gates.txt``. Timed
afresh from the saved databases, the enable ends that miss went from 26 in
run A to 276 in run D, and the other ends from 6 (-0.26 ns) to 80
(-1.96 ns), mostly registers of ``u_arbiter``, ``u_placer`` and
``u_loopback``.

The ``scan_en`` tree keeps its buffers from placement, and the gate copies
add their test enables to its nets near them. In run D it has 2,037 buffers
in 32 levels, with at most 55 loads a net (50 after placement). It is held
constant by case analysis in both modes, so its slew is not timed.

Open
----

- 18 clock gates miss their enable setup by up to 109.4 ps. The cure lies in
  the admission logic or the placement of the held entries, not in the tree.
- TNS is worse than in run A, and 80 register ends miss.
- The root buffers' input slew is 121 ps, over the 60 ps that clock pins get.
- Nothing was routed, and no sign-off check was run on these layouts.
