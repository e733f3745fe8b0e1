Top fourth pass
===============

The third pass routed and streamed the top for the first time (run
top-route-7, flow ``83496ef``). This pass runs the whole sign-off on that
result, finds the causes of its IR drop, router markers, timing and load
misses, and builds the top again with all of the fixes together (run
top-route-8).

Whole sign-off of top-route-7
-----------------------------

The first whole sign-off run of the top (``signoff run
signoff/urbania_tds.toml --record``) on top-route-7 read:

SIGNOFF FAIL, in 6,983 s (the kit's DRC took nearly all of it). 21 checks
passed (lock, design, size, bench, placement, grid, structure, parasitics,
corners, macros, coverage, equiv, gatesim, constrained, exceptions, sdc,
power, mutants, rtl, levels, goals). Open, with their pending rows: routing
(128 shorts and 31 spacing errors from the router's markers), antenna (218
nets), electrical (45 pins over their capacitance limit, a log A_WEN slew),
slack (setup -0.854 ns in func and bist at the slow corner, hold +0.0005 ns),
clocks (two clock pins at 153.02 ps against 150 at the typical corner) and
lvs (two shorts from the router's markers). Failed: crossings, ir (VSS
1.4833%, VDD 1.2312% against 0.8%) and drc: M2.b 16, M3.b 3 and M4.b 1 in
the north-west pocket (the router's markers), and at the supply taps TM1.b 3
(at (762.64, 13.00), (1178.58, 2621.66) and (3850.50, 13.00) µm), TV2.a 24
and TV2.b 24. Power at the workload: 161.33 mW in all, 45.25 mW of it the
top's own cells and logs. The figures are in runs/signoff.csv.

The tap errors come from the floorplan stage. Where a partition column of
one net joins its margin strap right beside a tap of the other net, the tap's
TopMetal1 reach stands 0.24 µm from the column's stub (VSS stub x = 750.52
to 762.52 µm, VDD tap from 762.76 µm); the tap placement checked overlap
with the other net but not spacing. Where a column of the tap's own net joins
the same strap inside the tap's landing, two TopVia2 arrays on different
grids overlap (the column's from x = 766.52 µm, the tap's from 762.76 µm),
which breaks the cut width and spacing rules.

Two misses were new. The crossings check failed on the configuration's
entry for the reset bypass in shift mode: sign-off 1.6d searches no
crossings in shift mode, so that entry matched nothing. The entry is gone,
with a comment in the configuration; the scan shift simulation shifts every
chain in test mode with both resets held inactive. The IR check read 1.48%
on VSS and 1.23% on VDD at the workload's power against 0.8%.

IR drop: the spine hung from two straps a net
---------------------------------------------

Sign-off's drop map (instance voltages) showed a floor of 11 to 14.7 mV under
the whole spine, rising towards its east end, and a few rows at 15 to 18 mV
beside the logs. Two faults in the top's grid caused them.

* The TopMetal1 columns over the partitions ended at the last TopMetal2
  strap over their partition, 32 to 46 µm short of the spine's first strap
  (for example x = 550.5 µm: the column ends at y = 1113.7 µm, the spine's
  strap begins at 1156.3 µm). Only two TopMetal1 shapes of each net crossed
  that gap: the channel pair and the west margin pair. The spine's whole
  current therefore ran through those two, which is also why the merged
  analysis had found the channel's strap carrying most of it. Each column
  now continues into the spine to the nearest strap of its own net. Over the
  mirrored east partitions the VDD columns fall exactly on the spine's VSS
  straps, so there a bridge below the VSS strap joins the column to the
  nearest VDD strap of the spine. All 176 columns are joined: 132 straight,
  44 by bridges, none blocked (the floorplan stage fails if one is).
* The logs' grid kept the core grid out of a 10 µm halo, but the rows are
  cut only 5 µm from the logs. The rails of the rows beside the logs (VSS
  at y = 1224.72 µm and VDD at 1402.38 µm) therefore had no via stack to
  TopMetal1 between x = 90 and 894 µm and were fed from the ends of the logs
  through up to 800 µm of Metal1. Sign-off's worst points (VSS 17.8 mV at
  (426.96, 1225.11) µm, VDD 14.8 mV at (594.48, 1402.89) µm) lie on those
  rails, and the merged analysis found 51.2 mV there at 1.25 times the
  workload's power. The logs' grid halo is now 4 µm, and the rails beside
  the logs have their stacks.

The merged analysis (``scripts/power_grid.py``, 1.25 times the workload
power) read:

.. list-table:: Merged IR drop of both grids at 1.25 times the workload power
   :header-rows: 1

   * - Database
     - Top power
     - VDD
     - VSS
   * - top-route-7, routed
     - sign-off's power run, 45.25 mW
     - 51.17 mV
     - 39.36 mV
   * - top-route-8's placement, fixed grid
     - estimate from the partition's power density (development input)
     - 8.70 mV
     - 10.24 mV

Router markers: via stacks under every TopMetal1 strap
------------------------------------------------------

90 of top-route-7's 173 router markers lay in a 26 by 14 µm spot of the
north-west pocket at x = 51 to 77 µm. That is the west margin's TopMetal1
pair (x = 53.4 to 81.4 µm). Every rail met each 12 µm strap through a stack
of vias on Metal2 to Metal5 as wide as the strap (29 cuts a layer), which
closed the strap's width to vertical wires on every row: 28 µm of every
100 µm along the spine and across the pocket. The stacks now have four
columns of cuts (about 1.8 µm). A rail's share of the spine's current is
about 25 µA, about 0.5 mV through four cuts a layer at the 20 ohms a cut
that sign-off's analysis takes.

Timing and load: the placement estimate was light
-------------------------------------------------

Sign-off's timing read setup 0.65 ns worse than the route stage's own
report, and 45 port input buffers over their 300 fF limit (worst 390.6 fF on
a 1.3 mm wire from the west edge). The paths in question were slew-bound:
a flop driving 314 fF at a slew of 1.6 ns, a nor2_1 at 1.8 ns and an
o21ai_1 at 2.3 ns. Comparing the placement estimate's wire capacitance with
sign-off's slow-corner extraction on 3,888 nets of top-route-7 (all 2,000
longest, one in twenty of the rest) gave:

.. list-table:: Sign-off's slow-corner wire capacitance over the placement estimate
   :header-rows: 1

   * - Net bounding box, half perimeter
     - Nets
     - Median
     - 90th percentile
   * - under 50 µm
     - 1,414
     - 1.26
     - 1.64
   * - 50 to 150 µm
     - 326
     - 1.25
     - 1.48
   * - 150 to 300 µm
     - 132
     - 1.23
     - 1.49
   * - 300 to 600 µm
     - 784
     - 1.25
     - 1.60
   * - 600 to 1,200 µm
     - 787
     - 1.35
     - 1.62
   * - over 1,200 µm
     - 445
     - 1.32
     - 1.61

Sign-off also takes 20 ohms for each Via1 to Via4 cut, where the kit's
estimate takes 2. The top's repairs after the clock tree and before routing
now estimate signal wires at 1.3 times the kit's capacitance and vias at
sign-off's resistance; with their 20% margins they cover the 90th
percentile. The route stage also repairs setup (0.1 ns margin, no
buffering) and hold (0.1 ns margin) once more before global routing, with
the test-mode inputs held again.

With the heavier estimate, the clock-tree stage's setup repair strung chains
of up to 29 rebuffer cells on side paths (-0.98 ns from u_reg_port.offset_b
into u_line_param.origin_b_q). The route stage removes every rebuffer cell
that drives or is driven by another (52 on that database, which then read
-0.33 ns) before its own repair. The port buffers and their repeaters then
filled 94% of the 40 µm pocket, and legalization failed on 12 of them; the
pocket is 80 µm tall now.

Antennas
--------

The antenna round after detailed routing had stopped top-route-6 with
DRT-0352: its incremental global route, which had allowed no congestion,
marked the overflowing spine's guides congested. Antenna repair at the top
now allows congestion, as the top's global route does, and the route stage
runs one antenna round. The first detailed route is saved as
route_detailed.odb, so that a failing round leaves the routed database.

Result of top-route-8
---------------------

Run top-route-8 (flow ``6e92a47``, eight threads): floorplan 233 s, global
placement 361 s (it diverged and reverted to iteration 1,313 at an overflow
of 0.193, as every top placement has), placement 77 s, scan 65 s, clock tree
332 s, route 3,562 s.

* Clock-tree stage, with the heavier wire estimate: setup -0.64 ns, hold
  +0.04 ns. The route stage removed 43 chained rebuffer cells, repaired the
  test-mode nets (22 buffers), then setup to +0.062 ns (23 cells resized, no
  buffering) and hold to its 0.1 ns margin (1,120 hold buffers), all on
  placement estimates.
* Global route: overflow 2 on one Metal5 edge (top-route-7: 90 edges).
* Detailed route: 17,709, 8,347, 6,731, 226, 20 and 0 markers after rounds
  0 to 5 (top-route-7: 32,233 after round 0 and 173 after round 12). The
  antenna round found 229 nets, added 287 diodes and a jumper, and the router
  ended it with 8,056, 952, 801, 50 and 0 markers. 11 nets stay over the
  antenna ratio.
* The route stage's own report still reads the global route's estimate
  (setup -0.11 ns, hold -0.18 ns), since its extraction is not read back; it
  is no guide to the routed timing.

Whole sign-off of top-route-8 (``signoff run signoff/urbania_tds.toml -j 10
--record``, from commit ``1940163``, whose sign-off configuration is that of
``6e92a47``):

SIGNOFF FAIL, in 7,330 s, again nearly all of it the kit's DRC. 22 checks
passed, among them grid, crossings, gatesim, equiv, power, mutants and
coverage. Open with their pending rows: routing (three shorts of VDD with
north pins at the die's top edge, though the router ended with none),
antenna (11 nets), electrical (one input buffer at 328 fF against 300),
slack (setup -0.227 ns in func and bist at the slow corner, 17 endpoints,
0.918 ns in all; hold +0.026 ns at the fast corner), clocks (8 pos_clk
register clock pins at up to 184.98 ps against 150 at the typical corner)
and lvs (one short, the routing check's). Failed before their rows were
written: ir (VSS 0.867%, VDD passes) and drc (TV2.a 904, TV2.b 6,536,
TM1.b 3, M2.b 2). Power at the workload 161.50 mW, 45.4 mW of it the
top's own. Against top-route-7: setup -0.227 against -0.854 ns, 1 load
miss against 45, 11 antenna nets against 218, no router marker against
173, IR 0.867% against 1.48%.

The TopVia2 errors sit at the spine ends of the partition columns. Where a
column's stub crosses the spine's first strap, the spine's own TopMetal1
strap of the same net crosses it a few µm away through pdngen's generated
array, and the stub's array, laid on the column's grid, overlaps it. The
floorplan stage's via placement now keeps clear of every existing TopVia2
cut of the net, pdngen's arrays included (commit ``58d26ac``); a probe of
all TopVia2 cut pairs finds 6,384 pairs closer than 1.96 µm in both axes on
top-route-8's floorplan and none on the new one. This pass's stream keeps
the errors.

Own checks on the same run's netlist, parasitics and power (``make
flat-timing clock-insertion utilization scan-shift-top bist-netlist
power-grid``): clock insertion, utilization, scan shift, BIST and the
merged IR pass; flat timing fails (setup -0.473 ns, hold -0.022 ns). The
figures are in the record "Own checks on the latest databases".

What this pass leaves
---------------------

* The pocket of port buffers still holds the top's last shorts and its
  worst drop: three shorts of VDD with north pins at the die's top edge
  (x = 74.8 to 75.9 µm; sign-off's routing check and LVS), and 0.867% of
  VSS drop at its east end. The router reported no marker there. The stream
  shows the cause: the pocket's top rail runs along the die's edge, and the
  via stack that joins it to the west margin's VDD strap has Metal2 pads
  (x = 74.645 to 76.075 µm) over the three pins. The pocket's top row is
  gone in the floorplan stage of commit ``aecc0da``; a probe of signal pins
  against supply shapes finds the three pins on top-route-8's floorplan and
  none on the new one. The drop is not the pocket's alone: sign-off's instance
  voltages read 7.8 to 10.4 mV of VSS drop across the pocket, the same at
  every x, and up to 9.81 mV (0.82%) in the spine, so the feed from the taps
  to the spine and pocket is what remains to be lowered. VDD reads at most
  9.24 mV (0.77%), on the rows beside log A.
  Its pos_clk registers hang on a leaf buffer in the spine, 1.15 mm away,
  which gives 8 clock pins up to 185 ps of slew.
* Setup -0.227 ns (17 endpoints) on weak drivers in the position logs, one
  input buffer at 328 fF, and 11 antenna nets, all of which a timing and
  electrical ECO on the routed database should take. The ECO stage as it
  stands does not serve the top: it frees the scan enable without the
  clock stage's flow-only multicycle, so its first setup repair read
  -4.6 ns on 5,415 scan enable pins and then stopped on RSZ-0074 (a global
  route tree it could not rebuild).
* The tap spacing fix (commit ``c20016b``) came after top-route-8's
  floorplan, so this run's stream still carries the taps' TM1.b and TopVia2
  errors.
