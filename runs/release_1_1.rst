Release 1.1
===========

Release 1.1 of Urbania-TDS is commit ``77769a2``. It is release 1.0's
layout with the position-reset ECO and the strengthened supply grid at the
top (record "Release 1.1 position-reset ECO") and the top's corrected timing
views (record "Views of release 1.1"). The partition's layout is release
1.0's.

The release run
---------------

A clean clone of the repository beside the locked limits, with ``build/`` a
link to an empty folder, on 2026-12-24. The clone was made at ``b22c650``,
and three ``make`` commands built the levels from there at the Makefile's
pinned thread counts:

* ``make base`` and ``make tds_band-gds tds_band-views`` side by side from
  00:23 UTC, then ``make urbania_tds-gds build/urbania_tds/synth.v`` once the
  base was built (01:54 to 02:01).
* The clone was then moved to ``77769a2``, which changes only the top's
  views (``flow/lib/views.tcl``, the new ``flow/lib/timing_model.tcl``), the
  view comparison and documents. ``make signoff`` ran there from 02:21 UTC.
  It rebuilt the views of both levels, since their script had changed, and
  reused every other stage, whose inputs were unchanged.

So everything was built from the repository in an empty folder, in 3 hours and 34 minutes from 00:23 UTC
(``make signoff`` alone: 02:21 to 03:56 UTC, exit status 0), but not by one ``make signoff`` from the start:
the base and the partition were built first, side by side, to save time.

The base (run base-3)
---------------------

``make base`` extracted release 1.0 (``52d46c9``) and built it with that
commit's own Makefile into ``build/base``: partition route 371 s and ECO
132 s, top clock tree 143 s, route 2,783 s and ECO 1,056 s. Every checksum
that the record "Release 1.1 position-reset ECO" gives for base-1 recurs,
the clock-tree database among them (which base-2 did not repeat):

======================================  ================
File                                    sha256
======================================  ================
``urbania_tds/synth.v``                 a7d8dc0a1b08df41
``urbania_tds/cts.odb``                 7c60ceb24f006b1d
``urbania_tds/final.odb``               bffaba3c6744bee6
``urbania_tds/eco.odb``                 7bda8ea3a863fab7
``urbania_tds/eco.def``                 cd1691eaa948295f
``tds_band/eco.odb``                    6fb5e1f83da8a169
``tds_band/eco.def``                    319ae6aaabd52eff
======================================  ================

The partition and the ECO (runs band-release-2 and top-release-2)
-----------------------------------------------------------------

* The partition by the current flow (route 366 s, ECO 134 s): its
  ``eco.odb`` and ``eco.def`` equal the base's. Its three timing views and
  its abstract, written again by ``77769a2``'s views script, equal the ones
  written at ``b22c650`` byte for byte (slow ``e25d91777a51d4f8``, typical
  ``ebf1235fa021c8c9``, fast ``e6bc7c60b307321a``, LEF
  ``84822ee7d67d5687``), so the top's ECO, which keys on them, did not run
  again.
* The position-reset ECO on the base (408 s at 12 threads): ``eco.odb``
  ``fa03828b3cc56984`` and ``eco.def`` ``759518f631a6bd31``, the checksums of
  top-eco-3. Its report: setup +0.008 ns (slow), hold +0.035 ns (fast) and
  +0.211 ns (slow).
* The top's views by the new script (69, 47 and 44 s): slow
  ``196577a4a46bde5c``, typical ``c05387fd69539426``, fast
  ``19b40076a0a6ec68``. These are the models of the top's second comparison
  in the record "Views of release 1.1".

Sign-off of record
------------------

``signoff run signoff/LEVEL.toml -j 12 --record`` on each level, in turn:

* ``tds_band``: **SIGNOFF PASS**, 29 checks passed, lock among them (not
  applicable: frozen, rebuilt, levels, faults, record). Its figures equal
  the committed row of ``runs/signoff.csv``: setup 0.906 ns, hold 0.057 ns,
  48.09 mW in the peak window.
* ``urbania_tds``: **SIGNOFF PASS**, 31 checks passed (not applicable:
  rebuilt, faults, record), among them ``frozen`` against the base, ``equiv``
  against the 1.1 synthesis, ``lvs``, ``ir``, ``levels`` and the kit's DRC
  (3 of 3 items in 2,746 s; density not checked). Its figures replace the
  release 1.0 row of ``runs/signoff.csv``: setup +0.008 ns, hold +0.035 ns,
  249.93 mW in the peak window, 886,420 µm² of cells, 4,100,440 µm of wire,
  36,462 synthesized cells, 59,014 timed endpoints.

Own checks
----------

Every own check passed on the release run's databases and sign-off outputs:
four-state (10 outputs known in all 612 cycles), scan shift of the
partition's 4 and the top's 20 chains, flat timing over both levels (setup
+0.008 ns in func and bist, +7.161 ns in shift at the slow corner; hold
+0.035 ns at the fast corner; no violation), clock insertion (3.260 ns
latest, 2.831 ns mean, 1.591 ns earliest, none over 5.1 ns, in every mode),
utilization (partition 52.0% at the start, top 43.5% routed), the merged
supply grid at 1.25 times the peak window's power (VDD 10.47 mV, VSS
11.73 mV against 24 mV), BIST of all 18 memories on both final netlists, the
peak window, and the reset domains (7,008 flops in one domain, no hazard).

Every ``-fails`` target failed on its deliberate defect, each for its own
reason: four-state (2,392 assertion reports), both scan shifts (a broken
chain), flat timing (WNS -6.992 ns), clock insertion (8.045 ns), utilization
(65.0% at the start against 52%), the power grid (each spoiled input, the
tap defect at 3.09 mA, 0.06 of the mean), BIST (line memory 1 of band 2 and
log B), the peak window (memory 0 of band 0 reads in 3,191 of 3,200 cycles)
and the reset domains (1.0's netlist: 2 domains, 5 hazards).

Release bars
------------

``signoff run signoff/LEVEL.toml -j 12 --release``, after the own checks
(``signoff/pending`` holds no row with a level's sign-off key):

* ``tds_band``: **SIGNOFF PASS**, 30 checks passed (not applicable: frozen,
  rebuilt, levels, faults); its record check compared its 19 figures with
  ``runs/signoff.csv``.
* ``urbania_tds``: **SIGNOFF PASS**, 32 checks passed (``ir``: VSS 0.688%, VDD 0.600%; not applicable:
  rebuilt, faults); its record check compared its 20 figures with
  ``runs/signoff.csv``. The kit's DRC took 756 s here, against 2,746 s in
  the run with ``--record`` on the same GDS. Mutants 29 of 30 caught
  (96.7%), control 17 of 20 (85%); line coverage 98.96%, branch 98.44%.

The partition's release run gave mutants 28 of 30 (93.3%), control 18 of 20
(90%), line coverage 100% and branch 99.33%.

What stays open
---------------

* The top's Liberty views differ from its flat timing at 358 of its inputs'
  setup and hold arcs, by up to 183 ps at the slow corner (lumped pin load),
  and the partition's at one arc by 10.8 ps; both stand in
  ``signoff/pending`` as the project's own rows (record "Views of release
  1.1").
* The stricter antenna deck finds 5 nets over a ratio of 220 in the
  partition, whose layout this release keeps.
* The open items of release 1.0 that the README lists.

The verdict lines of the four sign-off runs are in ``runs/signoff_release_1_1.txt``.
