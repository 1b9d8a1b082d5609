Scan enable timing and macro derates
====================================

Two changes of the constraints (commit b6c1049), first timed on the routed
layout of run ``route-held-sync`` with the sign-off command's own
parasitics, and then on the layout that signed off (run
``signoff-hold-cause``).

Scan enable
-----------

Both sign-off modes held ``scan_en`` by case analysis, so its tree to the 16,141
scan registers' ``SE`` pins and to the clock gates' test enables was timed in
neither. Shift mode now holds only ``scan_mode`` and gives ``scan_en`` an input
delay of half the 10 ns period on both clocks; functional mode still holds it
low. The sign-off timing items of ``route-held-sync`` then counted 92,969 timed
endpoints, against 76,549 before, and passed. Worst ``scan_en`` paths in shift
mode, from ``flow/report_paths.tcl`` with ``constraints/shift.sdc``
on that layout::

  setup SS  scan_en -> u_reg_reset_sync.first_stage/SE          +3488.7 ps
  hold  SS  scan_en -> g_pair[3]...g_lane[0].u_lane.e4_word[241]/SE  +81.0 ps
  hold  FF  scan_en -> g_pair[3]...g_lane[0].u_lane.e4_word[241]/SE  +57.5 ps

The layout keeps its multicycle of 11 ``core_clk`` periods on both enables,
with the rule it rests on in the specification (section Scan) and the scan
testbench's check of the enable window.

Macro derates
-------------

The macro took 10% either way at every corner. It now takes the kit's corner
ratios of the scan register with the on-chip variation folded in (1.84 on late
delays and both checks at SS, 0.60 on early delays at FF; the specification,
section Macro derates, derives them). Worst paths through the macros on the
layout of ``route-held-sync`` (ps; every figure an estimate, since the macro's
view is typical only):

.. list-table::
   :header-rows: 1

   * - path
     - 10% at every corner
     - derived derates
   * - read, macro to E4, setup at SS
     - +600.8
     - +439.5
   * - write, ``advance`` to the macro inputs, setup at SS
     - +162.1
     - +125.1
   * - macro input hold at SS
     - +102.8
     - +65.8
   * - macro input hold at FF
     - +20.8
     - +20.8
   * - read data hold at FF, macro to E4
     - +115.7
     - +50.3

The fast corner's hold check keeps 10%, so the macro input hold at FF does not
move. The read-data hold at FF falls by 65 ps, as the macro's clock-to-output
falls from 0.90 to 0.60 of its typical figure, and keeps 50 ps.

On the signed-off layout
------------------------

``make paths`` on the layout of run ``route-hold-cause`` with the sign-off
run's own parasitics (ps; macro figures are estimates)::

  func  SS  read, setup            +359.8   rd_out[236] -> e4_word[236]   (pair 0, lane 1)
  func  SS  write, setup           +159.3   u_egress.advance -> addr_in[0] (pair 2, lane 1)
  func  SS  macro inputs, hold      +76.6   e2_chunk[196] -> wd_in[196]    (pair 4, lane 0)
  func  SS  read data, hold         +20.8   rd_out[11] -> e4_word[11]      (pair 3, lane 1)
  func  FF  macro inputs, hold      +19.7   e2_chunk[196] -> wd_in[196]    (pair 4, lane 0)
  func  FF  read data, hold         +34.1   rd_out[6] -> e4_word[6]        (pair 3, lane 1)
  shift SS  scan enable, setup    +3732.1   scan_en -> e4_word[243]/SE     (pair 0, lane 1)
  shift SS  scan enable, hold      +121.7   scan_en -> e5_masked[170]/SE   (pair 2, lane 1)
  shift FF  scan enable, hold       +66.2   scan_en -> skid_data[182]/SE   (egress slice 7)

The sign-off timing of that layout passed in both modes, with 92,969 timed
endpoints against 76,549 while ``scan_en`` was held in shift.

Not checked
-----------

The macro's own SS and FF behaviour is not known; the derates stand in for it.
