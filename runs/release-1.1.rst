Release 1.1 (run release-1.1)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit 31e0f5c. It rebuilt release 1.0 from the sources to GDS
and signed it off, applied the lane-disable patch to a copy, synthesized it,
ran the ECO on the routed release 1.0 database, built the views of both
releases, signed release 1.1 off and ran the own checks on both layouts. Both
configurations passed with the release bars, and every own check passed, in
72 minutes.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  slvt share: 4.37% (2388 of 54671 cells, cap 35%)
  CELLS PASS
  check_floorplan: PASS
  routed netlist proved equal to the RTL in functional mode (layout-equiv, exit 0)
  SCAN PASS
  XCHECK PASS
  XCHECK PASS
  E2 HOLD PASS
  check_views: PASS, 3205 ports
  ECO: after the change setup worst 24.5 ps, hold worst -0.3 ps; repair added 10 cells (197 in all)
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  slvt share: 4.35% (2388 of 54868 cells, cap 35%)
  CELLS PASS
  check_floorplan: PASS
  ECO netlist proved equal to the patched RTL in functional mode (layout-equiv, exit 0)
  SCAN PASS
  XCHECK PASS
  XCHECK PASS
  E2 HOLD PASS
  check_views: PASS, 3205 ports
  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps

The figures of both runs equal those recorded in ``runs/signoff.csv`` (record
check 17 of 17 for each configuration): release 1.0 setup +22.9 ps and hold
+6.0 ps, release 1.1 setup +31.8 ps and hold +6.2 ps, with 197 cells added and
none moved (frozen check). The ECO stage gave the same cells and figures as in
run ``eco-lane-disable``, since the flow repeats exactly at its fixed thread
count.

Not run in it: ``make test`` (CI ran it on the same tree, 12 steps passed in
7 minutes), and the flat timing of four copies at the chip.
