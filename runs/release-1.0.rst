Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder on a
clean checkout of commit de01308, on 15 cores, and rebuilt synthesis, the
layout of run ``route-hold-cause`` to GDS, the hand-off views, the whole
sign-off run with the release bars and the own checks. It took 31 minutes (00:10 to 00:41), and ended with exit status 0.

Summary lines::

  PASS  crossings    9 of 9 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 148 s
  PASS  slack        36 of 36 items passed, 194 s
  PASS  bench        16 of 16 items passed, 207 s
  PASS  lvs          7 of 7 items passed, 226 s
  PASS  ir           2 of 2 items passed, 859 s
  PASS  mutants      2 of 2 items passed, 1261 s
  PASS  drc          3 of 3 items passed, 1431 s
  PASS  faults       7 of 7 items passed, 100 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bfe: 31 passed; not applicable: frozen, antenna, levels
  slvt share: 4.37% (2388 of 54671 cells, cap 35%)
  CELLS PASS
  check_floorplan: PASS
  routed netlist proved equal to the RTL in functional mode (layout-equiv, exit 0)
  SCAN PASS
  XCHECK PASS
  XCHECK PASS
  E2 HOLD PASS
  check_views: PASS, 3205 ports with their directions agree in bfe_pins.csv,
    bfe.lef, bfe.v, bfe_ss.lib, bfe_tt.lib, bfe_ff.lib, bfe_physical.v

The figures are those of run ``signoff-hold-cause`` and of the README, with
no difference: the record check compared the run's 17 figures with
``runs/signoff.csv``, written by that run, and all matched (setup +22.9 ps,
hold +6.0 ps, 92,969 timed endpoints, cell area 9,028.6 um2, power 99.7 mW).

Runs before it
--------------

Three earlier release runs from an empty build folder failed only the faults
check, each on a cause in the project's own files:

* commit c53ee4e: the planted swapped scan inputs and swapped placed gate read
  the placed netlist, which only the CI steps had built. ``make signoff`` now
  builds it.
* commit 674692c: stopped by hand once the E2 hold check was added, after its
  timing, crossing and LVS checks had passed.
* commit 8eaf09b: the new E2 hold fault was matched on ``E2 data changed``,
  which make's echo of the recipe printed in the clean run too. It is now
  matched on the assertion's own words.

In the first and the third, the record check matched all 17 figures, so the
layout was rebuilt the same each time.

Not checked
-----------

The drop and every path through a macro are estimates (typical-only view,
6 mW a macro, assumed bumps). The DRC deck ran on 152 of the die's 756
windows, as the sign-off command draws them. The flat timing of four copies at
the chip was not run.
