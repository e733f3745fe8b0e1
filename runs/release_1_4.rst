Release 1.4: a waiting line loses its place
===========================================

A probe of the write hold after release 1.3's layout found that output could
stop for good after the sensors skipped lines. With smooth traffic and the
output caught up with the store, the sensors paused after line N and resumed
with the row's current line, never sending the lines in between. When that
first line lay 31 or 32 lines above the bands' hold_line, the write hold kept
it out. The next output line had found its brackets and waited for its
highest tap, which could then never be written, and none of the ready rules
held, since each band's newest line lay only 3 lines above keep_line.

``bracket`` acted on its 63-line lag only when a walk started or while it
waited for an entry, and ``line_param`` left its decision state only by a skip
or a start. The waiting line therefore never lost its place: the lag
saturated, BRACKET stayed clear, and no output line left in 200 line periods
at 4 and 2 lanes. The interface (East output) states that a search that has
fallen 63 lines behind starts again lower in the log, so the design broke its
own rule.

The mend
--------

``bracket`` shows its lag test to ``line_param``. While a found line waits for
its bands and either row's search is 63 or more lines behind, the line is
given up and the walk for the same m starts again. The bracket then restarts
47 lines below the newest entry and sets BRACKET, the output returns to the
state before its first line, the bands stop holding their writes once the
line in flight has been read, and lines are skipped until one starts. A line
already offered to the output still starts. The change lies in the top
alone, so the partition's layout of release 1.3 (band-route-9) is built
again unchanged.

The specification (lags longer than the log, largest slope) states the rule,
and the model gives a waiting line up in the same way. Every committed
vector regenerates byte for byte; none of them reaches a lost search.

Tests
-----

The ``stalls`` run has two new phases, "sensor pause, resume 31 above the
hold" and "... 32 above the hold". The sensors stop after line N, the output
catches up, and the sensors resume with line hold_line + 31 or + 32. Each
phase judges every line that reads only lines the sensors sent against the
scene at its ground position, counts lines that read unsent lines apart, and
needs output again before the row has logged line hold_line + 101, then 40
lines at their ground positions within 48 line periods, and BRACKET.

.. list-table::
   :header-rows: 1

   * - RTL
     - 4 lanes
     - 2 lanes
   * - Release 1.3 (``cd7c6f6``), this bench
     - 11 of 12 runs pass; ``stalls`` fails in both new phases
     - 11 of 12; the same
   * - Release 1.4
     - 12 of 12
     - 12 of 12

On release 1.3 the phases read "no output line within 69 line periods after
the sensors resumed with line 51, 31 lines above hold_line 20, nor within 36
after the row logged line 21, 63 lines above the waiting line's lower entry",
and the same for line 52. On release 1.4 output leaves again 42.5 and 42.0
line periods after the resume at 4 lanes and 38.2 and 37.5 at 2 lanes, with
40 lines at their ground positions and FLAGS = BRACKET.

In the probe, pauses that brought the first line 28 to 30 or 33 to 36 lines
above hold_line resumed output a line later on both releases. The lines that
read unsent lines came out off the scene until about P - 3 line periods
after the resume, as their data never reached the block.

Release run
-----------

The release run is ``make signoff`` on a clean clone of ``79e8b6d`` beside
the locked limits, with its build folder linked to an empty folder, at 8
threads for the partition and 12 for the top and the sign-off command. It
started on 2026-12-25 at 09:41 UTC and ended at 12:40 UTC, 2 hours and 59
minutes later, with exit status 0. An earlier release run of ``cd7c6f6``
(release 1.3) was stopped during the top's placement once the fault above had
been found, and none of its products is used.

* Partition (run band-release-4): synthesis to views in 17 minutes. Its
  synthesized netlist, the databases of floorplan, placement, scan and clock
  tree, the ECO's database and DEF, the abstract, the netlist and the slow
  and fast timing views have the same checksums as band-route-9's in the
  working build, so the partition of release 1.3 stands unchanged.
* Top (run top-release-5): synthesis 22 s, floorplan 34 s, global placement
  150 s, placement 57 s, scan 36 s, clock tree 265 s, route 1,438 s with no
  router marker (top-route-25 left 7), ECO 775 s. On the ECO's extraction
  before repair, setup +0.162 ns and hold -0.053 ns at the fast corner, with
  the inputs' hold timed at a minimum input delay of -0.1 ns. The ECO
  inserted 485 hold buffers and 5 diodes and routed clean:

  ======================  ============
  ECO report (extracted)
  ======================  ============
  setup, slow             +0.166 ns
  hold, fast              +0.038 ns
  setup, fast             +2.704 ns
  hold, slow              +0.162 ns
  pins over a limit       0
  worst transition, slow  0.540 ns
  router markers          0
  ======================  ============

  The ECO's worst hold path is the input ``sen0_data[8]`` under the -0.1 ns
  minimum input delay; sign-off, which times that input at 0 ns, reads the
  top's worst hold at an internal scan path.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Setup (slow)
     - Hold (fast)
     - Power
   * - tds_band (band-release-4)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +0.600 ns
     - +0.056 ns
     - 48.09 mW
   * - urbania_tds (top-release-5)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +0.166 ns
     - +0.061 ns
     - 248.50 mW with the partitions

The partition's figures in ``runs/signoff.csv`` did not change. The top's
worst setup path runs from ``line_param``'s band counter into a band's line
position (``param_band`` to ``band_d``), its worst hold is the scan input of
an output FIFO register, and shift setup is +7.219 ns. The kit's DRC found no
marker in any deck (3,481 s, density not checked), LVS compared 114,192
instances clean, and no net breaks an antenna rule. ``ir`` reads 0.52% (VDD,
6.30 mV) and 0.61% (VSS, 7.31 mV); the top's own power is 56.15 mW. The
mutant draws: top 28 of 30 and 17 of 20 (record "Mutants"), partition as in
release 1.3. Coverage of the top: 98.7% of lines, 98.0% of branches.

The own checks, in the same run: flat timing setup +0.166 ns (func and bist,
slow), +7.219 ns (shift), hold +0.061 ns (fast) and +0.170 ns (slow); clock
insertion 3.199 ns latest, 2.899 ns mean, 1.553 ns earliest over 13,991
registers and 68 memory pins; merged IR at 1.25 times peak VDD 8.99 mV and
VSS 9.73 mV, worst current density 0.582 of the 70% limit (TopMetal2, VDD),
taps at 0.65 of their rail's mean or more (``runs/power_grid_release_1_4.txt``,
maps ``runs/urbania_tds_merged_ir_vdd_release_1_4.png`` and
``runs/urbania_tds_merged_ir_vss_release_1_4.png``);
scan shift through the partition's 4 chains (467 to 471 flops) and the top's
20 (734 to 745 flops on ``clk``, 597 on ``pos_clk``); BIST of all 18 memories
on both final netlists (20,540 cycles); four-state, utilization, peak window
and reset domains. Each ``-fails`` target failed on its defect.

The layout picture of the top is ``runs/urbania_tds_release_1_4_routed.png``;
the partition's is release 1.3's, ``runs/tds_band_release_1_3_routed.png``.

What is open
------------

* ``make urbania_tds-view-arcs`` on the release run's top (5 minutes at 12
  jobs) fails as before on the inputs' setup and hold arcs: 371 at slow, 383
  at typical and 396 at fast differ from flat timing by more than the
  tolerance, up to 132.7, 81.5 and 52.2 ps (setup pessimistic, hold
  optimistic); clock to output is within 1.5 ps. The row stays in
  ``signoff/pending`` with these figures.

* The stricter antenna deck ran on the top's GDS of this run (27 minutes).
  It marks the ``tds_band`` cell as on release 1.3 (178 markers, the
  partition's 9 nets over 220) and four gates of the top, at (497.2,
  1,451), (1,868.8, 1,491), (1,868.8, 1,139) and (1,847.6, 1,139) µm, with
  cumulative ratios up to Metal4 of 215.0, 203.3, 203.3 and 205.7. All are
  within the allowance of 220; their nets were not named.
* The new phases hold all four bands at once. A band held at 31 or 32
  lines still does not count as ready, so with one band held the output
  also waits until the search loses its place. A scratch probe on
  ``07acc4a`` held band 0 or band 3 alone at 31 and 32 lines while the other
  three took every line: the waiting line was given up when the row logged
  hold_line + 65, output left again 42.5 and 42.0 line periods after the
  band resumed at 4 lanes (38.2 and 37.5 at 2 lanes), with BRACKET alone
  and none of 56 judged lines off its ground position.
* The model's end check does not catch output that stops for good before
  its last line period, and no committed vector reaches a lost search, so
  the model side of the mend rests on a scratch run of the model (not kept).
* Not mended: sensors that pause through an east stall longer than the log
  and resume within 15 lines of their row stop the output for good. The
  same scratch probe saw no output line in 1,000 line periods at 4 and 2
  lanes for resume lags of 0 to 15 lines, with the waiting line given up 62
  times (FLAGS BRACKET), after a stall of 112 line periods; lags of 16 to
  30 recovered within 11 to 109 line periods of the stall's end. A second
  scratch run with a stall of 80 line periods stopped at a lag of 24 at 2
  lanes (no line at its ground position in 200 line periods) and passed at
  4 lanes. The restart 47 entries below the newest puts
  the window 37 to 49 lines below the bands' newest lines, which the 6-bit
  distances read as ahead of the store, so the line is neither skipped nor
  ready, and every 16 lines the search loses its place again at the same
  distance. Release 1.3 would, by reasoning, wait in that state without
  giving the line up; its scratch run of the same kind at 2 lanes brought
  no line back to its ground position in 600 line periods. Resuming the sensors during the stall, at lags of 0
  to 46 lines, passed: the bands hold their writes until the stall ends, so
  the backlog is 47 lines behind by then whatever the lag.
