Release 1.2: six functional faults mended, both levels laid out anew
====================================================================

Release 1.1's RTL (release 1.0's with the position-reset patch) was
simulated at its ports at 4 and 2 lanes against the specification and the
interface, and six faults of the function and two of the constraints came
out. Since one of them lies inside ``tds_band`` and the top's mends touch
five units, both levels were laid out again from the mended RTL rather than
patched by ECO. Release 1.1's ECO scripts and patches stay in ``eco/``,
outside the build; they run at ``77769a2``. Their patches are now folded
into ``rtl/`` and ``tb/``, and the supply grid's additions moved into the
top's route stage.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - BIST_READY rose while started words still waited at the east port
     - ``stitch_out`` counted as idle once no word was between its start and
       the FIFO
     - Idle only once every started word has been transferred
   * - No output after a core reset that came before the first reading
     - A row start logged the cleared latest-reading register as {0, 0}, and
       the search then skipped lines until m * OUT_PITCH wrapped
     - A row start logs nothing until a reading has been taken since reset
   * - ``test_mbist_mode`` falling during BIST released the datapath
     - The registered pin was the datapath's only rest control
     - One rest flop follows the pin, BIST_READY, a pending start and
       BIST_BUSY
   * - ``senK_ready`` high for a cycle after a core reset in bist mode
     - The mode flop reset to 0
     - The rest flop is set by the core reset
   * - A line overwrote the oldest stored line while an output line read it
     - The hold compared with keep_line, which can lie below the band's
       window when the output line's lowest tap is clamped
     - The hold compares with keep_line raised to the window's oldest line
   * - After an east stall longer than the log, lines stayed at wrong ground
       positions without a flag
     - 6-bit line numbers paired backlog lines with newer entries, and the
       search went on from rewritten entries
     - Lines 48 or more lines behind their row are dropped (PAIR); a search
       63 lines behind restarts 47 lines below the newest entry (BRACKET)
   * - ``test_mbist_mode`` untimed
     - Case analysis on its only path
     - Left free in func and bist, timed against its 5.0 ns budget
   * - The constraints' reasons for ``pos_rst_n`` described release 1.0
     - Not rewritten with release 1.1
     - Rewritten, and the ``pos_run`` crossing named

Tests
-----

Each fault has a new phase in the run it belongs to: faults 1, 3 and 4 in
``mbist``, 2 in ``reset_core``, 5 in ``hold`` and 6 in ``stalls``. The write
hold phase compares every pixel of ten output lines with the cubic
interpolation of the stored lines, which the bench computes itself, and the
stall phase checks every line against the imaged scene at its ground
position. ``make bench-lanes`` runs the whole bench at 4 and 2 lanes; the
bench takes its line period from LANES, and the generator writes 2-lane
vectors under ``tests/cases/lanes2``. Under the new rules only the ``start``
case's vectors changed (R2: its first row B start came before any reading).

.. list-table::
   :header-rows: 1

   * - Sources
     - 4 lanes
     - 2 lanes
   * - Release 1.1's RTL (this bench and vectors)
     - 7 of 12 runs pass; ``mbist``, ``reset_core``, ``hold``, ``stalls``
       and ``start`` fail
     - 7 of 12; the same five fail
   * - Release 1.2's RTL
     - 12 of 12
     - 12 of 12

On 1.1 the ``mbist`` run reports all three of its new phases failing
(BIST_READY shown as 0x11 while words waited, ``senK_ready`` high 3 cycles
after the pin fell during BIST, ``senK_ready`` 1111 after a one-cycle reset
in bist mode). The stall phase at 2 lanes passes its position check on 1.1,
since the lines there come right about 345 lines after the stall; it fails
on its lag check (a band presented a line 155 lines behind its row).

Sign-off's function checks on the mended RTL, from the working checkout:
top coverage 98.67% of lines and 98.02% of branches, mutants 28 of 30
(93.3%) and control 16 of 20 (80%); partition 100% and 99.34%, mutants 28
of 30 and 18 of 20. The top's new survivors lie in ``bracket``'s reading of
its lower entry (``rd_ack`` inverted, and the stale bit stuck at 0 there),
and coverage does not reach the search's restart past an invalid entry, its
loss in the middle of a walk, or the distance counter's saturation. These
are open.

Layout runs
-----------

The flow now builds the top as it builds the partition, from its synthesis to
the flow's own ECO stage, and the supply grid's TopMetal1 and TopMetal2
additions run at the end of the top's route stage.

* band-route-6 (``f2fa82c`` and the flow of the following commits): the
  partition from the mended RTL, route 523 s and ECO 156 s at 8 threads. ECO
  report: setup +1.404 ns (slow), hold +0.051 ns (fast); 9 cells inserted.
  Sign-off with ``--record`` from the working checkout: SIGNOFF PASS, 29
  checks (DRC 1,042 s, setup 1.113 ns, hold 0.055 ns, 48.07 mW in the peak
  window). Its pins had moved, though (below), so it is not the layout of
  the release.
* top-route-15 to top-route-18: the top's placement and clock-tree stages
  failed to legalize (DPL-0036). Repair buffers the position capture's 64
  long nets from the north-west pocket to the spine at their midpoints, over
  the north-west partition, and the clock tree's buffers for the pocket's
  ``pos_clk`` registers fill the pocket, whose nearest other rows are the
  spine's, about 1,150 µm below:

  ======================  =====================================================
  Run                     Result
  ======================  =====================================================
  top-route-15            place: 2 wire buffers failed at the default reach
  top-route-16            reach 1,500 by 400 µm at place: passed; 6 output
                          buffers failed in the clock tree stage
  top-route-17            reach 1,500 by 1,000 µm everywhere: 15 cells failed
  top-route-18            pocket 120 µm tall: global placement diverged
                          (wirelength 1.3e8 at iteration 5,470), stopped
  ======================  =====================================================

* top-route-19: reach 1,500 by 400 µm, and a failed legalization run again
  at 2,000 by 1,300 µm, which legalized all 45,763 cells (largest move
  1,501 µm, wirelength +7%). After the clock tree, setup read -2.53 ns on a
  chain of 40 rebuffer cells from ``u_reg_port.origin`` into
  ``u_line_param.origin_b_q``, which the route stage removes (130 chained
  rebuffer cells); on the global routes setup read -1.48 ns, hold -0.38 ns,
  with transitions up to 3.81 ns on the cells moved furthest. Detailed
  routing was stopped when the floorplan check showed that the pins had
  moved: place_pins, after a first placement, follows the logic, and with
  the mended RTL it moved 168 of the partition's 183 pins and 558 of the
  top's 587. CI's floorplan check failed on the partition's south edge.
* band-route-7 (``eb71cd2``): the partition with its pins from the lists,
  every pin within 0.000 µm of its listed place (floorplan check). Route
  467 s at 8 threads; ECO report setup +1.554 ns (slow), hold +0.058 ns
  (fast). Sign-off with ``--record`` from the working checkout: **SIGNOFF
  PASS**, 29 checks, among them the kit's DRC, LVS, ``ir`` and ``power``
  (setup 1.332 ns, hold 0.051 ns, 48.04 mW in the peak window, 313,680 µm²
  of cells). Its figures are the partition's rows of ``runs/signoff.csv``.
* top-route-20 (``eb71cd2``): the top with its pins from the lists (every
  pin within 0.000 µm of its listed place). Placement legalized at its first
  try. The clock-tree stage failed:

  - Its first electrical repair, with the 20% margins, inserted 1,879
    buffers in 482 nets, and the legalization after it failed on 22 cells
    (repeaters of the position capture's nets and one of its registers); the
    retry at 2,000 by 1,300 µm placed them.
  - After the tree, setup read -3.747 ns at ``u_line_param.origin_b_q[31]``
    (the adder from ``u_reg_port.origin``), and repair left -2.185 ns on 215
    endpoints.
  - Hold read -1.224 ns on 1,095 endpoints, the worst at
    ``u_stitch_out.out_data[39]``'s scan input. Hold repair inserted 8,189
    buffers, left -0.744 ns and stopped at its buffer limit (RSZ-0060).

  A probe that ran the stage up to the built tree and the legalization after
  it (``report_clock_skew`` on placement estimates) found clock arrivals of
  3.96 ns at ``spine_in_data[175]`` against 0.77 ns at ``u_band2/clk`` on
  ``clk``, and 3.96 ns at a position capture register against 2.38 ns at a
  FIFO entry on ``pos_clk``. Release 1.1's routed layout has its latest
  clock pin at 3.260 ns (own clock-insertion check). The legalization after the tree runs
  after the leaves were placed, and its retry moves cells up to 1.3 mm from
  them, which would account for late arrivals; this has not been checked
  cell by cell, and the cause stays open. Release 1.0's top (top-route-14)
  left the same stage with hold met on the same floorplan and pins.

What was not run
----------------

The top's new layout did not pass its clock-tree stage, so the top has not been
signed off, the own checks have not run on the new layouts, and no release
run from a clean checkout has been made. The views comparison (``make
LEVEL-view-arcs``) ran on band-route-6 only, where no arc of the partition's
model differed from flat timing by more than the tolerance at any corner.
