Layout of the 1,200 MHz grade
=============================

Synthesis, placement, clock tree, routing and the routed ECO of
``bfe12_1200`` at 833 ps, by the stage scripts of ``bfe12`` on its outline and
pin order. Three variants of the routed ECO were run on the same routed
database; the third is the layout of release 1.3.

Synthesis and placement
-----------------------

Synthesis at 833 ps gave 46,013 cells (19,246 registers, 114 clock gates),
7,595.5 um2 of standard cells, and met its own estimate of the clock with 1 ps
to spare, the latest path from ``in_len[1]`` to ``u_ingress.open``. The
floorplan check counted 48.0% at the start on the outline of ``bfe12``. After
placement repair the worst setup at SS with ideal clocks was +48.6 ps, from
``in_tbl[3]`` to ``u_ingress.packet_local[12]``.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - clock tree
     - +24.7 ps
     - +10.0 ps
     - 63,700
   * - global route, after repair
     - -36.7 ps, -111.5 ps in all
     - -20.0 ps
     - 64,616
   * - detailed route, the router's extraction
     - +10.9 ps
     - -11.2 ps
     - 64,616

The global route's misses were union-chain paths, such as pair 3's
``e4_word[20]`` to ``u_resid.e5_resid[20]`` (-36.7 ps), where the global routes
put the lane's E4 clock 41 ps after the residual's. Routing met them. After
repair the global routes filled 310 gcell edges past their adjusted capacity,
by at most 3 tracks (58 for ``bfe12``), 235 of them in the south band at the
channel mouths and 75 in the macro row. Detailed routing ended with no
violation::

  congestion_map: 310 gcell edges over their adjusted capacity, by at most 3 tracks;
    {'Horizontal': 199, 'Vertical': 111}; {'south band': 235, 'macro row': 75}

.. image:: bfe12_1200_congestion.png

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-bfe12-1200``
     - ``route-bfe12-1200-ports``
     - ``route-bfe12-1200-margin``
   * - ECO settings
     - those of ``bfe12``: egress balance, hold margin 10 ps, ports against
       the stage's reference register
     - ingress balance to 15 ps, ports against each corner's register, hold
       margin 5 ps
     - as ``-ports``, hold margin 10 ps
   * - clock buffers, egress and ingress
     - 4 and 0
     - 4 and 1
     - 4 and 1
   * - hold buffers added by the ECO
     - 1,374
     - 701
     - 1,386
   * - cells, taps and fill aside
     - 65,990
     - 65,322
     - 66,002
   * - ECO's own setup at SS and hold at FF
     - +29.0 ps, +7.8 ps
     - +36.2 ps, +1.2 ps
     - +37.4 ps, +7.0 ps
   * - sign-off setup at SS, hold at FF
     - +36.2 ps, +6.5 ps
     - +35.9 ps, +2.1 ps
     - see run ``signoff-bfe12-1200``
   * - sign-off port register skew at SS, TT and FF
     - 21.8, 20.5 and 21.1 ps
     - 22.0, 19.2 and 21.4 ps
     - see run ``signoff-bfe12-1200``

The first variant (run ``route-bfe12-1200``, working tree of commit 8f9abd8
with the level's ECO settings of ``bfe12``) already met setup at 833 ps on the
sign-off's timing groups. Synthesis and every repair at the grade's period
closed the ingress class that fails on ``bfe12`` at 833 ps (run
``timing-bfe12-at-833``), and the grade's own tree put the ingress gates only 8
to 21 ps before the mean, against 42 ps in ``bfe12``.

The second variant (the level settings of commit 8f9abd8 with the hold margin
at 5 ps) timed the ports against each corner's own reference register
(``flow/port_reference.tcl``)::

  clock    corner   mean_ps  shift_ps  register
  core_clk slow      461.48      0.00  u_egress.g_slice[2].u_slice.skid_data[100]$_DFF_P_/CLK
  core_clk fast      290.28      1.84  g_pair[0].u_pair.g_lane[1].u_lane.e5_masked[219]$_DFF_P_/CLK

With the stage's register the ECO had read 6,837 ps of missed hold at FF
before repair; with each corner's register, 744 ps. The ingress balance put one
buffer on the E1 data gate::

  gate                             registers   mean_ps   lead_ps  after_ps  buffers
  u_ingress.u_control_gate.u_cell          5     493.5      13.3      13.3        0
  u_ingress.u_data_gate.u_cell           279     493.8      20.8      -4.7        1
  u_ingress.u_framing_gate.u_cell          5     493.8      12.6      12.6        0
  u_ingress.u_packet_gate.u_cell          17     493.8       8.2       8.2        0

Its hold repair stopped short of the 5 ps margin on E5 to skid paths, and the
sign-off read +2.1 ps on one of them (``g_pair[5]``'s ``e5_masked[69]`` to
``u_egress.g_slice[10].u_slice.skid_data[69]``), an internal path that the port
timing does not touch. The third variant therefore repairs to 10 ps, as
``bfe12`` does, and is the layout of release 1.3 (commit 8f9abd8).

Worst paths of the sign-off's timing groups on the first two variants, mode
``func``::

  route-bfe12-1200
    SS setup  +36.2 ps  in_tbl[0] -> u_ingress.packet_local[9]
    SS hold   +28.0 ps  g_pair[4] e5_masked[91] -> u_egress.g_slice[8].u_slice.skid_data[91]
    FF setup +184.3 ps  in_tbl[0] -> u_ingress.packet_local[9]
    FF hold    +6.5 ps  scan_in[1] -> g_pair[5].u_pair.g_lane[1].u_lane.e4_word[242]
  route-bfe12-1200-ports
    SS setup  +35.9 ps  in_tbl[0] -> u_ingress.packet_local[9]
    SS hold   +13.3 ps  in_tbl[1] -> u_ingress.e1_address[5]
    FF setup +182.9 ps  in_tbl[0] -> u_ingress.packet_local[9]
    FF hold    +2.1 ps  g_pair[5] e5_masked[69] -> u_egress.g_slice[10].u_slice.skid_data[69]

The ingress balance shows at SS: the hold of ``in_tbl`` into E1 fell to
+13.3 ps, as the review of the plan foresaw (design review G-2), and stays
positive.

In the released layout 80 hold buffers stand on the ingress inputs
(``in_data`` 54, ``in_len`` 13, ``in_tbl`` 9, ``in_first`` 2, ``in_last`` 2),
against 60 in ``bfe12``; that is the hold cost of the ingress balance and of
the kinder port reading that the grade no longer takes.

.. image:: bfe12_1200_route.png

Not run: a variant without the ingress balance and with each corner's
register, which would show the balance's own share of the 20 buffers.
