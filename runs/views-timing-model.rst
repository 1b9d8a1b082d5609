Timing models against the routed block
======================================

The timing models ``bfe_ss.lib``, ``bfe_tt.lib`` and ``bfe_ff.lib`` were built
by ``make views`` from ``6_final.odb`` of run ``route-held-sync`` and compared
with that block's own timing by ``make compare-timing-model``
(``flow/compare_timing_model.tcl``). The models came out byte for byte equal to
the ones kept in ``views/``.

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

The pins are ``in_valid``, ``in_data[0]``, ``in_data[255]`` and ``eg_ready`` on
``core_clk``, ``eg_data[0]``, ``eg_data[2559]``, ``eg_copy[0]`` and
``eg_copy[9]`` on ``core_clk``, and ``cfg_req``, ``cfg_addr[2]``,
``cfg_addr[15]``, ``cfg_ack``, ``cfg_rdata[0]`` and ``cfg_rdata[31]`` on
``reg_clk``, 28 arcs a corner. A difference beyond 2 ps fails. Both sides use
the same timer, wires and constraints, so only the interpolation of the model's
tables should part them, and 2 ps is a fifth of the block's 10.1 ps hold slack
at FF (run ``signoff-bfe``).

Result
------

Every setup and hold figure agrees within 0.005 ps. Every clock-to-output
figure misses, so the comparison fails on 14 of 28 arcs at each corner. From
the SS table (in ps, the last two columns with the chip's derates set on the
model)::

  pin             arc        model     block      diff   derated      diff
  in_data[0]      setup   -137.010  -137.009    -0.001  -137.010    -0.001  ok
  in_data[0]      hold     258.460   258.457    +0.003   258.460    +0.003  ok
  eg_copy[9]      late     583.597   612.095   -28.498   612.776    +0.681  FAIL
  eg_copy[9]      early    554.237   526.766   +27.471   526.525    -0.241  FAIL
  cfg_ack         late     402.898   423.434   -20.536   423.043    -0.391  FAIL
  cfg_ack         early    372.228   353.958   +18.270   353.617    -0.341  FAIL
  SS: 28 arcs, 14 within 2.0 ps, 14 beyond

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, largest difference
     - clock-to-output, smallest and largest difference
     - clock-to-output with the chip's derates, largest difference
   * - SS
     - 0.004 ps
     - 18.3 ps and 28.5 ps
     - 0.70 ps
   * - TT
     - 0.005 ps
     - 13.6 ps and 20.6 ps
     - 0.29 ps
   * - FF
     - 0.005 ps
     - 10.9 ps and 15.9 ps
     - 0.36 ps

Cause
-----

The model writer folds the constraints' 5% early and late derates into the
setup and hold of each input, but leaves them off its delay arcs (the
clock-to-output and the clock tree paths). The late clock-to-output of the
model is about the block's divided by 1.05, and the early one about the block's
divided by 0.95. With the chip's own ``set_timing_derate -early 0.95`` and
``-late 1.05`` set in the harness, which derate the model's delay arcs and not
its checks, every output lands within 1 ps of the block.

The integration notes state that the 5% on-chip variation is in the models. A
chip that takes the models so, without derating the block, sees each output up
to 28.5 ps early on the late side and up to 27.5 ps late on the early side.
Both errors are optimistic, for setup and for hold at the neighbor's port
register. The models therefore stand only with the chip's 5% derates on the
block's delay arcs, and the integration notes must say so. Until they do, or the
models carry the derates on their delay arcs, this comparison fails.

Insertion delay
---------------

The models give the clock tree paths as written in their ``min_clock_tree_path``
and ``max_clock_tree_path``, for a rising edge at zero slew. The block's figures
are the earliest early and latest late arrival at its register and macro clock
pins, derates included. The models' figures are the block's without the
derates, as the outputs are.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model, early and late (ps)
     - block, early and late (ps)
   * - ``core_clk``
     - SS
     - 268.8 and 423.4
     - 255.4 and 444.6
   * - ``core_clk``
     - TT
     - 205.8 and 315.4
     - 195.5 and 331.2
   * - ``core_clk``
     - FF
     - 170.7 and 257.6
     - 162.2 and 270.5
   * - ``reg_clk``
     - SS
     - 156.8 and 190.2
     - 149.0 and 199.7
   * - ``reg_clk``
     - TT
     - 122.7 and 147.0
     - 116.6 and 154.3
   * - ``reg_clk``
     - FF
     - 102.9 and 122.1
     - 97.8 and 128.2

The integration notes still say that the models give 0 here, which held only
for models from a database without a clock tree.

Not compared
------------

Only the pins above were compared, at the block's own boundary conditions, so
the models' tables were read at zero input and clock slew and at a 4 fF load
alone. Not compared: the other bus bits, ``in_first``, ``in_last``, ``in_len``,
``in_tbl``, ``cfg_we``, ``cfg_wdata``, ``in_ready``, the other egress outputs,
the scan pins, the setup of the two resets, minimum period and pulse width, pin
capacitances and the transition and capacitance limits. Rise and fall are
judged together by the worse of the two. Shift mode has no model. The
constraints are those of the commit of this record, whose macro derates differ
from the run's, and no compared arc passes a macro.
