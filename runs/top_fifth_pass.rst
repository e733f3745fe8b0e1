Top fifth pass
==============

The fourth pass left the top (run top-route-8) with setup 0.227 ns short,
one input buffer over its load, 8 ``pos_clk`` clock pins over the slew
limit, 11 antenna nets, three shorts at the die's top edge, the top's own VSS
drop at 0.867% and the kit's DRC on the TopVia2 arrays and the taps. This
pass rebuilds both levels from one commit with every fix in one run of each
(runs band-route-3 and top-route-10), with an ECO stage after routing that both
levels now pass through.

Changes
-------

Transition target
  Data slews of 1.6 to 2.3 ns showed that repair had no target below the
  kit's 2.5 ns table limit. Every repair step now holds each net to 1.0 ns
  (derived in the plan's section "Transition target"). On top-route-8's
  sign-off netlist and parasitics, 1,834 switching pins were over 1.0 ns, the
  worst at 2.21 ns (``_51973_/A``); on the partition of band-route-2, 335 pins,
  the worst at 1.84 ns.

ECO stage
  The stage after routing reads the routed database, extracts it with
  sign-off's via resistances and, at the top, sign-off's capacitance scale
  (1.12 at the slow corner, 0.88 at the fast one), and repairs transition,
  capacitance, setup, hold and antennas in functional mode with the scan
  enable held, as sign-off reads it. Each mode (func, shift, bist) is then
  timed on its result with its own constraints, in a session of its own.
  The stream, the views, the picture and sign-off read its result. Run on
  top-route-8's routed database, its extraction read setup -0.227 ns (TNS
  -0.918 ns) and hold +0.002 ns, against sign-off's -0.227 ns, -0.918 ns and
  +0.026 ns, and 1,856 pins over a limit.

Scan balance
  The top's 6,397 own ``clk`` flops are spread over all 19 ``clk`` chains:
  each chain through a partition continues through the 262 to 264 top flops
  nearest the partition's scan output, and chains 16 to 18 take the rest.
  The scan stage's log reads ``clk: 13873 flops over 19 chains, mean 730``.

Margin straps and taps
  Sign-off's current map of top-route-8 showed each south tap's current
  running sideways along the 4 µm TopMetal2 margin strap, up to 15.7 mA in
  one 10 µm step next to a tap (0.5 mV per 10 µm), and its instance voltages
  read 3.2 to 5.5 mV of VSS drop already within the south margin. The margin
  straps are 12 µm now, the inner one over the partitions' outer 14 µm, and
  the taps 40 µm wide. The merged analysis (``scripts/power_grid.py``, 1.25
  times peak, the top's power estimated from its placed area, the same
  partition power for both) on the placed top read:

  ============  ==============  ==============
  Rail          top-route-8     this pass
  ============  ==============  ==============
  VDD           9.18 mV         6.42 mV
  VSS           10.62 mV        6.44 mV
  ============  ==============  ==============

pos_clk leaves
  The tree builder's leaves for the pocket's ``pos_clk`` registers were
  legalized into the spine, since the west margin has no rows between. Four
  leaf nets had registers 368 to 784 µm from their buffer. Each such group
  now gets a leaf buffer of its own at its centre, fed by the old leaf's
  parent.

Hold of the sensor inputs
  Flat timing read the west sensor inputs' hold 0.048 ns worse than the top
  alone, since their budgets count from the top's mean register arrival. The
  ECO's hold repair at the top aims 0.08 ns above a pass mark of 0.

Grid geometry check
  ``scripts/check_grid_geometry.py`` holds each level's floorplan to the
  rules that its shapes broke before. On top-route-8's floorplan it finds
  5,922 TopVia2 cut pairs under 1.06 µm, 3 signal pins on supply shapes and 6
  TopMetal1 spacings between the nets; on this pass's floorplan, none.

Partition rebuild (run band-route-3)
------------------------------------

The transition target and the ECO stage are in files that the partition
reads, so it was rebuilt from synthesis (flow ``a3d5c64``, eight threads)
and signed off again with ``--record`` from that commit. Its route stage
reached 0 router markers (6 after the first pass) with no global-route
overflow. Its ECO found 7 pins over the 1.0 ns target on the extraction and
no timing miss; one round put in 7 ``sg13g2_buf_1`` and resized 6 cells, and
the router ended with 0 violations. From ``reports/eco.rpt``:

::

    before the ECO (extracted):
      worst setup slack, slow       1.786 ns
      worst hold slack, fast        0.038 ns
      pins over a transition, capacitance or fanout limit: 7
      worst transition, slow: 1.140 ns at place5227/A (limit 1.000 ns)
    after the ECO (extracted):
      worst setup slack, slow       1.205 ns
      worst hold slack, fast        0.057 ns
      pins over a transition, capacitance or fanout limit: 0

The ECO stage's code was changed after this run (a level may scale its
extraction per corner, which the partition does not). Run again with the
changed code at eight threads, it wrote an ``eco.odb`` and ``eco.def`` byte
for byte equal to this run's, and the mode timing gave the same figures, so
the partition's products are those of the final commit.

Whole sign-off (``signoff run signoff/tds_band.toml -j 6 --record``):
SIGNOFF PASS, 29 checks passed (the die-area goal among them), not
applicable: frozen, rebuilt, levels, faults, record.

============================  ==============  ==============
Figure                        band-route-2    band-route-3
============================  ==============  ==============
Setup, slow (func and bist)   +1.482 ns       +0.905 ns
Hold, fast                    +0.048 ns       +0.057 ns
Clock latency (slow)          2.18 ns         2.20 ns
Clock slew (typical)          69.1 ps         78.1 ps
Power at the workload         29.0 mW         29.06 mW
IR drop, VSS                  0.047%          0.050%
Cell area                     309,437 µm²     313,800 µm²
Pins over 1.0 ns (slow)       335 (1.84 ns)   0 (worst 0.93 ns)
Kit DRC, LVS                  clean           clean
============================  ==============  ==============

The worst transitions come from ``scripts/worst_slew.tcl`` on each run's
sign-off netlist and slow-corner parasitics. Setup fell by 0.58 ns. Its worst
path now runs from ``band_index_reg[0]`` into ``u_shift.column_shift[103]``;
we did not trace what changed on it, since it keeps 0.9 ns.

Top rebuild (run top-route-10): route stage failed
--------------------------------------------------

The top was rebuilt from synthesis on the partition of band-route-3 (flow
``94d947e``, eight threads). The scan stage balanced the chains (``chain 16:
731 flops``, ``chain 17: 731``, ``chain 18: 731``, each partition chain 262 to
264 more), and the clock stage gave the four far ``pos_clk`` groups their own
leaves. The partition clock pins were reached at 0.834 ns, the latest
register at 3.698 ns.

The new transition target made the placement stage's repair insert 207
buffers (219 slew violations) and the clock stage's 1,715 buffers in 396 nets
(494 slew violations), against 4 and 1,296 in 39 nets on top-route-8. The
route stage's hold repair, at its margin of 0.1 ns on the sign-off wire
estimates, found 1,399 endpoints and inserted 1,568 buffers (1,083 and 1,120
on top-route-8). Global routing then ended with 376 overflowing edges,
against 2:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2002662        570346           28.48%             4 /  9 / 376

They lie at the spine's west end between the logs (x 0 to 800 µm, y 1,400 to
1,500 µm), 292 of them vertical. Detailed routing came down from 27,463
markers to 422 after its twelve rounds (top-route-8: 17,709 to 0 by round 5),
all in the same place, on Metal4 and Metal5: 317 shorts, 94 spacing and 11
cut spacing, between the sensor data nets, their buffers and the logs' Metal5
straps and pins. The antenna round then found 188 nets and failed to place 18
of its diodes there (``DPL-0036``), which stopped the stage before it wrote
``final.odb``. The run has no routed result, so it has no ECO, stream or
sign-off.

Trials at global route
~~~~~~~~~~~~~~~~~~~~~~

Each trial started from top-route-10's global placement in a scratch build
(five or seven threads), ran the placement, scan and clock-tree stages and
stopped after the route stage's first global route. The hold buffers are
those of the route stage's own hold repair.

==============================================  =========  ========  ===========
Trial                                           Buffers    Hold      Overflow
                                                after CTS  buffers   (edges)
==============================================  =========  ========  ===========
top-route-10: 1.0 ns throughout, balanced scan  1,715 +    1,568     376
                                                827
1.0 ns throughout, scan as in top-route-8       1,698 +    1,588     stopped
                                                821                  (DPL-0036)
no target, balanced scan                        1,289 +    1,575     12
                                                165
no target, scan as in top-route-8               1,291 +    1,594     6
                                                158
1.0 ns, then 1.5 ns after the tree              1,715 +    1,577     69
                                                117
1.0 ns, then 1.3 ns after the tree              1,715 +    1,569     89
                                                135
1.0 ns, then 1.5 ns; route hold margin 0.05 ns  as above   16        31
==============================================  =========  ========  ===========

The transition target is what filled the rows between the logs: the second
trial, with the old scan order, could not even legalize the route stage's
repairs there. The scan balance costs a few edges (12 against 6). The top
now holds 1.0 ns through placement and the first repair of the clock-tree
stage, whose code it shares with the partition, and 1.5 ns after the tree
and in the ECO. The route stage's hold repair uses a margin of 0.05 ns, since
the ECO makes the final hold repair on its extraction. That is run
top-route-11, from commit ``928fedf``.

Top rebuild (run top-route-11)
------------------------------

Run top-route-11 rebuilt the top from synthesis with the flow of ``928fedf``
at eight threads, on the partition of band-route-3. Stage times: synthesis
42 s, floorplan 201 s, global placement 301 s, placement 67 s, scan 42 s,
clock tree 267 s, route 2,942 s, ECO 1,346 s, mode timing 136 s, stream 15 s.

* Scan: ``clk: 13873 flops over 19 chains, mean 730``; chains 16 to 18 hold
  731 flops each, each partition chain 467 or 468 and then 262 to 264 of the
  top's, chain 19 (``pos_clk``) 595.
* Clock tree: four ``pos_clk`` groups got a leaf of their own (5, 4, 5 and 4
  registers, 877, 890, 356 and 436 µm from their old leaf). Partition clock
  pins at 0.834 ns, the latest register at 3.698 ns (slow, the stage's
  estimate).
* Global route (the route stage's congestion summary):

  ::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      Total          2002662        557433           27.83%             2 /  3 / 31

* Detailed route: 24,182, 8,259, 7,059, 178, 1, 1 and 0 markers over its
  rounds (23 minutes). The antenna round found 236 nets, put in 358 diodes
  and routed again to 0 markers.
* ECO, on its extraction with sign-off's via resistances and capacitance
  scale (``reports/eco.rpt``):

  ===============================  ==============  ==============
  Figure                           before          after
  ===============================  ==============  ==============
  Setup, slow                      +0.068 ns       +0.086 ns
  Hold, fast                       -0.037 ns       +0.070 ns
  Hold, slow                       -0.023 ns       +0.237 ns
  Hold TNS, fast                   -0.282 ns       0
  Pins over a limit                8               1
  Antenna nets                     9               0
  Router markers                   0               0
  ===============================  ==============  ==============

  The round put in 290 ``sg13g2_buf_1`` for hold, resized 3 cells and added
  17 diodes. Its worst setup path runs inside log B's write data
  (``u_pos_log.g_row[1].din[0]`` to ``din[31]``, +0.086 ns at the slow
  corner), its worst hold path from ``u_sensor_pipe.g_band[2].west_data[1]``
  to ``u_line_param.band_d[21]`` (+0.070 ns at the fast corner). Each mode
  on the result (``reports/eco_modes.txt``): func and bist setup +0.086 ns,
  shift setup +7.435 ns, hold +0.070 ns (fast) and +0.237 ns (slow) in every
  mode.

Sign-off of top-route-11
~~~~~~~~~~~~~~~~~~~~~~~~

The whole run (``signoff run signoff/urbania_tds.toml -j 8 --record``, from
commit ``486b574``, after the top's pending rows of top-route-8 were removed)
was stopped at the session's end while the kit's DRC was still running. It wrote no verdict and no figures to ``runs/signoff.csv``.
Its log shows, check by check:

* passed (24): lock, design, size, bench, placement, antenna, grid,
  structure, crossings, coverage, equiv, parasitics, electrical (28 items),
  slack (57 items), corners, macros, constrained, exceptions, gatesim, sdc,
  power, ir, rtl, mutants;
* failed (3): clocks, routing, lvs;
* not reached: drc, levels, goals, faults, record.

From its reports: setup +0.0855 ns in func and bist at the slow corner
(+7.435 ns in shift), hold +0.0697 ns at the fast corner in every mode, the
same as the ECO's extraction to within a picosecond. The top's own drop at the
workload's power is 0.56% on VDD (6.67 mV) and 0.67% on VSS (8.01 mV), against
0.8% (top-route-8: VSS 0.867%). The top's own cells draw 47.1 mW (sign-off's
instance power).

The failures:

::

    FAIL  clocks       fail slew/func/typ_1p20V_25C: 331.33 ps (at most 150), spine_clamp[2]$_DFF_PN0_/CLK; 100 of 6999 pins over
    FAIL  routing      fail shorts: 3 shorts: VSS to the obstruction of u_band2 on TopMetal1 at 3506.870 2601.610 um,
                       VDD to the obstruction of u_band1 on TopMetal1 at 712.570 23.180 um, VDD to VSS on TopVia2 at 713.630 22.950 um
    FAIL  lvs          fail shorts: 1 shorts: VDD [_36113_/VDD (2508.96, 1309.77)] with VSS [_36113_/VSS (2508.96, 1309.77)]

* Clock slew: the clock stage legalizes its new buffers with a displacement
  of up to 1,000 µm. In top-route-11 the leaf buffers of clk at the spine's
  east part stand up to 1.4 mm from their registers
  (``clkbuf_9_348__f_clk_regs`` at x = 4,207 µm drives seven registers at x =
  2,819 to 3,115 µm). The transition target's repairs put about 600 more
  buffers into the spine ahead of the tree than top-route-8 had, so the
  legalizer found no room near the sinks. The fix belongs in the clock stage
  (leaf buffers placed and legalized ahead of the other cells, or space kept
  for them).
* Tap shorts: with 12 µm margin straps the inner strap lies over the
  partitions' outer 14 µm. The inner net's tap reaches it through TopMetal1
  and a TopVia2 array, and those land on the partition's own TopMetal1 supply
  of the other net. The floorplan's grid geometry check now reads each
  partition's database and finds 67 such overlapping shapes on this
  floorplan, none on the floorplan of ``aecc0da``. The fix belongs in the tap
  geometry (the inner net reaching its strap in TopMetal2 through a gap in
  the outer strap, or the inner strap kept in the margin where the taps
  land).

The kit's DRC decks that had finished when the run was stopped (all but the
longest) found 6 markers, all at the inner supply taps: Slt.c.TM1 5, the
TopMetal1 reach of each inner tap (40 by 34 µm, for example the polygon from
(708.76, 0) to (748.76, 34) µm), which is wider than the 30 µm above which the
kit wants slits, and TM1.b 1 beside the south tap at x = 3,867.8 µm. The taps
were 30 µm wide before this pass and should go back to that width.

Own checks on top-route-11
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the stopped run's netlist, parasitics and power, with the partition of
band-route-3:

================  ====================================================  ======
Check             Result                                                Verdict
================  ====================================================  ======
scan-shift-top    20 chains flush: 19 on clk of 730 to 736 flops,       PASS
                  595 on pos_clk
bist-netlist      all 18 memories pass                                  PASS
clock-insertion   latest 3.278 ns, mean 2.885 ns, earliest 1.582 ns     PASS
flat-timing       setup -0.295 ns (func and bist, slow, 5 endpoints),   FAIL
                  hold +0.034 ns (fast)
utilization       42.6% of the core less macros                         PASS
power-grid        VDD 9.09 mV, VSS 10.58 mV at 1.25 times peak;         PASS
                  worst current density 0.61 of the 70% limit
================  ====================================================  ======

Flat timing's worst path is the ECO's and sign-off's worst path inside log B
(``u_pos_log.g_row[1].din[0]`` to ``din[31]``), read 0.38 ns worse over both
levels. The record "Top sixth pass" traces it to the Liberty revision that
the flat check read. The merged drop map of VSS (blue 0 mV, yellow 24 mV;
worst 10.58 mV at ``clkbuf_9_478__f_clk_regs``, (3,921.4, 1,472.3) µm) was
committed as ``runs/urbania_tds_merged_ir_vss.png`` at the time and has since
been replaced by top-route-12's. The tap currents at
1.25 times peak are 28.5 to 42.2 mA on VDD (the north taps the highest) and
32.9 to 35.2 mA on VSS.

The worst data transition on the stopped run's netlist and slow-corner
parasitics (``scripts/worst_slew.tcl``) is 1.48 ns (``place13103/A``), with
409 pins over 1.0 ns and none over the top's 1.5 ns.
