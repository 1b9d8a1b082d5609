Sign-off of bfe12
=================

The whole sign-off run of ``signoff/bfe12.toml`` on the layout of run
``route-bfe12-margin`` (commit c5fe2d6), with ``--record``. Every check passed
but ``faults``::

  error slvt_register: the command fails without the fault: CELLS FAIL
  error macro_turned: the command fails without the fault: ... check-floorplan] Error 2

Both clean runs found no ``3_6_place_repair_timing.def`` of ``bfe12``: the
layout had been rebuilt by ``make bfe12-final bfe12-views``, which writes the
placed stages' databases but not their DEF. ``make signoff`` builds the level's
``place`` target first, which writes them. After ``make bfe12-place`` the fault
group alone passed (7 of 7). The release run rebuilds everything from an empty
build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, mode ``func``
     - +37.2 ps
     - +159.6 ps
     - +227.0 ps
   * - hold, mode ``func``
     - +30.0 ps
     - +17.0 ps
     - +2.4 ps
   * - port register skew, ``core_clk`` (at most 45.45 ps)
     - 42.2 ps
     - 39.0 ps
     - 37.4 ps

Other figures: static IR drop 2.06% on ``VSS`` and 1.62% on ``VDD`` (estimates),
power 118.6 mW at TT on the workload (109.6 mW in the macros), 66,044 cells
(10,804 um2), 109,729 timed endpoints, 0 router violations, DRC and LVS
passed, mutants 2 of 2 items, coverage 3 of 3, gate-level bench 24 of 24.

The worst hold at FF is ``scan_in[3]`` to the first register of chain 3 in
pair 5, then E5 to a skid register (+4.1 ps), both paths that the egress balance
and the input reference move. The worst port register is
``u_ingress.packet_local[0]``, 42.2 ps before the mean at SS; the ingress gates
were not balanced.

Worst paths of ``make bfe12-paths`` on this run::

  func SS  union chains, setup     +78.1 ps  g_pair[3].u_pair.g_lane[1].u_lane.e4_word[219] -> u_resid.e5_resid[219]
  func SS  broadcast, setup       +231.5 ps  u_ingress.e1_address[4] -> g_pair[0].u_pair.e2_address[4]
  func SS  advance, setup         +166.1 ps  u_egress.advance -> lane 0 macro ce_in
  func SS  core reset, setup      +134.1 ps  u_core_reset_sync.second_stage -> g_pair[0].u_pair.u_e4_data_gate ENA
  func FF  macro inputs, hold       +7.2 ps  g_pair[3].u_pair.e2_chunk[53] -> lane 6 macro wd_in[53]
  shift FF scan enable, hold       +16.8 ps  scan_en -> g_pair[5].u_pair.g_lane[1].u_lane.e4_word[152]/SE

The own checks of ``make bfe12-signoff-checks`` passed on the same layout:
approved list (0 outside, SLVT 5.43%), floorplan and chains, equivalence of
the routed netlist with the patched RTL, scan shift through all 8 chains, the
four-state reset check on RTL and netlist, E2 hold (6 pairs in 4 runs), the
views check (3,719 ports) and the timing models (28 arcs a corner within
2 ps).
