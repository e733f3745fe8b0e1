Release 1.5.2: TopMetal2 space beside wide lines
================================================

Release 1.5.2 has release 1.5.1's logic and partition. The top's supply grid
changes: every gap between TopMetal2 shapes of the top is now at least 5 µm,
as the kit's rule TM2.bR asks beside a line wider than 5.0 µm over a parallel
run of more than 50.0 µm.

The fault
---------

A run of commit ``503c705`` from a clean checkout found 54 places under the
rule in the top, the first three at (2327.28, 21.00), (2327.28, 48.54) and
(2327.28, 78.19) µm. Every TopMetal2 strap of the top is wider than 5 µm and
runs the die's width (4,654.56 µm), so each of its gaps is one such place.
The top left 2 µm between the taps and the outer margin strap and between the
two margin straps, 4 µm within each wide pair of straps, and 4 µm where the
route stage grows straps towards the other net within 300 µm of the north
and south edges.

Sign-off's kit DRC runs the kit's deck with its recommended rules, and its
log shows rule TM2.bR executed, but the deck does not find these places: it
codes the rule as a separation between all TopMetal2 and a copy of its wide
lines with shielding on, and the copy of a wide line then shields its
neighbour, so two wide lines are never compared. On a test stream of three
10 µm lines 100 µm long, 4 µm and 5 µm apart, the kit's deck (its
``run_drc.py``, table topmetal2) reported no marker, and the same separation
with the copy transparent reported the 4 µm gap. On the previous floorplan's
TopMetal2 (below) the kit's deck also reported no marker.

The check
---------

``make topmetal2-spacing`` runs ``scripts/topmetal2_spacing.drc`` on the
top's stream, which carries the partitions' own: the rule as the kit's table
states it, with the wide lines' copy transparent, each gap counted once. Its
``-fails`` target adds a 60 x 6 µm line in memory 4 µm beside a wide line and
must find that one place. On test streams it found a 4 µm gap between two
lines 5.01 µm wide, a 4 µm notch, and a 3 µm wide line 4 µm beside a wide one
over 60 µm, and passed two lines 5.0 µm wide 4 µm apart, that narrow line
over 40 µm, and two wide lines that face each other over 40 µm.

On the previous floorplan (commit ``503c705``), with the route stage's grid
additions applied to it in an OpenROAD session and its TopMetal2 written to a
stream, the check found 54 places, the first three at the coordinates above.
That stream lacks the signal wires, which in the route stage can only
shorten the inner taps' TopMetal2 along the edge; the straps do not depend on
them. On the new floorplan the same gave no place, and the grid additions
there match those of the route stage below (27 TopMetal2 pieces, 53,532
TopVia2 cuts).

The mend
--------

A new setting of the top, ``tm2_wide_spacing`` (5.0 µm), sets every
TopMetal2 gap: between the taps and the outer margin strap, between the two
margin straps, within each wide pair, and the route stage's growth. The wide
pairs of the south and north regions keep the count of slots that the
region's full height holds, but begin that spacing beyond the inner margin
strap. The outer margin strap now lies over the partitions' outer 3 µm and
the inner one over their outer 20 µm. The taps moved by at most 2 µm along
the edge (the floorplan's search for room beside the partitions' pins). The
route stage's TopMetal2 pieces cover 10.4% of the die, against 11.6% before.

The release run
---------------

The build folder began empty in this session. The partition was built there
from inputs equal to those of the release commit (run band-release-7: route
1,339 s, ECO 80 s with nothing to fix) and the top from its synthesis at the
Makefile's 12 threads (run top-release-10), beside a sign-off run of the
partition, which slowed its stages: clock tree 447 s, route 3,372 s with no
router marker and 2 antenna nets. The route stage's grid additions: 2 inner
taps widened (33 TopVia2 cuts), 27 TopMetal2 strap pieces (10.4% of the die,
53,532 cuts), 10 TopMetal1 edge plates (1.2% of the die, 31,278 cuts). The
ECO's first round inserted 239 cells and 17 diodes and routed clean, but its
extraction read hold -0.012 ns at the fast corner; its second round inserted
15 cells, resized 3 and passed:

======================  ============
ECO report (extracted)
======================  ============
setup, slow             +0.330 ns
hold, fast              +0.080 ns
setup, fast             +2.627 ns
hold, slow              +0.180 ns
pins over a limit       6 (transition, the flow's target)
worst transition, slow  1.660 ns
router markers          0
antenna nets            0
======================  ============

``make topmetal2-spacing`` on the top's stream: 0 places (97 TopMetal2
shapes); ``make topmetal2-spacing-fails`` found its added line, 1 place.

``make signoff`` at commit ``9100cdf``, started at 12:14, found every stage
of both levels up to date and ran the sign-off command with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - Setup (slow)
     - Hold (fast)
     - Power
     - Static IR drop
   * - tds_band (band-release-7)
     - SIGNOFF PASS, 29 checks
     - +0.977 ns
     - +0.054 ns
     - 48.43 mW
     - 0.055% (0.66 mV)
   * - urbania_tds (top-release-10)
     - SIGNOFF PASS, 30 checks
     - +0.283 ns
     - +0.080 ns
     - 265.56 mW with the partitions
     - 0.69% VSS (8.27 mV), 0.68% VDD (8.11 mV)

The top's kit DRC found no marker in any deck (6,232 s, beside other runs)
and LVS is clean at both levels. The partition's figures in
``runs/signoff.csv`` are unchanged; the top's setup slack went from +0.317 to
+0.283 ns and its hold slack and power are unchanged to the third decimal.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - TopMetal2 space beside wide lines
     - PASS: 0 places on the top's stream
   * - Flat timing
     - PASS: setup +0.370 ns (func and bist, slow), +7.354 ns (shift); hold
       +0.069 ns (fast), +0.180 ns (slow)
   * - Clock insertion
     - PASS: 3.384 ns latest, 2.867 ns mean, 1.604 ns earliest, limit 5.1 ns
   * - Merged supply grid at 1.25 x peak
     - PASS: VDD 11.74 mV, VSS 12.34 mV (limit 24 mV), worst cells in the
       spine's bottom row at about x = 3,205 to 3,220 µm; current density at
       most 0.593 of the limit (TopMetal2, VDD, beside the south tap at
       2,295.8 µm); taps 0.65 of their rail's mean or more
   * - Scan shift
     - PASS: partition 4 chains of 484 and 485 flops; top 20 chains
   * - Memory BIST on both final netlists
     - PASS, 20,540 cycles, all 18 memories
   * - Utilization
     - PASS: partition 52.4% at start; top 47.4% of the core less macros
   * - Peak window, reset domains
     - PASS
   * - Four-state
     - PASS: 10 outputs known in all 612 cycles

Every ``-fails`` target found its defect, and make reported no error for
any own check or ``-fails`` target.

Release bars
------------

To save time, the release bars were run by hand at the same commit while
``make signoff`` ran its own checks, each with its own ``--out``:
``signoff run signoff/tds_band.toml --release`` SIGNOFF PASS (30 checks) and
``signoff run signoff/urbania_tds.toml --release`` SIGNOFF PASS (31 checks,
``record`` among them). ``make signoff`` was stopped at 15:16 when it began
its own release bars, so its exit status was not obtained.

CI
--

``.ci/run`` on a clean clone of ``9100cdf`` with an empty home folder
passed, with the bench at 4 and 2 lanes passing 24 of 24 runs.
