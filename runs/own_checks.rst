Own checks on the latest databases
==================================

The figures below are those of top-route-8 and band-route-2. The own checks
on the later runs are in the records "Top fifth pass" (top-route-11) and "Top
sixth pass" (top-route-12 with band-route-3, the latest).

The project's own checks cover what the sign-off command does not measure.
Each has a ``-fails`` target that feeds it a deliberate defect and passes only
when the check fails on it for the expected reason. The partition's inputs are
its signed-off final netlist, database and parasitics (run band-route-2). The
top's are those of its whole sign-off run on run top-route-8 (flow
``6e92a47``): sign-off's netlist (``layout/final.v``), parasitics per corner and
power, and the routed database. The defect runs were made when each check was
written, on the data of that time.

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
     - top final netlist, partition final netlist in all four places
     - PASS: 20 chains flush: 16 through the partitions, three of 2,140,
       2,133 and 2,131 flops on ``clk`` and one of 595 on ``pos_clk``
     - a broken chain 17 fails
   * - ``bist-netlist``
     - top final netlist, partition final netlist
     - PASS: all 18 memories pass, done after 20,540 cycles, BIST_FAIL 0
     - one stuck cell in a line memory of ``u_band2``, then in log B, is
       reported for exactly that memory
   * - ``clock-insertion``
     - both final netlists with sign-off's extracted parasitics
     - PASS: latest 3.450 ns, mean 2.932 ns, earliest 1.586 ns over 13,880
       registers and 68 memory clock pins, in every mode (limit 5.1 ns);
       595 registers of ``pos_clk`` are outside this clock's count
     - a partition clock pin behind a chain of delay cells fails
   * - ``power-grid``
     - routed top and partition final databases, both levels' sign-off power
       (top 45.25 mW of its own, partitions 29.02 mW each)
     - PASS: 12.06 mV on VDD and 13.56 mV on VSS at 1.25 times the workload
       power (limit 24 mV), every layer and via under 70% of its current
       limit (worst TopMetal2 on VSS at 0.62 of it)
     - one cut left under a tap, ten times the load, and a partition lifted
       off the grid each fail for their own reason
   * - ``utilization``
     - both final databases
     - PASS: partition 21.4% standard cells over the core less memories
       (52.0% at the start); top 41.8% over the core less macros (852,015
       µm² of standard cells, 1,012 diodes among them)
     - a truncated database stops the check
   * - ``four-state``
     - top RTL in Icarus
     - no control output unknown after reset
     - a skid buffer count without reset leaves ``sen0_ready`` unknown
   * - ``flat-timing``
     - both final netlists with sign-off's extracted parasitics
     - FAIL: setup -0.473 ns (102 endpoints, TNS -17.036 ns) in func and
       bist at slow, +7.295 ns in shift; hold -0.022 ns (15 endpoints) at
       fast, +0.039 ns at slow
     - the clock period cut to 3 ns fails (on development data)

Flat timing and sign-off's own timing of the top find the same worst setup
path, from ``u_pos_log.line_q[8]`` into ``u_pos_log.g_row[1].valid[5]``,
where a flop and a nand2_1 drive 177 to 223 fF at slews of 1.4 to 1.6 ns;
the flat run reads it 0.25 ns worse. The hold misses at the fast corner are
west sensor inputs (``sen2_line[4]`` and others) into their first registers,
whose port budgets count from the mean clock arrival over both levels
(1.217 ns at the fast corner) rather than the top's own (1.229 ns).

The tap currents of the merged analysis on the routed top, at 1.25 times the
workload power, in mA:

.. list-table::
   :header-rows: 1

   * - Rail
     - South 778
     - South 2311
     - South 3866
     - North 1162
     - North 3475
   * - VDD
     - 34.56
     - 21.12
     - 34.39
     - 39.48
     - 38.68
   * - VSS
     - 37.29
     - 40.67
     - 36.22
     - 27.17
     - 26.88

The tap positions are the VDD pin centres in µm; the VSS pins sit 32 µm
east. On the routed top of the previous pass (run top-route-7) the same
analysis read 51.17 mV on VDD and 39.36 mV on VSS (record "Top fourth
pass").

``scripts/power_grid.py`` draws a drop map of each rail (blue 0 mV, yellow
at the 24 mV limit, red above it). The maps in ``runs/`` are those of
top-route-12 (record "Top sixth pass").
