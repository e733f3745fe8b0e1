Own checks on the latest databases
==================================

The project's own checks cover what the sign-off command does not measure.
Each has a ``-fails`` target that feeds it a deliberate defect and passes only
when the check fails on it for the expected reason. The partition's inputs are
its signed-off final netlist and database (run band-route-2). The top has not
finished routing, so its checks ran on the databases it has, as stated in each
row, and its final-netlist runs are still to come.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Check
     - Input
     - Result
     - Defect run
   * - ``scan-shift``
     - partition final netlist
     - 4 chains of 467, 468, 467 and 467 flops flush, each in the order of
       the chain list
     - a chain that loops on one flop fails
   * - ``scan-shift-top``
     - top scan database, partition final netlist in all four places
     - 20 chains flush: 16 through the partitions, three of 2,131 to 2,140
       flops on ``clk`` and one of 595 on ``pos_clk``
     - a broken chain 17 fails
   * - ``bist-netlist``
     - top netlist after the clock tree (``cts.odb``), partition final netlist
     - all 18 memories pass, done after 20,540 cycles, BIST_FAIL 0
     - one stuck cell in a line memory of ``u_band2``, then in log B, is
       reported for exactly that memory
   * - ``clock-insertion``
     - top after the clock tree, placement-estimated parasitics; partition
       with its extracted parasitics
     - latest 3.961 ns, mean 3.422 ns, over 13,880 registers and 68 memory
       clock pins, in every mode (limit 5.1 ns); an estimate until the top is
       routed
     - a partition clock pin behind a chain of delay cells fails
   * - ``power-grid``
     - placed top, partition final database and its sign-off power; the top's
       own power estimated from the partition's power density (38.6 mW)
     - 22.5 mV on VDD and 20.8 mV on VSS at 1.25 times peak (limit 24 mV),
       every layer and via under 70% of its current limit (worst TopMetal1 at
       0.61); an estimate until the top has its own power figure
     - one cut left under a tap, ten times the load, and a partition lifted
       off the grid each fail for their own reason
   * - ``utilization``
     - partition final database
     - 21.4% standard cells over the core less memories, 54.6% cells and
       memories over the core, 52.0% at the start
     - a truncated database stops the check
   * - ``four-state``
     - top RTL in Icarus
     - no control output unknown after reset
     - a skid buffer count without reset leaves ``sen0_ready`` unknown
   * - ``flat-timing``
     - top after the clock tree, placement-estimated parasitics; partition
       with its extracted parasitics
     - fails, as an estimate: setup -0.376 ns (36 endpoints) in func and
       bist at slow, -6.924 ns (13,101) in shift, hold -0.131 ns (432) at fast
     - the clock period cut to 3 ns fails (on development data)

The flat run is the first to time the reset across the partition edge. In
shift mode the resets bypass their synchronizers, and ``rst_n`` runs from its
port through the top's buffers into every partition flop within the 10 ns
bound that the reset exception gives it; at placement-estimated parasitics the
top's part alone takes more than 2 ns of weak repair buffers. The hold misses
at the fast corner lie on paths between the spine and the partitions, which
the top's hold repair sees only through the partition's timing view. Both need
the routed top to be judged, and they are open items for its next pass.

The tap currents of the merged analysis on the placed top, at 1.25 times peak
power, in mA:

.. list-table::
   :header-rows: 1

   * - Rail
     - South 780
     - South 2311
     - South 3881
     - North 1165
     - North 3475
   * - VDD
     - 36.7
     - 22.5
     - 32.2
     - 66.6
     - 3.1
   * - VSS
     - 33.0
     - 32.6
     - 27.6
     - 35.1
     - 32.9

The north-east VDD tap carries almost nothing, and the north-west one twice
its share, so the VDD columns over ``u_band2`` do not reach the north margin
strap (22 column extensions were blocked by straps of the other net). The
tap positions are the VDD pin centres in µm; the VSS pins sit 32 µm east.
