Synthesis and placement of bfe12
================================

The first synthesis of the 12-lane derivative (run ``synth-bfe12``) and its
first placement on the outline derived from it (run ``place-bfe12``), at commit
eebf4b2. The outline follows the rule of ``bfe``: 48% starting utilization,
counting cells and macros, in a 4:1 strip on the row and track grid.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bfe12``
     - ``bfe`` (run ``place-10-lanes``)
   * - synthesized cells
     - 46,116 (19,246 registers, 114 clock gates)
     - 39,928
   * - standard-cell area, as the floorplan counts it
     - 7,596.3 um2
     - 6,480 um2
   * - core
     - 585.306 um x 146.34 um
     - 535.194 um x 133.92 um
   * - bands, north, macro, south
     - 22.38, 84.00, 39.96 um
     - 18.60, 84.00, 31.32 um
   * - cells after placement repair, taps and fill aside
     - 60,691 (10,189.5 um2)
     - 51,455
   * - placed utilization
     - 51.3%
     - 51.2%
   * - worst setup at SS, ideal clocks
     - +88.8 ps, ``u_ingress.e1_keep_upper`` to ``u_resid.g_stage[2].beat_bits[3]``
     - +124.2 ps
   * - worst hold at FF, ideal clocks
     - -10.5 ps, E3 address into a macro's ``addr_in``
     - -6.5 ps
   * - ``scan_en`` tree
     - 922 buffers in 32 levels
     - 870

The estimate at synthesis read -75.3 ps before any repair. The placed layout
passed the constraint, placement and supply checks of the flow and the
floorplan check::

  check_floorplan: ...3_6_place_repair_timing.def: utilization 48.0% at the start,
    12 macros, channels 29.23 um, 19246 registers in 8 chains
  check_floorplan: PASS

The core was frozen at 585.306 um by 146.34 um in ``flow/levels/bfe12.mk``.
Global route and routing followed (run ``route-bfe12``).
