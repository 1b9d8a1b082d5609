Release 1.5 candidate (run release-1.5-candidate)
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a
fresh clone at commit fe8796a, the candidate of release 1.5. It was stopped
while it built ``bfe12_1200_eco``, so release 1.5 is not declared. CI ran beside
it in another clean clone of the same commit, with an empty home folder, and
passed its 30 steps in 23 minutes.

::

  SIGNOFF PASS bfe: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS bfe_eco: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS bfe12: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS bfe12_1200: 30 passed; not applicable: lock, frozen, antenna, levels

The own checks of the four layouts passed. The final DEFs of ``bfe``, of the
ECO of release 1.1, of ``bfe12`` and of ``bfe12_1200`` are byte for byte those
of run ``release-1.4``, so releases 1.0 to 1.2 and 1.4 rebuild exactly at the
candidate commit. The four levels took 179 minutes (164 in the release 1.4
run), with CI sharing the machine for the first 23.

The clone had no ``shared`` folder beside it, so the sign-off's lock check had
nothing to compare there (``N/A lock``, where the release 1.4 run passed it).
``signoff lock`` in the checkout at the same commit compared the 15 locked
files and gave LOCK PASS. A release run must be made where the lock can be
compared.

Before it was stopped, the run had made the change on the rebuilt grade: the
final DEF and netlist of ``bfe12_1200_eco`` are byte for byte those of run
``route-bfe12-1200-eco``, the layout that run ``signoff-bfe12-1200-eco`` signed
off.

Not run in it: the sign-off and own checks of ``bfe12_1200_eco``. Its whole
sign-off passed on the development build of the same commit's sources (run
``signoff-bfe12-1200-eco``), and a clean five-level run, expected to take about
215 minutes, is still needed to declare the release.
