1,200 MHz grade of the 12-lane block
====================================

``bfe12_1200`` is ``bfe12`` closed with ``core_clk`` at 1,200 MHz (833 ps), on
the outline, pin order and pin positions of ``bfe12``, so that the chip can
take either block in the same place. Its function, ports, latency of 6 cycles
and rate of one chunk a cycle are those of ``bfe12``. Its ``core_clk`` can run
at any period from 833 ps up to 10 ns, with ``reg_clk`` at 10 ns, so it also
runs at the 909 ps of ``bfe12``. It was release 1.3.
Release 1.4 adds spare cells and a metal-programmable revision field to its
base layers (Spare cells and revision field of the 1,200 MHz grade), and its
layout replaces that of release 1.3. Release 1.5 (``bfe12_1200_eco``) changes
its metal alone (Local-delivery disable), and the grade still builds the
layout of release 1.4 from its sources. Releases 1.0, 1.1 and 1.2 keep their
sources, scripts and settings and build as before.

The figures below come from the released layout of ``bfe12`` timed at 833 ps
(run ``timing-bfe12-at-833``) and from the first layout of the grade (run
``route-bfe12-1200``) unless another run is named.

Limits
------

The grade keeps the clocks, modes, port prefixes and uncertainties of
``bfe12``. The port budgets stay the same in picoseconds, since the
neighbors' delays do not shrink with the grade, so every port path loses the
whole 76 ps of the shorter period.

.. list-table::
   :header-rows: 1

   * - item
     - ``bfe12``
     - ``bfe12_1200``
   * - ``core_clk`` period
     - 909 ps
     - 833 ps
   * - ingress input to E1, less the register's setup
     - 909 - 400 - 27 = 482 ps
     - 833 - 400 - 27 = 406 ps
   * - E6 to an egress pin, and ``eg_ready`` to the egress gates
     - 909 - 360 - 27 = 522 ps
     - 833 - 360 - 27 = 446 ps
   * - register to register
     - 882 ps
     - 806 ps
   * - port register skew, 5% of the period
     - 45.45 ps
     - 41.65 ps
   * - power of each macro in the drop analysis
     - 6 mW
     - 6.55 mW
   * - die area
     - 87,238.7 um2
     - at most 87,239 um2, the same outline
   * - cells
     - ceiling 126,000
     - ceiling 138,000

Sources and build
-----------------

The grade is built like ``bfe12``. The build copies ``rtl``, ``tb``, ``model``
and ``tests`` into ``build/bfe12_1200/src``, applies the lane-disable patch, and
``flow/level_sources.py`` sets ``LANES`` to 12 and names the top
``bfe12_1200``. The testbench, the model and its vectors are those of ``bfe12``.
No RTL change was found to be needed for the period (see below). Release 1.4
adds the grade's own patch (``flow/levels/bfe12_1200.patch``), which drives the
revision field from tie cells and leaves the function as it is; ``make
TOP=bfe12_1200 rtl-same`` checks that the copy differs from that of ``bfe12``
only in the top's name and that patch, and ``make TOP=bfe12_1200 rtl-equiv``
proves the two RTLs equal.

The level's settings are in ``flow/levels/bfe12_1200.mk``, the design in
``designs/bfe12_1200.json`` and the sign-off configuration in
``signoff/bfe12_1200.toml``, which includes the specification's limits for the
grade. The core period stands once, as ``BFE_CORE_PERIOD`` in the functional
mode of ``signoff/bfe12_1200.toml``. The level's settings read it from there and
export it, and ``constraints/func.sdc`` and ``constraints/flow.sdc`` take it
in place of 909 ps, so synthesis, layout, the views and the sign-off time the
same period. ``make TOP=bfe12_1200 TARGET`` runs any rule of the Makefile for
the grade, with every result in ``build/bfe12_1200``.

Timing of ``bfe12`` at 833 ps
-----------------------------

The released layout of ``bfe12``, timed with the grade's constraints at SS on
the sign-off's extraction (run ``timing-bfe12-at-833``), fails in two classes
and keeps less than 15 ps in three more. Every other class keeps more than
50 ps.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack at SS
     - cause
   * - ingress inputs (``in_first``, ``in_len``, ``in_tbl``) to E1, the framing
       registers and ``packet_local``
     - -38.8 ps, 17 endpoints, -249 ps in all
     - the ingress registers are clocked about 42 ps before the mean arrival,
       against which the input delay counts, and two hold buffers of 30 ps
       stand on ``in_first``
   * - port register skew of ``core_clk``
     - 42.16 ps against 41.65 ps, 4 of 3,658 port registers over
     - the same ingress registers (``u_ingress.packet_local[0]`` 42.1 ps before
       the mean)
   * - union chains, lane E4 to ``u_resid.e5_resid``
     - +2.1 ps
     - wire along half the strip, sized for 909 ps
   * - ``eg_ready`` to the skid gate's enable
     - +10 ps
     - 446 ps of budget, gate beside the pin
   * - E5 readback capture, ``u_resid.readback``
     - +10 ps
     - a union-chain path in a readback
   * - ``advance`` to the macros' ``ce_in``
     - +90.1 ps
     - 
   * - core reset to the gates' enables
     - +58.1 ps
     - 
   * - E2 to the macros, and the macros to E4 (typical view with derates)
     - +90.1 ps and +220.0 ps
     - 
   * - broadcast, E1 to E2
     - +155.5 ps
     - 

Hold does not depend on the period. The worst at FF is +2.4 ps, as signed off
for ``bfe12``.

Plan by class
-------------

Each class is fixed at its cause, in this order of preference: the layout
stages at the grade's period, the clock tree, placement, and the RTL.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - cost
   * - ingress inputs
     - Synthesis and every repair of the layout run at 833 ps, so the
       ingress logic is mapped and sized for it. The routed ECO then brings
       the ingress registers towards the mean arrival by buffers on their
       gates' clock inputs (``flow/ingress_balance.tcl``), as the egress gates
       are balanced, down to a lead of ``BFE_INGRESS_LEAD`` = 15 ps.
     - Each picosecond of later ingress clock is a picosecond less hold at the
       ingress inputs, whose minimum delay is 0, and a picosecond less on E1 to
       E2 (+155 ps).
   * - port register skew
     - The same ingress balance, and the egress balance of ``bfe12``.
     - as above
   * - union chains
     - Repair at the grade's period on the routed parasitics, as at 909 ps. A
       pairwise OR of each channel's two lanes ahead of the chain, as a patch of
       the grade's copy, is held in reserve; it keeps the six register
       boundaries and the 6-cycle latency.
     - The OR cuts the chain by one level in each channel, for 256 OR2 cells
       a channel.
   * - ``eg_ready`` to the egress gates
     - Synthesis and repair at 833 ps, on the enable logic beside the pin. The
       egress balance of ``bfe12`` is already in the released layout and gives
       no more. A tighter balance target, which moves the gates' clock later,
       is the fallback.
     - none beyond ``bfe12``
   * - E5 readback capture
     - The same repair as the union chains, whose end it shares.
     - as the union chains
   * - port hold at the routed ECO
     - The ECO times the ports against each corner's own reference register,
       as the sign-off does (``flow/port_reference.tcl``).
     - none; the hold margin of the ECO stays 10 ps, as in ``bfe12``, since it
       also covers internal paths that the ECO leaves short of it
   * - area and utilization
     - The outline is that of ``bfe12``. The floorplan counts 48.0% at the
       start from the grade's synthesis (7,595.5 um2 of cells and 33,516 um2 of
       macros over 85,653.7 um2).
     - Repair at 833 ps adds cells after the start, which the floorplan check
       does not count; the routed count is judged against the ceiling.
   * - SLVT share
     - Repair may use SLVT logic up to the cap of 35%. No SLVT flop, latch or
       clock gate is on the approved list.
     - leakage
   * - static IR drop
     - The grid, bumps and outline of ``bfe12``. Logic power rises with the
       frequency, 1,200 / 1,100 = 1.09, and the macros are taken at 6.55 mW.
     - about 2.06% x 1.09 = 2.25% expected, against 3%
   * - scan
     - The chains of ``bfe12``, stitched by location. Shift runs at 10 ns in
       both grades.
     - none

No RTL change is planned. The latency and the rate therefore stay those of
``bfe12``, and the locked testbench, the model and the mutants of ``bfe12``
hold for the grade.

Port timing in the routed ECO
-----------------------------

The stage constraints carry the reference register that the clock tree stage
picked for the port delays, on estimated wires and for both corners at once.
The sign-off picks at each corner the register nearest the mean arrival of that
corner on the extracted wires. On the routed layout of ``bfe12`` before its ECO,
the stage's register was 27.2 ps after the slow corner's mean and 19.5 ps after
the fast corner's, and the two registers that the sign-off picks differ by
2.9 ps at FF. The ECO of ``bfe12`` thus read the ports' hold kindly, by 5 to
8 ps once the egress balance had moved the mean.

The grade's ECO leaves the stage's port delays out, balances the clocks, and
then gives every port delay again against the slow corner's register R\ :sub:`S`
(``BFE_ECO_PORT_REFERENCE``). Let d be the arrival at FF of the fast corner's
register R\ :sub:`F` less that of R\ :sub:`S`, measured on the routed wires
after both balances. An input launches from the reference, so its minimum
delay becomes m + d. An output's hold is required after the reference, so its
minimum delay becomes m - d. Setup at SS and hold at FF are then timed against
the registers that the sign-off uses. Hold at SS and setup at FF stay within d
of the sign-off's reading, and both keep more than 20 ps.

Ingress lead
------------

On the grade's own routed tree the ingress gates lead the mean arrival by 8.2
to 20.8 ps at SS (run ``route-bfe12-1200``), against 42 ps in ``bfe12``, and
the ingress class meets setup without any balance: synthesis and the repairs
at 833 ps sized it. The balance therefore serves the skew margin alone. A lead
of 15 ps moves only the E1 data gate (279 registers, 20.8 ps before the mean),
by one buffer, to 4.7 ps after it, and keeps every ingress register within
about 20 ps of the mean at each corner, half the bound of 41.65 ps. The later
E1 clock costs the ingress inputs hold: they carry 80 hold buffers in the
released layout, against 60 in ``bfe12``.

Closure
-------

Three variants of the routed ECO were run on the same routed database of the
grade (runs in ``runs/route-bfe12-1200.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``timing-bfe12-at-833``
     - the released layout of ``bfe12`` timed at 833 ps
     - -38.8 ps at SS on 17 ingress endpoints, port skew 42.16 ps; the plan
   * - ``route-bfe12-1200``
     - synthesis, layout and repair at 833 ps, ECO settings of ``bfe12``
     - sign-off setup +36.2 ps, hold +6.5 ps, port skew 21.8 ps; ports read
       against the stage's register
   * - ``route-bfe12-1200-ports``
     - ingress balance to 15 ps, ports against each corner's register, hold
       margin 5 ps
     - sign-off hold +2.1 ps at FF on an internal E5 to skid path; not taken
   * - ``route-bfe12-1200-margin``
     - as above with a hold margin of 10 ps
     - the layout of release 1.3, signed off in run ``signoff-bfe12-1200``

No RTL change and no change of placement or bands was needed. The union
chains met at 833 ps after the repair at global route and the routed ECO, so
the pairwise OR stays in reserve.

Sign-off
--------

The whole sign-off of the layout of run ``route-bfe12-1200-margin`` (run
``signoff-bfe12-1200``) passed 29 checks, with frozen, antenna, levels and
record not applicable; its planted faults, whose first run stopped on a fault
patch without its required first line, passed 8 of 8 when run again with the
line added. The own checks of the grade ran on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe12_1200``
     - limit
   * - setup at SS, TT and FF
     - +34.4, +134.4 and +183.1 ps
     - at least 0
   * - hold at SS, TT and FF
     - +24.8, +15.4 and +6.1 ps
     - at least 0
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 22.1, 19.6 and 21.8 ps
     - at most 41.65 ps
   * - static IR drop, ``VSS`` and ``VDD``, 6.55 mW a macro
     - 2.25% and 1.76%
     - at most 3%
   * - power at TT, workload
     - 128.3 mW, 119.2 mW of it in the macros
     -
   * - cells, synthesized and routed (taps and fill aside)
     - 46,001 and 66,002, SLVT 4.98%, none off the approved list
     - at most 138,000, SLVT at most 35%
   * - die area
     - 87,238.7 um2
     - at most 87,239 um2
   * - latency and rate
     - 6 cycles, 100%
     - at most 6, at least 100%

The drop came out as the plan expected (2.25%). Every figure that rests on the
macro's typical view is an estimate, as for ``bfe12``.
