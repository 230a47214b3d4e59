Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - First synthesis, TRACKER_ENTRIES 128 / 64 / 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,953 / 45,214 / 43,657
     - b44127e
   * - First placement (first_placement.rst)
     - detailed placement
     - -45.0
     - -0.55
     - not run
     - not run
     - not run
     - 74,103 core
     - e180616
   * - Placement after the forwarding fix
     - detailed placement
     - -59.7
     - -0.32
     - not run
     - not run
     - not run
     - 74,103 core
     - 271a9d5
   * - First full pass, run 3 (first_full_pass.rst)
     - global route, failed
     - -160.1
     - -12.5
     - +1.3 ps
     - 383,127 tracks
     - not run
     - 48,432 cells
     - 271a9d5
   * - First full pass, run 4, macro registers fenced
     - global route, failed
     - -162.7
     - -5.2
     - +4.1 ps
     - 529,775 tracks
     - not run
     - 50,336 cells
     - 271a9d5
   * - Placement before the crossings fix (crossings_placed.rst)
     - detailed placement
     - -36.9
     - -0.08
     - not run
     - not run
     - not run
     - 43,631 synthesized
     - 1a39db2
   * - Crossings fix, kit AO22 bypass (crossings_placed.rst)
     - detailed placement
     - -120.0
     - -2.36
     - not run
     - not run
     - not run
     - 43,575 synthesized
     - d90155a
   * - Placed timing fixes (placed_timing_fixes.rst)
     - detailed placement
     - +8.8
     - 0.0
     - not run
     - not run
     - not run
     - 48,465 placed
     - 337c341
   * - Clock tree, run A, the stage as it stood (clock_tree.rst)
     - clock tree
     - -113.3
     - -2.13
     - +6.7 ps
     - not run
     - not run
     - 50,747
     - 1a39db2
   * - Clock tree, run D, gate copies beside their registers
     - clock tree
     - -109.4
     - -14.95
     - +5.8 ps
     - not run
     - not run
     - 50,838
     - 86dbd5e
   * - Slot gate change, placed and clock tree (placed_timing_fixes.rst)
     - clock tree
     - +2.3 placed, -99.6 after the tree
     - 0.0, -0.89
     - +5.8 ps
     - not run
     - not run
     - 48,428 placed
     - 6ee35c4
   * - Elbow trials, regions and buses by arm (elbow_routing.rst)
     - detailed placement and global route probes
     - -36.9 to -431.7
     - 
     - not run
     - 12 to 29% of the die over, down to no gcell short
     - not run
     - 
     - 1a39db2 to cbaedd6
   * - First routed pass (elbow_routing.rst)
     - detailed route, stopped at iteration 8
     - -347.5 at global route (ideal clocks)
     - -236.2
     - +9.6 ps
     - no gcell short of tracks
     - 286 router violations when stopped
     - 51,115
     - 895e0d0
   * - Frozen RTL, routed (elbow_routing.rst, signoff_first.rst)
     - ECO, GDS, sign-off as far as DRC
     - -150.3 (sign-off, func/SS)
     - -135.2 (sign-off)
     - -0.98 ps at SS
     - no gcell short of tracks
     - 3 shorts, 3 corner spacings
     - 51,511
     - 2a86996

   * - Synthesis settings, runs A to F (synthesis_estimate.rst)
     - detailed placement
     - -192.3 to -21.0
     - -124.2 to -0.27
     - not run
     - not run
     - not run
     - 104,248 cells synthesized (run F)
     - c63d727
   * - Clock gate lead at placement, run I (synthesis_estimate.rst)
     - detailed placement
     - +17.5
     - 0.0
     - not run
     - not run
     - not run
     - 48,791 placed
     - d111612
   * - Complete whole sign-off run of the first layout (signoff_first.rst)
     - sign-off, every check
     - -150.3 (sign-off, func/SS)
     - -135.2 (sign-off)
     - -0.98 ps at SS
     - no gcell short of tracks
     - 23 V6 and 3 V0 markers, 3 shorts, 3 corner spacings
     - 51,511
     - 2a86996 (checked from c63d727)
   * - Second routed layout (routed_second.rst)
     - ECO, GDS
     - -230.6 (flow, extracted)
     - -44.2
     - +7.7 ps
     - 3.8% of the die over 100%
     - 168 router violations
     - 51,793
     - c23c7b7
   * - Second layout, sign-off slack, electrical, IR and clocks run alone (ir_grid.rst)
     - sign-off, four checks
     - -220.5 (sign-off, func/SS), 650 endpoints
     - -40.6 (sign-off)
     - met
     - 
     - 
     - IR VDD 1.25%, VSS 1.45%
     - c23c7b7
   * - Third layout, attempt A, frozen RTL (third_layout.rst)
     - global route
     - -242.2 (after repair)
     - -44.8
     - -13.8 ps
     - 15,948 gcell tracks over (27,326 before)
     - not run
     - 
     - 5863a52
   * - Third layout, 12-entry bypass FIFO, runs E to I (third_layout.rst)
     - global route, stopped or far off
     - -281 to -440
     - -75 to -85
     - 
     - 21,835 to 31,752 before repair
     - not run
     - 110,970 cells
     - 03dcde8 and flow trials
   * - Third layout, runs J, 2 and 3 (third_layout.rst)
     - ECO
     - -339.1 / -168.7 / -191.2 (flow, extracted)
     - -15.9 / -18.5 / -17.3
     - +3.5 to +7.5 ps
     - 12,118 to 18,311 before repair
     - 221 / 254 / 7 router violations
     - 
     - frozen RTL; 2f431ea
   * - Third layout (third_layout.rst)
     - ECO, GDS, sign-off checks run singly
     - -165.4 (flow); -159.2 (sign-off, func/SS), 281 endpoints
     - -10.4 (flow); -7.9 (sign-off)
     - met
     - 17,345 before repair
     - 0 router violations; sign-off routing and LVS pass
     - 68.70% of the L
     - 2f431ea RTL, 96c949d flow
   * - Fourth layout, probes S and R, SLVT tree (fourth_layout.rst)
     - global route; R to ECO
     - -349.5 (S, after repair); -86.6 (R, routed)
     - -27.7; -5.1
     - -16.1 ps; +5.9 ps
     - 15,989 (S); 108 with halved reserves (R)
     - R: 1 router violation
     - 
     - flow trials on 96c949d
   * - Fourth layout, run L (fourth_layout.rst)
     - ECO, sign-off slack and electrical
     - -87.7 (flow); -82.2 (sign-off), 50 endpoints
     - -1.5 (flow); -0.64 (sign-off)
     - met
     - 65
     - 0 router violations; 154 slew pins at SS (sign-off)
     - 
     - 7f7c1e6 flow
   * - Fourth layout, run B, bank 2 strip at 35% (fourth_layout.rst)
     - ECO, sign-off slack and electrical
     - -35.3 (flow); -29.3 (sign-off), 71 endpoints; -15.5 with routed repair
     - -1.6 (flow); -1.2 (sign-off)
     - met
     - 748; 4.5% of the die over what the router fills
     - 0 router violations; 143 slew pins at SS (sign-off, scan enable)
     - 
     - 0a96c30 flow
   * - Fourth layout (fourth_layout.rst)
     - ECO with routed repair and threshold voltage swaps, GDS, whole sign-off
       run with --record: SIGNOFF OPEN, 27 passed
     - +1.4 (sign-off, func/SS); -4.2 (flow)
     - 0 (sign-off); -0.004 (flow)
     - -0.95 ps at FF on 1 end (sign-off, open); +3.1 ps (flow)
     - 795
     - 4 markers of V0.M1.AUX.3 (open); 0 router violations
     - 68.76% of the L; 23,820 um2 of cells
     - 2f431ea RTL, cd8580e flow, run at 443701a
   * - Fourth layout, routing from M2 with hold repair after the ECO (probe, fourth_layout.rst)
     - ECO on a copy, sign-off slack, electrical, DRC, routing, LVS
     - -2.5 (sign-off, 2 hairpin inputs); -8.9 (flow)
     - -0.004 (sign-off)
     - met (sign-off); +4.2 ps (flow)
     - 
     - DRC clean in the judged windows; 0 router violations
     - 1,240 delay cells more
     - not in the flow
   * - Fourth layout, hold repair after the ECO (probe, fourth_layout.rst)
     - ECO on a copy, sign-off slack and electrical
     - +1.4 (sign-off); -4.2 (flow)
     - 0 (sign-off)
     - +4.3 ps (sign-off)
     - 
     - 0 router violations
     - 1,127 delay cells more
     - not in the flow
   * - Fifth layout, release 1.0: routing from M2, slack read on the open
       extractor's SPEF, repair on that reading, one useful skew buffer
       (fifth_layout.rst); whole make signoff with --record: SIGNOFF PASS,
       29 passed
     - whole sign-off run and own checks
     - +1.36 (sign-off, func/SS); +1.1 (flow)
     - 0 (sign-off); 0 (flow)
     - +1.85 ps at FF (sign-off); +1.9 ps (flow)
     - 795 (global route as the fourth layout)
     - no marker (sign-off); 0 router violations
     - 68.80% of the L; 23,853 um2 of cells
     - 2f431ea RTL, 6606efd flow, run at bc187a8
   * - Sixth layout, release 1.1: 11-entry bypass FIFO and bypass-first rule,
       strip blockages removed before legalization, every stack on the
       first rails, ECO slew repair with the test cases lifted
       (sixth_layout.rst); whole make signoff from a clean clone with
       --record: SIGNOFF PASS, 29 passed
     - whole sign-off run and own checks
     - +8.0 (sign-off, func/SS); +7.8 (flow)
     - 0 (sign-off); 0 (flow)
     - +6.1 ps at FF (sign-off); +6.1 ps (flow)
     - 437 gcell edges over the adjusted capacity after repair
     - no marker (sign-off); 0 router violations
     - 69.50% of the L; 24,387 um2 of cells
     - 7120047 RTL, 2eb1812 flow, run from a clean clone of 2eb1812
   * - Seventh layout, for release 1.2: clock tree planned from the gates
       down, 996 gates and copies, clock-path slew limit of 60 ps
       (seventh_layout.rst, power_seventh_layout.rst); whole make signoff
       from a clean clone with --record: SIGNOFF FAIL, 28 passed, sdc
       failed on the clock pins' driver; power 119.35 mW
     - whole sign-off run and own checks
     - +3.0 (sign-off, func/SS); +1.1 (flow)
     - 0 (sign-off); 0 (flow)
     - +8.9 ps at FF (sign-off); +8.9 ps (flow)
     - not read
     - no marker (sign-off); 0 router violations
     - 24,416 um2 of cells
     - 7120047 RTL, 046ae23 flow, run from a clean clone of 046ae23
   * - Eighth layout, release 1.2: the three RTL mends and the seventh
       layout's tree built to 55 ps (eighth_layout.rst); whole make signoff
       from a clean clone of 9ca974d with --record: no verdict when the
       session landed, 23 passed and none failed, sdc and eight more not
       finished
     - whole sign-off run, stopped
     - +7.9 (sign-off reports, func/SS); +7.2 (flow)
     - 0 (sign-off); 0 (flow)
     - +7.3 ps at FF (sign-off reports); +7.3 ps (flow)
     - 481 gcell edges
     - no marker (sign-off); 0 router violations
     - not read
     - d04bcc1 RTL, 3b7a7da flow, run from a clean clone of 9ca974d
   * - Eighth layout, release 1.2, whole make signoff from a clean clone
       of 5ccdbe9 with --record: SIGNOFF PASS, 28 passed, every own check
       passed; lock passed in a run of its own (eighth_layout.rst,
       power_eighth_layout.rst)
     - whole sign-off run and own checks
     - +7.9 (sign-off, func/SS); +7.2 (flow)
     - 0 (sign-off); 0 (flow)
     - +7.3 ps at FF (sign-off); +7.3 ps (flow)
     - 481 gcell edges
     - no marker (sign-off); 0 router violations
     - 69.51% of the L routed, 66.2% placed (listed miss); 24,394 um2 of
       cells
     - d04bcc1 RTL, 3b7a7da flow, run from a clean clone of 5ccdbe9
   * - Probe: global placement with its timing repairs taken back
       (-keep_resize_below_overflow 0), not committed (eighth_layout.rst,
       Floorplan check at placement)
     - detailed placement
     - +22.6 (placed, SS)
     - 0
     - not run
     - not run
     - not run
     - 66.08% of the L placed (66.20% without the change)
     - 5ccdbe9 with the one change
   * - Trial of the ninth layout: the release 1.3 RTL through the flow of
       release 1.2 in a build of its own, with signoff run --only
       slack,electrical (ninth_layout.rst, The flow)
     - ECO stage, quick sign-off
     - +5.7 (sign-off, func/SS); +1.6 (flow)
     - 0
     - +8.2 ps at FF (sign-off); +8.3 ps (flow)
     - 665 gcell edges
     - 0 router violations; electrical passed
     - 66.8% of the L placed (listed miss)
     - RTL of fce91ad without its two assertions (the same netlist), 3b7a7da flow
   * - Ninth layout, release 1.3, whole make signoff from a clean clone of
       6d9f6c5 beside the locked limits with --record: SIGNOFF FAIL on mutants alone (25 of 30 against 26), 28 passed, lock among them
       (ninth_layout.rst)
     - whole sign-off run and own checks
     - +5.7 (sign-off, func/SS); +1.6 (flow)
     - 0 (sign-off); 0 (flow)
     - +8.2 ps at FF (sign-off); +8.3 ps (flow)
     - 665 gcell edges
     - no marker (sign-off); 0 router violations
     - 70.05% of the L routed, 66.8% placed (listed miss); 24,798 um2 of
       cells
     - fce91ad RTL, 3b7a7da flow, run from a clean clone of 6d9f6c5
   * - Probes of the reader for the pair case with other hairpins, not
       committed (ninth_layout.rst, Throughput sweep): an open held packet
       chosen only with four, or with half its segments pushed
     - simulation
     - 
     - 
     - 
     - 
     - 
     - workload below 1.0 at 7 of seeds 1 to 70 (11 before); 110 to 281
       empty cycles a window
     - 6d9f6c5 with the one change each
   * - Trial of the tenth layout: the release 1.4 RTL through the flow of
       release 1.3 in a clone of 4662b14, then with the gate step of the
       ECO (tenth_layout.rst, The flow); signoff --only slack,electrical
     - final layout
     - -3.7, then +0.3 (sign-off, func/SS); -4.1, then -0.0 (flow)
     - 
     - +4.9 ps, then +4.6 ps at FF (sign-off)
     - 489 gcell edges
     - 0 router violations
     - 66.4% of the L placed (listed miss)
     - 515114a RTL, 3b7a7da flow, then eed0dba
   * - Tenth layout, release 1.4, whole make signoff from a clean clone of
       baabb91 beside the locked limits with --record: SIGNOFF FAIL on
       gatesim alone (the workload pair case from start 3), 28 passed, lock
       among them (tenth_layout.rst)
     - whole sign-off run and own checks
     - +0.3 (sign-off, func/SS); -0.0 (flow)
     - 0 (sign-off); 0 (flow)
     - +4.6 ps at FF (sign-off); +4.9 ps (flow)
     - 489 gcell edges
     - no marker (sign-off); 0 router violations
     - 70.27% of the L routed, 66.4% placed (listed miss); 24,963 um2 of
       cells
     - 515114a RTL, eed0dba flow, run from a clean clone of baabb91
   * - Tenth layout with the hold-keeping gate step (6a977ae), trial clone,
       signoff --only slack,electrical (tenth_layout.rst, CI on the same
       layout)
     - final layout
     - +0.9 (sign-off, func/SS); +0.2 (flow)
     - 
     - +5.3 ps at FF (sign-off); +4.8 ps (flow)
     - 489 gcell edges
     - 0 router violations
     - 66.4% of the L placed (listed miss)
     - 515114a RTL, 6a977ae flow
   * - Eleventh layout, release 1.5, whole make signoff with --record in the
       working tree at f5bdeb7: SIGNOFF PASS, 29 passed (eleventh_layout.rst);
       its clock pins break the constraints' clock-path limit, which that
       sign-off command does not judge (twelfth_layout.rst)
     - whole sign-off run and own checks
     - +0.2 (sign-off, func/SS); +0.2 (flow)
     - 0 (sign-off); 0 (flow)
     - +7.9 ps at FF (sign-off); +7.9 ps (flow)
     - 536 gcell edges
     - no marker (sign-off); 0 router violations after the ECO stage
     - 66.9% of the L placed (listed miss)
     - b50d605 RTL, a985e36 flow
   * - Twelfth layout, run A: root buffers in the elbow channel without the
       mouth repeaters; signoff --only slack,electrical (twelfth_layout.rst)
     - final layout
     - +2.2 (sign-off, func/SS); +2.2 (flow)
     - 0 (sign-off)
     - +7.2 ps at FF (sign-off); +7.2 ps (flow)
     - 452 gcell edges
     - 0 router violations
     - not run; the clock check failed at ``clkbuf_1_0_0_hclk/A`` (71.8 ps
       at SS)
     - b50d605 RTL, flow of 3661a18 without its repeaters
   * - Twelfth layout, release 1.6 (run B), whole make signoff with --record
       in the working tree at b4685be: SIGNOFF PASS, 29 passed, every own
       check passed (twelfth_layout.rst)
     - whole sign-off run and own checks
     - +3.1 (sign-off, func/SS); +2.8 (flow)
     - 0 (sign-off); 0 (flow)
     - +6.8 ps at FF (sign-off); +6.8 ps (flow)
     - 639 gcell edges
     - no marker (sign-off); 0 router violations
     - 69.97% of the L routed, 66.8% placed (listed miss)
     - b50d605 RTL, 3661a18 flow
   * - Thirteenth layout, release 1.7, whole make signoff with --record
       in the working tree at 9ed4e32: SIGNOFF FAIL, 28 passed, failed design alone (13 bench runs, at most 12); function checks passed at b0f64d2
       (thirteenth_layout.rst)
     - whole sign-off run and own checks
     - +2.3 (sign-off, func/SS); +4.1 (flow)
     - 0 (sign-off); 0 (flow)
     - +5.2 ps at FF (sign-off); +5.3 ps (flow)
     - 842 gcell edges
     - no marker (sign-off); 0 router violations
     - 73.50% of the L routed, 69.6% placed (listed miss)
     - c200501 RTL, 3661a18 flow

Mutants of the last run (sign-off lock, design, bench, coverage and mutants,
commit 30e0202): 22 of 30 and 15 of 20 caught, against 26 and 14 needed; the
runs before the new cases caught 18 and 13. The control draw passes. The
survivors are mutant 19 (forwarding from a held write-buffer entry of bank 3,
seen at the ports but not reached) and 12 that change no output at the
specified clocks in simulation, with the reasons in doc/verification.rst. Six of
the eight survivors of the whole draw are equivalent, so this draw cannot give
more than 24 of 30.

runs/signoff.csv is a generated file: the sign-off command writes it when it
runs with ``--record`` (``signoff run signoff/hopak_hra.toml -j 4 --record``),
and later runs compare their main figures with it. It was last written by the
whole sign-off run of the thirteenth layout (``make signoff SIGNOFF_RECORD=1``
in the working tree at 9ed4e32), which failed its ``design`` check alone, and
is not edited by hand. The twelfth
layout's run at b4685be wrote the one of release 1.6, and the eleventh
layout's run at f5bdeb7 wrote the one of release 1.5, and the tenth
layout's run from a clean clone of baabb91 the one of release 1.4. The ninth layout's run from a clean clone of 6d9f6c5 wrote the one
of release 1.3. The eighth layout's run from a clean clone of 5ccdbe9 wrote the
one of release 1.2. The sixth layout's run from a clean clone of 2eb1812 wrote the one
of release 1.1, and the fifth layout's run at bc187a8 the one of release
1.0. The seventh layout's whole run wrote its own copy in its clone, which
was not kept, since that run failed.

Release 1.0 is the fifth layout: the RTL of 2f431ea and the flow of 6606efd,
with the figures of the whole run at bc187a8. It rebuilds from fef864e, the
last commit before the release was stated, with ``make final``, ``make
signoff`` and ``make handoff``.

Release 1.1 is the sixth layout: the RTL of 7120047 and the flow of 2eb1812,
with the figures of the whole run from a clean clone of 2eb1812. It rebuilds
from 2eb1812 with ``make final``, ``make signoff`` and ``make handoff``.

Release 1.2 is the eighth layout: the RTL of d04bcc1 and the flow of
3b7a7da, with the figures of the whole run from a clean clone of 5ccdbe9.
It rebuilds from 5ccdbe9 with ``make final``, ``make signoff`` and ``make
handoff``.

Release 1.3 is the ninth layout: the RTL of fce91ad and the flow of
3b7a7da, with the figures of the whole run from a clean clone of 6d9f6c5.
It rebuilds from 6d9f6c5 with ``make final``, ``make signoff`` and ``make
handoff``.

Release 1.4 is the tenth layout: the RTL of 515114a and the flow of
eed0dba, with the figures of the whole run from a clean clone of baabb91,
which failed sign-off's gate-level runs on the open throughput miss. It
rebuilds from baabb91 with ``make final``, ``make signoff`` and ``make
handoff``. From 6a977ae the ECO stage builds it with the changed gate step.

Release 1.7 is the thirteenth layout: the RTL of c200501 and the flow of
3661a18, with the figures of the whole run in the working tree at 9ed4e32,
which failed its ``design`` check alone, and of the function checks at
b0f64d2. It is not signed off. It rebuilds from b0f64d2 or later with ``make
final`` and ``make signoff``, which also builds the hand-off views.
