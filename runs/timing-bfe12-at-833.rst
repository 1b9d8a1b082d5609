bfe12 timed at 833 ps
=====================

Run ``timing-bfe12-at-833`` (commit 8e3306d). The routed layout of release 1.2
(the clean release run at 779867b) was timed by the sign-off's ``slack``,
``clocks`` and ``sdc`` groups under the limits of the 1,200 MHz grade, with
``BFE_CORE_PERIOD`` = 833 in the functional mode. No layout was changed. The
run decided the plan of the grade (1,200 MHz grade of the 12-lane block,
section Timing of bfe12 at 833 ps)::

  FAIL  slack   fail setup/func/SS: -0.038755 ns (at least 0), in_first to u_ingress.remaining[3]$_DFF_P_/D;
                17 of 41798 endpoints miss, by 0.2494 ns in all
  FAIL  clocks  fail port_skew/func/SS/core_clk: 0.042161 ns (at most 0.04165),
                u_ingress.packet_local[0]$_DFF_P_/CLK at 0.4186, mean 0.4607; 4 of 3658 port registers over
  PASS  sdc     21 of 21 items passed

Every failing endpoint is an ingress register (``remaining``, ``open``,
``e1_last``, ``e1_frame_error``, ``e1_address``, ``e1_table_length`` and
``packet_local``) behind ``in_first``, ``in_len`` or ``in_tbl``. The worst
path::

  clock network delay, reference register u_egress.g_slice[0].u_slice.eg_data[32]   0.49
  input external delay                                                              0.40   0.89
  in_first (in), hold25256, hold25257 (two hold buffers), input307                         0.98
  AND2, INV, NOR2, AO221, AND3, OA21, NOR2                                                 1.21
  u_ingress.remaining[3] clock, through u_ingress.u_framing_gate                    0.40   (1.23 - 0.83)
  slack                                                                                    -0.04

The ingress registers take their clock about 42 ps before the mean arrival, from
which the input delay counts, and the path was sized for 909 ps. The same
registers are the worst port registers of the skew check.

The other classes at SS, from ``flow/report_paths.tcl`` on the run's own
layout and parasitics with the grade's period, and from the endpoints under
30 ps:

.. list-table::
   :header-rows: 1

   * - class
     - slack at SS
   * - union chains, lane 7's ``e4_word[219]`` to ``u_resid.e5_resid[219]``
     - +2.1 ps
   * - ``eg_ready`` to ``u_egress.u_skid_gate``, E5 readback capture
     - +10 ps, +10 ps
   * - core reset to ``g_pair[0].u_pair.u_e4_data_gate``
     - +58.1 ps
   * - ``advance`` to the macros' ``ce_in``
     - +90.1 ps
   * - E2 to the macros, the macros to E4
     - +90.1 ps, +220.0 ps
   * - broadcast, ``e1_address[4]`` to ``g_pair[0].u_pair.e2_address[4]``
     - +155.5 ps
   * - hold at FF (period-independent), macro inputs and read data
     - +2.4 ps worst, +50.3 ps and +32.8 ps

Not run: the other sign-off groups, which do not depend on the period.
