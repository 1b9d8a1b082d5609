Verification
============

The block is verified at its ports by the self-checking testbench ``bfe_tb``
(``tb/bfe_tb.sv``), written from the interface document alone. It checks every transfer on the ingress link, the egress link
and the register port, and every port value during both resets. Expected results
come from two sources that were written independently of each other. A scoreboard
inside the testbench applies the interface rules to each beat taken at the ingress
port and to each register access. The Python reference model
``model/bfe_model.py`` gives directed vectors, which the testbench reads from
``tests/cases/``. In a directed run each egress beat is compared with both, and the
run also fails when the two disagree.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (0.909 ns when absent) and
``reg_clk`` at 10 ns, with a phase chosen so that no edge of one clock ever falls
in the time step of an edge of the other. Inputs change at the falling edge of
their clock and outputs are sampled at the rising edge. The reset pins move at a
point inside the cycle, away from both clocks. The instance ``dut`` keeps
``LANES`` at its default of 10, and the testbench reads the ``ID`` register to
confirm it.

The drivers keep to the protocol of the neighbors. An offered ingress beat is
held until it is taken, and the idle ingress fields carry random values. A
register access holds ``cfg_req`` and its fields until ``cfg_ack``, and a following
access may start in the next cycle. ``eg_ready`` is held high, driven by a random
process with bursts of chosen length, or set cycle by cycle by a test.

Table words are undefined until written, so every run writes each word that a
nonzero beat looks up before the beat is offered. The staging registers are
written only where they differ from the word to be loaded.

The scoreboard keeps the table words, ``TBL_CFG``, ``TBL_CMD``, the readback word,
the staging word and the counters as the interface defines them. Where the
interface leaves an outcome open, it keeps every allowed value and accepts any of
them, and a later read narrows the set.

.. list-table::
   :header-rows: 1

   * - item
     - rule applied
   * - table write against beats
     - the write takes effect in the ingress cycle in which ``in_ready`` is low for
       the command, found while ``eg_ready`` has been high for four cycles
   * - ``TBL_CFG`` write against a packet
     - a first beat between the rise of ``cfg_req`` and ``cfg_ack`` may see either
       value
   * - counters
     - a read returns a value between the count 12 core cycles before the request
       and the count at the acknowledge
   * - access cut by a register reset
     - the old and the new value both stand until the next read of that item
   * - core reset during a core-bound access
     - a ``TBL_CFG`` write may also leave 0, a table write leaves the new word

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - applied
   * - egress beat
     - ``eg_data`` of each lane, ``eg_resid``, ``eg_first``, ``eg_last``,
       ``eg_copy``, ``eg_local`` and ``eg_err`` of every beat taken
   * - order and count
     - no egress beat without an ingress beat, none missing at the end of a run
   * - egress hold
     - ``eg_valid`` and every egress signal hold while ``eg_ready`` is low
   * - flags on other beats
     - ``eg_copy``, ``eg_local`` and ``eg_err`` are zero without ``eg_last``
   * - latency
     - a last beat taken in cycle t leaves in cycle t+6 when ``eg_ready`` has been
       high since cycle t
   * - ``in_ready``
     - high in every cycle with ``eg_ready`` high for four cycles, except one
       cycle for each table command, and exactly one such cycle for a command
       made with ``eg_ready`` high throughout, none for a command for a lane
       beyond ``LANES``
   * - outputs between edges
     - no control output of either domain changes between edges of its clock,
       which also rules out a path from ``in_valid`` to ``in_ready`` or from
       ``eg_ready`` to ``eg_valid``
   * - values in reset
     - ``in_ready``, ``eg_valid``, ``eg_first``, ``eg_last``, ``eg_copy``,
       ``eg_local`` and ``eg_err`` are zero from the fourth ``core_clk`` edge after
       the pin falls to the second edge after it rises, and ``cfg_ack`` and
       ``cfg_rdata`` likewise on ``reg_clk``
   * - end of a core reset
     - ``in_ready`` is high at least once in edges 3 to 6 after the pin rises
   * - register port
     - ``cfg_ack`` only with ``cfg_req``, never two cycles in a row, ``cfg_rdata``
       zero outside the acknowledge of a read, every read value as expected,
       unmapped addresses read zero
   * - core-bound access in a core reset
     - an access started while the core is held in reset is not acknowledged
       before the pin rises
   * - unknown values
     - ``in_ready``, ``eg_valid`` and ``cfg_ack`` are never unknown after reset,
       and an unknown bit in any compared output fails the compare
   * - watchdog
     - a run still going after 4 ms of simulated time fails, as does an access
       without acknowledge for 4,000 ``reg_clk`` cycles or a beat not taken in
       20,000 ``core_clk`` cycles

No output is judged before its reset has acted, so that the testbench runs the
same way on a netlist that starts from a random or all-ones state. At start-up the
core reset is held until the register reset has acted, because a register side
that was never reset may present a request to the core.

A failed check prints ``BENCH FAIL`` with the reason, the core cycle and the
time. A run stops after 20 failures. A passing run ends with ``BENCH PASS``, and a
failing one ends with ``$error``.

Macro model
~~~~~~~~~~~

``tb/models/fakeram7_256x256.sv`` replaces the kit's model of the macro in every
simulation of the testbench, with the same ports. A write replaces the word, and
the read data is registered at the clock edge, as the old word during a write.
Words are unknown until written, and the output is unknown after any edge with
``ce_in`` low. An unknown ``we_in`` or address in a write makes the whole array
unknown. In a two-state simulator every unwritten word starts as pseudo-random
data of its own and a read after a ``ce_in``-low edge returns fresh pseudo-random
data, so that a stall that lets ``ce_in`` fall still corrupts visible beats.

Reference model
---------------

``model/bfe_model.py`` models the block at transaction level: beats in, egress
beats out, the table, staging, readback, configuration and counter state, and the
register map. Table commands act where they are called, so the caller orders them
against beats. A lookup of a word that was never written raises an exception.
``model/test_bfe_model.py`` holds the worked cases of the interface document.

.. list-table::
   :header-rows: 1

   * - test
     - case
   * - ``test_length_codes``
     - every length code, chunk order and masking
   * - ``test_single_bit_low_end``, ``test_single_bit_high_end``
     - BFR-id 1 and the highest BFR-id of each length
   * - ``test_bfr_id_1_in_512_bit_packet``
     - DR-4, BFR-id 1 hits lane 0 in chunk 0 and not as BFR-id 257
   * - ``test_short_codes_ignore_upper_bits``
     - codes 1 and 2 take the upper bits as zero
   * - ``test_missing_last``, ``test_early_last_on_beat_3_of_16``,
       ``test_early_first_closes_and_opens_none``,
       ``test_beats_without_first_are_dropped``, ``test_unused_and_mismatched_codes``
     - framing and length errors
   * - ``test_local_position_zero_and_4096`` and three more
     - local position 0 and 4,096, the local bit in the residual, sampling on the
       first beat
   * - ``test_counter_saturation_and_clear``
     - counters stop at 0xFFFF, a write clears
   * - ``test_rewrite_clears_bits``, ``test_write_between_beats_of_a_packet``
     - DR-1, plain overwrite, and a packet looked up partly in the new word
   * - ``test_registers``, ``test_readback_and_lane_beyond_lanes``,
       ``test_core_reset_keeps_words_and_readback``
     - register map, readback, resets

The tests run with ``python3 -m pytest model``.

Directed vectors
~~~~~~~~~~~~~~~~

``model/gen_cases.py`` drives the model through directed cases and writes the
files in ``tests/cases/``, which are committed with it. It runs from the project
root with ``python3 model/gen_cases.py``. Each line of a file is one record of 288
bits in hex, a 32-bit header whose bits 31:28 give the operation and a 256-bit data
field. The first line is a comment that names the generator, and the first record
gives the number of records.

.. list-table::
   :header-rows: 1

   * - operation
     - record
     - header fields
     - data
   * - 0xF
     - start
     - 15:0 number of records
     -
   * - 0x1
     - table write
     - 11:8 lane, 7:4 table, 3:0 chunk
     - word
   * - 0x2
     - register write
     - 15:0 address, 16 made in the background
     - 31:0 value
   * - 0x3
     - register read, after every beat has left
     - 15:0 address
     - 31:0 expected value
   * - 0x4
     - ingress beat
     - 0 first, 1 last, 7:4 length code, 11:8 table, 23:16 idle cycles before it
     - ``in_data``
   * - 0x5
     - expected egress beat
     - 0 first, 1 last, 2 err, 3 local, 27:12 copy vector
     - ``eg_resid``
   * - 0x6
     - lane data of the beat above, zero for lanes not given
     - 3:0 lane
     - lane chunk
   * - 0x7
     - table readback
     - 11:8 lane, 7:4 table, 3:0 chunk
     - expected word
   * - 0x8
     - beats without ``in_first``
     - 23:0 count
     -
   * - 0x9
     - idle cycles
     - 15:0 count
     -
   * - 0xA
     - wait until every beat has left
     -
     -
   * - 0xB
     - single-beat packets without data, each with the same egress beat
     - 3:0 length code, 7:4 table
     - 31:0 count, 47:32 flags as in 0x5
   * - 0x0
     - end
     -
     -

Runs
----

The testbench takes ``+test=NAME`` and, for the random runs, ``+seed=N``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - case
   * - ``+test=lengths``
     - every length code back to back, BFR-id 1 and the highest BFR-id of each
       length, single bits at the chunk boundaries, random and all-ones
       bitstrings, noise above codes 1 and 2, packets with idle gaps
     - DR-4, Bitstring and tables
   * - ``+test=framing``
     - missing last, too many beats, early last on beat 3 of a 16-beat packet with
       the local bit set, early first with and without last, beats without first,
       unused and mismatched codes, an unconfigured table, counters, all three
       counters driven to 0xFFFF and cleared
     - DR-7, Framing
   * - ``+test=regs``
     - ``ID``, unmapped addresses, every bit of the read-write registers, byte
       address bits 1:0, local positions 0, 1, 256, 257, 4,096 and 8,191 with
       the top bit set, positions beyond a short bitstring, a ``TBL_CFG`` write in
       the middle of a 16-beat packet
     - Register map, Requests that meet
   * - ``+test=rewrite``
     - rewrites that clear bits, readback after each, commands for lanes 10, 13
       and 15, a 16-beat packet that straddles table writes, rewrites and
       readbacks of words in use by running traffic, then a write and a read for
       each of lanes 10 to 15 against back-to-back beats, with ``in_ready``
       watched from ``cfg_req`` to ``cfg_ack`` and the words read back from every
       lane
     - DR-1, Table commands
   * - ``+test=stall``
     - bubbles of 1 to 3 cycles against stalls of 1, 2, 3 and 6 cycles at 8 offsets,
       ``eg_ready`` low for one cycle at each of 24 places in a burst followed by
       idle cycles, periodic backpressure, a 60-cycle stall, readbacks whose slot
       is held by stalls of 1 and 4 cycles at 7 offsets
     - DR-2, DR-3, R-4, Egress link
   * - ``+test=core_reset``
     - a 4-cycle core reset after 1 to 3 beats of a packet, with and without
       backpressure, and the next packet offered from the first cycle after it,
       then a core reset in each of 90 core cycles of a readback, and at 30
       offsets of a table write and a ``TBL_CFG`` write, a core-bound and a local
       access during a long core reset, resets in traffic under backpressure
     - DR-5, DR-6, Resets
   * - ``+test=reg_reset``
     - a 4-cycle register reset in each of 72 core cycles of a table write held
       by backpressure, with an access at once after it, a read held in the
       pipeline and cut by a register reset followed at once by a table write, at
       16 offsets, both resets together at 15 offsets of a write, register resets
       in traffic with an access in the first cycle after them, staging kept and
       a ``TBL_CFG`` write cut
     - DR-6, R-1, Resets
   * - ``+test=resets +seed=1``
     - start from both resets at their minimum length, then 30 resets at random
       times in traffic and register accesses, the core alone, the register side
       alone, both together and both overlapping, each at its minimum length or
       one cycle more, and both pins low with ``scan_mode`` high
     - Resets
   * - ``+test=random +seed=1`` to ``+seed=3``
     - random packets with 15% framing and length faults, idle gaps, random
       ``eg_ready`` bursts, table writes, readbacks, ``TBL_CFG`` writes and
       counter reads during traffic
     - Framing, Table commands, Requests that meet
   * - ``+test=workload``
     - 6,400 beats of valid packets on four tables with no gaps, no backpressure
       and no table access, which also gives the activity for power
     - Ingress link, latency and rate

Figures
~~~~~~~

``FIGURE chunk_rate_pct`` is printed by the workload run. The window opens after
the first 40 packets and closes when 6,400 beats have been taken. Over the window
the ingress and egress transfers are counted at the same clock edges, and the
figure is the lower count as a percentage of the cycles in the window, rounded
down.

``FIGURE copy_latency_cycles`` is printed by every run that has a packet without
backpressure. It is the largest number of core cycles from the edge at which a
last beat is taken at ingress to the edge at which its ``eg_last`` beat is taken
at egress, over the packets for which ``eg_ready`` was high in every one of those
cycles. Each such packet is also checked against the 6 cycles of the interface.

Running the testbench
---------------------

``tb/bench.f`` lists the testbench files, to be given after the RTL. In the sign-off
configuration the testbench entry has the top ``bfe_tb``, the files of
``tb/bench.f``, the data folder ``tests/cases``, the runs of the table above and
30 seconds. The runs read ``tests/cases/`` relative to the project root. In
Verilator the testbench is built with ``--binary --timing`` and the kit's cell
models for the clock-gate cells of the RTL. The optional ``+trace`` prints every
register access and reset edge.

Results
~~~~~~~

The twelve runs were made at 10 lanes on the RTL of commit e83f85c, in
Verilator by the sign-off command's bench check with ``+period_ns=0.909`` (about
10 seconds of simulation for all twelve, the build aside), and in the
four-state simulator. All twelve end with ``BENCH PASS`` in both. The core
cycles below are those of the Verilator runs.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
   * - ``+test=workload``
     - 59,732
   * - ``+test=lengths``
     - 83,852
   * - ``+test=framing``
     - 188,995
   * - ``+test=regs``
     - 52,962
   * - ``+test=rewrite``
     - 131,271
   * - ``+test=stall``
     - 41,867
   * - ``+test=core_reset``
     - 123,996
   * - ``+test=reg_reset``
     - 132,776
   * - ``+test=resets +seed=1``
     - 67,367
   * - ``+test=random +seed=1``
     - 68,765
   * - ``+test=random +seed=2``
     - 73,007
   * - ``+test=random +seed=3``
     - 72,315

The runs ``resets``, ``random``, ``core_reset``, ``reg_reset``, ``stall`` and
``rewrite`` were also made with seeds 2 to 25 in Verilator, and all passed,
``rewrite`` again on commit e83f85c.

The workload run gives ``chunk_rate_pct`` 100, and every run gives
``copy_latency_cycles`` 6.

The testbench was also run on copies of the RTL with single faults put in on
purpose, at 12 lanes before ``LANES`` was set to 10. It failed on each of the
faults of the design review: a macro model that
ORs writes (``rewrite`` and others), ``ce_in`` taken from E2 during a stall
(``stall``), a readback slot with ``ce_in`` low in a stall (``stall`` only), E6
loaded on ``advance`` (``stall`` and the random runs), chunks read in the wrong
order (all runs), ``in_ready`` without its ready register (all runs), no close at
the expected last beat (``framing`` and others), and the local position sampled on
every beat (``regs``). Of 140 single-operator changes drawn at random from the
RTL, 135 were caught in the four-state simulator. The five that were not are
reset values of pipeline valid bits and of the responder's abort flag, which the
next cycle overwrites.

At 10 lanes, a copy of the RTL that issues a command for a lane beyond ``LANES``
into the pipeline fails ``rewrite`` in Verilator. Its directed cases report the
command's ingress cycle and a readback of zero until the run stops at 20
failures. Run with the directed cases left out, the part against back-to-back
beats reports ``in_ready`` low in one of the 49 cycles of the write to lane 10,
and in one cycle of each later command.

Mutants and coverage
--------------------

CI runs the sign-off command's lock, design, bench, mutants and coverage checks
on the RTL. In the sign-off run of those five checks on commit e83f85c, all
passed at 10 lanes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coverage, lines
     - 281 of 281 (100%, at least 90% needed)
   * - coverage, branches
     - 102 of 102 (100%, at least 90% needed)
   * - mutants, all modules
     - 29 of 30 caught (at least 85% needed), after 9 were set aside and
       redrawn by the sign-off command's rule for idle macro pins, unused
       reads, word order and scan mode
   * - mutants, control logic
     - 20 of 20 caught (at least 70% needed)

The survivor is ``e1_valid || e1_write`` stuck at 1 in the enable of the E2
data clock gate of pair 3. The E2 data bank then loads in every cycle with
``advance`` high, bubbles included, against the rule for that bank in the
microarchitecture document (Clock gates). Its address and data reach the macro
only with ``ce_in`` low, so no port shows the change.

An assertion inside the testbench that every pair's E2 data bank keeps its
value needs the bank's hierarchical names. With it, the sign-off command's
design check fails (``bench/inside: 8 places where the bench reaches inside the
design``), and its mutant check cannot build the testbench on the mutated
netlist, where the pairs are flattened (``Can't find definition of 'g_pair'``).
The rule is therefore checked outside the sign-off command, and the survivor
stays one for that command.

``make e2-hold`` (in CI and in ``make signoff``) runs the testbench on the RTL
in the four-state simulator with ``tests/e2_hold/bfe_e2_hold_check.sv`` bound
into every ``bfe_pair``. The check asserts, on every core clock edge outside
reset without a beat, table write or table read moving from E1 under
``advance``, that the pair's E2 address, chunk and first bit are unchanged at
the next edge, and it counts those cycles. The runs ``framing``, ``stall``,
``core_reset`` and ``workload`` pass with 5 pairs checked each (122,925 such
cycles a pair in ``framing``). The run fails when a run fails, when any pair
reports no cycle, or on any change. With the survivor planted
(``tests/faults/e2_data_gate.patch``, a ``[[fault]]`` of the sign-off
configuration), ``framing`` reports 327,840 changes and ``stall`` 5.

Checks of the netlists
----------------------

Three checks of the project's own run on netlists. The results below come from
the placement at 10 lanes (run ``place-10-lanes``), and all three passed again on
the routed netlist of run ``route-held-sync``, with the same chain lengths.

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
     - result
   * - equivalence of the placed netlist
     - the netlist after scan insertion and placement repair equals the RTL in
       functional mode
     - equivalent, with the 10 macros compared at their pins
   * - scan shift
     - a pattern shifted through every chain at 10 ns leaves ``scan_out`` after
       exactly the chain's length, with the chain's inversions, and every change
       of ``scan_en`` and ``scan_mode`` lies between rising clock edges at least
       9,999 ps apart
     - all 8 chains pass (7 of 2,281 to 2,285 registers on ``core_clk``, one of
       331 on ``reg_clk``), and the 3 enable changes each lie between rising
       edges 10 ns apart
   * - four-state reset
     - no control output is unknown after both resets, released in the power-up
       order of the interface
     - passes on the RTL and on the synthesized netlist

Each was seen to fail once on a planted fault: a gate of the placed netlist
changed from AND to OR (not equivalent), two scan inputs swapped (chain length
and bits wrong), and ``cfg_ack`` without its reset (unknown after reset).

The scan shift simulation starts with both test enables low, raises
``scan_mode`` and then ``scan_en`` at falling edges before the chains are
loaded, and lowers ``scan_en`` once after the unload. The layout constraints
give both enables a multicycle of 11 ``core_clk`` periods, so the simulation
fails when the rising edges before and after a change are less than 9,999 ps
apart, when a change falls on a rising edge, and when it has not checked
exactly three changes. This check was added after the results above and
passes with ``make scan-check`` on the placed netlist of the current build,
and in the same simulation on the routed netlist. With the plusarg
``+enable_at_speed``, which the normal run does not give, the rising edge after
the fall of ``scan_en`` comes one core period later, as in an at-speed capture.
The placed netlist then fails with the change between rising edges 5,909 ps
apart. The check holds the simulation's own stimulus to the rule. It does not
show that the chip's test controller keeps to it. With
the core reset released before the register reset had acted, the four-state run
on the synthesized netlist found ``in_ready`` unknown for 26 cycles, because the
core read an unknown request from the register side. The interface now states
the power-up order that avoids it.

Not covered
-----------

- Timing, including the ``eg_ready`` paths of DR-9, and the floorplan of DR-8.
- Scan shift, which has a simulation of its own, and ``scan_out``.
- ``LANES`` other than 10, since the testbench does not override parameters.
- The exact cycle of a counter clear against an event in the same core cycle.
  Counter reads are checked against a range.
- The order of a ``TBL_CFG`` write against a packet whose first beat falls between
  ``cfg_req`` and ``cfg_ack``, where either value is accepted.
- The order of a table write against beats when ``eg_ready`` was low during the
  command. Such writes are checked by readback and by later traffic only.
- A core reset that ends before the register reset has acted at power-up, which
  the interface rules out. The testbench holds the core reset until the register
  reset has acted.
- The rule that a pair's E2 data bank keeps its value in a cycle with no slot
  entering E2, within the sign-off command's runs. ``make e2-hold`` checks it on
  four runs of the testbench (see Mutants and coverage).

Release 1.1
-----------

The lane-disable change is verified on the patched copy of the sources
(``make eco-src``), whose model, vectors and testbench take the change with the
RTL. The scoreboard keeps ``LANE_DIS`` as it keeps ``TBL_CFG``: a packet may use
every value that can stand at its first beat, a core reset leaves 0 or the value
of a write in flight, and a write cut by a register reset leaves both values
until the next read. The copy check clears the disabled lanes' bits, and the
checks of data, residual, local flag and error flag are those of release 1.0.
The patched testbench finds its vectors beside its own source, so that the copy
reads its own ``tests/cases``, and fails on a missing file.

The run ``lane_disable`` (about 130,000 core cycles) covers:

- the vectors ``lane_disable.hex`` of the model (disable patterns from none to
  all, writes with bits at and above ``LANES``, each lane alone and all but one,
  single and multi-beat packets, local and length-error packets, a write inside
  a packet), each egress beat compared with the model and the scoreboard
- a ``LANE_DIS`` write against first beats taken in every core cycle from 16
  before ``cfg_req`` to 12 after ``cfg_ack``, for one-beat packets, four-beat
  packets and four-beat packets under random backpressure, failing if no packet
  falls before, between or after
- the last beat of an eight-beat packet on the old value ahead of a packet on
  the new one, with ``eg_ready`` low at 16 offsets and three lengths
- core resets at 15 offsets of a write, and 22 core resets in traffic with a
  ``LANE_DIS`` access starting 0 to 11 cycles after the reset pin rises
- register resets with an access 0 to 3 cycles after them, writes cut by a
  register reset, and both resets together

The random runs add about six ``LANE_DIS`` writes each, and ``resets`` adds
writes and reads inside its resets. ``ID`` is expected with revision 1.

The sign-off bench takes at most 12 runs, so the ECO's list has ``lane_disable``
in place of ``random`` with seed 3, which runs in the ECO configuration as an
extra bench. In ``make eco-bench``, all 12 runs pass, coverage is 293 of 293
lines and 105 of 105 branches, and 29 of 30 mutants are killed; the survivor is
release 1.0's E2 data-gate enable. Draws with mutant seeds 2 to 4 found no
survivor in the new RTL. Ten faults planted in scratch copies of the patched RTL
(the disable ignored on the E6 or the skid path, the value taken on every beat
or from E3, the delay line loading in a stall, E5 loading every cycle, no core
reset of the register, a read of 0x0440 returning 0, revision 0 and a decode
that aliases 0x0444) each failed ``lane_disable``. Loading the delay line on
bubbles changed no output and passed every run.

Not covered in release 1.1:

- The point at which packets between ``cfg_req`` and ``cfg_ack`` change over.
  Each such packet may use either value, and the interface does not require a
  single point.
- The core's wait of 63 cycles after its reset, which cannot be seen at the
  ports. A mutant that shortens it survives in other draws.
- Survivors of other mutant draws in release 1.0 logic (stage valid resets,
  idle macro pins, a command issued after its request was cut).

Release 1.2
-----------

``bfe12`` is verified from the same sources as release 1.1: the copy in
``build/bfe12/src`` takes the lane-disable patch, 12 lanes and the top's name,
and the model's generator writes its vectors again at 12 lanes. The testbench
reads ``LANES`` from its own parameter, so its checks, scoreboard and random
traffic follow the lane count. Its runs are those of release 1.1, with
``lane_disable`` in place of ``random`` with seed 3.

In the generated vectors of the copy (counted once from the expected closing
beats of the five files), 278 packets close, each of the 12 lanes has its copy
bit set in 81 to 110 of them and clear in 168 to 197, and 29 close with all 12
bits set. ``lane_disable.hex`` disables each lane alone, lane 11 among them, and
all lanes but each one. The run ``workload`` measures the latency of 6 cycles
and the rate of one chunk a cycle at 12 lanes.

In the sign-off run ``signoff-bfe12``, all 12 runs pass on the RTL and on the
synthesized and routed netlists from four start states, coverage is 293 of 293
lines and 105 of 105 branches, and 30 of 30 mutants are killed (20 of 20 of the
control logic); this draw did not include the E2 data-gate enable that survives
at 10 lanes. ``make bfe12-e2-hold`` checks the six pairs' E2 banks in four
runs, and the scan shift and four-state checks run on the netlists of
``bfe12``.

Not covered in release 1.2 beyond release 1.1: nothing specific to 12 lanes was
found missing; the points listed for release 1.1 stand.

Release 1.3
-----------

``bfe12_1200`` is verified from the sources of ``bfe12``: its copy in
``build/bfe12_1200/src`` is made by the same rule, with the same patch, lane
count and vectors, and differs from the copy of ``bfe12`` only in the top's
name (``make TOP=bfe12_1200 rtl-same``, which fails on any other difference; it
was seen to fail once with one line of ``bfe_ingress.sv`` changed in the
grade's copy). The testbench, the model, its vectors and the lane-disable
patch are locked while the grade is closed.

In the sign-off run ``signoff-bfe12-1200`` all 12 runs pass on the RTL and on
the synthesized and routed netlists from four start states, coverage is 293 of
293 lines and 105 of 105 branches, and 30 of 30 mutants are killed (20 of 20
of the control logic). The testbench drives ``core_clk`` at 840 ps whatever the
level, which the sign-off notes against the grade's 833 ps; the runs are
cycle-based, so latency and rate are counted in cycles as before. CI runs the
grade's bench without mutants and coverage, since its RTL is that of
``bfe12``, whose CI bench runs both.

The drop-in view check compares the grade's abstract and pin table with those
of release 1.2 (Integration notes, Release 1.3). A planted fault, one pin of the
released table moved by one pitch, makes it fail in every whole sign-off run.

Not covered in release 1.3 beyond release 1.2: nothing specific to the grade
was found missing; the points listed for releases 1.1 and 1.2 stand.

Release 1.4
-----------

The grade's copy now applies its own patch after the lane-disable patch: the
revision field comes from eight tie cells in ``bfe_revision`` instead of a
constant. ``make TOP=bfe12_1200 rtl-same`` checks that the copy differs from
that of ``bfe12`` only in the top's name and that patch, by taking the patch
out again and comparing. ``make TOP=bfe12_1200 rtl-equiv`` proves the RTL of
``bfe12`` equal to the grade's synthesized netlist, which ``synth-equiv``
proves equal to the grade's RTL, so the two RTLs are equal in functional mode.
Both run in CI. Each was seen to fail once in a scratch copy of the grade's
sources: ``rtl-same`` with one line of ``bfe_ingress.sv`` changed, and
``rtl-equiv`` (NOT-EQUIVALENT) with the revision set to 3. The testbench, the model, the vectors and the expected ``ID``
value (0xBFE0010C) are unchanged, so every run that reads ``ID`` checks the
field's value through the tie cells.

The spare cells are outside the function. The equivalence of the routed
netlist with the grade's RTL, the scan shift through every chain, the
four-state reset run and the E2 hold check run on the layout with the spares
in it. The spare report (``make TOP=bfe12_1200 check-spares``) checks each
cluster's cells, the tie-off of every input, the open outputs, the revision
ties and the reach; a planted fault of the sign-off configuration takes one
spare input off its tie net, and the report fails on it.

Not covered in release 1.4: no change yet uses a spare, so the procedure for
taking one (Integration notes, Release 1.4) and the ``BFE_SPARE_USED`` path of
the spare report and the floorplan check have not run on a changed layout.


Release 1.5
-----------

The level ``bfe12_1200_eco`` runs the grade's copy of the sources with
``eco/local_disable.patch`` applied (``make bfe12_1200_eco-src``). The patch
changes the RTL, the reference model, its vector generator and tests, and the
testbench. The test changes were written from the Interface document alone.

.. list-table::
   :header-rows: 1

   * - test
     - what it adds for ``LOCAL_DIS`` and revision 2
   * - model tests
     - ``ID`` at every lane count, write and read back of bit 31, a packet with
       the field set against the same packet with it clear (chunks, residual,
       copy vector, error flag and framing equal), every lane disabled, error
       packets, sampling on the first beat, the core reset clearing the field
       and the register reset keeping it
   * - ``regs``
     - ``ID`` reads 0xBFE0020C; 0x0440 with bit 31, bits 12 to 30 and byte
       aliases; packets under bit 31 and under bits 30 and 12, which must not
       disable local delivery
   * - ``local_disable`` (new)
     - a read of 0x0440 after power-up; the vectors of ``local_disable.hex``
       (lane patterns with and without the field on the same traffic, every
       lane disabled, error packets of each kind, writes in the middle of 8-
       and 16-beat packets); the first beat swept over every cycle from before
       ``cfg_req`` to after ``cfg_ack`` of a write that sets or clears the
       field, with 1-, 4- and 16-beat packets and the local bit in a lane, in
       the residual, on the first and on the last beat; last beats held by
       ``eg_ready`` while the value changes; the first access and the first
       packet after a core reset and after a register reset
   * - ``core_reset``, ``reg_reset``
     - the same reset rounds on one table
   * - ``random``, ``resets``, ``lane_disable``
     - the field set at random with the lane bits, and checked per packet

The testbench keeps the per-packet rule of ``LANE_DIS`` for the whole value of
0x0440: a packet takes the value that stood when its first beat was taken,
from the set of values that can stand between ``cfg_req`` and ``cfg_ack`` of a
write, so a packet that shows one field of a write without the other fails.
Every packet's chunks, residual, copy vector and error flag are checked as with
the field clear. ``local_disable`` takes the sign-off bench's place of the
second random seed, which runs as an extra bench of the level.

In the sign-off's bench, coverage and mutant checks of the level (run
``bench-bfe12-1200-eco``), all 16 bench items pass, lines and branches are
covered to 100% by the design's own bench, and every mutant that the command
drew was killed. Before the RTL change existed, every new run failed on the
released RTL (revision 1). Nine wrong variants of the changed RTL were each
failed by ``local_disable``: the field applied at the egress port, applied to
the beat that carries the local bit, sampled on every beat, not cleared by the
core reset, read bit 31 stuck at 0, written from bit 30, placed at bit 12, also
clearing the copy vector, and revision 1.

Not covered in release 1.5: the interface gives no bound between ``cfg_req``
and ``cfg_ack``, so the bench cannot see the cycle in which the field changes
in the core, and a write is checked by the packets whose first beat is taken
before the request and after the acknowledge. The first packet after a core
reset is always a length error, since the reset clears ``TBL_CFG`` too, so the
field is checked on the first packet after ``TBL_CFG`` is written again. With
the field set at random, ``lane_disable`` checks the local flag under lane
disable on fewer packets than in revision 1.

Release 1.6
-----------

The level ``bfe12_1200_lp`` runs the copy of release 1.5 with
``flow/levels/bfe12_1200_lp.patch`` applied (``make bfe12_1200_lp-src``). In
the reference model and its tests the patch changes only the revision, so
``ID`` reads 0xBFE0030C. In the testbench it changes the revision, ends the
run ``stall`` with the counter rounds below and mends the testbench's own
counter window, and the runs of release 1.5 are otherwise unchanged. The
sign-off runs its bench, coverage and mutants on the new RTL, in CI too.

The counter rounds clear each error counter while a stall holds that counter's
event beat in E1. They close the run ``stall``, since the sign-off takes at
most 12 bench runs, and run alone as ``+test=counter_clear``. Traffic of table
3 runs at one beat a cycle, the event beat (a stray beat, a code 5 opening beat
with ``in_last``, a single beat of code 3) is taken in the cycle in which
``eg_ready`` falls, the clear's ``cfg_req`` rises about 24 cycles later and
``cfg_ack`` about 77 cycles after the event, and ``eg_ready`` stays low for 300
cycles. After the drain the counter must read 0. The run also fails unless the
ports show the case as meant: the event beat taken with ``eg_ready`` low after
at least 8 beats in a row, ``cfg_req`` after it, ``cfg_ack`` before
``eg_ready`` rises again, and ``in_ready`` low with no beat taken until after
``cfg_ack``. On the RTL of release 1.5 (the copy with the revision change
alone) ``stall`` and ``counter_clear`` failed for all three counters, each
reading 1, and both pass on the level's RTL. Each counter is cleared once with
a random value and read back before its round. That read follows the clear
within 12 core cycles, where the testbench took the read's lower bound from
counts made before the clear and failed a correct design, so a completed clear
now resets the counter's history.

Not covered by the counter rounds: one timing of the clear, one table and one
form of each event (no missing ``in_last``, no early ``in_first``, no unused
length code); that the beat sat in E1 is read from the ports, not from E1. The
testbench's counter window for every other run still opens 12 core cycles
before ``cfg_req``, so an event in those cycles is accepted as counted or
cleared, which is looser than the rule.

The testbench sees only outputs, so a macro clock gate that never closed
would pass it. The gating check (``make bfe12_1200_lp-gating-check``,
``tests/gating/bfe_gating_check.sv``) binds a checker into every pair and runs
nine of the bench's runs with it: ``workload``, ``stall``, ``regs``,
``rewrite``, ``core_reset``, ``reg_reset``, ``random`` (seed 1),
``lane_disable`` and ``local_disable``. At every edge of ``core_clk`` it forms
the rule of doc/macro_clock_gating.rst from the pair's E2 and E3 state, with
the zero test made on the chunks themselves and not on the carried flags, and
counts the rising edges of each macro's own clock pin and of each lane's E4
clock until the falling edge. It fails when a macro or an E4 register is
clocked in a cycle that the rule skips (idle, zero beat, stall) or not clocked
in one that it needs (nonzero beat, write, readback, reset for E4), and at
the end prints the cycles of each kind for every lane. It passes only when
every run exits 0 with ``BENCH PASS``, no checker error and a count line for
all 12 lanes. The nine runs take about 15 s, four at a time.

It was seen to fail on four bad designs, each in a copy of the project:

.. list-table::
   :header-rows: 1

   * - bad design
     - what the check printed
     - the testbench
   * - macro clock enable tied to 1 (planted fault ``macro_clock_free``)
     - macro clocked in an idle cycle, in all nine runs
     - passes
   * - readback term dropped from the enable
     - macro not clocked in a readback cycle, in seven runs
     - fails in the same runs
   * - E4 loading on every beat, zero beats included
     - E4 clocked in a zero beat cycle, in all nine runs
     - passes
   * - macro clock pin on the free clock
     - macro clocked in an idle cycle
     - not run

In the workload run each lane sees 76,674 cycles: 4,805 nonzero beats and 23
table writes clock the macro (4,828 edges, 6.3% of the cycles), 1,609 zero
beats (25.1% of the beats) and 70,234 idle cycles do not, and E4 loads 4,867
times (the nonzero beats and 62 reset cycles).

Not covered: the check runs on the RTL only, so the gates of the synthesized
and routed netlists are covered by the equivalence checks, not by this rule;
the bench holds ``scan_en`` low, so the gate's test enable is not exercised
here, and the macro is in no scan chain, so the scan shift simulation does not
reach it either; ``ce_in``
at each macro edge is not checked; the runs ``lengths``, ``framing`` and
``resets`` are not among the nine.
