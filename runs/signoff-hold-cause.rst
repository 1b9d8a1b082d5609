Sign-off of the layout with the hold buffers at their cause
============================================================

Two whole sign-off runs judged the layouts of runs/hold-cause.rst against the
locked limits with the outline goal (``die_area_um2`` at most 73,124).

The first, ``signoff-eco-extraction``, on the layout whose ECO had repaired hold
on the router's own extraction, failed on three counts:

* Hold at FF missed at 3 scan inputs, worst -2.5 ps, on a hop from one lane's
  E5 gate to its neighbor's, whose branches arrive 68 ps apart. The router's
  extraction gives vias no resistance and had read that hop at +3.7 ps; the
  same layout extracted by ``flow/extract_vias.tcl`` gave all three misses to
  0.01 ps. The ECO now repairs hold on that extraction.
* The reset pins' crossings into their synchronizers were unlisted in shift
  mode. With ``scan_en`` free in shift, their functional inputs are timed
  there; ``signoff/bfe.toml`` gives them an entry of their own for shift.
* Two planted faults could not run, since ``make final`` alone had not written
  the placed DEF that their commands read; ``make signoff`` writes it.

The second, ``signoff-hold-cause`` (``make signoff SIGNOFF_FLAGS=--record`` at
commit cfe8594, 29 minutes from placement on 15 cores), passed every check but
one: the kept timing models in ``views/`` were still those of the earlier
layout. They were replaced by the built ones, and the figures went into
``runs/signoff.csv``::

  FAIL  rebuilt      2 of 5 items passed, 8 s
  PASS  crossings    9 of 9 items passed, 90 s
  PASS  slack        36 of 36 items passed, 179 s
  PASS  ir           2 of 2 items passed, 708 s
  PASS  drc          3 of 3 items passed, 1369 s
  PASS  faults       6 of 6 items passed, 84 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared

The own checks of the routed layout passed: ``CELLS PASS`` (SLVT 4.37%, 2,388 of
54,671 cells), ``check_floorplan: PASS``, the routed netlist proved equal to the RTL,
``SCAN PASS`` on all eight chains, ``XCHECK PASS`` on the RTL and the
synthesized netlist, and ``check_views: PASS`` (3,205 ports).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-bfe`` (``route-held-sync``)
     - ``signoff-hold-cause``
   * - setup, SS / TT / FF, func
     - +66.9 / +190.4 / +255.8 ps
     - +22.9 / +164.5 / +239.2 ps
   * - hold, SS / TT / FF
     - +27.2 / +16.8 / +10.1 ps
     - +20.8 / +19.8 / +6.0 ps
   * - egress output hold, FF
     - met
     - +34.5 ps
   * - scan enable, shift, setup at SS / hold at FF
     - not timed
     - +3,732 / +66 ps
   * - port register skew of ``core_clk`` at SS (limit 45.5 ps)
     - met
     - 38.8 ps
   * - IR drop, VSS / VDD
     - 2.00% / under 2.00%
     - 2.00% / 1.54%
   * - power, TT, workload
     - 99.5 mW
     - 99.7 mW
   * - timed endpoints
     - 76,549
     - 92,969
   * - cells, routed (taps and fill aside)
     - 59,783
     - 54,671
   * - cell area
     - 9,462 um2
     - 9,029 um2

The worst setup path at SS is now an ingress input, ``in_tbl[2]`` to
``u_ingress.packet_local[11]``, against the 400 ps budget. The worst hold at FF
is a scan hop between the E5 gates of a pair's two lanes
(``e5_masked[22]`` of lane 1 to ``e5_masked[163]`` of lane 0 in pair 1).

Unchecked: the drop figures rest on the assumed bumps and on 6 mW a macro;
every path through a macro is an estimate. The DRC deck ran on 152 of the
die's 756 windows, as the sign-off command draws them.
