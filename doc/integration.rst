Integration
===========

``bfe`` is handed to chip integration as one flat hardened block in the ASAP7
kit. The chip places four copies, one in each forwarding pipeline. Each copy sits
between the header parser to the north and the replication engine to the south,
and takes its register port, clocks, resets and scan from the east. The ports and
their behaviour are given in the interface document.

Every figure in these notes comes from the routed layout of run
``route-hold-cause`` (``6_final.odb`` with its DEF and GDS) and from the views
that ``make views`` built from it, unless the text names another source.

Release 1.1
-----------

Release 1.1 adds ``LANE_DIS`` and revision 1 in ``ID`` (interface document) as an
ECO on the routed layout of release 1.0. The outline, the pins and their order,
the macros, the grid and every released cell are unchanged, and 197 cells are
added in free sites (the run record ``eco-lane-disable``). The hand-off views of
release 1.1 are built by ``make eco-views`` into ``build/eco/views`` from the
ECO's ``6_final.odb``, and its abstract, timing models and pin table are kept in
``views/release-1.1``. Those of release 1.0 stay in ``views/release-1.0``. The
abstract and the pin table of the two releases are the same.

The chip must write ``LANE_DIS`` again after every core reset of the block,
since the reset clears it even after the acknowledge of a write.

The ECO inserted its 60 registers into the ``core_clk`` chains beside them, so
three chains of release 1.1 are longer than the table under Scan gives:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
   * - 0
     - 2,285
     - 2,335
   * - 1
     - 2,285
     - 2,288
   * - 2
     - 2,285
     - 2,292

The other figures of these notes are those of release 1.0 unless the ECO's run
record gives others.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 537.354 um x 136.080 um (73,123.1 um2), origin at the lower left corner
   * - core
     - 535.194 um x 133.920 um (71,673.2 um2), from (1.080, 1.080) to
       (536.274, 135.000) um
   * - rows
     - 496 rows of the ``asap7sc7p5t`` site (0.054 um x 0.270 um)
   * - aspect ratio
     - 3.95 to 1 for the die and 4.00 to 1 for the core, long edges north and south
   * - macros inside
     - 10 ``fakeram7_256x256`` (33.25 um x 84.00 um) in one row from y = 32.400 um
       to 116.400 um
   * - standard cells
     - 54,671 besides taps, fillers and decaps

The abstract gives the size with no ``ORIGIN`` statement, so its origin is the
lower left corner of the die, as in the DEF.

Each macro belongs to one lane, and each pair of lanes faces one channel.

.. list-table::
   :header-rows: 1

   * - lane
     - x of the lower left corner (um)
     - orientation
   * - 0, 2, 4, 6, 8
     - 1.080, 108.540, 216.000, 323.514, 430.974
     - MY (``FN`` in the DEF)
   * - 1, 3, 5, 7, 9
     - 73.116, 180.630, 288.090, 395.550, 503.010
     - R0 (``N`` in the DEF)

Orientation
~~~~~~~~~~~

A copy is placed R0 or MY. Both keep the ingress pins on the north edge and the
egress pins on the south edge. Any other orientation would turn the ingress edge
away from the header parser. The abstract has no ``SYMMETRY`` statement, so the
chip's floorplan must give each copy its orientation.

MY mirrors the block about its vertical axis, which maps x to 537.354 um less x
and keeps y. An MY copy therefore has:

- its east pins on the west edge, still in the same order from north to south
- its north and south pins in reverse order from west to east, so that lane 9
  lies at the west end, lane 0 at the east end, and ``in_data[255]`` at the west
  end of the ingress group (x = 249.438 um) with ``in_valid`` at its east end
  (x = 287.886 um)
- its M9 straps at mirrored positions, which the bumps must follow

Both neighbors must mirror their pin order at an MY copy. The M5 pins of an R0
copy lie 0.012 um past a multiple of the 0.048 um track pitch from the copy's
origin, and those of an MY copy 0.030 um past one, because the die width is not
a whole number of M5 pitches. The origin of each copy must be chosen so that its
pins fall on the chip's M5 tracks.

Pins
----

Every signal pin is placed by the floorplan script from ``flow/pin_order.csv``,
the pin order that both neighbors must follow. North and south pins run from
west to east and east pins from north to south, in the order of that file.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - pin centres
   * - north
     - M5
     - 0.144 um, every third track
     - y = 136.038 um
   * - south
     - M5
     - 0.144 um, every third track
     - y = 0.042 um
   * - east
     - M4
     - 0.192 um, every fourth track
     - x = 537.312 um

Each pin is a rectangle of 0.024 um x 0.084 um that reaches 0.084 um into the
die from its edge. Positions below are pin centres from the lower left corner of
an R0 copy.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - first pin
     - last pin
     - first position (um)
     - last position (um)
     - span (um)
   * - ingress
     - north
     - 268
     - ``in_valid``
     - ``in_data[255]``
     - x 249.468
     - x 287.916
     - 38.448
   * - lane 0 data
     - south
     - 256
     - ``eg_data[0]``
     - ``eg_data[255]``
     - x 1.068
     - x 37.836
     - 36.768
   * - lane 1 data
     - south
     - 256
     - ``eg_data[256]``
     - ``eg_data[511]``
     - x 71.388
     - x 108.108
     - 36.720
   * - lane 2 data
     - south
     - 256
     - ``eg_data[512]``
     - ``eg_data[767]``
     - x 108.684
     - x 145.404
     - 36.720
   * - lane 3 data
     - south
     - 256
     - ``eg_data[768]``
     - ``eg_data[1023]``
     - x 178.908
     - x 215.628
     - 36.720
   * - lane 4 data
     - south
     - 256
     - ``eg_data[1024]``
     - ``eg_data[1279]``
     - x 216.204
     - x 252.924
     - 36.720
   * - egress control and residual
     - south
     - 272
     - ``eg_valid``
     - ``eg_resid[255]``
     - x 253.500
     - x 292.524
     - 39.024
   * - lane 5 data
     - south
     - 256
     - ``eg_data[1280]``
     - ``eg_data[1535]``
     - x 293.100
     - x 329.820
     - 36.720
   * - lane 6 data
     - south
     - 256
     - ``eg_data[1536]``
     - ``eg_data[1791]``
     - x 330.396
     - x 367.116
     - 36.720
   * - lane 7 data
     - south
     - 256
     - ``eg_data[1792]``
     - ``eg_data[2047]``
     - x 393.804
     - x 430.524
     - 36.720
   * - lane 8 data
     - south
     - 256
     - ``eg_data[2048]``
     - ``eg_data[2303]``
     - x 431.100
     - x 467.820
     - 36.720
   * - lane 9 data
     - south
     - 256
     - ``eg_data[2304]``
     - ``eg_data[2559]``
     - x 499.548
     - x 536.268
     - 36.720
   * - register port
     - east
     - 83
     - ``cfg_req``
     - ``cfg_rdata[31]``
     - y 134.796
     - y 119.052
     - 15.744
   * - register clock and scan
     - east
     - 4
     - ``reg_clk``
     - ``scan_out[7]``
     - y 118.860
     - y 118.284
     - 0.576
   * - core clock
     - east
     - 4
     - ``core_clk``
     - ``scan_mode``
     - y 31.116
     - y 30.540
     - 0.576
   * - core scan
     - east
     - 14
     - ``scan_in[0]``
     - ``scan_out[6]``
     - y 30.348
     - y 27.852
     - 2.496

The ingress group runs ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
``in_len[0:3]``, ``in_tbl[0:3]`` and ``in_data[0:255]``, centred on the north
edge above the ingress register. The egress control and residual group runs
``eg_valid``, ``eg_ready``, ``eg_first``, ``eg_last``, ``eg_local``, ``eg_err``,
``eg_copy[0:9]`` and ``eg_resid[0:255]``, between lanes 4 and 5. Each lane's 256
data pins lie under its macro, in bit order from west to east. On the east edge
the register port runs ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr[0:15]``,
``cfg_wdata[0:31]`` and ``cfg_rdata[0:31]`` in the north band, followed by
``reg_clk``, ``reg_rst_n``, ``scan_in[7]`` and ``scan_out[7]``. In the south band
``core_clk``, ``core_rst_n``, ``scan_en`` and ``scan_mode`` are followed by the
pins of chains 0 to 6, ``scan_in[i]`` before ``scan_out[i]``.

The pins of lane 0 do not keep the 0.144 um pitch. Neighbouring pins there lie
0.096, 0.144 or 0.192 um apart, because the group starts at the core edge
halfway between two M5 tracks and the floorplan script's rounding to the track
grid alternates from there. The replication engine must take lane 0's positions
from the pin table rather than from the pitch.

``views/bfe_pins.csv`` lists every one of the 3,205 signal pins (332 inputs and 2,873
outputs) with its direction, edge, layer, centre and group, in the order of the
pin order file. It is written from the layout's DEF, and its layer and centre
agree with the abstract LEF for every pin. The supply pins ``VDD`` and ``VSS``
appear in the abstract only.

Keep-outs
---------

The abstract closes every layer that the block uses over the whole die, so the
chip reaches the block only at its pins.

.. list-table::
   :header-rows: 1

   * - layers
     - in the abstract
     - chip use inside the outline
   * - M1 to M7
     - obstructed over the whole die, signal pins on M4 and M5 at the edges
     - none, signal wires end at the pins from outside the outline
   * - M8, M9
     - obstructed over the whole die, supply pins on the M9 straps
     - the grid connection only, onto the M9 supply pins
   * - V9 and Pad
     - not in the abstract
     - the bump connection onto the M9 straps
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - obstructed over the whole die
     - none

The block needs no halo. Its cells stop at the core, 1.08 um inside the die edge
on every side, and every grid shape lies at least 1.05 um inside it, so only the
signal pins reach the edge.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` on one supply pair, ``VDD`` and ``VSS``,
and joins the chip on its M9 straps. Straps of the two nets alternate on every
layer. Positions are strap centres from the lower left corner of an R0 copy.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - ``VSS`` straps
     - ``VDD`` straps
   * - M1, M2
     - horizontal
     - 0.018
     - one rail a row
     - rails along the rows
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4, with further straps across the macros' M4 supply pins
     - 153
     - 153
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 13
     - 13
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 50
     - 50
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 13, y = 3.080 to 132.680, from x = 3.808 to 535.080
     - 12, y = 5.680 to 124.480, from x = 4.800 to 534.544
   * - M9
     - vertical
     - 1.6
     - 10.8
     - 50, x = 5.080 to 534.280
     - 49, x = 7.680 to 526.080

The M8 and M9 straps are spaced 1.0 um edge to edge, so a ``VDD`` strap lies
2.6 um from the ``VSS`` strap beside it. The supply pins are the M9 straps
themselves, 50 for ``VSS`` (``USE GROUND``) and 49 for ``VDD`` (``USE POWER``),
each running from y = 1.071 um to y = 135.009 um. For an MY copy every strap lies
at 537.354 um less its R0 position.

Bump feed
~~~~~~~~~

The chip feeds the block from its bumps, through V9 onto the M9 straps. The
block's drop analysis takes its sources from ``[power]`` in
``signoff/bfe.toml``, which stand for those bumps. Each rail has a bump every
50 um in both directions, in rows at y = 18, 68 and 118 um, staggered by about
25 um against the other rail's, and each bump lands at one point on the M9 strap
of its rail nearest to it.

.. list-table::
   :header-rows: 1

   * - rail
     - strap x (um)
     - feed points
   * - ``VDD``
     - 29.28, 72.48, 126.48, 169.68, 223.68, 277.68, 320.88, 374.88, 428.88,
       472.08, 526.08
     - 33
   * - ``VSS``
     - 48.28, 102.28, 145.48, 199.48, 253.48, 296.68, 350.68, 404.68, 447.88,
       501.88
     - 30

A chip whose bumps are sparser than this, or which feeds the straps through a
grid of its own, does not meet the conditions of the drop below. The drop is
counted from the feed points, so any drop that the chip has above them adds to
it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - static IR drop on ``VSS``
     - 2.00% (14.0 mV), at the lane 0 macro
     - 3%
   * - static IR drop on ``VDD``
     - 1.54% (10.8 mV), at the lane 3 macro
     - 3%
   * - power at TT, mode ``func``, sign-off workload
     - 99.7 mW, of which 91.4 mW is counted for the 10 macros
     -

These are figures of the sign-off run on the layout of run ``route-hold-cause``,
and all three are estimates. The macro has a typical-corner Liberty view only,
and its power is what that view and the specification's 6 mW a macro give, not a
measured figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - position
     - mode ``func``
     - mode ``shift``
     - pin capacitance at SS, TT and FF (fF)
   * - ``core_clk``
     - east, y = 31.116 um, M4
     - 909 ps
     - 10 ns
     - 3.04, 3.22, 3.50
   * - ``reg_clk``
     - east, y = 118.860 um, M4
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 3.96, 4.14, 4.41

``core_clk`` enters at the east end of the south band and its tree runs the
length of the strip. ``reg_clk`` enters at the east end of the north band,
beside the register block. Every register of the block samples on the rising
edge.

Insertion delay
~~~~~~~~~~~~~~~

The timing models carry the insertion delay of each clock from its pin to the
block's clock sinks (``min_clock_tree_path`` and ``max_clock_tree_path``), as a
table against the slew at the clock pin. The table below gives a rising edge at
zero slew. The block's own figures were taken with the router's timer on the
logical netlist, the corner's SPEF and the corner's functional constraints
without driving cells. They are the earliest early and the latest late arrival
at any register or macro clock pin, with the block's 5% derates, and they equal
the model's figures scaled by 0.95 and 1.05 to within 0.005 ps at every corner.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model, early and late (ps)
     - model derated, early and late (ps)
     - block, early and late (ps)
     - mean register arrival (ps)
   * - ``core_clk``
     - SS
     - 220.6, 435.5
     - 209.5, 457.3
     - 209.5, 457.3
     - 389.5
   * - ``core_clk``
     - TT
     - 176.2, 341.5
     - 167.4, 358.6
     - 167.4, 358.6
     - 301.2
   * - ``core_clk``
     - FF
     - 150.3, 288.5
     - 142.8, 302.9
     - 142.8, 302.9
     - 250.8
   * - ``reg_clk``
     - SS
     - 169.1, 188.8
     - 160.6, 198.2
     - 160.6, 198.2
     - 180.5
   * - ``reg_clk``
     - TT
     - 133.0, 145.3
     - 126.3, 152.5
     - 126.3, 152.5
     - 139.4
   * - ``reg_clk``
     - FF
     - 110.5, 120.3
     - 104.9, 126.3
     - 104.9, 126.3
     - 115.7

The early figure of ``core_clk`` is a macro clock pin, which the tree clocks
ahead of the E2 and E4 registers on purpose (Specification, section Clocks and
resets). The earliest register is clocked at 324.3 ps at SS, 250.3 ps at TT and
208.4 ps at FF, derates included. The figures grow with the slew at the clock
pin, for example the late ``core_clk`` figure at SS from 435.5 ps at zero slew to
446.3 ps at 40 ps, and the chip takes them from the model's table at its own
slew.

The port budgets of the interface count from the mean clock arrival at the
block's registers. This is the arrival midway between early and late at each
register clock pin, averaged over the 15,991 ``core_clk`` and the 331
``reg_clk`` registers, with macros and clock gates left out. The chip's tree must
balance the block's clock pin so that this mean arrival, and not the early or
the late figure, meets the clock at the neighbors' port registers. The SDC views
name one register near the mean as the reference of every port delay,
``g_pair[4].u_pair.e2_chunk[47]$_DFF_P_/CLK`` on ``core_clk`` and
``u_regs.channel_wdata[24]$_DFF_P_/CLK`` on ``reg_clk``. Its own arrival lies
within 1.2 ps of the mean at every corner.

On-chip variation and the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models carry no on-chip variation on their delay arcs, which are the
clock-to-output arcs and the clock tree paths. The chip must derate them by its
own 5% (early 0.95, late 1.05), as it derates its cells. Their setup and hold
arcs already hold the block's 5% derates. Some timers, the router's among them,
do not derate a model's clock tree path (Timing models against the routed block,
section Insertion delay), which is why the table gives the derated figures too.

The macro has a typical-corner Liberty view only. The block's timing scales its
delays and checks to each corner by the derates of the specification
(Specification, section Macro derates), so every figure on a path that touches a
macro is an estimate. Those paths lie inside the block, from the E2 registers to
the macro inputs and from the macro's read data to the E4 registers. No port arc
of the models passes a macro, because every port begins or ends at a register or
a clock gate, and the clock tree paths to the macro clock pins hold no macro
delay. The models' minimum period of ``core_clk`` (826.5 ps at SS, 596.1 ps at TT
and 498.7 ps at FF) rests on the internal paths and is an estimate.

Resets
------

Both resets are asynchronous active-low pins, each synchronized inside the block
by two registers on its own clock and then used synchronously (Interface,
section Resets). A reset takes effect 2 to 3 cycles of its clock after the pin
falls and ends 2 to 3 cycles after it rises.

.. list-table::
   :header-rows: 1

   * - pin
     - position
     - synchronizer
     - minimum length
     - at power-up
   * - ``reg_rst_n``
     - east, y = 118.668 um
     - ``u_reg_reset_sync`` on ``reg_clk``
     - 4 ``reg_clk`` cycles
     - asserted from power-up and held for at least 4 ``reg_clk`` cycles
   * - ``core_rst_n``
     - east, y = 30.924 um
     - ``u_core_reset_sync`` on ``core_clk``
     - 4 ``core_clk`` cycles
     - asserted from power-up with ``reg_rst_n`` and released no earlier than
       ``reg_rst_n``

The chip must guarantee the following:

- each clock runs while its reset is asserted
- the power-up order above, so that the register reset has acted before the core
  leaves reset
- ``reg_clk`` at its 10 ns, since the core's quiet period of 63 cycles after a
  core reset relies on it
- ``scan_mode`` low in functional mode, since it holds both synchronized resets
  inactive

After power-up either reset may be used alone. The constraints bound the wire
from each reset pin to the first stage of its synchronizer by one period of its
own clock and do not time hold, so the chip needs no timed relation between a
reset pin and its clock. The models carry that bound as a setup arc on each reset
pin, with no hold arc.

Scan
----

Every register is a scan register (``SDFH``), stitched into 8 chains that start
and end on the east edge. The chain lengths are those of ``scan_chains.csv`` of
run ``route-hold-cause``, and the logical netlist holds the same.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - ``core_clk``
     - 2,285
     - 30.348
     - 30.156
   * - 1
     - ``core_clk``
     - 2,285
     - 29.964
     - 29.772
   * - 2
     - ``core_clk``
     - 2,285
     - 29.580
     - 29.388
   * - 3
     - ``core_clk``
     - 2,285
     - 29.196
     - 29.004
   * - 4
     - ``core_clk``
     - 2,285
     - 28.812
     - 28.620
   * - 5
     - ``core_clk``
     - 2,285
     - 28.428
     - 28.236
   * - 6
     - ``core_clk``
     - 2,281
     - 28.044
     - 27.852
   * - 7
     - ``reg_clk``
     - 331
     - 118.476
     - 118.284

``SDFH`` has a ``QN`` output only, so every register inverts the bit that it
passes on, and placement repair added inverters on some hops as well. Traced
through the logical netlist, every chain has an odd number of inversions, so a
bit shifted in at ``scan_in`` leaves ``scan_out`` inverted after as many shift
cycles as the chain has registers. The polarity of each register along a chain
must be taken from the netlist.

A shift runs with ``scan_mode`` high, which holds both synchronized resets
inactive, ``scan_en`` high, which opens every clock gate through its test enable
and selects the scan inputs, and both clocks at the 10 ns shift period.
``scan_en`` and ``scan_mode`` must change only while both clocks run at the shift
period, so that a change has at least one shift period (9,999 ps, eleven
``core_clk`` periods) before the next clock edge that samples it. The layout
sized the enables' trees for that time and not for the 909 ps clock, so a
capture at speed, with a ``core_clk`` edge one functional period after the fall
of ``scan_en``, is not supported. Mode ``shift`` times ``scan_en`` as an input on
both clocks with half the shift period on the tester's side, and both modes give
the scan ports half the period on each side.

No ATPG patterns are delivered, and no fault coverage has been measured.

Constraints
-----------

The block is constrained in two modes. Both source ``constraints/common.sdc``,
which sets the clocks, the derates, the boundary conditions and the port budgets.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - periods
     - test pins
   * - ``func``
     - ``constraints/func.sdc``
     - ``core_clk`` 909 ps, ``reg_clk`` 10 ns
     - ``scan_en`` and ``scan_mode`` held at 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``scan_mode`` held at 1, ``scan_en`` timed as an input

Both clocks have 27 ps of setup and 8 ps of hold uncertainty. Every cell takes
the 5% on-chip variation (early 0.95, late 1.05) except the macro, whose derates
from the specification have it folded in. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF, because each neighbor drives the edge from a port register through a x4
buffer and loads it with one register input and about 20 um of wire.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, max and min
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_len``, ``in_tbl``,
       ``in_data`` and ``in_ready``
     - ``core_clk``
     - 400 ps and 0
   * - ``eg_valid``, ``eg_first``, ``eg_last``, ``eg_local``, ``eg_err``,
       ``eg_data``, ``eg_resid``, ``eg_copy`` and ``eg_ready``
     - ``core_clk``
     - 360 ps and 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack`` and
       ``cfg_rdata``
     - ``reg_clk``
     - 5 ns and 0
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``core_clk``
     - half the period and 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - half the period and 0
   * - ``scan_en``, mode ``shift`` only
     - both
     - half the period and 0

The budgets of the functional ports are absolute, so they are the same in both
modes.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - ``func``
     - functional mode holds both test pins low
   * - ``set_case_analysis 1`` on ``scan_mode``
     - ``shift``
     - test mode holds both synchronized resets inactive. ``scan_en`` is left
       free so that its tree to every scan register and clock gate is timed at
       the shift period
   * - ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period from
       ``reg_clk`` to ``core_clk`` and from ``core_clk`` to ``reg_clk``
     - both
     - the command channel is the only crossing. Its request and acknowledge
       pass through ``bfe_sync``, and its payload is held by its owner while the
       handshake is busy, so one core period bounds the skew between a payload
       and its request
   * - ``set_false_path -hold`` between the two clocks, both ways
     - both
     - hold between asynchronous clocks means nothing
   * - ``set_max_delay -ignore_clock_latency`` of one period of its own clock
       from ``core_rst_n`` and from ``reg_rst_n``, with an input delay of 0 on
       that clock
     - both
     - each reset pin reaches only the first stage of its ``bfe_reset_sync``.
       The input delay only gives the bound a start
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``reg_rst_n``
     - both
     - the reset pins are asynchronous

Neither mode has a multicycle path. The layout flow reads
``constraints/flow.sdc`` instead, which leaves both test pins free, gives them a
multicycle of 11 ``core_clk`` periods for setup (10 for hold) and bounds their
paths into ``reg_clk`` registers by the same 11 periods. Those lines size the
enables' trees for slew and appear in no SDC view. The scan testbench asserts
the rule on the enables that they rest on.

SDC views
~~~~~~~~~

``bfe_func.sdc`` and ``bfe_shift.sdc`` are ``constraints/func.sdc`` and
``constraints/shift.sdc`` with every file that they source, flattened by
``flow/write_sdc.tcl`` on ``6_final.odb`` as the timer holds them after reading.
The head of each lists the files. The port delays are resolved, each naming the
reference register of its clock given under Insertion delay.

One SDC serves every corner, so the views are written without a corner role and
carry the layout flow's macro derates. These are the slow corner's figures with
the fast corner's hold check (late delay 1.84, early delay 0.90, setup check
1.84, hold check 1.10). A chip that times the flat block at one corner must set
that corner's macro derates from the specification in their place, because the
early delay of 0.90 is optimistic for hold from the macro's read data at FF,
where the specification takes 0.60.

The driving cells of the SDC views name the SS library
(``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so a session with only the TT or FF
libraries loaded stops at them, and must drop or rewrite those 332 lines.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from
``6_final.odb`` of run ``route-hold-cause`` with its DEF and GDS (rules in
``tools/views.mk``). The abstract, the three timing models and the pin table are
also kept in ``views/release-1.0``, and the sign-off compares them with the built ones
(see Sign-off). The other views are handed over from ``build/views`` and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - content
   * - layout
     - ``bfe.gds``
     - a copy of the flow's merged GDS
     - the whole block with its standard cells. The 10 macros are instances of an
       empty ``fakeram7_256x256`` cell, which the chip must fill from the
       macro's own layout
   * - abstract
     - ``bfe.lef``
     - ``flow/write_views.tcl``
     - outline, 3,205 signal pins, the supply pins on M9 and the obstructions
       under Keep-outs
   * - logical netlist
     - ``bfe.v``
     - ``flow/write_netlists.tcl``
     - 54,681 instances with the 10 macros, without taps, fillers and decaps, for
       simulation, timing and equivalence at the chip
   * - physical netlist
     - ``bfe_physical.v``
     - ``flow/write_netlists.tcl``
     - 199,005 instances with taps, fillers and decaps, and the ``VDD`` and
       ``VSS`` connections, for LVS and power analysis at the chip
   * - parasitics
     - ``bfe_slow.spef``, ``bfe_fast.spef``
     - ``flow/write_spef.tcl``
     - wires extracted with the platform's RC rules
   * - timing models
     - ``bfe_ss.lib``, ``bfe_tt.lib``, ``bfe_ff.lib``
     - ``flow/write_timing_model.tcl``
     - one cell ``bfe`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), in functional mode
   * - constraints
     - ``bfe_func.sdc``, ``bfe_shift.sdc``
     - ``flow/write_sdc.tcl``
     - the constraints of each mode, flattened
   * - pin table
     - ``bfe_pins.csv``
     - ``flow/pin_table.py``
     - every signal pin in the pin order, from the DEF

Both netlists are written in one session on the same database. The platform's
RC rules hold a single model, so ``bfe_slow.spef`` and ``bfe_fast.spef`` carry
the same wires, and the TT model reads the slow file.

Timing models
~~~~~~~~~~~~~

Each model is written at one corner in a session with only that corner's Liberty
loaded, from the functional constraints flattened with that corner's macro
derates (``slow`` at SS, ``typical`` at TT, ``fast`` at FF) and without their
``set_driving_cell`` lines, since the model would otherwise count the driver of
the clock pin into every arc.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - ingress inputs, ``eg_ready``, ``cfg_req``, ``cfg_we``, ``cfg_addr[15:2]``,
       ``cfg_wdata``, ``scan_in``
     - setup and hold to the rising edge of their clock pin
   * - ``core_rst_n``, ``reg_rst_n``
     - setup only, since hold is not timed
   * - every output
     - clock-to-output from the rising edge of its clock pin, early and late
   * - ``core_clk``, ``reg_clk``
     - insertion delay, minimum period and minimum pulse width
   * - ``cfg_addr[1:0]``, ``scan_en``, ``scan_mode``
     - none, as the block ignores the first two and functional mode holds the
       others at 0

The models leave out the clock uncertainty, which the chip adds itself, and the
exceptions between the two clocks, which reach no port. No model is written for
mode ``shift``.

The models of run ``route-hold-cause`` were compared with the block's own timing
by ``make compare-timing-model``, at 14 pins and 28 arcs a corner. With the
chip's 5% derates applied to the models, all 28 arcs agree with the block within
the 2 ps tolerance at every corner. The largest difference is 0.70 ps at SS,
0.33 ps at TT and 0.50 ps at FF, on a clock-to-output arc each time. The method
and pins, and the record of the earlier comparison on run ``route-held-sync``,
are given in Timing models against the routed block (sections Method and
Result).

Sign-off
--------

The sign-off run on the layout of run ``route-hold-cause`` passed every timing,
crossing, IR, DRC and LVS check. Its slacks in mode ``func`` are:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - worst hold path
   * - SS
     - +22.9
     - +20.8
     - macro read data into an E4 register of lane 7
   * - TT
     - +164.5
     - +19.8
     - scan hop between two E4 registers of lane 4
   * - FF
     - +239.2
     - +6.0
     - scan hop from an E5 register of lane 3 to one of lane 2

The worst setup path runs from ``in_tbl[2]`` to a ``u_ingress.packet_local``
register at every corner. Mode ``shift`` has the same hold slacks and at least
3.73 ns of setup slack, the least on ``scan_en`` at SS. The hold slack at SS
passes through a macro and is an estimate (see On-chip variation and the macro).
The IR drop and power of the run are given under Bump feed.

The crossing check found no unlisted crossing in either mode. In mode ``shift``
the scan enable is free, so the reset pins reach the first stages of their
synchronizers through the scan registers' functional inputs. These crossings
have their own ``[[crossing]]`` entry for that mode in ``signoff/bfe.toml``.

The run failed one check, the comparison of the views kept in ``views/`` with
those built from the layout. The abstract and the pin table were equal. The three
timing models kept at the time were still those of an earlier layout and
differed. They have since been replaced by the models of run
``route-hold-cause``, which are byte for byte equal to the built ones, but no
sign-off run has repeated the check on them.

Release 1.2, the 12-lane derivative
-----------------------------------

Release 1.2 is ``bfe12``, the function of release 1.1 at 12 lanes with one macro
for each lane, laid out from its own synthesis on an outline of its own
(12-lane derivative). ``LANE_DIS`` is 12 bits wide and ``ID`` reads 0xBFE0_010C.
Everything that this section does not list is as for ``bfe`` release 1.1: the
port budgets, the drivers and loads, the constraints of each mode with their
exceptions, the reset and clock rules, the keep-outs, the orientations allowed
and the rest of the register map.

The figures of ``bfe12`` come from the routed layout of run
``route-bfe12-margin`` (``6_final.odb`` with its DEF and GDS), from the views
that ``make bfe12-views`` built from it, and from the sign-off run
``signoff-bfe12`` where a table says so. The figures of ``bfe`` are those of the
sections above.

Outline of bfe12
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``bfe12``
     - ``bfe``
   * - die
     - 587.466 um x 148.500 um, origin at the lower left corner
     - 537.354 um x 136.080 um
   * - die area
     - 87,238.7 um2
     - 73,123.1 um2
   * - core
     - 585.306 um x 146.340 um (85,653.7 um2), from (1.080, 1.080) to
       (586.386, 147.420) um
     - 535.194 um x 133.920 um, from (1.080, 1.080) to (536.274, 135.000) um
   * - rows of the ``asap7sc7p5t`` site
     - 542
     - 496
   * - aspect ratio, die and core
     - 3.96 and 4.00 to 1
     - 3.95 and 4.00 to 1
   * - south, macro and north bands
     - 39.96, 84.00 and 22.38 um
     - 31.32, 84.00 and 18.60 um
   * - macros inside
     - 12 ``fakeram7_256x256`` in one row from y = 41.040 um to 125.040 um
     - 10, from y = 32.400 um to 116.400 um

The macros stand in six facing pairs. Each pair faces a channel of about
29.25 um, and neighboring pairs stand back to back, about 2.2 um apart.

.. list-table::
   :header-rows: 1

   * - lane
     - x of the lower left corner (um)
     - orientation
   * - 0, 2, 4, 6, 8, 10
     - 1.080, 98.982, 196.884, 294.840, 392.742, 490.644
     - MY (``FN`` in the DEF)
   * - 1, 3, 5, 7, 9, 11
     - 63.558, 161.514, 259.416, 357.318, 455.220, 553.122
     - R0 (``N`` in the DEF)

An MY copy maps x to 587.466 um less x. The die width leaves the same remainder
of the M5 pitch as that of ``bfe``, so the M5 pins of an R0 copy again lie
0.012 um past a multiple of 0.048 um from its origin and those of an MY copy
0.030 um past one.

Pins of bfe12
~~~~~~~~~~~~~

The pins are placed from ``flow/pin_order_bfe12.csv``, which
``flow/floorplan.py --write-pin-order`` writes with ``--lanes 12``. It has 12
lane data groups, widens ``eg_copy`` to ``eg_copy[0:11]``, and puts the egress
control and residual group between lanes 5 and 6. Both neighbors must follow
this file and not ``flow/pin_order.csv``. The chip takes the pin positions from
``views/release-1.2/bfe12_pins.csv``, which lists the 3,719 signal pins (332
inputs and 3,387 outputs) in that order.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - pin centres
     - pins of ``bfe12``
     - pins of ``bfe``
   * - north
     - M5
     - 0.144 um
     - y = 148.458 um
     - 268
     - 268
   * - south
     - M5
     - 0.144 um
     - y = 0.042 um
     - 3,346
     - 2,832
   * - east
     - M4
     - 0.192 um
     - x = 587.424 um
     - 105
     - 105

Positions are pin centres from the lower left corner of an R0 copy.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - first pin
     - last pin
     - first position (um)
     - last position (um)
   * - ingress
     - north
     - 268
     - ``in_valid``
     - ``in_data[255]``
     - x 274.524
     - x 312.972
   * - lane 0 data
     - south
     - 256
     - ``eg_data[0]``
     - ``eg_data[255]``
     - x 1.068
     - x 37.836
   * - lane 1 data
     - south
     - 256
     - ``eg_data[256]``
     - ``eg_data[511]``
     - x 61.836
     - x 98.556
   * - lane 2 data
     - south
     - 256
     - ``eg_data[512]``
     - ``eg_data[767]``
     - x 99.132
     - x 135.852
   * - lane 3 data
     - south
     - 256
     - ``eg_data[768]``
     - ``eg_data[1023]``
     - x 159.804
     - x 196.524
   * - lane 4 data
     - south
     - 256
     - ``eg_data[1024]``
     - ``eg_data[1279]``
     - x 197.100
     - x 233.820
   * - lane 5 data
     - south
     - 256
     - ``eg_data[1280]``
     - ``eg_data[1535]``
     - x 257.676
     - x 294.396
   * - egress control and residual
     - south
     - 274
     - ``eg_valid``
     - ``eg_resid[255]``
     - x 294.972
     - x 334.284
   * - lane 6 data
     - south
     - 256
     - ``eg_data[1536]``
     - ``eg_data[1791]``
     - x 334.860
     - x 371.580
   * - lane 7 data
     - south
     - 256
     - ``eg_data[1792]``
     - ``eg_data[2047]``
     - x 372.156
     - x 408.876
   * - lane 8 data
     - south
     - 256
     - ``eg_data[2048]``
     - ``eg_data[2303]``
     - x 409.452
     - x 446.172
   * - lane 9 data
     - south
     - 256
     - ``eg_data[2304]``
     - ``eg_data[2559]``
     - x 453.516
     - x 490.236
   * - lane 10 data
     - south
     - 256
     - ``eg_data[2560]``
     - ``eg_data[2815]``
     - x 490.812
     - x 527.532
   * - lane 11 data
     - south
     - 256
     - ``eg_data[2816]``
     - ``eg_data[3071]``
     - x 549.660
     - x 586.380
   * - register port
     - east
     - 83
     - ``cfg_req``
     - ``cfg_rdata[31]``
     - y 147.228
     - y 131.484
   * - register clock and scan
     - east
     - 4
     - ``reg_clk``
     - ``scan_out[7]``
     - y 131.292
     - y 130.716
   * - core clock
     - east
     - 4
     - ``core_clk``
     - ``scan_mode``
     - y 39.756
     - y 39.180
   * - core scan
     - east
     - 14
     - ``scan_in[0]``
     - ``scan_out[6]``
     - y 38.988
     - y 36.492

The order inside each group is that of ``bfe``, with ``eg_copy[0:11]`` after
``eg_err`` in the egress control and residual group. The east pins keep their
order and follow their bands, the north band group 12.432 um higher and the
south band group 8.640 um higher than in ``bfe``. The ingress group spans
38.448 um as before. In an MY copy it runs from ``in_data[255]`` at
x = 274.494 um to ``in_valid`` at x = 312.942 um.

Not every lane's data group lies under its macro. The egress control and
residual group starts at the west edge of the lane 6 macro, so the data
groups of lanes 6, 7 and 8 lie 41.8, 16.6 and 18.4 um east of the centres of
their macros. Every other group lies within 2 um of its macro's centre. The pins
of lane 0 keep the uneven spacing of ``bfe`` (0.096, 0.144 or 0.192 um), and
every other group keeps the 0.144 um pitch. The replication engine must take
every position from the pin table.

Power grid and bumps of bfe12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is built by ``flow/pdn.tcl`` as for ``bfe``, with the same layers,
widths and pitches, and only the number of straps follows the outline.
The supply pins are 54 ``VSS`` M9 straps from x = 5.080 um to 577.480 um and 54
``VDD`` M9 straps from x = 7.680 um to 580.080 um, each set at a pitch of
10.8 um and each strap running from y = 1.071 um to y = 147.429 um.

The bump points in ``[power]`` of ``signoff/bfe12.toml`` are written by
``flow/bump_points.py`` from the layout's DEF by the rule of ``bfe``. Each rail
has a bump every 50 um in both directions, the ``VDD`` bumps 25 um along the
strip from the ``VSS`` bumps, and each bump lands on the M9 strap of its rail
nearest to it. The script gives the same points on the DEF of run
``route-bfe12-margin``.

.. list-table::
   :header-rows: 1

   * - rail
     - strap x (um)
     - rows y (um)
     - feed points of ``bfe12``
     - feed points of ``bfe``
   * - ``VDD``
     - 29.28, 72.48, 126.48, 169.68, 223.68, 277.68, 320.88, 374.88, 428.88,
       472.08, 526.08, 580.08
     - 18, 68, 118
     - 36
     - 33
   * - ``VSS``
     - 48.28, 102.28, 145.48, 199.48, 253.48, 296.68, 350.68, 404.68, 447.88,
       501.88, 545.08
     - 18, 68, 118
     - 33
     - 30

The columns of ``bfe`` are kept, and one column is added on each rail
(``VDD`` at x = 580.08 um, ``VSS`` at x = 545.08 um). The rows are those of
``bfe``, so the north edge lies 30.5 um above the top row instead of 18.1 um.

Clocks of bfe12
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - position
     - pin capacitance at SS, TT and FF (fF)
     - ``bfe``, position and capacitance
   * - ``core_clk``
     - east, y = 39.756 um, M4
     - 2.58, 2.76, 3.04
     - y = 31.116 um, 3.04, 3.22, 3.50 fF
   * - ``reg_clk``
     - east, y = 131.292 um, M4
     - 6.42, 6.60, 6.88
     - y = 118.860 um, 3.96, 4.14, 4.41 fF

The insertion delays below are read from the kept timing models, at a rising
edge and zero slew as under Insertion delay. The derated figures apply the
chip's 0.95 and 1.05.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - ``bfe12`` model, early and late (ps)
     - ``bfe12`` model derated, early and late (ps)
     - ``bfe`` model, early and late (ps)
   * - ``core_clk``
     - SS
     - 325.6, 497.8
     - 309.3, 522.7
     - 220.6, 435.5
   * - ``core_clk``
     - TT
     - 250.8, 385.5
     - 238.3, 404.8
     - 176.2, 341.5
   * - ``core_clk``
     - FF
     - 207.5, 325.1
     - 197.1, 341.3
     - 150.3, 288.5
   * - ``reg_clk``
     - SS
     - 182.2, 197.3
     - 173.1, 207.2
     - 169.1, 188.8
   * - ``reg_clk``
     - TT
     - 138.4, 149.5
     - 131.4, 157.0
     - 133.0, 145.3
   * - ``reg_clk``
     - FF
     - 112.8, 122.0
     - 107.1, 128.1
     - 110.5, 120.3

At SS the early ``core_clk`` figure is 105 ps and the late one 62 ps later
than in ``bfe``. The models' minimum period of ``core_clk`` is 859.4 ps at SS,
617.8 ps at TT and 514.5 ps at FF (826.5, 596.1 and 498.7 ps in ``bfe``), an
estimate, since it rests on paths through the macros.

As in ``bfe``, the port budgets count from the mean clock arrival at the block's
registers, and the SDC views name one register near the mean as the reference
of every port delay. In ``bfe12`` these are
``g_pair[5].u_pair.e2_chunk[17]$_DFF_P_/CLK`` on ``core_clk`` and
``u_regs.cfg_rdata[4]$_DFF_P_/CLK`` on ``reg_clk``.

Scan of bfe12
~~~~~~~~~~~~~

The 19,246 registers of ``bfe12`` are stitched into 8 chains as in ``bfe``. The
lengths are those of ``scan_chains.csv`` of the layout, and the logical netlist
holds the same chains in the same order.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
     - registers in ``bfe`` release 1.1
   * - 0
     - ``core_clk``
     - 2,703
     - 38.988
     - 38.796
     - 2,335
   * - 1
     - ``core_clk``
     - 2,703
     - 38.604
     - 38.412
     - 2,288
   * - 2
     - ``core_clk``
     - 2,703
     - 38.220
     - 38.028
     - 2,292
   * - 3
     - ``core_clk``
     - 2,703
     - 37.836
     - 37.644
     - 2,285
   * - 4
     - ``core_clk``
     - 2,703
     - 37.452
     - 37.260
     - 2,285
   * - 5
     - ``core_clk``
     - 2,703
     - 37.068
     - 36.876
     - 2,285
   * - 6
     - ``core_clk``
     - 2,697
     - 36.684
     - 36.492
     - 2,281
   * - 7
     - ``reg_clk``
     - 331
     - 130.908
     - 130.716
     - 331

Traced through the logical netlist, every chain of ``bfe12`` has an odd number
of inversions, as in ``bfe``, so a bit leaves ``scan_out`` inverted.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

The cell name is ``bfe12`` in every view. ``make bfe12-views`` writes the
hand-off views into ``build/bfe12/views`` by the rules of ``bfe``. The abstract,
the three timing models and the pin table are kept in ``views/release-1.2``,
byte for byte equal to the built ones, and the chip takes those. The other
views are handed over from ``build/bfe12/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept in ``views/release-1.2``
   * - layout
     - ``bfe12.gds``
     - no
   * - abstract
     - ``bfe12.lef``
     - yes
   * - logical netlist, 66,056 instances with the 12 macros
     - ``bfe12.v``
     - no
   * - physical netlist, 239,604 instances with taps, fillers and decaps
     - ``bfe12_physical.v``
     - no
   * - parasitics
     - ``bfe12_slow.spef``, ``bfe12_fast.spef``
     - no
   * - timing models at SS, TT and FF
     - ``bfe12_ss.lib``, ``bfe12_tt.lib``, ``bfe12_ff.lib``
     - yes
   * - constraints of modes ``func`` and ``shift``
     - ``bfe12_func.sdc``, ``bfe12_shift.sdc``
     - no
   * - pin table
     - ``bfe12_pins.csv``
     - yes

Figures of bfe12
~~~~~~~~~~~~~~~~

The figures of ``bfe12`` are those of the sign-off run ``signoff-bfe12`` on the
layout of run ``route-bfe12-margin``, and those of ``bfe`` of release 1.1 (run
``signoff-eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe12``
     - ``bfe`` release 1.1
     - limit
   * - setup slack at SS, mode ``func``
     - +37.2 ps
     - +31.8 ps
     - at least 0
   * - hold slack at FF, mode ``func``
     - +2.4 ps
     - +6.2 ps
     - at least 0
   * - port register skew, ``core_clk`` at SS
     - 42.2 ps
     - 42.8 ps
     - at most 45.45 ps
   * - static IR drop, 6 mW a macro
     - 2.06%
     - 2.00%
     - at most 3% on each rail
   * - power at TT, mode ``func``, sign-off workload
     - 118.6 mW
     - 99.7 mW
     -
   * - standard cells besides taps, fillers and decaps
     - 66,044 (run ``route-bfe12-margin``)
     - 54,868
     -
   * - SLVT share of instances
     - 5.43%, 3,589 of 66,044 (run ``route-bfe12-margin``)
     - 4.35%
     - at most 35%
   * - die area
     - 87,238.7 um2
     - 73,123 um2
     -

The cell count and the SLVT share of ``bfe12`` come from ``flow/check_cells.py``
on the DEF of run ``route-bfe12-margin``, which found no cell outside the
approved list.

The comparison of the timing models with the block's own timing (``make
bfe12-compare-timing-model``) on the layout of run ``route-bfe12-margin`` found
28 arcs a corner within 2 ps, and the insertion delays of the block equal the
derated figures of the models within 0.01 ps.

Release 1.3, the 1,200 MHz grade
--------------------------------

Release 1.3 is ``bfe12_1200``, ``bfe12`` closed with ``core_clk`` at
1,200 MHz (833 ps). Its outline, pin order, pin positions, pin layers, grid,
bumps, clocks, modes, reset rules, scan chains and register map are those of
``bfe12``, so the chip can place either cell in the same spot with the same
wiring. Only the cell name (``bfe12_1200``), the timing and the power differ.

The figures below come from the routed layout of run
``route-bfe12-1200-margin``, the views that ``make TOP=bfe12_1200 views``
built from it, and the sign-off run ``signoff-bfe12-1200``.

What changed inside
~~~~~~~~~~~~~~~~~~~

The RTL is that of ``bfe12`` under another top name (``make
TOP=bfe12_1200 rtl-same`` compares the two copies). Synthesis, placement,
the tree and every repair ran at 833 ps, so the netlist differs in its sizes,
Vt and buffers. The routed ECO also balances the E1 data gate by one clock
buffer, as the egress gates are balanced in ``bfe12``, and times the ports as
the sign-off does.

Drop-in
~~~~~~~

``make TOP=bfe12_1200 check-views`` compares the abstract and the pin table of
the grade with ``views/release-1.2/bfe12.lef`` and
``views/release-1.2/bfe12_pins.csv``: the outline, every pin's name, direction,
layer and shapes, and every row of the pin table are equal. The 8 scan chains
have the lengths of ``bfe12`` (2,703 registers in chains 0 to 5, 2,697 in
chain 6, 331 in chain 7) and the same ``scan_in`` and ``scan_out`` pins. The
power grid and the bump points are those of ``bfe12``.

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are unchanged in picoseconds: 400 ps on the ingress inputs and
``in_ready``, 360 ps on the egress outputs and ``eg_ready``, 5 ns each way on
the register port, all counted from the mean register arrival. The block
therefore keeps 76 ps less on each port path than ``bfe12``. The SDC views name
``g_pair[2].u_pair.e3_chunk[113]$_DFF_P_/CLK`` on ``core_clk`` and
``u_regs.g_stage[0].word[0]$_DFF_P_/CLK`` on ``reg_clk`` as the reference of
every port delay.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

The insertion delays are read from the kept timing models at a rising edge and
zero slew, as for ``bfe12``; the derated figures apply 0.95 and 1.05.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - ``bfe12_1200`` model, early and late (ps)
     - derated, early and late (ps)
     - ``bfe12`` model, early and late (ps)
   * - ``core_clk``
     - SS
     - 310.3, 485.3
     - 294.8, 509.6
     - 325.6, 497.8
   * - ``core_clk``
     - TT
     - 236.3, 371.3
     - 224.5, 389.9
     - 250.8, 385.5
   * - ``core_clk``
     - FF
     - 194.1, 308.0
     - 184.4, 323.4
     - 207.5, 325.1
   * - ``reg_clk``
     - SS
     - 189.2, 205.4
     - 179.7, 215.6
     - 182.2, 197.3
   * - ``reg_clk``
     - TT
     - 144.1, 157.3
     - 136.9, 165.1
     - 138.4, 149.5
   * - ``reg_clk``
     - FF
     - 117.7, 130.5
     - 111.8, 137.0
     - 112.8, 122.0

The clock pins load 2.65, 2.83 and 3.10 fF (``core_clk``) and 4.89, 5.07 and
5.35 fF (``reg_clk``) at SS, TT and FF. The models' minimum period of
``core_clk`` is 778.1 ps at SS, 549.2 ps at TT and 446.5 ps at FF, an estimate
that rests on paths through the macros.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

The cell name is ``bfe12_1200`` in every view. ``make TOP=bfe12_1200 views``
writes the views into ``build/bfe12_1200/views`` by the rules of ``bfe``. The
abstract, the three timing models and the pin table are kept in
``views/release-1.3``, byte for byte equal to the built ones; the other views
(GDS, logical and physical netlists, SPEF, SDC of both modes) are handed over
from the build folder.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe12_1200``
     - ``bfe12``
     - limit of the grade
   * - ``core_clk`` period
     - 833 ps
     - 909 ps
     -
   * - setup slack at SS, TT and FF, mode ``func``
     - +34.4, +134.4 and +183.1 ps
     - +37.2, +159.6 and +227.0 ps
     - at least 0
   * - hold slack at SS, TT and FF, mode ``func``
     - +24.8, +15.4 and +6.1 ps
     - +30.0, +17.0 and +2.4 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 22.1, 19.6 and 21.8 ps
     - 42.2, 39.0 and 37.4 ps
     - at most 41.65 ps (45.45 ps for ``bfe12``)
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.25% and 1.76%, with 6.55 mW a macro
     - 2.06% and 1.62%, with 6 mW a macro
     - at most 3% on each rail
   * - power at TT, mode ``func``, sign-off workload
     - 128.3 mW, 119.2 mW of it in the macros
     - 118.6 mW, 109.6 mW in the macros
     -
   * - standard cells besides taps, fillers and decaps
     - 66,002
     - 66,044
     - at most 138,000
   * - SLVT share of instances
     - 4.98%, 3,285 of 66,002
     - 5.43%
     - at most 35%
   * - die area
     - 87,238.7 um2
     - 87,238.7 um2
     - at most 87,239 um2

The power comes from the sign-off's workload run, whose testbench drives
``core_clk`` at 840 ps; the sign-off notes the difference from the 833 ps of
the mode and takes the activity as it is. The switching, internal and macro
power follow the toggles a second, so at 833 ps they would be 0.84% higher,
about 129.4 mW. The macro power and so the drop are
estimates, as for ``bfe12``. The cell count and the SLVT share come from
``flow/check_cells.py`` on the DEF of run ``route-bfe12-1200-margin``, which
found no cell outside the approved list.

Release 1.4, spare cells and revision field
-------------------------------------------

Release 1.4 is ``bfe12_1200`` with spare cells and a metal-programmable
revision field in its base layers, so that a later change of logic can be made
in metal and vias alone. Its outline, pin order, pin positions, pin layers,
grid, bumps, clocks, modes, reset rules, scan chains, register map and
function are those of release 1.3, and it replaces release 1.3 at the chip.
The plan, the spread and the cost are in Spare cells and revision field of the
1,200 MHz grade.

Spare cells
~~~~~~~~~~~

The block holds 924 spare cells, all RVT and on the approved list, in 48
clusters and beside the eight revision ties. Each cluster sits at a tile centre
of its region or at the centre of a class of logic:

.. list-table::
   :header-rows: 1

   * - clusters
     - where
     - clock of the flops
   * - ``spare_north_00`` to ``_09``
     - north band, across the strip
     - ``core_clk``
   * - ``spare_south_00`` to ``_19``
     - south band, across the strip
     - ``core_clk``
   * - ``spare_channel0_00`` to ``spare_channel5_01``
     - two in each pair's channel, at a quarter and three quarters of its
       height
     - ``core_clk``
   * - ``spare_ingress_00``, ``_01``
     - among the ingress registers
     - ``core_clk``
   * - ``spare_residual_00`` to ``_02``
     - among the residual's E5 registers
     - ``core_clk``
   * - ``spare_register_00``
     - among the register port's cells
     - ``reg_clk``

A cluster holds 2 ``SDFHx1``, 3 ``AO22x1``, 2 ``NAND2x1``, 2 ``NOR2x1``, 5
``INVx1``, 1 ``BUFx4``, 2 ``BUFx2``, one ``TIELOx1`` and one ``TIEHIx1``, and
the register port's cluster 2 ``NAND3x1`` and 2 ``NOR3x1`` more (masters
``*_ASAP7_75t_R``). Every input of a cluster is tied low by its ``TIELOx1`` on
the net ``spare_CLUSTER_low``, and every output is open. The flops are on the
clock tree, with ``D``, ``SE`` and ``SI`` tied low, and are in no scan chain.
No standard cell lies more than 45 um from the centre of a cluster, and no
ingress or residual E5 register more than 27 um. ``make TOP=bfe12_1200
check-spares`` lists them with their places, and ``runs/bfe12_1200_spares.png``
shows them.

Revision field
~~~~~~~~~~~~~~

``ID`` (0x0000) reads 0xBFE0010C, revision 1 in bits 15:8, as in release 1.3.
Each of bits 15:8 is driven by its own tie cell,
``u_regs.u_revision.g_bit[N].g_high.u_tie`` (``TIEHIx1``, bit 8) or
``u_regs.u_revision.g_bit[N].g_low.u_tie`` (``TIELOx1``, bits 9 to 15), with N
the bit less 8. Beside each stands ``spare_revision_N``, a tie cell of the
other value with its output open.

A metal change
~~~~~~~~~~~~~~

A change made in metal alone takes spares as follows:

- It lists the spares that it uses in ``BFE_SPARE_USED`` of its level's
  settings. Its ``[frozen]`` table holds ``base_layers`` against the routed
  database of release 1.4: every cell, spares included, keeps its master and
  place, and only metal and vias change.
- An input of a taken spare leaves the cluster's tie net for its new driver,
  and its output gets a net. Unused spares stay as they are.
- A new register takes a cluster's flop and joins the nearest scan chain of its
  own clock (``SI`` from the previous register's ``QN``, ``SE`` to
  ``scan_en``); a ``reg_clk`` flop joins chain 7. A control bit is reset
  through ``D`` (``D = NAND2(rst_n, next)``, the bit on ``QN``).
- A spare flop arrives on the tree within the spread given in the closure
  record of release 1.4. A new port register or a launch into a gated bank
  that needs a later clock takes one or two of the cluster's ``BUFx2`` on its
  clock pin; one that needs an earlier clock is joined to a nearby net higher
  in the free tree.
- A new revision moves each bit that changes from its tie cell to
  ``spare_revision_N``, on the bit's net alone.
- Routing near the clusters has tracks left on M3 to M7 (the spare report's
  track table); M2 is nearly full in the dense parts of the south band.

Views and figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make TOP=bfe12_1200 views`` writes the views of release 1.4 into
``build/bfe12_1200/views``. The abstract and the pin table kept in
``views/release-1.4`` are byte for byte those of ``views/release-1.3``, and the
view check compares them with release 1.3's (``VIEWS_DROP_IN``). The three
timing models are new, since the netlist and the tree changed; each was
compared with the routed block at 28 arcs a corner, all within 2 ps.

The insertion delays, read from the kept timing models at a rising edge and
zero slew, early and late, in ps (derated 0.95 and 1.05 in brackets):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 320.2, 505.2 (304.2, 530.4)
     - 248.9, 381.3 (236.5, 400.4)
     - 208.3, 311.9 (197.8, 327.5)
   * - ``reg_clk``
     - 190.1, 215.1 (180.6, 225.8)
     - 147.0, 165.7 (139.7, 174.0)
     - 121.7, 137.0 (115.7, 143.9)

The figures of the block, from the sign-off run ``signoff-bfe12-1200-spares``
on the layout of run ``route-bfe12-1200-spares``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - limit
   * - setup slack at SS, TT and FF, mode ``func``
     - +4.6, +127.0 and +189.9 ps
     - at least 0
   * - hold slack at SS, TT and FF, mode ``func``
     - +23.4, +14.4 and +4.0 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 21.2, 15.0 and 13.6 ps
     - at most 41.65 ps
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.26% and 1.76%, with 6.55 mW a macro
     - at most 3% on each rail
   * - power at TT, mode ``func``, sign-off workload
     - 129.1 mW: 119.2 mW in the macros, 0.14 mW in the spares
     -
   * - standard cells besides taps, fillers and decaps
     - 65,283, of which 924 spares
     - at most 138,000
   * - SLVT share of instances
     - 5.12%, 3,343 of 65,283
     - at most 35%
   * - die area
     - 87,238.7 um2
     - at most 87,239 um2

The power comes from the sign-off's workload run, whose testbench drives
``core_clk`` at 840 ps, within the sign-off's 1% of the mode's 833 ps. The
switching, internal and macro power follow the toggles a second, so at 833 ps
they would be 0.84% higher: about 130.2 mW in all. The macro power and so the
drop are estimates. The DRC deck ran on 177 of the die's 885 windows, and
132,361 markers in 13 rules that stock blocks break too were not judged.

Release 1.5, local-delivery disable
-----------------------------------

Release 1.5 is ``bfe12_1200_eco``: the routed layout of release 1.4 with
``LOCAL_DIS`` (bit 31 of 0x0440) and revision 2, made in metal and vias alone
(Local-delivery disable). The cell keeps the name ``bfe12_1200`` and its base
layers, outline, pins, pin order, grid, bumps, clocks, modes, resets, port
budgets and timing limits, and it replaces the metal of release 1.4 at the
chip. It is declared at commit 4be63a7, where a clean run of every level
passed (runs/release-1.5.rst).

Software
~~~~~~~~

``ID`` (0x0000) reads 0xBFE0020C. A write of 0x0440 sets the lane disable
(bits 11:0) and ``LOCAL_DIS`` (bit 31) together, so software that changes one
field writes the other with its current value. While ``LOCAL_DIS`` is set,
packets whose first beat is taken after the write's acknowledge go out with
``eg_local`` low; their chunks, residual, copy vector and error flag do not
change. A core reset clears the field, as it clears the lane disable, so the
chip writes 0x0440 again after every core reset. Revisions 0 and 1 read bit 31
as 0 and ignore writes to it.

Masks
~~~~~

The change takes 8 spare cells and rebuilds the wires of 29 nets. The layers
that change, and the masks that are made again, are M1 to M7 and the vias V1
to V6. The base layers, V7, M8, V8 and M9 are those of release 1.4, as the
sign-off's frozen check found (run ``signoff-bfe12-1200-eco``).

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_north_05_sdfhx1_0``
     - payload register of ``cfg_wdata[31]`` on ``reg_clk``, scan chain 7
   * - ``spare_north_05_nor2x1_0``
     - reset of ``LOCAL_DIS`` through ``D``
   * - ``spare_north_05_sdfhx1_1``
     - ``LOCAL_DIS`` on the lane disable's clock gate, scan chain 0
   * - ``spare_north_05_nor2x1_1``, ``spare_north_05_ao22x1_2``
     - read data bit 31 of 0x0440
   * - ``spare_ingress_01_invx1_4``, ``spare_ingress_01_sdfhx1_1``
     - the field sampled per packet on the packet disable's gate, scan
       chain 0
   * - ``spare_ingress_01_nand2x1_0``
     - the local bit masked by the packet's field

The other 916 spare cells stay as placed, with their inputs tied. Revision 2
swaps the loads of the released ties of ``ID`` bits 8 and 9, so the spare ties
beside the eight bits stay open. A later change that takes a tie cell with an
open output counts at sign-off as an added cell, and one that leaves a released
tie with no net as a removed cell, so such a change sets a bit from a tie cell
that already drives a net, or keeps the released tie on a net.

Scan chain 0 holds 2,705 registers and chain 7 332; the scan pins and the
order of the other chains are unchanged.

Views and figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bfe12_1200_eco-views`` writes the views of release 1.5 into
``build/bfe12_1200_eco/views``. The abstract and the pin table kept in
``views/release-1.5`` are byte for byte those of ``views/release-1.4``, and the
view check compares them with release 1.4's. The timing models are new and
were compared with the routed block, 28 arcs a corner, all within 2 ps.

The figures of the block, from the sign-off run ``signoff-bfe12-1200-eco`` on
the layout of run ``route-bfe12-1200-eco``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - limit
   * - setup slack at SS, TT and FF, mode ``func``
     - +28.1, +137.5 and +189.4 ps
     - at least 0
   * - hold slack at SS, TT and FF, mode ``func``
     - +23.4, +14.4 and +4.0 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 21.2, 15.0 and 13.6 ps
     - at most 41.65 ps
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.26% and 1.76%, with 6.55 mW a macro
     - at most 3% on each rail
   * - power at TT, mode ``func``, sign-off workload
     - 129.1 mW, 119.2 mW of it in the macros
     -
   * - standard cells besides taps, fillers and decaps
     - 65,283, of which 924 spares (8 taken)
     - at most 138,000
   * - SLVT share of instances
     - 5.12%, 3,343 of 65,283
     - at most 35%
   * - die area
     - 87,238.7 um2
     - at most 87,239 um2

The setup at SS rose from +4.6 ps because the hold buffer after the AND3 of
``u_ingress.e1_frame_error`` was moved onto the one branch whose hold needs it
(Local-delivery disable, Setup of the ingress path).

Release 1.6, gated macro clocks
-------------------------------

Release 1.6 is ``bfe12_1200_lp``, declared at commit ab7b03f: the grade's
next base layers, a full layout of the function of release 1.5 with each
lane's macro clock gated when the lane does not use it (Macro clock gating)
and the error counters' clear mended. The cell keeps the name
``bfe12_1200`` and the outline, pins, pin order, grid, bumps, clocks, modes,
resets, port budgets and timing limits of release 1.5, so nothing changes at
the pins: the abstract and the pin table are byte for byte those of
``views/release-1.5``, and the view check compares them with release 1.5's.
The timing models are new. Every mask is made again.

Software
~~~~~~~~

``ID`` (0x0000) reads 0xBFE0030C (revision 3). ``LOCAL_DIS`` (bit 31 of
0x0440) is in the RTL and behaves as in release 1.5. The register map, the
reset rules, the latency of 6 cycles and the rate of one chunk a cycle do not
change.

The error counters count an event in the cycle after its beat is taken, so a
clear made while backpressure holds that beat in E1 clears the event too.
Releases 1.0 to 1.5 count it when the beat leaves E1, so there a clear made
during a stall can leave one event from before ``cfg_req`` in each counter
(Interface, Register map). Software that opens a measuring interval with a
clear under backpressure on those releases should allow for that one count.

Spares and revision
~~~~~~~~~~~~~~~~~~~

The base carries spare clusters and revision ties as doc/spares.rst gives
them, with the revision ties set to 3 and two changes of place. Each cluster
of a band or channel moves up to 8 um, within its reach, to where placed cells
have the fewest pins, since those pins' own wiring takes the M2 tracks that a
change needs beside the cluster. The ingress class, whose cells reach into the
channels below the north band, has four clusters instead of two along the
strip, and the ingress and residual clusters are placed by grouping their
cells, 943 spare cells in 49 clusters in all. A later change whose new wires stay on M1 to
M4 changes 7 masks (M1 to M4 and V1 to V3) instead of the 13 of release 1.5,
and the base leaves the room for that near each cluster; the change's router
must be held to those layers for the changed nets, and nets whose pins do not
move must keep their wires.

Power
~~~~~

On the sign-off's workload at TT the block draws 89.6 mW, against 129.1 mW in
release 1.5, 82.6 mW of it in the macros (78.6 mW of them the specification's
fixed draw, an estimate on the typical-only macro view), and the workload
takes 5,693 nJ against 8,206 nJ. The macros are clocked in 6.3% of the
workload's cycles, for a nonzero beat, a table write or a readback, so their
clock energy falls from 38.4 mW to 2.4 mW. The workload is 91.6% idle cycles
and 25.1% of its beats are zero chunks; the chip's own traffic sets the
saving, which is nothing at one beat a cycle with no zero chunk.
The project's power script (run ``power-bfe12-1200-lp``, on run 13) gives
157.6 mW in the testbench's rate window at one beat a cycle (release 1.5:
173.0 mW, 8.9% less) and 82.4 mW with the block idle after its tables are
loaded (release 1.5: 122.9 mW).

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The figures of the block, from the third run of ``signoff-bfe12-1200-lp`` on
run 13 of ``route-bfe12-1200-lp``, the layout with the counter mend, which the
release run repeated (run ``release-1.6``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - limit
   * - setup slack at SS, TT and FF, mode ``func``
     - +41.2, +147.9 and +199.5 ps
     - at least 0
   * - hold slack at SS, TT and FF, mode ``func``
     - +28.9, +18.0 and +7.0 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 32.6, 22.2 and 18.3 ps
     - at most 41.65 ps
   * - static IR drop, ``VSS`` and ``VDD``
     - 1.55% and 1.26%, with 6.55 mW a macro
     - at most 3% on each rail
   * - power at TT, mode ``func``, sign-off workload
     - 89.6 mW, 82.6 mW of it in the macros
     - at most 105 mW (the level's goal)
   * - standard cells besides taps, fillers and decaps
     - 66,948, of which 943 spares
     - at most 138,000
   * - SLVT share of instances
     - 4.50%, 3,012 of 66,948
     - at most 35%
   * - die area
     - 87,238.7 um2
     - at most 87,239 um2

Hold at FF is +7.0 ps, between two stages of the residual unit's lane-disable
bits. The worst port register at SS is ``u_egress.advance``, 32.6 ps after the
registers' mean, against the bound of 41.65 ps.

Known limits
------------

- Timing through the macro is an estimate at every corner, and so are the power
  and the IR drop, since the macro has a typical view only.
- The flat timing of four copies at the chip, with the chip's own tree, drivers
  and derates, was not run.
- The models were compared with the block at 28 arcs a corner only, at zero
  slew and the block's own 4 fF load. The other bus bits, the other ports, the
  reset setup arcs, the minimum period and pulse width and the pin capacitances
  were not compared (Timing models against the routed block, section Not
  compared).
- The DRC deck ran on 152 of the die's 756 windows, and 114,821 markers in 12
  rules that stock blocks break too were not judged. For ``bfe12_1200`` (run
  ``signoff-bfe12-1200``) it ran on 177 of 885 windows, and 132,894 markers in
  the same 12 rules were not judged.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device.
- The GDS holds no layout for the macros.
- The kit has no antenna rules, so no antenna check was made.
