# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Third routed layout (flow of 96c949d, RTL of 2f431ea): the L-shaped core with the notch, the 20 macros along the south edge, the placement density of the cells and the thinned elbow end of the strip above the SE macros](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the integration notes are doc/integration.rst; the
tools and their versions are in tools/README.rst. The run records are in
runs/.

## Status

**Not signed off, and release 1.0 is not stated.** The hand-off views
(`make handoff`) are built from the best routed database, the third layout.
The RTL is frozen at 2a86996 (doc/plan.rst, RTL freeze, which lists the
changes since, the last at 2f431ea). Three routed layouts exist:

- The first layout (flow of 1d12a21) went through the whole sign-off run in
  both modes (runs/signoff_first.rst).
- The second layout (c23c7b7) went through a whole sign-off run with
  `--record`: SIGNOFF OPEN, 22 checks passed, routing, DRC, LVS, slack,
  clocks and electrical open (runs/signoff_second.rst).
- The third layout (RTL of 2f431ea, flow of 96c949d) holds the frozen outline,
  joins the macros' supply through M5 and M6 straps, thins the grid's stacks
  and the cells at the elbow, and routes with no router violation. The
  thinned stacks cost IR drop at the notch corner (2.82% against 2.4%), and
  setup still misses across the elbow, where the clock of the SE arm comes 100 ps
  or more after that of the NW quadrant (runs/third_layout.rst). It was
  checked by sign-off runs of single checks, since its own figures do not
  look closed; no whole sign-off run was made on it.

Every miss stands in signoff/pending with its figure. The block is flat, so
flat timing across a hierarchy does not apply.

| Target | Measured | Run, commit |
|---|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 at the sign-off seed and at workload seed 25; workload below 1.0 at about 6% of simulator seeds (seed 8: 0.9992) with the 8-entry bypass FIFO (listed miss) | sign-off bench, 2f431ea; make bench-sim, 2f431ea |
| Recirculated share, at least 0.5 | 0.5272 at the sign-off seed | sign-off bench, 2f431ea |
| Uncontended hairpin latency, at most 14 cycles | 11 | sign-off bench, 2f431ea |
| Cells (planned about 80,000, replaced by the synthesized size) | 105,372 at TRACKER_ENTRIES = 32 | synthesis of the third layout, 2f431ea |
| Die area, at most 104,720 um2 | 104,714 um2 (409.10 x 255.96 um, held as fixed numbers) | floorplan, 96c949d |
| Elbow cut below the notch, about 70% of its free tracks | 2,372 nets on 3,082 free tracks (77%) | make cut-tracks, third layout |
| Global route | 17,345 gcell tracks over before repair (27,326 on the second layout) | global route, third layout |
| Router violations | 0 (168 on the second layout) | detailed route and ECO, third layout |
| Setup slack at SS after routing | -159.2 ps at func/SS, 281 endpoints, 7.9 ns in all; output -39.4 ps on 2 (open); -220.5 ps on 650 endpoints on the second layout | signoff --only slack, third layout (96c949d) |
| Hold slack after routing | met at every corner and mode (+6.9 ps on the flow's extraction) | signoff --only slack, third layout |
| DRC | 1 marker of V0.M1.AUX.3 at (49.26, 237.46) (open); 66 V6 and 11 router markers on the second layout | signoff --only drc, third layout |
| Slew at most 0.32 ns | 38 pins over at SS, 16 at TT, 16 at FF (open); 203 at SS on the second layout | signoff --only electrical, third layout |
| Sign-off routing, LVS, placement, grid, macros, power, parasitics, corners | pass (the routing and LVS pending rows removed) | signoff --only, third layout (96c949d) |
| Static IR drop 2.4% at peak | VDD 2.82%, VSS 2.48% at the notch corner (open; the stagger of the rail stacks at the elbow is the cause); 1.25% and 1.45% on the second layout | signoff --only ir, third layout (96c949d); c23c7b7 |
| IR map at 1.25 times peak, as a picture | doc/ir_map_third_layout.png (3.52% VDD, 3.10% VSS); earlier maps in doc/ | make ir-map on the third layout's IR run |
| Coverage, 90% lines and branches | 99.64% lines, 99.31% branches | signoff --only mutants,coverage, 2f431ea |
| Mutants, 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | signoff --only mutants,coverage, 2f431ea |
| Equivalence of the routed netlist | proved in two jobs through the placed netlist | make equiv-routed in CI, 96c949d |
| CI from a clean clone, aim 30 minutes | passed in 2,118 s (35 min) | .ci/run, 96c949d |
| SLVT share at most 32%, utilization of the L | 27.80% SLVT; L at 68.70% | own checks, third layout |
| Scan chains and reset state | 16 chains shift 37,955 flops; all 8 control outputs known after reset | own checks, third layout |
| Memory BIST over AHB-Lite on the routed netlist | passes; 20 of 20 stuck bits caught | check-bist, third layout |

The third layout's figures come from the flow of 96c949d on the RTL of
2f431ea (build of `make final`) and from sign-off runs of single checks on it
(runs/third_layout.rst). Its clocks check had not ended when these figures
were written; its last figures are the second layout's, in signoff/pending.

## Use

- `make test`: what CI runs, from an empty build folder and best with `make
  -j 4` (sign-off lock, design, bench, mutant and coverage checks, unit
  benches, the flow through detailed routing with the flow checks, the early
  constraint check, the floorplan and scan checks with their failing cases,
  equivalence of the routed netlist through the placed one with its failing
  case; doc/verification.rst, Continuous integration).
- `make final`: the whole flow to `build/layout/final.gds`; `make
  release-netlist` writes the routed netlist into the build folder, and `make
  equiv-routed` proves it against the RTL (verification notes, Equivalence).
- `make model`: the Murphi models (needs the Debian package rumur).
- `make signoff`: the whole sign-off run on the final layout, then the
  project's own checks and their failing cases (doc/verification.rst,
  Sign-off checks).
- `make handoff`: the views for chip integration (GDS, LEF abstract, timing
  models at SS, TT and FF, netlist, SPEF, stand-alone SDC, IR drop data) under
  `build/handoff/` (doc/integration.rst).
- `make cut-tracks`: nets and free tracks across the two elbow cuts.
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
