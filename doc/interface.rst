Interface
=========

The block takes a BIER bitstring from the header parser as a stream of 256-bit
beats, looks up the forwarding bit mask (F-BM) of every neighbor, and streams the
masked chunks and the residual to the replication engine. This document gives
everything that can be seen at the ports and registers of ``bfe``. Widths are
given for ``LANES`` lanes (10 in this implementation, legal range 8 to 14).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - reset value
     - function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 909 ps rated, any period up to 10 ns with ``reg_clk`` at 10 ns
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - register reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     -
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - core
     - 0
     - the block takes the beat offered in this cycle
   * - ``in_data``
     - in
     - 256
     - core
     -
     - bitstring chunk
   * - ``in_first``
     - in
     - 1
     - core
     -
     - first beat of a packet
   * - ``in_last``
     - in
     - 1
     - core
     -
     - last beat of a packet
   * - ``in_len``
     - in
     - 4
     - core
     -
     - BSL code of the packet, read on the first beat
   * - ``in_tbl``
     - in
     - 4
     - core
     -
     - table index of the packet, read on the first beat
   * - ``eg_valid``
     - out
     - 1
     - core
     - 0
     - an egress beat is offered
   * - ``eg_ready``
     - in
     - 1
     - core
     -
     - the replication engine takes the beat
   * - ``eg_data``
     - out
     - ``LANES`` x 256
     - core
     - undefined
     - masked chunk of lane l in bits 256l+255 to 256l
   * - ``eg_resid``
     - out
     - 256
     - core
     - undefined
     - bits of the chunk that no lane matches
   * - ``eg_first``
     - out
     - 1
     - core
     - 0
     - first beat of a packet
   * - ``eg_last``
     - out
     - 1
     - core
     - 0
     - last beat of a packet
   * - ``eg_copy``
     - out
     - ``LANES``
     - core
     - 0
     - copy vector, on the last beat only
   * - ``eg_local``
     - out
     - 1
     - core
     - 0
     - local delivery, on the last beat only
   * - ``eg_err``
     - out
     - 1
     - core
     - 0
     - the packet is discarded, on the last beat only
   * - ``cfg_req``
     - in
     - 1
     - reg
     -
     - register access request, held until acknowledged
   * - ``cfg_we``
     - in
     - 1
     - reg
     -
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - reg
     -
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - reg
     -
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - reg
     - 0
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - reg
     - 0
     - read data, in the acknowledge cycle of a read, zero otherwise
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - test mode, holds both synchronized resets inactive, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     -
     - chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - 0 in the RTL
     - chain outputs, tied low in the RTL and connected by scan insertion

Every input is driven through a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF, because each neighbor drives the shared edge from a port register through a
x4 buffer and loads it with one register input and about 20 um of wire. The
budgets outside the block, counted from the mean clock arrival at the block's
registers, are 400 ps on the ingress link, 360 ps on the egress link and 5 ns each
way on the register port.

Bitstring and tables
--------------------

The length code ``in_len`` is the BSL code of RFC 8296, Section 2.1.2.

.. list-table::
   :header-rows: 1

   * - code
     - bitstring length
     - beats B
   * - 1
     - 64
     - 1
   * - 2
     - 128
     - 1
   * - 3
     - 256
     - 1
   * - 4
     - 512
     - 2
   * - 5
     - 1,024
     - 4
   * - 6
     - 2,048
     - 8
   * - 7
     - 4,096
     - 16

Codes 0 and 8 to 15 are unused. Beats come in wire order, most significant chunk
first. Bit i of beat k of a packet with B beats is bitstring bit 256(B-1-k)+i,
and bitstring bit n stands for BFR-id n+1. Beat k therefore carries chunk
c = B-1-k. With code 1 or 2 the bits of ``in_data`` above bit 63 or bit 127 are
taken as zero, whatever the port carries.

Lane l holds the F-BM of its neighbor for 16 tables. The table word at table t and
chunk c holds F-BM bits 256c+255 to 256c of table t, bit j of the word being F-BM
bit 256c+j. A table word is undefined until it is written.

For each beat of a packet on table t, chunk c:

- lane l's egress chunk is the beat's data AND the table word (l, t, c)
- ``eg_resid`` is the beat's data AND NOT the OR of the table words (l, t, c) of
  all lanes
- lane l is hit if its egress chunk is nonzero

A packet's copy bit l is 1 when lane l is hit on any beat of the packet and lane
l is not disabled for the packet (see ``LANE_DIS``). Its local flag is 1 when the
packet's bitstring has the bit at the table's local position set (see
``TBL_CFG``) and local delivery is not disabled for the packet (see
``LOCAL_DIS``). The local bit stays in the residual.

A disabled lane changes only the copy bit. Its egress chunks, the residual, the
local flag and the error flag are the same as with the lane enabled, because the
replication engine discards a staged copy whose copy bit is 0. The disable
therefore acts once a packet, on its last beat, and a neighbor's bits never move
into the residual when its link goes down. ``LANE_DIS`` is new in revision 1
(``ID`` bits 15:8). In revision 0 every lane is enabled and 0x0440 is not in the
map.

The local-delivery disable ``LOCAL_DIS`` (bit 31 of 0x0440) changes only the
local flag. While it is set, every packet that takes it goes out with
``eg_local`` low. Its egress chunks, the residual (which keeps the local bit),
the copy vector and the error flag are those of the same packet with
``LOCAL_DIS`` clear. ``LOCAL_DIS`` is new in revision 2. In revisions 0 and 1
local delivery is always enabled.

Ingress link
------------

A beat is taken in a cycle with ``in_valid`` and ``in_ready`` both high.
``in_ready`` does not depend on ``in_valid``. The block holds ``in_ready`` low
while the core is in reset, in the cycles in which the egress link holds the
pipeline, and for one cycle for each table command. In every other cycle
``in_ready`` is high, so the sustained rate is one beat a cycle at any
``LANES``.

Framing
~~~~~~~

The block keeps one packet open at a time. When no packet is open, a beat with
``in_first`` opens one: its ``in_tbl``, its ``in_len`` and the table's local
position are sampled on that beat and hold for the whole packet. A packet with an
unused code is framed and looked up as if it had 16 beats, so beat k reads chunk
15-k. Beat k of the open packet (k = 0 for the first) closes it when any of the
following holds:

- ``in_last`` is high
- k = B-1
- k > 0 and ``in_first`` is high

The closing beat goes out with ``eg_last``. The packet is in error, and goes out
with ``eg_err`` high, a zero copy vector and ``eg_local`` low, when any of the
following holds:

- the code is unused, or differs from the length code of its table (length error)
- beat B-1 lacks ``in_last`` (missing last)
- ``in_last`` comes on a beat before beat B-1 (early last)
- ``in_first`` comes on a beat after the first (early first)

An early first closes the open packet and opens none, so the beats that follow
it, lacking ``in_first``, are dropped. A beat taken while no packet is open and
without ``in_first`` is dropped and counted in ``DROP_CNT``. A dropped beat is
taken at the port and produces no egress beat. Every beat of a packet, including
the packets in error, goes out with its masked chunks and residual. The beat
counter never wraps, so no packet has more than 16 beats.

A core reset closes no packet. Beats of a packet cut by a core reset are lost in
the pipeline, and the replication engine discards the open packet when the next
``eg_first`` arrives.

Egress link
-----------

A beat goes out in a cycle with ``eg_valid`` and ``eg_ready`` both high.
``eg_valid`` does not depend on ``eg_ready``, and the beat's signals hold while
``eg_valid`` is high and ``eg_ready`` is low. Egress beats keep the order of the
ingress beats that they come from. ``eg_copy``, ``eg_local`` and ``eg_err`` are
zero on every beat without ``eg_last``, and ``eg_first``, ``eg_last``,
``eg_copy``, ``eg_local`` and ``eg_err`` are zero while ``eg_valid`` is low.

A last beat taken at the ingress port in cycle t goes out with ``eg_last`` in
cycle t+6 when ``eg_ready`` is high in cycle t and in every later cycle until
then. This latency is fixed at 6 cycles at any ``LANES``.

Register port
-------------

The register port runs on ``reg_clk``. The requester raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them until the cycle in which
``cfg_ack`` is high, inclusive. ``cfg_ack`` is high for one cycle. In that cycle
``cfg_rdata`` carries the read data of a read, and it is zero in every other
cycle. A new access starts in any later cycle in which ``cfg_req`` is high, so the
requester lowers ``cfg_req`` after the acknowledge unless it starts another
access. There is no fixed latency. A register reset ends the access in progress
without an acknowledge. After it the requester may lower ``cfg_req``, or keep it
high, which starts the access again once the command channel is idle.

Addresses are byte addresses of 32-bit registers, and ``cfg_addr[1:0]`` is
ignored. A read of an address that is not in the map returns zero, and a write to
one has no effect. Both are acknowledged.

Accesses to the core registers (``cfg_addr[15:8]`` from 2 to 5, including the
unmapped addresses there) pass to the core domain through one command channel, a four-phase handshake with its payload held
stable by its owner. They are not acknowledged while the core is in reset, and
complete after it leaves reset. Every access, local or not, waits until that
handshake is idle before it starts.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - reg
     - 0xBFE0_0rxx
     - bits 7:0 are ``LANES``, bits 15:8 the revision r (below)
   * - 0x0100 + 4i, i = 0 to 7
     - ``STAGE0`` to ``STAGE7``
     - RW
     - reg
     - none
     - table word staging, ``STAGEi`` holds bits 32i+31 to 32i
   * - 0x0200
     - ``TBL_CMD``
     - RW
     - core
     - 0
     - a write starts a table command, a read returns the last command's fields
   * - 0x0300 + 4i, i = 0 to 7
     - ``RDBK0`` to ``RDBK7``
     - RO
     - core
     - none
     - word of the last table read, ``RDBKi`` holds bits 32i+31 to 32i
   * - 0x0400 + 4t, t = 0 to 15
     - ``TBL_CFG0`` to ``TBL_CFG15``
     - RW
     - core
     - 0
     - length code and local position of table t
   * - 0x0440
     - ``LANE_DIS``
     - RW
     - core
     - 0
     - lane disable and local-delivery disable (below)
   * - 0x0500
     - ``DROP_CNT``
     - RO, write clears
     - core
     - 0
     - beats dropped outside a packet
   * - 0x0504
     - ``FRAME_ERR_CNT``
     - RO, write clears
     - core
     - 0
     - packets closed by missing last, early last or early first
   * - 0x0508
     - ``LEN_ERR_CNT``
     - RO, write clears
     - core
     - 0
     - packets with an unused or mismatched length code

``TBL_CMD`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - chunk
     - chunk c of the table word
   * - 7:4
     - table
     - table t
   * - 11:8
     - lane
     - lane l, a command with l >= ``LANES`` completes with no effect and takes no
       ingress cycle
   * - 16
     - read
     - 1 reads the word into ``RDBK0`` to ``RDBK7``, 0 writes ``STAGE0`` to
       ``STAGE7`` into it

Other bits of ``TBL_CMD`` are ignored and read as zero. A read of ``TBL_CMD``
returns the fields of the last ``TBL_CMD`` write that reached the core since its
reset, including one that a register reset then dropped before it was issued.

``TBL_CFG`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - length
     - BSL code of the table, 0 after reset, so that every packet on an
       unconfigured table is a length error
   * - 28:16
     - local
     - local position p from 1 to 4,096, meaning bitstring bit p-1 (BFR-id p of
       the table's set), or 0 for no local bit, so that ``eg_local`` stays low

Other bits read as zero. A position beyond the table's bitstring length never
matches, because those bits are zero.

``LANE_DIS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``LANES``-1:0
     - lane disable
     - bit l set disables lane l: the copy bit l of every packet that takes it
       is 0
   * - 31
     - ``LOCAL_DIS``
     - set disables local delivery: ``eg_local`` of every packet that takes it
       is low (revision 2)

Bits ``LANES`` to 30 read as zero and ignore writes. Both fields reset to 0 on
a core reset and are written together by one write, so software that changes
one field writes the other with its current value. A packet takes both fields
as they stand when its first beat is taken, in the same cycle as its table's
``TBL_CFG``, so it never sees one field of a write without the other.

What a revision reads and does at 0x0440:

.. list-table::
   :header-rows: 1

   * - revision (``ID`` bits 15:8)
     - releases
     - bits ``LANES``-1:0
     - bit 31
   * - 0
     - 1.0
     - not in the map: reads 0, a write has no effect, every lane enabled
     - reads 0, a write has no effect, local delivery enabled
   * - 1
     - 1.1 to 1.4
     - lane disable
     - reads 0, a write has no effect, local delivery enabled
   * - 2
     - 1.5
     - lane disable
     - ``LOCAL_DIS``
   * - 3
     - 1.6
     - lane disable
     - ``LOCAL_DIS``

The counters are 16 bits wide and stop at 0xFFFF. A write of any value clears a
counter. An event is counted in the core cycle that follows the one in which its
beat is taken at the ingress port, whatever the backpressure. ``DROP_CNT``
counts the dropped beat, ``FRAME_ERR_CNT`` the closing beat and ``LEN_ERR_CNT``
the opening beat.
Whether an event taken at the ingress port between ``cfg_req`` and ``cfg_ack`` of
the clearing write is counted is free. A packet can count as both a length error
and a framing error.

Revisions 0 to 2 count an event when its beat leaves E1, which under
backpressure can be long after the beat was taken. In those revisions a clear
made while a stall holds the event's beat in E1 leaves that event counted, so
each counter can read 1 after a clear that met no event between ``cfg_req`` and
``cfg_ack``.

Table commands
~~~~~~~~~~~~~~

A table word is written by loading ``STAGE0`` to ``STAGE7`` and then writing
``TBL_CMD`` with the read bit low. It is read by writing ``TBL_CMD`` with the read
bit high and then reading ``RDBK0`` to ``RDBK7``. The write of ``TBL_CMD`` is
acknowledged when the command is complete: the table word written, or the word
read into ``RDBK0`` to ``RDBK7``.

A table command takes one ingress cycle, in which ``in_ready`` is low, and passes
down the pipeline in that slot. Ingress beats taken before that cycle see the
table as it was before the command, and beats taken after it see the new word. A
packet whose beats straddle a table write can therefore be looked up partly in the
old and partly in the new word. A table read returns the word as it stands after
every command acknowledged before it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write against lookups of the same word
     - ordered by the command's ingress cycle, as above
   * - table read against traffic
     - the read takes its own ingress cycle and does not change any beat
   * - ``TBL_CFG`` write against a packet
     - a packet whose first beat is taken before ``cfg_req`` rises uses the old
       value, one whose first beat is taken after ``cfg_ack`` uses the new value,
       and the order is free for a first beat in between
   * - ``LANE_DIS`` write against a packet
     - as for ``TBL_CFG``: a packet whose first beat is taken before ``cfg_req``
       rises uses the old value for all its copy bits, one whose first beat is
       taken after ``cfg_ack`` uses the new value, and the order is free for a
       first beat in between. The value is sampled once a packet and holds
       through backpressure. A core reset clears ``LANE_DIS`` even after the
       acknowledge of a write, so software writes it again after every core
       reset
   * - ``LOCAL_DIS`` write against a packet
     - as for ``LANE_DIS``, with the packet's ``eg_local`` in place of its copy
       bits. A packet that takes ``LOCAL_DIS`` set goes out with ``eg_local``
       low on its last beat, however late that beat is taken, and one that
       takes it clear keeps its local flag even if ``LOCAL_DIS`` is set
       before its last beat
   * - ``LANE_DIS`` write against ``TBL_CFG`` or table writes
     - each is a separate access, ordered by its acknowledge. A packet takes
       ``TBL_CFG`` and both fields of 0x0440 on its first beat, and its table
       words beat by beat as given under Table commands
   * - counter clear against an event
     - an event taken after ``cfg_ack`` of the clear is counted, one taken
       before ``cfg_req`` is cleared, and the order is free in between
   * - core-bound access while the core is in reset
     - held, and completed after the core leaves reset
   * - core reset while a core-bound access is in progress
     - the access is acknowledged once. It is either acknowledged with its result
       from before the reset, or carried out again after the reset, and which of
       the two is free. A write whose ``cfg_ack`` rises more than 3 ``core_clk``
       cycles after ``core_rst_n`` rises is carried out again after the reset,
       and one whose ``cfg_ack`` rises before ``core_rst_n`` rises is not, so a
       register that the reset clears stays cleared. In between, either can
       happen
   * - register reset while a core-bound access is in progress
     - the access is not acknowledged. The core drops it if it has not issued it,
       and completes an issued one without acknowledging it. A new access waits
       until the core has finished
   * - register access while a table command waits for egress backpressure
     - no other access starts until the command completes

Resets
------

Both resets are asynchronous inputs. Each is synchronized into its own domain by
two register stages and then used synchronously, so that a reset takes effect 2 to
3 cycles of its clock after the pin falls and ends 2 to 3 cycles after the pin
rises. The rules below count from the synchronized reset. With ``scan_mode`` high
both synchronized resets are held inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - pipeline, open packet, skid buffer, ``TBL_CMD``, ``TBL_CFG``, ``LANE_DIS``
       with ``LOCAL_DIS``, counters, the core side of the command channel
     - table words, ``RDBK0`` to ``RDBK7``
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - register port, the register side of the command channel
     - ``STAGE0`` to ``STAGE7``, ``LANE_DIS`` with ``LOCAL_DIS``, table words

The minimum length is the synchronizer's two cycles and one cycle of synchronized
reset, rounded up by one for the sampling uncertainty. One cycle of synchronized
reset clears every register that has a reset value, because the reset is also
applied to every clock-gate enable. Both resets may be asserted together or in
any order. Either clock must run during its reset.

At power-up the register side holds an unknown state until its reset has acted,
and the core would take an unknown request from it. The register reset must
therefore take effect before the core reset ends. Both pins are asserted
together from power-up, ``reg_rst_n`` is held for at least 4 ``reg_clk`` cycles,
and ``core_rst_n`` is released no earlier than ``reg_rst_n``. After power-up
either reset may be used alone.

No port takes a transfer while the logic behind it is in reset. During a core
reset ``in_ready`` and ``eg_valid`` are low, and core-bound register accesses are
not acknowledged, except that an acknowledge that the core raised before the
reset took effect can still reach ``cfg_ack`` in the next 3 ``reg_clk`` cycles,
with its result from before the reset. During a register reset ``cfg_ack`` and
``cfg_rdata`` are low. After a core reset ``in_ready`` rises within 2 cycles of the end of the
synchronized reset. The core carries out no read and raises no acknowledge in
the first 63 cycles after its synchronized reset ends, so that an acknowledge
from before the reset has been taken by the register side before the core can
change its read data. This relies on ``reg_clk`` running at its stated 10 ns,
and a longer ``core_clk`` period only lengthens that wait. After a register
reset the first access starts as soon as the command channel is idle.
