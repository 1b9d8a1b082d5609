Layout of the 1,200 MHz grade with spare cells
==============================================

Synthesis, placement, routing and the routed ECO of ``bfe12_1200`` with the
revision field of tie cells and the spare clusters of ``flow/spares.tcl``.
Three layouts were routed; the third is the layout of release 1.4. Runs 1 and
2 ran on the work tree before commit 39d0a46 with the settings named below;
run 3 is that commit's build, which a build from its sources repeated exactly
(same final DEF and netlist).

Synthesis
---------

Run ``synth-bfe12-1200-revision``. The revision patch took the eight ``ID``
bits out of the read multiplexer's constants, and synthesis kept their tie
cells. It gave 46,397 cells against 46,001 in release 1.3: 119 more logic
cells and 269 more inverters, from a different mapping of the same logic
rather than from the field itself. Its own estimate of the worst path at
833 ps was -57.0 ps (-90.5 ps in release 1.3). The netlist was proved equal to
the grade's RTL, and the grade's RTL to that of ``bfe12`` (``make
TOP=bfe12_1200 rtl-equiv``)::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0
  rtl-equiv: the RTL of bfe12_1200 is proved equal to that of bfe12

Placement
---------

The first placement with spares (run ``place-bfe12-1200-spares-first``, 700
spare cells in 43 clusters) failed the floorplan check::

  check_floorplan: MISS chain 2 starts or ends at
    g_pair[4].u_pair.g_lane[0].u_lane.e5_masked[13]$_DFF_P_, away from the east edge

Chain 2 ended on the core reset synchronizer's first stage, which the stitch
may not end on, so the register before it in the chain was moved to the end.
That register closed a run of one clock gate that ended at x = 430 um, 155 um
west of its half's easternmost register. The stitch now moves in its place the
last register that is no first stage and lies within 15% of the core's width of
that easternmost register, as the check asks. In releases 1.0 to 1.3 every
chain already ended within 4 um of it, so their chains stay as they were.

After the plan's review the clusters were rebuilt (run
``place-bfe12-1200-spares``): 19 cells a core cluster, 5 more clusters on the
ingress and residual E5 classes, and the revision ties held from before the
floorplan. The spare report on the placed layout::

  spare_report: 924 spare cells in 48 clusters and 8 beside the revision ties, 98.27 um2, against 61400 function cells
  spare_report: farthest cell _049633_ at 39.2 um from cluster north_01, bound 45.0 um
  spare_report: class ingress, 326 cells: farthest u_ingress.e1_keep_upper$_SDFF_PP1_ at 16.5 um, bound 27.0 um
  spare_report: class residual, 256 cells: farthest u_resid.e5_resid[216]$_DFF_P_ at 17.8 um, bound 27.0 um
  spare_report: revision field reads 0x01
  spare_report: PASS

The floorplan check counted 48.0% at the start and 96 spare registers outside
the chains.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - run
     - spares
     - ECO hold margin, setup margin
     - ECO hold buffers
     - sign-off setup at SS
     - sign-off hold at FF
   * - ``route-bfe12-1200-spares-first``
     - 700 in 43 clusters
     - 10 ps, none
     - 2,150
     - +4.85 ps
     - +4.65 ps
   * - ``route-bfe12-1200-spares-m10``
     - 924 in 48 clusters
     - 10 ps, none
     - 198
     - +1.51 ps
     - -0.21 ps
   * - ``route-bfe12-1200-spares``
     - 924 in 48 clusters
     - 11 ps, 10 ps
     - 263
     - +4.57 ps
     - +4.00 ps

Sign-off figures come from ``signoff run --only slack`` (and ``clocks`` for
the first) on each layout. The first layout was not taken: the review changed
the clusters. The second missed hold on one scan hop::

  fail hold/func/FF: -0.000214 ns (at least 0),
    g_pair[2].u_pair.g_lane[0].u_lane.e5_masked[76]$_DFF_P_/QN to
    g_pair[1].u_pair.g_lane[1].u_lane.e5_masked[206]$_DFF_P_/SI

Stages of the third layout (the router's extraction for the routed stages):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placement repair, ideal clocks
     - +52.2 ps
     - -8.9 ps
     - 62,324
   * - clock tree
     - -0.2 ps
     - +10.1 ps
     - 64,402
   * - global route, after repair
     - -30.9 ps
     - -4.0 ps
     - 65,017
   * - detailed route
     - +4.4 ps
     - +0.9 ps
     - 65,017
   * - routed ECO
     - +5.9 ps
     - +7.9 ps
     - 65,283

After repair the global routes filled 5 gcell edges past their adjusted
capacity, by at most 1 track (310 in release 1.3), and detailed routing ended
with no violation::

  congestion_map: 5 gcell edges over their adjusted capacity, by at most 1 tracks;
    {'Horizontal': 1, 'Vertical': 4}; {'south band': 4, 'macro row': 1}

.. image:: bfe12_1200_r14_congestion.png

On this tree the ingress gates already came 2 to 7 ps after the mean, so the
ingress balance added no buffer. The egress balance put one buffer on each of
the E6 data and skid gates (leads 29.9 and 28.6 ps to -0.7 and 3.8 ps).

Worst paths
-----------

Setup at SS, sign-off, third layout::

  4.566 ps  in_len[0] -> u_ingress.e1_frame_error$_SDFF_PP0_/D
  29.181    eg_ready -> u_egress.u_e6_data_gate.u_cell/ENA
  34.276    in_first -> u_ingress.remaining[1]$_DFF_P_/D
  36.640    in_first -> u_ingress.e1_keep_middle$_SDFF_PP1_/D

Hold at FF::

  4.003 ps  g_pair[2].u_pair.g_lane[0].u_lane.e5_masked[126]$_DFF_P_/QN -> g_pair[1].u_pair.g_lane[1].u_lane.e5_masked[214]$_DFF_P_/SI
  7.011     g_pair[2].u_pair.g_lane[0].u_lane.e5_masked[141]$_DFF_P_/QN -> u_egress.g_slice[4].u_slice.skid_data[141]$_DFF_P_/D

The path to ``e1_frame_error`` is alone under 29 ps. It carries three hold
buffers (``hold28178``, ``hold28179`` from the global route's repair and
``hold32299`` from the ECO's, 88 ps at SS together), placed where the short
paths from ``in_last`` and ``in_first`` join the long one from the length code,
while its hold at FF is now +27.7 ps. The hold repair places a buffer where it
serves every short path, so the long path pays for it. In the second layout
the ECO's hold repair, allowed to take setup to 0, took this path to +1.5 ps.
The ECO of the grade now keeps 10 ps of setup in its hold repair and repairs
setup back to that margin afterwards (``BFE_ECO_SETUP_MARGIN``); the setup
repair added one buffer and gained 1.7 ps on its own reading, and sign-off
read +4.57 ps. Removing a hold buffer that its endpoint no longer needs was
not tried.

ECO hold margin
---------------

Run ``hold-margin-bfe12-1200``. ``make TOP=bfe12_1200 hold-margin`` times the
final layout as the routed ECO times it (the stage constraints with the ports
against each corner's register, both corners in one session, an extraction
with via resistance) and as sign-off does (its own layout and parasitics at FF
alone), and compares the hold slack of sign-off's 300 worst endpoints at FF.
The ECO also lists the hold slack that its repair left, before the new cells
are routed, and the same comparison is made against that list.

.. list-table::
   :header-rows: 1

   * - layout, ECO margin
     - ECO's reading of the final layout less sign-off's
     - ECO's reading at the repair less sign-off's
   * - first, 10 ps
     - median 0.02, most 0.38 ps
     - not listed
   * - second, 10 ps
     - median 0.02, most 0.27 ps
     - median 2.49, 90% 4.79, 99% 6.63, most 10.39 ps
   * - third, 11 ps
     - median 0.20, most 3.31 ps
     - median 2.24, 90% 3.96, 99% 5.68, most 9.80 ps

The ECO reads the same routed layout as sign-off does, to a few tenths of a
picosecond at the median. What the margin must cover is what the new cells'
routing takes after the repair: up to 10.39 ps on the second layout, on the
scan hop that then missed by 0.21 ps. The margin was therefore set to 11 ps,
the largest loss rounded up, in place of 10 ps set by trial in release 1.3.
The third layout's largest loss was 9.80 ps, and its worst hold at sign-off
+4.00 ps. The ECO's hold buffers went from 198 to 263, and the layout's hold
buffers from 1,935 to 2,000 (3,537 in release 1.3), by class:

.. list-table::
   :header-rows: 1

   * - class
     - margin 10 ps
     - margin 11 ps
   * - functional
     - 1,729
     - 1,791
   * - egress port
     - 80
     - 80
   * - scan between gates
     - 62
     - 64
   * - scan from a port
     - 28
     - 28
   * - scan within a gate
     - 36
     - 37

Spare flop clocks
-----------------

``make TOP=bfe12_1200 spare-clocks`` on the third layout:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - spare flops
     - lead on the registers within 30 um
     - lead on the clock's mean
   * - ``core_clk`` SS
     - 94
     - -75.5 to +15.6 ps
     - -53.8 to +4.1 ps
   * - ``core_clk`` FF
     - 94
     - -43.5 to +9.5 ps
     - -28.0 to +7.8 ps
   * - ``reg_clk`` SS
     - 2
     - +12.9 to +13.0 ps
     - +12.8 to +13.0 ps

A negative lead is a spare flop clocked after its neighbours. The tree builder
hangs the spare flops on the free tree below the level of the clock gates, so
most of them come after the gated registers near them, by up to 75.6 ps at SS.
A change that turns one into a port register or a launch into a gated bank
must bring it within the bound it needs: by one or two of the cluster's x2
buffers where it is early, or by joining its clock pin to a net higher in the
free tree where it is late.

Own checks of the third layout
------------------------------

The spare report on the routed layout gave the tracks left around each
cluster, as a share of the layer's routing capacity within 5 um of its centre:
at least 58% on M3, 33% on M4, 40% on M5, 24% on M6 and 70% on M7. M2 has 5%
or less left around 17 of the 48 clusters, in the south band and among the
ingress, residual and register port cells, where the cells' own wiring takes
it. Every other own check passed on it (run ``signoff-bfe12-1200-spares``).

.. image:: bfe12_1200_spares.png

Not run: a layout with hold buffers that an endpoint no longer needs taken out
again, and a spare flop clock balance in the flow.
