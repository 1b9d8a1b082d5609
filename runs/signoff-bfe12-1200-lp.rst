Sign-off of the release 1.6 candidate
=====================================

Three whole sign-off runs of ``bfe12_1200_lp``: the first on run 6 of
``route-bfe12-1200-lp``, the second, with ``--record``, on run 9, the build of
commit 058fa08 (both ``make bfe12_1200_lp-signoff-level``), and the third, with
``--record``, on run 13, the layout of commit 5038a96 with the counter mend.

First run
---------

Run 6 failed three checks::

  fail slew/func/SS: 1 pins over; worst macro_clock_buffer_324059/A 0.3686 ns (at most 0.32)
  error spare_input_untied: the command fails without the fault
  error run: runs/signoff.csv has no row for bfe12_1200_lp: run once with --record, and commit it

The slew was at the input of the buffer that hangs the gate of ``g_pair[1]``
lane 1 on ``clknet_1_0_0_core_clk``, whose driver stands 290 um away. The flow
now moves a gate's buffer beside a driver that lies beyond 80 um, so that the
buffer drives the long wire (runs 7 and 8 of the layout record).

The planted fault's command, the spare report on the placed layout, failed
without its fault::

  spare_report: MISS u_ingress.packet_disable[6]$_DFF_P_ of class ingress lies 34.0 um from its nearest cluster, bound 27.0 um

The ingress class now reaches into the channels below the north band, so the
level gives it four clusters placed by grouping its cells instead of two
along the strip. The other 27 checks passed, with 89.5 mW on the workload.

Second run
----------

Run 9 passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  faults       12 of 12 items passed
  PASS  goals        4 of 4 items passed
        note: macro_power_mw = 82.57, with no bound
        note: clock_power_mw = 2.2912, with no bound
        note: leakage_power_mw = 1.6378, with no bound
        note: workload_ns = 63546, with no bound
        note: workload_energy_nj = 5675, with no bound
  SIGNOFF PASS bfe12_1200_lp: 30 passed; not applicable: frozen, antenna, levels, record

The record check was not applicable in the run that wrote the record, and
``runs/signoff.csv`` holds its row since commit e7258d8.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``bfe12_1200_eco``)
     - run 9
   * - setup at SS, TT, FF
     - +28.1, +137.5, +189.4 ps
     - +38.2, +141.5, +190.3 ps
   * - hold at SS, TT, FF
     - +23.4, +14.4, +4.0 ps
     - +26.8, +17.5, +2.0 ps
   * - port register skew of ``core_clk`` at SS, TT, FF
     - 21.2, 15.0, 13.6 ps
     - 15.9, 14.3, 13.3 ps
   * - IR drop, ``VSS`` and ``VDD``
     - 2.26%, 1.76%
     - 1.55%, 1.22%
   * - power on the workload at TT
     - 129.1 mW
     - 89.3 mW
   * - macros, clock tree, leakage
     - 119.2, 2.6, 1.6 mW
     - 82.6, 2.3, 1.6 mW
   * - workload energy
     - 8,206 nJ
     - 5,675 nJ
   * - cells, spares among them
     - 65,283, 924
     - 66,718, 962
   * - mutants, all and control
     - in runs/signoff-bfe12-1200-eco.rst
     - 30 of 30 and 19 of 20 caught

Every pin of the netlist, the gated macro clock pins included, took its
activity from the workload's simulation (100% of 229,925 pins annotated), so
the gates' saving is counted.

Hold at FF is +2.0 ps on ``g_pair[3].u_pair.g_lane[1].u_lane.e5_masked[216]``
into ``u_egress.g_slice[7].u_slice.skid_data[216]``, an INVx1 between them,
with the skid gate's branch 59 ps after the E5 bank's. The router's timer read
+5.9 ps as the worst hold at FF of the same layout, and the ECO had repaired
to 11 ps before the new cells were routed; sign-off's reading of this endpoint
is 3.9 ps lower, with 13.1 ps of reconvergence credit. No repair of it was
made.

The mutant that survives, ``'e2_beat_read || e2_select[k] || e2_write[k]'``
stuck at 1 in ``g_pair[3]``, clocks the macro in every cycle with ``advance``
high, which no output shows. The gating check catches it (planted fault
``macro_enable_advance``), as it catches the E3 zero flag stuck at 1, which
the first run left alive and the second set aside (``e3_nonzero_stuck``).

The own checks passed on the routed layout: approved list (SLVT 5.33%),
floorplan and chains, scan shift through the 8 chains, four-state reset, E2
hold, the gating check, equivalence of the routed netlist with the RTL, the
spare report (revision field 0x03), the view check against release 1.5 (3,719
ports) and the timing-model comparison.

Third run
---------

The third run read run 13 with the views of that layout in
``views/release-1.6``. It ran ``signoff run`` and then the own checks
(``make bfe12_1200_lp-signoff-checks``) from the command line, not through
``signoff-level``, and 29 checks passed, but the planted faults failed
without their faults::

  error scan_inputs_swapped: the command fails without the fault: make: *** [tools/checks.mk:106: scan-check] Error 1
  fail macro_clock_free: the command exited with 2 and did not print 'macro clocked in an idle cycle'

Two commands needed the placed netlist, which ``signoff-level`` builds before
the run. The other five rebuilt the level's source copy in the sign-off's copy
of the project, where ``make`` called ``python3`` without pytest::

  /root/.pyenv/versions/3.11.7/bin/python3: No module named pytest

The Makefile now names the distribution's interpreter, which carries pytest
from the package that ``.ci/run`` installs. With the placed netlist built, the
faults alone (``--only faults``, in a folder of their own) passed::

  PASS  faults       12 of 12 items passed, 132 s

The own checks passed: approved list (SLVT 4.50%), spare report (943 cells in
49 clusters, farthest residual register 21.1 um, revision field 0x03),
floorplan and chains, equivalence of the routed netlist with the RTL, scan
shift through the 8 chains, four-state reset on the RTL and the synthesized
netlist, E2 hold, the view check against release 1.5, the timing-model
comparison and the gating check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 13
   * - setup at SS, TT, FF
     - +38.2, +141.5, +190.3 ps
     - +41.2, +147.9, +199.5 ps
   * - hold at SS, TT, FF
     - +26.8, +17.5, +2.0 ps
     - +28.9, +18.0, +7.0 ps
   * - port register skew of ``core_clk`` at SS, TT, FF
     - 15.9, 14.3, 13.3 ps
     - 32.6, 22.2, 18.3 ps
   * - IR drop, ``VSS`` and ``VDD``
     - 1.55%, 1.22%
     - 1.55%, 1.26%
   * - power on the workload at TT
     - 89.3 mW
     - 89.6 mW
   * - macros, clock tree, leakage
     - 82.6, 2.3, 1.6 mW
     - 82.6, 2.6, 1.6 mW
   * - workload energy
     - 5,675 nJ
     - 5,693 nJ
   * - cells, spares among them
     - 66,718, 962
     - 66,948, 943
   * - mutants, all and control
     - 30 of 30 and 19 of 20 caught
     - 30 of 30 and 18 of 20 caught
   * - DRC markers in the rules that stock blocks break
     -
     - 135,654, not judged

Hold at FF is +7.0 ps on ``u_resid.g_stage[3].lane_off_bits[0]`` into
``u_resid.g_stage[4].lane_off_bits[0]``, and at SS +28.9 ps on an E2 chunk
register into E3 of ``g_pair[4]``. The worst port register skew at SS is
``u_egress.advance``, 32.6 ps after the mean. The two mutants that survive
are those of run 9, the E3 zero flag stuck at 1 in ``g_pair[0]`` and the
macro enable stuck at 1 in ``g_pair[3]``; neither changes an output, and the
gating check catches both (planted faults ``e3_nonzero_stuck`` and
``macro_enable_advance``).

The record check was not applicable in the run that wrote the record. The
release run is the first whole run on run 13 through ``signoff-level``.
