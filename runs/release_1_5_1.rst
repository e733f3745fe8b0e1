Release 1.5.1: the whole sign-off runs through
==============================================

Release 1.5.1 has release 1.5's logic; ``shift_gen`` registers its clamped tap
places from a net array (commit ``c354ca6``), which Icarus elaborates. The
changes are in the flow: ``make signoff`` on a clean checkout of commit
``44ec9b2`` stopped in the top's ECO, and release 1.5's top had failed
sign-off's ``antenna`` and ``clocks`` checks on the pocket's position-clock
leaves.

The ECO stop
------------

``make signoff`` on a clean checkout of ``44ec9b2`` ended in the top's ECO:

::

    [ERROR DRT-0352] Input route guides are congested.
    ECO: FAIL: detailed_route stopped (DRT-0352); the database is left as eco_failed.odb

No level was signed off, since the sign-off command ran only after the
hand-off of both levels. Run top-route-26 repeated this on this machine from
an empty build folder at the Makefile's thread counts (``make
urbania_tds-eco``): the route stage took 1,387 s, the ECO routed its 536 new
cells with no marker, and its first antenna round put 16 diodes and 1 jumper
on the 14 nets over the antenna ratio. The detailed route that followed
refused the guides: ``repair_antennas`` reroutes the nets that it changes by
global routing, and without ``-allow_congestion`` that route marks the guides
as congested wherever overflow remains. The ECO's own global routes allow
congestion, as the top keeps some overflow; the route stage passes
``-allow_congestion`` to ``repair_antennas`` through the top's routing
settings, which the ECO does not read.

The ECO now gives ``repair_antennas`` its own congestion setting. On the same
routed database (top-route-26, the ECO at 6 threads) its three antenna rounds
routed with no marker (16, 2 and 1 diodes), timing closed on the ECO's
extraction (setup +0.092 ns, hold +0.034 ns), and one net stayed over the
ratio: ``net14989``, a buffer's input 300 µm from its driver in the west
margin, Metal2 cumulative ratio 284.10 against 200, with four diodes on the
net. The ECO passed that result, as it asks only for no more antenna nets
than its input had (7); sign-off was not run on that layout.

``make signoff`` now builds and signs off each level in turn, the partition
first, so that a level whose layout stops leaves the other's sign-off, and it
fails at its end if any step failed or could not run.

The pocket's clock leaves
-------------------------

The position capture's 57 registers in the north-west pocket are clocked by a
branch of their own from the ``pos_clk`` pin's net. The clock script grouped
them eight to a leaf by x alone, but placement leaves some of them one by one
down the west margin's rows, from 1,536 to 2,413 µm up the die. On the placed
top of ``44ec9b2`` three of the eight leaves spanned 640 to 1,070 µm of height,
and the leaves' bounding boxes summed 3,207 µm of half perimeter. Release
1.5's failures lay on two of these leaf nets; its layout was not kept, so
their lengths there were not measured.

The script now halves a set of registers across the longer side of its
bounding box until each group has at most eight and fits in 100 µm. On the
same placement that gives 13 leaves, the tallest 68 µm, summing 515 µm; four
leaves clock one register each. Two middle buffers (``sg13g2_buf_16``) carry
the 13 leaves, since the clock-tree stage reported the branch buffer over the
fanout limit of 8 with 13 leaves on it.

The spine's rows beside the logs
--------------------------------

Run top-release-7 (commit ``3d01b9d``, with both mends above) passed every
check of the top's sign-off that it reached, ``antenna`` and ``clocks``
among them, except ``ir``:

::

    FAIL  ir           1 of 2 items passed, 489 s
            fail drop/VSS: 0.88975 % (at most 0.8), 10.7 mV at place10828 (892.765, 1473.99)

Sign-off's voltage map shows 16 cells at 10.7 mV, all on the spine's top row
between x = 889.7 and 950.8 µm, against 8.4 mV at 955 µm and about 8 mV
elsewhere along that row. The spine rows beside the logs started at the
logs' halo (889.44 µm), and the first TopMetal1 straps that their rails
cross lie 61 to 64 µm further east (VSS), with the rails' first via stacks
at about 959 µm, so those rail ends were fed from one side only; clock
buffers sat on that end of the top row. The rows beside the logs now start under the first TopMetal1 pair east
of the logs (953.76 µm), where on the floorplan the VSS rail's first stack is
5 µm from its end and the VDD rail's 21 µm. 38 rows lose 64 µm each. The
cause was read from the voltage map; the run below measures the effect. That
run was stopped during the kit's DRC, so the rest of its sign-off (``drc``
and the checks after it), its own checks and its release bars did not run.

A second ECO round
------------------

Run top-release-8 (commit ``43c4a99``) laid out the top again from its
floorplan in the same build folder: the partition's inputs had not changed,
so its stages were not run again. The top's ECO inserted 194 hold buffers
and routed with no marker and no antenna net, but its extraction of the
result read setup -0.002 ns at the slow corner (``sen2_line[1]`` into
``sensor_pipe``, through a hold buffer on the input) and hold -0.012 ns at
the fast corner (``reg_addr[3]`` into ``reg_port``, with the ECO's
minimum input delay of -0.1 ns), where repair's estimate had read +0.091 ns
and +0.081 ns. The ECO wrote no result, so the top was not signed off, and
``make signoff`` then tried the top's ECO again for the hand-off and for the
own checks. The partition signed off again with ``--record`` (29 checks).

The ECO now works in rounds (at most two): a round whose extracted timing is
short of the pass mark, with every other check met, keeps its result as
``eco_round_1.odb``, and the next round repairs that result on its own
extraction. Run on top-release-8's first-round result at 12 threads, the
second round inserted 15 cells, resized 3, routed with no marker and no
antenna net, and read setup +0.363 ns and hold +0.080 ns. ``make signoff``
now runs the hand-off and the own checks only when both levels built.

The release run
---------------

``make signoff`` at commit ``b0456a3``, started at 13:45, in the clone that
began empty at ``3d01b9d`` for run top-release-7, whose build folder it
shares: the partition's stages were kept, since their inputs had not
changed, except its ECO stage, whose script changed and which gave the same
database by checksum. The top was laid out anew from its floorplan.

* Partition (band-release-6): route 532 s, ECO 44 s with nothing to fix,
  memory clock lead 1.201 ns.
* Top (run top-release-9): floorplan with 38 spine rows trimmed, clock tree
  170 s (12 pocket leaves on 2 middle buffers, log clock lead 1.289 ns),
  route 1,257 s with no router marker and 2 antenna nets. The ECO's first
  round ended as top-release-8's (setup -0.002 ns, hold -0.012 ns on its
  extraction), and its second round passed:

  ======================  ============
  ECO report (extracted)
  ======================  ============
  setup, slow             +0.363 ns
  hold, fast              +0.080 ns
  setup, fast             +2.627 ns
  hold, slow              +0.180 ns
  pins over a limit       6 (transition, the flow's target)
  worst transition, slow  1.660 ns
  router markers          0
  antenna nets            0
  ======================  ============

Sign-off with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - Setup (slow)
     - Hold (fast)
     - Power
     - Static IR drop
   * - tds_band (band-release-6)
     - SIGNOFF PASS, 29 checks
     - +0.977 ns
     - +0.054 ns
     - 48.43 mW
     - 0.055% (0.66 mV)
   * - urbania_tds (top-release-9)
     - SIGNOFF PASS, 30 checks
     - +0.317 ns
     - +0.080 ns
     - 265.56 mW with the partitions
     - 0.69% VSS (8.30 mV), 0.65% VDD

The top's ``antenna`` and ``clocks`` checks pass, kit DRC found no marker in
any deck (2,582 s) and LVS is clean at both levels. The partition signed off
with ``--record`` in each of the three runs of this clone (``3d01b9d``,
``43c4a99``, ``b0456a3``), 29 checks each time.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS: setup +0.404 ns (func and bist, slow), +7.354 ns (shift); hold
       +0.069 ns (fast), +0.180 ns (slow)
   * - Clock insertion
     - PASS: 3.384 ns latest, 2.867 ns mean, 1.604 ns earliest, limit 5.1 ns
   * - Merged supply grid at 1.25 x peak
     - PASS: VDD 11.53 mV, VSS 12.53 mV (limit 24 mV); current density at
       most 0.626 of the limit (TopMetal2, VDD); taps 0.65 of their rail's
       mean or more
   * - Scan shift
     - PASS: partition 4 chains of 484 and 485 flops; top 20 chains, 19 on
       clk of 764 to 773 flops and 597 on pos_clk
   * - Memory BIST on both final netlists
     - PASS, 20,540 cycles, BIST_FAIL 0
   * - Utilization
     - PASS: partition 52.4% at start; top 47.4% of the core less macros
   * - Peak window, reset domains
     - PASS
   * - Four-state
     - PASS: 10 outputs known in all 612 cycles

Every ``-fails`` target found its defect, and no own check or ``-fails``
target stopped the run with an error.

Release bars
------------

``make signoff`` runs the release bars for a level unless a row of
``signoff/pending`` starts with the level's name; the two rows there, on the
views' arcs, start with ``view-arcs-``, so both levels ran them: ``tds_band`` SIGNOFF PASS with
``--release`` (30 checks) and ``urbania_tds`` SIGNOFF PASS with
``--release`` (31 checks, ``record`` among them: the run's main figures within
2% of ``runs/signoff.csv`` as the ``--record`` run wrote it). ``make
signoff`` ended at 15:38 after 1 hour and 54 minutes, with no step failed
(make reported no error; its exit status was not captured).

CI
--

``.ci/run`` on a clean clone of ``b0456a3`` with an empty home folder
passed, with the bench at 4 and 2 lanes passing 24 of 24 runs.
