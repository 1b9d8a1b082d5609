# bfe, the BIER bitstring forwarding engine

`bfe` is the bitstring forwarding engine of one forwarding pipeline of the core
router chip, which carries four of them. It takes a BIER bitstring from the
header parser as 256-bit beats, looks up the forwarding bit mask of each of its
10 neighbor lanes in that lane's own SRAM macro, and streams the masked chunks,
the residual and, on the last beat, the copy vector to the replication engine
at one beat a cycle. It is one flat hardened block in the ASAP7 kit, on the
yield-approved cell list, at 1.1 GHz, with ten `fakeram7_256x256` macros.

Release 1.0 is declared at commit de01308: a `make signoff` from an empty
build folder at that commit gave SIGNOFF PASS with the release bars in both
modes, and the project's own checks of the routed layout passed
(runs/release-1.0.rst).

![routed layout](runs/bfe_route.png)

Routed layout (run `route-hold-cause`): ingress pins at the north centre, the
macros in facing pairs around the lane channels, egress pins under their lanes
on the south edge, and the register port, clocks, resets and scan pins on the
east edge.

## Targets

Figures from the sign-off run of release 1.0 on the routed layout of run
`route-hold-cause` (commit de01308), unless the last column names
another.

| target | specification | measured | check |
|---|---|---|---|
| `core_clk` setup at SS (0.63 V, 100 C), 5% OCV, 27 ps uncertainty | slack >= 0 at 909 ps | +22.9 ps (TT +164.5, FF +239.2) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +20.8 ps at SS, +6.0 ps at FF | sign-off slack |
| ingress, egress and register port budgets | 400 ps, 360 ps, 5 ns each way | met in both modes (egress output hold +34.5 ps at FF) | sign-off sdc and slack |
| scan enable in shift mode | timed at 10 ns | setup +3,732 ps at SS, hold +66 ps at FF | sign-off slack, `make paths` |
| last chunk to copy vector without backpressure | at most 6 cycles | 6 | sign-off bench and goals |
| sustained rate | one chunk a cycle (100%) | 100% | sign-off bench and goals |
| cells outside the approved list | 0 | 0 | own check on the routed layout |
| SLVT share of instances | at most 35% | 4.4% | own check on the routed layout |
| starting utilization | 48% | 48.0% | own floorplan check |
| static IR drop, 6 mW a macro | 3% on each rail | 2.00% on VSS, 1.54% on VDD | sign-off ir (an estimate, see below) |
| die area (locked outline) | at most 73,124 um2 | 73,123 um2 | sign-off goals |
| signal layers | M1 to M7, grid on M8 and M9 | met | sign-off routing |
| cells | about 50,000 planned | 54,671 routed, 50,868 after placement repair | specification, section Sizes |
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
73,123.1 um2, a goal of the locked limits) are fixed.

Closed since the first sign-off: the hold buffers fell from 8,140 to 2,529 and
the routed cells from 59,783 to 54,671, with the scan chains stitched by clock
gate and hold judged on estimates that match the routed layout
(runs/hold-cause.rst); `scan_en` is timed in shift mode and the macro derates
are derived from the kit (runs/scan-enable-macro-derates.rst); the hand-off
views have their own consistency check and a comparison of the timing models
with the block (runs/views-timing-model.rst).

Open, with nothing in `signoff/pending`:

- The egress and ingress gated branches are not set against the mean register
  arrival, from which the port budgets count. 203 egress and about 280 ingress
  bits keep a hold buffer each; three attempts moved the misses onto the E5 to
  skid paths instead (runs/hold-cause.rst, design review L-5).
- One mutant survives the sign-off mutant check: a pair's E2 data clock-gate
  enable stuck at 1, which changes only idle macro pins and power. The sign-off
  command refuses a bench that reaches inside the design, so the rule that the
  bank holds in a bubble is checked by `make e2-hold` instead, which catches
  that mutant (design review V-1).
- The flat timing of four copies at the chip was not run.

## Use

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, sign-off of lock, design, bench, mutants and coverage, the E2 hold check, synthesis and its equivalence check, layout through placement repair, equivalence of the placed netlist, scan shift, the four-state reset check, the early sign-off on the placed layout, and the floorplan and cell checks |
| `make` | synthesis, layout to GDS and the hand-off views |
| `make signoff` | all of the above from a clean checkout, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), and the own checks on the routed layout, the hand-off views among them |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, logical and physical netlists, SPEF, Liberty at SS, TT and FF, SDC by mode and the pin table |
| `make check-views` | ports, directions and pin positions of the views against each other |
| `make compare-timing-model` | the timing models' arcs against the routed block's own timing at each corner |
| `make e2-hold` | the testbench on the RTL with a check that each pair's E2 data bank holds in a bubble |
| `make paths` | the worst macro and scan-enable paths of the signed-off layout at SS and FF |
| `make cases` | writes the directed vectors in `tests/cases/` from the reference model |

`build/` is the work folder and is not kept in the repository. The abstract
LEF, the timing models and the pin table are kept in `views/`.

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
- [doc/microarchitecture.rst](doc/microarchitecture.rst): the pipeline and units as built
- [doc/verification.rst](doc/verification.rst): the test plan and its results
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and later, and the tests that cover them
- [doc/integration.rst](doc/integration.rst): outline, pins, clocks, resets, grid, scan, constraints and views for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
