Sign-off of the local-delivery disable
======================================

The whole sign-off of ``bfe12_1200_eco`` (``signoff/bfe12_1200_eco.toml``) on
the layouts of runs ``route-bfe12-1200-eco-ties`` and ``route-bfe12-1200-eco``.

The first run
-------------

Run ``signoff-bfe12-1200-eco-ties`` passed 28 checks and failed four::

  FAIL  goals        5 of 7 items passed, 0 s
          fail cells_added: 3 (at most 0)
          fail cells_removed: 2 (at most 0)
          error taken_spare_input_tied: the command fails without the fault: make[2]: *** [Makefile:70: check-spares] Error 2
          error run: runs/signoff.csv has no row for bfe12_1200_eco: run once with --record, and commit it
  SIGNOFF FAIL bfe12_1200_eco (not signed off): 28 passed; failed: rebuilt, goals, faults, record; not applicable: antenna, levels

- goals: the comparison with the start counts a cell with no connection as
  absent, so the tie cells that the change took from open outputs counted as
  added, and the released ties that it left open as removed. The change now
  takes no tie cell with an open output (run ``route-bfe12-1200-eco``).
- faults: the planted fault wrote its DEF to a new file, which the command
  without the fault does not find. It now edits the final DEF in place, as the
  grade's faults do.
- rebuilt: ``views/release-1.5`` did not exist yet.
- record: the level had no figures in ``runs/signoff.csv``.

The release 1.5 run
-------------------

Run ``signoff-bfe12-1200-eco``, with ``--record``, at commit ea81150::

  PASS  frozen       9 of 9 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       5 of 5 items passed, 148 s
  SIGNOFF PASS bfe12_1200_eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - setup at SS, TT and FF
     - +28.1, +137.5 and +189.4 ps
     - +4.6, +127.0 and +189.9 ps
   * - hold at SS, TT and FF
     - +23.4, +14.4 and +4.0 ps
     - +23.4, +14.4 and +4.0 ps
   * - port register skew of ``core_clk`` at SS, TT and FF
     - 21.2, 15.0 and 13.6 ps
     - 21.2, 15.0 and 13.6 ps
   * - port registers of ``reg_clk``
     - 329
     - 328
   * - frozen: base layers, ports, pins, pin order, outline, V7, M8, V8, M9
     - 0 changes
     -
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
   * - nets routed again
     - 29
     -
   * - static IR drop, ``VSS`` and ``VDD``
     - 2.26% and 1.76%
     - 2.26% and 1.76%
   * - power at TT, workload
     - 129.1 mW
     - 129.1 mW
   * - placed cells
     - 65,283
     - 65,283
   * - synthesized cells of the RTL
     - 45,749 (the patched RTL)
     - 46,397
   * - DRC
     - 0 violations on 177 of 885 windows, 132,364 markers in 13 rules of
       stock blocks not judged
     - 132,361 markers

The equivalence of the routed netlist with the resynthesized patched RTL and
with the patched RTL itself passed (``equiv`` 6 of 6, ``rtl`` 6 of 6), as did
the crossings with the taken payload flop listed, the gate-level bench (24 of
24) and the mutants of the patched RTL. The planted faults were each seen to
fail their check: an SLVT register, swapped scan inputs, a moved pin against
the release 1.4 table, a taken spare input put back on its tie net, and a
swapped gate in the routed netlist.

The project's own checks on the layout (``make bfe12_1200_eco-checks``) all
passed: cells on the approved list with 5.12% SLVT, the spare report (8 taken,
916 tied off as placed, the revision field reads 0x02), the floorplan check
with the taken flops in chains 0 and 7, the equivalence of the routed netlist
with the patched RTL, the scan shift through all 8 chains (chain 0 of 2,705
registers and chain 7 of 332), the four-state reset run on the RTL and on the
routed netlist, the E2 hold check, the view check against release 1.4's
abstract and pin table, and the timing models against the routed block.

Not run: flat timing of four copies at the chip.
