Microarchitecture
=================

``bfe`` is one pipeline of six stages on ``core_clk``, E1 to E6, and a register
block on ``reg_clk`` that reaches the core through a single command channel. The
lanes stand in pairs, one pair for each two macros, and each lane keeps its
neighbor's F-BM in its own ``fakeram7_256x256``. Every cycle in which the
pipeline advances moves one slot down the stages. A slot holds an ingress beat,
a table command or nothing.

Units
-----

Lane l is lane ``l mod 2`` of pair ``l / 2``. With an odd ``LANES`` the last
pair has one lane. The flop counts are those of a first synthesis at 12 lanes.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - clock
     - contents
     - flops
   * - ``bfe_ingress``
     - ``u_ingress``
     - core
     - framing, E1, ``in_ready``, length check
     - 308
   * - ``bfe_pair``
     - ``g_pair[p].u_pair``
     - core
     - E2 copy of chunk and address, E3 and E4 chunk, macro input select
     - 798 each
   * - ``bfe_lane``
     - ``g_pair[p].u_pair.g_lane[k].u_lane``
     - core
     - macro ``u_sram.u_macro``, E4 read word, E5 masked chunk and hit, union tap
     - 513 each
   * - ``bfe_resid``
     - ``u_resid``
     - core
     - E2 to E4 control delay line, local bit, E5 residual, readback word
     - 538
   * - ``bfe_egress``
     - ``u_egress``
     - core
     - ``advance``, E6 and skid header and residual, egress clock gates
     - 522
   * - ``bfe_egress_slice``
     - ``u_egress.g_slice[l].u_slice``
     - gated core
     - E6 and skid register of one lane, copy bit
     - 514 each
   * - ``bfe_core_cfg``
     - ``u_core_cfg``
     - core
     - channel responder, ``TBL_CMD``, ``TBL_CFG``, counters
     - 361
   * - ``bfe_regs``
     - ``u_regs``
     - reg
     - register map, ``STAGE0`` to ``STAGE7``, channel requester
     - 329
   * - ``bfe_reset_sync``
     - ``u_core_reset_sync``, ``u_reg_reset_sync``
     - own domain
     - reset synchronizer
     - 2 each

The wrappers ``bfe_sram``, ``bfe_clock_gate`` (cell ``u_cell``), ``bfe_sync`` and
``bfe_reset_sync`` hold every kit macro and cell of the RTL. At 12 lanes the
design has 19,174 flops, 108 clock gates and 12 macros.

Pipeline
--------

A beat taken at the ingress port in cycle t is in E1 during cycle t+1 and at the
egress port in cycle t+6.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - logic ahead of the registers
   * - E1
     - beat or staged word, address ``{table, chunk}``, first, last, length code,
       table length, code 1 and 2 masks, control bits
     - framing, ``in_ready``, choice of beat or command slot
   * - E2
     - chunk and address copy in each pair, valid, read, write and read select
       per lane, control and beat flags in ``bfe_resid``
     - broadcast from the centre to every pair, code 1 and 2 mask, length
       check, 256:1 select of the local bit
   * - E3
     - output register of the macro, chunk and address copy in each pair
     - macro read or write
   * - E4
     - read word of each lane, chunk in each pair, flags
     - macro output to the channel, zeroing of lanes that a table read does not
       address
   * - E5
     - masked chunk and hit of each lane, residual, local flag, readback word
     - AND and nonzero test, the two union chains
   * - E6
     - egress output register, skid register
     - skid select, copy vector, last-beat flags

The chunk path is 256 bits wide from E1 to E5. The write data of a table write
takes the chunk path. In the command's slot E1 loads the staged word instead of
``in_data``, and the E2 chunk copy of each pair drives ``wd_in`` of its macros.

Framing
-------

The ingress keeps one open packet as an open bit and a chunk counter that
counts down from B-1. The opening beat samples ``in_tbl``, the table's local
position and, beside the beat in E1, ``in_len`` and the table's length code. The
length check of the opening beat is made behind E1 and held for the later beats
of the packet when the opening beat moves to E2. Beat framing, the closing beat
and the frame errors are decided at the port. The bits above 63 or 127 of a
code 1 or 2 beat are cleared behind E1, so that the wide mask stays off the
input ports.

``bfe_resid`` selects the local bit on the way from E1 to E2 and carries it with
the beat. E5 accumulates it over the packet, and E6 gives ``eg_local`` on a last
beat without error. Each lane accumulates its hit at E5 the same way, and E6
gives the copy bit.

The counters count the event bits of E1 in the first cycle of each beat in
E1, marked by a register that holds ``advance`` of the cycle before, so a stall
that holds the beat in E1 counts it once, before any clear that the stall
meets. ``DROP_CNT`` and ``FRAME_ERR_CNT`` count on the dropped or closing beat,
``LEN_ERR_CNT`` on the opening beat. A clear in the same cycle wins. Revisions
0 to 2 count in the cycle in which E1 advances.

Stall and re-read
-----------------

``advance`` is a register in ``bfe_egress`` that holds the inverse of the skid
register's full bit. It enables the E1 to E5 banks, and ``in_ready`` is
``advance``, the ready flop and no command slot.

The macro gives no defined output after an edge with ``ce_in`` low, so while
the pipeline stalls every macro reads the slot held in E3 again. A table write
reaches the macro only in a cycle with ``advance`` high.

.. list-table::
   :header-rows: 1

   * - ``advance``
     - ``addr_in``
     - ``ce_in``
     - ``we_in``
     - ``wd_in``
   * - 1
     - E2 address
     - E2 valid, E2 read or E2 write to this lane
     - E2 write to this lane
     - E2 chunk
   * - 0
     - E3 address
     - E3 valid or E3 read
     - 0
     - E2 chunk

Only the beat-valid bit drives the egress and the accumulation. The read bit
travels beside it and keeps the E3 address and the E4 read words of a table
read.

Skid buffer
-----------

The E6 output register and the skid register form a two-entry buffer. A beat
arrives from E5 in a cycle with ``advance`` and E5 valid.

.. list-table::
   :header-rows: 1

   * - register
     - loads when
     - takes
   * - E6 flags (``eg_valid``, first, last, copy, local, error)
     - E6 empty or ``eg_ready`` high
     - skid register if full, else the arriving beat, else zero
   * - E6 data (``eg_data``, ``eg_resid``)
     - as E6 flags, with a beat to load
     - skid register if full, else the arriving beat
   * - skid register
     - a beat arrives while E6 is held
     - the arriving beat
   * - ``advance``
     - every cycle
     - low from a skid load until E6 takes the skid register

Flags are zero in every cycle without ``eg_valid``. ``eg_ready`` drives only the
three egress clock-gate enables and the next value of ``advance``.

Union chains and readback
-------------------------

Two OR chains, one from each end of the strip towards the centre, take the E4
read word of every lane. Lanes below ``(LANES + 1) / 2`` form the left chain. The
residual unit at the centre ends both chains and registers
``chunk & ~(left | right)`` at E5. It takes the E4 chunk of the pair that holds
the last lane of the left chain, where both chains end, instead of keeping a
delay line of its own.

In a table read slot every lane reads the addressed word, and every lane other
than the target loads zero into its E4 read word, which takes it off the chains.
The readback word is ``left | right`` of that slot. The zeroing sits at the E4
load, ahead of the macro output's slack, rather than as a gate in the chains.

Command channel
---------------

A core-bound access travels as a four-phase handshake of ``channel_req`` and
``channel_ack``, each a flop output that crosses through ``bfe_sync``. The payload
of the register side (write bit, address bits 10 to 2, write data and
``STAGE0`` to ``STAGE7``) and the read data of the core side have no reset and
load only while the handshake is idle.

The register side, in ``bfe_regs``, has four states.

.. list-table::
   :header-rows: 1

   * - state
     - ``channel_req``
     - leaves when
   * - ``IDLE``
     - 0
     - ``cfg_req`` arrives with the synchronized ack low, to ``LOCAL_ACK`` for
       a local access, or to ``CORE_WAIT`` with the payload loaded for a
       core-bound one
   * - ``LOCAL_ACK``
     - 0
     - after one cycle, the ``cfg_ack`` cycle
   * - ``CORE_WAIT``
     - 1
     - the synchronized ack is high, with ``cfg_ack`` and the core's read data
       in the next cycle
   * - ``CORE_RELEASE``
     - 0
     - the synchronized ack is low

After a register reset the side starts in ``IDLE`` and so raises
``channel_req`` only once the synchronized ack reads low.

The core side, in ``bfe_core_cfg``, has four states and a settling count.

.. list-table::
   :header-rows: 1

   * - state
     - ``channel_ack``
     - leaves when
   * - ``IDLE``
     - 0
     - the synchronized req is high, to ``ISSUE`` for a ``TBL_CMD`` write with a
       lane below ``LANES``, or to ``DONE`` for any other access, which is
       carried out at once, a read only after the settling count
   * - ``ISSUE``
     - 0
     - req reads low, back to ``IDLE`` and the command is dropped, or
       ``advance`` is high, when E1 takes the command slot and the state goes to
       ``BUSY``
   * - ``BUSY``
     - 0
     - the slot reaches E5, to ``DONE``, or to ``IDLE`` if req read low at any
       time in ``BUSY``
   * - ``DONE``
     - 1 after the settling count
     - req reads low

The core side counts 63 cycles after its reset before it carries out a read
or raises ``channel_ack``. A register side that caught an acknowledge raised
before the core reset samples the read data and lowers its request within that
time, so the read data stays stable and no second acknowledge follows. Writes
are carried out at once, so that a write whose request is still up when the
core leaves reset is applied again. ``TBL_CMD`` takes the fields of a command
when the command is accepted in ``IDLE``.

Clock gates
-----------

Each bank below has its own ``bfe_clock_gate``, whose ``SE`` pin takes
``scan_en``. The synchronized reset is ORed into every enable except those of
the payload banks, which must keep their contents through a reset.

.. list-table::
   :header-rows: 1

   * - bank
     - enable
   * - E1 control bits, E2 to E5 valid and command bits
     - ``advance``
   * - E1 data
     - ``advance`` and (``in_valid`` or a command request)
   * - E2 data (each pair)
     - ``advance`` and an E1 beat or command
   * - E3 data (each pair)
     - ``advance`` and (E2 valid or E2 read)
   * - E4 chunk (each pair), E2 to E4 beat flags, E5 of each lane, E5 residual
       and flags
     - ``advance`` and the valid bit of the stage before
   * - E4 read word (each lane)
     - ``advance`` and (E3 valid or E3 read)
   * - framing state, packet fields
     - a beat taken, an opening beat taken
   * - packet length error
     - ``advance`` and an opening beat in E1
   * - E6 flags, E6 data, skid register
     - as in the skid buffer table
   * - ``TBL_CMD``, each ``TBL_CFG``, each counter
     - its write, its write, its clear or count
   * - readback word (no reset)
     - ``advance`` and a table read in E4
   * - core read data (no reset)
     - a read carried out
   * - channel payload, each ``STAGE`` word (no reset)
     - a core-bound access starts, a write to that word
   * - ``cfg_rdata``
     - the ``cfg_ack`` cycle and the cycle after it

The state machines with their handshake flops, the settling count, the
synchronizers, the ready flop and ``advance`` run on the free clock of their
domain.

With ``scan_en`` low, the E2 data bank of a pair (address, chunk and first bit)
loads only in reset or when a beat, a table write or a table read moves from E1
to E2 with ``advance`` high, and keeps its value in every other cycle. A load in
any other cycle would reach only macro pins with ``ce_in`` low, so it would
change power alone.

Resets
------

Both synchronized resets come from two plain flops and are used synchronously.
No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core
     - pipeline valid and command bits, framing state, ready flop, ``advance``
       (to 1), E6 flags, ``TBL_CMD``, ``TBL_CFG``, counters, core side of the
       channel
     - chunk and data banks, readback word, core read data, table words
   * - register
     - register-side state, ``channel_req``, ``cfg_ack``, ``cfg_rdata``
     - ``STAGE0`` to ``STAGE7``, channel payload

Assertions
----------

.. list-table::
   :header-rows: 1

   * - module
     - name
     - property
   * - ``bfe_ingress``
     - ``slot_excludes_beat``
     - no beat is taken in a command slot
   * - ``bfe_ingress``
     - ``one_slot_kind``
     - an E1 slot is a beat, a write or a read, never two of them
   * - ``bfe_pair``
     - ``write_with_advance``
     - no macro write with ``advance`` low
   * - ``bfe_pair``
     - ``one_slot_kind``
     - as above, at E2
   * - ``bfe_egress``
     - ``skid_never_overflows``
     - no skid load while the skid register is full
   * - ``bfe_egress``
     - ``skid_behind_head``
     - a full skid register has a valid E6 ahead of it
   * - ``bfe_core_cfg``
     - ``completion_when_busy``
     - a slot reaches E5 only for an issued command
   * - ``bfe_core_cfg``
     - ``no_acknowledge_while_unsettled``
     - no acknowledge before the settling count ends
   * - ``bfe_regs``
     - ``request_after_idle``
     - ``channel_req`` rises only with the synchronized ack low
   * - ``bfe_regs``
     - ``single_acknowledge``
     - ``cfg_ack`` lasts one cycle

Checks run on the RTL
---------------------

The RTL passes Verilator's lint with ``-Wall`` except for three unused-signal
warnings, on ``scan_in``, on the write-data bits that no core register takes and
on ``cfg_addr[1:0]``. Yosys reads it with ``read_slang`` at 8, 9, 12, 13 and 14
lanes. A directed simulation with simple models of the macro and the clock gate
passed at 9, 12 and 14 lanes, with traffic, framing errors, backpressure,
table commands during traffic, a core reset in mid-packet and register resets
against an unissued and an issued table write. A first synthesis at the slow
corner, without layout, met the 909 ps clock by its own estimate of the layout,
with the least margin on ``in_ready``. Its report with longer wires and no
buffering of large fan-outs has the synchronized core reset up to 120 ps late
at the clock-gate enables, a net of about 200 loads that needs a buffer tree.
The 300 um of wire on the broadcast and on the union chains was not modelled.
Sign-off runs, layout timing and the gate-level runs are not covered by these
checks.
