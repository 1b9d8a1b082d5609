Routing of bfe12
================

Clock tree, global route, routing and the routed ECO of ``bfe12`` by the stage
scripts of ``bfe``, from the placement of run ``place-bfe12``. Three variants of
the routed ECO were run; the last is the layout of release 1.2.

First routed layout
-------------------

Run ``route-bfe12`` (commit eebf4b2). The tree came out at 402.4 to 428.9 ps of
latency on the placement estimate (CTS-0901, skew 26.5 ps). On the global
routes the worst setup was -228.1 ps before repair and -46.0 ps after, four
endpoints left: ``eg_ready`` to the skid gate, one union chain path and two
``in_first`` paths. Those read the ports against a reference register whose
latency the global routes overstate (593 ps against about 415 ps on the
placement estimate), and routing met them. The global routes after repair
filled 58 gcell edges past their adjusted capacity, by one or two tracks and all
with free tracks: 44 in the south band at the mouths of the channels, where the
read data of both lanes turns down to the E6 registers, and 14 inside the
channels (``make bfe12-final``, ``flow/congestion_map.py``)::

  congestion_map: 58 gcell edges over their adjusted capacity, by at most 2 tracks;
    {'Horizontal': 45, 'Vertical': 13}; {'south band': 44, 'macro row': 14}

.. image:: bfe12_congestion.png

Routing ended with no violation and +15.3 ps of setup at SS on the router's
extraction.

Hold was the finding. Before the routed ECO, 3,980 endpoints missed at FF, by
up to 29.6 ps, most of them egress pins::

  Startpoint: u_egress.eg_resid[178]$_DFF_P_
  Endpoint: eg_resid[178] (output port clocked by core_clk)
   223.8  223.8   clock network delay (propagated)      launch, E6 register
   320.2  320.2   clock network delay (propagated)      reference register
          -29.1   slack (VIOLATED)

The ECO inserted 7,617 hold buffers (71,098 cells). A sign-off run of the
timing groups on this layout then read::

  fail hold/func/FF: -0.007238 ns (at least 0), scan_in[0] to g_pair[5].u_pair.e3_select[0]$_DFF_P_/SI
  port_skew/func/SS/core_clk: 0.045127 ns (at most 0.04545), u_egress.eg_resid[171]$_DFF_P_/CLK at 0.3957, mean 0.4408

Cause
-----

The routed arrivals, read early at FF on the extraction with via resistance,
against the placement estimate of the tree stage:

.. list-table::
   :header-rows: 1

   * - registers
     - estimate
     - routed
   * - E6 data gate (3,328)
     - 231.3 ps
     - 231.9 ps
   * - skid gate (3,344)
     - 234.0 ps
     - 245.0 ps
   * - lane gates, pairs 2 and 3
     - 236 to 241 ps
     - 274 to 285 ps
   * - mean of the registers outside the register block
     - 242.4 ps
     - 260.5 ps

The gates that ``eg_ready`` enables stand beside its pin and take the clock
from the trunk near the entry. The lanes hang on trunks that run the strip
(one routed trunk net is 466 um long, 1.35 times its pins' bounding box), and
those came out 28 to 41 ps later than the estimate. At 10 lanes the same
reading gave the E6 registers 17 ps before the mean, at 12 lanes 29 ps.

Egress clock balance
--------------------

Run ``route-bfe12-balanced`` (commit 90b162d): the routed ECO adds buffers on the
clock input of each gate that ``eg_ready`` enables until its registers lie
within 8 ps of the mean arrival of all registers, read late at SS
(``flow/egress_balance.tcl``)::

  gate                             registers   mean_ps   lead_ps  after_ps  buffers
  u_egress.u_e6_data_gate.u_cell        3328     484.0      41.7      -2.8        2
  u_egress.u_e6_flag_gate.u_cell          17     484.0     -12.8     -12.8        0
  u_egress.u_skid_gate.u_cell           3344     488.7      37.3       7.5        1

The hold repair that follows found 1,002 endpoints and inserted 1,328 buffers.
The sign-off timing groups passed; the port skew fell to 38.7 ps at SS, the
worst register now an ingress one (``u_ingress.packet_local[0]``), and hold was
+0.9 ps at FF on E3 to E4 chunk delays of pair 0, against the 5 ps margin that
the ECO had repaired to on its own extraction.

Hold margin
-----------

Run ``route-bfe12-margin`` (commit of the level setting
``BFE_ECO_HOLD_MARGIN := 10``): the routed ECO of the derivative repairs hold to
10 ps, so that about 5 ps remain at sign-off, as in release 1.1 (+6.2 ps).
Release 1.0 keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-bfe12``
     - ``route-bfe12-balanced``
     - ``route-bfe12-margin``
   * - egress clock buffers
     - 0
     - 3
     - 3
   * - hold endpoints and buffers of the routed ECO
     - 3,980, 7,617
     - 1,002, 1,328
     - 1,875, 2,560
   * - cells, taps and fill aside
     - 71,098
     - 64,812
     - 66,044
   * - setup at SS, router's extraction
     - +15.9 ps
     - +22.2 ps
     - +15.3 ps
   * - sign-off setup at SS, hold at FF
     - +45.9 ps, -7.2 ps
     - +40.1 ps, +0.9 ps
     - see run ``signoff-bfe12``
   * - sign-off port skew at SS
     - 45.13 ps
     - 38.66 ps
     - see run ``signoff-bfe12``

Not checked here: the placement estimate was not recalibrated, so the tree
stage still sees the egress registers near the mean; the balance is made on
the routed wires only.
