# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Sixth routed layout, release 1.1 (RTL of 7120047, flow of 2eb1812): the L-shaped core with the notch, the 20 macros along the south edge, the placement density of the cells, and the thinned strip above the SE macros from the elbow to bank 2](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the integration notes are doc/integration.rst; the
tools and their versions are in tools/README.rst. The run records are in
runs/.

## Release 1.2 (not released)

**Release 1.1 stays the release.** Release 1.2 is to recover power in the
clock network at the same function, timing and outline, to at most 121 mW
(10% below release 1.1's 134.4 mW). Its layout so far, the seventh (RTL of
7120047, flow of 046ae23), is not signed off: one whole `make signoff
SIGNOFF_RECORD=1` from a clean clone of 046ae23 gave **SIGNOFF FAIL**, with
28 checks passed and `sdc` failed, because that flow took the clock pins as
driven by a BUFx12f where the specification sets a BUFx2 for every port
(runs/seventh_layout.rst, runs/signoff_seventh_excerpt.txt).

- The clock tree is planned from the gates down (doc/plan.rst, Clocking):
  996 clock gates and copies in place of 4,220, each copy at the centre of
  64 or 256 registers as its enable's slack allows, a shared tree of
  BUFx4/x6f/x8, and a clock-path slew limit of 60 ps in both modes.
- In that run `power_mw` is 119.35 mW against 134.43 mW (tree -9.05 mW,
  gates -5.74 mW; runs/power_seventh_layout.rst), setup +3.0 ps at func/SS,
  hold +8.9 ps at FF, port register skew 18.6 ps, IR drop 1.13% (VDD) and
  1.59% (VSS), and `make check-clocks` 59.4 ps at SS against 60 ps.
- Open: with the specification's BUFx2, the root buffers' inputs read 86 to
  101 ps at SS over the 87 um from the clock pins to the first row. The
  working flow (1352a8d) builds the tree as if a BUFx12f drove the pins and
  the project's clock check names those pins with their reason. Its flow
  run (run I) meets setup (+2.0 ps) and hold (+3.1 ps) in the flow's
  reading, but two trunk pins read 61.6 ps at SS against 60 ps, and it has
  not been through a whole run.

## Release 1.1

**Release 1.1 is signed off: SIGNOFF PASS.** It is release 1.0 with one functional
change, laid out again in the same outline (the sixth layout, RTL of
7120047, flow of 2eb1812). The merged output now carries one segment in
every cycle of both saturated runs at every simulator seed tried: `workload`
with `+full_rate` at seeds 1 to 1400 and `heavy` at seeds 1 to 400 (`make
bench-sim`, 7120047), where release 1.0 lost up to ten cycles in 4,000 at 25
of `workload` seeds 1 to 400.

- RTL: the bypass FIFO has 11 entries instead of 8 (5f83a6a), since a held
  SOP is issued eight cycles after it leaves the key register and an issued
  bypass segment holds its entry three cycles more. The reader takes the
  bypass packet first while the SOP at the key register waits on a packet
  of its flow in the FIFO (7120047), a case that the depth cannot cover and
  that a review of the change found. Both are listed in the plan's changes
  after the freeze, with the failing seeds as bench cases.
- Flow: the placement stage removes the soft strip blockages before its
  first legalization, which had taken them as hard and packed the cells of
  both strips just east of them (74b68e0), and the first rails above the
  macros keep every stack to M7 (5e604df). The ECO stage also repairs slew
  with the test cases lifted (2eb1812), since sign-off checks the nets of
  `test_mode` and `scan_en` too. The outline, bumps, pins and macro places
  are those of release 1.0.
- Hand-off: the LEF abstract obstructs M8 and M9 over the L except on the
  straps, which stay the `VDD` and `VSS` pins (doc/integration.rst).

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` run from a
clean clone of 2eb1812, with the locked limits beside it and an empty build
and home folder: **SIGNOFF PASS**, 29 checks passed (lock among them; frozen,
antenna, levels, faults and record not applicable), and "make signoff:
SIGNOFF PASS and every own check passed", with the hand-off views built and
the notch check passing on the new abstract (runs/sixth_layout.rst,
runs/signoff_sixth_excerpt.txt; runs/signoff.csv rewritten by `--record`).
Setup is +8.0 ps at func/SS and hold +6.1 ps at FF. Two earlier whole runs of
this layout failed one check each and are recorded with their fixes: `ir`
by 0.02 points at 7f51d9c and `electrical` by 2.5 ps of slew at 5e604df.
Nothing in rtl/, constraints/, flow/, checks/ or signoff/ changed from 2eb1812
to 7c7bb6e. From 046ae23 on, the release 1.2 clock tree changes constraints/,
flow/cts.tcl and checks/clock_tree.tcl. Closed in release 1.1: SIGNOFF PASS,
every own check, and every target in the table below. Open: none of the targets; the
weaknesses listed in doc/verification.rst stand.

To rebuild release 1.1, check out 2eb1812 and run `make final`, then
`make signoff` and `make handoff`. The run record is runs/sixth_layout.rst.

## Release 1.0

**Release 1.0 is signed off: SIGNOFF PASS.** It is the RTL of 2f431ea laid
out by the flow of 6606efd (the fifth layout). Its figures come from one
whole `make signoff SIGNOFF_RECORD=1` run at bc187a8: **SIGNOFF PASS**, 29
checks passed (frozen, antenna, levels, faults and record not applicable),
and every own check passed with its failing case (runs/fifth_layout.rst,
runs/signoff_fifth_excerpt.txt). signoff/pending holds no row. Nothing in
rtl/, constraints/, flow/, checks/ or signoff/ has changed from bc187a8 to
fef864e, the last commit before the release was stated. CI rebuilt the same
final DEF (equal SHA-256) from a clean clone at d205079, and `make signoff`
in that clone at 10825e2, comparing with runs/signoff.csv, gave SIGNOFF PASS
again with the record check passing (18 of 18 figures within 2%) and every
own check passed (runs/signoff_fifth_clean_excerpt.txt; its lock check is not
applicable there, since the clone has no locked limits beside it).

To rebuild release 1.0, check out 57a8df1, which states it (its design
files are those of fef864e), and run `make final`, then `make signoff` and `make handoff`. The
flow is deterministic at its pinned thread count, so the final DEF is the
same. The hand-off views of `make handoff` at that commit are the release's
views (doc/integration.rst).

Closed in release 1.0: SIGNOFF PASS, every own check, and every target in the
table below (its column) except the first row. Open: the merged output falls below one
segment per cycle in `workload` with `+full_rate` at 12 of simulator seeds 1
to 200 (25 of seeds 1 to 400, lowest 0.9975 at seed 159, seed 8 at 0.9992),
while `heavy` gives 1.0 at all of seeds 1 to 400 (`make bench-sim`, fef864e).
That is the best figure of the 8-entry bypass FIFO. A held packet is issued
eight cycles after its SOP leaves the key register, so the reader needs eight
unissued bypass segments ahead of it at that point, and up to three issued
segments still hold their entries until the egress loads them. With 11
entries no seed of 1 to 400 missed in simulation, but that netlist was not
laid out for release 1.0 (doc/verification.rst, Bypass FIFO depth).

## Layouts

The RTL is frozen at 2a86996 (doc/plan.rst, RTL freeze, which lists the
changes since, the last at 7120047). Seven routed layouts exist:

- The first layout (flow of 1d12a21) went through the whole sign-off run in
  both modes (runs/signoff_first.rst).
- The second layout (c23c7b7) went through a whole sign-off run with
  `--record`: SIGNOFF OPEN, 22 checks passed (runs/signoff_second.rst).
- The third layout (flow of 96c949d) routed with no router violation, but
  missed setup across the elbow and the IR limit at the notch corner
  (runs/third_layout.rst).
- The fourth layout (flow of cd8580e) gave SIGNOFF OPEN with 27 checks
  passed; open were hold (-0.95 ps at FF on one hairpin input) and DRC (4
  markers of V0.M1.AUX.3) (runs/fourth_layout.rst).
- The fifth layout, release 1.0, routes from M2 up, reads its last slack on
  the open extractor's SPEF (which agrees with sign-off within about 1 ps,
  where the layout tool's own extraction read 6 to 7 ps worse), repairs the
  last setup and hold ends on that reading, and gives one register useful
  skew (runs/fifth_layout.rst).
- The sixth layout, release 1.1, carries the 11-entry bypass FIFO and the
  bypass-first rule. It keeps the strips' cells where global placement puts
  them, every stack on the first rails above the macros, and a slew repair
  with the test cases lifted (runs/sixth_layout.rst).
- The seventh layout, for release 1.2, plans the clock tree from the gates
  down and cuts sign-off's power figure to 119.35 mW; its whole run failed
  sign-off's `sdc` check on the clock pins' driver (runs/seventh_layout.rst).

The block is flat, so flat timing across a hierarchy does not apply.

| Target | Release 1.1 (sixth layout) | Release 1.0 (fifth layout) |
|---|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 at every seed: `workload` at 1 to 1400 and `heavy` at 1 to 400 with `+full_rate` (make bench-sim, 7120047); 1.0 in the sign-off bench | `workload` below 1.0 at 25 of seeds 1 to 400 (lowest 0.9975); 1.0 in the sign-off bench |
| Recirculated share, at least 0.5 | 0.5337 in the sign-off bench; 0.5198 to 0.5427 over `workload` seeds 1 to 1400 | 0.5272 in the sign-off bench |
| Uncontended hairpin latency, at most 14 cycles | 11 | 11 |
| Cells (planned about 80,000, replaced by the synthesized size) | 108,719 standard cells from synthesis at TRACKER_ENTRIES = 32 (sign-off's `synth_cells`), or 108,739 instances in the synthesized netlist with the 20 macros | 105,372 standard cells (sign-off's `synth_cells`) |
| Die area, at most 104,720 um2 | 104,714 um2 (409.10 x 255.96 um, held as fixed numbers) | the same |
| Elbow cut below the notch, about 70% of its free tracks | 2,155 nets on 3,077 free tracks (70%, make cut-tracks) | 2,390 (78%) |
| Global route after repair | 437 gcell edges over the adjusted capacity, none short of tracks | 526 |
| Router violations | 0 (detailed route and ECO) | 0 |
| Setup slack after routing | +8.0 ps at func/SS, met at every corner and in both modes | +1.36 ps at func/SS |
| Hold slack after routing | +6.1 ps at FF, met at every corner and in both modes | +1.85 ps at FF |
| DRC | no marker of a judged rule in the deck's 214 windows | no marker of a judged rule |
| Slew at most 0.32 ns | no pin over at SS, TT or FF, the nets of `test_mode` and `scan_en` included | no pin over |
| Clock tree (port register skew at most 34 ps, clock pin slew at most 60 ps) | pass: port registers within 30.7 ps of the mean at SS, clock pin slew at most 33.2 ps at TT (sign-off judges the slew at TT only). `make check-clocks` reads 51.3 ps at SS on the worst clock pin, with no limit to judge it | 24.4 ps at SS, 42.2 ps at TT |
| Static IR drop 2.4% at peak | 1.97% (13.8 mV) worst of VDD and VSS, at 134.4 mW | VDD 1.92%, VSS 1.84% |
| IR map at 1.25 times peak, within 3% | doc/ir_map_sixth_layout.png: 2.31% VDD, 2.46% VSS | 2.39% VDD, 2.30% VSS |
| Other sign-off checks (LVS, routing, placement, grid, macros, power, parasitics, corners, equivalence, structure, crossings, exceptions, constraints, gate simulation, rebuilt views) | pass (SIGNOFF PASS, 29 checks, lock among them) | pass |
| Coverage, 90% lines and branches | 99.64% lines, 99.31% branches | 99.64%, 99.31% |
| Mutants, 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| SLVT share at most 32%, utilization of the L | 21.77% SLVT; L at 69.50% | 24.96%; 68.80% |
| Scan chains and reset state | 16 chains shift 39,814 flops; all 8 control outputs known after reset | 16 chains, 37,955 flops |
| Memory BIST over AHB-Lite on the routed netlist | passes; 20 of 20 stuck bits caught | passes; 20 of 20 stuck bits caught |
| LEF abstract | M1 to M9 obstructed over the L except pins and straps, nothing in the notch (make check-notch) | M1 to M7 obstructed |

Release 1.1's figures come from one whole `make signoff SIGNOFF_RECORD=1` from a clean clone of 2eb1812 with the locked limits beside it and an empty build and home folder, in 142 min to its end (runs/sixth_layout.rst, runs/signoff_sixth_excerpt.txt). Release 1.0's come from the whole
run at bc187a8 (runs/fifth_layout.rst).

## Use

- `make test`: what CI runs, from an empty build folder and best with `make
  -j 4` (sign-off lock, design, bench, mutant and coverage checks, unit
  benches, the flow through its ECO stage with the flow checks, the early
  constraint check, the floorplan and scan checks with their failing cases,
  equivalence of the routed netlist through the placed one with its failing
  case; doc/verification.rst, Continuous integration).
- `make final`: the whole flow to `build/layout/final.gds`; `make
  release-netlist` writes the routed netlist into the build folder, and `make
  equiv-routed` proves it against the RTL (verification notes, Equivalence).
- `make model`: the Murphi models (needs the Debian package rumur).
- `make signoff`: the whole sign-off run on the final layout, then the
  project's own checks and their failing cases (doc/verification.rst,
  Sign-off checks). With `SIGNOFF_RECORD=1` the run rewrites
  runs/signoff.csv (`--record`); without it the run compares its figures
  with that file.
- `make handoff`: the views for chip integration (GDS, LEF abstract, timing
  models at SS, TT and FF, netlist, SPEF, stand-alone SDC, IR drop data) under
  `build/handoff/` (doc/integration.rst). The hand-off views of release 1.1
  are built from a checkout of 2eb1812.
- `make cut-tracks`: nets and free tracks across the two elbow cuts.
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
