Fifth layout: routing from M2, the sign-off reading, last ends
==============================================================

The fourth layout (RTL of 2f431ea, flow of cd8580e) went through a whole
sign-off run with ``--record`` at 443701a: SIGNOFF OPEN, 27 checks passed,
open only slack (hold -0.95 ps at FF on the hairpin input ``hp_tdata[86]``)
and DRC (four V0.M1.AUX.3 markers where the router's M1 wires met cell pins).
Two probes on copies of it had shown a cure for each (runs/fourth_layout.rst),
but the flow's own extraction read setup 4 to 6 ps worse than sign-off, so CI's
flow check, which holds negative slack to signoff/pending, could not pass
without a slack row. This round finds the cause of that difference, puts both
cures into the flow, and closes the last ends on a reading that agrees with
sign-off. The RTL is unchanged (2f431ea, 105,372 cells). The stages up to the
global route ran again, since the stage loader changed, and gave the fourth
layout's results (the global route after repair reads -40.7 ps as before).
Every run below is at eight threads.

The flow's reading against sign-off's
--------------------------------------

On the routing probe of the fourth layout (routed from M2, hold repair after
the ECO), the flow read setup -9.8 ps and sign-off -2.5 ps. The same database
was timed by the layout tool with the same constraints and libraries at both
corners, changing one input at a time:

.. list-table::
   :header-rows: 1

   * - Parasitics read by the timer
     - Worst setup (ps)
     - ``promised_over_depth[10]`` (ps)
     - ``hp_tdata[27]`` input (ps)
   * - the layout tool's extraction, as in the flow
     - -9.8
     - -6.4
     - -9.8
   * - the same with the kit's cut resistances, or with
       ``define_process_corner``
     - -9.8
     - -6.4
     - -9.8
   * - the same with ``-cc_model 10``, ``-context_depth 5``,
       ``-coupling_threshold 0.1``, ``-max_res 50``
     - -9.8
     - -6.4
     - -9.8
   * - the layout tool's older extraction engines (three versions)
     - -7.6
     - -6.0
     - -7.6
   * - sign-off's own SPEF of the same DEF
     - -2.4
     - -1.9
     - -2.4
   * - sign-off's timing run (one corner loaded)
     - -2.5
     - passes
     - -2.5

The difference lies in the extraction alone: sign-off's SPEF, read by the
flow's timer with both corners loaded, gave within 0.2 ps of sign-off's own
setup figures and within 1 ps of its hold figures. The layout tool's SPEF
held 434.7 pF of net capacitance in all against 399.5 pF (9% more), and put
the capture clock of ``promised_over_depth[10]`` 6.2 ps earlier. The flow
therefore writes the routed layout as DEF and has the open extractor
(OpenROAD, as sign-off uses it, with the kit's rules and cut resistances)
write the SPEF that the ECO stage's reading, its threshold voltage swaps and
the flow checks time on (flow/extract.tcl, ``read_extracted``; the tool
details are in tools/README.rst, Extraction). The layout tool's routed
repair still times on its own extraction, with its 5 ps setup margin.

The fifth layout
----------------

Built by ``make final`` at 6606efd (flow), RTL of 2f431ea. Changes against
the fourth layout:

- the router routes signals from M2 up (``-bottom_routing_layer M2`` in the
  detailed route, the ECO's router calls and the routed repair);
- the ECO stage reads slack on the open extractor's SPEF;
- after the routed repair, setup and hold left under 1.0 and 1.5 ps on that
  reading are repaired with an incremental route (sizing for setup, delay
  cells for hold), before the threshold voltage swaps, whose targets drop
  from 2 and 6 ps to 1 and 1 ps;
- a last step gives one clock buffer of useful skew to a register whose
  failing setup path is all SLVT already, where every path that it launches
  keeps over 30 ps of setup and its data input over 30 ps of hold (port
  registers are left alone).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, TNS, hold (flow, SS and FF)
     - Other
   * - Global route, after repair
     - -40.7 ps, -0.27 ns, +1.2 ps
     - the fourth layout's database (same inputs and results)
   * - Detailed route, extracted by the open extractor
     - -36.7 ps, -2.90 ns, +2.4 ps
     - 0 router violations, 200 s (fourth layout, from M1: 7 min); no pin
       over a slew or load limit
   * - ECO, routed repair (layout tool's reading)
     - -17.9 ps on 17 ends by its own extraction; -13.0 ps on the open
       extractor's
     - 0 router violations
   * - ECO, repair on the sign-off reading
     - -12.4 ps, hold +1.9 ps
     - 2 cells resized for setup, 597 delay cells for hold (15 ends under
       1.5 ps); 0 router violations
   * - ECO, threshold voltage swaps
     - -1.7 ps (one end), hold +1.9 ps
     - 38 swaps (34 capture registers RVT to LVT or LVT to SLVT, 4 hold
       buffers RVT to LVT)
   * - ECO, useful skew
     - +1.1 ps, 0, +1.9 ps
     - one BUFx2 SLVT before ``u_arbiter.promised_over_depth[10]``'s clock
       pin (its launched paths +221.7 ps, its hold +71.0 ps); the end went
       from -1.7 to +11.7 ps; 0 router violations, no pin over a limit;
       52,068 um2 of cells

The ECO stage took 459 s. The flow checks on the ECO stage (``make
check-flow``, d205079) read setup +1.1 ps and hold +1.9 ps in func and
+463.2 and +1.9 ps in shift, with every layout item passing, and their
failing cases still fail.

Sign-off's slack and electrical checks before the useful skew
--------------------------------------------------------------

``signoff run --only slack,electrical --out build/signoff/fifth_timing`` on
the layout after the threshold voltage swaps (flow of c51bfde, before the
useful skew step): electrical passes every item at SS, TT and FF; slack
misses one item, setup -0.49 ps at func/SS on
``u_arbiter.promised_over_depth[10]`` (flow: -1.7 ps), with hold +1.85 ps
(flow: +1.9 ps). The two readings now agree within about 1 ps, against 6 to
7 ps with the layout tool's extraction.

Whole sign-off run
------------------

The fifth layout's own figures were closed (setup +1.1 ps and hold +1.9 ps
in the flow, no router violation, no limit missed), so with the slack and DRC
rows removed from signoff/pending (bc187a8) it went through one whole run by
``make signoff SIGNOFF_RECORD=1`` at bc187a8, which runs ``signoff run
signoff/hopak_hra.toml -j 4 --record --out build/signoff/full`` and then the
project's own checks with their failing cases. The sign-off run took 1 h 37
min (5,824 s to its last check) beside CI's run from a clean clone;
``--record`` rewrote runs/signoff.csv. The verdict lines and figures are in
runs/signoff_fifth_excerpt.txt; its last line::

    SIGNOFF PASS hopak_hra: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the run:

- slack: 45 of 45 items; worst setup +1.36 ps (func/SS), worst hold +1.85 ps
  (FF), about 166,000 timed endpoints;
- electrical: no pin over a slew, capacitance or fanout limit at SS, TT or FF;
- DRC: no marker of any judged rule in the 214 windows of the deck (the four
  V0.M1.AUX.3 markers of the fourth layout are gone); routing and LVS pass;
- clocks: port registers of ``core_clk`` within 24.4 ps of the mean at SS
  (limit 34), clock pin slew at most 42.2 ps at TT (limit 60), mean arrival
  360.7 ps at SS;
- IR: VDD 1.92% (13.4 mV at ``clkbuf_0_core_clk``), VSS 1.84% against 2.4%;
  at 1.25 times peak power 2.39% and 2.30% (doc/ir_map_fifth_layout.png);
- power 130.3 mW in the workload run at TT; 23,853 um2 of cells; 2.17 m of
  wire, none on M1;
- lines 99.64%, branches 99.31%; mutants 27 of 30 and 16 of 20; gatesim 24
  of 24; bench 16 of 16.

The own checks that ``make signoff`` runs after it all passed, and each
caught its failing case: 16 scan chains shift 37,955 flops; all 8 control
outputs known after reset; memory BIST over AHB-Lite passes and catches 20
of 20 stuck bits; SLVT 24.96% (limit 32%); the L at 68.80% (not judged at
the final stage); the floorplan, clock and IR map checks pass. The last
line of the log: ``make signoff: SIGNOFF PASS and every own check passed``.

Rebuilt from a clean clone
--------------------------

CI's ``.ci/run`` ran from a clean clone at d205079 with an empty home folder
and passed in 1,517 s (``make test`` exit 0), beside the whole sign-off run.
Its ECO stage wrote the same ``final.def`` as the build that sign-off judged
(equal SHA-256), and its flow checks read setup +1.1 ps and hold +1.9 ps on
the ECO stage in func. The routed netlist of the ECO stage was proved equal
to the RTL through the placed one (24 s and 17 s).

Whole run from the clean clone
------------------------------

In the same clone, brought to 10825e2 (which adds the records and the
hand-off extraction, and changes no stage's inputs, so no stage ran again),
``make signoff`` without ``SIGNOFF_RECORD`` ran the whole sign-off run
comparing with the recorded runs/signoff.csv, then the own checks, with an
empty home folder, in 106 min: SIGNOFF PASS, 29 checks passed, the record
check 18 of 18 items (every figure within 2% of the record), and ``make
signoff: SIGNOFF PASS and every own check passed``. Its lock check is not
applicable there, because the clone has no locked limits beside it; it passed
in the run at bc187a8. Excerpt: runs/signoff_fifth_clean_excerpt.txt.

What stays open
---------------

- The workload run falls below 1.0 merged segments per cycle at about 6% of
  simulator seeds (seed 8: 0.9992) with the 8-entry bypass FIFO; it reads
  1.0 at the sign-off seed. This listed miss is unchanged by this round.

- The layout tool's own extraction still serves its routed repair and reads
  about 9% more capacitance than sign-off's extractor; the flow's closure
  figures no longer depend on it.
- The useful skew step and the repair on the sign-off reading are judged on
  this one layout; they have no failing case of their own beyond the flow
  check's slack items, which fail on a negative slack.
