Hold buffers at their cause
===========================

The layout of run ``route-held-sync`` held 59,783 cells besides taps and fill,
8,140 of them hold buffers. This record follows them to their causes, at
10 lanes on the frozen outline, and ends with run ``route-hold-cause``, the
layout of commit cfe8594. Trials ran in folders of their own from the same
synthesized netlist (constraints of commit b6c1049, 39,485 cells), four
threads each; the runs named in the table below are those trials.

Causes
------

Each stage now reports its hold endpoints under the margin before repair, by
class (``flow/stage_reports.tcl``: scan hops within one clock gate's
registers or between two gates, egress ports, other functional paths), the
hold buffers by the class of the endpoint that each one's chain reaches, and
the mean early arrival at the fast corner of every gate's registers.

Three causes stood out.

* Scan hops between clock gates. On the tree of run ``cts-derates`` (chains
  by location, as in ``route-held-sync``), 2,608 of the endpoints under the
  10 ps margin were ``SI`` pins fed from another gate's register, worst
  -23.3 ps, and 1,360 of them were hops between ``u_egress.u_skid_gate`` and
  ``u_egress.u_e6_data_gate``, whose registers alternate bit by bit along the
  south band. The gated branches' mean arrivals lay between 227 and 260 ps.
* The global routes overstate the clock tree. The latest register arrival of
  ``core_clk`` at the slow corner read 459.9 ps on the tree, 539.9 ps on the
  global routes and 456.7 ps on the extracted layout of ``route-held-sync``
  (501.2, 617.2 and 497.5 ps in ``cts-derates``). The far west end of the
  strip thus looked up to 116 ps late at global route, and the hold repair
  there worked against skew that the routed layout does not have: 1,214
  endpoints and 3,832 buffers in ``route-held-sync``, most of them on the
  ``eg_*`` outputs and on the E5-to-skid paths, which changed from run to run
  with the tree.
* The router's hold repair pads endpoints that already meet the margin. In run
  ``hold-margin-5`` it found 332 endpoints under 5 ps, all above -0.1 ps, and
  inserted 3,163 buffers, raising the worst slack to 10.3 ps.

Changes
-------

* ``flow/scan_stitch.tcl`` stitches each half of a chain through one clock
  gate's registers at a time (the order of run ``scan-order``), with the reset
  synchronizers held beside their pins as in ``route-held-sync``. The chains
  keep their lengths (2,285 registers in chains 0 to 5, 2,281 in chain 6, 331
  in chain 7) and their ends, and the floorplan check passes on the placed and
  the routed layout.
* ``flow/global_route.tcl`` repairs setup on the global routes but judges and
  repairs hold on the placement estimate, which came within 4 ps of the
  extracted tree.
* The hold repair is confined to the endpoints that miss the margin (an option
  that ``tools/flow.mk`` passes), at the tree, at global route and in the ECO.
* The clock trunks route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), over the
  macro row, since the macros block M1 to M4. In trial ``grt-hold-m4`` the
  same scripts with the clock on M4 left 310 gcell edges over capacity after
  global route and -0.7 ps of hold once routed, against 2 edges and +0.9 ps in
  ``grt-hold-m5``.
* The ECO stage repairs hold to its 5 ps margin whenever the routed layout falls
  under it, and not only when it misses 0 ps.

Trials
------

Cells besides taps and fill; hold buffers added at the tree and at global
route; gcell edges over capacity after the global route's repair; routed
figures from the flow's own extraction after the ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells, tree
     - cells, global route
     - hold buffers, tree / global route
     - edges over capacity
     - routed: setup / hold (ps), cells
   * - ``cts-derates``
     - chains by location, hold repaired on the global routes
     - 56,191
     - 62,093
     - 4,673 / 5,499
     - 137
     - +42.5 / +6.8, 62,093
   * - ``cts-max-skew``
     - the same with the tree's skew bound to 15 ps
     - 57,077
     - 66,091
     - 5,641 / 8,484
     - 142
     - not routed
   * - ``scan-gate``
     - chains by clock gate
     - 53,058
     - 57,771
     - 905 / 4,192
     - 55
     - not routed
   * - ``hold-margin-5``
     - the same with a 5 ps hold margin
     - 53,013
     - 57,414
     - 860 / 3,842
     - 89
     - not routed
   * - ``hold-missed-only``
     - chains by gate, repair of missed endpoints only
     - 52,827
     - 55,312
     - 674 / 1,910
     - 1
     - not routed
   * - ``grt-hold-m4``
     - and hold at global route on the placement estimate
     - 52,827
     - 53,477
     - 674 / 75
     - 310
     - +84.2 / +10.3, 54,816 (1,339 hold buffers in the ECO)
   * - ``grt-hold-m5``
     - and the clock on M5 to M7
     - 52,827
     - 53,534
     - 674 / 134
     - 2
     - +74.0 / +5.4, 53,539 (5 hold buffers in the ECO)
   * - ``hold-margin-15``
     - the same with a 15 ps hold margin
     - 53,449
     - 54,064
     - 1,296 / 59
     - 90
     - +35.5 / +5.2, 54,066

The trials of the last two rows kept a floorplan written before the clock
routing layer changed. Run ``route-hold-cause`` rebuilt it with the committed
setting, and the tree came out differently (next section).

Egress and ingress branches
---------------------------

The egress class came mostly from the global-route estimate: with
hold judged on the placement estimate, the worst ``eg_*`` output hold at the
fast corner before any repair was +9.7 to +22.5 ps in every trial. The gated
branches still move from tree to tree. In ``route-hold-cause`` the tree put
the E6 data and skid registers 14 and 16 ps before the mean arrival of
``core_clk`` at the fast corner and the ingress registers 33 ps after it,
where the trials had them 5 and 4 ps before and 2 ps before.

Three attempts to set these branches against the mean were made and none was
taken.

* ``cts-latency-targets``: clock latencies on the port registers, built as
  skew by the tree builder. With +12 ps on the egress and -12 ps on the ingress
  registers and the tree's skew bound to 15 ps, the tree took 7,072 hold
  buffers. With chains by gate and 0 and -15 ps, it took 1,532, and with hold
  still judged on the global routes, 1,970 ``eg_*`` endpoints fell under the
  margin there.
* ``port-clocks-a`` (commit 55b0f2e, since reverted): each port gate moved onto
  the ungated tree net whose arrival brings its registers nearest the mean,
  the egress branches 2 ps after it, with buffers at an egress gate that stays
  early. The egress branches landed 6 to 10 ps after the mean and 2,510
  endpoints fell under the margin at the tree.
* ``port-clocks-b``: the same aiming 6 ps before the mean of the other
  registers. The E6 data branch overshot to the mean with its second buffer,
  1,400 endpoints fell under the margin (574 from E5 to skid, 205 from skid to
  E6, 79 from E5 to E6), and the routed layout held 56,165 cells. The ingress
  branch came only from 259.8 to 255.6 ps, against a target of 230.4 ps, since
  no ungated net near the north centre arrives early enough.

The E5 registers of the lanes load the skid register and, through one
multiplexer, the E6 register, and they clock at about the mean themselves. The
egress branches can therefore be neither much before the mean (the ports) nor
at or after it (the E5 loads), and the tree's spread of about 30 ps between
gated branches decides which side pays.

Results
-------

Run ``route-hold-cause``, the layout of commit cfe8594, at eight threads:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-held-sync``
     - ``route-hold-cause``
   * - synthesized cells in the layout
     - 38,773
     - 38,870
   * - port buffers
     - 3,182
     - 3,189
   * - placement and route repair buffers and resized copies
     - 8,758
     - 9,237
   * - clock tree buffers
     - 930
     - 846
   * - hold buffers
     - 8,140
     - 2,529
   * - of them on scan hops between gates
     - 5,429
     - 77
   * - on the ``eg_*`` outputs
     - 1,237
     - 203
   * - on other functional paths
     - 1,422
     - 2,203
   * - other (scan from ports and within a gate, gate enables, ports)
     - 52
     - 42
   * - cells, routed (taps and fill aside)
     - 59,783
     - 54,671
   * - cells after placement repair
     - 50,568
     - 50,868
   * - gcell edges over capacity after global route repair
     - 2
     - 388
   * - detailed route violations
     - 0
     - 0
   * - setup / hold at FF, flow's extraction
     - +57.8 / +9.7 ps
     - +9.5 / +2.2 ps

The hold buffers are counted by ``report_hold_buffers`` on each final layout.
Of the 2,203 on functional paths, the tree's repair took most: the 256
``in_data`` inputs into the E1 register (the ingress branch late), 252 E3-to-E4
chunk delays of the pairs, and 104 skid-to-E6 paths. Most of the 203 on the
egress outputs came from the ECO, which judges hold on an extraction that gives
the vias their resistance (``flow/extract_vias.tcl``): there the worst hold was
-7.0 ps at FF, against +9.7 ps for the ``eg_*`` outputs on the placement
estimate.

Lines from the reports of ``route-hold-cause``::

  4_cts_hold_classes.rpt   scan_between_gates  49  -33.3
                           worst eg_* output hold at the fast corner: 9.7 ps
  5_1_grt_hold_classes.rpt functional  38  -20.9
  [INFO FLW-0973] Routed layout: 0 clock groups miss setup, hold worst -7.0 ps.
  [INFO RSZ-0032] Inserted 192 hold buffers.

A first layout of the same scripts, ``route-eco-extraction``, repaired routed
hold on the router's own extraction, which gives vias no resistance. Its
sign-off run (``signoff-eco-extraction``) found 3 scan hops between clock gates
under hold at FF, worst -2.5 ps, where the flow had read +3.7 ps; the same
layout extracted by ``flow/extract_vias.tcl`` gave the three misses to 0.01 ps.
That run also found the reset pins' crossings in shift mode unlisted, since the
scan enable is now free there (``signoff/bfe.toml`` lists them).

Failed or unchecked
-------------------

* The global route of ``route-hold-cause`` left 388 gcell edges over capacity
  after its repair, all by a few tracks in the lower 40 um of the core where
  the egress registers and the south ends of the scan runs stand. Detailed
  routing closed them with no violation. The trials on the older floorplan
  left 2.
* The flow's setup slack fell from +57.8 to +9.5 ps; the sign-off figures are
  in the sign-off record. The trials at the same scripts gave +74.0 ps, so the
  figure moves by tens of ps with the tree.
* The egress and ingress branches are not set against the mean (three
  attempts above); 203 egress and about 280 ingress bits keep hold buffers.
* One run of each trial. Runs at four and eight threads gave the same tree.
