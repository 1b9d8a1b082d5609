# bfe, the BIER bitstring forwarding engine

`bfe` is the bitstring forwarding engine of one forwarding pipeline of the core
router chip, which carries four of them. It takes a BIER bitstring from the
header parser as 256-bit beats, looks up the forwarding bit mask of each
neighbor lane in that lane's own SRAM macro, and streams the masked chunks, the
residual and, on the last beat, the copy vector to the replication engine at
one beat a cycle. It is one flat hardened block in the ASAP7 kit, on the
yield-approved cell list, with one `fakeram7_256x256` macro a lane. The current
release, 1.6, is `bfe12_1200_lp`: the 12-lane block at 1,200 MHz with the
function of release 1.5, each lane's macro clock gated when the lane does not
use it, the error counters' clear mended, spare cells and revision 3, on the
outline and pins of release 1.5.

![routed layout of bfe12_1200_lp, release 1.6](runs/bfe12_1200_lp_route.png)

Routed layout of release 1.6 (run 13 of `route-bfe12-1200-lp`, the picture
that `make bfe12_1200_lp-final` draws, reduced to 32 colours by ImageMagick's
`convert`): ingress pins at the north centre, six facing macro pairs around
the lane channels, egress pins under their lanes on the south edge, and the
register port, clocks, resets and scan pins on the east edge. Release 1.5's
layout is [runs/bfe12_1200_r15_route.png](runs/bfe12_1200_r15_route.png).

## Releases

| release | level | what changed | declared at | run |
|---|---|---|---|---|
| 1.0 | `bfe` | the 10-lane block at 1.1 GHz on its frozen outline | de01308 | runs/release-1.0.rst |
| 1.1 | `bfe_eco` | `LANE_DIS` (0x0440) and revision 1 in `ID`, a functional ECO on the routed layout of 1.0 (doc/lane_disable.rst) | 31e0f5c | runs/release-1.1.rst |
| 1.2 | `bfe12` | the 12-lane derivative on its own outline (doc/bfe12.rst) | 779867b | runs/release-1.2.rst |
| 1.3 | `bfe12_1200` | `bfe12` closed at 833 ps on the outline and pins of 1.2 (doc/bfe12_1200.rst) | f0a2f54 | runs/release-1.3.rst |
| 1.4 | `bfe12_1200` | spare cells and a revision field of tie cells in the base of 1.3, a drop-in for it (doc/spares.rst) | bbded4e | runs/release-1.4.rst |
| 1.5 | `bfe12_1200_eco` | `LOCAL_DIS` (bit 31 of 0x0440) and revision 2 in metal and vias alone on the layout of 1.4 (doc/local_disable.rst) | 4be63a7 | runs/release-1.5.rst |
| 1.6 | `bfe12_1200_lp` | new base layers: gated macro clocks, `LOCAL_DIS` in the RTL, the counters' clear against a stalled event mended, spare cells and revision 3, on the outline and pins of 1.5 (doc/macro_clock_gating.rst) | ab7b03f | runs/release-1.6.rst |

Each release was declared on a commit at which `make signoff
SIGNOFF_FLAGS=--release`, from an empty build folder in a fresh clone, gave
SIGNOFF PASS for every level and the project's own checks passed. At the head,
`make signoff` rebuilds and signs off releases 1.0 (`signoff/bfe.toml`), 1.1
(`signoff/bfe_eco.toml`), 1.2 (`signoff/bfe12.toml`), 1.4
(`signoff/bfe12_1200.toml`), 1.5 (`signoff/bfe12_1200_eco.toml`) and 1.6
(`signoff/bfe12_1200_lp.toml`), and releases 1.0 to 1.2 and 1.4 to 1.6 rebuild
exactly as declared. Release 1.3
builds from its commit f0a2f54. The abstract, timing models and pin table of
each release are kept in `views/release-1.N/`.

## Targets of release 1.6

`bfe12_1200_lp` is the grade's next base layers: the function of release 1.5
with each lane's macro clock gated when the lane does not use it (a beat whose
chunk is all zeros, an idle cycle, a stall), on the outline and pins of
release 1.5, with spare cells again and revision 3 (doc/macro_clock_gating.rst).
Its error counters count an event in the cycle after its beat is taken, so a
clear made while a stall holds that beat in E1 clears it too; releases 1.0 to
1.5 leave that one event counted (doc/interface.rst, Register map). Figures
from the sign-off run of `bfe12_1200_lp` (run `signoff-bfe12-1200-lp`, third
run) on the layout of run `route-bfe12-1200-lp` (run 13), repeated by the
release run (runs/release-1.6.rst); the power lines below the sign-off's are
the power script's (run `power-bfe12-1200-lp`). The macro has a typical-corner
Liberty view only, so the timing through it, its power and the IR drop are
estimates.

| target | specification | measured | check |
|---|---|---|---|
| `core_clk` setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 at 833 ps | +41.2 ps (TT +147.9, FF +199.5) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +28.9 ps at SS, +7.0 ps at FF (TT +18.0) | sign-off slack |
| ingress, egress and register port budgets | 400 ps, 360 ps, 5 ns each way | met in both modes | sign-off sdc and slack |
| port register skew, `core_clk` (5% of 833 ps, at every corner) | at most 41.65 ps | 32.6 ps at SS, 22.2 at TT, 18.3 at FF | sign-off clocks |
| last chunk to copy vector without backpressure | at most 6 cycles | 6 | sign-off bench and goals |
| sustained rate | one chunk a cycle (100%) | 100% | sign-off bench and goals |
| cells outside the approved list | 0 | 0 | own check on the routed layout |
| SLVT share of instances | at most 35% | 4.50% (3,012 of 66,948, spares included) | own check on the routed layout |
| starting utilization, outline and pins of release 1.5 | 48%, unchanged | 48.0%; abstract and pin table equal to release 1.5 | own floorplan and view checks |
| static IR drop, 6.55 mW a macro | 3% on each rail | 1.55% (`VDD` 1.26%) | sign-off ir (an estimate) |
| die area | at most 87,239 um2 | 87,238.7 um2 | sign-off goals |
| cells | at most 138,000 | 66,005 routed and 943 spares | sign-off size and placement |
| power at TT, workload | at most 105 mW (level's goal) | 89.6 mW (release 1.5: 129.1); macros 82.6, clock tree 2.6, leakage 1.6 | sign-off power (an estimate) |
| energy of the workload | none | 5,693 nJ in 63,546 ns (release 1.5: 8,206 nJ) | sign-off power |
| power at TT, rate window (6,215 cycles at one beat a cycle) | at least 5% below release 1.5 | 157.6 mW against 173.0 mW, 8.9% less | own power script |
| power at TT, idle with tables loaded | none | 82.4 mW against 122.9 mW | own power script |
| macro clock gating | clocked only for a nonzero beat, a write or a readback | 4,828 of 76,674 cycles a lane in the workload | own gating check |
| spares and revision | by name and region, revision 3 | 943 in 49 clusters, revision field reads 0x03 | own spare report |
| scan, all chains shift | 8 chains, east edge | 8 chains pass | own scan shift simulation |

The workload run is 76,674 core cycles (63,546 ns in the sign-off's
simulation). 91.6% of its cycles are idle while the register port loads the
tables, 6,414 carry a beat, and 25.1% of those beats carry a chunk that is all
zeros (gating check, workload run). The saving rests on both shares: with
traffic at one beat a cycle and no zero chunk, the gates would save nothing.
The routed layout is [runs/bfe12_1200_lp_route.png](runs/bfe12_1200_lp_route.png).

The figures of the other releases are in their release records. At the head
they read:

| level | setup at SS | hold, worst corner | port register skew at SS (bound) | IR drop | cells routed |
|---|---|---|---|---|---|
| `bfe` (1.0) | +22.9 ps at 909 ps | +6.0 ps | 38.8 ps (45.45) | 2.00% | 54,671 |
| `bfe_eco` (1.1) | +31.8 ps at 909 ps | +6.2 ps | 42.8 ps (45.45) | 2.00% | 54,868 |
| `bfe12` (1.2) | +37.2 ps at 909 ps | +2.4 ps | 42.2 ps (45.45) | 2.06% | 66,044 |
| `bfe12_1200` (1.3, at f0a2f54) | +34.4 ps at 833 ps | +6.1 ps | 22.1 ps (41.65) | 2.25% | 66,002 |
| `bfe12_1200` (1.4) | +4.6 ps at 833 ps | +4.0 ps | 21.2 ps (41.65) | 2.26% | 65,283 |
| `bfe12_1200_eco` (1.5) | +28.1 ps at 833 ps | +4.0 ps | 21.2 ps (41.65) | 2.26% | 65,283 |

## Status

Release 1.5 is declared at commit 4be63a7 (runs/release-1.5.rst).
Release 1.6 is declared at commit ab7b03f: the release run there gave SIGNOFF
PASS for all six levels, the own checks passed and release 1.6's rate window
drew 8.9% less than release 1.5's, in 203 minutes (runs/release-1.6.rst).
Release 1.6 is the delivered block. No metal change of release 1.5 was made
for the counter mend, so nothing is built under the level `bfe12_1200_eco2`,
whose limits stand in `signoff/`. Open, with nothing in `signoff/pending`:

- Release 1.6: the hang of the gated macro clocks on the tree judges each
  candidate net on the placement estimate, which misses a far net's routed
  lead by 45 to 75 ps at SS. Run 13 hung no gate high in the tree and has
  leads of 22 to 74 ps at FF, but a bound at SS did not keep run 11 off such a
  net (runs/route-bfe12-1200-lp.rst, Counter mend).
- Release 1.6: port register skew at SS is 32.6 ps at `u_egress.advance`,
  against 41.65 ps, and the ingress inputs' hold buffers move setup from
  layout to layout by 20 to 60 ps.
- Release 1.6: within 5 um of 15 of the 49 spare clusters (two ingress, the
  register port, the three residual and 9 of the south band) M2 has 5% or
  less free, though the clusters moved to where placed cells have fewest pins;
  M3 has at least 53% and M4 28% free at every cluster.
- Release 1.6: the bench's counter window still opens 12 core cycles before
  `cfg_req`, looser than the interface's rule, and the counter rounds at the
  end of the run `stall` cover one timing and one form of each event
  (doc/verification.rst, Release 1.6).

- The change rebuilt every net whose pins it moved, and those nets had wires
  up to M7, so the masks of M1 to M7 and V1 to V6 are made again. Keeping the
  upper masks would need those nets' upper wires kept and only their ends
  routed again, which was not tried.
- A spare tie cell with an open output that a metal change takes counts as an
  added cell at sign-off, so release 1.5 sets revision 2 by swapping the loads
  of two released ties, and the spare ties beside the revision bits stay unused
  (doc/spares.rst, Revision field).
- The bench cannot see the cycle between `cfg_req` and `cfg_ack` in which a
  write of 0x0440 takes effect in the core, since the interface gives no bound
  there; a write is checked on the packets on both sides of it
  (doc/verification.rst, Release 1.5).
- The spare flops of the free clock tree arrive from 54 ps after to 4 ps before
  the mean of `core_clk` at SS; the three that release 1.5 takes are joined to
  the gated nets of their neighbours and arrive with them.
- The egress and ingress gated branches of `bfe` are not set against the mean
  register arrival (design review L-5), and one mutant survives the sign-off
  mutant check of releases 1.0 and 1.1, caught by `make e2-hold` instead
  (design review V-1).
- The flat timing of four copies at the chip was not run.

## Use

| command | what it does |
|---|---|
| `make test` | the CI run: model tests; the sign-off's lock, design, bench, mutants and coverage of releases 1.1 and 1.0 and of `bfe12`; the E2 hold check; synthesis and its equivalence check; layout through placement repair with the floorplan check; equivalence of the placed netlist; scan shift; the four-state reset check; the early sign-off and the cell check, for `bfe` and `bfe12`; for `bfe12_1200` the comparison and the proof of its RTL against that of `bfe12`, its bench, synthesis, placement with the floorplan check, the early sign-off, the cell check and the spare report; for `bfe12_1200_eco` the sign-off's lock, design, bench, mutants and coverage of the patched RTL; the early sign-off of `bfe_eco` and `bfe12_1200_eco` on the synthesized netlists of their patched RTL; for `bfe12_1200_lp` the sign-off's bench, mutants and coverage, the gating check, synthesis and its equivalence check, placement with the floorplan check, the early sign-off, the cell check and the spare report; three lines of levels side by side after the shared inputs |
| `make` | synthesis, layout to GDS and the hand-off views of `bfe` |
| `make signoff` | every level from a clean checkout, the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for the release bars), and the own checks on the six routed layouts; four lines of levels build side by side and their sign-off runs take turns |
| `make TARGET`, `make bfe12-TARGET`, `make bfe12_1200-TARGET` | any rule for `bfe`, for `bfe12` in `build/bfe12`, or for `bfe12_1200` in `build/bfe12_1200`: `place`, `final`, `views`, `check-views`, `compare-timing-model`, `e2-hold`, `paths`, `signoff-checks` |
| `make bfe12_1200-check-spares` | the spare report of the routed layout: counts and area by type and region, tie-offs, open outputs, revision ties, reach and the tracks left near each cluster |
| `make bfe12_1200-hold-margin`, `make bfe12_1200-spare-clocks` | the ECO's hold slack against sign-off's on the worst endpoints at FF, and the spare flops' clock arrivals |
| `make bfe12_1200-rtl-same`, `make bfe12_1200-rtl-equiv` | the grade's RTL against that of `bfe12`, by text and by proof |
| `make eco-final`, `make eco-views`, `make eco-checks` | the ECO of release 1.1 on the routed release 1.0 layout, its views and its own checks |
| `make bfe12_1200_eco-TARGET` | release 1.5, the metal-only change, in `build/bfe12_1200_eco`: `src`, `bench`, `synth`, `layout`, `timing`, `final`, `views`, `checks`, `check-spares`, `hold-margin`, `signoff` |
| `make bfe12_1200_lp-TARGET` | release 1.6, the grade's next base layers with gated macro clocks, in `build/bfe12_1200_lp`: any rule of a level, and `gating-check` |
| `make cases` | writes the directed vectors in `tests/cases/` from the reference model |

`build/` is the work folder and is not kept in the repository.

## Tools

The sign-off command `signoff` judges the block, and the project needs it
installed. Synthesis, layout, simulation and the equivalence check use the
installed tools listed in [tools/README.rst](tools/README.rst), with
OpenROAD-flow-scripts for the layout stages, OpenROAD for the pictures and the
ECO's extraction, Verilator, Yosys and KLayout. The distribution's Python 3
(`/usr/bin/python3`) with its pytest package (`python3-pytest`) runs the
reference model's tests and the project's scripts.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, its floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, framing, register map, table commands and resets
- [doc/lane_disable.rst](doc/lane_disable.rst): release 1.1, the lane disable and its ECO
- [doc/bfe12.rst](doc/bfe12.rst): release 1.2, the 12-lane derivative
- [doc/bfe12_1200.rst](doc/bfe12_1200.rst): release 1.3, the 1,200 MHz grade
- [doc/spares.rst](doc/spares.rst): release 1.4, spare cells and the revision field
- [doc/local_disable.rst](doc/local_disable.rst): release 1.5, the local-delivery disable in metal
- [doc/macro_clock_gating.rst](doc/macro_clock_gating.rst): release 1.6, the gated macro clocks
- [doc/microarchitecture.rst](doc/microarchitecture.rst): the pipeline and units as built
- [doc/verification.rst](doc/verification.rst): the test plan and its results
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and later, and the tests that cover them
- [doc/integration.rst](doc/integration.rst): outline, pins, clocks, resets, grid, scan, spares, constraints and views for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
