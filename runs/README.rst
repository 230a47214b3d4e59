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
   * - Placed timing fixes (placed_timing_fixes.rst)
     - detailed placement
     - +8.8
     - 0.0
     - not run
     - not run
     - not run
     - 48,465 placed
     - 337c341
   * - Slot gate change, placed and clock tree (placed_timing_fixes.rst)
     - clock tree
     - +2.3 placed, -99.6 after the tree
     - 0.0, -0.89
     - +5.8 ps
     - not run
     - not run
     - 48,428 placed
     - 6ee35c4

Mutant survivors of the last run (sign-off mutants, 18 of 30 and 13 of 20
caught): overflow entry tags in buckets 2 and 3, tracker entry 30 of a full
table, a hairpin of length 0, the queue clear after BIST, the renewal of the
fabric-side snapshot, the clamp on the first transfer after a core reset, the
placer's queue choice, the bank write buffer under back-pressure, the
found-slot logic of the new-traffic ingress, the reset of the tracker tags, and
one BIST busy mutant that changes no output. They need better tests.
