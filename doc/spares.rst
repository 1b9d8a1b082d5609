Spare cells and revision field of the 1,200 MHz grade
======================================================

Release 1.4 puts spare cells and a metal-programmable revision field into the
base layers of ``bfe12_1200``, so that a later change of logic can be made by
changing metal and vias alone. The block keeps the outline, pin order and pin
positions of releases 1.2 and 1.3, its locked limits, and its function,
latency of 6 cycles and rate of one chunk a cycle. Releases 1.0 to 1.2 place no
spares and build as before. Release 1.3 builds from its declared commit, and
its views stay in ``views/release-1.3``.

The spares serve metal-only changes, not the function. Every figure below
counts them apart from the function's cells.

Changes and mix
---------------

A metal-only change must be able to make each of the changes below in either
clock domain. The table gives the spare cells that each one takes.

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
   * - new control bit with a reset and an enable
     - one flop, one AO22 as the hold multiplexer, one NAND2 for the reset
       and one inverter for the enable's complement (below)
   * - 2:1 select on a data or control bit
     - one AO22 and one inverter
   * - decode of a few address bits in the register port
     - NAND2, NOR2, NAND3 and NOR3 gates with inverters
   * - inversion
     - one inverter
   * - buffer for a longer new wire
     - one x4 buffer
   * - delay for a hold path or a spare flop's clock
     - one or two x2 buffers
   * - new revision value
     - the tie cell of the other value beside each revision bit

The flop has only ``QN``, and the block resets synchronously. A control bit
therefore takes its value from ``QN`` and is reset through ``D``: with
``D = NAND2(rst_n, next)`` the flop holds ``QN = rst_n & next``, and the hold
multiplexer gives ``next = AO22(enable, new, enable_n, QN)``. A cluster of the
core regions holds 19 cells, so that two such bits and one 2:1 select can be
made from the same cluster, with gates for a small decode left over:

.. list-table::
   :header-rows: 1

   * - cell
     - core cluster
     - register port cluster
   * - ``SDFHx1_ASAP7_75t_R`` (flop)
     - 2
     - 2
   * - ``AO22x1_ASAP7_75t_R``
     - 3
     - 3
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 2
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 2
   * - ``NAND3x1_ASAP7_75t_R``
     - 0
     - 2
   * - ``NOR3x1_ASAP7_75t_R``
     - 0
     - 2
   * - ``INVx1_ASAP7_75t_R``
     - 5
     - 5
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 1
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - 2
   * - ``TIELOx1_ASAP7_75t_R`` (ties the cluster's inputs)
     - 1
     - 1
   * - ``TIEHIx1_ASAP7_75t_R`` (a spare constant 1)
     - 1
     - 1
   * - cells
     - 19
     - 23

Every cell is on the approved list. None is an xp size or an AOI/OAI 333 cell,
and none is SLVT. The spares are RVT, the flavour of 96% of the placed logic
and of nearly every flop (58,218 of 60,580 placed cells after global
placement), so a new path through a spare has the delays for which the
surrounding logic was sized. The implant of a spare is part of the base layers
and cannot change in a metal-only change. An LVT NAND2x1 is about a fifth faster
at SS and leaks nine times as much at TT, and SLVT flops are banned. The flop is the
block's own scan flop, so a new register can join a scan chain in metal.

Spread
------

``flow/spares.tcl`` places the clusters right after global placement, from the
macro row that it finds by query. The regions are the north band above the
macros (ingress, core configuration and register port), the south band below
them (egress, union and residual), and the channel of each macro pair, between
its two macros. The gaps of 2.2 um between pairs hold no rows between the
macro halos. Each region gets one cluster for every 2,000 of its placed cells,
and at least as many as keep every point of the region within the reach of a
cluster's centre (below). The clusters sit at the centres of equal tiles of the
region, 3 um of the reach being left for the spread of a legalized cluster.

Three more kinds of cluster follow the logic by name. The register port has a
cluster of its own, on ``reg_clk``, at the centre of its cells (``u_regs``),
which the placer puts in the north band beside the core configuration, between
x = 272 um and 350 um, and not at the east end. The two classes that hold most
of the endpoints with little setup slack, the ingress registers
(``u_ingress``) and the residual's E5 registers (``u_resid.e5_resid``), get
two and three clusters at the centres of equal parts of their cells along the
strip.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - placed cells
     - clusters by logic
     - clusters by reach
     - clusters
     - spare cells
   * - north band
     - 585.3 x 22.4
     - 5,261
     - 3
     - 10
     - 10 x 1
     - 190
   * - south band
     - 585.3 x 40.0
     - 38,851
     - 20
     - 14
     - 20 x 1
     - 380
   * - each pair's channel
     - 29.2 x 84.0
     - 1,762 to 3,430
     - 1 or 2
     - 2
     - 1 x 2
     - 38 each, 228 in all
   * - register port
     -
     - 339
     - 1
     -
     - 1
     - 23
   * - ingress class
     -
     - 326
     -
     -
     - 2
     - 38
   * - residual class
     -
     - 256
     -
     -
     - 3
     - 57
   * - beside the revision ties
     -
     -
     -
     -
     -
     - 8

The placed cells are those after global placement in run
``place-bfe12-1200-spares``.

Reach
-----

A change that adds a gate takes a wire from the logic to the cluster, the
spare gate, and a wire back. At SS an x1 RVT gate drives 6.5 ps per fF at
20 ps input slew, and the kit's signal wire has 32 ohm and 0.173 fF per um, so
a leg of d um driven by an x1 gate costs 1.12 d + 0.0028 d\ :sup:`2` ps, and the
spare gate itself 20 to 44 ps. A change at d um therefore costs about
35 + 2.25 d + 0.0055 d\ :sup:`2` ps: 147 ps at 45 um and 99 ps at 27 um. The
cluster's x4 buffer does not shorten this within the reach, since its own
delay (35 to 41 ps) is more than it saves on a leg shorter than about 60 um.

In the signed-off layout of release 1.3, 42,099 of 42,472 setup endpoints at
SS (99.1%) keep more than 150 ps, and 38 keep less than 100 ps (run
``release-1.3``). Nearly all of the rest are ingress registers and the
residual's E5 registers. The reach is therefore 45 um from any standard cell
to the centre of its nearest cluster, and 27 um from any cell of the ingress
and residual classes, both held by the spare report. The grid above gives at
most 40.5 um (north band), 34.6 um (south band) and 35.6 um (channels) from a
tile's centre to its corners. A change on an endpoint that keeps less than
about 40 ps, such as the worst ingress inputs, cannot take an added gate at
any distance: it must replace a function gate of the path by a spare of the
combined function, which adds no stage, or move the logic to the cycle before.

Clocks, hold and scan
---------------------

Each spare flop is on the clock tree from the start: its clock pin joins the
``core_clk`` net (or ``reg_clk`` in the register port cluster) before the tree
is built, and the tree builder places it among the sinks of the nearest leaf
of the free tree. The function registers sit below clock gates, so a spare
flop's arrival differs from that of the registers around it by what the tree
builder leaves between the two levels. A flop whose clock pin is tied off and
joined to a leaf in metal later would be a register without a clock, which
the sign-off's constrained check (``check_setup``) fails. The tie-off of
``D``, ``SE`` and ``SI`` leaves the flop with no data path, so it adds no setup
or hold path and is on no port path, and the port register skew bound of
41.65 ps is not touched. Its clock pin adds one sink load (about 0.6 fF) to a
leaf. The flops are kept free of the don't-touch mark, since the tree builder
stops on a flop that it may not touch, and the spare report checks after
routing that none was resized or removed.

``make TOP=bfe12_1200 spare-clocks`` reports each spare flop's arrival on the
routed tree against the function registers within 30 um and against the mean,
at SS and FF (Closure, below). A change whose new register must be balanced
with its neighbours, as a port register within 41.65 ps of the mean or a
launch into a gated bank that misses hold, delays an early spare flop's clock
pin or the data path with the cluster's two x2 buffers, and joins a late one's
clock pin to a net higher in the free tree, whose trunks on M5 to M7 cross
every region. The approved list bans the kit's hold cells (``HB*xp*``).

A spare flop stays outside the scan chains, with ``SE`` and ``SI`` tied low, so
the chains, the scan shift simulation and the floorplan check's chain rules see
the same registers as before. The floorplan check counts the spare flops apart
and fails if an unused one is in a chain. A metal change that uses a spare
flop joins it to the nearest register of a chain on the flop's own clock
(``SI`` from the previous register's ``QN``, ``SE`` to the scan enable net),
so a ``reg_clk`` spare joins chain 7, and the change's own scan shift run then
covers it. In shift mode the unused spares shift nothing.

Tie-offs and outputs
--------------------

Each cluster's inputs are tied low by the cluster's own ``TIELOx1``, on a net
named ``spare_CLUSTER_low``. Outputs have no net. The ``TIEHIx1`` of a cluster
is a spare constant 1 for a change. Gates and tie cells carry the don't-touch
mark, so that repair neither resizes nor removes them. The odd-gap step moves
spares by whole sites, like any placed cell, but never resizes them. The
sign-off's structure check is expected to need no ``[[allow]]`` entry, since
no spare output is an output port and no spare input is unread or undriven.

Revision field
--------------

``ID`` bits 15:8 read 1. In ``bfe12`` synthesis folds that constant into the
read multiplexer, so no net carries the field. The grade's own patch
(``flow/levels/bfe12_1200.patch``) makes each bit the output of its own tie
cell in ``bfe_revision``, instantiated in the register side, and synthesis keeps
the tie cells. ``make TOP=bfe12_1200 rtl-equiv`` proves the grade's RTL equal to
that of ``bfe12``. The eight tie cells and their nets carry the don't-touch
mark from before the floorplan, so that the tie repair of the floorplan step
leaves them, and ``flow/spares.tcl`` places a tie cell of the other value
beside each. A metal change sets any revision by moving a bit's net from its
tie cell to the spare beside it, or for a later change back again, since both
cells stay. The register map and the value read stay as they are.

The sign-off's comparison of a metal change with its start counts a cell with
no connection as absent, so a spare tie with an open output that a change takes
counts as an added cell, and a released tie left with no net as a removed one.
Release 1.5 therefore set revision 2 by swapping the loads of the released ties
of bits 8 and 9 (Local-delivery disable, Revision 2). A later value that no
swap of released ties gives takes the spare ties and is counted so.

Names
-----

Spare cells are named ``spare_REGION_NN_KIND_N`` (for example
``spare_south_07_nand2x1_1``), with ``REGION`` one of ``north``, ``south``,
``channel0`` to ``channel5``, ``register``, ``ingress`` and ``residual``, and
the revision spares ``spare_revision_BIT``. A ``[frozen]`` table of a
metal-only change can name them as ``spare_*``.

A change lists the spares that it takes in ``BFE_SPARE_USED`` (name patterns)
of its level's settings. The spare report then skips their tie-off and open
output checks, and the floorplan check requires a taken spare flop to be in a
chain and every other one to be outside the chains.

Cost
----

.. list-table::
   :header-rows: 1

   * - item
     - spares
     - function
   * - cells
     - 924 (96 flops), in 48 clusters and 8 revision ties
     - 46,397 synthesized
   * - cell area
     - 98.3 um2, 0.11% of the core
     -
   * - starting utilization
     - 0.11 points
     - 48.0%, within the floorplan check's 0.5 points
   * - leakage at TT, from Liberty
     - 0.096 uW
     -

The starting utilization stays at 48.0% of the function's cells and macros over
the core, as the floorplan check counts it, and the spares add 0.11 points to
it. Their leakage and the clock power of 96 flop clock pins are far below the
macros' 6.55 mW each, so the static IR drop stays that of the function.

Settings
--------

The settings are in ``flow/levels/bfe12_1200.mk``: ``BFE_SPARES``,
``BFE_SPARE_REACH`` (45 um), ``BFE_SPARE_CELLS_PER_CLUSTER`` (2,000),
``BFE_SPARE_MIX`` and ``BFE_SPARE_REGISTER_MIX`` (master and count), the name
patterns of the register port's cells and of the revision tie cells, the
classes with clusters of their own (``BFE_SPARE_CRITICAL``) and their reach
(``BFE_SPARE_CRITICAL_REACH``, 27 um), and ``BFE_SPARE_USED``.
``make TOP=bfe12_1200 check-spares`` reads a layout's DEF and reports the
spares by type and region, checks each cluster's mix, the tie-off of every
input and the open outputs, the revision field and its spare ties, and the
largest distance from a standard cell, and from a cell of each class, to a
cluster against the reach, and with a routed layout the tracks left near each
cluster. It fails on a spare input taken off its tie net (a planted fault of
the sign-off configuration).

Closure
-------

The layout of release 1.4 is run ``route-bfe12-1200-spares``, signed off in run
``signoff-bfe12-1200-spares``; the records in ``runs/`` give the stages, the
worst paths and the failed layouts before it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup at SS, TT and FF
     - +4.6, +127.0 and +189.9 ps
     - +34.4, +134.4 and +183.1 ps
   * - hold at SS, TT and FF
     - +23.4, +14.4 and +4.0 ps
     - +24.8, +15.4 and +6.1 ps
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 21.2, 15.0 and 13.6 ps
     - 22.1, 19.6 and 21.8 ps
   * - cells, routed
     - 64,359 and 924 spares
     - 66,002
   * - hold buffers
     - 2,000
     - 3,537
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.26% and 1.76%
     - 2.25% and 1.76%
   * - power at TT, workload
     - 129.1 mW, 0.14 mW of it in the spares
     - 128.3 mW

Synthesis mapped the grade's RTL with the revision field to 46,397 cells
(46,001 in release 1.3), and its ingress length and table decode came out
deeper. The setup at SS rests on one path, ``in_len[0]`` to
``u_ingress.e1_frame_error``, whose hold buffers sit where its short paths
join it; every other endpoint keeps 29 ps or more.

The ECO's hold margin is 11 ps. On the worst 300 hold endpoints at FF of the
same routed layout, the ECO's timing reads within 0.4 ps of sign-off at the
median (3.3 ps at most), but the slack that its repair leaves, before the new
cells are routed, lost up to 10.4 ps at sign-off (99% within 6.6 ps). The
margin covers that loss, rounded up. The ECO added 263 hold buffers at 11 ps
and 198 at 10 ps. The hold repair may not take setup below 10 ps, and setup
is repaired back to that margin afterwards.

On the routed tree the spare flops of ``core_clk`` arrive from 53.8 ps after to
4.1 ps before the clock's mean at SS (28.0 ps after to 7.8 ps before at FF),
and up to 75.5 ps after the registers within 30 um, since the function's
registers sit below clock gates. Around each cluster's centre at least 58% of
M3, 33% of M4, 40% of M5, 24% of M6 and 70% of M7 are free; M2 has 5% or less
left around 17 clusters, where the cells' own wiring takes it.

Release 1.6
-----------

The base layers of release 1.6 (``bfe12_1200_lp``) carry the clusters of this
document with two changes, set in the level's settings. Each cluster of a
band or channel moves, within the reach that its tile leaves and by at most
8 um (``BFE_SPARE_SEEK``), to the point with the fewest signal pins of placed
cells in the 12 by 6 um around it. The ingress class has four clusters, because
its cells now reach into the channels below the north band and with two
clusters along the strip one register lay 34 um from both. The clusters of the
ingress and residual classes are placed by grouping their cells
(``BFE_SPARE_CRITICAL_GROUPING``): each cell joins its nearest centre by
Manhattan distance, as the reach is measured, and each centre moves to the
middle of its members' extent along both diagonals, the point nearest to the
farthest member. With centres at the members' means, one residual register lay
30.2 um from its nearest cluster. The south band's cell count gives it 19
clusters, so the base carries 943 spare cells in 49 clusters and 8 revision
ties, which read 0x03.

On run 13 of ``route-bfe12-1200-lp`` the seek moved 33 of the 41 band and
channel clusters and cut the pins around them from 11,735 to 7,655, but M2
still has 5% or less free within 5 um of 15 of the 49 clusters: two of the
ingress clusters, the register port's, the three residual clusters and nine
of the nineteen south-band clusters, where the egress registers' own wiring
takes it. Around every cluster at least 53% of M3, 28% of M4, 41% of M5, 31%
of M6 and 66% of M7 are free. A later change whose new wires stay on M1 to M4
changes 7 masks (M1 to M4 and V1 to V3) instead of the 13 of release 1.5, if
its router is held to those layers for the changed nets and the other nets
keep their wires; near the 15 clusters it must climb to M3 at once.
