Release 1.4 (run release-1.4)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit bbded4e. It rebuilt release 1.0 from the sources to GDS
and signed it off, ran the lane-disable ECO on that routed layout and signed
release 1.1 off, built ``bfe12`` and ``bfe12_1200`` (with its spare cells and
revision field) from their patched copies through synthesis, layout, GDS and
views and signed them off, and ran the own checks on all four layouts. The
four configurations passed with the release bars, and every own check passed,
in 164 minutes. CI ran beside it for its first 18 minutes.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 31 passed; not applicable: frozen, antenna, levels
  bfe12_1200  slvt share: 5.12% (3343 of 65283 cells, cap 35%)
  bfe12_1200  CELLS PASS
  bfe12_1200  spare_report: PASS (924 spares, farthest cell 39.0 um, ingress 16.5 um, residual 17.8 um)
  bfe12_1200  check_floorplan: PASS
  bfe12_1200  routed netlist proved equal to the RTL of the grade (layout-equiv, exit 0)
  bfe12_1200  SCAN PASS
  bfe12_1200  XCHECK PASS (RTL and netlist)
  bfe12_1200  E2 HOLD PASS
  bfe12_1200  check_views: PASS, 3719 ports, as in bfe12_1200.lef and bfe12_1200_pins.csv of release 1.3
  bfe12_1200  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps

The own checks of ``bfe``, ``bfe_eco`` and ``bfe12`` passed as in release 1.3.
The record check of ``bfe12_1200`` matched 17 of 17 figures of
``runs/signoff.csv``, written by run ``signoff-bfe12-1200-spares``.

The final DEFs of ``bfe``, of the ECO of release 1.1 and of ``bfe12``, and the
netlist of ``bfe12``, are byte for byte those of run ``release-1.3``, so
releases 1.0 to 1.2 rebuild exactly at this commit. The final DEF of
``bfe12_1200`` is byte for byte that of run ``route-bfe12-1200-spares``. The GDS
files carry their write time and were not compared.

.. list-table::
   :header-rows: 1

   * - figure of ``bfe12_1200``
     - release 1.4
     - release 1.3
   * - setup at SS
     - +4.6 ps
     - +34.4 ps
   * - hold, worst corner (FF)
     - +4.0 ps
     - +6.1 ps
   * - port register skew of ``core_clk`` at SS (bound 41.65 ps)
     - 21.2 ps
     - 22.1 ps
   * - static IR drop
     - 2.26%
     - 2.25%
   * - power at TT
     - 129.1 mW
     - 128.3 mW
   * - cells, routed
     - 65,283 (924 spares)
     - 66,002

Not run in it: ``make test`` (CI ran it in a clean clone of the same commit,
29 steps passed in 18 minutes), and the flat timing of four copies.
