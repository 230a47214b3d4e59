# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the tools and their versions are in tools/README.rst.

## Status

Not signed off. The RTL passes its twelve-run testbench; the layout reaches
detailed placement with placed timing within its target, and the clock tree
and routing stages are in progress. The open items stand in signoff/pending.
No layout picture is committed yet, since no routed layout exists.

| Target | Measured | Run, commit |
|---|---|---|
| Merged output, segments per cycle (both saturated runs) | 1.0 at the sign-off bench seed; over simulator seeds 1 to 40, heavy 1.0000 and workload 0.9985 to 1.0000 (open, see the plan's Throughput section) | sign-off bench and seed sweep, 96626d7 |
| Recirculated share | 0.53 (workload), 0.50 (heavy) | bench, 271a9d5 |
| Uncontended hairpin latency, at most 14 cycles | 11 | bench latency run, 271a9d5 |
| Cells, about 80,000 | about 100,000 at TRACKER_ENTRIES = 32 (149,161 at 128) | first synthesis, b44127e |
| Placed setup slack at SS, within -34 ps | +2.3 ps (-99.6 ps after the clock tree) | placement, 6ee35c4 |
| SLVT share, at most 32% | 19.5% after placement | checks/vt_share, e180616 |
| Coverage, 90% lines and branches | pass | sign-off coverage |
| Mutants, 26 of 30 and 14 of 20 | 22 of 30, 15 of 20 | sign-off mutants, 30e0202 (open) |
| Equivalence of the placed netlist | proved | make equiv |
| Static IR drop 2.4% at peak | not measured | |

## Use

- `make test`: what CI runs (sign-off lock, design and bench checks, unit
  benches, synthesis to detailed placement, the early constraint check, the
  floorplan check and its failing case, equivalence).
- `make model`: the Murphi models (needs the Debian package rumur).
- `make signoff`: the whole sign-off run on the final layout, then the
  project's own checks and their failing cases (doc/verification.rst,
  Sign-off checks).
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
