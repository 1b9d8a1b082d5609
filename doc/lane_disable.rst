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
     - ``u_lane_disable_gate``, a write to 0x0440 or the reset
     - ``channel_wdata[LANES-1:0]``, 0 in reset
   * - ``packet_disable``
     - ``bfe_ingress``
     - ``LANES``
     - ``u_disable_gate``, enabled as the packet gate (opening beat taken)
     - ``lane_disable``
   * - ``g_stage[s].lane_off_bits``, s = 2 to 4
     - ``bfe_resid``
     - 3 x ``LANES``
     - ``g_stage[s].u_lane_off_gate``, enabled as the stage's beat gate
     - the stage before
   * - ``e5_disable``
     - ``bfe_resid``
     - ``LANES``
     - ``u_e5_disable_gate``, enabled as the E5 data gate
     - stage 4

Each group of new registers has a clock gate of its own with the enable of the
released gate beside it. Ten more loads on a released gate would delay the
clock of its own registers by up to 27 ps at FF and 67 ps at SS (design review,
E-3), more than the released margins.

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

Synthesis of the patched RTL gives 60 registers and 6 clock gates more than
release 1.0.

ECO
---

The ECO (``flow/eco_lane_disable.tcl``) starts from the routed database of
release 1.0 and changes it by netlist edits that find every object by name.

- Added registers and clock gates are those of the resynthesized netlist whose
  names release 1.0 lacks (``flow/eco_cones.py``). Each is built with the input
  cone that synthesis gave it, back to released registers and ports. A cone gate
  that a released gate of the same function on the same signals already computes
  is taken from the released logic, and a new clock gate whose enable synthesis
  shares with a released gate takes that gate's enable, clock and scan enable.
  Registers keep their RTL names.
- The changed functions are edits at their registers. The slice side of each
  lane's ``e5_hit`` (past any buffer or inverter that serves both the lane and
  the slice) passes a gate with the lane's ``e5_disable``. The D input of each
  ``u_core_cfg.channel_rdata[l]`` takes an AO21 with the decode of 0x0440 from
  ``u_regs.channel_address`` and ``lane_disable[l]``. The D input of
  ``u_regs.cfg_rdata[8]`` takes an OR with the local acknowledge of a read of
  address 0 (register side idle and out of reset, synchronized acknowledge low,
  ``cfg_req`` high, ``cfg_we`` low, ``cfg_addr[15:2]`` zero).
- Released cells have single-output scan registers (QN), so a new register
  that feeds another one through a plain wire has an inverter, as synthesis
  gives it.

.. list-table::
   :header-rows: 1

   * - edit
     - cells added
     - why
   * - ``lane_disable`` and its gate
     - 10 scan registers, 1 clock gate, 10 NOR2 (reset and data), enable decode
       of a write to 0x0440 from the channel payload, the responder's state and
       its synchronized request
     - the register itself
   * - ``packet_disable``, delay line, ``e5_disable``
     - 50 scan registers, 5 clock gates on released enables, 50 inverters
     - the per-packet value carried with its beats
   * - copy bit
     - one gate a lane on the slice side of ``e5_hit``, and an inverter of
       ``e5_disable`` where that side carries the inverted hit
     - a disabled lane's copy bit is 0 in E6 and in the skid register
   * - read data of 0x0440
     - 4 gates of address decode, and an inverter and an AO21 a bit
     - ``LANE_DIS`` reads back through the command channel
   * - ``ID`` bit 8
     - 12 gates
     - revision 1

Each new cell takes the drive of its function and flavour whose width is an
even number of sites, and is placed at the centre of the pins that it connects
to and legalized into the nearest even slot of a free stretch of even width,
with the filler cells taken out and every released cell left in place. Every
stretch of release 1.0 is even, since its fill has no one-site cell, so the
fill closes every gap again (design review, E-1). Each input of a new cell
then takes the branch of its signal's buffer tree that runs nearest, so that
no released root, such as the core reset, takes the load of a far cell.

Each new register is inserted into the ``core_clk`` scan chain whose register
stands nearest to it, ahead of that register, and takes that register's scan
enable, so the chains keep their ends on the east edge. The changed nets are
routed incrementally. The routed layout is then extracted with via resistance,
and hold and setup are repaired with new buffers of even width only, the
released cells being kept from resizing. Fill, the final stage and the GDS are
the release 1.0 scripts.

The plan's estimate is about 200 cells (66 registers and gates, about 115
gates and inverters, and about 20 repair buffers), and the ECO configuration
of the sign-off sets its ceiling at 400. The ECO's run is recorded in the run
record ``eco-lane-disable``.
