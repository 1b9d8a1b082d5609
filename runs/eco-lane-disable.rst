ECO of the lane disable (run eco-lane-disable)
==============================================

The ECO of release 1.1 (``make eco-final``) ran on the routed database of release
1.0 (run ``route-hold-cause``). It added 197 cells in free sites, moved,
resized and removed none, and left the outline, pins and pin order as they
were. Its layout then passed the whole sign-off of ``signoff/bfe_eco.toml``
(run ``signoff-eco``: SIGNOFF PASS, 31 checks passed, the figures recorded in
``runs/signoff.csv``), and every own check of the ECO's layout passed
(``make eco-checks``: cells, floorplan and chains, equivalence of the routed
netlist with the patched RTL, scan shift of all 8 chains, four-state reset, E2
hold, views).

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

The worst paths through the ECO's cells, from ``make eco-paths`` on the
sign-off run's layout and parasitics:

::

  func SS  new cells, setup   +36.9 ps  u_resid.e5_disable[1] -> u_egress.g_slice[1].u_slice.eg_copy/D
  func SS  all paths, setup   +31.8 ps  in_tbl[2] -> u_ingress.packet_local[11]/D
  func FF  new cells, hold     +6.2 ps  u_resid.e5_disable[7] -> g_pair[2].u_pair.g_lane[1].u_lane.e4_word[130]/SI
  func FF  all paths, hold     +6.2 ps  g_pair[1]...e5_masked[22] -> g_pair[1]...e5_masked[163]/SI
  func SS  new cells, hold    +21.7 ps  g_pair[2].u_pair.e2_chunk[120] -> u_resid.g_stage[3].lane_off_bits[7]/SI
  shift SS new cells, setup +3733.0 ps  cfg_addr[9] -> u_regs.cfg_rdata[8]/D

The worst setup path is the released one of release 1.0 (``in_tbl`` to the
packet's local position), 8.9 ps better after the reroute around it. The
copy-bit path from ``e5_disable`` to the E6 register of a lane crosses up to
180 um of the south band and keeps +36.9 ps. The worst hold through a new cell
is a scan hop out of a new register, equal to the worst hold of the block.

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
     - setup -8.2 ps after routing; the equivalence check inconclusive after 633 s with the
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
