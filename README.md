# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Second routed layout (commit c23c7b7): the L-shaped core with the notch, the 20 macros along the south edge and the placement density of the cells](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the tools and their versions are in tools/README.rst.
The run records are in runs/.

## Status

Not signed off. The RTL is frozen at 2a86996 (doc/plan.rst, RTL freeze, which
lists the changes since). Two routed layouts exist:

- The first layout (flow of 1d12a21) went through the whole sign-off run in
  both modes, func and shift, to its end (runs/signoff_first.rst). It missed
  slack, electrical, clocks, IR, DRC, routing, LVS and mutants.
- The second layout (flow of f0df277 to 2da032b, commit c23c7b7) has a
  synthesis aimed below the clock, the clock gate lead at placement, port
  buffers and a wider supply mesh. It meets placed timing and IR drop, but the
  router left 168 violations at the elbow (runs/routed_second.rst). Its whole
  sign-off run ended SIGNOFF OPEN: 22 checks passed (IR, mutants and rtl among
  them), and routing, DRC, LVS, slack, clocks and electrical are open
  (runs/signoff_second.rst).

Every miss stands in signoff/pending with its figure. The block is flat, so
flat timing across a hierarchy does not apply.

| Target | Measured | Run, commit |
|---|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 at the sign-off seed; over simulator seeds 1 to 40 heavy 1.0000 at all, workload below 1.0 at 9 (lowest 0.9985) (open) | bench sweep, 3630964; sign-off goals, c63d727 |
| Recirculated share, at least 0.5 | 0.5325 at the sign-off seed, 0.508 lowest over seeds 1 to 40 | sign-off goals, c63d727; bench sweep, 3630964 |
| Uncontended hairpin latency, at most 14 cycles | 11 | sign-off goals, c63d727 |
| Cells, about 80,000 | 104,248 at TRACKER_ENTRIES = 32 (149,161 at 128) | synthesis, f0df277; b44127e |
| Placed setup slack at SS, within -34 ps | +17.5 ps (TNS 0) | placement, d111612, repeated by CI at 52347cc |
| Setup slack at SS after routing | -220.5 ps at func/SS, 650 endpoints (open); -150.3 ps on the first layout | sign-off slack, c23c7b7; first layout |
| Hold slack after routing | +8.2 ps | sign-off slack, c23c7b7 |
| Global route | 3.8% of the die over 100% at the elbow (2.8% on the first layout) | global route, c23c7b7 |
| Routing rules | 63 shorts and 121 other markers, mostly at the elbow (open); the first layout had 3 shorts and 3 corner spacings | sign-off routing, c23c7b7; first layout |
| DRC | 66 V6 spacing markers in the macro via arrays and 11 router leftovers (open) | sign-off drc, c23c7b7 |
| Slew at most 0.32 ns | 203 pins over at SS (open); 279 on the first layout | sign-off electrical, c23c7b7 |
| Port register skew, 5% of the period | 36.1 ps against 34 ps at SS on 2 registers (open); clock pin slew 79.8 ps against 60 ps at TT on 7 pins (open) | sign-off clocks, c23c7b7 |
| Static IR drop 2.4% at peak | VDD 1.25%, VSS 1.45% (was 4.35% VSS on the first layout) | sign-off ir, c23c7b7 |
| IR map at 1.25 times peak, as a picture | doc/ir_map_second_layout.png; doc/ir_map_first_layout.png | make ir-map on the sign-off runs |
| Coverage, 90% lines and branches | 99.55% lines, 99.09% branches | sign-off coverage, c23c7b7 |
| Mutants, 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | sign-off mutants, c23c7b7 |
| Equivalence of the placed netlist | proved in CI | make equiv, 52347cc |
| Equivalence of the routed netlist | sign-off equiv and rtl pass; the project's own proof passes in two jobs through the placed netlist (49 s) | sign-off run, c23c7b7; make equiv-routed at b988477 on the netlists of c23c7b7 |
| Memory BIST and all runs on the routed netlist | pass (24 of 24) | sign-off gatesim, c23c7b7 |
| SLVT share at most 32%, utilization of the L | 25.88% SLVT; L at 68.44% | own checks, c23c7b7 |
| Scan chains and reset state | 16 chains shift 37,880 flops; all 8 control outputs known after reset | own checks, c23c7b7 |

## Use

- `make test`: what CI runs, from an empty build folder and best with `make
  -j 4` (sign-off lock, design, bench, mutant and coverage checks, unit
  benches, the flow through detailed routing with the flow checks, the early
  constraint check, the floorplan and scan checks with their failing cases,
  equivalence of the placed netlist; doc/verification.rst, Continuous
  integration).
- `make final`: the whole flow to `build/layout/final.gds`; `make
  release-netlist` writes the routed netlist into the build folder, and `make
  equiv-routed` proves it against the RTL (verification notes, Equivalence).
- `make model`: the Murphi models (needs the Debian package rumur).
- `make signoff`: the whole sign-off run on the final layout, then the
  project's own checks and their failing cases (doc/verification.rst,
  Sign-off checks).
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
