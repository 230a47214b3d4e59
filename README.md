# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Routed layout: the L-shaped core with the notch, the 20 macros along the south edge and the placement density of the cells](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the tools and their versions are in tools/README.rst.
The run records are in runs/.

## Status

Not signed off. The RTL is frozen at 2a86996 (doc/plan.rst, RTL freeze) and
one routed layout of it has been through the whole sign-off run as far as
DRC, which was stopped unfinished. Its misses
stand in signoff/pending with their figures, and the table below gives the
targets. The run records are runs/elbow_routing.rst and runs/signoff_first.rst.

| Target | Measured | Run, commit |
|---|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 at the sign-off seed; over simulator seeds 1 to 40 heavy 1.0000 at all, workload below 1.0 at 9 (lowest 0.9985) (open) | bench sweep, 3630964; sign-off goals, 2a86996 |
| Recirculated share, at least 0.5 | 0.508 lowest over seeds 1 to 40 | bench sweep, 3630964 |
| Uncontended hairpin latency, at most 14 cycles | 11 | bench latency run, 2a86996 |
| Cells, about 80,000 | 102,335 at TRACKER_ENTRIES = 32 (149,161 at 128) | synthesis, 2a86996; b44127e |
| Placed setup slack at SS, within -34 ps | -134.6 ps on the frozen RTL; +2.3 ps at 6ee35c4 (open) | placement, 2a86996; 6ee35c4 |
| Setup slack at SS after routing | -150.3 ps, 1,590 endpoints missing (open) | sign-off slack, 2a86996 |
| Hold slack after routing | -0.98 ps at SS on one input path (open) | sign-off slack, 2a86996 |
| Global route overflow | no gcell short of tracks | global route, 2a86996 |
| Routing rules | 3 shorts and 3 corner spacings at the elbow (open); sign-off DRC stopped before its end | sign-off routing, 2a86996 |
| Coverage, 90% lines and branches | 99.6% lines, 99.3% branches | sign-off coverage, 30e0202 |
| Mutants, 26 of 30 and 14 of 20 | 22 of 30 (open), 15 of 20 | sign-off mutants, 30e0202 |
| Equivalence of the placed netlist | proved in CI | make equiv, 2a86996 |
| Equivalence of the routed netlist | sign-off equiv passes; the project's own proof gives no answer (open) | sign-off run, make equiv-routed, 2a86996 |
| Static IR drop 2.4% at peak | VSS 4.47% at the west edge (open) | sign-off ir, 2a86996 |
| Memory BIST and all runs on the routed netlist | pass (24 of 24) | sign-off gatesim, 2a86996 |
| IR map at 1.25 times peak, as a picture | not drawn: the stopped run wrote no report for checks/ir_map.py (open) | |

## Use

- `make test`: what CI runs (sign-off lock, design and bench checks, unit
  benches, synthesis to detailed placement, the early constraint check, the
  floorplan check and its failing case, equivalence of the placed netlist).
- `make final`: the whole flow to `build/layout/final.gds`; `make
  release-netlist` writes the routed netlist into release/, and `make
  equiv-routed` tries to prove it (no answer yet, see below).
- `make model`: the Murphi models (needs the Debian package rumur).
- `make signoff`: the whole sign-off run on the final layout, then the
  project's own checks and their failing cases (doc/verification.rst,
  Sign-off checks).
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
