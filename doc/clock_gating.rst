Clock gating
============

The RTL has 98 clock gates, each an instance of ``hra_clock_gate`` (one
``ICGx1`` whose ``test_enable`` is ``scan_en``, so that scan shift opens it).
The clock tree stage copies every gate once for each cluster of at most 16 of
its registers, so the routed netlist holds 4,220 copies (``u_icg`` and
``u_icg_copyN``), on average one for 8.4 flops. These notes measure how well
the gates and the ungated registers use the core clock in the sustained
workload run, and list the registers where a new gate saves power. Nothing in
the RTL was changed.

Every figure comes from the release 1.1 sign-off run (the whole
``make signoff`` from a clean clone of 2eb1812, sixth layout) at TT: 134.4 mW
in the workload run, of which 74.4 mW is in cells. The load conditions come
from the same workload run repeated at RTL with a probe, on the RTL of that
run. The line numbers in the load conditions are those of the present RTL,
where only the overflow tags load in one more case (an emptied entry's tags
return to 0), which the workload run never reaches.

Where the clock power goes
--------------------------

* The core clock tree: 1,670 buffers, 22.6 mW, for 8,114 sinks (3,874
  ungated flops, 4,220 gate copies and the 20 macros). The macros' own clock
  feeds add 1.1 mW.
* The gate copies: 7.3 mW. Each copy is a sink of the full-rate tree, whatever
  its gate passes.
* The flops: 24.2 mW. The 35,629 flops behind gates take 16.8 mW. The 3,874
  flops on the ungated core clock take 7.2 mW, although most of them load a
  new value in under 5% of cycles.

A flop clocked every cycle with a quiet output costs 1.84 uW, and its share
of the tree's leaf nets (pin and wire, switching power of the last buffer
level) is 1.25 uW more. A flop behind a gate that passes a fraction ``s`` of
cycles costs ``s`` times both.

How the tables are made
-----------------------

``runs/gating_table.py`` reads the sign-off run's activity, its per-instance
power table and the routed netlist. It follows the clock pin of every flop
and gate copy back through the tree's buffers to a gate copy or a clock port,
so each flop is counted under the gate that clocks it, or under ``core_clk``
or ``hclk`` when it is ungated.

* **ENA duty** is the share of time that the enable is high. The latch takes
  the enable while the clock is low, so what counts is the share of cycles
  in which the copy passes an edge: its ``GCLK`` transitions divided by those
  of ``core_clk``. In this zero-delay activity run the enable settles right
  after the edge, and the two agree within 0.0001 for every gate.
* For an ungated register the busiest bit's output toggles per cycle are a
  lower bound of its load share. The exact share comes from
  ``runs/gating_probe.sv``, which is bound into the bench from outside (the
  testbench and reference model are unchanged) and counts, cycle by cycle,
  each candidate's load condition and its proposed enable.
* The probe runs the bench at RTL in Verilator with the seed and arguments
  of sign-off's activity run, which simulates the routed netlist, and both
  count the same 6,046 core cycles. The three existing
  enables that it also counts (``hp_sop`` 0.0220, ``held_sop`` 0.0832,
  ``issue`` 0.9019) match the cycles passed by the gates that use them to
  0.0001.
* The saving of a new gate over ``N`` flops, with an enable share ``s`` and
  ``C`` copies at the existing 8.4 flops per copy, is
  ``N * 1.84 uW * (1 - s) + (N - C - N * s) * 1.25 uW - C * 0.83 uW``:
  the flops' clock pins, plus the leaf nets that leave the full-rate tree
  (less those that still switch behind the gate), less the copies' own
  internal power.

Existing gates
--------------

The table below sorts the gates by the power of their flops and copies. The
ten most costly are these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Cycles passed
     - Flops
     - Copies
     - Flops and copies (mW)
   * - u_egress.u_output_gate
     - 0.902
     - 685
     - 69
     - 2.294
   * - u_egress.u_elbow_data_gate
     - 0.902
     - 512
     - 57
     - 2.089
   * - u_loopback.u_first_gate
     - 0.475
     - 567
     - 72
     - 1.266
   * - u_hp_ingress.u_input_gate
     - 0.475
     - 675
     - 77
     - 1.213
   * - u_hp_ingress.u_key_gate
     - 0.475
     - 649
     - 81
     - 1.173
   * - u_loopback.u_second_gate
     - 0.475
     - 618
     - 64
     - 1.157
   * - u_nt_ingress.u_key_gate
     - 0.427
     - 627
     - 94
     - 1.128
   * - u_nt_ingress.g_slot[1].u_slot_gate
     - 0.265
     - 673
     - 75
     - 0.717
   * - u_write_port.g_arm[0].u_arm_gate
     - 0.238
     - 520
     - 46
     - 0.658
   * - u_write_port.g_arm[1].u_arm_gate
     - 0.238
     - 520
     - 68
     - 0.645

* The six gates on the output path (egress output, elbow and elbow data, the
  three arbiter lanes) pass 0.902 of cycles, because the merged output is
  saturated, and they save little. Taking them out is about neutral: their
  193 copies (0.48 mW of internal power) and their tree sinks would go, but
  the 1,640 flops would join the tree's leaf nets at full rate and need leaf
  buffers of their own. We leave them.
* The hairpin path's gates pass 0.475 of cycles, the share of cycles with a
  hairpin segment at the input. Their enables are the valid bits of the
  pipeline, and their registers load on every valid segment.
* 75 gates pass under 10% of cycles. Their 24,371 flops take 4.2 mW, while
  their 3,012 copies take 3.0 mW and 3.8 mW more of leaf nets. For these
  gates the copies cost more than what is left of the flops. One copy per 32
  flops instead of per cluster of 16 would save about 5.0 mW, at the price
  of a longer gate lead: the tree builder read 84.2 ps at clusters of 32
  against 52.7 ps at 16 (Clock tree run record, runs B and D). That is a
  flow setting, which these notes leave to the flow's owner.
* The five egress skid gates never pass in this run, because ``mo_tready``
  stays high. Their flops only leak.

Candidates for new gates
------------------------

Of the 3,874 ungated core flops, 2,755 in 12 groups load seldom enough to
gate, and so do 246 status flops on ``hclk``. A new gate is an instance of
``hra_clock_gate`` with ``test_enable`` on ``scan_en``, as in the RTL today.
Where a register array loads by entry (``hash_q``), the gate sits in the
entry loop, as the queue and bypass entries do now. The estimated saving of
all 13 is 7.5 mW of the 134.4 mW, and the ten largest give 7.1 mW (each
share below is of the cycles in the workload run):

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Now (mW)
     - Saving (mW)
     - Load condition (RTL)
     - Proposed enable
   * - u_tracker.hash_q
     - 1,024
     - 1.868
     - 2.85
     - ``a_valid & offer_onehot[e]`` (hra_tracker.sv:353), 0.022
     - the same, a gate per entry
   * - u_tracker.tag_out_q
     - 352
     - 0.667
     - 0.97
     - a release of the entry (hra_tracker.sv:294, 339), 0.0025
     - ``~rst_n | r_valid``, 0.025
   * - u_tracker.tag_in_q
     - 352
     - 0.646
     - 0.85
     - a join through the hash compare, the pending entry or the clear after
       a free (hra_tracker.sv:297-308, 338), 0.043
     - ``~rst_n | a_valid | b_valid | pending_q | release_table_q``, 0.144
   * - u_ahb_regs.status_hold
     - 246
     - 0.436
     - 0.67
     - ``status_load`` (hra_ahb_regs.sv:338), 0.045
     - the same
   * - u_queueN.waiting_slot
     - 144
     - 0.262
     - 0.41
     - ``in_held & ~waiting_both`` (hra_queue.sv:419), 0.0002
     - the same, a gate per queue
   * - u_nt_ingress.packet_user, packet_last_keep, packet_segments
     - 166
     - 0.286
     - 0.38
     - ``head_first`` (hra_nt_ingress.sv:246), 0.184
     - the same
   * - u_queueN.read_pointer, write_pointer, written_pointer
     - 108
     - 0.196
     - 0.30
     - reset, ``clear`` or a ring move (hra_queue.sv:465-474), 0.015
     - the same, a gate per queue
   * - u_arbiter.reader_user, reader_tag, reader_recirculated
     - 108
     - 0.187
     - 0.25
     - ``grant`` (hra_arbiter.sv:411), 0.067
     - ``~active | final_segment``, 0.165
   * - u_tracker.overflow_in_q, overflow_out_q
     - 88
     - 0.171
     - 0.25
     - a join of the bucket, a release of its overflow entry, or the cycle
       after a release that empties it (hra_tracker.sv:366, 384-388), 0 in
       this run
     - ``~rst_n | (|overflow_a_join_q) | (|overflow_b_join_q) |
       (|overflow_clear_q) | r_valid``, 0.025
   * - u_hp_ingress.packet_last_keep, packet_segments
     - 70
     - 0.119
     - 0.20
     - ``in_valid & in_sop`` (hra_hp_ingress.sv:113), 0.022
     - ``sop_valid``

The saving can exceed a group's own power, because it includes the leaf nets,
which the power table charges to the tree's buffers.

* **Existing enables.** ``a_valid`` is ``hp_place``, the enable of
  ``u_placer.u_hp_desc_gate``, and ``b_valid`` is ``nt_key_sop``, that of
  ``u_placer.u_held_desc_gate``. The ingress and loopback gates' own enables
  (``in_valid``, 0.475) would also cover their packet registers, but the SOP
  condition passes 0.022. The other proposed enables are existing signals or
  an OR of a few of them.
* **Wider enables.** The exact conditions of ``tag_in_q`` (the 32-bit hash
  compare of both searches), of the reader registers (``grant``) and of
  ``flight_index`` (``pick_queue``) sit at the end of the tracker's and the
  arbiter's longest paths. Each gets a wider enable built from flops instead.
  In all 12 bench runs at seed 1 (workload, heavy, latency, order, full,
  overflow, credit, resets, reset_min, ahb, bist, errors) the probe counted
  no cycle in which ``tag_in_q``, ``tag_out_q``, the overflow tags, the
  reader registers or ``flight_index`` loaded outside the proposed enable.
  The overflow run moved the overflow tags in 855 cycles. On the present
  RTL the overflow tags also load in the cycle after a release empties
  their entry, so their enable includes ``overflow_clear_q``. Without that
  term the probe counted 4 such loads in the overflow run (simulator, seed
  1), and with it none in any of the 14 runs at seed 1.
* **Reset.** ``tag_in_q``, ``tag_out_q``, the overflow tags and the queue
  pointers have a synchronous reset, so their enable includes ``~rst_n``.
* **Timing.** The enable must reach the latch before the gate's clock edge,
  which leads the registers' edge by 30 to 50 ps (52.7 ps by the tree
  builder at clusters of 16). With the 20 ps uncertainty that leaves about
  600 ps at SS from the launching flop, less the latch's setup. Most
  proposed enables are one to three gate levels from flops, so the risk is
  in wire and fanout. ``a_valid`` reaches the 32 ``hash_q`` gates and their
  copies across the table, and ``r_valid`` (``leave``) comes from the
  egress. The queue pointers' enable is the deepest, because ``ring_read``
  and ``ring_bypass`` compare 9-bit pointers. If it misses,
  ``~rst_n | clear | in_valid | (pending_count != 0) | ring_ready`` covers
  it with one compare, at a share that was not counted.

Registers not proposed:

* ``u_nt_ingress.popped_keep`` (64 flops, 0.118 mW) loads every cycle and
  changes in 0.126 of cycles. A load condition would change the value it
  holds between pops, which is a change of logic rather than a gate.
* In ``u_placer.room``, the arbiter's credit and promise counters and
  ``reader_slot`` the busiest bit toggles in a quarter of cycles or more.
* The remaining groups have fewer than 40 flops each.

What was not checked
--------------------

* The savings are estimates. No synthesis, layout or power run was made with
  the new gates. The tree term counts only the switching of the leaf nets,
  and the leaf buffers' internal power (about 0.9 uW a sink) would add to it if
  the tree builder drops buffers in step with the sinks.
* The copies are taken at the existing 8.4 flops per copy, and the per-entry
  ``hash_q`` gates at the table-wide share of ``a_valid``.
* The queue pointers' share was counted in ``u_queue0`` alone.
* The wider enables are covered by simulation, not by a proof. An
  equivalence run with the new gates is still needed.
* All figures are from one workload run at TT. The timing risk is judged from
  the RTL, not from a timing run.

Tables
------

``make gating-table GATING_BUILD=DIR`` builds the bench with the probe,
repeats the workload run and writes the tables below from the sign-off run
in the build folder ``DIR`` (by default ``build``). The generator exits with
1 on a missing input, on a line that it cannot parse, and on a probe count
of a load outside its proposed enable.

.. include:: clock_gating_tables.inc
