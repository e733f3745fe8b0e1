Top first pass to GDS
=====================

The top went from its synthesized netlist to GDS against the routed
partition's views (``make urbania_tds-gds urbania_tds-views``). Four problems
turned up on the way, and each was fixed before the run went on.

Grid to the taps
----------------

The merged analysis of both grids (``make power-grid``) first read 86.9 mV of
drop on VDD against 24 mV at 1.25 times peak power. The top's TopMetal1 columns
over the partitions ended at the partitions' edges and never reached the
margin straps that the taps feed, so the supply came in only through the
channel and west-margin pairs. Each column now continues across its margin to
the strap of its own net (154 columns joined, 22 blocked by a strap of the
other net), and the TopMetal2 straps run at the planned 60 µm pitch per net
instead of 100 µm. On the placed top, with the top's power estimated from the
partition's power density (38.6 mW, an estimate), the merged drop fell to
22.5 mV on VDD and 20.8 mV on VSS.

The north-east VDD tap carries only 3.1 mA of that rail's 161 mA, against 22
to 67 mA at the others, which points at blocked columns over ``u_band2``.

Placement and scan
------------------

With the flops swapped for scan flops before global placement, legalization
failed at a placement density of 0.8 (two register port flops by the
north-west pins) and at 0.7 (38 position log flops between the logs, once the
clock tree had added its buffers). The top now places at 0.62. Scan stitches
three chains of 2,131 to 2,140 flops on ``clk`` and one of 595 on ``pos_clk``,
and passes each partition's four chains to the block's ports (20 in all).

Clock tree
----------

Left to the tree builder, the partition clock pins joined its macro tree with
the 30 clock gates and were reached at 2.26 ns, over their 1.5 ns budget, and
with a buffer every 100 µm the spine's mean register arrival was 3.8 ns. The
partition pins now have their own branch from the root buffer, the builder puts
a buffer every 300 µm, and delay buffers line the partitions' registers up
with the spine's (the partition's insertion delay of 1.592 ns is read from its
slow view). The result at the slow corner, estimated at the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition clock pins
     - 1.342 ns (budget 1.5 ns)
   * - Spine mean register arrival
     - 3.051 ns
   * - Latest spine register
     - 3.693 ns
   * - Log clock lead over the mean register arrival
     - 1.371 ns

The scan enable is left free in the flow for hold repair. Against the
functional period its tree read -5.6 ns of setup over the 4.6 mm spine, so the
flow gives it the shift period (a multicycle of four) and leaves its paths into
``pos_clk`` registers out of setup repair. Sign-off holds the scan enable
constant in every mode.

Routing
-------

The routed partition blocks Metal1 to Metal5, and the sensor buses pass the
logs at the spine's west end. With the partition's layer adjustments the
global route still had overflow after 24 rounds. Lighter adjustments left 407
overflowing edges after ten rounds, concentrated by the logs, which detailed
routing has to absorb. Repair and antenna repair on the global routes reroute
every changed net by maze routing, and on this congested route neither had
finished its first round after 20 minutes, so the top skips both and repairs
antennas once after detailed routing. The test-mode inputs, held by case
analysis, had been left unbuffered (7.4 ns of slew at the clock gates) and are
repaired before routing.

Detailed routing then met the congestion that global routing left. Its
markers by round were as follows (run top-route-1, eight threads), most of
them Metal2 shorts and spacing by the logs:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers
     - 33,510
     - 13,649
     - 12,783
     - 3,121
     - 2,150
     - 1,872
     - 1,605
     - 1,569

The run had stalled near 1,600 markers, about 4 minutes a round, and was
stopped after round 7, so the top has no GDS, views or whole sign-off run
yet. The lighter Metal2 adjustment that let
global routing finish is what crowds Metal2 here. The cause is the floorplan
at the spine's west end, where the sensor buses, the position log logic and
the two logs meet in 112 µm of rows between the logs, and the next pass
should open that area (sensor pins spread along more of the west edge, or the
logs moved off the sensor side) rather than tune the router.

One trial of that kind was run and rejected. With log B moved east of log A,
so that only one log blocks the rows at any point of the spine, the global
route of the placed top (the same lighter adjustments, ten rounds) overflowed
on 112,716 edges against 127 for the placement above, with three times the
routing demand, and the clock tree's latest register came out at 6.53 ns. The
logs stay stacked at the west end. The placed top as built routes globally
with 127 overflowing edges, and the clock tree and its repair raise that to
about 450.

Not checked yet on this pass: the top's electrical limits after the
test-mode repair, its hold after routing, antennas, flat timing over both
levels on final data, and the deck checks.
