Top sixth pass
==============

Run top-route-11 left the top with three sign-off misses and one open own
check: 100 register clock pins of ``clk`` at up to 331 ps of slew, three
shorts and one LVS short where the inner supply taps met the partitions'
TopMetal1 of the other net, six kit DRC markers at the same taps (40 µm wide
TopMetal1 needs slits), and flat timing 0.38 ns worse than sign-off on one
path. This pass fixes each at its cause and rebuilds the top once (run
top-route-12). The partition's flow files did not change, so its products
are those of band-route-3, and both levels ran their whole sign-off from one
commit, ``ddb7a6c``.

Changes
-------

Supply taps
  The floorplan stage now moves each tap pair along its edge until the inner
  tap's TopMetal1 keeps the layer's spacing from every partition supply pin
  of the other net, read from the partition's abstract at its placed
  orientation, and either overlaps or keeps the spacing from those of its own
  net. The taps are 30 µm wide again. On the new floorplan the grid
  geometry check reports no top shape on a partition shape of the other net
  (67 on top-route-11)::

      ok    184 supply shapes of the partitions on TopMetal1, TopMetal2, 0 of the top's supply shapes on one of the other net

  The taps came to rest at 795, 2,311 and 3,898 µm (south) and 1,179 and
  3,472 µm (north), 0 to 20 µm from their nominal places.

Clock leaves
  The tree builder left leaves of ``clk`` on the spine's edge rows up to
  1.3 mm from their registers, before any legalization. After the tree, a
  leaf whose registers all lie more than 200 µm away now moves to their
  centre, and far registers of a leaf that also has near ones get a leaf of
  their own. On top-route-12, 48 leaves moved and 166 were added. The stage
  prints the farthest leaf after legalization::

      48 leaves moved to their registers, 166 leaves added
      farthest leaf 252 um from its registers' centre

Flat timing
  The flat check read the PDK's own stdcell Liberty, revision 0.1.4, while the
  flow, the partition's views and sign-off read the flow platform's copy,
  revision 0.1.3. The later revision gives separate rise and fall pin
  capacitances (about 1 fF more on the nets of log B's write data), which
  alone made that path 0.38 ns slower. The check now reads the platform's
  Liberty. On top-route-11's sign-off netlist and parasitics it then read
  +0.086 ns of setup, as sign-off did, and +0.065 ns of hold. The PDK's later
  revision is a risk that we note here and have not closed: on it, the top
  misses setup by about 0.3 ns on that path.

Top rebuild (run top-route-12)
------------------------------

Run top-route-12 rebuilt the top from its floorplan with the flow of
``9a66de8`` at eight threads. Stage times: floorplan 188 s, global placement
231 s, placement 57 s, scan 38 s, clock tree 275 s, route 4,658 s, ECO
5,490 s, mode timing 146 s, stream 18 s, views 192 s.

* Scan: ``clk: 13873 flops over 19 chains, mean 730``, as before.
* Clock tree: partition clock pins at 0.834 ns, the latest register at
  3.722 ns (slow, the stage's estimate). The repairs after the tree left
  setup at +0.06 ns and hold at +0.03 ns on placement wires.
* Global route (the route stage's congestion summary):

  ::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      Total          2002679        556510           27.79%             2 /  7 / 87

* Detailed route: 25,608, 8,317, 7,144, 386, 81, 16, 3, 3, 1, 1 and 0
  markers over its rounds. The antenna round found 239 nets, put in 364
  diodes and routed again to 0 markers (12,773 down to 0 in nine rounds).
* ECO, on its extraction with sign-off's via resistances and capacitance
  scale (``reports/eco.rpt``):

  ===============================  ==============  ==============
  Figure                           before          after
  ===============================  ==============  ==============
  Setup, slow                      +0.077 ns       +0.083 ns
  Hold, fast                       -0.027 ns       +0.036 ns
  Hold, slow                       +0.017 ns       +0.212 ns
  Hold TNS, fast                   -0.169 ns       0
  Pins over a limit                11              10
  Antenna nets                     19              1
  Router markers                   0               0
  ===============================  ==============  ==============

  The hold round put in 250 ``sg13g2_buf_1`` and reached +0.080 ns on its
  estimate. Three antenna rounds followed, each a full detailed route (35,
  10 and 21 minutes), and added 36 diodes. They left one net over the ratio
  and hold at +0.036 ns. Each mode on the result
  (``reports/eco_modes.txt``): func and bist setup +0.083 ns, shift setup
  +7.508 ns, hold +0.036 ns (fast) and +0.212 ns (slow) in every mode.

Sign-off of top-route-12
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/urbania_tds.toml -j 4 --record`` from ``ddb7a6c`` on
the products of top-route-12. The run ended and wrote its figures to
``runs/signoff.csv``, but its verdict line and its report folder were lost
with the build machine before they were read. What was read while it ran:
24 checks passed (lock, design, size, bench, placement, grid, structure,
coverage, crossings, equiv, parasitics, slack, macros, corners, gatesim,
constrained, exceptions, sdc, routing, power, ir, mutants, rtl and lvs);
electrical, antenna and clocks failed, as below; of the kit's DRC decks,
front, wells and extra1, extra2, extra4 and extra5 had 0 markers and back
had one (TM1.b), while extra0 and extra3 had not been read. Sign-off's slack:
setup +0.083 ns (func and bist), +7.508 ns (shift); hold +0.059 ns (fast),
+0.231 ns (slow). The top is therefore not signed off on this run.

The three failures:

::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net20513 on Metal2 at u_pos_capture.push_data[44]$_DFF_PN0_/D (ratio 948.93, at most 200.00)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 5 pins over; worst wire10095/A 4.162 ns (at most 2.507), hold20650/X 4.012 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold20650/X 636.3 fF (at most 300), hold20621/X 490.1 fF (at most 300)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 193.37 ps (at most 150), u_pos_capture.push_data[44]$_DFF_PN0_/CLK; 1 of 6999 pins over

Electrical fails in every mode on the same two nets. Both are hold buffers of
the ECO (``sg13g2_buf_1``) at the head of a long port wire. ``hold20650``
stands in the north port pocket at (35, 2,574) µm and drives 1.2 mm down the
west margin to ``wire10095`` at (131, 1,398) µm. ``hold20621`` sits beside
the ``sen0_data[49]`` pin and drives the input buffer 90 µm away through a
routed wire of 490 fF. The ECO runs
its transition and capacitance repair before its hold repair, and its pass
mark looks at slack, router markers and placement only, so it passed with
these pins over the Liberty limits (its own report listed them at 4.16 ns).
The fix belongs in the ECO stage: repair transition and capacitance again
after hold repair and after each antenna round, and fail the stage on any
pin over a Liberty limit or any net over the antenna ratio.

Antenna and clock slew fail on one register. ``u_pos_capture.push_data[44]``
is a ``pos_clk`` capture register of the north port pocket, but placement put
it in the spine at (76, 1,481) µm, 1.1 mm below its 4 sister registers and
the driver of its data. Its data wire runs 1.1 mm on Metal2 (ratio 949
against 200, which the ECO's three antenna rounds did not mend), and its
clock comes from a local leaf that stands in the pocket, so its clock pin
sees 193 ps. The clock stage took the five registers as one far group of
their old leaf and gave them one new leaf without looking at the group's own
spread. Its centre lies in the west margin, which has no rows, and the
legalizer moved the leaf into the pocket. The fix belongs in the clock stage (split a far group
by distance, or move a lone register to its group before the tree) and in
the ECO's antenna pass.

LVS, which failed on top-route-11 at the taps, is clean. The kit's DRC deck
back found one marker, TM1.b at (3,867.8, 21.6 to 34.0) µm: the south 5/6
VDD tap's TopMetal1 stood 1.6 µm from a VDD TopMetal1 column of the top's
grid (the floorplan stage, run again with the same floorplan code in
the next pass, shows both shapes in its database). The tap search kept the
spacing from shapes of the other net and from the partitions' pins, but not
from the top's own shapes of the same net. Sign-off's routing check finds no short (three on
top-route-11), and the clock slew misses fell from 100 pins at up to 331 ps
to one pin at 193 ps.

Sign-off's static drop at the workload's power, with the taps as the only
sources, is 0.35% on VDD (4.17 mV) and 0.36% on VSS (4.27 mV), against 0.8%
(top-route-11: 0.56% and 0.67%).

Partition sign-off from the same commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tds_band.toml -j 4 --record`` from ``ddb7a6c`` on the
products of band-route-3: SIGNOFF PASS, 29 checks passed (not applicable:
frozen, rebuilt, levels, faults, record).

Own checks on top-route-12
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off run's netlist, parasitics and power, with the partition's
sign-off run from the same commit:

================  ====================================================  ======
Check             Result                                                Verdict
================  ====================================================  ======
scan-shift        4 partition chains (467 and 468 flops)                PASS
scan-shift-top    20 chains flush: 19 on clk of 730 to 736 flops,       PASS
                  595 on pos_clk
bist-netlist      all 18 memories pass on both final netlists           PASS
four-state        10 control outputs known in all 612 cycles            PASS
clock-insertion   latest 3.230 ns, mean 2.833 ns, earliest 1.499 ns     PASS
                  (slow, every mode)
flat-timing       setup +0.083 ns (func and bist, slow), +7.508 ns      PASS
                  (shift); hold +0.065 ns (fast)
utilization       43.0% of the core less macros                         PASS
power-grid        VDD 9.79 mV, VSS 10.43 mV at 1.25 times peak;         PASS
                  worst current density 0.46 of the 70% limit
                  (Metal1, VSS)
================  ====================================================  ======

Each check's ``-fails`` target ran on the same data (``make -k`` of all
eight). Seven passed, that is, their check failed on its defect for the
expected reason. ``power-grid-fails`` did not: its first defect,
``tap-vias``, leaves one TopVia2 cut under the south VDD tap at 2,295.3 µm,
and on this layout the other taps then take over that tap's current, which
falls from 26.3 to 2.71 mA, all through the one cut (2.71 mA against 7 mA a
cut). The analysis therefore passes on that input, and the defect no longer
shows what it was written for. Its two other defects, run by hand, still
fail as intended (``heavy-load``: VDD 97.87 mV and VSS 104.34 mV over 24 mV;
``lift-band``: 30.3 mA of VDD load reaches no tap). The ``tap-vias`` defect
needs a form that no other tap can absorb, which is open.

The merged drop maps (blue 0 mV, yellow 24 mV) are
``runs/urbania_tds_merged_ir_vdd.png`` and ``runs/urbania_tds_merged_ir_vss.png``.
The worst points are ``clkbuf_7_40_0_clk_regs`` at (515.3, 1,404.3) µm on
VDD and ``clkbuf_7_117_0_clk_regs`` at (4,005.4, 1,476.1) µm on VSS.

The worst data transition on the sign-off netlist and slow-corner parasitics
(``scripts/worst_slew.tcl``) is 4.160 ns at ``wire10095/A``, the electrical
miss above, with 449 pins over the flow's 1.0 ns target. Apart from the two
hold buffers' nets, the worst is 1.60 ns (``place13103/A``).

Not done
--------

The three misses above need one more rebuild of the top from its clock
stage, and the ECO stage's change touches a file that the partition reads, so
the partition must then be rebuilt and signed off again. Neither fitted in
this pass. Release 1.0 has not been run.
