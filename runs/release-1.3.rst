Release 1.3 (run release-1.3)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit f0a2f54. It rebuilt release 1.0 from the sources to GDS
and signed it off, ran the lane-disable ECO on that routed layout and signed
release 1.1 off, built ``bfe12`` and ``bfe12_1200`` from their patched copies
through synthesis, layout, GDS and views and signed them off, and ran the own
checks on all four layouts. The four configurations passed with the release
bars, and every own check passed, in 148 minutes.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 31 passed; not applicable: frozen, antenna, levels
  bfe12_1200  slvt share: 4.98% (3285 of 66002 cells, cap 35%)
  bfe12_1200  CELLS PASS
  bfe12_1200  check_floorplan: PASS
  bfe12_1200  routed netlist proved equal to the RTL of the grade (layout-equiv, exit 0)
  bfe12_1200  SCAN PASS
  bfe12_1200  XCHECK PASS (RTL and netlist)
  bfe12_1200  E2 HOLD PASS (6 pairs in 4 runs)
  bfe12_1200  check_views: PASS, 3719 ports, as in bfe12.lef and bfe12_pins.csv
  bfe12_1200  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps

The own checks of ``bfe``, ``bfe_eco`` and ``bfe12`` passed as in release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe`` (1.0)
     - ``bfe_eco`` (1.1)
     - ``bfe12`` (1.2)
     - ``bfe12_1200`` (1.3)
   * - ``core_clk`` period
     - 909 ps
     - 909 ps
     - 909 ps
     - 833 ps
   * - setup at SS
     - +22.9 ps
     - +31.8 ps
     - +37.2 ps
     - +34.4 ps
   * - hold, worst corner
     - +6.0 ps
     - +6.2 ps
     - +2.4 ps
     - +6.1 ps
   * - port register skew of ``core_clk`` at SS (5% of the period)
     - 38.8 ps
     - 42.8 ps
     - 42.2 ps
     - 22.1 ps (bound 41.65 ps)
   * - static IR drop
     - 2.00%
     - 2.00%
     - 2.06%
     - 2.25%
   * - power at TT
     - 99.7 mW
     - 99.7 mW
     - 118.6 mW
     - 128.3 mW
   * - cells, routed
     - 54,671
     - 54,868
     - 66,044
     - 66,002

The figures of each configuration equal those recorded in ``runs/signoff.csv``
(record check 17 of 17 for ``bfe12_1200``). The layout of ``bfe12_1200``
repeated run ``route-bfe12-1200-margin`` exactly (66,002 cells, 3,285 SLVT),
since the flow repeats at its fixed thread count.

Not run in it: ``make test`` (CI ran it in a clean clone at commit 1ed6ab1, 28
steps passed in 18 minutes, beside the grade's first whole sign-off), and the
flat timing of four copies at the chip.
