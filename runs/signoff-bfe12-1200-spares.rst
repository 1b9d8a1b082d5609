Sign-off of bfe12_1200 with spare cells
=======================================

The whole sign-off run of ``signoff/bfe12_1200.toml`` on the layout of run
``route-bfe12-1200-spares`` (commit 39d0a46 and the views of
``views/release-1.4``), with ``--record``. Every check passed but ``faults``::

  error drop_in_pin_moved: the command prints 'in bfe12_1200_pins.csv' without the fault too

The drop-in comparison now reads a released table of the grade's own name, so
the passing view check prints the same words. The fault's expected line became
the moved pin's released place (``and at (276.396, 148.458) on M5``), and the
fault group alone then passed (9 of 9, ``--only faults``), the new
``spare_input_untied`` among them. The release run repeats the whole run.

The structure check passed with no ``[[allow]]`` entry for the spares, the
equivalence check with the spare flops in the final netlist and none in the
synthesized one, and placement with every spare legal and near a tap.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, mode ``func``, at 833 ps
     - +4.6 ps
     - +127.0 ps
     - +189.9 ps
   * - hold, mode ``func``
     - +23.4 ps
     - +14.4 ps
     - +4.0 ps
   * - port register skew, ``core_clk`` (at most 41.65 ps)
     - 21.2 ps
     - 15.0 ps
     - 13.6 ps

Other figures: static IR drop 2.26% on ``VSS`` and 1.76% on ``VDD`` with
6.55 mW a macro (estimates), power 129.1 mW at TT on the workload (119.2 mW in
the macros, 0.14 mW in the 924 spares, nearly all on the spare flops' clock
pins), 65,283 cells (10,857 um2) of which 924 spares, 46,397 synthesized,
109,729 timed endpoints, 0 router violations, DRC (177 of 885 windows, 132,361
markers in 13 rules that stock blocks break too) and LVS passed, mutants 30 of
30 and 20 of 20 of the control logic, coverage 293 of 293 lines and 105 of 105
branches, gate-level bench 24 of 24.

The worst setup at SS is ``in_len[0]`` to ``u_ingress.e1_frame_error``
(+4.6 ps), the next ``eg_ready`` to the E6 data gate (+29.2 ps); the first is
described in runs/route-bfe12-1200-spares.rst. The worst hold at FF is a scan
hop from pair 2's ``e5_masked[126]`` to pair 1's ``e5_masked[214]`` (+4.0 ps).
The worst port register at SS is ``u_egress.advance`` (21.2 ps after the
mean).

Worst paths of ``make TOP=bfe12_1200 paths`` on this run, mode ``func``::

  SS union chains, setup      89.2 ps  g_pair[3].u_pair.g_lane[0].u_lane.e4_word[46] -> u_resid.e5_resid[46]
  SS broadcast, setup        159.1 ps  u_ingress.e1_keep_middle -> g_pair[5].u_pair.e2_chunk[122]
  SS advance, setup          120.1 ps  u_egress.advance -> g_pair[3].u_pair.g_lane[1].u_lane.u_sram.u_macro/ce_in
  SS core reset, setup        88.2 ps  u_core_reset_sync.second_stage -> g_pair[0].u_pair.g_lane[1].u_lane.u_e5_gate.u_cell/ENA
  SS read, setup             347.3 ps  g_pair[3].u_pair.g_lane[0].u_lane.u_sram.u_macro/rd_out[91] -> e4_word[91]
  FF macro inputs, hold       20.8 ps  g_pair[5].u_pair.e2_chunk[240] -> g_pair[5].u_pair.g_lane[0].u_lane.u_sram.u_macro/wd_in[240]
  FF read data, hold          45.5 ps  g_pair[2].u_pair.g_lane[1].u_lane.u_sram.u_macro/rd_out[44] -> e4_word[44]

Own checks on the same layout (``make TOP=bfe12_1200 signoff-checks``)::

  slvt share: 5.12% (3343 of 65283 cells, cap 35%)
  CELLS PASS
  spare_report: 924 spare cells in 48 clusters and 8 beside the revision ties, 98.27 um2, against 64359 function cells
  spare_report: farthest cell _051107_ at 39.0 um from cluster north_08, bound 45.0 um
  spare_report: class ingress, 326 cells: farthest u_ingress.e1_keep_upper$_SDFF_PP1_ at 16.5 um, bound 27.0 um
  spare_report: class residual, 256 cells: farthest u_resid.e5_resid[216]$_DFF_P_ at 17.8 um, bound 27.0 um
  spare_report: revision field reads 0x01
  spare_report: PASS
  check_floorplan: ... utilization 48.0% at the start, 12 macros, channels 29.23 um, 19246 registers in 8 chains,
    96 spare registers outside them
  check_floorplan: PASS
  Verdict: EQUIVALENT (exit 0) (routed netlist, spares included, against the grade's RTL)
  SCAN PASS
  XCHECK PASS (RTL and synthesized netlist)
  E2 HOLD PASS
  check_views: PASS, 3719 ports ..., as in bfe12_1200.lef and bfe12_1200_pins.csv (release 1.3)
  SS, TT and FF: 28 arcs, 28 within 2.0 ps, 0 beyond

The abstract and the pin table are byte for byte those of release 1.3. The
three timing models differ from release 1.3's in their delays.
