Release 1.0
===========

Release 1.0 of Urbania-TDS is commit ``52d46c9``. Its release run is
``make signoff`` on a clean clone of that commit, with ``build/`` a link to
an empty folder, started on 2026-12-23 at 00:29 UTC and ended at 03:33 UTC,
3 hours and 4 minutes later. The target rebuilt both levels from their
sources to GDS and views, collected the hand-off views, ran ``signoff run --record`` on each
level, then the project's own checks and each of their ``-fails`` targets,
and, with ``signoff/pending`` empty, ``signoff run --release`` on each level.
Every step passed; the target's exit status was 0.

The rebuild (runs band-release-1 and top-release-1)
---------------------------------------------------

The Makefile of ``52d46c9`` pins each level's layout to the thread count of
its runs of record: the partition at 8 threads, the top at 12 (sign-off at
``-j 12``). With that, the rebuild repeated the runs of record exactly:

* Partition (run band-release-1): synthesis 9 s, floorplan 18 s, global
  placement 47 s, placement 27 s, scan 20 s, clock tree 58 s, route 421 s,
  ECO 170 s, modes 22 s, stream 4 s, views 43 s. Its synthesized netlist,
  each stage's database, the ECO's database and DEF, the abstract, the
  netlist and the three timing views have the same checksums as those of
  band-route-5; its SPEF files and the ECO's report differ only in their
  date and step-time lines, and ``strmcmp`` finds its GDS equal in content
  to band-route-5's (the files differ only in their time stamps).
* Top (run top-release-1): synthesis 20 s, floorplan 85 s, global placement
  132 s, placement 37 s, scan 25 s, clock tree 168 s, route 3,163 s, ECO
  1,142 s, modes 78 s, stream 9 s, views 130 s. The clock-tree stage's
  database differed from top-route-14's: its last mirroring pass turned one
  cell more (18,637 against 18,636; HPWL 3,744,032.7 against 3,744,025.0
  µm). The cause was not looked into. From the route stage on, every
  product equals top-route-14's: the route stage's databases, DEF, guides
  and report, the ECO's database and DEF, the modes' report, the timing
  views and the netlist by checksum, the SPEF files and the ECO's report
  but for their date and step-time lines, and the GDS in content by
  ``strmcmp``.

Sign-off of record
------------------

``signoff run signoff/LEVEL.toml -j 12 --record`` on each level, in turn:

* ``tds_band``: **SIGNOFF PASS**, 28 checks passed (not applicable: lock,
  frozen, rebuilt, levels, faults, record).
* ``urbania_tds``: **SIGNOFF PASS**, 29 checks passed (not applicable:
  lock, frozen, rebuilt, faults, record), the kit's DRC 0 in every deck in
  2,672 s, LVS clean.

The lock check was not applicable because the clean clone stood outside the
folder that holds the locked limits; ``signoff lock`` on the same commit in
the working checkout gave LOCK PASS (0 of 2 locked files missing or
changed). The figures that ``--record`` wrote to ``runs/signoff.csv`` equal
the committed file byte for byte: partition setup slack 0.906 ns, hold
0.057 ns, 29.07 mW; top setup slack 0.018 ns, hold 0.035 ns, 164.73 mW,
884,549 µm² of cells, 4,094,720 µm of wire.

Own checks
----------

On the release run's databases and its sign-off outputs, every own check
passed:

* four-state: 10 outputs known in all 612 cycles from reset to 600 cycles
  after its release;
* scan shift: the partition's 4 chains (467, 468, 467, 467 flops) and the
  top's 20 chains (19 on clk of 730 to 736 flops, 595 on pos_clk), each
  marker after as many cycles as the chain has flops;
* flat timing over both levels: setup +0.018 ns (func and bist, slow),
  +7.422 ns (shift); hold +0.035 ns (fast); no violation;
* clock insertion from the clk port: 3.260 ns latest, 2.831 ns mean,
  1.591 ns earliest, in all three modes, none over 5.1 ns;
* utilization: partition 21.7% (52.0% at the start), top 43.4%;
* merged supply grid at 1.25 times the workload's power: VDD 9.73 mV, VSS
  10.31 mV against 24 mV; worst current density 0.460 of the 70% limit
  (Metal1, VSS); every figure of the committed excerpt of top-route-14
  (``runs/power_grid_top_route_14.txt``) recurs;
* BIST of all 18 memories on both final netlists together.

Each ``-fails`` target failed on its deliberate defect, as it should:
four-state (4 outputs unknown), both scan shifts (a broken chain), flat
timing (the clock cut to 3.0 ns: WNS -6.982 ns), clock insertion (eight
delay cells before one partition: 8.045 ns), utilization (a damaged
database), the power grid (each of its spoiled inputs for its own reason)
and BIST (a stuck bit in one line memory and in log B).

Release bars
------------

``signoff run signoff/LEVEL.toml -j 12 --release``, after the own checks:

* ``tds_band``: **SIGNOFF PASS**, 29 checks passed (not applicable: lock,
  frozen, rebuilt, levels, faults); its record check compared its 17 figures
  with ``runs/signoff.csv``.
* ``urbania_tds``: **SIGNOFF PASS**, 30 checks passed (not applicable: lock,
  frozen, rebuilt, faults); its record check compared its 18 figures with
  ``runs/signoff.csv``. The kit's DRC took 678 s here, against 2,672 s in
  the run with ``--record`` on the same GDS.

What stays open
---------------

Release 1.0 is signed off with the items that the README lists as open:
the thin setup margin (+0.018 ns on the position log's 32-bit increment),
the flow's own timing counting antenna diodes as fanout, density not being
checked by the kit's DRC in sign-off, the Liberty revision risk, the top's
1.5 ns transition target, the partition's 1.20 ns memory clock lead, the
spine's width, and the mutants that survive (record "Mutants").
