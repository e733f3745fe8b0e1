Top eighth pass
===============

The build folder was empty again at the start of this pass, so both levels
were built from their sources. One fix went into the flow first: the ECO's
repair now sees the wires of the nets that it makes (commits ``4f5c9ed`` and
``50cc247``). The partition was rebuilt (run band-route-5) and the top from
its floorplan (run top-route-14); both levels then ran their whole sign-off
with ``--record`` from commit ``37a7cf1``, and the own checks ran on the
sign-off runs from ``6d32280`` (the same products).

The ECO's estimate
------------------

On run top-route-13 the ECO's repair estimated setup +0.138 ns and the
extraction after its routing read -1.088 ns (record "Top seventh pass"). The
ECO times from its own extraction, read back as SPEF, and a net that repair
creates has no parasitics there. A probe on band-route-5's routed database
(a ``sg13g2_buf_1`` put before one of the four gates of ``net6013``, 900 µm
from the driver) showed the new net with 0 fF of wire; with placement
estimates made first and the extraction read back over them, the same net
showed 197 fF, and the timing of the untouched nets stayed that of the
extraction to the picosecond. The ECO now does this, with the top's sign-off
wire figures (1.3 times the kit's wire capacitance, 20 ohm via cuts), and
stops if the extraction read back over the estimates does not give the
slacks it gave before.

Partition rebuild (run band-route-5)
------------------------------------

Synthesis to views with the flow of ``4f5c9ed`` at eight threads. Up to the
ECO the build is that of band-route-4, figure for figure. The ECO found the
same 7 pins over a limit; its repair now put in 2 ``sg13g2_buf_8``, 1
``sg13g2_buf_4`` and 4 ``sg13g2_buf_1`` (band-route-4: 7 ``sg13g2_buf_1``)
and estimated setup +0.991 ns; the extraction after routing read setup
+1.206 ns (slow), hold +0.057 ns (fast), no pin over a limit, worst
transition 0.470 ns. The ECO was run again with the flow of ``50cc247`` and
wrote a database of the same checksum, so the views and GDS are unchanged.

``signoff run signoff/tds_band.toml -j 4 --record`` from ``6d32280``:
SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels,
faults, record). Setup slack 0.906 ns, hold slack 0.057 ns, 29.07 mW,
313,840 µm² of cells; lines 100%, branches 99.3%, mutants 93% (all) and
90% (control). The same run from ``37a7cf1`` (``-j 3``, ``--record``, its
own output folder) gave SIGNOFF PASS with the same figures, and an earlier
run from ``4f5c9ed`` on the same products (``-j 3``, no ``--record``) also
passed.

Top rebuild (run top-route-14)
------------------------------

Floorplan to views with the flow of ``50cc247`` at twelve threads. Stage
times: floorplan 121 s, global placement 154 s, placement 38 s, scan 26 s,
clock tree 173 s (48 leaves moved, 226 added, farthest 252 µm), route
2,997 s, ECO 1,086 s.

* Route stage: 1,406 nets got a diode at their farthest gate more than
  400 µm from the driver, 48 such nets at the fanout limit got none, and
  2,131 diodes stood at the partition edges and far gates together. Global
  route (the stage's congestion summary)::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      Metal2          376581        125410           33.30%             0 /  2 / 29
      Metal3          442139        202902           45.89%             1 /  0 /  5
      Metal4          488752         42013            8.60%             0 /  5 / 63
      Metal5          604814        186672           30.86%             3 /  0 / 14
      TopMetal1        90393          2090            2.31%             0 /  2 / 16
      Total          2002679        559087           27.92%             4 /  9 / 127

  Its timing on global-route estimates: setup -0.14 ns, hold -0.19 ns, three
  drivers at 9 loads against the fanout limit of 8 (99 on top-route-13), and
  the ``pos_clk`` root buffer's input at 1.79 ns against the top's 1.5 ns
  target. Detailed routing reached 0 markers in round 11 (25,785 after round
  0). The antenna round found 153 nets, put in 168 diodes and routed again to
  0 markers; one net was left over the ratio.
* ECO, on its extraction:

  ===============================  ==============  ==============
  Figure                           before          after
  ===============================  ==============  ==============
  Setup, slow                      +0.007 ns       +0.018 ns
  Hold, fast                       -0.044 ns       +0.035 ns
  Hold, slow                       -0.027 ns       +0.210 ns
  Hold TNS, fast                   -0.390 ns       0
  Pins over a limit                9               1
  Worst transition, slow           1.52 ns         0.56 ns
  Antenna nets                     1               0
  Router markers                   0               0
  ===============================  ==============  ==============

  The repair put in 219 ``sg13g2_buf_1`` and 2 ``sg13g2_buf_4`` and resized
  2 cells; it estimated setup +0.077 ns and hold +0.080 ns (the top's hold
  aim), and the extraction read +0.018 and +0.035 ns. One antenna round put
  in 7 diodes. The pin left over a limit is ``fanout20765/X`` at 10 loads
  against 8: eight gates and two of those diodes. The flow's timing counts a
  diode as a load; sign-off counts it as capacitance and not as fanout, and
  its electrical check passed.

A pass in the ECO that split such a driver and routed again was written
(commit ``58fa2f9``) and run on this database; it was stopped after 6
minutes, before its result, once a sign-off run on this ECO's products (from
``50cc247``, stopped after 25 checks) had passed electrical with this pin.
The pass was taken out again (commit ``e537ee9``), so that the products
signed off are those of the flow at the signing commit.

Top sign-off (from ``37a7cf1``)
-------------------------------

``signoff run signoff/urbania_tds.toml -j 12 --record`` from ``37a7cf1``,
with ``signoff/pending`` empty: **SIGNOFF PASS**, 30 checks passed (not
applicable: frozen, rebuilt, faults, record), in 49 minutes. Its figures:
setup slack 0.018 ns, hold slack 0.035 ns, 164.73 mW for the block with its
partitions, 884,549 µm² of cells, 4,094,720 µm of wire, 58,973 timed
endpoints; lines 98.8%, branches 98.3%, mutants 90% (all) and 80%
(control). The kit's DRC found 0 markers in every deck (back, front, wells,
extra0 to extra5; extra0 took 41 minutes); its note says that density was
not checked. LVS is clean, with the partition taken as a black box on the
strength of its own sign-off run. Sign-off's static drop of the top's own
grid at the workload's power is 0.60% on VDD (7.15 mV) and 0.63% on VSS
(7.53 mV), against 0.8%.

A first run from ``6d32280`` (``-j 8``) was started beside the partition's
run from the same commit; its LVS check read the partition's output folder
while that run had emptied it, and stopped on "nothing shows that this
macro is clean". That run was stopped during its DRC, and the partition's
whole run from ``37a7cf1`` went to a folder of its own after the top's LVS
had passed. Earlier still, a run from ``50cc247`` on the same products
(stopped after 25 checks) found nothing failing under the four pending rows
of top-route-12 (electrical, antenna, clocks, drc), which were then removed
(commit ``6d32280``).

Worst slack of every mode on sign-off's extraction (ns):

=====  ===========  ===========  ===========  ===========
Mode   setup, slow  setup, fast  hold, fast   hold, slow
=====  ===========  ===========  ===========  ===========
func   +0.018       +2.734       +0.035       +0.210
shift  +7.422       +9.075       +0.035       +0.210
bist   +0.018       +2.734       +0.035       +0.210
=====  ===========  ===========  ===========  ===========

The worst setup path runs from one log row's data register through the 32
bit increment of the position log to the row's last bit (``timing/func/
slow_1p08V_125C/setup.rpt``)::

      2.9163 ^ u_pos_log.g_row[1].din[1]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
      3.4445 ^ u_pos_log.g_row[1].din[1]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
      ... 43 cells, nand3_1 chain of the carry ...
     12.1935 v u_pos_log.g_row[1].din[31]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
      0.0177   slack (MET)

The worst hold path at the fast corner is a scan connection in the settings
block, its ECO hold buffer in the path (``timing/func/fast_1p32V_m40C/
hold.rpt``)::

      1.0985 ^ u_line_param.u_bracket_a.yaw_low[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbp_1)
      1.2657 v u_line_param.u_bracket_a.yaw_low[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
      1.3306 v hold20814/X (sg13g2_buf_1)
      1.3310 v u_line_param.origin_a_q[23]$_DFF_PN0_/SCD (sg13g2_sdfrbp_1)
      1.3611 ^ u_line_param.origin_a_q[23]$_DFF_PN0_/CLK (capture, through the settings clock gate)
      1.2962   data required time
      0.0347   slack (MET)

Worst data transition at the slow corner on sign-off's netlist and
extraction (``LEVEL=urbania_tds sta -no_init -exit scripts/worst_slew.tcl``):
1.350 ns at ``place13103/A``, 505 switching pins over the plan's 1.0 ns and
none over the top's 1.5 ns target after its clock tree. The partition's is
0.470 ns (its ECO's extraction).

Release bars on the products of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``signoff/pending`` empty, ``signoff run --release`` ran from commit
``be869c2`` on the same products, each level with its own output folder
(top ``-j 11``, partition ``-j 4``, side by side; the top's LVS read the
partition's run of record): SIGNOFF PASS for ``urbania_tds`` (31 checks, the
record check among them) and for ``tds_band`` (30 checks). This is not
release 1.0, which rebuilds both levels from a clean checkout (``make
signoff``) and has not been run.

Own checks on top-route-14
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the two sign-off runs' netlists, parasitics and power:

================  ====================================================  ======
Check             Result                                                Verdict
================  ====================================================  ======
scan-shift        4 partition chains (467 and 468 flops)                PASS
scan-shift-top    20 chains flush: 19 on clk of 730 to 736 flops,       PASS
                  595 on pos_clk
bist-netlist      all 18 memories pass on both final netlists           PASS
four-state        10 control outputs known in all 612 cycles            PASS
clock-insertion   latest 3.260 ns, mean 2.831 ns, earliest 1.591 ns     PASS
                  (slow, every mode)
flat-timing       setup +0.018 ns (func and bist, slow), +7.422 ns      PASS
                  (shift); hold +0.035 ns (fast)
utilization       43.4% of the core less macros (884,549 µm² of         PASS
                  standard cells, 2,306 diodes among them)
power-grid        VDD 9.73 mV, VSS 10.31 mV at 1.25 times peak; worst   PASS
                  current density 0.46 of the 70% limit (Metal1, VSS);
                  every tap at 0.77 of its rail's mean or more
================  ====================================================  ======

All eight ``-fails`` targets passed: each check failed on its defect for the
expected reason. ``power-grid-fails`` now expects its ``tap-vias`` defect to
leave the tap under half of its rail's mean tap current (commit
``50cc247``): with 44 of the 45 TopVia2 cuts under the south VDD tap at
2,295.3 µm removed, that tap carried 2.72 mA, 0.08 of the mean, and the
analysis failed on it alone. The excerpt of the merged analysis is
``runs/power_grid_top_route_14.txt``; the drop maps are
``runs/urbania_tds_merged_ir_vdd.png`` and ``runs/urbania_tds_merged_ir_vss.png``
(blue 0 mV, yellow 24 mV).

The routed top's picture ``runs/urbania_tds_routed.png`` is drawn from this
run's ``eco.odb``.
