12-lane derivative
==================

``bfe12`` is the forwarding engine of release 1.1 built at 12 lanes, with one
macro for each lane, and laid out from its own synthesis on an outline of its
own. It is release 1.2. Its function is that of release 1.1, with ``LANE_DIS``
12 bits wide and ``ID`` reading 12 in bits 7:0 and revision 1 in bits 15:8
(0xBFE0010C). Releases 1.0 and 1.1 stay at 10 lanes on their frozen outline and
build as before.

The figures below come from the first synthesis of ``bfe12`` (run
``synth-bfe12``) and its first placement (run ``place-bfe12``) unless
another run is named.

Sources and build
-----------------

The derivative keeps no RTL of its own. The build copies ``rtl``, ``tb``,
``model`` and ``tests`` into ``build/bfe12/src``, applies the lane-disable patch
to the copy and stops if any hunk is rejected. ``flow/level_sources.py`` then sets
``LANES`` to 12 in the top module and the testbench, renames the top module and
its file to ``bfe12``, and points the testbench, the scan bench and the
four-state bench at it. Each of its edits must match exactly once, or the script
fails. The model's generator then writes the vectors again at 12 lanes, and the
model's tests run on the copy. No other RTL change is made.

The settings of the level (``LANES``, the build folder, the frozen core and the
rule that makes the copy) are in ``flow/levels/bfe12.mk``. The sign-off reads
the design from ``designs/bfe12.json`` and its configuration from
``signoff/bfe12.toml``, with the specification's limits for the derivative in
``signoff/bfe12.limits.toml``. ``make bfe12-TARGET`` runs any rule of the
Makefile for the derivative, with every result in ``build/bfe12`` (``make
bfe12-place``, for example).

Outline
-------

The outline follows the rule of ``bfe``. The starting utilization is 48%,
counting the cells and the macros over the core, the aspect ratio is 4:1, and
both sides are rounded to the row and track grid. The floorplan script derives
it from the first synthesis of ``bfe12``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard-cell area, as the floorplan counts it
     - 7,596.3 um2 (north band 1,735.6, south band 3,102.1, lanes 2,439.9,
       east end 318.7)
   * - core area, with the macros at 12 x 33.25 um x 84 um
     - (7,596.3 + 33,516.0) / 0.48 = 85,651 um2
   * - core on the grid
     - 585.306 um x 146.34 um, from (1.08, 1.08) um
   * - die
     - 587.466 um x 148.5 um, 87,238.7 um2

Synthesis counts the 12 macros at 33,022.6 um2, the floorplan at their outline.
At 10 lanes the same rule gave a core of 535.194 um x 133.92 um from 39,928
synthesized cells. ``flow/levels/bfe12.mk`` freezes the core, and the floorplan
check passed on the placed layout of run ``place-bfe12`` (48.0% at the start,
12 macros, narrowest channel 29.23 um). The die area joins the specification's
limits as a goal after this release.

Bands and channels
------------------

The 12 macros stand in one row across the whole strip, in six facing pairs. The
first lane of each pair is placed MY and the second R0, so that both pin edges
face the pair's channel. Neighboring pairs stand back to back, 2.16 um apart.
The register block, the crossings and the clock entry use the east ends of the
north and south bands, as in ``bfe``.

.. list-table::
   :header-rows: 1

   * - item
     - 12 lanes
     - 10 lanes
   * - north, macro and south bands
     - 22.38, 84.00 and 39.96 um
     - 18.60, 84.00 and 31.32 um
   * - channel, derived and as placed
     - 29.251 um and 29.228 um, lane cells at 18% of it
     - 38.83 um, at 13%

The strip is 12 x 33.25 um of macros, 5 x 2.16 um of back-to-back gaps and
6 x 29.251 um of channels, 585.306 um in all. The macros snap to the site grid,
so the placed channels are 29.228 um at the narrowest. Lane 0 starts at the
west edge of the core (x = 1.080 um) and lane 11 ends at x = 586.372 um, 0.014 um
inside its east edge. The macro row runs from y = 41.04 to 125.04 um, and the
macro halo is 1.35 um x 1.08 um.

Broadcast and union chains
--------------------------

E1 stands under the ingress pins, whose group is centred on the north edge at
x = 293.7 um, and the residual unit at the centre of the south band. Both
budgets are those of the specification (Specification, section Budgets).

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - 12 lanes
     - 10 lanes (release 1.0)
   * - E1 to the E2 of the end pairs
     - 300 um of wire
     - about 245 um along the strip (channel centres at x = 48.9 and 538.5 um)
     - about 215 um
   * - union chain, each end to the residual unit
     - 300 um of wire and 6 OR levels
     - 6 taps and 6 OR levels in the RTL; 250 to 316 um Manhattan from lane 0's
       E4 to the residual unit
     - 5 taps, 5 OR levels, at most 267.6 um along the strip

At 12 lanes each chain uses every OR level that the budget allows. The RTL's
chains run from lanes 0 and 11 towards the centre, but flat synthesis
re-associates the OR terms into AND4 and AND5 trees, so the netlist's depth and
its worst start differ from the RTL's, and the routed slack of every lane's E4
to E5 is the measure. A pairwise OR of each channel's two lanes ahead of the
chain, as a patch of the derivative's copy, was kept in reserve and was not
needed.

Placement's estimate does not see what the chains cost once routed. An earlier
trial placement at 12 lanes read -211 ps on them at a trial global route (run
``place-12-lanes``). At 10 lanes the first global route read -366.8 ps before
repair and +25.1 ps after (run ``route-10-lanes``), because small inverters
sized for placement's wire estimate drove 15 to 20 fF of routed wire. The chains
of ``bfe12`` are repaired at global route on the routed parasitics, as at 10
lanes. The figures below come from synthesis, placement, global route and the
sign-off.

.. list-table::
   :header-rows: 1

   * - figure, ideal clocks
     - value
   * - worst setup at synthesis, estimate with fan-out wires (``synth-bfe12``)
     - -75.3 ps, ``u_regs.channel_address[2]`` to ``u_core_cfg.channel_rdata[0]``
   * - worst setup at SS after placement repair
     - +88.8 ps, ``u_ingress.e1_keep_upper`` to ``u_resid.g_stage[2].beat_bits[3]``
   * - worst union-chain path at SS after placement repair
     - +96.0 ps, E4 of lane 6 (``e4_word[214]``) to ``u_resid.e5_resid[214]``
   * - worst hold at FF after placement repair
     - -10.5 ps, a pair's E3 address into a macro's ``addr_in``, which the tree
       is to mend by clocking the macros early, as at 10 lanes
   * - worst setup at global route, before and after repair (run
       ``route-bfe12``)
     - -228.1 ps and -46.0 ps; after repair the misses are four port and
       chain paths read against clock latencies that the global routes
       overstate
   * - worst union-chain setup at SS on the sign-off parasitics
     - +78.1 ps, lane 7's E4 (``e4_word[219]``) to ``u_resid.e5_resid[219]``
       (run ``signoff-bfe12``, ``make bfe12-paths``)

Egress pins
-----------

The south edge carries 3,346 egress pins (3,072 ``eg_data``, 256 ``eg_resid``,
12 ``eg_copy``, and ``eg_valid``, ``eg_ready``, ``eg_first``, ``eg_last``,
``eg_local`` and ``eg_err``) on M5 at every third track. Each lane's data group
is centred under its lane where the edge allows, and the egress control and
residual group starts at the centre. ``flow/floorplan.py --write-pin-order`` with
``--lanes 12`` generates the order.

.. list-table::
   :header-rows: 1

   * - figure
     - 12 lanes
     - 10 lanes (release 1.0 pin table)
   * - egress pins
     - 3,346
     - 2,832
   * - length at 0.144 um
     - 481.8 um of 585.306 um (82%)
     - 407.8 um of 535.194 um (76%)

The placed layout (run ``place-bfe12``) puts the control and residual group at
x = 295.0 to 334.3 um, under lane 6's macro. The data groups of lanes 6, 7 and 8
move east by 41.8, 16.6 and 18.4 um from the centres of their macros, and every
other group lies within 2 um of its centre. As in ``bfe``, neighboring pins of
lane 0 lie 0.096, 0.144 or 0.192 um apart.

Port register skew
------------------

The sign-off requires every register on a port path to be clocked within 5% of
the period, 45.45 ps, of the mean register arrival, at SS, TT and FF. The port
registers of ``core_clk`` are E1 at the north centre and the E6 and skid
registers under every lane, so they spread over the whole strip, now 585 um
against 535 um. The tree is built by the same script (``flow/cts.tcl``), with
clusters of at most 24 sinks and 40 um in diameter, from the entry on the east
edge, and the gates that ``eg_ready`` enables stand beside its pin.

Those gates take the clock near the entry, while the lanes hang on trunks that
run the strip. The placement estimate of the tree put the egress registers 10
to 20 ps before the mean, but on the routed wires they came out 42 ps (E6) and
37 ps (skid) before it at SS, and the first routed layout read 45.13 ps of
port skew. The routed ECO therefore adds buffers on the clock input of each
gate that ``eg_ready`` enables until its registers lie within 8 ps of the mean
arrival of all registers, read late at SS on the extracted wires
(``flow/egress_balance.tcl``). Three buffers did it (two on the E6 gate, one on
the skid gate). Release 1.0 keeps its released tree, so the step is set for
``bfe12`` alone (``BFE_EGRESS_BALANCE`` in ``flow/levels/bfe12.mk``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - releases 1.0 and 1.1, sign-off (runs ``signoff-hold-cause`` and
       ``signoff-eco``)
     - 38.8 ps and 42.8 ps at SS
   * - ``core_clk`` tree of ``bfe12`` on the placement estimate (run
       ``route-bfe12``)
     - latency 402.4 to 428.9 ps, skew 26.5 ps
   * - port register skew of the first routed layout (run ``route-bfe12``)
     - 45.13 ps at SS, E6 registers 45 ps before the mean
   * - port register skew of ``bfe12`` as signed off (run ``signoff-bfe12``)
     - 42.2 ps at SS, 39.0 ps at TT and 37.4 ps at FF, the worst an ingress
       register (``u_ingress.packet_local[0]``), 3.3 ps under the bound

Power grid and bumps
--------------------

The grid is that of ``bfe`` (``flow/pdn.tcl``, straps up to M9). The drop
analysis takes 6 mW for each macro, 72 mW for the 12. ``flow/bump_points.py``
writes the bump points from the layout's DEF by the rule of ``bfe``. Each rail
has a bump every 50 um in both directions, in rows at y = 18, 68 and 118 um, the
``VDD`` bumps 25 um along the strip from the ``VSS`` bumps, and each bump feeds
the nearest M9 strap of its rail.

.. list-table::
   :header-rows: 1

   * - figure
     - 12 lanes
     - 10 lanes
   * - ``VDD`` and ``VSS`` feed points
     - 36 and 33, in 12 and 11 columns
     - 33 and 30, in 11 and 10 columns
   * - static IR drop, limit 3%
     - 2.06% on ``VSS``, 1.62% on ``VDD`` (run ``signoff-bfe12``)
     - 2.00% (release 1.1, run ``signoff-eco``)

The bumps keep their pitch while the macro power for each um of strip rises by
9.7%, so about 2.2% was expected. The analysis counts what the macros' Liberty view and the
6 mW for each macro state together, 109.6 mW for the 12 in run
``route-bfe12``.
Every drop figure is an estimate, because the macro power is assumed and the
macro has a typical-only view.

Scan
----

Scan is that of ``bfe``. The 8 chains are stitched by location after the first
global placement and start and end on the east edge, chains 0 to 6 on
``core_clk`` and chain 7 on ``reg_clk``. A core chain holds at most
ceil((R - S) / 7) registers, where R counts every register and S those on
``reg_clk``, which form chain 7.

.. list-table::
   :header-rows: 1

   * - figure
     - 12 lanes (``place-bfe12``)
     - 10 lanes (release 1.0)
   * - registers
     - 19,246
     - 16,322
   * - chains 0 to 5, chain 6, chain 7
     - 2,703 each, 2,697, 331
     - 2,285 each, 2,281, 331

The lengths come from ``scan_chains.csv`` of the layout, and the integration
notes of release 1.2 take them from that of the routed layout. In the placed
layout the ``scan_en`` tree holds 922 buffers in 32 levels.

Cells
-----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - source
   * - synthesis
     - 46,116 (19,246 registers, 114 clock gates, 13,137 logic cells, 13,598
       inverters, 8 buffers, 1 tie, 12 macros)
     - run ``synth-bfe12``
   * - after placement repair, taps and fill aside
     - 60,691, 10,189.5 um2, 51.29% placed utilization
     - run ``place-bfe12``
   * - routed, taps and fill aside
     - 66,044, 10,804 um2
     - run ``route-bfe12-margin``
   * - estimate and ceiling
     - about 65,000, ceiling 126,000
     - 60,691 placed times the routed growth of 10 lanes (1.06 to 1.075), and
       the specification's limits for the derivative

Of the routed cells, 2,560 are hold buffers of the routed ECO and 3 the
egress clock buffers.

Layout and closure
------------------

The derivative runs the stages of ``bfe`` with its own outline and pin order.
Each run below decided something; the records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``place-bfe12``
     - first placement on the frozen outline
     - setup +88.8 ps at SS with ideal clocks, hold left for the tree
   * - ``route-bfe12``
     - tree, global route, routing and the routed ECO of ``bfe``
     - routed; the ECO put 7,617 hold buffers on 3,980 endpoints, most of them
       egress pins, and the sign-off read 45.13 ps of port skew and -7.2 ps of
       hold at FF; not taken
   * - ``route-bfe12-balanced``
     - egress clock balance in the routed ECO
     - 1,328 hold buffers, sign-off slack met with +0.9 ps of hold at FF and
       38.7 ps of port skew; not taken, for its hold margin
   * - ``route-bfe12-margin``
     - the routed ECO's hold margin raised from 5 to 10 ps
     - the layout of release 1.2, signed off in run ``signoff-bfe12``

The sign-off extraction read hold about 4 ps under the ECO's own on the
balanced layout, so the derivative repairs to 10 ps
(``BFE_ECO_HOLD_MARGIN`` in ``flow/levels/bfe12.mk``), and release 1.0 keeps its
5 ps.

What depends on the lane count
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - where set
   * - pin order
     - generated for ``LANES`` lane groups
     - ``flow/pin_order_bfe12.csv`` from ``flow/floorplan.py``
   * - floorplan
     - outline frozen, the rest derived
     - ``flow/levels/bfe12.mk``, ``flow/floorplan.py``
   * - E2 hold checks
     - one for each pair, (``LANES`` + 1) / 2
     - ``tools/checks.mk``
   * - bump points
     - generated from the layout's DEF
     - ``signoff/bfe12.toml`` from ``flow/bump_points.py``
   * - vectors
     - generated at ``LANES``
     - the model's generator in the copy
   * - egress clock balance
     - set for ``bfe12``, whose longer trunks put the egress registers before
       the mean; release 1.0 keeps its tree
     - ``BFE_EGRESS_BALANCE`` in ``flow/levels/bfe12.mk``
   * - hold margin of the routed ECO
     - 10 ps for ``bfe12``, 5 ps for release 1.0
     - ``BFE_ECO_HOLD_MARGIN`` in ``flow/levels/bfe12.mk``

Sign-off
--------

The sign-off run of the layout of run ``route-bfe12-margin`` (run
``signoff-bfe12``) passed every check but the planted faults of the layout
checks, whose clean runs found no placed DEF in the build folder of that
session; the faults passed when run again with it. The own checks (approved
cells and SLVT share, floorplan and chains, equivalence of the routed netlist
with the RTL, scan shift through every chain, four-state reset, E2 hold, views
and timing models) passed on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe12``
     - limit
   * - setup at SS, TT and FF
     - +37.2, +159.6 and +227.0 ps
     - at least 0
   * - hold at SS, TT and FF
     - +30.0, +17.0 and +2.4 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 42.2, 39.0 and 37.4 ps
     - at most 45.45 ps
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.06% and 1.62%
     - at most 3%
   * - power at TT, workload
     - 118.6 mW, 109.6 mW of it in the macros
     -
   * - cells, routed, taps and fill aside
     - 66,044, SLVT 5.43%, none off the approved list
     - ceiling 126,000, SLVT at most 35%
   * - latency and rate
     - 6 cycles, 100%
     - at most 6, at least 100%

The worst hold at FF is an input port, ``scan_in[3]`` to the first register of
chain 3 in pair 5 (+2.4 ps), and the worst port register is an ingress one,
42 ps before the mean. The ingress gates stand at the north centre and were not
balanced, because a later E1 clock would cost the ingress inputs hold buffers.

