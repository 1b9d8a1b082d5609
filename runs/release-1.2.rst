Release 1.2 (run release-1.2)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit 779867b. It rebuilt release 1.0 from the sources to GDS
and signed it off, ran the lane-disable ECO on that routed layout and signed
release 1.1 off, then built ``bfe12`` from the patched copy at 12 lanes through
synthesis, layout, GDS and views and signed it off, and ran the own checks on
all three layouts. The three configurations passed with the release bars, and
every own check passed, in 108 minutes.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  bfe12  slvt share: 5.43% (3589 of 66044 cells, cap 35%)
  bfe12  CELLS PASS
  bfe12  check_floorplan: PASS
  bfe12  routed netlist proved equal to the patched RTL at 12 lanes (layout-equiv, exit 0)
  bfe12  SCAN PASS
  bfe12  XCHECK PASS (RTL and netlist)
  bfe12  E2 HOLD PASS (6 pairs in 4 runs)
  bfe12  check_views: PASS, 3719 ports
  bfe12  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps

The own checks of ``bfe`` and ``bfe_eco`` passed as in release 1.1, the timing
models of release 1.0 now compared too (28 arcs a corner within 2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe`` (1.0)
     - ``bfe_eco`` (1.1)
     - ``bfe12`` (1.2)
   * - setup at SS
     - +22.9 ps
     - +31.8 ps
     - +37.2 ps
   * - hold, worst corner
     - +6.0 ps
     - +6.2 ps
     - +2.4 ps
   * - port register skew of ``core_clk`` at SS (at most 45.45 ps)
     - 38.8 ps
     - 42.8 ps
     - 42.2 ps
   * - static IR drop
     - 2.00%
     - 2.00%
     - 2.06%
   * - power at TT
     - 99.7 mW
     - 99.7 mW
     - 118.6 mW
   * - cells, routed
     - 54,671
     - 54,868
     - 66,044

The figures of each configuration equal those recorded in ``runs/signoff.csv``
(record check 17 of 17 each). The layout of ``bfe12`` repeated run
``route-bfe12-margin`` exactly, since the flow repeats at its fixed thread
count.

Not run in it: ``make test`` (CI ran it on the same tree in a clean clone, 21
steps passed in 14 minutes, beside this run), and the flat timing of four
copies at the chip.
