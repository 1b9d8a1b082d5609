ECO of the lane disable (run eco-lane-disable)
==============================================

The ECO of release 1.1 (``make eco-final``) ran on the routed database of release
1.0 (run ``route-hold-cause``). It added 197 cells in free sites, moved,
resized and removed none, and left the outline, pins and pin order as they
were. Its layout then passed the whole sign-off of ``signoff/bfe_eco.toml``
but the record, which had no row yet (run ``signoff-eco``, below), and the ECO's
netlist was proved equal to the patched RTL by the project's own check.

.. image:: bfe_eco_cells.png

The cells of the ECO in red, over the macros: the lane-disable register and
its read logic at the register block, the per-packet value at the ingress, the
delay line down the centre channel to the residual unit, the copy-bit gates
under the lanes, and the ``ID`` logic at the east end.

Cells
-----

.. list-table::
   :header-rows: 1

   * - what
     - cells
   * - registers (``SDFHx2``), the cones' inverters and gates, from synthesis
     - 60 registers, 6 clock gates (``ICGx3``), 68 gates and inverters
   * - cone gates taken from released logic
     - 8 (no cell)
   * - copy bit, read data of 0x0440, ``ID`` bit 8, by hand
     - 53
   * - hold buffers of the repair (``BUFx3``)
     - 10
   * - total, the sign-off's ``cells_added``
     - 197

The sign-off's frozen check counted 197 cells added, 0 moved, 0 resized and
0 removed, and 705 nets rerouted, against the goals of at most 400 added and 0
moved.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS
     - +22.9 ps
     - +31.8 ps
   * - hold at FF
     - +6.0 ps
     - +6.2 ps
   * - hold at SS
     - +20.8 ps
     - +20.7 ps
   * - port skew at SS, ``core_clk``
     - 38.8 ps
     - 42.8 ps (at most 45.5)
   * - timed endpoints
     - 92,969
     - 93,287
   * - IR drop
     - 2.00%
     - 2.00%
   * - power
     - 99.7 mW
     - 99.7 mW
   * - placed cells
     - 54,671
     - 54,868

Both columns are figures of the sign-off command (runs ``signoff-hold-cause``
and ``signoff-eco``). On the layout flow's extraction with via resistance the
ECO read setup +24.5 ps and hold -0.3 ps before its repair, which added the 10
hold buffers on scan hops into new registers. The port skew grew by 4 ps
because the new gate of the packet's disable takes its clock from the packet
gate's clock net, one more gate input there.

Runs before it
--------------

Three layouts of the ECO were judged and not taken, each from the same
release 1.0 database, and an equivalence check and a sign-off run failed on the
way.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and fix
   * - cones copied as synthesis gave them, new registers on the released gates
     - setup -129.3 ps, hold -12.5 ps after routing (router's extraction)
     - A copied AND2x6 of the core reset and ten NOR2 hung on the output of the
       reset synchronizer, ahead of the released reset tree, and delayed every
       clock-gate enable. Cone gates are now taken from released logic where it
       computes them, and each input of a new cell taps the nearest branch of
       its signal's buffer tree.
   * - with that, new registers on copies of the released gates (ICGx1)
     - setup -8.2 ps after routing; eqcheck inconclusive after 633 s with the
       copies of the gates left without a partner
     - The copy of the E5 data gate drove ten registers with a clock slew of
       141.6 ps, 49 ps later than the E6 registers that they feed. The patched
       RTL now gives each group its own gate, so the netlist and the RTL agree
       gate for gate, and the ECO uses the x3 drive.
   * - own gates in the RTL, each clocked from the nearest released gate of
       its module
     - setup -52.0 ps and hold -83.0 ps before repair, 76 repair cells
     - The nearest gate's clock leaf ran later than that of the banks beside
       the new registers. A new gate now takes the enable, clock and scan
       enable of the released gate whose enable synthesis shares with it.
   * - sign-off of the taken layout, first run
     - rtl, structure and crossings stopped: a netlist reader refused a cell
       and a net of the same name (``eco_gate_1``)
     - New nets take a suffix of their own.
   * - own checks of the taken layout
     - the floorplan check found the ten macros placed, no longer fixed
     - The repair unlocked every locked cell after it, the macros too. It now
       unlocks only the cells that it locked, and the stages after the repair
       are built again whenever the repair is.

Not run or not checked
----------------------

- The flat timing of four copies at the chip, as for release 1.0.
- The macro's figures remain estimates (typical-only view, derated).
