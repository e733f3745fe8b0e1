=========================================
Urbania-TDS merged supply grid analysis
=========================================

Supply enters Urbania-TDS only at ten TopMetal2 taps on the north and south die
edges, and TopMetal2 runs east-west. Every milliampere that travels north or
south over a partition therefore runs in TopMetal1, and part of it runs in the
partitions' own TopMetal1 straps, which are their supply pins and which the
top's TopMetal2 ties together. Neither level's own sign-off sees that current:
the partition's analysis holds its pins at the ideal supply, and the top's
analysis treats the partitions as abstracts. We therefore solve one resistive
network that holds the top grid and the grid of every partition, placed at its
instance's location and orientation, at 1.25 times the peak-workload power.
It gives the static drop of each rail, the current density in every supply
wire and via, and the current of every tap.

The figures below are release 1.4's, from its release run (record "Release
1.4"), followed by those of releases 1.3, 1.2, 1.1 and 1.0.


Model
=====

The network is built from the supply wiring of the two databases, read with
OpenROAD (``dbNet`` special wires, each ``dbSBox`` with its layer or via).
Every shape of the partition database is mapped into die coordinates through
the instance's orientation (``R0``, ``MX``, ``MY`` or ``R180``). The shapes of
all levels then form one set, so a TopVia2 array of the top lands on the
TopMetal1 strap of the partition below it exactly as it does on silicon.

.. list-table:: Network elements
   :header-rows: 1
   :widths: 25 75

   * - Element
     - Model
   * - Strap or rail
     - A chain of resistors along its length, with a node wherever a via
       lands or another shape of the same net overlaps it. R = ρ□ · length /
       width.
   * - Short wide shape
     - Tap pins, tap stubs and strap ends whose length is under four times
       their width are meshed into a sheet of small cells, since current
       crosses them in either direction.
   * - Via
     - One resistor per via array, the LEF resistance of one cut divided by
       the number of cuts. The stacked vias from Metal1 to TopMetal1 meet on
       their own landing pads, so each cut layer is a resistor of its own.
   * - Cell
     - Its current leaves the Metal1 rail of each net along its top or bottom
       edge at the cell's centre.
   * - Memory
     - Its current is shared evenly among the vias that land on its Metal4
       supply pins. The memory's internal grid is not modelled.
   * - Tap
     - Every node inside a tap's TopMetal2 pin shape is held at zero drop. The
       pin is taken from the top's supply terminals (``VDD`` and ``VSS``).

Between two via stacks a Metal1 rail carries the currents of all the cells
along it. The rail is not meshed cell by cell. Instead, each cell's current is
split between the two via nodes on either side in inverse proportion to its
distance from them, which is exactly what the rail does, and after the solve
the drop at every cell and the largest current in every rail stretch are
rebuilt from the two node drops. A rail end beyond the last via carries all its
cells' current to that via. This keeps the network near 80,000 nodes per rail.

Resistances come from the technology LEF of the flow platform
(``RESISTANCE RPERSQ`` of the routing layers and ``RESISTANCE`` per cut of the
cut layers). The extraction rules and ``setRC.tcl`` serve signal wires and are
not used.

.. list-table:: Kit values used (technology LEF)
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - Resistance
     - DCCURRENTDENSITY
     - Limit at 70%
   * - Metal1
     - 0.135 Ω/□
     - 1 mA/µm
     - 0.7 mA/µm
   * - Metal2 to Metal5
     - 0.103 Ω/□
     - 2 mA/µm
     - 1.4 mA/µm
   * - TopMetal1
     - 0.021 Ω/□
     - 15 mA/µm
     - 10.5 mA/µm
   * - TopMetal2
     - 0.0145 Ω/□
     - 16 mA/µm
     - 11.2 mA/µm
   * - Via1 to Via4
     - 20 Ω a cut
     - 0.4
     - 0.28 mA a cut
   * - TopVia1
     - 4 Ω a cut
     - 1.4
     - 0.98 mA a cut
   * - TopVia2
     - 2.2 Ω a cut
     - 10
     - 7 mA a cut

The LEF gives the cut-layer limits without a unit. We read them per cut. Read
per µm² of cut area they would be tighter by the cut area (0.036 µm² for a
0.19 µm cut), so the report also prints the via ratios under that reading,
without checking them.

The network is solved for the drop with a conjugate gradient on NumPy, with a
diagonal preconditioner, to a relative residual of 10⁻¹⁰. The solve fails when
the tap currents do not add up to the load within one part in a million, when
any load reaches no tap, or when two taps are joined without resistance.


Loads
=====

Every instance draws its total power from the sign-off power report
(``power/instances.tsv`` of the level's sign-off run, column ``total_w``),
divided by the 1.2 V supply and multiplied by 1.25. The same current enters
``VDD`` and leaves through ``VSS``. The four partitions take their cells'
currents from the partition's report, and the top's report supplies the top's
own cells and the two logs. Rows of the top's report for the partition
instances are skipped, because the partition's own cells carry that current. A
report row whose instance is not in the database stops the analysis, since it
means that the report and the database come from different runs.

For development before the top's sign-off has run, ``--estimate-top-power``
gives every top cell and log the partition's average power per placed area,
logic and memories apart. This is an estimate and is never used by the make
target.


Limits
======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Limit
   * - Static drop of each rail, worst cell or node
     - 2% of 1.2 V, 24 mV, for both levels together
   * - Current density of every supply wire
     - 70% of DCCURRENTDENSITY, per µm of width
   * - Current of every via array
     - 70% of DCCURRENTDENSITY, per cut
   * - Current of every tap
     - At least half of its rail's mean tap current (``--tap-share``)

The chip sizes its connection to each tap for that tap's share of the rail. A
tap that carries much less than its share is poorly joined to the grid, and
the other taps and their connections then carry its load: with one TopVia2
cut left under a south tap the drop and the via limits still held on run
top-route-12, and only the tap's current, 2.71 mA against 26.3 mA, showed the
fault. The tap-share check is the project's own criterion, not a limit of the
requirements.

The report also gives the worst drop of each partition's cells and of its
TopMetal1 pins. Their difference is the partition's own share, which can be
set against the 1% that the plan gives each level, and against the level's own
sign-off figure where that run exists.

The model leaves out the resistance of the pads and package, the memories'
internal grids, the cells' own pin shapes and any temperature dependence of
the resistances. A via array is one node at its centre, and a strap is one
line along its centre. The current density near a tap or a via array is
therefore an average over the shape, not a field solution.


Running
=======

``make power-grid`` runs the analysis on the final databases and sign-off
reports::

  python3 scripts/power_grid.py --threads 3 --out build/power_grid

with these defaults, each of which can be given on the command line or through
``POWER_GRID_ARGS``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Default
   * - ``--top-odb``
     - ``build/urbania_tds/eco.odb``
   * - ``--partition-odb``
     - ``build/tds_band/eco.odb``
   * - ``--top-power``
     - ``build/signoff/urbania_tds/power/instances.tsv``
   * - ``--partition-power``
     - ``build/signoff/tds_band/power/instances.tsv``
   * - ``--scale``, ``--supply``
     - 1.25, 1.2 V

Each database is copied into ``build/power_grid/work`` before it is read, and
a database older than its stage's key file is refused, because the flow is
then about to write it again. The tables go to ``build/power_grid/report.txt``
with a drop map per rail (``VDD.png``, ``VSS.png``). The command returns 0 when
every limit is met, 1 when a limit is missed and 2 when the analysis cannot
run.

``make power-grid-fails`` runs the same analysis on three spoiled inputs and
passes only when each fails for its own reason:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - ``--defect``
     - Change, in memory only
     - Expected failure
   * - ``tap-vias``
     - One TopVia2 cut left under the south VDD tap nearest the die centre
     - That tap under half of the rail's mean tap current
   * - ``heavy-load``
     - Ten times every current
     - Drop over 24 mV on both rails
   * - ``lift-band``
     - No TopVia2 onto the TopMetal1 pins of ``u_band0``
     - Load that reaches no tap (cannot run)

Results are recorded with the runs.


Results
=======

Release 1.4
-----------

These are the figures of release 1.4's release run: the top of run
top-release-5 with the partition of band-release-4, from ``make power-grid``
in that run. The power is that of the workload's peak window: 48.09 mW for
each partition and 56.15 mW for the top's own cells and logs, 248.50 mW in
all, so 258.9 mA at 1.2 V and 1.25 times that power. The report's excerpt is
``runs/power_grid_release_1_4.txt``, and reduced drop maps are
``runs/urbania_tds_merged_ir_vdd_release_1_4.png`` and
``runs/urbania_tds_merged_ir_vss_release_1_4.png``.

.. list-table:: Static drop and tap currents at 1.25 times peak, release 1.4
   :header-rows: 1
   :widths: 12 16 16 56

   * - Rail
     - Worst drop
     - Limit
     - Where, and the tap currents (share of the rail's mean)
   * - VDD
     - 8.99 mV
     - 24 mV
     - ``clkbuf_5_13_0_clk_regs`` at (1,452.2, 1,468.5) µm; taps 33.5 to
       72.6 mA (0.65 to 1.40), the two north taps the largest
   * - VSS
     - 9.73 mV
     - 24 mV
     - ``clkbuf_7_10_0_clk_regs`` at (1,507.4, 1,464.8) µm; taps 39.9 to
       58.4 mA (0.77 to 1.13)

The partitions' cells see at most 9.0 mV. Sign-off's own ``ir`` check of the
top, at the workload's power, reads 0.52% on VDD and 0.61% on VSS against the
top's 0.8% share. The densest supply metal is TopMetal2 beside the south VDD
tap at 0.582 of its 70% limit, and every layer and via stays under its limit.

Release 1.3
-----------

These are the figures of release 1.3: the top of run top-route-25 with the
partition of band-route-9, from ``make power-grid`` on their sign-off runs of
record. The power is that of the workload's peak window: 48.09 mW for each
partition and 59.91 mW for the top's own cells and logs, 252.25 mW in all, so
262.8 mA at 1.2 V and 1.25 times that power. The report's excerpt is
``runs/power_grid_release_1_3.txt``, and reduced drop maps are
``runs/urbania_tds_merged_ir_vdd_release_1_3.png`` and
``runs/urbania_tds_merged_ir_vss_release_1_3.png``.

.. list-table:: Static drop and tap currents at 1.25 times peak, release 1.3
   :header-rows: 1
   :widths: 12 16 16 56

   * - Rail
     - Worst drop
     - Limit
     - Where, and the tap currents (share of the rail's mean)
   * - VDD
     - 10.00 mV
     - 24 mV
     - ``u_reg_port.wdata_q[21]`` at (898.6, 1,461.0) µm; taps 34.1 to
       73.7 mA (0.65 to 1.40), the two north taps the largest
   * - VSS
     - 11.06 mV
     - 24 mV
     - ``clkbuf_9_503__f_clk_regs`` at (3,900.7, 1,472.3) µm; taps 40.5 to
       59.2 mA (0.77 to 1.13)

The partitions' cells see at most 9.1 mV. Sign-off's own ``ir`` check of the
top, at the workload's power, reads 0.54% on VDD and 0.69% on VSS against the
top's 0.8% share. The densest supply metal is TopMetal2 beside the south VDD
tap at 0.592 of its 70% limit, and every layer and via stays under its limit.

Release 1.2
-----------

These are the figures of release 1.2's release run: the top of run
top-release-3 with the partition of band-release-3, from ``make power-grid``
in that run. The power is that of the workload's peak window from both
levels' sign-off runs of record: 48.04 mW for each partition and 58.03 mW for
the top's own cells and logs, 250.19 mW in all, so 260.6 mA at 1.2 V and 1.25
times that power. The report's excerpt is
``runs/power_grid_release_1_2.txt``, and reduced drop maps are
``runs/urbania_tds_merged_ir_vdd_release_1_2.png`` and
``runs/urbania_tds_merged_ir_vss_release_1_2.png``.

.. list-table:: Static drop and tap currents at 1.25 times peak, release 1.2
   :header-rows: 1
   :widths: 12 16 16 56

   * - Rail
     - Worst drop
     - Limit
     - Where, and the tap currents (share of the rail's mean)
   * - VDD
     - 9.46 mV
     - 24 mV
     - ``partition_diode_1277`` at (890.2, 1,177.5) µm; taps 33.7 to
       72.8 mA (0.65 to 1.40), the two north taps the largest
   * - VSS
     - 10.59 mV
     - 24 mV
     - ``clkbuf_7_49_0_clk_regs`` at (1,117.7, 1,154.8) µm; taps 40.0 to
       59.1 mA (0.77 to 1.13)

The partitions' cells see at most 8.8 mV. Sign-off's own ``ir`` check of the
top, at the workload's power, reads 0.57% on VDD and 0.63% on VSS against
the top's 0.8% share. The densest supply metal is TopMetal2 beside the south
VDD tap at 0.586 of its 70% limit, and every layer and via stays under its
limit.

Release 1.1
-----------

These are the figures of release 1.1's top (run top-eco-3, the position-reset
ECO with the strengthened grid of the plan's "Power plan") with the partition
of band-eco-1, from ``make power-grid`` at commit ``8da771f``. The power is
that of the workload's peak window: 48.09 mW for each partition (its
sign-off of record) and 57.58 mW for the top's own cells and logs (the top's
sign-off ``power`` check on top-eco-1, whose cells top-eco-3 keeps), 249.93 mW
in all, so 260.4 mA at 1.2 V and 1.25 times that power. The report's excerpt
is ``runs/power_grid_release_1_1.txt``.

.. list-table:: Static drop at 1.25 times peak
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Rail
     - Worst drop
     - Before the grid change
     - Limit
     - Where
   * - VDD
     - 10.47 mV
     - 12.52 mV
     - 24 mV
     - ``clkbuf_7_40_0_clk_regs`` at (515.3, 1,404.3) µm, west spine
   * - VSS
     - 11.73 mV
     - 13.55 mV
     - 24 mV
     - ``clkbuf_7_117_0_clk_regs`` at (4,005.4, 1,476.1) µm, east spine

The partitions' cells see at most 8.6 mV. Sign-off's own ``ir`` check of the
top, at the workload's power, reads 0.60% on VDD and 0.69% on VSS against the
top's 0.8% share (it read 0.80% and 0.847% before the grid change). The maps
of the two rails are ``VDD.png`` and ``VSS.png`` in the report folder, on a
scale from 0 mV (blue) to 24 mV (yellow), with anything above the limit in
red; reduced copies are ``runs/urbania_tds_merged_ir_vdd_release_1_1.png`` and
``runs/urbania_tds_merged_ir_vss_release_1_1.png``.

The worst cells lie in the spine's edge rows. Before the grid change, at the
workload's own power, 2.5 mV of the 10.8 mV at ``clkbuf_7_117_0_clk_regs`` was
the via stack from the TopMetal1 strap down to its rail and another 1 mV the
46 µm of rail to the cell, since that rail serves one row of clock buffers
and meets a stack only every 100 µm. The grid change leaves that part as it
was.

.. list-table:: Tap currents at 1.25 times peak (die x of the tap's centre;
   share of the rail's mean tap current in brackets)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Edge
     - VDD tap
     - VDD current
     - VSS tap
     - VSS current
   * - South
     - 779.8 µm
     - 38.7 mA (0.74)
     - 811.8 µm
     - 58.7 mA (1.13)
   * - South
     - 2,295.3 µm
     - 44.6 mA (0.86)
     - 2,327.3 µm
     - 55.9 mA (1.07)
   * - South
     - 3,883.8 µm
     - 33.7 mA (0.65)
     - 3,915.8 µm
     - 58.6 mA (1.13)
   * - North
     - 1,163.6 µm
     - 70.4 mA (1.35)
     - 1,195.6 µm
     - 47.0 mA (0.90)
   * - North
     - 3,456.9 µm
     - 72.9 mA (1.40)
     - 3,488.9 µm
     - 40.1 mA (0.77)

.. list-table:: Worst current density per layer, as a share of 70% of DCCURRENTDENSITY
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - VDD
     - VSS
   * - Metal1
     - 0.41
     - 0.47
   * - Via1 to Via4
     - 0.14
     - 0.14
   * - Metal5
     - 0.03
     - 0.07
   * - TopVia1
     - 0.04
     - 0.04
   * - TopMetal1
     - 0.37
     - 0.19
   * - TopVia2
     - 0.13
     - 0.15
   * - TopMetal2
     - 0.59
     - 0.43

Every layer and via stays under its limit. The densest supply metal is the
6 µm deep TopMetal2 of the south VDD tap at 2,295.3 µm, where the tap's
current turns into its riser. The outer taps carry more of their rail than
before, since the plates and the wider margin straps spread their current
along the edge.

The figures of release 1.0 (run top-route-14, the whole workload run's
average power) are in ``runs/power_grid_top_route_14.txt``.

``make power-grid-fails`` failed on each of its three defects for its own
reason on release 1.0's inputs (with one of the 45 TopVia2 cuts left under
the south VDD tap at 2,295.3 µm, that tap carried 2.72 mA, 0.08 of the
rail's mean; ten times the load gave 97.30 mV on VDD and 103.10 mV on VSS;
the lifted partition left load that reaches no tap). Its figures on release
1.1's inputs are in the record "Release 1.1 position-reset ECO".
