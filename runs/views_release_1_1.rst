Partition views, release 1.1
============================

The top times each partition by its Liberty views as they stand, so these
views have to agree with flat timing of the partition at every corner. In
release 1.0 they did so only at the typical corner. ``flow/lib/views.tcl``
extracted every corner's session with the kit's nominal rules
(``-ext_model_index 0``), so the slow and fast models and SPEF files carried the
nominal wires. Sign-off extracts the same nominal wires but times its slow corner
with 1.12 times the capacitance and its fast corner with 0.88 times. The 1.0
models were also written from the functional constraints alone, with the test
pins held at 0, so they had no arcs for shift mode.

Release 1.1 scales each corner's extraction as sign-off does, through the
SPEF's capacitance unit, and writes one model per corner from the functional
constraints with ``test_scan_enable`` free (at the top also
``test_mbist_mode``) and ``test_mode`` held at 0. That model holds the arcs of
functional and BIST timing and the scan arcs of shift mode. The top's sign-off
configuration takes one Liberty file per corner for all modes, which rules out
a model per mode. Each corner still runs in an openroad session of its own.

The first version of the 1.1 script left ``test_mode`` free as well. Its model
then carried shift mode's reset paths, in which ``rst_n`` bypasses the reset
synchronizers and reaches every flop directly. At the slow corner that gave
``rst_n`` a recovery arc of 3.115 ns, which the top would have had to meet in
its 10 ns functional cycle, where the partition itself needs -1.58 ns. The
tester holds the resets inactive while the chains shift, so these paths are
never exercised, and ``test_mode`` is now held at 0 for the model.

Runs
----

Two comparisons were made, both on the partition's layout of release 1.0. Its
ECO database is byte for byte that of the rebuild of commit ``52d46c9``.

* The first comparison ran the script of commit ``1299a23`` (test pins free).
  The database was copied with the stages' key files into a build folder of
  its own, so that only the views stage ran, with 3 threads
  (``make tds_band-views`` and ``make tds_band-view-arcs``, both with
  ``THREADS_tds_band=3``).
* The second comparison ran the script that holds ``test_mode``. The views
  stage wrote the views in the project's build folder at the partition's
  pinned 8 threads. The database and views were then copied with the key
  files into another build folder, where ``make tds_band-view-arcs
  THREADS_tds_band=2`` reran nothing but the comparison.

Every figure below is from the second comparison unless it is said to be from
the first. The target runs ``signoff run signoff/tds_band.toml --only
parasitics`` (PASS, 3 of 3 items, 164 s in the second comparison) and then
``scripts/view_arcs.sh``. That script times the partition flat in openroad on
sign-off's SPEF of each corner, once with the model's own constraints and once
in each mode. It also times each model alone in OpenSTA, instantiated in a
wrapper netlist. Both take the same SDC copy, with every input delay at 0
against ``clk``, no derates, no uncertainty and no driving cell on ``clk``. The
``sg13g2_buf_4`` drivers and the 20 fF port loads of the SDC stay. Setup and
hold at an input are then the data arrival, less the capture clock's latency,
plus the check's margin (reversed for hold), taken as the largest over the
endpoints. Clock to output is the output's arrival from its launching edge.
The clock tree path is the earliest and latest clock arrival at a register or
memory. A difference counts as over the tolerance when it exceeds both 5 ps and
1% of the flat value. The second comparison ended with exit status 0, with no
flat arc missing from the model and no model arc missing from flat timing.

Extraction
----------

Each corner's SPEF equals the one that sign-off extracts for that corner, line
for line, apart from the ``*DATE`` line. Both comparisons found this:

::

    tds_band_slow.spef  *C_UNIT 1.12 PF   against slow_1p08V_125C.spef: only line 3 (*DATE) differs
    tds_band_typ.spef   *C_UNIT 1 PF      against typ_1p20V_25C.spef:   only line 3 (*DATE) differs
    tds_band_fast.spef  *C_UNIT 0.88 PF   against fast_1p32V_m40C.spef: only line 3 (*DATE) differs

The 1.0 script did not set sign-off's via cut resistance (``via_cut_ohms``) for
the extraction. In the first comparison a trial that set it changed no line of
any SPEF but the date, and no byte of any model. The script therefore leaves
the via layers as the kit's technology file has them. The netlist is the same
as that of 1.0 byte for byte. The abstract differs from 1.0's only by the
antenna lines (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and ``ANTENNAMODEL``)
that 1.1 adds to its pins. ``tds_band.sdc`` now keeps the driving cell of
``clk``, which the 1.0 script had left out of it together with the model.

Before and after
----------------

The 1.0 models were made by the 1.0 script from the same database. In the
first comparison they were timed in the wrapper in the same way and compared
with the flat arcs in ``func``, for each corner (``OLD`` is the folder of the
1.0 views):

::

    python3 scripts/view_arcs.py wrapper OLD/tds_band_slow.lib before/slow/wrapper.v
    BLOCK=tds_band CORNER=slow MODE=func MODEL=OLD/tds_band_slow.lib WRAPPER=before/slow/wrapper.v \
      OUT=before/slow/wrapper.txt sta -no_init -exit scripts/view_arcs.tcl
    python3 scripts/view_arcs.py compare --model before/slow/wrapper.txt --liberty OLD/tds_band_slow.lib \
      --flat build/tds_band/view_arcs/slow/func.txt --corner slow --csv before/slow.csv

The 1.1 models of the second comparison are compared with flat timing in their
own constraints. Figures are model minus flat, in ps, over all data inputs and
outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Arc
     - slow, 1.0
     - slow, 1.1
     - typical, 1.0
     - typical, 1.1
     - fast, 1.0
     - fast, 1.1
   * - Setup
     - +22.5 to +53.0
     - -11.1 to +2.1
     - -5.9 to +1.8
     - -5.9 to +1.8
     - -28.2 to -16.2
     - -2.5 to +1.9
   * - Hold
     - -52.9 to -22.5
     - -2.1 to +11.1
     - -1.8 to +6.0
     - -1.8 to +6.0
     - +16.2 to +28.1
     - -1.8 to +2.5
   * - Clock to output
     - -138.8 to -62.2
     - -0.8 to 0.0
     - -0.7 to -0.1
     - -0.7 to -0.1
     - +29.2 to +58.9
     - -0.7 to -0.2
   * - Clock tree path, latest
     - -93.6 to -83.9
     - 0.0
     - 0.0
     - 0.0 to +0.1
     - +43.3 to +45.7
     - 0.0

With the 1.0 views the top saw the partition's outputs up to 139 ps early at
the slow corner and up to 59 ps late at the fast corner. Both errors were
optimistic, for setup and for hold respectively. The latest clock tree path of
the slow view, which the top's clock tree stage balances against, moves from
2.361 to 2.454 ns (rise).

Comparison per corner
---------------------

Model against flat timing in the model's own constraints. The last column is
the model against the largest flat arc over ``func``, ``shift`` and ``bist``,
with ``rst_n`` left out (see *Shift mode's reset paths* below). Only the model
and its own constraints have the arcs of ``test_scan_enable``, which every mode
holds constant. ``test_mode`` has no arc in either.

Slow corner:

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 10 30

   * - Arc
     - Count
     - Model - flat (ps)
     - Over
     - Model - worst mode (ps)
   * - Setup
     - 249
     - -11.1 to +2.1
     - 0
     - -11.1 to +2.1
   * - Hold
     - 248
     - -2.1 to +11.1
     - 1
     - -2.1 to +11.1
   * - Clock to output
     - 112
     - -0.8 to 0.0
     - 0
     - -0.8 to 0.0
   * - Clock tree path
     - 4
     - 0.0
     - 0
     - 0.0

Typical corner:

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 10 30

   * - Arc
     - Count
     - Model - flat (ps)
     - Over
     - Model - worst mode (ps)
   * - Setup
     - 249
     - -5.9 to +1.8
     - 0
     - -5.9 to +1.8
   * - Hold
     - 248
     - -1.8 to +6.0
     - 1
     - -1.8 to +6.0
   * - Clock to output
     - 112
     - -0.7 to -0.1
     - 0
     - -0.7 to -0.1
   * - Clock tree path
     - 4
     - 0.0 to +0.1
     - 0
     - 0.0 to +0.1

Fast corner:

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 10 30

   * - Arc
     - Count
     - Model - flat (ps)
     - Over
     - Model - worst mode (ps)
   * - Setup
     - 249
     - -2.5 to +1.9
     - 0
     - -2.5 to +1.9
   * - Hold
     - 248
     - -1.8 to +2.5
     - 0
     - -1.8 to +2.5
   * - Clock to output
     - 112
     - -0.7 to -0.2
     - 0
     - -0.7 to -0.2
   * - Clock tree path
     - 4
     - 0.0
     - 0
     - 0.0

Against the first comparison, each model has lost five arcs: setup and hold
of ``test_mode`` on both edges, and the setup arc of the falling ``rst_n``.
The rising ``rst_n`` arc is now the functional one. Every other arc of the
model and of flat timing is unchanged to 0.1 ps, as are the ranges above. In
the first comparison the setup and hold ranges also took in ``test_mode``, up
to +301 ps for setup at the slow corner (below).

.. list-table:: ``rst_n`` recovery arc, model (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model
     - slow
     - typical
     - fast
   * - ``test_mode`` free (first comparison)
     - 3.1150
     - 1.7166
     - 0.9384
   * - ``test_mode`` at 0 (second comparison)
     - -1.5832
     - -1.0414
     - -0.7387
   * - Flat, ``func``
     - -1.5791
     - -1.0399
     - -0.7387

Differences over the tolerance
------------------------------

``test_scan_enable`` hold, rising edge, at the slow corner (+10.8 ps, 1.6%)
and the typical corner (+5.8 ps, 1.1%) is the only arc over the tolerance. Both
comparisons give the same figures. ``write_timing_model`` sets the port loads
aside, so each setup and hold arc is a single number taken with the
``sg13g2_buf_4`` driving the pin's own load alone. At ``test_scan_in[0]``, the
largest case, the first comparison traced the difference. Flat timing with the
SDC's 20 fF gives the input a 61 ps edge and a driver delay of 30.0 ps. The
model's own arc has a 34 ps edge, which makes the first buffer 15.5 ps faster,
and it counts 4.6 ps of driver delay into the pin's own load that the user's
driver counts as well. The net difference is -11.1 ps for setup and +11.1 ps
for hold. It is the same at every data input, where it stays below 1% of the
arc, and ``test_scan_enable`` is the only pin whose shorter hold arc takes it
over.

::

    over: hold test_scan_enable rise clk rise: model 0.6921 ns, flat 0.6813 ns (u_out.word_pixel[31]$_DFFE_PN0P_/SCE)
    over: hold test_scan_enable rise clk rise: model 0.5165 ns, flat 0.5107 ns (u_out.word_pixel[31]$_DFFE_PN0P_/SCE)

In the first comparison ``test_mode`` was also over the tolerance, in setup
and hold on both edges at every corner. The pin drives 231 fF of the
partition's own wire (nominal) to two clock gates, a multiplexer and five
antenna diodes. The model gives the pin 274 fF at the slow corner, which a
driver outside sees as one lumped load, where flat timing sees the wire's
resistance shield most of it. Its arcs were pessimistic for setup and
optimistic for hold by up to 301 ps (slow), 173 ps (typical) and 102 ps (fast).
The pin keeps that capacitance in the new models (273.6, 246.4 and 219.4 fF)
but has no arc.

Shift mode's reset paths
------------------------

With ``test_mode`` at 0 the model times ``rst_n`` as ``func`` and ``bist`` do,
through the reset synchronizer. Shift mode has two arcs at ``rst_n`` that the
model now lacks or states far lower (flat timing, ``shift``):

::

    setup rst_n rise clk rise 3.1191 u_mbist.port_a_capture[86]$_DFF_PN0_/RESET_B   (slow)
    setup rst_n fall clk rise 2.1791 u_mbist.u_bist_gate.u_cell/GATE                (slow)

.. list-table:: ``rst_n`` arcs of ``shift`` missing from the model (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - slow
     - typical
     - fast
   * - Recovery, rising ``rst_n``
     - 3.1191
     - 1.7181
     - 0.9384
   * - Setup, falling ``rst_n`` at the BIST clock gate
     - 2.1791
     - 1.1949
     - 0.7101

The comparison reports the first as the model's one arc over the tolerance
against the worst mode, at -4702.3 ps (slow), -2759.5 ps (typical) and
-1677.1 ps (fast). It does not report the second, since it fails only on arcs
that are missing against the model's own constraints. The second was found by
comparing the arc lists of the model and of ``shift``, which otherwise differ
only by the arcs of ``test_scan_enable`` and the clock tree paths, which the
model states as attributes. No timing run at the top checks the paths of
``rst_n`` into the partition with ``test_mode`` high, so ``rst_n`` must stay
high while the chains shift. Every other arc of the three modes agrees with
the model within the ranges above.

Open
----

* The top's views were not made on its ECO result, which did not exist yet.
  As a trial of the scripts in the first comparison, with the test pins free,
  ``views.tcl`` and ``scripts/view_arcs.sh`` ran at the top on the database
  after the first detailed route of the 1.0 rebuild (before antenna repair and
  ECO), in a scratch folder. Each corner's SPEF again equalled sign-off's
  apart from the date, and clock to output agreed within 2.3 ps. Four results
  need attention when the top's views are made. The top's model gives ``clk``
  a latest clock tree path of 0.494 ns below its earliest of 1.416 ns, where
  flat timing gives 0.494 to 2.934 ns. Its setup and hold arcs at the sensor
  inputs differ from flat timing by up to 518 ps at the slow corner, for the
  same reason as ``test_mode`` above (``sen2_data[3]`` shows 471 fF). That
  model's recovery arc at ``rst_n`` is 8.74 ns, where ``func`` needs
  -1.06 ns. Holding ``test_mode`` should remove it, which has not been tried at
  the top. The comparison failed at every corner because flat timing has a
  setup arc from ``pos_rst_n`` to ``clk`` that the model lacks:

  ::

      missing in model: setup pos_rst_n rise clk rise 0.5305 ns
      FAIL 1 flat arcs are not in the model and 0 model arcs are not flat

* Each output of the model has one clock-to-output arc, the latest arrival,
  which the user's hold checks use as well. On this partition it is within
  1 ps of the earliest flat arrival at every output and corner.
* The model lists the supply pins ``VDD`` and ``VSS`` as inputs of 0 pF with
  no arcs.
* The top's layout stages key on these views, so ``make`` rebuilds the top
  from its floorplan once they change.

The top's views of release 1.1
------------------------------

``make urbania_tds-view-arcs THREADS_urbania_tds=4`` ran on the top's views
of run top-eco-3 (commit ``8da771f``), whose ECO database and DEF have the
same checksums as the release run's. Sign-off's ``--only parasitics`` passed
(3 of 3 items). The comparison failed at every corner:

::

    corner slow
    arc                    count   model - flat, range (ps)  over
    setup                    883        -12.0 to   +480.6   493
    hold                     882       -480.6 to    +12.0   474
    clock_to_output          374         -2.2 to     +0.1     0
    clock_tree_min             4         +0.0 to   +942.3     2
    clock_tree_max             4      -2468.2 to     -0.0     2
    missing in model: setup pos_rst_n rise clk rise -1.4962 ns
    corner fast
    setup                    883         -2.9 to   +159.0   444
    hold                     882       -159.0 to     +2.9   431
    clock_to_output          374         -2.1 to     -0.1     0
    clock_tree_max             4      -1068.9 to     +0.0     2
    missing in model: setup pos_rst_n rise clk rise -0.6789 ns

Clock to output agrees within 2.2 ps. At every input the model's setup is
larger and its hold smaller than flat timing by the same amount, up to
481 ps at the slow corner and 159 ps at the fast corner, worst on the
sensor data of bands 2 and 3 and on the position and register ports. The
model's ``clk`` clock tree gives a latest path of 0.502 ns (the partition's
``clk`` pin), below its earliest of 1.444 ns, where flat timing reaches
2.970 ns at the top's own registers. The pattern fits a model that sees a
capture clock some hundreds of picoseconds earlier than flat timing does,
which makes its hold arcs optimistic for a user of the top's Liberty view.
The cause has not been traced. The model also lacks the setup arc from the
sampled ``pos_rst_n`` to ``clk``, which flat timing has through the new
synchronizer's first stage.

So the top's timing views of release 1.1 do not yet agree with flat timing,
and R10 stays open for the top. The partition's views, which the top's own
sign-off reads, agree within the tolerance (above).

The causes, and the top's second comparison
-------------------------------------------

Three causes were found on the release run's ECO database (the same
``eco.odb`` checksum as top-eco-3), and two of them are fixed in commit
``77769a2``:

* **The data inputs' driving cell counted twice.** ``write_timing_model``
  leaves the SDC's driving cells in place while it times each input from an
  arrival of 0, so every setup and hold arc already holds the
  ``sg13g2_buf_4``'s delay into the pin's load. The model then states that
  load as the pin's capacitance, and the user's own driver (the same cell in
  the comparison) drives it again. On the partition, whose inputs are short,
  that was 4.6 ps (above). At the top the inputs run from the die's edge to
  the logic, with up to 471 fF of wire, and the second count reached 481 ps
  at the slow corner. ``flow/lib/views.tcl`` now writes the top's model in a
  session of its own (``flow/lib/timing_model.tcl``) from constraints in which
  each data input carries, instead of a driving cell, the edge that the
  driving cell gives it on the extracted wire (``views_CORNER_edges.sdc``,
  1,772 ``set_input_transition`` values). The partition's models are written
  as before: their port arcs agree with flat timing within 11.1 ps, and they
  are inputs of the released top's ECO and sign-off. Run again with the new
  script, they are byte for byte the same files.
* **The clock tree paths left out the partitions' own trees.**
  ``write_timing_model`` picks each clock's earliest and latest sink by its
  latency, which counts a partition's own tree from the partition's timing
  view, but it writes only the network latency up to that sink's pin. The
  latest sink at the top is a partition's clock pin, so the model gave 0.502 ns
  as the latest path, below the earliest (1.444 ns). ``timing_model.tcl`` now
  restates each clock tree path as the latency less the source latency, both
  read from ``report_clock_latency`` with the derates set aside (as
  ``write_timing_model`` sets them aside). ``scripts/view_arcs.tcl`` reads the
  flat figure the same way; before, it also took the network latency alone.
  Written through the same script, the partition's model is byte for byte the
  one that ``write_timing_model`` writes alone, since no sink of the partition
  has a tree of its own.
* **Lumped input load (not fixed).** Liberty holds an input's wire as one
  capacitance. The user's driver drives that lumped load more slowly than it
  drives the resistive wire in flat timing, where the wire's far end is
  shielded. What remains of the difference is that, and it is largest where
  the wire is longest.

``scripts/view_arcs.py`` now also fails when any arc differs from flat timing
by more than the tolerance (5 ps or 1%). Before, it failed only on a missing
or an extra arc and listed the differences. On the partition that makes the
one arc over the tolerance (``test_scan_enable`` hold) a failure at the slow
and typical corners; its figures are unchanged.

The second comparison ran the new scripts on the release run's ECO database
and sign-off's extraction (``signoff run --only parasitics``, 3 of 3 items)
in a scratch folder beside the release run. The release run's own models have
the same checksums as the ones compared. It first reported the setup arcs from
``pos_rst_n`` to ``clk`` as missing from the model, as the first comparison
had. The model has them: its debug output and its Liberty give -1.536 ns
(rising) at the slow corner, where flat timing gives -1.496 ns. The
comparison lost them. In the wrapper, ``pos_rst_n`` is one endpoint with a
check on each of its two clocks, and ``scripts/view_arcs.tcl`` took one path
for each endpoint, so only the ``pos_clk`` check was seen. Taken so in flat
timing, the ``pos_clk`` synchronizer's endpoint kept the path launched by the
``clk`` input delay, which the script drops as another clock's. The script
now takes up to 8 paths at each endpoint and keeps the worst of each clock.
With that (commit ``dc978ab``; the partition's figures unchanged):

::

    corner slow
    arc                    count   model - flat, range (ps)  over
    setup                    887         -0.1 to   +183.3   358
    hold                     882       -183.3 to     +0.0   358
    clock_to_output          374         -2.2 to     +0.1     0
    clock_tree_min             4         +0.0 to     +0.0     0
    clock_tree_max             4         +0.0 to     +0.0     0
    FAIL 0 flat arcs are not in the model, 0 model arcs are not flat and 716 arcs differ by more than the tolerance
    corner typ
    setup                    887         +0.0 to   +115.4   358
    hold                     882       -115.3 to     +0.0   358
    corner fast
    setup                    887         +0.0 to    +64.7   358
    hold                     882        -64.7 to     +0.0   358
    clock_to_output          374         -2.1 to     -0.1     0

Every flat arc is in the model and every model arc is flat. The largest input
error fell from 481 to 183 ps at the slow corner and from 159 to 65 ps at the
fast corner, and the clock tree paths now equal flat timing. The setup arcs
are still pessimistic and the hold arcs optimistic by up to those figures at
358 of the inputs' setup and 358 of their hold arcs, and the comparison fails
at every corner.

So R10 stays open for the top's views, with these figures. Until the
remaining difference is removed, time the top's inputs from its netlist and
SPEF where hold matters; with the Liberty models, hold at the top's inputs
needs 183 ps of margin at the slow corner and 65 ps at the fast corner. The
partition's views, which the top's sign-off reads, differ from flat timing by
more than the tolerance at one arc (above).
