Lane disable
============

Release 1.1 adds the register ``LANE_DIS``, which stops the copies to a neighbor
at once when its link goes down, and a revision number in ``ID`` bits 15:8.
Without it, software has to rewrite the lane's mask in all 16 tables (256 table
commands), and packets keep getting copies for the dead link meanwhile. The
interface document gives the register, its ordering against packets and its
reset. The change is taken as a functional ECO on the routed release 1.0 layout:
the outline, the pins and their order, and every released cell stay in place,
and the new cells go into free sites beside the logic that they connect to.

Function
--------

Bit l of ``LANE_DIS`` clears copy bit l of every packet that uses the new value.
The masked chunks, the residual, the local flag and the error flag do not
change, because the replication engine discards a staged copy whose copy bit is
0. The disable therefore acts once a packet, at the copy vector, and leaves the
per-beat data path and its timing as released. A packet uses the value that
stands when its first beat is taken, the rule that ``TBL_CFG`` follows.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - module
     - bits
     - clock gate
     - loads
   * - ``lane_disable``
     - ``bfe_core_cfg``
     - ``LANES``
     - own gate, enabled by a write to 0x0440 or the reset
     - ``channel_wdata[LANES-1:0]``, 0 in reset
   * - ``packet_disable``
     - ``bfe_ingress``
     - ``LANES``
     - packet gate (opening beat taken)
     - ``lane_disable``
   * - ``g_stage[s].lane_off_bits``, s = 2 to 4
     - ``bfe_resid``
     - 3 x ``LANES``
     - the stage's beat gate (``advance`` and a valid beat)
     - the stage before
   * - ``e5_disable``
     - ``bfe_resid``
     - ``LANES``
     - E5 data gate
     - stage 4

Three existing functions change. The core's read data returns ``lane_disable``
for 0x0440, each egress slice forms its copy bit as ``beat_copy && e5_hit &&
!e5_disable``, for the E6 register and the skid register alike, and the
``ID`` constant carries revision 1.

The value is sampled on the opening beat, as the local position is, and rides in
the control delay line of the residual unit beside the first, last, error and
local bits of the same beat. A packet's copy vector is formed when its last beat
leaves E5, which can be any number of cycles after its first beat is taken (up
to 16 beats, idle cycles inside the packet, backpressure), while a ``LANE_DIS``
write does not wait for the pipeline. A value read at E5 could therefore belong
to a write whose ``cfg_req`` rose after the packet's first beat. The delay line's
banks load with every beat and hold in a stall, so the last beat reaches E5 with
its own packet's value. No stage is added, so the latency of 6 cycles and the
rate of one chunk a cycle stay as they are.

The address 0x0440 lies in the ``TBL_CFG`` page. The register side already
passes 0x0200 to 0x05FC to the core, so its decode does not change, and the
read of 0x0440, which returned zero in release 1.0, now returns the register.

Synthesis of the patched RTL gives 119 cells more than release 1.0: the 60
registers, one clock gate and 58 gates.

ECO
---

The ECO starts from the routed database of release 1.0 and changes it by
netlist edits that find every object by name. Release 1.0 has single-output scan
registers (QN), so each new register that feeds another one through a plain
wire gets an inverter, and the new logic is written for that polarity.

.. list-table::
   :header-rows: 1

   * - edit
     - cells added
     - connects to
   * - ``lane_disable`` and its clock gate
     - 10 scan registers, 1 clock gate, enable decode (write of 0x0440 from
       the channel payload, the synchronized request, the responder's state and
       the core reset)
     - the clock net of the ``TBL_CFG`` gates, ``scan_en``
   * - ``packet_disable``
     - 10 scan registers, 10 inverters
     - the gated clock of ``u_ingress.packet_local``
   * - delay line and ``e5_disable``
     - 40 scan registers, 40 inverters
     - the gated clocks of ``u_resid.g_stage[s].beat_bits`` and ``u_resid.e5_local``
   * - read data of 0x0440
     - address decode and one gate a bit, ORed into the D input of
       ``u_core_cfg.channel_rdata[l]``
     - ``u_regs.channel_address``
   * - copy bit
     - one gate each for ``eg_copy[l]`` and ``skid_copy`` of each lane, at their
       D inputs
     - ``u_egress.advance``
   * - ``ID`` bit 8
     - decode of address 0 and one gate at the D input of ``u_regs.cfg_rdata[8]``
     - the register side's state, ``cfg_req``, ``cfg_we``, ``cfg_addr``

The plan's estimate is about 170 cells (60 registers, 1 clock gate, about 90
gates and inverters, and about 20 hold or wire buffers). The ECO configuration
of the sign-off sets its ceiling at twice that.

Each new register is inserted into the ``core_clk`` scan chain whose register
stands nearest to it, ahead of that register, so the chain keeps its ends on the
east edge. Each new cell is placed at the centre of the pins that it connects
to and legalized into free sites with every released cell locked, the filler
cells having been taken out first. The changed nets are routed incrementally,
the layout is extracted, setup and hold are repaired by new buffers only, and
fill and the GDS follow, as in the release 1.0 flow.
