Release 1.5 (run release-1.5)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit 4be63a7, placed so that the sign-off's lock check
compared the locked files. It rebuilt release 1.0 from the sources to GDS and
signed it off, ran the lane-disable ECO on that routed layout and signed
release 1.1 off, built ``bfe12`` and ``bfe12_1200`` from their patched copies
through synthesis, layout, GDS and views and signed them off, made the
metal-only change of release 1.5 on the routed layout of ``bfe12_1200`` and
signed it off, and ran the own checks on all five layouts. The five
configurations passed with the release bars, and every own check passed, in
231 minutes.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200_eco: 32 passed; not applicable: antenna, levels

The own checks of ``bfe12_1200_eco``::

  slvt share: 5.12% (3343 of 65283 cells, cap 35%)
  CELLS PASS
  spare_report: 8 spares taken by a change, the other 916 tied off as placed
  spare_report: revision field reads 0x02, ID bits [8, 9] on another tie than their own
  spare_report: PASS
  check_floorplan: PASS
  routed netlist proved equal to the patched RTL (layout-equiv, EQUIVALENT, exit 0)
  SCAN PASS
  XCHECK PASS (RTL and netlist)
  E2 HOLD PASS
  check_views: PASS, 3719 ports
  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps

The own checks of the other four levels passed as in release 1.4, and the
record check of each level matched 17 of 17 recorded figures.

The final DEFs of the five levels are byte for byte those of run
``release-1.5-candidate-2`` (SHA-256 prefixes there), so releases 1.0 to 1.2
and 1.4 rebuild exactly at this commit, and the final DEF and netlist of
``bfe12_1200_eco`` are those of run ``route-bfe12-1200-eco``. The abstract, pin
table and timing models in ``views/release-1.5`` are byte for byte those that
the run wrote. The GDS files carry their write time and were not compared.

.. list-table::
   :header-rows: 1

   * - figure of the 12-lane grade at 833 ps
     - release 1.5 (``bfe12_1200_eco``)
     - release 1.4 (``bfe12_1200``)
   * - setup at SS
     - +28.1 ps
     - +4.6 ps
   * - ``in_len[0]`` to ``u_ingress.e1_frame_error``, setup at SS
     - +29.5 ps
     - +4.6 ps
   * - hold at FF (worst corner)
     - +4.0 ps
     - +4.0 ps
   * - port register skew of ``core_clk`` at SS (bound 41.65 ps)
     - 21.2 ps
     - 21.2 ps
   * - static IR drop
     - 2.26%
     - 2.26%
   * - power at TT
     - 129.1 mW
     - 129.1 mW
   * - cells, routed (spares)
     - 65,283 (924, 8 taken)
     - 65,283 (924)

Port reference
--------------

Every port path of the change reads about 1.05 ps less setup slack than in
release 1.4 (``eg_ready`` 29.2 to 28.1 ps), because the reference register
moved from ``u_ingress.e1_word[49]`` to
``u_egress.g_slice[1].u_slice.skid_data[211]`` (run ``route-bfe12-1200-eco``,
Clocks). The cause was measured in an SS setup session of each level, loaded
as the sign-off loads it (its re-imported layout, its SS extraction, the func
constraints at 833 ps), on the sign-off folders of run
``release-1.5-candidate-2``, whose layouts are byte for byte those of this
run. The session repeated the
sign-off's figures to the last digit (late arrivals 481.15 and 482.20 ps,
slacks 29.18 and 28.13 ps). At the clock pins:

.. list-table::
   :header-rows: 1

   * - reference register
     - early
     - late
     - midway
     - early-late spread
     - of it without derate
   * - ``u_ingress.e1_word[49]`` (1.4)
     - 419.35 ps
     - 481.15 ps
     - 450.249 ps
     - 61.80 ps
     - 16.81 ps
   * - ``skid_data[211]`` (1.5)
     - 418.31 ps
     - 482.20 ps
     - 450.255 ps
     - 63.90 ps
     - 18.92 ps

The 5% derate gives 44.98 ps of the spread on both paths. The rest remains
with both derates at 1.0 and comes from the early analysis, which takes the
low end of each input pin's capacitance range, so a stage that drives mostly
clock pins over short wires is faster early than one that drives mostly wire.
Below their common point (``clkbuf_leaf_0_core_clk``) the skid branch has two
such stages (``clkbuf_3_1__f__022321``, 41.8 against 35.4 fF late and early,
and ``clkbuf_leaf_19__022321``), and the ingress branch mostly wire-bound ones.
A 2.10 ps wider spread at the same midway puts the late arrival 1.06 ps later.
The reconvergence pessimism credit is 0 in both reports, whose common point
is the same, and the clock tree did not change (``e1_word[49]`` arrives late at
481.16 ps in the layout of 1.5 too). The change moved the mean by 0.005 ps, and
that reordered the two registers nearest it. The session's script was not kept
in the project. Only SS setup was examined, and the reading of the capacitance
range rests on the reported loads (22 clock pins at 0.125 fF each give the
2.74 fF early-late difference of one leaf net), not on the timer's source.

Not run in it: ``make test`` (CI passed on a clean clone of the same commit
in 24 minutes), and the flat timing of four copies.
