Release 1.1 position-reset ECO
==============================

Release 1.1 fixes the position-reset crossing (review table, R8) as an ECO on
release 1.0's routed top, and closes the hand-off findings R9 to R13 as far
as this record says. The partition's layout is not touched. This record
covers the first build of it (runs base-1, band-eco-1 and top-eco-1) in the
working checkout, on 2026-12-23 from 11:52 to 17:40 UTC. Its release run is
in the record "Release 1.1".

The base (run base-1)
---------------------

``make base`` extracts commit ``52d46c9`` with ``git archive`` into
``build/base/src`` and runs that commit's own Makefile there, so the base is
built by release 1.0's files and flow into a build folder of its own
(``build/base/build``), whatever the current flow does to views, reports or
power windows. The run took longer than the release run (route 6,721 s and
ECO 2,831 s at 12 threads, against 3,163 s and 1,142 s), because other runs
shared the machine for its first hour.

The products of top-route-14 were not at hand, so checksums could not be
compared. Every figure that the records give for it recurs:

* the clock-tree stage mirrored 18,637 cells, as in the release run;
* the route stage's antenna round found 153 nets;
* the ECO read setup +0.007 ns, hold -0.044 ns and 9 pins over a limit
  before, put in 219 ``sg13g2_buf_1`` and 2 ``sg13g2_buf_4``, resized 2
  cells, added 7 diodes in one antenna round, and read setup +0.018 ns,
  hold +0.035 ns (fast) and +0.210 ns (slow) after (record "Top eighth
  pass");
* the modes read setup +7.422 ns in shift and +0.018 ns in func and bist.

The first 16 hex digits of the base's checksums, for later rebuilds:

======================================  ================
File                                    sha256
======================================  ================
``urbania_tds/synth.v``                 a7d8dc0a1b08df41
``urbania_tds/cts.odb``                 7c60ceb24f006b1d
``urbania_tds/final.odb``               bffaba3c6744bee6
``urbania_tds/eco.odb``                 7bda8ea3a863fab7
``urbania_tds/eco.def``                 cd1691eaa948295f
``tds_band/eco.odb``                    6fb5e1f83da8a169
``tds_band/eco.def``                    319ae6aaabd52eff
======================================  ================

The partition of the working checkout (run band-eco-1) was rebuilt by the
current flow from the same RTL. Its synthesis and ECO stages ran again, since
their inputs changed (the bench's paths in the design file and the ECO
stage's hooks), and its ``eco.odb``, ``eco.def`` and ``final.odb`` have the
base's checksums.

The ECO (run top-eco-1)
-----------------------

``eco/position_reset.tcl`` defines the edits and runs the flow's ECO stage
(``flow/lib/eco.tcl``) on the base's ``eco.odb``. The edits follow the 1.1
RTL (``eco/rtl.patch``):

* The two gates that read ``pos_rst_n`` in ``u_pos_reset``'s input logic
  (``_45057_/B_N``, ``_45058_/B``) take a new ``sg13g2_tiehi``. With
  ``pos_rst_n`` at 1 that logic gives 1.1's function, the core reset alone.
  Its antenna diodes stay on the port's net.
* Nine ``sg13g2_dfrbp_1`` form ``u_pos_run_sync``, ``u_pos_rst_clk_sync``,
  ``u_pos_run_clk_sync`` and ``pos_run_late``, each on the nearest clock
  leaf of its clock that has room under the fanout limit of 8.
* An ``sg13g2_and3_1`` makes ``pos_take``, an ``sg13g2_and2_1`` gates the
  capture's push, two more gate the fresh marks, and 64 ``sg13g2_mux2_1``
  hold ``latest`` while ``pos_take`` is low.
* The partition master takes the antenna figures of the partition's 1.1
  abstract.

The new flops are not on a scan chain: they are synchronizers, which a chain
must not end on, and stitching them would rewire the released chains. The
scan shift of all 20 chains still passes.

Repair then put in 24 ``sg13g2_buf_1`` and 1 ``sg13g2_buf_4`` and resized no
1.0 cell. The stage took 1,057 s at 12 threads, 645 s of it in detailed
routing, which ended with 0 markers, and no antenna round was needed.

===============================  ==============  ==============
Figure (the ECO's extraction)    before          after
===============================  ==============  ==============
Setup, slow                      +0.018 ns       +0.008 ns
Hold, fast                       +0.035 ns       +0.035 ns
Hold, slow                       +0.210 ns       +0.211 ns
Setup, shift mode, slow          +7.422 ns       +7.161 ns
Pins over a limit                1               0
Router markers                   0               0
Antenna nets                     0               0
===============================  ==============  ==============

The worst setup path is still the core reset's recovery at
``spine_bist_fail[14]``. It lost 10 ps because the new clk-side flops take
their reset from the same leaf of the core reset's tree as
``u_pos_log.fresh[0]``, which adds seven loads to it.

Sign-off's ``frozen`` check holds the result to the base: placement, pins,
pin order and outline unchanged, with cells_added 103, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 348.

The supply grid (run top-eco-2)
------------------------------

The top's sign-off run on top-eco-1 read its own static drop at 0.847% on
VSS (10.2 mV at ``clkbuf_7_117_0_clk_regs``) and 0.796% on VDD, against its
0.8% share, at the peak window's power. The merged analysis located the
loss. Of the power lost in the grid, about 70% lay within 120 µm of the
north and south edges: in the 12 µm margin straps, which carry each tap's
current sideways (TopMetal2, 33%), in the TopMetal1 beside them (14%), and
in TopVia2 (21%), most of it the 45-cut arrays under the two north VSS taps,
whose net reaches its inner strap through a TopMetal1 riser. At the worst
cell the TopMetal grid sat at 7.3 mV and the rest was the via stack and the
rail below it.

``eco/supply_grid.tcl`` adds TopMetal1 and TopMetal2 inside the ECO, after
repair and before the incremental route (plan, "Power plan"). Trials on
top-eco-1's database with the merged analysis at the workload's power, worst
cell drop:

=====================================================  =========  =========  ==============
Trial                                                  VDD        VSS        TopMetal2 added
=====================================================  =========  =========  ==============
top-eco-1 as routed                                    10.01 mV   10.84 mV   0
straps grow 9 µm, whole die                            -          10.53 mV   29% of the die
straps grow up to 16 µm, whole die                     -          10.38 mV   50% (past 70%)
straps grow within 300 µm of the edges                 -          10.44 mV   11%
  and the outer margin straps reach the die edge       9.36 mV    10.18 mV   12%
  and TopMetal1 plates under them, inner tap risers    8.33 mV    9.35 mV    12%
=====================================================  =========  =========  ==============

The last trial is the one built. Only two of the five inner taps could
widen their risers, by 10 and 16 µm. Beside the others the other net's
TopMetal1 (a partition pin or a column of the top) stands within reach.

The first build of it (top-eco-2, commit ``ad6bc6c``) took 1,664 s at 12
threads beside the base's rebuild, kept top-eco-1's cells, places and timing
(setup +0.008 ns, hold +0.035 ns, router 0), and passed the grid geometry
check. Sign-off run on it with ``--only drc,ir,power,lvs,routing,frozen,
grid,antenna`` passed ``ir`` at 0.60% on VDD and 0.69% on VSS, and
``power``, ``frozen``, ``grid``, ``antenna``, ``routing`` and ``lvs``. The
kit's DRC then found two faults of the script:

* 119,232 TopVia2 and 36 TopMetal2 markers off the 5 nm grid. Strap growth
  took half of an odd gap, and the new cuts were centred 0.95 µm from edges
  that were themselves off the grid.
* Slt.c.TM1 twice: the two widened risers had become 40 and 46 µm of
  TopMetal1, which needs slits above 30 µm.

Commit ``8da771f`` grows straps in 10 nm steps, centres every new cut on a
10 nm grid, and puts each widened riser 2 µm apart from the old one, joined
to it by the tap's TopMetal2. That build (top-eco-3, 995 s) reports:

.. code-block:: text

   ECO: supply grid strengthened: 2 inner taps widened (51 TopVia2 cuts), 26 TopMetal2 strap
        pieces (11.6% of the die, 62496 cuts), 11 TopMetal1 edge plates (1.2% of the die, 32608 cuts)
   ECO: router violations 0 (route stage 0); antenna violations on 0 nets after routing
   ECO:   worst setup slack, slow       0.008 ns
   ECO:   worst hold slack, fast        0.035 ns

No shape of the supply nets lies off the 5 nm grid in it (checked by script
on the database), and the grid geometry check passes. The merged analysis at
1.25 times the peak window's power reads VDD 10.47 mV and VSS 11.73 mV (were
12.52 and 13.55 mV; ``runs/power_grid_release_1_1.txt``).

Views
-----

The first ECO run read setup -1.378 ns before any edit. The partition's new
timing model, written with the test pins free, carried shift mode's 3.1 ns
setup arc on ``rst_n``, where func needs -1.58 ns. The views now hold
``test_mode`` at 0 and leave the scan enable and BIST mode free, which the
record "Views of release 1.1" compares with flat timing. With them, the
ECO's input read the base's own figures again.

Sign-off of record
------------------

``signoff run signoff/tds_band.toml -j 6 --record`` (band-eco-1): SIGNOFF
PASS, 29 checks (lock among them), setup +0.906 ns, hold +0.057 ns, power
48.09 mW in the workload's peak window. It ran before the partition's views
were last remade, which its checks do not read.

``signoff run signoff/urbania_tds.toml -j 12 --record`` on top-eco-1 did not
finish in its session. Every check that reported passed but ``ir``, and the
kit's DRC, levels, goals and record had not reported.

``signoff run signoff/urbania_tds.toml -j 10 --record`` on top-eco-3 in the
working checkout (commit ``8da771f``'s products; the same ECO database and
DEF as the release run's): 28 checks passed, among them ``ir`` (VDD 0.60%,
VSS 0.69%), ``slack`` (57 items), ``equiv`` against the 1.1 synthesis,
``frozen``, ``lvs``, ``routing`` and ``antenna``. The kit's DRC decks back,
front, wells and extra1 to extra5 found no marker. The longest deck
(extra0), levels, goals and record had not reported when work stopped, so
there is still no verdict of record for the top and ``runs/signoff.csv``
holds no new row for it.

Own checks
----------

On top-eco-3 and band-eco-1 and the top's sign-off outputs of top-eco-3,
``make -k`` of every own check and every ``-fails`` target (1,499 s). Every
own check passed: four-state, scan shift of the partition's 4 and the top's
20 chains, flat timing and clock insertion of the top in three modes,
utilization, the merged supply grid, BIST of all 18 memories on both final
netlists, the peak window and the reset domains (7,008 flops in one domain,
no hazard). Every ``-fails`` target failed on its defect but
``power-grid-fails``. Its tap-vias defect removed the 44 cuts under the
south VDD tap's pin, and the tap's new riser, 2 µm beside it, carried the
current round them. The defect now removes every cut of the tap's depth
within 64 µm of the pin (65 of 66), and ``make power-grid-fails`` run again
alone failed each defect for its own reason (the tap at 3.09 mA, 0.06 of
the mean).

The release run
---------------

A first release run on a clean clone of ``c6e3195`` (base-2) rebuilt the
base and the partition, and ``make signoff`` on ``258dbde`` passed the
partition's sign-off with ``--record`` (29 checks). It was stopped with its
session before the top's DRC had finished.

The release run of record followed on 2026-12-24 on a new clone, on a
machine whose build folders were empty (record "Release 1.1"): the base
(base-3, every checksum of base-1), the partition and the ECO (the checksums
of top-eco-3) were rebuilt, and ``make signoff`` on ``77769a2`` gave SIGNOFF
PASS with ``--record`` and with ``--release`` at both levels, every own
check passing and every ``-fails`` target failing on its defect. Release 1.1
is commit ``77769a2``.

Open
----

* The top's timing views differ from its flat timing at 358 of its inputs'
  setup and hold arcs, by up to 183 ps at the slow corner and 65 ps at the
  fast corner (lumped pin load; record "Views of release 1.1",
  ``signoff/pending``). The partition's differ at one arc by 10.8 ps.
* The stricter antenna deck: the partition has 5 nets over a ratio of 220
  (``runs/antenna_strict_tds_band.txt``), whose repair needs a change of the
  partition's layout, which this release does not make. On the top's GDS
  every marker lies inside a partition (``runs/antenna_strict_urbania_tds.txt``).
