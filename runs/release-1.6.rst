Release 1.6 (run release-1.6)
=============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` ran from an empty
build folder in a fresh clone at commit ab7b03f, placed so that the sign-off's
lock check compared the locked files. Its four lines built the levels side by
side and their sign-off runs took turns: release 1.0 from the sources to GDS
and release 1.1 as the lane-disable ECO on that layout, ``bfe12``,
``bfe12_1200`` and the metal-only change of release 1.5 on it, and
``bfe12_1200_lp`` from the copy of release 1.5 with its own patch through
synthesis, layout, GDS and views. The six configurations passed with the
release bars and every own check passed in 170 minutes, and the power script
then held release 1.6's rate window 8.9% below release 1.5's, 203 minutes in
all.

::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12_1200_lp: 31 passed; not applicable: frozen, antenna, levels

The final DEFs of ``bfe``, ``bfe12``, ``bfe12_1200`` and ``bfe12_1200_eco``
are byte for byte those of release 1.5's runs (SHA-256 beginning
0505a06376fb66b0, efec3ba3e7accde4, 9881dcade3dfb8ca and c1e0f14383159104),
and that of ``bfe12_1200_lp`` is the one of run 13 of ``route-bfe12-1200-lp``
(4ce877477e810d1c). The record check of each level matched 17 of 17 recorded
figures, and release 1.6's sign-off figures equal those of its third
development run but for the simulation's time.

The own checks of ``bfe12_1200_lp``::

  slvt share: 4.50% (3012 of 66948 cells, cap 35%)
  CELLS PASS
  spare_report: class ingress, 335 cells: farthest u_ingress.e1_keep_middle$_SDFF_PP1_ at 15.1 um, bound 27.0 um
  spare_report: class residual, 256 cells: farthest u_resid.e5_resid[68]$_DFF_P_ at 21.1 um, bound 27.0 um
  spare_report: revision field reads 0x03
  spare_report: PASS
  check_floorplan: PASS
  routed netlist proved equal to the patched RTL (layout-equiv, EQUIVALENT, exit 0)
  SCAN PASS
  XCHECK PASS (RTL and netlist)
  E2 HOLD PASS
  check_views: PASS, 3719 ports, abstract and pin table equal to release 1.5's
  timing models: SS, TT and FF 28 arcs each, all within 2.0 ps
  GATING PASS

The own checks of the other five levels passed as in release 1.5.

The power script on releases 1.5 and 1.6, side by side::

  power_compare: whole     127.93 mW before,    89.54 mW after,   30.0% less
  power_compare: window    172.95 mW before,   157.62 mW after,    8.9% less
  power_compare: idle      122.86 mW before,    82.35 mW after,   33.0% less
  power_compare: PASS, the rate window is 8.9% below the earlier release

Release 1.6 is declared at commit ab7b03f. Its targets are those of the third
run of ``signoff-bfe12-1200-lp``, which the release run repeated: setup
+41.2 ps at SS, hold +28.9 ps at SS and +7.0 ps at FF, port register skew
32.6 ps at SS against 41.65, IR drop 1.55%, 89.6 mW on the workload against
129.1 mW for release 1.5, 66,948 cells with 943 spares, SLVT 4.50%.

Not run in the release: the flat timing of four copies at the chip. The
figures that rest on the macro's typical-only view (timing through it, power
and IR drop) are estimates.
