Thirteenth layout: release 1.7
==============================

Release 1.7 mends a lost cycle on ``mo_`` with short packets. With eight
flows of packets of 1 to 128 bytes at both inputs and half of ``mo_``
recirculated, the merged output of release 1.6 lost one cycle in 4,000 now
and then. In the instance that was traced, the heads of all four queues lay
in bank 1, so the reader read bank 1 in four cycles in a row, and three
hairpin segments were pushed to bank 1 in the same cycles:

.. code-block:: text

   3916  read  queue 3 slot 242 (bank 1)   hairpin push to bank 1, kept in an entry
   3917  read  queue 0 slot 254 (bank 1)   hairpin push to bank 1, both entries in use
   3918  read  queue 1 slot 250 (bank 1)   no drain
   3919  no read: third hairpin push to bank 1 raises busy, can_issue 0
   3920  read  queue 2 slot 246 (bank 1)
   3923  mo_ carries no segment

A bank drains its write entries only in a cycle without a read, a hairpin
push never waits, and with both hairpin entries in use a push closed the bank
to the reader. The RTL of release 1.4 missed at the same rate, so the cause
is older than release 1.5.

The mend
--------

Each bank keeps four hairpin entries instead of two (c200501, ``HP_ENTRIES``
in ``hra_queue``). A queue's slots in one bank lie four apart and both the
reader and a hairpin packet take a queue's slots in order, so a run of reads
on one bank holds at most four reads and four pushes, and four entries hold
them (Hopak-HRA plan, section Striped buffer). The busy flag stays as the
guard of the entries. Synthesis gives 123,416 cells and 44,687 flops, against
113,919 and 40,511 for release 1.6.

Two tests fail on the RTL of release 1.6 (e6a9ebb) and pass on c200501:

- ``make unit-queue``, a new unit bench of one bank: four reads in a row
  beside four hairpin pushes. On e6a9ebb the bank closes to the third read,
  the queue's assertions ``no_read_into_busy_bank`` and
  ``hairpin_entries_bounded`` fail and the read data is lost.
- ``banks``, a new run of the top-level bench: reset settings, eight flows,
  packets of 1 to 128 bytes at both inputs, half of ``mo_`` recirculated,
  and a segment on ``mo_`` in every cycle of a 4,000-cycle window after
  2,000 cycles. Its Verilator build from a random start lost a cycle at
  ``+seed=633`` on e6a9ebb, which is a case of ``make bench-verilator``.

Layout
------

The layout is a new run of the whole flow at the flow of release 1.6
(3661a18), not an ECO on release 1.6's routed database, so no ECO script or
metal patch was written for the mend. Both runs below are ``make final`` at
eight threads on this machine. Release 1.6 was built again from e6a9ebb for
the comparison, and it repeated its recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.6 (e6a9ebb)
     - Release 1.7 (c200501)
   * - Placed, utilization of the L
     - 66.8%, setup +18.2 ps
     - 69.6%, setup +15.2 ps
   * - After the clock tree
     - 0.0 ps, hold +5.2 ps
     - -70.7 ps, hold +5.4 ps
   * - Global route after repair
     - 639 edges over, -126.1 ps
     - 842 edges over, -53.9 ps
   * - After detailed routing
     - -81.2 ps, hold +6.8 ps, no router violation
     - +1.7 ps, hold +5.2 ps, no router violation
   * - After the ECO stage
     - +2.8 ps, hold +6.8 ps, no router violation
     - +4.1 ps, hold +5.3 ps, no router violation
   * - Cell area after the ECO stage
     - 52,957 um2
     - 55,627 um2

The worst ends after the clock tree are the data inputs of queue 3's
descriptor macro (``u_queue3.desc_port_data[113]`` to ``u_queue3.u_desc``),
which repair clears by detailed routing. The elbow cut below the notch
carries 2,218 nets on 3,066 free tracks (72%, ``make cut-tracks``).
``signoff run --only slack,electrical`` on this layout passed both checks
with setup +2.3 ps at func/SS and hold +5.2 ps at FF.

``make check-clocks`` passes in both modes. The clock pins and the roots'
inputs read 19.8 to 20.1 ps at SS, 13.9 to 14.1 ps at TT and 10.9 to 11.0 ps
at FF. The worst pin reads 58.8 ps at SS (39.4 ps at TT) at
``u_queue1.u_desc.u_macro_clock_driver/Y``, and 31.6 ps at FF at
``clkbuf_4_2_0_core_clk/A``.

The four more hairpin entries add 2.3 points of the L to the netlist, which
fills 67.7% of the frozen outline with its scan flops, taps and macros. The
floorplan check's listed miss is now 69.6% placed (d63d8ce). The LEF
abstract built from this layout equals the committed one.

Whole sign-off run
------------------

One whole ``make signoff SIGNOFF_RECORD=1`` ran in the working tree at
9ed4e32 on this layout (not from a clean clone), and ended:

.. code-block:: text

   fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL hopak_hra (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, levels, faults, record

The run list of sign-off's bench held ``banks`` as a 13th run (c200501),
and the sign-off command allows 12. Every other check passed: setup
+2.3 ps at func/SS, hold +5.2 ps at FF, power 134.06 mW, merged output 1.0,
recirculated share 0.5312, uncontended hairpin latency 11 cycles, static
drop 1.38% on VDD and 2.20% on VSS, ``core_clk`` port registers within
21.1 ps of their mean at SS, clock pin slew 36.6 ps at TT. b0f64d2 takes
``banks`` off that list (it stays a run and two cases of ``make bench``),
and ``signoff run --only lock,design,bench,mutants,coverage`` at b0f64d2
passed all five: coverage 99.67% of lines and 99.36% of branches, mutants
28 of 30 and 16 of 20. No whole run followed that change, so release 1.7
has no whole SIGNOFF PASS, and release 1.6 stays the signed-off release.
The run's own checks are listed in runs/signoff_thirteenth_excerpt.txt.

While the run went on, a ``make check-flow`` given ``FLOW_THREADS=4`` took
its stages as changed and ran stages 2_1 to 3_3 again at four threads
before it was stopped. Those stages were run again at eight threads, and
the tree stage's database came out byte for byte as before (sha256
6cd14ce5...), so the later stages and the final layout that the sign-off
run read are the ones recorded here.

The mutant survivors of the function checks at b0f64d2 are 10
(``config_ack_sync`` stuck at 1) and 21 (the held-entry side of
``forward_drained`` inverted) of the whole draw, and 99, 102, 104 and 105
of the control draw. Survivor 21 is the kind of the earlier survivor 19: no
run makes a read forward from a held entry while the other one drains. No
new case was written for them in this release.
