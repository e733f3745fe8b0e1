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

Sign-off figures from the run's timing reports (worst setup / hold slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func
     - 3.60 / 1.88
     - 6.12 / 1.06
     - 7.54 / 0.61
   * - bist
     - 3.60 / 1.88
     - 6.12 / 1.06
     - 7.54 / 0.61
   * - shift
     - 1.38 / 0.27
     - 4.84 / 0.15
     - 6.78 / 0.066

Power on the workload at the typical corner is 29.0 mW and the drop 0.78 mV
(0.06%), both from sign-off's own model, whose pin-fed grid reads far below what
the top's taps will give.

Three checks failed and stand in the pending list with their figures:

* ``electrical``: a memory's read data pin drives 66.75 fF against its 64 fF
  limit at the slow corner, because the routed wire to its capture flop is
  longer than placement estimated.
* ``routing`` and ``lvs``: a VDD Metal5 strap of the partition grid overlaps a
  VSS via stack at (115.68, 442.36) µm, a fault of the floorplan stage's grid.

The run had not finished its DRC when this record was written: the main
back-end deck and two extra-rule tiles had found 0 markers. Not yet done: the
top's back end, flat timing over both levels, the merged IR and current-density
analysis, BIST on the final netlists and the hand-off views of the top.
