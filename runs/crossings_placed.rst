Crossings and structure on the placed layout
============================================

We ran the sign-off crossings and structure checks on the layout after
detailed placement. Both read ``$layout/final.def``, which only the ECO stage
writes, and no layout reaches that stage yet. The runs therefore named a
folder in which ``final.def`` is a link to the placed DEF and ``kit/`` holds
the macro timing view:

.. code-block:: sh

   make FLOW_THREADS=4 place build/layout/kit/fakeram_256x128.lib
   signoff run signoff/hopak_hra.toml -j 4 --only crossings -D layout=build/placed_view --out build/signoff/crossings
   signoff run signoff/hopak_hra.toml -j 4 --only structure -D layout=build/placed_view --out build/signoff/structure

Raw core reset past its synchronizer
------------------------------------

The first run listed 2,133 crossings, 1,858 of them ``core_rst_n`` reaching
ordinary ``core_clk`` registers (``u_ahb_regs.cfg_*``, the tracker, the
queues), although the func constraints hold ``test_mode`` at 0. ``hresetn``,
built from the same module, reached only its two synchronizer stages.

Synthesis had built the core instance's bypass choice as one AOI222 with the
consensus term of the choice (inputs named by what drives them)::

   AOI222xp33 _118451_ (.A1(test_mode), .A2(!core_rst_n), .B1(!test_mode),
                        .B2(stages[1].QN), .C1(!core_rst_n), .C2(stages[1].QN))

The term C1 C2 is redundant, but ``test_mode`` does not enter it, so a case
analysis of ``test_mode`` = 0 leaves the pin's arc through C1 live. Every
register reset by ``rst_n`` then had the raw pin in its fan-in. The fabric
instance happened to be built as a NOR2 and an AO21, which the case analysis
does block.

We now build the bypass in ``hra_reset_sync`` from an instantiated
``AO22x1_ASAP7_75t_L`` (``test_mode`` and the pin on one AND, the inverted
``test_mode`` and the last stage on the other), which synthesis keeps. With
``test_mode`` at 0 the pin stops at the cell's A2, and placement only resized
it (``AO22x2_ASAP7_75t_SL``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check, placed layout
     - Before (1a39db2)
     - After (b459614)
   * - Crossings with no entry (func)
     - 2,133
     - 0
   * - ``core_rst_n`` crossings
     - 1,858
     - 2 (its synchronizer)
   * - Crossings listed and verified
     - 0
     - 277
   * - Unread inputs not listed
     - 26
     - 0

::

   PASS  crossings    9 of 9 items passed, 155 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/core_rst_n
   PASS  structure    7 of 7 items passed, 51 s
           note: unread inputs that are listed: 26

A synchroniser entry for the configuration word, which has one stage, fails
as it should::

   fail synchroniser/u_ahb_regs.config_hold: u_ahb_regs.config_hold[0] to u_ahb_regs.config_word[0]:
   stage 1 of 2 (u_ahb_regs.config_word[0]) must feed one flip-flop of its own clock and nothing else

The bench, the design check, the reset state check and equivalence of the
placed netlist pass with the new cell.

Placed timing
-------------

The reset paths have positive slack in every build below (about +100 ps from
the last synchronizer stage, +83 ps on the 680 ps bound from ``core_rst_n``).
The placed setup slack still moved a long way, on paths away from the reset:

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesis estimate
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Worst path
   * - Consensus AOI222 (1a39db2)
     - -149 ps
     - -36.9
     - -0.08
     - ``u_queue0.hp_count`` to ``u_placer.room``
   * - Kit AO22, LVT (d90155a)
     - -199 ps
     - -120.0
     - -2.36
     - ``u_queue0.g_head[0].desc`` to ``u_arbiter.eligible[0]``
   * - Kit AO22, RVT (trial, not kept)
     - -483 ps
     - -169.9
     - -7.99
     - ``u_placer.room`` to ``u_placer.tail``

The two AO22 builds differ in the threshold voltage of one cell off the
critical paths, yet their placed WNS differs by 50 ps. Synthesis reports that
the clock is out of reach and that its netlist then shifts with small changes,
so these figures show how far the netlist moves, not a cost of the bypass. The
timing closure work must take the new netlist as its start.

Not checked
-----------

- The checks ran on the placed DEF. The clock tree, routing and ECO stages
  still have to write ``final.def``, and both checks must be repeated on it.
- The shift mode is not searched by the crossings check, so the entry for the
  bypassed resets in shift is taken on its reason alone.
