Release 1.5 candidate, second run (run release-1.5-candidate-2)
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit 6f15181, placed so that the sign-off's lock check could
compare the locked files. It passed ``bfe``, ``bfe_eco``, ``bfe12`` and
``bfe12_1200`` with their own checks, rebuilt the change of release 1.5 and
failed its sign-off on the planted faults alone, in 222 minutes::

  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS bfe12: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 31 passed; not applicable: frozen, antenna, levels
  error scan_inputs_swapped: the command fails without the fault: make[5]: *** [tools/checks.mk:106: scan-check] Error 1
  error routed_gate_swapped: the command fails without the fault: make[5]: *** [tools/checks.mk:57: layout-equiv] Error 1
  SIGNOFF FAIL bfe12_1200_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Both faults run the own scan shift and equivalence checks on the routed
netlist of the change's checks, ``build/bfe12_1200_eco/checks/netlists/6_final.v``,
and take it as it stands. That netlist is written by the own checks, which
run after the sign-off, so in a clean build it did not exist yet and both
commands failed before any fault was planted. The development sign-off of
the level (run ``signoff-bfe12-1200-eco``) had passed because its build folder
held the netlist from an earlier run of the checks. The sign-off rule of the
change now writes that netlist before it starts the sign-off (commit
9338bf3), as the grade's rule already did for its placed netlist.

The layout was not in question. The final DEFs and netlists of
``bfe12_1200`` and ``bfe12_1200_eco`` are byte for byte those of runs
``route-bfe12-1200-spares`` (release 1.4) and ``route-bfe12-1200-eco``. The
final DEFs of ``bfe``, of the ECO of release 1.1 and of ``bfe12`` were not
compared, since no earlier copy was kept on the machine. None of their inputs
changed since run ``release-1.5-candidate``, which found them byte for byte
those of run ``release-1.4``, and the record check of each level matched 17 of
17 recorded figures. Their SHA-256 prefixes, for the next comparison:

.. list-table::
   :header-rows: 1

   * - final DEF
     - SHA-256, first 16 digits
   * - ``bfe`` (release 1.0)
     - 0505a06376fb66b0
   * - ECO of release 1.1
     - 11bfac075abc9722
   * - ``bfe12`` (release 1.2)
     - efec3ba3e7accde4
   * - ``bfe12_1200`` (release 1.4)
     - 9881dcade3dfb8ca
   * - ``bfe12_1200_eco`` (release 1.5)
     - c1e0f14383159104

With the fix, the sign-off of ``bfe12_1200_eco`` and its own checks were run
again in the same build folder, on the layout that the clean run had made
(``make bfe12_1200_eco-signoff SIGNOFF_FLAGS=--release``, 48 minutes). The
sign-off passed with the lock compared, each of its five planted faults was
caught, and every own check passed:

::

  SIGNOFF PASS bfe12_1200_eco: 32 passed; not applicable: antenna, levels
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

Its figures equal those of run ``signoff-bfe12-1200-eco``: setup +28.1 ps at
SS, hold +4.0 ps at FF, cells added, removed, moved and resized 0, 29 nets
routed again, IR drop 2.26%, 129.1 mW, and the record check matched 17 of 17.
This is not a clean run of the five levels, so release 1.5 is not declared. A
clean five-level run at a commit that holds the fix is still needed.

CI ran in a clean clone of commit 9338bf3 with an empty home folder, beside
the sign-off: 32 steps passed in 28 minutes, the early sign-off of both ECO
levels among them.
