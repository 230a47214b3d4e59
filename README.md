# Hopak-HRA

Hopak-HRA is the hairpin recirculation arbiter and loopback translator of one
lookup pipeline: it takes hairpinned packets back on `hp_`, tags and counts them
per flow, rewrites their realm and checksums, buffers them in four striped
queues of 20 `fakeram_256x128` macros and merges them with new traffic from
`nt_` onto `mo_`, returning buffer credits to the lookup stage. One flat ASAP7
level, core clock 1.47 GHz, AHB-Lite registers on a 400 MHz fabric clock.

![Thirteenth routed layout, release 1.7 (RTL of c200501, flow of 3661a18): the L-shaped core with the notch, the 20 macros along the south edge with the clock and AHB-Lite pins at the elbow channel, and the placement density of the cells](doc/layout.png)

The specification is doc/plan.rst and doc/interface.rst; the review table is
doc/design_review.rst; the integration notes are doc/integration.rst; the
tools and their versions are in tools/README.rst. The run records are in
runs/.

## Release 1.7

**Release 1.7 is not signed off: its whole sign-off run failed the `design` check alone**, and release 1.6 stays the signed-off release. Release 1.7 is release 1.6 with the
merged output's lost cycle at a closed bank mended (the thirteenth layout:
RTL of c200501, flow of 3661a18), laid out again in the same outline by a
new run of the whole flow. No ECO script or metal patch was written for the
mend.

- Bank write entries: each bank keeps four hairpin write entries instead of
  two, so a run of reads on one bank (a head of each queue in it) beside
  hairpin pushes to it no longer closes the bank to the reader (c200501;
  plan, Striped buffer). With two, `mo_` lost a cycle now and then with
  short packets at half recirculated.
- Tests that fail on release 1.6's RTL and pass now: `make unit-queue`
  (four reads of one bank in a row beside four pushes) and the new bench
  run `banks` (eight flows, packets of 1 to 128 bytes, half recirculated),
  whose simulator seed 1545 and Verilator seed 633 are cases of `make
  bench`. Over simulator seeds 1 to 2,000 at 50% and at 45% release 1.6
  lost a cycle at two runs and release 1.7 at none (doc/verification.rst,
  Bank write entries).
- Listed: the placed design fills 69.6% of the L, over the floorplan
  check's window of 62 to 66%; the netlist alone fills 67.7%
  (checks/floorplan_misses.txt). The bench's order model fails `banks` at
  about one run in 500 where a hairpin overtakes a bypass packet of its
  flow, which the interface allows (doc/verification.rst, Known
  weaknesses).

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` in the
working tree at 9ed4e32 on the layout that `make final` built (not a clean
clone). That run listed `banks` as a 13th run of sign-off's bench, and its
`design` check failed: "bench/runs: 13 runs (at most 12)". The other 28
checks and every own check passed: setup +2.3 ps at func/SS, hold +5.2 ps at
FF, power 134.06 mW, merged output 1.0, recirculated share 0.5312, latency
11 cycles, and `make check-clocks` 58.8 ps at SS at its worst pin. b0f64d2 takes `banks` off sign-off's run list again (it stays in `make
bench`), and `signoff run --only lock,design,bench,mutants,coverage` at
b0f64d2 then passed all five checks. No whole run was made after that
change, so release 1.7 has no whole SIGNOFF PASS. `make check-clocks` holds
the constraints' clock-path limit, which the sign-off command on this
machine (1.6d) does not judge in `electrical`. The hand-off views are those
of that run (doc/integration.rst). `make check-floorplan`, `make ci-early`,
`make ci-scan`, `make ci-equiv`, `make check-flow` and their failing cases
passed on the same layout; CI for these commits runs on landing and was not
run by hand (runs/thirteenth_layout.rst).

## Release 1.6

**Release 1.6 is signed off: SIGNOFF PASS**, and `make check-clocks` holds the constraints' clock-path limit that this sign-off command does not judge. It is release 1.5 with its clock pins
mended (the twelfth layout: RTL of b50d605, flow of 3661a18), laid out again
in the same outline; only the south edge's pins and the clock roots moved.

- Clock pins: `core_clk` and `hclk` enter in the middle of the elbow
  channel (x = 203.3 and 205.8 um), where four rows at the bottom of the
  channel hold each clock's root buffer right above its pin, and a second
  buffer at the channel mouth carries the net on to the tree (3661a18; plan,
  Clocking). The specification's BUFx2 at each pin now drives a few um of
  wire: the clock pins and the roots' inputs read 19.6 to 19.8 ps at SS and
  13.7 to 13.8 ps at TT in `make check-clocks`, against the constraints'
  60 ps.
- Clock check: `make check-clocks` holds every pin of both trees, the clock
  pins and the roots' inputs among them, to the constraints' clock-path
  limit at SS, TT and FF in both modes, and fails `make signoff` on a pin
  over it (a04a1d6). On release 1.5's layout it fails with 4 pins over at SS
  and 2 at TT in each mode. Its worst pin on the twelfth layout reads
  57.9 ps at SS (42.1 ps at TT, 34.3 ps at FF), at a macro's clock driver.
- The sign-off command on this machine (1.6d) holds slews in `electrical`
  to Liberty's 0.32 ns alone and does not read the constraints'
  `set_max_transition -clock_path`, so `make check-clocks` stands in for
  that part of `electrical` (doc/verification.rst, Sign-off checks).
- The floorplan check wants both clock pins near the middle of the south
  edge, each below a root row (a04a1d6); the listed utilization miss is now
  66.8% of the L placed.

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` in the working
tree at b4685be on the layout that `make final` built (not a clean clone):
**SIGNOFF PASS**, 29 checks passed (lock among them; frozen, antenna,
levels, faults and record not applicable), and "make signoff: SIGNOFF PASS
and every own check passed". Setup +3.1 ps at func/SS, hold +6.8 ps at FF,
power 132.15 mW, 113,919 synthesized cells (the netlist of release 1.5; sign-off's `synth_cells`
1.139e+05), merged output 1.0, recirculated share 0.5312, latency 11 cycles
(runs/twelfth_layout.rst, runs/signoff_twelfth_excerpt.txt). `make check-flow`,
`make ci-early`, `make ci-scan` and `make ci-equiv` passed on the same layout;
CI for these commits runs on landing and was not run by hand.

### Known issues of release 1.5

A sign-off run of 5eca611 from a clean checkout, with a sign-off command
that holds clock paths to the constraints' limit, reported these items,
which release 1.6 mends (runs/twelfth_layout.rst):

- `hopak_hra:electrical:slew/func/SS`: 4 pins over; worst
  `clkbuf_0_hclk/A` 0.1143 ns and `hclk` 0.1107 ns, against 0.06 ns
- `hopak_hra:electrical:slew/func/TT`: 3 pins over; worst
  `clkbuf_0_hclk/A` 0.07913 ns and `hclk` 0.07336 ns
- `hopak_hra:electrical:slew/func/FF`: 1 pin over; `clkbuf_0_hclk/A`
  0.06137 ns
- `hopak_hra:electrical:slew/shift/SS`: 4 pins over; worst
  `clkbuf_0_hclk/A` 0.1143 ns and `hclk` 0.1107 ns
- `hopak_hra:electrical`: two more items, which the report counts without
  naming them

The clock pins sat over macros, 85 um below the first row, so the BUFx2 at
each pin drove that wire, and the project's clock check of release 1.5 read
those pins without holding them to the limit and read no TT.

## Release 1.5

**Release 1.5 is signed off: SIGNOFF PASS**, by the sign-off command on
this machine, which does not judge the constraints' clock-path limit; its
clock pins are over that limit (Known issues of release 1.5, above). It is
release 1.4 with the merged output's miss mended,
laid out again in the same outline (the eleventh layout: RTL of b50d605,
flow of a985e36). The layout is a new run of the whole flow, not an ECO on
release 1.4's routed database, so no ECO script or metal patch was written
for the mend.

- Held packets beside hairpins: slot `j` lies in bank {`j[0]`, `j[1]`}, so
  each stream changes arm at every segment, and while the reader follows a
  held packet that is still arriving its segments take their arm ahead of
  hairpin segments, which wait a cycle in a skid of the write port (ae81f54).
  On release 1.4 a held segment waited whenever a hairpin took its arm, and
  the reader ran dry in the middle of the followed packet. The new case of
  `workload`, pairs beside a run of other hairpins, loses 21 and 16 cycles at
  seeds 1 and 2 on release 1.4 and none at seeds 1 to 1,200 on release 1.5
  (doc/verification.rst, Held stream beside hairpins).
- Fence bits: a held admission sets no fence bit on a bypass SOP that the
  reader has already taken (9c92ad6), as the protocol model has it.
- Throughput: with `+full_rate`, `workload` gives 1.0 at simulator seeds 1
  to 1,200 and `heavy` at 1 to 120 (b50d605), and the Verilator build from a
  random start at `+seed=1` to 200 and 1 to 60. `make bench` passes.
- Flow: the held stream's clock gate opens from registers (b50d605), and the
  ECO stage moves a cell that the router's last violations name (a985e36).
  A held write bus beside the hairpin bus in each arm (d1937c4) removed every
  held wait but overfilled the elbow (3,118 nets on 3,077 free tracks), and
  was replaced (runs/eleventh_layout.rst).
- Listed: the placed design fills 66.9% of the L, over the floorplan check's
  window of 62 to 66% (checks/floorplan_misses.txt).

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` in the working
tree at f5bdeb7 on the layout that `make final` built (not a clean clone):
**SIGNOFF PASS**, 29 checks passed (lock among them; frozen, antenna,
levels, faults and record not applicable), and "make signoff: SIGNOFF PASS
and every own check passed". Setup +0.2 ps at func/SS, hold +7.9 ps at FF,
power 136.05 mW, 113,919 synthesized cells, merged output 1.0, recirculated
share 0.5312, latency 11 cycles (runs/eleventh_layout.rst). CI for these
commits runs on landing and was not run by hand. Release 1.2 was the last
signed-off release before it.

## Release 1.4

**Release 1.4 is not signed off.** It is release 1.3 with two RTL mends of its
fence, each with a bench case that fails on the RTL of release 1.3, laid out
again in the same outline (the tenth layout: RTL of 515114a, flow of
eed0dba). The tenth layout is a new run of the whole flow, not an ECO on
release 1.3's routed database, so no ECO script or metal patch was written
for the mends. Release 1.2 below stays the last signed-off release.

- Held packets behind a bypass packet of their flow: such a packet goes
  into its queue fenced while 1024 - `reserved` - `L` >= `R` + 2 `D` + 112,
  and while a fence stands every held packet is admitted only within that
  room, so rule 2 keeps returning credits until the fenced bypass packets
  pass rule 3 whether or not any queue is read. Release 1.3 asked
  `promised` >= 2 `D` + 112 instead, which no `LIMIT` below 272 allows: its
  pair case in `workload` at a `LIMIT` of 150 to 271 loses 352 and 359
  cycles in 4,000 there, and none on release 1.4.
- Settings behind a fence: the core takes new `LOOKUP_DEPTH` and
  `CREDIT_LIMIT` only while no fence stands, and keeps its traffic disabled
  until then. On release 1.3 a depth raised with fenced packets inside
  deadlocked the block (the depth-change case in `credit`). The protocol
  model passes with the room and its gate and deadlocks without either
  (doc/protocol_models.rst, Fence).
- Flow: the ECO stage tries a clock gate that misses its own enable check
  as its faster twin or a narrower SLVT gate (eed0dba). Two egress gates fed
  from `mo_tready` missed setup by 3.7 and 0.1 ps without it
  (runs/tenth_layout.rst).
- Open, and listed: `workload` with `+full_rate` gives 1.0 at 167 of
  simulator seeds 1 to 200 (8be88cc). At the other 33 its pair case with
  hairpins of other flows at 40% loses 1 to 7 cycles in 4,000, in a held
  packet that the reader follows while hairpins take its arm (the open
  issue of release 1.3's merged output). `heavy` gives 1.0 at seeds 1 to
  60, and the sign-off bench passes at its own seed. `make bench` fails on
  these seeds among its cases. The placed design fills 66.4% of the L,
  over the floorplan check's window of 62 to 66% (checks/floorplan_misses.txt).

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` run from a
clean clone of baabb91 beside the locked limits, with an empty build and
home folder: **SIGNOFF FAIL**, 28 checks passed (lock among them; frozen,
antenna, levels, faults and record not applicable) and `gatesim` failed.
The gate-level runs of `workload` from sign-off's random start 3 lose 2
cycles in the pair case with other hairpins at 40% on both netlists, the
open miss above, so the release cannot be signed off until that miss is
mended. Setup is +0.3 ps at func/SS and hold +4.6 ps at FF, and `mutants`
caught 27 of 30 and 15 of 20 (runs/tenth_layout.rst,
runs/signoff_tenth_excerpt.txt; runs/signoff.csv rewritten by `--record`).
The project's own checks that `make signoff` runs after the verdict passed on
that layout, each with its failing case. CI's checks on the same layout (a
clean clone of e6d7bb2) failed twice: the floorplan check listed the miss at
66.8% where the layout gave 66.4%, and the flow's own check read setup
-0.0 ps at the second gate, which sign-off read as +0.3 ps. 6a977ae lists
the new figure and changes the ECO step for clock gates.
The layout of 6a977ae differs from the whole run's in that gate and in the
hold cells that the step adds. `signoff run --only slack,electrical` on it
gave setup +0.9 ps at func/SS and hold +5.3 ps at FF, with `slack` and
`electrical` passed, and it has had no whole run. CI (.ci/run from a clean clone
of 6a977ae with an empty home folder) passed (make test exit 0 in 1,663 s) and wrote the same final DEF as
that trial (equal SHA-256).

To rebuild the tenth layout as its whole run judged it, check out baabb91
and run `make final`, then `make signoff` and `make handoff`; 6a977ae and
later build the layout with the changed gate step.

## Release 1.3

Release 1.3 (the ninth layout: RTL of fce91ad, flow of 3b7a7da) is not signed
off. Its whole run from a clean clone of 6d9f6c5 gave SIGNOFF FAIL on
`mutants` alone (25 of 30 against 26), and release 1.4 replaces its fence
(runs/ninth_layout.rst, runs/signoff_ninth_excerpt.txt). It rebuilds from
6d9f6c5 with `make final`, `make signoff` and `make handoff`.

## Release 1.2

**Release 1.2 is signed off: SIGNOFF PASS.** It is release 1.1 with three RTL
mends, each with a bench case that fails on the RTL of release 1.1 and passes
after the mend, laid out again in the same outline (the eighth layout: RTL of
d04bcc1, flow of 3b7a7da). The eighth layout is a new run of the whole flow,
not an ECO on release 1.1's routed database, so no ECO script or metal patch
was written for the mends.

- Short packets: a SOP whose flow is known untracked from registers leaves
  the key register in its first cycle with room in the bypass FIFO alone
  (e56a345), and a queue's next head of any flow is eligible in the cycle
  after a pop (85ad142), with a bank closed to reads only in a cycle with a
  hairpin push (45a26c5). The short new-traffic case of `heavy` and the
  short-packet case of `workload` must carry a segment in every cycle; the
  RTL of release 1.1 carries 2,051 of 3,000 and loses 4, 10 and 11 cycles
  there at seed 1.
- Overflow tags: an overflow entry returns both tags to zero when its count
  returns to zero (878bba2); the case in `overflow` fails on release 1.1
  with tags 244 and 245 where 0 is specified.
- Quick reconfiguration: settings taken since the last configuration word
  with the enable at 0 hold the enable at 0 in the next word (42488c8); the
  back-to-back case in `ahb` left the old pair in use in 2 of 12 sequences
  on release 1.1.
- Flow: the clock tree of the seventh layout (plan, Clocking), built to a
  55 ps clock-path slew inside the constraints' 60 ps (3b7a7da), with the
  specification's BUFx2 at the clock pins.
- Listed misses: `workload` with `+full_rate` loses one cycle at simulator
  seed 61 of seeds 1 to 400 (0.9998); every other seed of 1 to 400 and
  `heavy` at seeds 1 to 120 give 1.0 (doc/verification.rst, Known
  weaknesses). The placed design fills 66.2% of the L, over the floorplan
  check's window of 62 to 66%: the synthesized netlist with scan flops,
  taps and macros fills 64.4% of the frozen outline, and placement's
  repairs add 1.8 points (checks/floorplan_misses.txt, runs/eighth_layout.rst).

Its figures come from one whole `make signoff SIGNOFF_RECORD=1` run from a
clean clone of 5ccdbe9 with an empty build and home folder: **SIGNOFF PASS**,
28 checks passed (frozen, antenna, levels, faults and record not applicable),
and "make signoff: SIGNOFF PASS and every own check passed"
(runs/eighth_layout.rst, runs/signoff_eighth_excerpt.txt; runs/signoff.csv
rewritten by `--record`). That clone stood where the locked limits were not
beside it, so its `lock` check was not applicable; `signoff run --only lock`
from a clone of the same commit beside them passed (2 of 2 items). Setup is
+7.9 ps at func/SS and hold +7.3 ps at FF. The power figure (141.88 mW) is
not comparable with release 1.1's: sign-off takes the activity of the whole
`workload` run, which now carries the short-packet case after its window,
and the power job of this release is deferred. Open: the listed misses above
and the weaknesses in doc/verification.rst.

To rebuild the eighth layout and run its sign-off, check out 5ccdbe9 and
run `make final`, then `make signoff` and `make handoff`. The run record is
runs/eighth_layout.rst.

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
changes since, the last one that of release 1.7). Thirteen routed layouts exist:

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
- The seventh layout plans the clock tree from the gates down and cut
  sign-off's power figure to 119.35 mW; its whole run failed sign-off's
  `sdc` check on the clock pins' driver (runs/seventh_layout.rst).
- The eighth layout, release 1.2, carries the three RTL mends and the clock
  tree of the seventh, built to 55 ps with the specification's BUFx2 at
  the clock pins (runs/eighth_layout.rst).
- The ninth layout, release 1.3, carries the two mends for new traffic at
  the key register, through the flow of release 1.2 (runs/ninth_layout.rst).
- The tenth layout, release 1.4, carries the fence room and the settings
  that wait for it, and the ECO step for clock gates at their own enable
  check (runs/tenth_layout.rst).
- The eleventh layout, release 1.5, carries the held stream's mends and the
  ECO step for the router's last violations (runs/eleventh_layout.rst).
- The twelfth layout, release 1.6, moves the clock pins into the elbow
  channel, with root rows and mouth repeaters (runs/twelfth_layout.rst).
- The thirteenth layout, release 1.7, carries four hairpin write entries
  in each bank, through the flow of release 1.6 (runs/thirteenth_layout.rst).

The block is flat, so flat timing across a hierarchy does not apply. The
table gives the targets against release 1.7, whose whole run failed only
its `design` check (section Release 1.7); release 1.6, the last signed-off
release, and earlier ones give their figures in their sections above and in
their run records.

| Target | Release 1.7 (thirteenth layout, whole run at 9ed4e32, function checks at b0f64d2) |
|---|---|
| Merged output, segments per cycle, at least 1.0 | 1.0 in the sign-off bench; with `+full_rate`, 1.0 in `workload` at simulator seeds 1 to 300 and in `heavy` at 1 to 100; `banks` keeps a segment in every cycle at seeds 1 to 2,000 at 50% and 45% recirculated, but for the order model's failures (Known weaknesses) |
| Recirculated share, at least 0.5 | 0.5312 in the sign-off bench |
| Uncontended hairpin latency, at most 14 cycles | 11 (sign-off bench) |
| Cells (planned about 80,000, replaced by the synthesized size) | 123,416 standard cells from synthesis (sign-off's `synth_cells` 1.234e+05) |
| Die area, at most 104,720 um2 | 104,714 um2 (409.10 x 255.96 um) |
| Elbow cut below the notch, about 70% of its free tracks | 2,218 nets on 3,066 free tracks (72%, `make cut-tracks`) |
| Global route after repair | 842 gcell edges over the adjusted capacity, none short of tracks |
| Router violations | 0 (detailed route and ECO) |
| Setup slack after routing | +2.3 ps at func/SS in sign-off's timing reports |
| Hold slack after routing | +5.2 ps at FF |
| DRC | no marker of a judged rule (sign-off `drc`) |
| Slew at most 0.32 ns | no pin over (sign-off `electrical`); worst 0.286 ns at SS |
| Clock tree (port register skew at most 34 ps, clock pin slew at most 60 ps) | pass (sign-off `clocks`): func port registers of `core_clk` within 21.1 ps of their mean at SS; clock pin slew 36.6 ps at TT; `make check-clocks` 58.8 ps at SS at its worst pin (limit 60 ps), the clock pins and the roots' inputs 19.8 to 20.1 ps |
| Static IR drop 2.4% at peak | 1.38% VDD, 2.20% VSS (sign-off `ir`) |
| IR map at 1.25 times peak, within 3% | doc/ir_map_thirteenth_layout.png: 1.73% VDD, 2.75% VSS |
| Power | 134.06 mW in the sign-off workload run |
| Other sign-off checks (LVS, routing, placement, grid, macros, power, parasitics, corners, equivalence, structure, crossings, exceptions, constraints, gate simulation, rebuilt views) | pass (28 checks passed, lock among them); `design` failed on the bench's 13 runs, so SIGNOFF FAIL; `design` passed at b0f64d2 |
| Coverage, 90% lines and branches | 99.67% lines, 99.36% branches (b0f64d2) |
| Mutants, 26 of 30 and 14 of 20 | 28 of 30, 16 of 20 (b0f64d2; survivors 10 and 21, and 99, 102, 104 and 105 of the control draw) |
| SLVT share at most 32%, utilization of the L | 20.56% SLVT; L at 73.50% routed, 69.6% placed (listed miss) |
| Scan chains and reset state | 16 chains shift 44,683 flops; all 8 control outputs known after reset (own checks of the same run) |
| Memory BIST over AHB-Lite on the routed netlist | passes in 2,596 core cycles; 20 of 20 stuck bits caught (own checks of the same run) |
| LEF abstract | the same as release 1.6 (sign-off `rebuilt`) |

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
  `build/handoff/` (doc/integration.rst). `make signoff` builds them too,
  after its run. The hand-off views of release 1.7 are built from the layout
  of a checkout of 9ed4e32 (doc/integration.rst).
- `make cut-tracks`: nets and free tracks across the two elbow cuts.
- `make place`, `make picture`, `make bench`.

Needed tools: the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Verilator, and the `signoff` command,
which is the project's sign-off: only SIGNOFF PASS counts.
