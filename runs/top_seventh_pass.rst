Top seventh pass
================

The build folder was empty at the start of this pass, so both levels were
built again from their sources. Three fixes for the misses of run
top-route-12 went into the flow first: the ECO repairs transition and
capacitance again after its hold repair, the top's clock stage gives each
distance group of far registers a leaf of its own, and the top's route stage
puts a diode beside gates far from their drivers. The floorplan stage's tap
search now also keeps the spacing from the top's own supply shapes of the
same net. The partition was rebuilt (run band-route-4) and signed off; the
top (run top-route-13) failed in its ECO stage and has no GDS.

Partition rebuild (run band-route-4)
------------------------------------

Synthesis to views with the flow of ``c0dd423`` at eight threads: route stage
343 s, ECO 162 s. The ECO found 7 pins over a limit on its extraction (worst
transition 1.14 ns at ``place5227/A`` against the 1.0 ns target), repaired
them, and hold once (7 ``sg13g2_buf_1``, 6 cells resized); routed with 0
markers and 0 antenna nets. After the ECO, on its extraction: setup
+1.205 ns (slow), hold +0.057 ns (fast), no pin over a limit, worst
transition 0.470 ns.

``signoff run signoff/tds_band.toml -j 4`` from ``c0dd423`` on these
products: SIGNOFF PASS, 30 checks passed (not applicable: frozen, rebuilt,
levels, faults). Its figures: setup slack 0.905 ns, hold slack 0.057 ns,
29.06 mW, 18,599 cells after synthesis, the same as band-route-3's within
the record check's 2%. This run did not use ``--record``. The routed
picture ``runs/tds_band_routed.png`` is redrawn from this build.

The partition's timing views are written one corner a session, and the
fast view's clock-to-output arcs are the fast corner's (1.30 ns at the
smallest load, against 2.83 ns in the slow view), so the top reads the
partition's own fast delays when it checks hold.

Top rebuild (run top-route-13)
------------------------------

Floorplan to ECO with the flow of ``4d9a97b`` at twelve threads. Stage
times: floorplan 94 s, global placement 143 s, placement 41 s, scan 26 s,
clock tree 164 s, route 3,101 s, ECO 2,273 s (failed).

* Taps: the 5/6 south pair now stands at 3,899 µm, its VDD TopMetal1 1.8 µm
  clear of the grid's VDD column (1.6 µm on top-route-12). The other four
  pairs kept their places.
* Clock tree: 48 leaves moved and 226 added (166 on top-route-12, where far
  registers of a leaf formed one group); farthest leaf 252 µm from its
  registers' centre.
* Route stage: 2,247 gates more than 400 µm from their drivers got a diode,
  with 725 at the partition edges. Global route (the stage's congestion
  summary)::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      Total          2002679        559681           27.95%             5 /  9 / 136

  Its timing on global-route estimates: setup -0.15 ns, hold -0.09 ns,
  99 drivers over the fanout limit of 8 (up to 16 loads), the diodes
  counted as loads. Detailed routing stopped at its round limit with 13
  markers (25,586 after round 0): 12 shorts and one spacing marker on
  Metal4 and Metal5 at the west end of the spine, most near (150, 1,434) µm
  beside the sensor nets of band 2. The
  antenna round found 146 nets (239 on top-route-12), put in 158 diodes and
  routed again to 13 markers.
* ECO, on its extraction:

  ===============================  ==============  ==============
  Figure                           before          after
  ===============================  ==============  ==============
  Setup, slow                      +0.034 ns       -1.088 ns
  Hold, fast                       -0.044 ns       +0.053 ns
  Hold, slow                       -0.030 ns       +0.243 ns
  Setup TNS, slow                  0               -78.576 ns
  Pins over a limit                99              35
  Worst transition, slow           1.47 ns         2.78 ns
  Antenna nets                     4               1
  Router markers                   13              0
  ===============================  ==============  ==============

  Its repair reached 0 pins over a limit and hold +0.080 ns on its estimate
  (466 ``sg13g2_buf_1`` for hold, 7 cells resized), and the 13 markers of
  the route stage and three antenna rounds routed to 0. On the extraction
  afterwards setup missed by 1.088 ns, and the stage failed, writing no
  ``eco.odb``. The worst path runs from the core reset synchronizer's second
  stage through the reset distribution to the log A row clock gate, through
  ``sg13g2_buf_1`` cells named ``fanout*`` (1.327 and 0.983 ns each) and
  chains of ``sg13g2_buf_1``:

  ::

      2.842    2.842   clock network delay (propagated)
      0.384    3.226 ^ u_core_reset.u_sync.sync_stage2$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
      0.350    4.790 ^ place12837/X (sg13g2_buf_16)
      1.327    6.362 ^ fanout20823/X (sg13g2_buf_1)
      0.774    7.137 ^ place12082/X (sg13g2_buf_4)
      0.983    8.120 ^ fanout20813/X (sg13g2_buf_1)
      0.882   11.890 v _44925_/Y (sg13g2_nand2_2)
     -1.088   slack (VIOLATED)  u_pos_log.g_row[0].u_gate.u_cell/GATE

  The ``fanout*`` buffers come from the ECO's repair of the fanout misses,
  which the diodes beside far gates had caused. One diode at every far gate
  was too many: the route stage now puts one diode per net, at its farthest
  gate, and only while the net stays within the fanout limit. On the clock
  tree database of this run that gives 1,403 diodes and leaves 50 nets to
  the antenna rounds (commit ``7b12a97``, run on that database alone; the
  route and the ECO have not been run with it).

Not done
--------

The top has no GDS from this pass and no sign-off run; its last whole
sign-off is that of top-route-12 (record "Top sixth pass"). The own checks
of the top, which read the top's sign-off run, were not run. The fixes for
the clock slew and the tap spacing were seen to act (226 leaves; the tap
1.8 µm clear), but not judged by sign-off. Release 1.0 has not been run.
