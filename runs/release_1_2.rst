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
loss in the middle of a walk, or the distance counter's saturation.

A later phase of ``reset_core``, "first entries after a core reset", now
catches both survivors. After a core reset only row A's first reading
carries a yaw, and row B starts its first line twice before any new reading,
so that row B's entry 0 is stale. Output line 0 lies between the first two
entries of both rows: FLAGS must show STALE after it starts, and every pixel
of lines 0 to 7 must match the imaged scene at its position and slope within
4 levels. Row A's entry 1 is read over the register port last, so the log's
read data holds another yaw when the search reads entry 0. On hand-mutated
copies of the RTL the run fails on each survivor (FLAGS without STALE after
line 0; line 0 off the scene by 76 levels), and passes on the RTL at 4 and 2
lanes (``make bench-lanes``, 24 of 24). The twelve runs together take 2.8 s
at 4 lanes. Sign-off's function checks then read top coverage 98.67% and
98.02%, mutants 29 of 30 (96.7%) and control 17 of 20 (85%), with
survivors in ``cubic_lane`` (``scaled < 0``), ``pos_log`` (a stage register
without reset), ``line_param`` (``mul_done`` stuck at 1) and
``tds_reset_sync`` (``test_mode`` stuck at 1). The three coverage gaps
above stay open.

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

  The cause (probes on the stage's databases, slow corner, placement
  estimates): right after the tree, before any legalization, the latest
  register clock read 4.592 ns. The tree builder's H-tree spans the spine
  from the west margin (x = 19 µm) to the east port (x = 4,549 µm), and it
  hung the leaves of the east end's output registers
  (``u_stitch_out.out_data``, x 4,200 to 4,560 µm) on branches 1.1 to
  2.0 mm west of them, at x 2,586 to 2,718 µm. Those registers were clocked
  at 4.3 to 4.5 ns against a mean of 3.27 ns, and their scan inputs missed
  hold from their chain neighbours. The retry of the legalization, suspected
  before, is not the cause: the late arrivals are there before it runs.
* top-cts-6 (working checkout, top-route-20's placement): far leaves hung on
  the nearest branch of the same level (``flow/urbania_tds/clock.tcl``). The
  latest register clock fell to 3.705 ns, and hold repair needed 5,258
  buffers (from -0.618 ns at ``u_pos_capture.push_data[48]``). Setup stayed
  at -2.462 ns after repair, at ``u_line_param.pitch_over[1]``.
* Setup: the placement of top-route-20 already missed by 1.881 ns with ideal
  clocks, on ``u_line_param.pitch_over`` (the 32-bit difference of the
  bracket's entries) and on ``origin_a_q`` and ``origin_b_q`` (ORIGIN plus
  a row offset). Their cells stand within 100 µm of each other: the adders
  are ripple chains of about 70 cells. Timed alone (no wires, ideal clock),
  the synthesized netlist missed by 1.392 ns on the bracket's new gap
  counter (32-bit comparison, then the 9-bit gap sum). Yosys maps adders as
  Brent-Kung trees; with its generic ABC pass (``abc -fast`` inside
  ``synth``) ahead of the cell mapping, the mapped adders came out as ripple
  chains. Without that pass (``synth
  -noabc``), the netlist alone has +2.790 ns at its worst register input,
  with 39,445 cells for 37,222 (logic 24,228 for 22,621) and 657,151 µm² of
  synthesis area for 640,142. The top synthesizes so from here on; the
  partition keeps its synthesis and its layout.

The next runs ran the flow from a scratch copy of the working tree with the
new synthesis, at 12 threads; each changed one thing that the one before
showed:

======================  =======================================================
Run                     Clock-tree stage
======================  =======================================================
top-route-21            far leaves hung on nearer branches: latest register
                        3.463 ns; setup +0.063 ns after repair; hold -0.389 ns
                        on 556 endpoints (``u_pos_capture.push_data[17]``),
                        1,647 buffers; legalization then failed on 357 cells,
                        hold and port buffers in the north-west pocket;
                        stopped in the retry
top-route-22            the pocket's 50 ``pos_clk`` registers off the tree, on
                        leaves behind 6 delay buffers from the pin's net,
                        0.258 ns ahead of the clock's mean (they had been up
                        to 1.0 ns after it); setup +0.052 ns; hold -0.271 ns
                        on 505 endpoints, 1,158 buffers; legalization failed
                        on 60 cells: 15 input and 30 output buffers, 14
                        repeaters, 1 register
top-route-23            instead, the pocket's ``pos_clk`` registers moved to
                        the spine after global placement: setup -0.529 ns
                        after repair; hold -0.487 ns on 502 endpoints, 1,259
                        buffers; legalization failed on 81 cells, 33 of them
                        hold buffers; not kept
top-route-24            the branch of top-route-22, and rows in the west
                        margin between the spine and the pocket under a soft
                        blockage (9 cells there after global placement):
                        legalized at the first try; setup +0.032 ns after
                        repair, hold met with 1,246 buffers; latest register
                        clock 3.623 ns (commit ``1f32fc4``)
======================  =======================================================

Release run
-----------

The release run is ``make signoff`` in a clean clone of main with its build
folder linked to an empty folder, at 12 threads for the top and 8 for the
partition:

* The partition was built first, with ``make tds_band-gds tds_band-views``
  at ``9bb0c62``: its ECO database and slow Liberty view have band-route-7's
  checksums (run band-release-3).
* ``make signoff`` started at ``1f32fc4``, was stopped during the top's
  global placement and started again at ``28446f1``, which adds the
  reset-domain check's fix and records. The clone was pulled to ``eb45810``
  (the bench's new phase, records) during the top's route stage. The flow's
  files are the same in the three commits, and the sign-off ran at
  ``eb45810``. The top's synthesis, placement and clock-tree database have
  top-route-24's checksums (run top-release-3).
* Top route stage 1,735 s, with no router violation; global route left 53
  overflowing edges, which detailed routing cleared. ECO stage 798 s:

  ======================  ============
  ECO report (extracted)
  ======================  ============
  setup, slow             +0.291 ns
  hold, fast              +0.065 ns
  setup, fast             +2.597 ns
  hold, slow              +0.157 ns
  pins over a limit       0
  worst transition, slow  0.580 ns
  ======================  ============

* Sign-off with ``--record``:

  - Partition (band-release-3): **SIGNOFF PASS**, 29 checks, among them the
    kit's DRC (798 s) and LVS; ``lock`` passed, since the clone stands
    beside the locked limits. Its figures equal band-route-7's, so its rows
    of ``runs/signoff.csv`` did not change.
  - Top (top-release-3): **SIGNOFF FAIL** on ``slack`` alone, 29 other
    checks passing, the kit's DRC among them (0 markers, 3,097 s), LVS,
    ``ir`` (VDD 0.57%, VSS 0.63%), ``power`` (250.19 mW for the block) and
    ``electrical``. Hold missed at the fast corner in every mode on two
    sensor inputs, by 0.008 ns at worst (``sen3_data[26]`` to
    ``u_sensor_pipe.g_band[3].west_data[26]``, 0.0097 ns in all). Setup
    +0.291 ns at the slow corner.

* The own checks (``make -k`` of each and its ``-fails`` target): four-state,
  scan shift of both levels (4 and 20 chains), clock insertion (latest
  3.351 ns, mean 2.884 ns), utilization, the merged supply grid (VDD
  9.46 mV, VSS 10.59 mV at 1.25 times peak; every tap at 0.65 of its rail's
  mean or more), BIST of all 18 memories on both final netlists and the
  reset domains passed, and each failed on its defect. Flat timing failed:
  hold -0.025 ns at the fast corner on 17 endpoints, the same sensor inputs.
  ``peak-window`` had no rule: its rules had stayed in ``eco/eco.mk`` when
  that file left the build.
* ``make signoff`` then ran the release bars, since ``signoff/pending`` held
  no row of a level's name: the partition gave SIGNOFF PASS with 30 checks,
  the top SIGNOFF FAIL on the same hold.

The ECO had aimed its hold repair at 0.08 ns and read +0.065 ns on its own
extraction. Sign-off counts the sensor inputs' budgets from the register
nearest the mean arrival at each corner (``u_line_param.line_index[30]`` at
1.166 ns at the fast corner), and flat timing from the mean over both levels
(1.210 ns); both read those inputs about 0.07 to 0.09 ns worse than the ECO.
The top's ECO therefore aims at 0.16 ns now (``flow/urbania_tds/eco.tcl``,
commit ``bb345b7``), and the ``peak-window`` rules are back in the build.

* top-release-4 (commit ``bb345b7``, in the same clone): the top's ECO again
  from top-release-3's routed database, aiming hold at 0.16 ns. The
  partition's ECO ran again as well, since the ECO script had changed, and
  gave the same database (checksum). The top's ECO found 202 endpoints under
  0 ns and inserted 1,134 hold buffers to reach 0.160 ns on its estimate, and
  its detailed route then stopped: ``[ERROR DRT-0352] Input route guides are
  congested``. Commit ``ae2b6b6`` takes the aim back to 0.08 ns, so the flow
  builds top-release-3's layout again.

* Probe (scratch copy of the tree, top-release-3's routed database, not
  kept): the same ECO aiming hold at 0.12 ns inserted 297 hold buffers,
  routed clean in 1,183 s and read setup +0.304 ns and hold +0.087 ns on its
  own extraction, with one pin over a limit: a transition of 0.780 ns at
  ``u_pos_log.g_row[1].u_log.u_memory/A_DIN[11]`` against its 0.600 ns. It
  was not signed off.

What is open
------------

* The top misses hold at the fast corner on two sensor inputs in sign-off,
  by 0.008 ns, and on 17 endpoints in flat timing, by 0.025 ns, so release
  1.2 is not signed off. The next step is an ECO that judges the port inputs
  against sign-off's reference register, or a higher hold aim at those inputs
  alone; an aim of 0.12 ns for the whole top routed but broke a log input's
  transition limit (probe above).
* ``peak-window`` did not run in the release run. From the working checkout
  at ``07c74f4`` (the same RTL and bench), it passed ("every line memory
  reads in every cycle of the peak window, and every lane, seam and port is
  busy"), and its ``-fails`` target failed on its defect (memory 0 of
  ``u_band0`` reads in 3,191 of 3,200 cycles).
* The partition's new layout has 7 nets over the stricter antenna deck's
  ratio of 220 (``runs/antenna_strict_tds_band_release_1_2.txt``); the deck
  has not run on the top's new layout.
* The views of both levels still differ from flat timing at their inputs
  (``signoff/pending``; the integration notes give the margins).
