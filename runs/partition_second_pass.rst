Partition second pass to GDS
============================

The first whole sign-off of the partition failed on a short in its supply grid
and on one memory output's load. This pass fixed both and ran the whole
sign-off again (``make tds_band-signoff``), which now passes.

The short came from the Metal5 straps. pdngen puts a horizontal strap's centre
line at its offset, where we had taken the offset as the strap's lower edge, so
every strap ran 1 µm low and overlapped the Metal1 rail at the row edge below
it. Where such a rail met a TopMetal1 strap of the other net, its via stack
shorted to the Metal5 strap (VDD over VSS at 115.68, 442.36 µm). We did not
just move the straps: the plan keeps Metal5 over the cell rows free for the
read data, and the straps now run only over the memories, 5 µm wide at 20 µm
per net, in a grid of the memories' own that joins their Metal4 supply pins to
TopMetal1. The floorplan stage checks that no Metal5 supply strap leaves a
memory's row-free halo and that two straps of each net cross every memory's
periphery band. That check fails on the first pass's floorplan with
``VDD Metal5 shape at 22.68 1107.43 to 2228.68 1109.43 um lies outside every
memory's halo``.

The memory read-data pin drove 66.75 fF against its 64 fF limit because the
routed wire to its capture flop ran longer than the placement estimate that
repair used. Routing now estimates parasitics from the global routes, repairs
slew and load again with a 20% margin and routes the changed nets
incrementally before detailed routing.

The scan flops are now swapped in ahead of global placement, so that the
placer sees their area. The core is still sized from the synthesized area
(52.0%), and scan stitching follows legal placement as before.

.. list-table:: Sign-off figures, first and second pass
   :header-rows: 1

   * - Figure
     - band-route-1
     - band-route-2
   * - Verdict
     - FAIL (routing, lvs, electrical, record)
     - PASS
   * - Worst setup slack (slow)
     - +1.376 ns (shift)
     - +1.482 ns (func and bist)
   * - Worst hold slack (fast)
     - +0.066 ns
     - +0.048 ns
   * - Clock latency, slow
     - 2.23 ns
     - 2.18 ns
   * - Clock skew
     - 0.296 ns
     - 0.486 ns
   * - Router markers, kit DRC markers
     - 0, 0
     - 0, 0
   * - Cell area
     - 309,854 µm²
     - 309,437 µm²
   * - Power, workload, typical
     - 29.0 mW
     - 29.0 mW
   * - IR drop, pin-fed
     - 0.06%
     - 0.047% (0.56 mV)

The memory clock leads the mean register arrival by 1.20 ns at the slow corner
(estimated at the clock-tree stage), against about 1.3 ns in the plan. The
register tree's latest flop reads 3.02 ns there with the 5% late derate, so
more lead from a later register tree would break the partition's 3.0 ns share.
Hold at the memories is met at every corner. The figures above are recorded in
``runs/signoff.csv``.

The partition's own drop reads low because sign-off feeds every TopMetal1 pin
ideally. The merged analysis of both grids, fed at the real taps, gives the
drop that counts.
