Release 1.5: exact line distances
=================================

Release 1.4 still read every distance between line numbers as a 6-bit value
from -32 to 31. Four faults came from that and from the write hold, each from
legal input: the sensors may leave lines out, and ``out_ready`` may be low for
any time.

1. After 33 or more left-out lines, the waiting line's window lay 37 to 40
   lines below the bands' newest line, which read as ahead of the store. It
   was neither ready nor skipped, its search lost its place, the restart 47
   entries down landed in the same state, and output stopped for good. An
   east stall during which the sensors sent nothing, followed by lines close
   to the row, did the same.
2. After a stall longer than the log, a restarted line's window lay 31 to 34
   lines above the bands' newest line, which read as stored, and the line
   read memory places of lines 64 and 32 lines older.
3. After 27 or 28 left-out lines, the write hold kept out the first line sent
   again, but line_param judged "held" by newest - keep_line, which said
   nothing after a gap. The output and the sensors waited about 40 line
   periods until the search lost its place, and lines were skipped.
4. After a left-out line, the next line was written into the place of the
   band's oldest readable line while the band still counted it readable, and
   a later output line read the mixed words without a flag.

The mend
--------

Line numbers are 9 bits wide inside the block. The spine counts each row's
newest logged line on to 9 bits, ``sensor_pipe`` extends every accepted line
by its lag behind that line (0 to 47), and ``bracket`` extends its entry by
its exact distance below it. D, keep_line, newest_line and every tap line are
9-bit, and every distance is read signed modulo 512. Windows lie between about
52 lines above their row's newest line and 114 below it, so every test reads
right. A band whose newest line falls 128 lines behind its row is flagged
stale by the spine and treated as empty, and no new line follows a stale
newest line, so a number that comes round after 512 lines is never taken as
consecutive.

The band reports ``write_held`` when the first write of its next line waits
for keep_line, and line_param counts such a band as ready. A line that does
not follow the newest one first drops the band's count to the lines above the
place it takes, and writes 5 cycles later. A line offered to the output is
taken back if a band's count falls to 0 before it starts. The partition gains
the ports ``store_stale`` and ``write_held`` and 3 more bits on ``in_line``,
``keep_line``, ``newest_line`` and ``line_d``, placed in the free part of the
south edge after the dense pin block.

The specification (line store and windows, line start, write hold, limits of
the window span, lags longer than the log, largest slope) and the interface
state the rules, and the model follows them. Every committed vector
regenerates byte for byte; none of them reaches the new rules.

Two faults of the first version of this mend were found before layout and are
mended in the release: a jump that dropped the count to 0 ended its wait at
once and wrote into the newest line's place, and a line taken on that empty
window raised its hold to the newest line and so kept the jump line out until
its search lost its place; a line could also be offered on counts sampled
before a drop and taken in the same cycle, past the withdrawal.

Tests
-----

The ``stalls`` run has new phases, judged line by line against the stored
lines with exact clamping from absolute line numbers:

* sensors leave out 33, 38 and 43 lines while output runs (fault 1);
* sensors paused through east stalls of 112, 80 and 96 line periods that
  resume 0, 10 and 15 lines below their row (fault 1, east form);
* sensors leave out 27 and 28 lines (fault 3);
* a left-out line written over the oldest readable line while the delays
  fall by 4 lines (fault 4);
* stalls of 64 to 74 line periods at one line per 320 cycles (fault 2);
* 512 left-out lines, whose next line comes round to the number after the
  stale newest line, resumed at the row and 40 lines below it;
* 31 left-out lines, whose next line takes the newest line's place, with the
  line start swept around the count's drop to 0.

The two sensor pause phases of release 1.4 now need the held band to count
as ready: output again within 2 line periods of the resume, no BRACKET, and
40 lines at their ground positions within distance - 1 + 44 line periods,
since the 30 or 31 clamped lines over the unsent lines leave first.

.. list-table:: Bench at 4 and 2 lanes (``scripts/bench_lanes.sh``)
   :header-rows: 1

   * - RTL
     - 4 lanes
     - 2 lanes
   * - Release 1.4 (``8004f6a``), this bench
     - 11 of 12 runs pass; ``stalls`` has 25 misses, one in every new phase
       and in both sensor pause phases
     - 11 of 12; the same 25
   * - Release 1.5
     - 12 of 12
     - 12 of 12

On release 1.4 the new phases fail with, for example (4 lanes):

* "Line start: output line m=17, lines 22 to 25, did not start within 2 line
  periods after line 58 was stored, 37 lines above hold_line 21" (33 lines
  left out);
* "Write hold: output line m=17, lines 22 to 25, did not start within 2 line
  periods after line 52 reached the bands, whose first write is held, 31
  lines above hold_line 21" (27 lines left out);
* "East output: 0 output lines at their ground positions within 250 line
  periods after a stall of 112, with the sensors resumed 0 lines below their
  row";
* "Write hold: output line m=37 band 0 column 0 is 107, the stored lines give
  117 with its taps from line 36 clamped exactly" (fault 4; 444 of 512
  pixels differ);
* "Lags longer than the log: output line m=800 band 0 column 0 is 174, the
  stored lines give 178 with its taps from line 37 clamped exactly" (fault 2;
  m=670 at 2 lanes).

On release 1.5, line m=17 starts 38 cycles after the first line sent again is
stored (33 lines left out) and 23 cycles after the held line reaches the
bands (27 lines left out); sensor ready is low for at most 268 cycles; 40
lines are right 35 to 61 line periods after the east stalls; m=37 reads band
0 with count 30 (oldest readable line 37); and 779 lines of the stall series
are judged exactly (768 at 2 lanes).

The stale-store and newest-place phases test rules of this release. They
fail on release 1.4 too, and each also fails when the rule it covers is taken
out of a copy of release 1.5's RTL alone (the two stale rules run at 4 and 2
lanes, the other three at 4 lanes): the spine's stale flag forced to 0 ("an output line
started while the bands' newest line 24 lay 303 lines below its row"), the
stale term dropped from the band's follow test (line m=523 reads the old
lines), the jump's wait ending at
count 0 (mixed pixels at m=16), an empty window raising hold_line ("m=51
follows m=16, so 34 lines were skipped") and an offer at count 0 (mixed
pixels). The newest-place phases run at release cycles and sensor offsets
that were measured on the block's own signals at 4 and 2 lanes; the bench
does not check that a later timing still reaches the same cases.

Release run
-----------

The release run is ``make signoff`` on a clean clone of ``2bc1770`` beside the
locked limits, with its build folder linked to an empty folder, at 8 threads
for the partition and 12 for the top and the sign-off command. It started on
2026-12-25 at 16:28 UTC. Two earlier release runs of this release were
stopped during the partition's layout, once for the faults of the first
version of the mend and once for a CI rehearsal that failed (the bench
reached inside the design, and the partition's configuration had no port
budgets for its new ports); none of their products is used.

* Partition (run band-release-5): built in about 20 minutes. Its memory
  clock leads its flops by 1.289 ns (latest flop 2.947 ns); the clock
  script now keeps a delay ahead of the register tree only while the latest
  flop stays inside the 3.15 ns budget, where it used to ask a fixed margin
  of 0.25 ns before trying one. The ECO found setup +1.344 ns and hold
  +0.057 ns before repair and routed clean.
* Top (run top-release-6): clock tree 253 s (log clock lead 1.270 ns), route
  1,734 s with no router marker, ECO 1,127 s. Before the ECO, on its
  extraction, setup +0.109 ns and hold -0.077 ns at the fast corner. The ECO
  inserted 200 hold buffers and 9 antenna diodes and routed clean:

  ======================  ============
  ECO report (extracted)
  ======================  ============
  setup, slow             +0.126 ns
  hold, fast              +0.031 ns
  setup, fast             +2.652 ns
  hold, slow              +0.168 ns
  pins over a limit       3 (fanout, antenna diodes counted)
  worst transition, slow  0.530 ns
  router markers          0
  antenna nets            1
  ======================  ============

In a working build before the release, the top's placement timed at -2.87
ns with ideal clocks on the placement's estimate: SPAN took a 9-bit maximum
and minimum over the bands ahead of its subtraction. SPAN now tests the band
pairs side by side, and the same stage timed at +0.38 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - Setup (slow)
     - Hold (fast)
     - Power
   * - tds_band (band-release-5)
     - SIGNOFF PASS, 29 checks
     - +1.027 ns
     - +0.054 ns
     - 48.44 mW
   * - urbania_tds (top-release-6)
     - SIGNOFF FAIL, 28 passed, ``antenna`` and ``clocks`` failed
     - +0.246 ns
     - +0.059 ns
     - 263.54 mW with the partitions

The top failed two checks, and both sit on the position clock's leaf nets in
the north pins' pocket, which the clock script builds as leaves of at most
eight registers each:

* ``antenna``: "1 nets break an antenna rule: pocket_clock_leaf_5_out on
  Metal2 at u_pos_capture.push_data[40]$_DFF_PN0_/CLK (ratio 205.46, at most
  200.00)". The ECO's three antenna rounds left this net over the rule.
* ``clocks``: "slew/func/typ_1p20V_25C: 169.34 ps (at most 150),
  u_pos_capture.push_data[7]$_DFF_PN0_/CLK; 3 of 7422 pins over", the same
  in shift and bist.

In the ECO's DEF these nets carry 9 antenna diodes (4 on leaf 4's, which
drives ``push_data[7]``, 4 on leaf 5's and 1 on leaf 3's), the number of
diodes that the ECO reports adding, so leaf 4 drives eight register clock
pins and four diodes. That the diodes' load is what lifts leaf 4's slew over
the limit is read from the net, not measured. The fix belongs in a scripted ECO on the routed top, for
example splitting or upsizing these leaves so that their nets need no diode,
followed by the top's sign-off and the own checks; it was not done in this
release.

Own checks
----------

The own checks ran in the release run on both levels' sign-off products:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS: setup +0.223 ns (func and bist, slow), +7.297 ns (shift); hold
       +0.059 ns (fast), +0.168 ns (slow)
   * - Clock insertion
     - PASS: 3.250 ns latest, 2.938 ns mean, 1.596 ns earliest, limit 5.1 ns
   * - Merged supply grid at 1.25 x peak
     - PASS: VDD 11.97 mV, VSS 13.74 mV (limit 24 mV); current density at
       most 0.620 of the limit (TopMetal2, VDD); taps 0.65 of their rail's
       mean or more
   * - Scan shift
     - PASS: partition 4 chains of 484 and 485 flops; top 20 chains, 19 on
       clk of 764 to 773 flops and 597 on pos_clk
   * - Memory BIST on both final netlists
     - PASS, 20,540 cycles, BIST_FAIL 0
   * - Utilization
     - PASS: partition 52.4% at start; top 47.0% of the core less macros
   * - Peak window, reset domains
     - PASS
   * - Four-state
     - FAIL to build: Icarus would not elaborate a part-select of a
       loop-indexed array element in ``shift_gen`` ("Array index expressions
       must be constant here"), so ``four-state-fails`` could not build its
       defect either. Commit ``c354ca6`` writes the same logic as a
       continuous assignment; there ``make four-state`` passes (10 outputs
       known in all 612 cycles) and ``make four-state-fails`` finds its
       defect. The layouts of this run are of ``2bc1770``.

Every other ``-fails`` target failed on its defect as it must.

The release bars ran next. The partition passed with ``--release`` (30
checks). The top's ``--release`` run failed ``antenna`` and ``clocks`` in the
same way and was stopped before its end, when this release's records were
committed.

Main after the release run adds only bench, model and document commits. The
windows run's span phases (``2708539``) catch mutant 32, which survived the
release run's draw; on main the top's function checks pass with mutants 29
of 30 and 18 of 20 and coverage 98.9% of lines and 98.2% of branches.
