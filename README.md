# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Fourth routed layout (flow of cd8580e, RTL of 2f431ea): the L-shaped core with the notch, the 20 macros along the south edge, the placement density of the cells, and the thinned strip above the SE macros from the elbow to bank 2](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the integration notes are doc/integration.rst; the
tools and their versions are in tools/README.rst. The run records are in
runs/.

## Status

**Not signed off, and release 1.0 is not stated.** The hand-off views
(`make handoff`) were last built from the fourth layout (7dd8b07), and the
integration notes give its clock arrivals, port slacks and IR drop. The RTL is frozen at 2a86996 (doc/plan.rst, RTL
freeze, which lists the changes since, the last at 2f431ea). Four routed
layouts exist:

- The first layout (flow of 1d12a21) went through the whole sign-off run in
  both modes (runs/signoff_first.rst).
- The second layout (c23c7b7) went through a whole sign-off run with
  `--record`: SIGNOFF OPEN, 22 checks passed (runs/signoff_second.rst).
- The third layout (flow of 96c949d) routed with no router violation, but
  missed setup across the elbow and the IR limit at the notch corner
  (runs/third_layout.rst).
- The fourth layout (flow of cd8580e, RTL of 2f431ea) keeps the stagger of
  the rail stacks below the notch row, halves the global route's reserves,
  holds the strip above bank 2 to 35% cells, repairs the scan enable tree,
  and ends with the layout tool's routed repair and threshold voltage swaps
  (runs/fourth_layout.rst). Its whole sign-off run with
  `--record` (443701a) gave SIGNOFF OPEN: 27 checks passed, among them clocks,
  IR, electrical, routing, LVS and equivalence; open are slack (hold -0.95 ps
  at FF on one hairpin input, setup met) and DRC (4 markers of V0.M1.AUX.3).

Every miss stands in signoff/pending with its figure. The block is flat, so
flat timing across a hierarchy does not apply.

| Target | Measured | Run, commit |
|---|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 at the sign-off seed and at workload seed 25; workload below 1.0 at about 6% of simulator seeds (seed 8: 0.9992) with the 8-entry bypass FIFO (listed miss) | sign-off bench, 2f431ea; make bench-sim, 2f431ea |
| Recirculated share, at least 0.5 | 0.5272 at the sign-off seed | sign-off bench, 2f431ea |
| Uncontended hairpin latency, at most 14 cycles | 11 | sign-off bench, 2f431ea |
| Cells (planned about 80,000, replaced by the synthesized size) | 105,372 at TRACKER_ENTRIES = 32 | synthesis, 2f431ea |
| Die area, at most 104,720 um2 | 104,714 um2 (409.10 x 255.96 um, held as fixed numbers) | floorplan, 96c949d and cd8580e |
| Elbow cut below the notch, about 70% of its free tracks | 2,390 nets on 3,077 free tracks (78%) | make cut-tracks, fourth layout |
| Global route | 795 gcell tracks over before repair (17,345 on the third layout), with halved reserves | global route, fourth layout (cd8580e) |
| Router violations | 0 | detailed route and ECO, fourth layout |
| Setup slack at SS after routing | +1.4 ps at func/SS, met at every corner and in both modes (-159.2 ps on the third layout) | whole sign-off run, fourth layout (443701a) |
| Hold slack after routing | -0.95 ps at FF on one end, hp_tdata[86] (open); a probe with hold repair after the ECO passed at +4.3 ps, and is not in the flow | whole sign-off run, fourth layout (443701a); probe in runs/fourth_layout.rst |
| DRC | 4 markers of V0.M1.AUX.3 in the NW quadrant, where the router's M1 wires meet cell pins (open; 1 on the third layout) | whole sign-off run, fourth layout (443701a) |
| Slew at most 0.32 ns | no pin over at SS, TT or FF (143 at SS on run B before the scan enable repair; 38 on the third layout) | whole sign-off run, fourth layout (cd8580e) |
| Clock tree (port register skew, clock pin slew) | pass: port registers within 25.7 ps of the mean at SS (at most 34), clock pin slew at most 39.8 ps at TT (at most 60) | whole sign-off run, fourth layout (443701a) |
| Static IR drop 2.4% at peak | VDD 1.89%, VSS 1.84% (2.82% and 2.48% on the third layout) | whole sign-off run and signoff --only ir, fourth layout |
| IR map at 1.25 times peak, as a picture | doc/ir_map_fourth_layout.png (2.36% VDD, 2.30% VSS, within the 3% budget); earlier maps in doc/ | checks/ir_map.py on the fourth layout's IR run |
| Sign-off LVS, routing, placement, grid, macros, power, parasitics, corners, equivalence, structure, crossings | pass | whole sign-off run, fourth layout (cd8580e) |
| Coverage, 90% lines and branches | 99.64% lines, 99.31% branches | whole sign-off run, 443701a (RTL of 2f431ea) |
| Mutants, 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | whole sign-off run, 443701a (RTL of 2f431ea) |
| Equivalence of the routed netlist | proved in two jobs through the placed netlist (CI); sign-off's equiv passes on the fourth layout | make equiv-routed in CI, 96c949d; whole sign-off run, cd8580e |
| CI from a clean clone, aim 30 minutes | passed in 1,342 s (22 min) | .ci/run with an empty home folder, 443701a |
| SLVT share at most 32%, utilization of the L | 25.10% SLVT; L at 68.76% | own checks, fourth layout |
| Scan chains and reset state | 16 chains shift 37,955 flops; all 8 control outputs known after reset | own checks, fourth layout's ECO before its threshold voltage swaps, which change no connection |
| Memory BIST over AHB-Lite on the routed netlist | passes; 20 of 20 stuck bits caught | check-bist, fourth layout's ECO before its threshold voltage swaps |

The fourth layout's figures come from the flow of cd8580e on the RTL of
2f431ea (build of `make final`), from its whole sign-off run with `--record`
at 443701a, and from runs of single checks named in runs/fourth_layout.rst.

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
