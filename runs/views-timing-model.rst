Timing models against the routed block
======================================

The timing models ``bfe_ss.lib``, ``bfe_tt.lib`` and ``bfe_ff.lib`` were built
by ``make views`` from ``6_final.odb`` of run ``route-held-sync`` and compared
with that block's own timing by ``make compare-timing-model``
(``flow/compare_timing_model.tcl``). The models came out byte for byte equal to
the ones kept in ``views/``, and ``make check-views`` passed on them (3,205
ports with their directions agree in every view).

Method
------

Each corner is timed in two sessions of the router's timer. One reads the
routed database with the corner's Liberty, the corner's SPEF (the slow file at
SS and TT, the fast file at FF) and the functional constraints without their
``set_driving_cell`` lines, from which the models were written. The other
places the model as one instance in a harness with the same clocks and the same
4 fF output loads. Both take every figure against the ideal clock edge at the
clock pin, with zero input and clock slew and no clock uncertainty:

.. list-table::
   :header-rows: 1

   * - arc
     - figure
   * - setup of an input
     - period less the setup slack, with an input delay of 0
   * - hold of an input
     - the hold slack negated, with an input delay of 0
   * - late clock-to-output
     - period less the setup slack, with an output delay of 0
   * - early clock-to-output
     - the hold slack, with an output delay of 0

The model session sets the block's own on-chip variation derates
(``set_timing_derate -early 0.95`` and ``-late 1.05``, read from the same
constraints) before it takes the figures that are judged, because the chip
derates the model as it derates every cell. The session stops with an error if
the constraints hold no early and late derate. The figures of the model without
the derates are kept in the table for information.

The macro derates of the constraints depend on the sign-off role
(``SIGNOFF_ROLE``). Each corner's models and comparison sessions read functional
constraints flattened with the role of that corner, ``slow`` at SS, ``typical``
at TT and ``fast`` at FF. The SDC views ``bfe_func.sdc`` and ``bfe_shift.sdc``
are mode views that the chip uses at any corner, so they are flattened without
a role and carry the layout flow's mixed set. The models came out the same
under the roles as under the mixed set, so no arc of the models passes a macro.

The pins are ``in_valid``, ``in_data[0]``, ``in_data[255]`` and ``eg_ready`` on
``core_clk``, ``eg_data[0]``, ``eg_data[2559]``, ``eg_copy[0]`` and
``eg_copy[9]`` on ``core_clk``, and ``cfg_req``, ``cfg_addr[2]``,
``cfg_addr[15]``, ``cfg_ack``, ``cfg_rdata[0]`` and ``cfg_rdata[31]`` on
``reg_clk``, 28 arcs a corner. A difference beyond 2 ps fails. Both sides use
the same timer, wires, constraints and derates, so only the interpolation of
the model's tables should part them, and 2 ps is a fifth of the block's 10.1 ps
hold slack at FF (run ``signoff-bfe``).

Result
------

Every arc agrees within 0.71 ps at every corner, and the comparison passes with
28 of 28 arcs at each. From the SS table (in ps, the last two columns for the
model without derates)::

  pin             arc        model     block      diff             raw      diff
  in_data[0]      setup   -137.010  -137.009    -0.001  ok    -137.010    -0.001
  in_data[0]      hold     258.460   258.457    +0.003  ok     258.460    +0.003
  eg_copy[9]      late     612.776   612.095    +0.681  ok     583.597   -28.498
  eg_copy[9]      early    526.525   526.766    -0.241  ok     554.237   +27.471
  cfg_ack         late     423.043   423.434    -0.391  ok     402.898   -20.536
  cfg_ack         early    353.617   353.958    -0.341  ok     372.228   +18.270
  SS: 28 arcs, 28 within 2.0 ps, 0 beyond

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, largest difference
     - clock-to-output, largest difference
     - clock-to-output without derates, smallest and largest difference
   * - SS
     - 0.004 ps
     - 0.70 ps
     - 18.3 ps and 28.5 ps
   * - TT
     - 0.005 ps
     - 0.29 ps
     - 13.6 ps and 20.6 ps
   * - FF
     - 0.005 ps
     - 0.36 ps
     - 10.9 ps and 15.9 ps

Before this change the model session judged the figures without derates, and
the comparison failed on the 14 clock-to-output arcs of each corner.

On-chip variation
-----------------

The models carry no on-chip variation on their delay arcs, the clock-to-output
and the clock tree paths. Their setup and hold figures already hold the
block's 5% derates, which the model writer folds into the checks, and the
chip's plain early and late derates do not reach checks (the setup and hold
columns above are equal with and without them). The chip must therefore derate
the block's arcs by its own 5% (early 0.95, late 1.05), as it does for cells. A
chip that takes the models without derating them sees each output up to
28.5 ps early on the late side and up to 27.5 ps late on the early side, which
is optimistic for setup and for hold at the neighbor's port register.

The integration notes still state that the 5% on-chip variation and the
macro's 10% derate are in the models. The delay arcs carry neither, and no arc
of the models passes the macro, so the notes must be corrected.

Insertion delay
---------------

The models give the clock tree paths in ``min_clock_tree_path`` and
``max_clock_tree_path``, for a rising edge at zero slew. The block's figures are
the earliest early and latest late arrival at its register and macro clock
pins, derates included. The timer does not derate a model's clock tree path, so
the script scales the model's figures by 0.95 and 1.05 itself. These figures
are reported and not judged.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model, early and late (ps)
     - model derated, early and late (ps)
     - block, early and late (ps)
   * - ``core_clk``
     - SS
     - 268.8 and 423.4
     - 255.4 and 444.6
     - 255.4 and 444.6
   * - ``core_clk``
     - TT
     - 205.8 and 315.4
     - 195.5 and 331.2
     - 195.5 and 331.2
   * - ``core_clk``
     - FF
     - 170.7 and 257.6
     - 162.2 and 270.5
     - 162.2 and 270.5
   * - ``reg_clk``
     - SS
     - 156.8 and 190.2
     - 149.0 and 199.7
     - 149.0 and 199.7
   * - ``reg_clk``
     - TT
     - 122.7 and 147.0
     - 116.6 and 154.3
     - 116.6 and 154.3
   * - ``reg_clk``
     - FF
     - 102.9 and 122.1
     - 97.8 and 128.2
     - 97.8 and 128.2

The integration notes still say that the models give 0 here, which held only
for models from a database without a clock tree.

Failing case
------------

With the derates left out of the model session by a temporary variable in the
script, ``make compare-timing-model`` failed on the 14 clock-to-output arcs of
each corner and stopped with an error::

  eg_copy[9]      late     583.597   612.095   -28.498  FAIL   583.597   -28.498
  SS: 28 arcs, 14 within 2.0 ps, 14 beyond
  TT: 28 arcs, 14 within 2.0 ps, 14 beyond
  FF: 28 arcs, 14 within 2.0 ps, 14 beyond

The model session run on constraints without their early and late derates
stopped with ``no early and late derate in`` the constraints file and wrote no
table.

On the layout of run route-hold-cause
-------------------------------------

``make compare-timing-model`` on the routed layout of run ``route-hold-cause``
(the layout of release 1.0) compared the same pins and passed at every corner.
The largest difference with the chip's derates applied was 0.70 ps at SS,
0.33 ps at TT and 0.50 ps at FF::

  SS: 28 arcs, 28 within 2.0 ps, 0 beyond
  TT: 28 arcs, 28 within 2.0 ps, 0 beyond
  FF: 28 arcs, 28 within 2.0 ps, 0 beyond
  core_clk insertion at SS, early 220.560 and late 435.480 in the model
    (209.532 and 457.254 derated), 209.531 and 457.259 in the block

Not compared
------------

Only the pins above were compared, at the block's own boundary conditions, so
the models' tables were read at zero input and clock slew and at a 4 fF load
alone. Not compared: the other bus bits, ``in_first``, ``in_last``, ``in_len``,
``in_tbl``, ``cfg_we``, ``cfg_wdata``, ``in_ready``, the other egress outputs,
the scan pins, the setup of the two resets, minimum period and pulse width, pin
capacitances and the transition and capacitance limits. Rise and fall are
judged together by the worse of the two. Shift mode has no model. The
insertion delay is not judged. The constraints are those of the commit of this
record, whose macro derates differ from the run's.
