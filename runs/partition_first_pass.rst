Partition first pass to GDS
===========================

The partition went from its placed database through scan, clock tree, routing,
the stream and its routed views (``make tds_band-gds tds_band-views``), and the
whole sign-off ran on it (``signoff run signoff/tds_band.toml``).

Scan stitches 4 chains of 467 to 468 flops by location; ``make scan-shift``
flushes a marked pattern through all four, and every chain shows it after
exactly its length. The clock tree puts the memories on their own branch from a
common buffer, 1.18 ns ahead of the register tree at the slow corner (the plan
asks for about 1.3 ns; the register tree's insertion budget capped it), with a
register insertion of 2.78 ns against the 3.0 ns partition budget. Routing left
no router violation and no antenna net; the global route had no overflow.

Sign-off figures from the run's report (worst setup / hold slack in ns, on the
extracted routed layout):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func
     - 1.610 / 0.272
     - 4.746 / 0.152
     - 6.553 / 0.066
   * - bist
     - 1.610 / 0.272
     - 4.746 / 0.152
     - 6.553 / 0.066
   * - shift
     - 1.376 / 0.272
     - 4.842 / 0.152
     - 6.776 / 0.066

Sign-off's clock figures are a latency of 2.23 ns at the slow corner (0.975 ns
fast), 0.296 ns of skew, 0.11 ns of port skew and a clock slew of 73 ps. The
kit's DRC deck found 0 markers, and the placed area is 309,854 µm² of cells
(54.6% with the memories).

Power on the workload at the typical corner is 29.0 mW and the drop 0.78 mV
(0.06%), both from sign-off's own model, whose pin-fed grid reads far below what
the top's taps will give.

Three checks failed and stand in the pending list with their figures:

* ``electrical``: a memory's read data pin drives 66.75 fF against its 64 fF
  limit at the slow corner, because the routed wire to its capture flop is
  longer than placement estimated.
* ``routing`` and ``lvs``: a VDD Metal5 strap of the partition grid overlaps a
  VSS via stack at (115.68, 442.36) µm, a fault of the floorplan stage's grid.

The verdict is SIGNOFF FAIL: besides those three, ``record`` fails because
runs/signoff.csv has no row yet; the next whole run records its figures. Lines
and branches are covered at 100% and 99.3% in the partition, and mutants at
93% and 90%. Not yet done: the
top's back end, flat timing over both levels, the merged IR and current-density
analysis, BIST on the final netlists and the hand-off views of the top.
