Local-delivery disable
======================

Release 1.5 adds ``LOCAL_DIS``, bit 31 of ``LANE_DIS`` (0x0440), which stops
local delivery for every packet that takes it, and sets the revision in ``ID``
bits 15:8 to 2. It is made in metal and vias alone on the routed layout of
release 1.4 (``bfe12_1200``), from its spare cells and revision ties, as the
level ``bfe12_1200_eco``. Every cell of release 1.4 keeps its master and
place, fill included, and the outline, pins, pin order, limits, latency of 6
cycles and rate of one chunk a cycle stay. The interface document gives the
field, its order against packets and writes, and what revisions 0 to 2 read.

Function
--------

While ``LOCAL_DIS`` is set, a packet that takes it goes out with ``eg_local``
low. The masked chunks, the residual with its local bit, the copy vector and
the error flag are those of the same packet with the field clear. A packet
takes the field when its first beat is taken, as it takes ``LANE_DIS`` and
``TBL_CFG``.

The local flag is formed behind E1. ``bfe_resid`` computes ``local_bit`` from
the packet's local position (``packet_local``, sampled on the opening beat)
and the E1 chunk, and the bit rides the control delay line to E5, where
``e5_local`` accumulates it over the packet. The change adds one register
beside ``packet_disable`` that samples ``LOCAL_DIS`` on the opening beat, and
masks ``local_bit`` with it before the delay line. The field therefore acts on
whole packets, holds through backpressure like the other bits of the same
beat, and adds no stage.

Place in the register map
-------------------------

The field is a bit of 0x0440, whose decode, write enable, clock gate, reset and
read path the core already has. A new address would take a decode of 9 address
bits, a write enable and a clock gate of its own, about ten gates more. Bit 31
is clear of the lane bits at any legal lane count (8 to 14), as it is of any
later growth of them. The register side keeps only the payload bits that the
core reads, and synthesis left out ``channel_wdata[31:29]`` and
``channel_wdata[15:12]``, so bit 31 takes one more spare flop, the payload
register of that bit. A bit from 16 to 28 would have saved it. The cost of the
flop was taken for a field that stays apart from the lane bits and from the
``TBL_CFG`` layout at the same offsets.

RTL
---

The patch ``eco/local_disable.patch`` changes a copy of the grade's sources:

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``bfe_core_cfg``
     - ``local_disable`` loads ``channel_wdata[31]`` with ``lane_disable``,
       on ``u_lane_disable_gate``, 0 in reset; 0x0440 reads it in bit 31
   * - ``bfe_ingress``
     - ``packet_local_disable`` samples it on ``u_disable_gate``, beside
       ``packet_disable``
   * - ``bfe_resid``
     - ``local_bit`` is masked by ``!packet_local_disable``
   * - ``bfe_regs``
     - ``REVISION`` is 2
   * - top
     - the two new signals

Synthesis of the patched RTL gives the netlist that the sign-off's equivalence
check compares with the routed layout, register by register. It keeps
``u_regs.channel_wdata[31]``, since the core now reads it. The taken spare
flops keep their base-layer names, so the project's own equivalence check of
the routed netlist is told which register of the patched RTL each one holds
(``METAL_REGISTER_MAP`` of the level's settings). It renames the three cells
in its copy of the netlist and then proves every register.

Netlist edits
-------------

The edits name cells and the nets on their pins in the routed database of
release 1.4, which make rebuilds byte for byte. Net names below are those of
that database. A spare's input leaves its cluster's tie net for the net given,
and its output gets a new net. The distance is from the spare to the nearest
pin of the net that it joins, or between the two cells, in the placed layout,
against the reach of 45 um (27 um for the ingress cluster) of Spare cells and
revision field of the 1,200 MHz grade, Reach.

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - inputs
     - output
     - distance
   * - payload ``channel_wdata[31]``
     - ``spare_north_05_sdfhx1_0``
     - ``D`` on ``net22249`` (``cfg_wdata[31]`` at the ``STAGE`` registers),
       ``CLK`` on ``clknet_leaf_0__022387_`` (payload gate leaf)
     - ``QN``, the bit inverted
     - 13.7 um, 3.1 um
   * - reset of ``local_disable``
     - ``spare_north_05_nor2x1_0``
     - the payload flop's ``QN``, ``net13900`` (core reset, as at the
       ``lane_disable`` inputs)
     - ``D`` of ``local_disable``
     - 1.8 um
   * - ``local_disable``
     - ``spare_north_05_sdfhx1_1``
     - ``CLK`` on ``_022390_`` (``u_lane_disable_gate``)
     - ``QN``, the field inverted
     - 1.3 um
   * - read term
     - ``spare_north_05_nor2x1_1``
     - ``_042193_`` (address is not 0x0440, the decode of the
       ``lane_disable`` read bits), ``local_disable`` ``QN``
     - 0x0440 read with the field set
     - 2.2 um
   * - read data bit 31
     - ``spare_north_05_ao22x1_2``
     - ``A1`` and ``A2`` on ``net10913`` (the released read data bit 31),
       ``B1`` and ``B2`` on the read term
     - ``D`` of ``u_core_cfg.channel_rdata[31]``
     - 3.2 um
   * - ``local_disable`` true
     - ``spare_ingress_01_invx1_4``
     - ``local_disable`` ``QN``
     - ``D`` of ``packet_local_disable``
     - 15.1 um
   * - ``packet_local_disable``
     - ``spare_ingress_01_sdfhx1_1``
     - ``CLK`` on ``_022418_`` (``u_disable_gate``)
     - ``QN``, the packet's field inverted
     - 8.0 um
   * - local bit mask
     - ``spare_ingress_01_nand2x1_0``
     - ``_024568_`` (the AND4 of the local position match), the packet flop's
       ``QN``
     - ``A`` of ``_071890_``, in place of the inverter ``_051598_``
     - 27.5 um from the AND4, 21.1 um
   * - ``ID`` bits 8 and 9
     - none
     - the loads of ``_042049_`` (bit 8) and of ``_042055_`` (bit 9) swap
       nets
     - bit 8 from the ``TIELOx1`` of bit 9, bit 9 from the ``TIEHIx1`` of
       bit 8
     - under 2 um

Released cells that change their connections:

- ``_071890_`` pin ``A`` takes the NAND2. ``_051598_`` keeps its input, so
  that no input is left open, and loses its output net, so it drives nothing.
- ``u_core_cfg.channel_rdata[31]`` pin ``D`` takes the AO22.
- ``_072168_`` drives ``u_ingress.e1_frame_error`` pin ``D`` directly.
- The read multiplexer cells of ``ID`` bits 8 and 9 take the other bit's tie
  net (Revision 2, below).
- The scan inputs of ``u_regs.channel_address[0]`` and
  ``u_ingress.packet_disable[0]`` take the new flops (Scan, below).
- The hold buffer ``hold32299`` moves (Setup of the ingress path, below).

Every new wire is within the general reach of 45 um. The longest leg, 27.5 um
from the AND4 ``_051597_`` to the NAND2, is 0.5 um over the ingress reach. The
AND4 is a cell of the residual unit placed in the ingress area, and the path
through it into ``u_resid.g_stage[2].beat_bits[3]`` keeps 232 ps of setup at
SS in release 1.4, so the leg and the NAND2 in place of the inverter cost no
endpoint. The AND4 net keeps its leg to ``_051598_`` and gains the new one,
about 50 um in all. The released worst path into that register at SS
(+80.9 ps) comes through the other input of ``_071890_``. The read term adds a
NOR2 and an AO22 to a path with 259 ps of setup slack at SS.

Spares taken: 3 ``SDFHx1``, 2 ``NOR2x1``, 1 ``AO22x1``, 1 ``NAND2x1`` and 1
``INVx1``, 8 of 924. They are listed by
name in ``METAL_SPARES_USED`` of ``flow/levels/bfe12_1200_eco.mk``, which the
level passes to the spare report and the floorplan check as
``BFE_SPARE_USED``. Cluster ``north_05`` keeps 2 AO22, 2 NAND2, 5 inverters,
its three buffers and both ties, and ``ingress_01`` keeps one flop, 3 AO22, 1
NAND2, 2 NOR2, 4 inverters, its three buffers and both ties. Every
other cluster is untouched.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - enable
     - reset
     - scan
   * - payload bit 31
     - ``reg_clk``, leaf of ``u_regs.u_payload_gate``
     - the payload gate (a core-bound access starts)
     - none, as the other payload bits
     - chain 7, between ``u_regs.channel_wdata[10]`` and
       ``u_regs.channel_address[0]``
   * - ``local_disable``
     - ``core_clk``, ``u_lane_disable_gate``
     - a write to 0x0440, or the reset
     - through ``D``: NOR2 of the payload ``QN`` and the core reset
     - chain 0, after ``u_core_cfg.lane_disable[1]``
   * - ``packet_local_disable``
     - ``core_clk``, ``u_ingress.u_disable_gate``
     - an opening beat taken, or the reset
     - none, as ``packet_disable``; the reset loads the cleared field
     - chain 0, after ``local_disable`` and before
       ``u_ingress.packet_disable[0]``

Each flop joins the gated clock net of the registers whose load condition it
shares, so it takes that gate's enable with no hold multiplexer and arrives
with those registers. Each net gains one clock pin (about 0.6 fF) and a stub
of 1 to 8 um, against 12 to 15 sinks already. On ``_022418_`` (7.7 fF on an
ICGx3) that is about a quarter more load, so its registers' clock can move by
a few ps. The tightest hold that it can reach, the scan hop into
``u_ingress.packet_disable[0]``, keeps 18.0 ps at FF in release 1.4. The
record of the change gives the arrivals before and after. None of the new
flops is a port register of ``core_clk``, so the port register skew of
41.65 ps is not affected. The payload flop is a port register of ``reg_clk``
(``cfg_wdata[31]``), at the arrival of the other payload registers on the same
leaf, far inside its 5 ns budget.

The payload bit crosses to the core as the other payload bits do: it is held
while the command channel is busy and is read only after the synchronized
request. The crossing is listed with them in the sign-off configuration. The
constraints time it by clock, so it needs no new line.

Hold margin
-----------

The change is timed after it is routed, on the extraction with via
resistance, and makes no hold repair, so the part of release 1.4's 11 ps
margin that covered repair before routing (up to 10.4 ps) does not arise. Each
new or changed path must keep at least 11 ps of hold at FF in the change's
timing report all the same. On the changed layout the router's timer reads the
worst 300 hold endpoints at FF within 1.3 ps of sign-off, 0.00 ps at the
median (run ``hold-margin-bfe12-1200-eco``), and the change's own paths keep
18.2 ps or more.

Scan
----

Each flop joins the nearest chain of its clock, where the chain passes its own
gated net: ``SI`` from the previous register's ``QN``, ``QN`` to the next
register's ``SI``, ``SE`` on the scan enable net of the next register. Chain 0
grows from 2,703 to 2,705 registers and chain 7 from 331 to 332. The scan shift
simulation and the floorplan check read the chains from the ECO's own chain
list. The new hops are 3 to 16 um long between registers on the same or a
neighbouring gate of the same clock, as the hops that they replace.

Revision 2
----------

Revision 1 has ``TIEHIx1`` on bit 8 and ``TIELOx1`` on bits 9 to 15.
Revision 2 needs bit 8 low and bit 9 high, which the two released ties already
give: the read multiplexer inputs of bit 8 move to the net of bit 9's
``TIELOx1``, and that of bit 9 to the net of bit 8's ``TIEHIx1``. Bits 10 to 15
stay, and the spare ties beside the bits stay open for a later change.

The plan first took ``spare_revision_0`` and ``spare_revision_1`` and left the
released ties with open outputs. The sign-off's frozen comparison counts a
cell with no connection as absent, so that change counted the two released
ties as removed cells and the two spare ties, with the cluster's ``TIEHIx1``
for the AO22, as added ones (run ``signoff-bfe12-1200-eco-ties``), against
the change's goals of none. A tie cell of the base layers can therefore be
taken only where it already drives a net, and the AO22 takes its terms on both
inputs of each AND instead of a constant.

Setup of the ingress path
-------------------------

Setup at SS of release 1.4 rests on ``in_len[0]`` to
``u_ingress.e1_frame_error`` at +4.6 ps. Its AND3 ``_072168_`` joins three
branches, and the hold buffer ``hold32299`` stands between the AND3 and the
flop, on all three:

.. list-table::
   :header-rows: 1

   * - AND3 input
     - setup at SS
     - hold at FF
     - hold buffers
   * - ``A``, from ``in_last``
     - +45.3 ps
     - +27.7 ps
     - ``hold28172``, ``hold28173``
   * - ``B``, from ``in_first`` and ``in_valid``
     - +33.4 ps
     - +61.9 ps
     - ``hold28176``, ``hold28177``
   * - ``C``, from ``in_len[0]`` and ``in_last``
     - +4.6 ps
     - +30.2 ps
     - ``hold28178``, ``hold28179``

Only branch ``A`` needs the buffer after the AND3 for hold. The change moves
``hold32299`` onto ``A``, between ``hold28173`` and the AND3, and joins the
AND3's output to the flop. Branch ``A`` keeps its delay and its hold, and
branches ``B`` and ``C`` lose one BUFx2 (26.3 ps at SS, 11.5 ps at FF). Setup
through ``C`` should rise to about +30 ps at SS, and hold through it fall to
about +18 ps at FF, above the 11 ps margin. The cells are within 1.6 um of one
another.

Layers
------

The edits change only metal and vias. The router rebuilds each net whose pins
change, and may move wires of neighbouring nets to make room, so the layers
that change are read from the routed result, and the sign-off's ``[frozen]``
table lists every layer that keeps its shapes. The nets that the change
rebuilds have wires on M1 to M7 in release 1.4 (``net10913`` runs 68.8 um on
M7), so the chip team should expect the signal layers M1 to M7 and their
vias, and no change to M8, M9 and their vias (the power grid). The record of
the ECO run gives the list of changed masks.

Clusters and tracks
-------------------

The edits use clusters ``north_05`` (at x = 322 um, y = 136 um, beside the
core configuration and the payload registers) and ``ingress_01`` (x = 308 um,
y = 135 um), and the revision spares. M2 has 5% or less left around 17 of the
48 clusters in the south band. These two clusters lie in the north band,
where the track table of release 1.4 leaves more room on M2 and M3 than in the
south band.
