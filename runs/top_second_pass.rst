Top second pass
===============

The first pass of the top stalled in detailed routing at 1,569 markers (run
record *Top first pass to GDS*). This pass finds the cause, changes the
floorplan and the clock tree stage, and takes the top to GDS. Each trial below
ran the top's stages from the committed scripts at eight threads, in a scratch
copy of the build folder, and was judged at global route or after the clock
tree.

Cause of the stall
------------------

At the stall, 693 of the 1,569 markers were Metal5 shorts, 296 Metal4 shorts
and 58 Via4 spacing errors. The partition's abstract shows its own wires on
Metal2 to Metal5 rather than a full obstruction, so the global router counted
the partitions' free Metal5 as capacity (1,667,503 of the layer's resources
against 553,086 over the rest of the die) and sent routes across the line
memories, where detailed routing then had to thread them between the
partition's straps and vias. Routed again with the partitions closed below
TopMetal1, the same clock-tree database overflowed on 9,791 edges (7,103 on
Metal5). The overflow lay at x = 250 to 880 µm, where the logs leave only the
rows between them, and the worst column lacked about 150 horizontal tracks.

.. list-table:: Global route, ten rounds, adjustments of 0.3 on Metal2 and Metal3 and 0.1 above
   :header-rows: 1

   * - Database
     - Partitions
     - Spine
     - Overflowing edges
   * - clock tree, first pass
     - open to the top
     - 260 µm
     - 456
   * - clock tree, first pass
     - closed below TopMetal1
     - 260 µm
     - 9,791
   * - placed, this pass
     - closed below TopMetal1
     - 340 µm
     - 54
   * - placed, placement density 0.5
     - closed below TopMetal1
     - 340 µm
     - 351
   * - placed, adjustments 0.5, 0.4, 0.15
     - closed below TopMetal1
     - 340 µm
     - 686

The partitions are now covered by routing obstructions on Metal1 to Metal5,
2 µm inside their edges so that the pins stay open, and the spine is 340 µm
tall. That adds 80 µm of rows between the logs, about 300 horizontal tracks
after the adjustments. A lower placement density spread the west end's cells
further and made global routing worse (wirelength 4.40 m against 4.03 m), so the
density stays at 0.62.

Clock tree and the margins
--------------------------

The first clock tree on the taller spine failed. Its latest register was
clocked at 4.699 ns against 3.693 ns before, the partition pins needed
1.515 ns to come near the spine's mean, and hold repair stopped at the
resizer's buffer limit after 7,483 buffers, with -0.98 ns left at the register
port. Global placement had put seven register port flops (``addr_q[9]`` to
``addr_q[15]``) by their pins at the north end of the west margin, 1.1 mm above
the spine, and the tree builder balanced every register to them. At the fast
corner the spine's registers were then clocked 0.8 ns after the partitions'
outputs arrived.

Two ways of keeping placement out of the margins were tried and rejected.
Soft blockages left the seven flops where they were, and global placement
diverged (overflow 0.19 at the revert), after which global routing overflowed
on 3,125 edges. Hard blockages diverged the same way, and legalization then
failed on the repair buffers of the north ports' 1.1 mm nets, which had nowhere
to go in the margin.

The clock tree stage now moves the registers of ``clk`` that lie in the margins
beside the partitions to the nearest spine row before the tree is built (22
registers). The port buffers stay at the pins and drive the margin wires, and
the ``pos_clk`` registers stay by their own clock's pins. Moving those too (540
registers in all) crowded the west end, and the legalization after hold repair
left -1.22 ns of setup.

.. list-table:: Clock tree stage, slow corner, estimated parasitics
   :header-rows: 1

   * - Figure
     - First pass
     - Registers by the pins
     - clk registers moved (top-route-2)
     - Views with wires (top-route-3)
   * - Registers moved
     - none
     - none
     - 22
     - 24
   * - Partition clock tree path in the view
     - 1.592 ns
     - 1.592 ns
     - 1.592 ns
     - 2.317 ns
   * - Partition clock pins
     - 1.342 ns
     - 1.515 ns
     - 1.272 ns
     - 0.834 ns
   * - Mean register arrival
     - 3.051 ns
     - 3.251 ns
     - 2.979 ns
     - 3.089 ns
   * - Latest register
     - 3.693 ns
     - 4.699 ns
     - 3.657 ns
     - 3.868 ns
   * - Log lead over the mean
     - 1.371 ns
     - 1.269 ns
     - 1.282 ns
     - 1.313 ns
   * - Hold buffers
     - not kept
     - 7,483, limit reached
     - 3,519
     - 3,796
   * - Setup / hold after repair
     - 0.00 / -0.05 ns
     - stopped
     - +0.13 / +0.04 ns
     - +0.26 / +0.03 ns

With the views timed on their wires (below), the partitions' registers first
came 0.88 ns after the spine's mean. Five delay buffers went ahead of the
register tree (mean 2.583 to 3.089 ns), which also unloaded the root buffer and
brought the partition pins from 1.149 to 0.834 ns, and the partitions' registers
end 0.06 ns after the mean.

Supply columns and diodes
-------------------------

Over the mirrored partition ``u_band2`` the core grid's TopMetal1 pairs in the
north margin lay on the partition's VDD columns, so 22 of the 176 columns could
not be joined to their margin strap, and the north-east VDD tap carried 3.1 mA
against 22 to 67 mA at the others. Those 22 short core pieces, which fed only
the margin rows, now give way with their via stacks, and all 176 columns reach
their straps.

The partition's abstract has no antenna areas, so before routing a diode
(``sg13g2_antennanp``) is placed beside each partition input pin and beside
each spine gate that a partition output drives: 725 diodes.

Detailed routing (run top-route-2)
----------------------------------

With the test-mode repair and the diodes, global routing of the clock-tree
database overflowed on 1,225 edges, most of them vertical at the spine's
north-west corner (x < 200 µm, y = 1,400 to 1,600 µm). There the sensor pins
enter from the west, the north pins' wires come down the west margin, and the
position FIFO's write side sits. Detailed routing (eight threads) went as
follows:

.. list-table:: Router markers by round
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - top-route-1 (first pass)
     - 33,510
     - 13,649
     - 12,783
     - 3,121
     - 2,150
     - 1,872
     - 1,605
   * - top-route-2
     - 33,507
     - 13,485
     - 11,973
     - 2,856
     - 1,884
     - 1,343
     - 1,165

The Metal5 shorts that stalled the first pass were gone (149 against 693), but
TopMetal1 kept 326 shorts and spacing errors from round 3 on, while the rest
fell by about a fifth a round. TopMetal1's tracks lie 2.28 µm apart, and its
width and spacing take 3.28 µm, so beside another wire only every other track
can be used. Global routing counted nearly all of them (adjustment 0.1). The
run was stopped after round 6. The next run gives TopMetal1 an adjustment of
0.5.

A variant with a 140 µm west margin, and signals kept off TopMetal1 altogether,
overflowed on 12,528 edges in global routing (7,947 on Metal3) and was stopped
there.

Run top-route-3 (views timed with wires, TopMetal1 at an adjustment of 0.5)
overflowed on 2,171 edges in global routing, again mostly at the north-west
corner, and did worse in detailed routing (37,724, 16,295 and 13,760 markers
in rounds 0 to 2, 971 of them on TopMetal1), so it was stopped. The TopMetal1
markers do not come from its track count. The global routes put TopMetal1
over the logs at the spine's west end (x < 900 µm, y = 1,000 to 1,600 µm),
where a route that has to cross a log from north to south finds only
TopMetal1, between the core straps and the logs' via stacks.

North-west corner
-----------------

The corner's overflow follows the logic that global placement puts in the
west margin beside the partitions, by the north pins. A wider margin drew more
of it (325 registers moved back to the spine at 200 µm, against 24 at 100 µm)
and routed worse. Without rows in the margins, except a pocket of rows under
the north pins for their port buffers, the corner cleared.

.. list-table:: Global route of the clock-tree database, TopMetal1 at 0.5
   :header-rows: 1

   * - West margin
     - Margin rows
     - Overflowing edges
   * - 100 µm (top-route-3, routing stage)
     - all
     - 2,171
   * - 200 µm
     - all
     - 6,825
   * - 100 µm
     - pocket under the north pins only
     - 75

That last trial ran at six threads, and the flow at eight (run top-route-4,
commit ``4af6170``) gave the same clock tree and, with the test-mode repair
and the diodes, 88 overflowing edges at the routing stage. Its clock tree came
out worse than before: the latest register (``out_data`` of the output FIFO
at the east end) at 4.384 ns, -1.33 ns of setup from ``out_ready`` into the
output registers, and hold repair stopped at -0.49 ns after 246 buffers, with
846 endpoints found. The worst hold paths run inside the output FIFO, from an
entry register behind its clock gate (clocked at 1.58 ns at the fast corner)
into an ``out_data`` register on the free tree (2.82 ns), through a scan hop.
The tree builder balances the gated branches against the free ones only
coarsely, and the clock tree on this floorplan is the next work.

Partition views
---------------

The top balances its tree against the partition's clock tree path, which it
reads from the partition's slow timing view. That view gave 1.59 ns. The
views stage extracted the partition's wires, but the timer takes extracted
parasitics only from SPEF, so the views were timed with ideal wires. Read back
from SPEF, the same extraction gives 2.32 ns at the slow corner (1.09 ns at
the fast corner, against 0.70 ns). The views are now timed on the written SPEF,
and the top's databases of runs top-route-1 and top-route-2 rest on the old
views. Their partition registers were clocked about 0.7 ns later than the
tree assumed.

Detailed routing on the floorplan without margin rows (run top-route-4)
-----------------------------------------------------------------------

Run top-route-4 routed the clock-tree database above, timing misses and all,
to see whether the floorplan routes. TopMetal1 kept 9 markers in round 0 and
none from round 1 on, and the rounds shortened from 12 to 4 minutes.

.. list-table:: Router markers by round
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - top-route-2
     - 33,507
     - 13,485
     - 11,973
     - 2,856
     - 1,884
   * - top-route-3
     - 37,724
     - 16,295
     - 13,760
     - stopped
     -
   * - top-route-4
     - 30,892
     - 11,555
     - 10,501
     - 1,445
     - 583

Rounds 5 to 8 left 474, 421, 370 and 363 markers, in round 8 mostly Metal3
and Metal2 shorts (197 and 98) and Metal2 spacing (43). The count was still
falling, but by less each round, and the run was stopped after round 8, so
the top has no GDS yet. Where the last markers lie was not written out, since
the router writes its report only at the end.
