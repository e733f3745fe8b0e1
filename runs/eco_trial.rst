Timing ECO stage, trial on the partition
========================================

``flow/lib/eco.tcl`` is a stage after routing. It reads
``build/LEVEL/final.odb``, extracts it and runs an ECO round only when setup
or hold misses its pass mark. The round removes the fill, starts incremental
global routing and runs ``repair_timing`` (setup, then hold). It then
legalizes with every unchanged cell locked, removes the wires of every net
whose pins changed or moved, ends incremental global routing, routes, runs
antenna rounds, puts the plain fill back and checks placement and supplies.
The result is written, extracted again and checked. Only a result that passes
is named ``eco.odb`` and ``eco.def``. A failed round leaves ``eco_failed.odb``
and exits non-zero. With nothing to fix, the stage copies ``final.odb`` and
``final.def``.

The hold margin is ``eco_hold_margin`` (environment ``ECO_HOLD_MARGIN``), and
the setup margin is ``eco_setup_margin`` (``ECO_SETUP_MARGIN``). Both default
to 0.05 ns. A margin that is set is also the pass mark. If neither is set, only
a real violation starts a round, and the pass mark is 0. The scan enable is
left free, as in the clock-tree stage's repair. All runs were made on the
partition's routed database of run band-route-2, copied to a build folder of
their own, from the project's root:

::

    BLOCK=tds_band THREADS=4 openroad -no_init -exit flow/lib/eco.tcl
    ECO_HOLD_MARGIN=0.06 BLOCK=tds_band THREADS=4 openroad -no_init -exit flow/lib/eco.tcl
    ECO_HOLD_MARGIN=0.10 BLOCK=tds_band THREADS=4 openroad -no_init -exit flow/lib/eco.tcl
    ECO_HOLD_MARGIN=3 BLOCK=tds_band THREADS=4 openroad -no_init -exit flow/lib/eco.tcl

Router stop on untouched nets (DRT-1010)
-----------------------------------------

The first forced round (0.06 ns) stopped in the router's first iteration on
nets that the ECO had not touched:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(36.24, 409.02) end=(35.79, 409.5), layer Metal2 on net net5200
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(142.32, 409.02) end=(142.08, 409.08), layer Metal2 on net net5200
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1756.32, 0.42) end=(1756.8, 0.84), layer Metal4 on net line_count[0]

They lie at the memories' pin rows (y = 409.02 and 716.94 µm) and at the
ports (y = 0.42 µm), where the router ends its stubs flush with the pin (a wire
extension of 0). The first one joins the start of the stub ``NEW Metal2 (
36240 409020 0 ) ( * 409500 )`` of ``final.def`` to the top of a neighbouring
stub. The routed input itself holds no diagonal segment. The cause is the
extraction that the stage runs before the repair. ``extract_parasitics``
rewrites the wire of each net in driver order, and it changed the wire of all
20,833 routed nets. The router then misreads some of the rewritten paths. We
did not trace its reader further.

The stage now copies every net's wire before each extraction and puts the
copy back afterwards (``odb::dbWire_create``, ``append``, ``attach``). After
the copies were put back, all 20,833 wires were identical, word for word, to
those in ``final.odb``. The forced round then routed clean, and no wires of
untouched nets had to be removed. Starting from ``final.def`` would not have
helped, because the rewrite happens after the design is read, whichever file
it comes from.

Timing without wire parasitics
------------------------------

While checking the fix we found that the stage's earlier timing figures were
for ideal wires. ``extract_parasitics`` keeps its result in the database, and
STA does not read it from there. On ``net5200``, ``report_net`` gave a wire
capacitance of 0 fF after extraction, and 29.3 fF once the same extraction was
written with ``write_spef`` and read back with ``read_spef``. The stage now
does exactly that. It writes ``reports/eco_input.spef`` and
``reports/eco_result.spef`` and removes the RC values from the database, so
``eco.odb`` carries none that could go stale. With wire parasitics the routed
input reads as follows.

.. list-table:: Routed input, both corners loaded
   :header-rows: 1

   * - Figure
     - Ideal wires
     - Extracted, read from SPEF
   * - Worst setup slack, slow
     - +2.253 ns
     - +1.555 ns
   * - Worst hold slack, fast
     - +0.010 ns
     - +0.037 ns
   * - Worst setup slack, fast
     - +6.131 ns
     - +4.975 ns
   * - Worst hold slack, slow
     - +0.105 ns
     - +0.151 ns

Sign-off, with one corner loaded at a time, recorded +0.048 ns of hold.
``flow/lib/route.tcl`` and ``flow/lib/views.tcl`` extract in the same way
without reading the result back, so ``route.rpt`` and the timing views that
``write_timing_model`` writes are likely ideal-wire figures too. We have not
checked that here.

Hold repair also went better than in the first trial. A single
``repair_timing -hold`` call cleared 104 endpoints at 0.10 ns, where the first
trial at 0.06 ns needed two calls and two delay cells.

Results
-------

.. list-table:: Partition runs (extracted, read from SPEF)
   :header-rows: 1

   * - Figure
     - Dry run
     - Forced, 0.06 ns
     - Forced, 0.10 ns
     - 3 ns hold margin
   * - Worst setup slack, slow (before, after)
     - +1.555 ns, copy
     - +1.555 ns, +1.555 ns
     - +1.555 ns, +1.555 ns
     - +1.555 ns, not reached
   * - Worst hold slack, fast (before, after)
     - +0.037 ns, copy
     - +0.037 ns, +0.066 ns
     - +0.037 ns, +0.102 ns
     - +0.037 ns, not reached
   * - Worst hold slack, slow, after
     - copy
     - +0.235 ns
     - +0.309 ns
     - not reached
   * - Setup TNS (slow), hold TNS (fast), after
     - 0, 0
     - 0, 0
     - 0, 0
     - not reached
   * - Cells inserted
     - 0
     - 4 ``sg13g2_buf_1``
     - 107 ``sg13g2_buf_1``
     - none (stopped before any edit)
   * - Nets whose wires were redrawn
     - none
     - 8
     - 211
     - none
   * - Router violations (first iteration, end)
     - router not run
     - 4, 0
     - 141, 0
     - router not run
   * - Antenna violations, diodes added
     - unchanged (0)
     - 0, 0
     - 0, 0
     - not reached
   * - Exit status, wall time
     - 0, 59 s
     - 0, 553 s and 604 s (two runs)
     - 0, 531 s
     - 1, 36 s

In both forced rounds no existing cell moved or changed size, and
``check_placement`` and ``check_supply`` (``check_power_grid`` on VDD and VSS)
passed. The 0.06 ns round was run twice with the same result. Note that
``repair_timing`` had already removed the wires of the nets it changed, so
the stage's own removal found none left to remove. Routing took about seven minutes, half of it in the router's pin
access, which runs over the whole design even for a few nets. The worst setup
slack did not change.

The dry run found nothing to fix and wrote ``eco.odb`` and ``eco.def`` as
byte-identical copies of ``final.odb`` and ``final.def``. With
``ECO_HOLD_MARGIN=3`` the stage stopped before any edit with ``ECO: hold
margin 3 ns cannot be met: 773 endpoints have less setup slack (less the setup
margin 0.05 ns) than the hold delay they would need``, exited with status 1 and
wrote no ``eco.odb``. That check assumes that a cell added for hold is at least
1.5 times slower at the slow corner than at the fast one
(``eco_slow_fast_ratio``).

Top level
---------

The stage does not source a level's ``routing.tcl``, because the top's hook
edits the design (it frees the test-mode inputs and repairs them). The global
route settings come from ``eco_route_adjustments`` and
``eco_route_congestion`` in the level's ``setup.tcl``. Without them the
partition's layer adjustments are used, together with ``-allow_congestion``,
because the top's routed result keeps some overflow and incremental global
routing would otherwise stop on it. The top's ``setup.tcl`` sets neither, so
its routing adjustments (Metal2 and Metal3 at 0.3, the layers above at 0.1)
do not reach the ECO yet. The stage has not been run on the top yet.

Open points
-----------

* The top level is untested.
* The forced rounds are small. Neither needed an antenna round or a rerun
  after DRT-1231, so those paths of the script have not run.
* Sign-off has not been run on ``eco.odb``.
* The fix depends on this OpenROAD's extraction and router. If the router
  learns to read ordered wires, the copies are no longer needed but do no harm.
* Editing ``eco.tcl`` while a run reads it breaks that run (``STA-0341``),
  because the script is read as it runs.
