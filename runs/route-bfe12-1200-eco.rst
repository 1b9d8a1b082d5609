Local-delivery disable in metal on the 1,200 MHz grade
======================================================

The change of release 1.5 (Local-delivery disable) made on the routed database
of release 1.4 by ``flow/eco_local_disable.tcl``, routed again incrementally,
extracted with via resistance and timed at SS and FF
(``make bfe12_1200_eco-final``). Two layouts were made. The first, run
``route-bfe12-1200-eco-ties``, took the spare revision ties and the cluster's
``TIEHIx1`` and failed the level's goals at sign-off (run
``signoff-bfe12-1200-eco-ties``). The second, run ``route-bfe12-1200-eco``, is
the layout of release 1.5, built at commit ea81150.

The grade's database was built again from the sources first, and its final DEF
and netlist were byte for byte those of the release 1.4 run.

Edits and routing
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``-ties``
     - release 1.5
   * - spares taken
     - 11 (3 ``SDFHx1``, 2 ``NOR2x1``, ``AO22x1``, ``NAND2x1``, ``INVx1``,
       ``TIEHIx1``, 2 revision ties)
     - 8 (3 ``SDFHx1``, 2 ``NOR2x1``, ``AO22x1``, ``NAND2x1``, ``INVx1``)
   * - nets routed again (edit script; sign-off's ``nets_rerouted``)
     - 29; 30
     - 28; 29
   * - router markers after the last round
     - 0
     - 0
   * - sign-off ``cells_added``, ``cells_removed``
     - 3, 2
     - 0, 0

No net but those whose pins changed was touched: the rebuilt nets are the only
ones whose wires differ from release 1.4. They had wires on M1 to M7, so the
change's layers are M1 to M7 and V1 to V6 (VIA12 to VIA67). The base layers,
V7, M8, V8 and M9 have no change (sign-off's frozen check, below). The
rebuilt nets with wires on M6 or M7 are the read data bit 31 (``net10913``,
68.8 um on M7, which runs from the readback multiplexer in the south band),
``cfg_wdata[31]`` at the ``STAGE`` registers (``net22249``) and the packet
gate's clock net (``_022418_``), so no smaller set of masks could carry the
change with every rebuilt net routed in full.

Timing
------

From the change's own timing stage (OpenROAD on the extraction with via
resistance, ``eco_3_timing_SS.rpt`` and ``eco_3_timing_FF.rpt``), mode
``func``:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.4
     - release 1.5
   * - ``in_len[0]`` to ``u_ingress.e1_frame_error``, setup at SS
     - +4.6 ps
     - +29.5 ps
   * - the same endpoint, hold at FF (``in_last`` through ``_072168_``)
     - +27.7 ps
     - +18.2 ps (branch ``C``), +27.5 ps (branch ``A``)
   * - into ``u_resid.g_stage[2].beat_bits[3]``, setup at SS
     - +80.9 ps
     - +79.4 ps
   * - through the NAND2 of the local bit mask, setup at SS
     - (+232.3 ps through ``_051598_``)
     - +206.4 ps
   * - through the read AO22 into ``channel_rdata[31]``, setup at SS
     - (+259.1 ps)
     - +223.9 ps
   * - ``local_disable`` to ``packet_local_disable``, setup at SS
     -
     - +599.9 ps
   * - new scan hops, hold at FF (worst of three)
     -
     - +25.0 ps (``spare_north_05_sdfhx1_0`` to ``u_regs.channel_address[0]``)
   * - worst setup at SS, whole block
     - +4.6 ps
     - +28.1 ps (``eg_ready`` to ``u_egress.u_e6_data_gate``)
   * - worst hold at FF, whole block
     - +4.0 ps
     - +4.0 ps (the same scan hop in the lanes)

Moving ``hold32299`` from behind the AND3 onto its ``in_last`` branch took
24.9 ps back on the ``in_len[0]`` path, and the hold of the branches that lost
it stays 18.2 ps at FF against the 11 ps margin. The block's worst setup is now
the ``eg_ready`` path of the skid gate, which was the second worst of release
1.4 at +29.2 ps. The worst port paths, in and out, read 1.1 ps less than in
release 1.4 (``eg_ready`` 29.2 to 28.1 ps, ``in_first`` to
``u_ingress.remaining[1]`` 34.3 to 33.2 ps). The register nearest the mean
``core_clk`` arrival, which the constraints take as the ports' reference,
changed from ``u_ingress.e1_word[49]`` (450.249 ps at SS) to
``u_egress.g_slice[1].u_slice.skid_data[211]`` (450.255 ps), since the mean
moved by a few hundredths of a ps, and the port paths are timed from that
register's clock path. In the SS reports of the ``eg_ready`` path, the late
clock arrival at the reference's clock pin is 481.1 ps for ``e1_word[49]``,
through the ingress data gate (release 1.4, in run
``release-1.5-candidate-2``), and 482.2 ps for ``skid_data[211]``, through the
egress skid gate (run ``signoff-bfe12-1200-eco``). The two registers' early
and late arrivals spread by 61.80 and 63.90 ps about nearly the same midway,
which gives the 1.1 ps (run ``release-1.5``, Port reference). The lines of the SS report::

  worst max      28.1 ps  eg_ready -> u_egress.u_e6_data_gate.u_cell/ENA
  max  _072168_/Y                                            29.5 ps  in_len[0] -> u_ingress.e1_frame_error$_SDFF_PP0_/D
  max  spare_ingress_01_nand2x1_0/Y                         206.4 ps  u_ingress.packet_local[2]$_DFF_P_/QN -> u_resid.g_stage[2].beat_bits[3]$_DFF_P_/D
  max  spare_north_05_ao22x1_2/Y                            223.9 ps  u_regs.channel_address[1]$_DFF_P_/QN -> u_core_cfg.channel_rdata[31]$_DFF_P_/D

and of the FF report::

  worst min       4.0 ps  g_pair[2].u_pair.g_lane[0].u_lane.e5_masked[126]$_DFF_P_/QN -> g_pair[1].u_pair.g_lane[1].u_lane.e5_masked[214]$_DFF_P_/SI
  min  _072168_/Y                                            18.2 ps  in_last -> u_ingress.e1_frame_error$_SDFF_PP0_/D
  min  spare_north_05_sdfhx1_0/QN                            25.0 ps  spare_north_05_sdfhx1_0/QN -> u_regs.channel_address[0]$_DFF_P_/SI
  min  spare_ingress_01_sdfhx1_1/QN                          28.3 ps  spare_ingress_01_sdfhx1_1/QN -> u_ingress.packet_disable[0]$_DFF_P_/SI

No repair was needed, so none ran.

Hold margin
-----------

Release 1.4 set the ECO's hold margin at 11 ps, because its hold repair read
the layout before the new cells were routed and sign-off then read up to
10.4 ps less. This change repairs nothing and is timed after routing, on the
extraction with via resistance. ``make bfe12_1200_eco-hold-margin`` (run
``hold-margin-bfe12-1200-eco``) compared the router's timer on the changed
layout with a sign-off timing run of it on the 300 worst hold endpoints at FF::

  hold_margin: ECO minus sign-off slack, ps: least -0.58, median 0.00, 90% 0.11, 99% 0.12, most 1.28
  hold_margin: sign-off's worst hold slack 4.00 ps at g_pair[1].u_pair.g_lane[1].u_lane.e5_masked[214]$_DFF_P_/SI

So the 11 ps margin stands for a change that repairs before routing, and the
routed reading needs 2 ps. The change's own paths keep 18.2 ps or more at FF,
above both.

Clocks
------

Clock arrivals at the sinks, from the sign-off runs of release 1.4 and 1.5
(``sink`` rows of the timing reports):

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.4 at SS (FF)
     - shift in release 1.5 at SS (FF)
     - new flop at SS (FF)
   * - ``u_core_cfg.lane_disable``, 12 on ``_022390_``
     - 455.9 ps (282.1)
     - +1.1 to +1.2 ps (+0.6 to +0.7)
     - ``local_disable`` 456.8 ps (282.4)
   * - ``u_ingress.packet_disable``, 12 on ``_022418_``
     - 450.9 ps (278.7)
     - +2.8 to +3.2 ps (+1.3 to +1.7)
     - ``packet_local_disable`` 454.3 ps (280.7)
   * - payload registers of ``reg_clk``, 34 on the payload leaf
     - 233.0 ps (144.9)
     - 0 to +1.0 ps (0 to +0.6)
     - payload bit 31, 233.9 ps (145.4)

The mean of the ``core_clk`` registers is unchanged (446.5 ps at SS), and the
port register skew of ``core_clk`` stays 21.2, 15.0 and 13.6 ps at SS, TT and
FF.

The first layout
----------------

Run ``route-bfe12-1200-eco-ties`` moved ``ID`` bits 8 and 9 to
``spare_revision_0`` and ``spare_revision_1`` and tied the AO22's second inputs
to the cluster's ``TIEHIx1``. Its timing was the same as above. Sign-off failed
the goals::

  FAIL  goals        5 of 7 items passed, 0 s
          fail cells_added: 3 (at most 0)
          fail cells_removed: 2 (at most 0)

while the frozen check found no change of the base layers. The sign-off's
comparison counts a cell with no connection as absent: the three tie cells
that the change took had open outputs in release 1.4, and the two released
ties were left with open outputs. The second layout sets revision 2 by swapping
the loads of the two released ties and feeds each AO22 term to both inputs of
its AND, so that every tie cell keeps the connections that it had.

Pictures
--------

``runs/bfe12_1200_eco_change.png`` shows the north band from x = 268 um to
340 um, with the taken spares and the released cells that changed in red, the
rebuilt nets in blue and the other signal wires in grey. The nets that leave
the picture run to the readback multiplexer in the south band and along the
``STAGE`` registers. ``runs/bfe12_1200_eco_cells.png`` marks the same cells on
the whole block.

Not checked
-----------

Keeping M5 to M7 unchanged would need the rebuilt nets' upper wires kept and
only their ends routed again, which the incremental routing does not do. It
was not tried.
