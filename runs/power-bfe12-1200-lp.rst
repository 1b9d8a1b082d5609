Power of releases 1.5 and 1.6 by window
=======================================

The power script (``make power-windows``, ``flow/power_windows.py``) on the
final netlist, the sign-off's TT extraction and the TT corner of each level:
``bfe12_1200_eco`` (release 1.5, the build of the release run of 4be63a7) and
``bfe12_1200_lp`` (the release 1.6 candidate, run 13 of
``route-bfe12-1200-lp``, with the counter mend).
It simulates the netlist with the testbench's workload run and with an idle
bench of its own (``tests/power/bfe_idle_tb.sv``: reset, a table load through
the register port, then 4,000 quiet core cycles), writes one SAIF for each
window, and adds the specification's 6.55 mW a macro to the timer's figure.

.. list-table::
   :header-rows: 1

   * - window
     - release 1.5
     - release 1.6
     - change
   * - whole workload run (75,651 cycles)
     - 127.93 mW (macros 118.90, clock 2.60, registers 3.57, logic 2.86)
     - 89.54 mW (macros 82.56, clock 2.59, registers 2.58, logic 1.81)
     - 30.0% less
   * - rate window (6,215 cycles)
     - 172.95 mW (macros 118.90, clock 10.90, registers 27.49, logic 15.67)
     - 157.62 mW (macros 108.48, clock 10.68, registers 25.79, logic 12.67)
     - 8.9% less
   * - idle after the table load (4,000 cycles)
     - 122.86 mW (macros 118.90, clock 1.81, registers 1.32, logic 0.83)
     - 82.35 mW (macros 80.15, clock 1.82, registers 0.32, logic 0.06)
     - 33.0% less

The whole-run figures are within 0.94% and 0.05% of the sign-off's (129.14 mW and
89.58 mW). The rate window is the testbench's own (``rate_window``), 6,215
core cycles at one beat a cycle with no table access and no backpressure, and
release 1.6's is 8.9% below release 1.5's, against the 5% asked
(``flow/power_compare.py``). In that window the macros save the zero beats'
share of their clock energy, 10.4 mW of 40.3 mW (the Liberty part of the
macros), and E4 and the union behind it hold on zero beats. On run 9, the
layout before the counter mend, release 1.6 read 89.26, 158.19 and 82.05 mW.
Release 1.5's column is that of the earlier run; its layout and netlist are
unchanged. In the idle window the macros are not clocked at all in release
1.6, so only their leakage and the fixed draw stay.

The script was seen to fail on four bad inputs (release 1.5's build): a SPEF
that does not exist, an idle bench with no quiet cycle (an empty window), the
idle SAIF read at a scope that is not the block's (0 of 231,000 pins
annotated, under 95%), and a constraint file with a command that the timer
does not know. ``make power-windows-fault`` repeats the second and third.
The comparison failed on the same report given twice (0.0% saved, under 5%).

Not equal to sign-off, and why: the timer prices the clock network at the
constraints' 833 ps while the workload runs at 840 ps (with the constraints at
840 ps, release 1.5's clock and registers read the sign-off's 2.585 and
3.568 mW), and release 1.5's logic reads 0.88 mW lower than the sign-off's for
a reason not found. The macro model returns fresh data in every cycle in
which it is clocked with ``ce_in`` low, so release 1.5's idle logic and
registers (2.15 mW) are mostly that model's noise on ``rd_out``; a real macro
would likely hold its output, and with those nets held quiet by hand release
1.5 read 121.10 mW idle. The idle bench runs at 833 ps and the workload at
840 ps.

All macro figures rest on the macro's typical-only Liberty view and are
estimates. Glitches are not counted, since the simulation has no cell delays.
