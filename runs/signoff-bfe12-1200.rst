Sign-off of bfe12_1200
======================

The whole sign-off run of ``signoff/bfe12_1200.toml`` on the layout of run
``route-bfe12-1200-margin`` (commit 1ed6ab1), with ``--record``. Every check
passed but ``faults``::

  error drop_in_pin_moved: tests/faults/dropin_pin_moved.patch must say in its first lines that it is a deliberate test bug

The patch gained its first lines, and the fault group alone then passed (8 of
8, ``--only faults``). The release run repeats the whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, mode ``func``, at 833 ps
     - +34.4 ps
     - +134.4 ps
     - +183.1 ps
   * - hold, mode ``func``
     - +24.8 ps
     - +15.4 ps
     - +6.1 ps
   * - port register skew, ``core_clk`` (at most 41.65 ps)
     - 22.1 ps
     - 19.6 ps
     - 21.8 ps

Other figures: static IR drop 2.25% on ``VSS`` and 1.76% on ``VDD`` with
6.55 mW a macro (estimates), power 128.3 mW at TT on the workload (119.2 mW in
the macros), 66,002 cells (10,844 um2), 46,001 synthesized, 109,729 timed
endpoints, 0 router violations, DRC and LVS passed, mutants 30 of 30 and 20 of
20 of the control logic, coverage 293 of 293 lines and 105 of 105 branches,
gate-level bench 24 of 24.

The worst setup at SS is an ingress path, ``in_tbl[0]`` to
``u_ingress.packet_local[9]`` (+34.4 ps), the class that fails on ``bfe12`` at
833 ps. The worst hold at FF is E5 to a skid register,
``g_pair[3]``'s ``e5_masked[162]`` to ``u_egress.g_slice[7].u_slice.skid_data[162]``
(+6.1 ps). The worst port register at SS is an E6 register
(``u_egress.g_slice[3].u_slice.eg_copy``, 22.1 ps after the mean), and at FF an
E1 one (``u_ingress.e1_valid``, 21.8 ps before it).

Worst paths of ``make TOP=bfe12_1200 paths`` on this run, mode ``func``::

  SS union chains, setup      77.5 ps  g_pair[0].u_pair.g_lane[1].u_lane.e4_word[11] -> u_resid.e5_resid[11]
  SS broadcast, setup        153.9 ps  u_ingress.e1_keep_upper -> g_pair[4].u_pair.e2_chunk[212]
  SS advance, setup          117.5 ps  u_egress.advance -> g_pair[5].u_pair.g_lane[0].u_lane.u_sram.u_macro/ce_in
  SS core reset, setup        84.6 ps  u_core_reset_sync.second_stage -> g_pair[0].u_pair.g_lane[1].u_lane.u_e5_gate.u_cell/ENA
  SS read, setup             328.1 ps  g_pair[0].u_pair.g_lane[1].u_lane.u_sram.u_macro/rd_out[244] -> e4_word[244]
  SS write, setup            112.4 ps  g_pair[0].u_pair.e2_chunk[186] -> g_pair[0].u_pair.g_lane[1].u_lane.u_sram.u_macro/wd_in[186]
  FF macro inputs, hold       15.1 ps  g_pair[3].u_pair.e2_chunk[35] -> g_pair[3].u_pair.g_lane[1].u_lane.u_sram.u_macro/wd_in[35]
  FF read data, hold          32.0 ps  g_pair[3].u_pair.g_lane[0].u_lane.u_sram.u_macro/rd_out[13] -> e4_word[13]

Against ``bfe12`` at 909 ps the union chains keep +77.5 ps (+78.1), advance
+117.5 ps (+166.1) and the core reset +84.6 ps (+134.1).

The sign-off notes that the testbench's workload drives ``core_clk`` at 840 ps
against the mode's 833 ps; the power figure takes that run's activity.

A rebuild of the grade from its sources after this run gave the same DEF,
synthesized netlist, abstract, timing models and pin table, byte for byte. The
GDS came out the same size with another checksum; it carries the time at which
it was written, and its content was not compared.

The own checks (``make TOP=bfe12_1200 signoff-checks``) on the same layout::

  slvt share: 4.98% (3285 of 66002 cells, cap 35%)
  CELLS PASS
  check_floorplan: PASS
  Verdict: EQUIVALENT (exit 0)      routed netlist against the grade's RTL
  SCAN PASS
  XCHECK PASS                       RTL and synthesized netlist
  E2 HOLD PASS                      6 pairs in 4 runs
  check_views: PASS, 3719 ports ..., as in bfe12.lef and bfe12_pins.csv
  SS, TT and FF: 28 arcs, 28 within 2.0 ps, 0 beyond
