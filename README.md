# bfe, the BIER bitstring forwarding engine

`bfe` is the bitstring forwarding engine of one forwarding pipeline of the core
router chip, which carries four of them. It takes a BIER bitstring from the
header parser as 256-bit beats, looks up the forwarding bit mask of each of its
10 neighbor lanes in that lane's own SRAM macro, and streams the masked chunks,
the residual and, on the last beat, the copy vector to the replication engine
at one beat a cycle. It is one flat hardened block in the ASAP7 kit, on the
yield-approved cell list, at 1.1 GHz, with ten `fakeram7_256x256` macros.

Release 1.2 is the 12-lane derivative `bfe12`: the function of release 1.1 at
the 12 lanes of the requirements, with twelve macros and a 12-bit copy vector,
laid out from its own synthesis on its own outline of 587.466 um by 148.5 um
(doc/bfe12.rst). It is built from `rtl/` with the lane-disable patch applied to
a copy at `LANES` = 12, in `build/bfe12` (`make bfe12-TARGET`).

Release 1.3 is the 1,200 MHz grade `bfe12_1200`: `bfe12` closed with
`core_clk` at 833 ps on the outline, pin order and pin positions of release
1.2, so that the chip can take it in place of `bfe12` (doc/bfe12_1200.rst). Its
RTL is that of `bfe12` under its own top name; synthesis, layout and every
repair run at the grade's period, in `build/bfe12_1200`
(`make bfe12_1200-TARGET`).

Release 1.3 is declared at commit f0a2f54: a `make signoff` from an empty
build folder at that commit gave SIGNOFF PASS with the release bars for all
four configurations (`signoff/bfe.toml`, `signoff/bfe_eco.toml`,
`signoff/bfe12.toml` and `signoff/bfe12_1200.toml`), and the project's own
checks passed on the four layouts (runs/release-1.3.rst).

Release 1.2 is declared at commit 779867b: a `make signoff` from an empty
build folder at that commit gave SIGNOFF PASS with the release bars for all
three configurations (`signoff/bfe.toml`, `signoff/bfe_eco.toml` and
`signoff/bfe12.toml`), and the project's own checks passed on the three
layouts (runs/release-1.2.rst).

Release 1.1 adds the lane-disable register `LANE_DIS` (0x0440), which stops
the copies to a neighbor in one register write, and revision 1 in `ID`. It is a
functional ECO on the routed layout of release 1.0: a patch to a copy of the
sources (`eco/lane_disable.patch`) and a scripted stage that adds 197 cells in
free sites, with no released cell moved and the outline, pins and pin order
unchanged (doc/lane_disable.rst, runs/eco-lane-disable.rst).

Release 1.1 is declared at commit 31e0f5c: a `make signoff` from an empty
build folder at that commit gave SIGNOFF PASS with the release bars for both
configurations (`signoff/bfe.toml` for release 1.0, `signoff/bfe_eco.toml` for
release 1.1), and the project's own checks passed on both layouts
(runs/release-1.1.rst).

Release 1.0 is declared at commit de01308 (runs/release-1.0.rst). Its RTL,
testbench, constraints and scripts are those of this tree, and `make final
views` still builds its layout and views, which `make signoff` signs off
before the ECO (`signoff/bfe.toml`); its views are kept in
`views/release-1.0/`.

![routed layout](runs/bfe_route.png)

Routed layout of `bfe` (run `route-hold-cause`): ingress pins at the north
centre, the macros in facing pairs around the lane channels, egress pins under
their lanes on the south edge, and the register port, clocks, resets and scan
pins on the east edge.

![routed layout of bfe12](runs/bfe12_route.png)

Routed layout of `bfe12` (run `route-bfe12-margin`, the picture that
`make bfe12-final` draws, reduced to 32 colours by ImageMagick's `convert`):
six macro pairs across the strip.

![routed layout of bfe12_1200](runs/bfe12_1200_route.png)

Routed layout of `bfe12_1200` (run `route-bfe12-1200-margin`, drawn and
reduced the same way): the outline and pins of `bfe12`.

## Targets

### bfe (releases 1.0 and 1.1)

Figures from the sign-off run of release 1.1 (run `signoff-eco`, commit
cf84731, repeated exactly by the release run at 31e0f5c) on the ECO's layout of
run `eco-lane-disable`, unless the last column names another.

| target | specification | measured | check |
|---|---|---|---|
| `core_clk` setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 at 909 ps | +31.8 ps (TT +170.9, FF +242.8) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +20.7 ps at SS, +6.2 ps at FF | sign-off slack |
| ingress, egress and register port budgets | 400 ps, 360 ps, 5 ns each way | met in both modes (egress output hold +34.9 ps at FF) | sign-off sdc and slack |
| port register skew, `core_clk` (the sign-off's bound, 5% of the period, at every corner) | at most 45.45 ps | 42.8 ps at SS, 2.65 ps under the bound | sign-off clocks |
| scan enable in shift mode | timed at 10 ns | setup +3,732 ps at SS, hold +66.9 ps at FF | sign-off slack, `make paths` |
| last chunk to copy vector without backpressure | at most 6 cycles | 6 | sign-off bench and goals |
| sustained rate | one chunk a cycle (100%) | 100% | sign-off bench and goals |
| cells outside the approved list | 0 | 0 | own check on the routed layout |
| SLVT share of instances | at most 35% | 4.35% | own check on the routed layout |
| starting utilization | 48% | 48.0% | own floorplan check |
| static IR drop, 6 mW a macro | 3% on each rail | 2.00% | sign-off ir (an estimate, see below) |
| die area (locked outline) | at most 73,124 um2 | 73,123 um2 | sign-off goals |
| signal layers | M1 to M7, grid on M8 and M9 | met | sign-off routing |
| cells | about 50,000 planned | 54,868 routed (release 1.0: 54,671) | sign-off placement |
| ECO: released cells moved, cells added | 0 moved, at most 400 added | 0 moved (0 resized or removed), 197 added | sign-off frozen and goals |
| scan, all chains shift | 8 chains, east edge | 8 chains pass | own scan shift simulation |

### bfe12 (release 1.2)

Figures from the sign-off run of `bfe12` (run `signoff-bfe12`, commit
c5fe2d6, repeated exactly by the release run at 779867b) on the layout of run
`route-bfe12-margin`.

| target | specification | measured | check |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 909 ps | +37.2 ps (TT +159.6, FF +227.0) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +30.0 ps at SS, +2.4 ps at FF | sign-off slack |
| ingress, egress and register port budgets | 400 ps, 360 ps, 5 ns each way | met in both modes | sign-off sdc and slack |
| port register skew, `core_clk` (the sign-off's bound, at every corner) | at most 45.45 ps | 42.2 ps at SS, 39.0 at TT, 37.4 at FF; 3.3 ps under the bound | sign-off clocks |
| union chains, broadcast, `advance` and core reset paths at SS | slack >= 0 | +78.1, +231.5, +166.1 and +134.1 ps | `make bfe12-paths` on the sign-off run |
| last chunk to copy vector without backpressure | at most 6 cycles | 6 | sign-off bench and goals |
| sustained rate | one chunk a cycle (100%) | 100% | sign-off bench and goals |
| cells outside the approved list | 0 | 0 | own check on the routed layout |
| SLVT share of instances | at most 35% | 5.43% | own check on the routed layout |
| starting utilization | 48% | 48.0% | own floorplan check |
| static IR drop, 6 mW a macro | 3% on each rail | 2.06% (`VDD` 1.62%) | sign-off ir (an estimate) |
| die area | fixed at the first synthesis, a goal after this release | 87,238.7 um2 | own floorplan check |
| cells | about 63,000 (the limits' estimate), at most 126,000 | 66,044 routed | sign-off size and placement |
| scan, all chains shift | 8 chains, east edge | 8 chains pass | own scan shift simulation |

### bfe12_1200 (release 1.3)

Figures from the sign-off run of `bfe12_1200` (run `signoff-bfe12-1200`,
commit 1ed6ab1, repeated exactly by the release run at f0a2f54) on the layout
of run `route-bfe12-1200-margin`.

| target | specification | measured | check |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 833 ps | +34.4 ps (TT +134.4, FF +183.1) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +24.8 ps at SS, +6.1 ps at FF | sign-off slack |
| ingress, egress and register port budgets, unchanged in ps | 400 ps, 360 ps, 5 ns each way | met in both modes | sign-off sdc and slack |
| port register skew, `core_clk` (5% of 833 ps, at every corner) | at most 41.65 ps | 22.1 ps at SS, 19.6 at TT, 21.8 at FF | sign-off clocks |
| last chunk to copy vector without backpressure | at most 6 cycles | 6 | sign-off bench and goals |
| sustained rate | one chunk a cycle (100%) | 100% | sign-off bench and goals |
| cells outside the approved list | 0 | 0 | own check on the routed layout |
| SLVT share of instances | at most 35% | 4.98% | own check on the routed layout |
| starting utilization, outline of `bfe12` | 48% | 48.0% | own floorplan check |
| outline, pins and pin positions | those of `bfe12` | equal | own view check against views/release-1.2 |
| static IR drop, 6.55 mW a macro | 3% on each rail | 2.25% (`VDD` 1.76%) | sign-off ir (an estimate) |
| die area | at most 87,239 um2 | 87,238.7 um2 | sign-off goals |
| cells | at most 138,000 | 66,002 routed, 46,001 synthesized | sign-off size and placement |
| power at TT, workload | none | 128.3 mW (119.2 in the macros) | sign-off power (an estimate) |
| scan, all chains shift | 8 chains, east edge | 8 chains pass | own scan shift simulation |

The macro has a typical-corner Liberty view only. Its delays and checks are
derated by the kit's own corner ratios (specification, section Macro
derates), and the timing through it, its power and so the IR drop are
estimates. The drop rests on bumps every 50 um on each rail, fed to the M9
straps (integration notes). The timing models carry no on-chip variation on
their arcs; the chip derates them as it does its cells.

## Status

RTL freeze is declared at commit 3682660: the RTL, `LANES` = 10 and the core
outline of 535.194 um by 133.92 um (die 537.354 um by 136.08 um,
73,123.1 um2, a goal of the locked limits) are fixed. Release 1.1 changes the
RTL only through `eco/lane_disable.patch`.

Open, with nothing in `signoff/pending`:

- The egress and ingress gated branches are not set against the mean register
  arrival, from which the port budgets count. 203 egress and about 280 ingress
  bits keep a hold buffer each; three attempts moved the misses onto the E5 to
  skid paths instead (runs/hold-cause.rst, design review L-5).
- One mutant survives the sign-off mutant check of both releases: a pair's E2
  data clock-gate enable stuck at 1, which changes only idle macro pins and
  power. The sign-off command refuses a bench that reaches inside the design,
  so the rule that the bank holds in a bubble is checked by `make e2-hold`
  instead, which catches that mutant (design review V-1).
- The port register skew of `core_clk` is held by the sign-off to 5% of the
  period, 45.45 ps, at every corner. Release 1.1 measures 42.8 ps at SS, 2.65
  ps under it (38.8 ps in release 1.0), since the packet's disable gate takes
  its clock from the packet gate's clock net. `bfe12` measures 42.2 ps at SS,
  3.3 ps under it, after its egress registers were brought to the mean arrival
  on the routed tree; its ingress registers, the worst now, were not moved,
  since that would cost the ingress inputs hold buffers. `bfe12_1200` measures
  22.1 ps at SS against its 41.65 ps, with its E1 data gate balanced by one
  buffer and 20 more hold buffers on the ingress inputs than `bfe12`.
- Hold at FF of `bfe12` is +2.4 ps, on the input `scan_in[3]` into pair 5; its
  routed ECO times the ports against the reference register that the tree stage
  picked, which reads such port paths about 5 to 8 ps more kindly than the
  sign-off. The ECO of `bfe12_1200` times them against each corner's own
  register, as the sign-off does (+6.1 ps at FF); release 1.2 keeps its
  scripts and layout.
- The flat timing of four copies at the chip was not run.

## Use

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, sign-off of lock, design, bench, mutants and coverage of releases 1.1 and 1.0 and of `bfe12`, the E2 hold check, synthesis and its equivalence check, layout through placement repair, equivalence of the placed netlist, scan shift, the four-state reset check, the early sign-off on the placed layout, and the floorplan and cell checks, for `bfe` and then `bfe12`; then for `bfe12_1200` the comparison of its RTL with that of `bfe12`, its bench without mutants and coverage, synthesis and its equivalence check, placement with the floorplan check, the early sign-off and the cell check (about 18 minutes in a clean clone) |
| `make` | synthesis, layout to GDS and the hand-off views |
| `make signoff` | all of the above from a clean checkout, the whole sign-off run of release 1.0, of release 1.1, of `bfe12` and of `bfe12_1200` (`SIGNOFF_FLAGS=--release` for the release bars), and the own checks on the four routed layouts, the hand-off views, timing models and the grade's drop-in comparison among them |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, logical and physical netlists, SPEF, Liberty at SS, TT and FF, SDC by mode and the pin table |
| `make check-views` | ports, directions and pin positions of the views against each other |
| `make compare-timing-model` | the timing models' arcs against the routed block's own timing at each corner |
| `make e2-hold` | the testbench on the RTL with a check that each pair's E2 data bank holds in a bubble |
| `make paths` | the worst macro and scan-enable paths of the signed-off layout at SS and FF |
| `make bfe12-TARGET` | any rule above for the 12-lane derivative, in `build/bfe12` (`bfe12-bench`, `bfe12-place`, `bfe12-final`, `bfe12-views`, `bfe12-signoff-checks`, `bfe12-paths`) |
| `make bfe12_1200-TARGET` | the same for the 1,200 MHz grade, in `build/bfe12_1200`, and `bfe12_1200-rtl-same`, which compares its RTL with that of `bfe12` |
| `make cases` | writes the directed vectors in `tests/cases/` from the reference model |
| `make eco-src` | the sources of release 1.1: a copy in `build/eco/src` with `eco/lane_disable.patch` applied |
| `make eco-bench` | sign-off of lock, design, bench, mutants and coverage of the patched copy (`signoff/bfe_eco.toml`) |
| `make eco-final` | the ECO on the routed release 1.0 layout, through fill, GDS and the pictures, in `build/eco/flow` |
| `make eco-views` | the hand-off views of release 1.1 in `build/eco/views/`, and their consistency check |
| `make eco-checks` | the own checks on the ECO's layout: cells, floorplan and chains, equivalence with the patched RTL, scan shift, four-state reset, E2 hold and views |
| `make eco-paths` | the worst paths through the ECO's cells, and of all, on its sign-off run |

`build/` is the work folder and is not kept in the repository. The abstract
LEF, the timing models and the pin table of each release are kept in
`views/release-1.0/`, `views/release-1.1/`, `views/release-1.2/` (cell
`bfe12`) and `views/release-1.3/` (cell `bfe12_1200`).

## Tools

The sign-off command `signoff` judges the block, and the project needs it
installed. Synthesis, layout, simulation and the equivalence check use the
installed tools listed in [tools/README.rst](tools/README.rst), with
OpenROAD-flow-scripts for the layout stages, OpenROAD for the picture and the
ECO's extraction, Verilator, Yosys and KLayout. Python 3 with pytest runs the
reference model's tests.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, its floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, framing, register map, table commands and resets
- [doc/lane_disable.rst](doc/lane_disable.rst): release 1.1, the lane disable and its ECO
- [doc/bfe12.rst](doc/bfe12.rst): release 1.2, the 12-lane derivative, its plan and closure
- [doc/bfe12_1200.rst](doc/bfe12_1200.rst): release 1.3, the 1,200 MHz grade, its plan and closure
- [doc/microarchitecture.rst](doc/microarchitecture.rst): the pipeline and units as built
- [doc/verification.rst](doc/verification.rst): the test plan and its results
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and later, and the tests that cover them
- [doc/integration.rst](doc/integration.rst): outline, pins, clocks, resets, grid, scan, constraints and views for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
