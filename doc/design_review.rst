=========================
Urbania-TDS design review
=========================

Before any design work the plan of Urbania-TDS was reviewed against the
requirements alone. Concrete cases were worked through it, its budgets were
recomputed, and only faults with a failing case were reported. The plan was
then fixed. D1 to D12 come from that review. D13 to D16 come
from a second review of the fixed plan, and their fixes are part of the
specification.

Later work changed the architecture again: the sensor ports gained line numbers,
lines are paired with their row start by number, the write hold and the start
skip rule were added, and a single lost row start is filled with a stale
estimate. D17 to D21 are design faults found after the first round, once these
changes were in the RTL. Their fixes are part of the design.

R8 to R13 come from a review of release 1.0 (commit ``47336f9``). R8 is a
design fault, fixed in release 1.1 by an ECO on release 1.0's routed top. R9
to R13 are faults in what the hand-off claimed, delivered or tested.

Each finding names the bench run (``+test=RUN``), the sign-off check or the
layout run that must show it fixed. Layout results go into the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With S = 0 and D = 100 + 4090/4096 the word's integer line is 100 and
       every column needs phase 16, which a 4-bit phase wraps to 0, a whole line
       wrong. With a slope, columns past an integer crossing inside a word need
       phases 16 to 19, or -1 when S < 0.
     - serious
     - The shift is rounded to sixteenths before the integer is taken at the
       word's lower-shift end. The lanes have 17 phases (0 to 16), and S is
       saturated at 1/48 line per column so that no fifth line is needed.
     - ``windows`` (fraction 4090/4096 at S = 0, the largest slope of both signs
       at fractions near 0.8 and 0.97), phase-range assertion
   * - D2
     - The window limit was per band, but the bands run in lockstep. At S = 0.02
       each band's window is 14 lines, yet one output line needs band 0 from D -
       1 and band 3 up to D + 41, a 43-line span, and band 0 stalls its sensor
       for about 1,300 cycles. A window filling all 32 places halves the rate.
     - serious
     - The span over all four windows, counted from each band's newest line, is
       at most 30 lines. The stagger is limited to 8 lines and the slope to
       1/128 line per column, and ``line_param`` sets SPAN when the span is
       exceeded.
     - ``workload`` (128 cycles a line at the largest stagger and slope),
       ``windows`` (one step beyond sets SPAN)
   * - D3
     - Right after reset, with n = 0 and D = 0, the window needs line -1, which
       is never written. The store fills, ready stays low in every band and no
       word leaves. A delay write that moves D below the oldest stored line does
       the same.
     - serious
     - Missing taps are clamped to the nearest stored line and set CLAMP, and
       output starts only when every window and both brackets lie in data
       written since reset.
     - ``start``, ``registers`` (delay write in mid-traffic)
   * - D4
     - A row start just before ``rst_n`` rises is lost, while the band's first
       word of that line waits on ready and is taken after reset as the first
       line. Every later line of bands 0 and 2 is one line off its position
       until the next reset. A missing or extra pulse does the same.
     - serious
     - A per-row queue of logged starts, taken in order, with lines dropped
       after reset until a start logged since the reset. The queue was replaced
       by pairing by line number (D13).
     - ``reset_core`` (reset released between a row start and the first word),
       ``pairing`` (extra and missing pulses)
   * - D5
     - The memories' datasheet forbids any access, and wants MEN and BIST_MEN
       low, one cycle before and after BIST_EN changes. BIST_EN driven straight
       from ``test_mbist_mode`` collides with port B reads and with log writes,
       sensor words during BIST are lost, and afterwards the March patterns are
       read as image lines and positions.
     - serious
     - The datapath is brought to rest first. Each collar raises BIST_EN from a
       flop with an idle cycle on each side, and functional traffic needs a core
       reset afterwards.
     - ``mbist``, entered and left with traffic running, with an assertion on
       MEN and BIST_MEN around every BIST_EN edge
   * - D6
     - The 150 north signals (67 position, 83 register port) would need 90% of
       the 40 µm channel's 166 vertical tracks over 1.1 mm, and the stock pin
       layer gives 83 places.
     - serious
     - The north pins sit at the west end of the north edge and run down a
       100 µm west margin to the spine's west end, which now holds the position
       logic, the logs and the register port.
     - Top floorplan with the partition abstracts through pin placement and
       global route with no overflow (layout run to come), CI floorplan check of
       the pin sides
   * - D7
     - The ready loop across the spine is about five cycles, so a two-word
       buffer sustains 0.4 word a cycle (160 cycles a line) or overflows. The
       output loop is about 13 cycles, so a smaller FIFO caps the output rate.
     - serious
     - Credits across the spine, with 8 credits and an 8-word buffer in
       ``band_write``, and a 16-word output FIFO that counts the words in
       flight.
     - ``workload`` (valid high whenever ready allows), ``stalls``, both at 128
       cycles a line, with overflow assertions
   * - D8
     - Both rows bracketed the same position, so the stagger entered as a line
       count. A 2% pitch error over a 16-line stagger puts row B 0.32 line off
       at every seam.
     - moderate
     - A position offset per row in interferometer counts (OFFSET_A, OFFSET_B)
     - ``position`` (model cases with a 2% pitch ramp, where bands 0 and 1
       agree in the seam columns before blending)
   * - D9
     - The east word map was not stated. Word t carries band k's columns (32k +
       4t) mod 512, and seam pixels appear in both slots, so a receiver that
       reads slot k as column-aligned sees bands 1 to 3 shifted by 32, 64 and
       96 columns.
     - moderate
     - The interface specification states the map with a worked example.
     - ``seams``, and every run decodes the output only through the map
   * - D10
     - A 10 µs position reset alone spans about eight line starts, which all log
       the same reading. The bracket then finds one interval over eight lines
       and interpolates across it silently.
     - moderate
     - A stale bit per entry, extrapolation from the last good pitch, and the
       STALE flag
     - ``reset_pos`` (10 µs position reset in mid-traffic), ``position``
       (``pos_valid`` gaps of 0.6 and 2 µs)
   * - D11
     - TopMetal2 runs east-west and the taps lie only on the north and south
       edges, so all north-south current over a partition runs in TopMetal1.
       With only the channel and margins the vertical run drops about 30 mV
       against 9.6 mV allowed. The partitions' TopMetal1 pins, tied by the top's
       TopMetal2, also carry top current that neither level's analysis counts.
     - serious
     - Each partition leaves at least 10% of its width per net free on
       TopMetal1 for the top's straps, and a merged analysis of both grids gives
       the final drop, current density and tap currents.
     - ``make power-grid``: on the first top grid 86.9 mV, because the
       columns over the partitions did not reach the margin straps; after the
       fix 22.5 mV on VDD and 20.8 mV on VSS against 24 mV, on the placed top
       with its power estimated (final run to come)
   * - D12
     - With the memories clocked 1.0 ns early, hold at a far memory's inputs is
       about +0.04 ns at the slow corner. The top needs about 1.0 ns to the
       partition pins, not the 2.3 ns planned, and the 5% late derate on 4.8 ns
       leaves 0.06 ns.
     - moderate
     - The memories are clocked about 1.3 ns early from a common branch, and
       the budget is 1.5 ns for the top and 3.0 ns in a partition (4.73 ns
       derated).
     - Partition timing after the clock tree at both corners, listing hold at
       every memory input, and the flat insertion delay script (layout runs to
       come)
   * - D13
     - After a core reset, the held first line of a band can be accepted after
       the next line's row start is logged. Taken in order from the queue, it
       pairs with that start, and so does every later line, each one line off.
     - serious
     - Row starts carry ``sen_row_line`` and sol words carry ``senK_line``. A
       line is forwarded only if its row's entry of the same number is valid,
       and is otherwise dropped with PAIR.
     - ``pairing``, ``reset_core``
   * - D14
     - A missing reading left a log entry that repeats the previous one. The
       interval before it has no length and the one after it spans two lines,
       so output positions err by up to a line, and no flag is set when the
       stale entry starts the interval.
     - serious
     - A stale entry carries the previous along value plus the last good pitch,
       and every interval with a stale entry at either end sets STALE.
     - ``reset_pos``
   * - D15
     - When the first output line's position lies before the first logged line
       start, or its window below the first stored line, the bracket or the
       window is never satisfied and output never starts.
     - serious
     - Lines are skipped until the first line that can start, and FIRST_LINE
       reports its number.
     - ``start``
   * - D16
     - With ``out_ready`` low for several lines the sensors keep writing, and a
       line that the stalled output line still needs is overwritten 32 lines
       later, so output resumes with wrong pixels.
     - serious
     - The first write of line L is held while (L - keep_line) mod 64 > 31,
       where keep_line is the lowest tap line of the latest line started. D20
       narrowed the hold to a distance of 31 or 32, and a held band counts as
       ready.
     - ``hold``
   * - D17
     - At 4 lanes the output pacing register in ``stitch_out`` never changes
       after reset, and synthesis read it as a constant of unknown value. The
       synthesized design never started a word.
     - serious
     - The pacing register exists only at 2 lanes. At 4 lanes every slot may
       start a word and no register is kept.
     - Every bench run on the RTL as Yosys reads it, which the mutant check
       runs with no mutant on
   * - D18
     - ``line_param`` wrote a variable slice of its packed output port
       ``line_keep`` in a clocked block, and the synthesis front end built it
       wrongly. The partitions then got wrong keep_line values and held their
       writes at the wrong lines.
     - serious
     - The window bottoms are kept in an array of registers, which is packed
       onto the port outside the clocked block.
     - Bench runs on the RTL as Yosys reads it (the mutant check), ``hold`` in
       particular
   * - D19
     - With one row start truly missing, entry L - 1 was never logged. The
       position search waited at entry L - 2 for it, and output stopped for
       good.
     - serious
     - When row r logs line L and its previous entry since reset is line L - 2,
       entry L - 1 is first written as a stale estimate. The lost line's words
       are dropped with PAIR, the band restarts its line count at L, windows
       reaching below L are clamped, and the intervals around the estimate set
       STALE. Two or more lost starts in a row are not filled, a stated
       limitation.
     - ``pairing`` (a row A start missing in mid-traffic)
   * - D20
     - A window misread by the 6-bit distances can leave keep_line 33 or more
       lines behind the next line. The hold at a distance above 31 then waited
       for a line start that could not come, because the line at keep_line was
       gone already, and the sensor stalled for good.
     - serious
     - The first write of line L is held only while (L - keep_line) mod 64 is
       31 or 32, which is when it would push keep_line out of the lines the
       band can read. A held band counts as ready.
     - ``windows`` (a distance of 33 at a line start), ``hold`` (a distance of
       31)
   * - D21
     - A register behind a clock gate missed a reset that began before the
       first clock. Its asynchronous reset saw no edge in a simulation started
       from random values, and the closed gate gave it no clock edge either.
     - moderate
     - ``tds_clock_gate`` has an ``rst_n`` input and opens the gate while the
       core is in reset (GATE = enable or not ``rst_n``).
     - Gate-level simulation of every run from three random starts and from
       all ones (the sign-off gatesim check)
   * - D22
     - Before the first output line, the skip test measured a window's bottom
       from the oldest stored line. Once a band held 31 lines, a bottom two or
       more lines above the newest line read as lying below the store, so with
       ORIGIN 40 lines ahead of the first reading, an 8-line stagger and
       S = 1/128 every line was skipped and output never started.
     - serious
     - The bottom is judged by its distance back from the newest line, which
       must not exceed min(line_count - 1, 30). A window ahead of the store is
       waited for.
     - ``start`` (its third epoch starts the grid ahead of full stores; with the
       old test put back, the RTL gives no output there)
   * - R8
     - ``pos_rst_n`` reset the FIFO's write side asynchronously and its read
       side through a synchronizer that asserted asynchronously to ``clk``.
       ``rd_valid`` and ``rd_data`` are combinational, and the log, on the
       core reset, loaded ``latest`` and set ``fresh`` whenever the FIFO
       showed a word. A position reset alone in mid-stream cleared pointer
       and memory flops at different instants, so a zero or mixed reading
       could be logged as good, or ``latest`` left metastable, and the
       output lines misplaced with no flag.
     - serious
     - ``pos_rst_n`` is sampled by a two-flop synchronizer on each clock and
       resets no flop. The position side pushes nothing while ``pos_run`` is
       low; the log clears its fresh marks and loads nothing while
       ``pos_take`` is low, and the FIFO drains. The FIFO and the capture are
       reset with the core only (specification, "Clocks and resets").
     - ``reset_pos`` (14 pulses alone in mid-stream at varied phases of both
       clocks; it fails on release 1.0, which logs a reading from before the
       reset as good), the own reset-domain check on the final netlist (fails
       on release 1.0's, naming the FIFO's read side to ``u_pos_log.latest``)
   * - R9
     - Sign-off's power was the average of the whole workload run, which
       feeds 56 input lines but sends 30 output lines, so the line memories,
       lanes, seams and output were busy about half of it. 164.7 mW was 20%
       or more under the peak workload.
     - serious
     - The bench prints the bounds of the workload's steady state
       (``peak_from_ns``, ``peak_to_ns``) and each level's power check
       counts activity only between them. ``power``, ``ir`` and the merged
       grid analysis are run again. At that power the top's own VSS drop
       read 0.847% against its 0.8% share, so the ECO also adds TopMetal1
       and TopMetal2 beside the die's north and south edges, where most of
       the loss lay (plan, "Power plan").
     - ``peak-window`` (every line memory reads every cycle, every lane and
       the output run at the full rate in the window; fails when the window
       runs past the steady state), sign-off ``power`` and ``ir``,
       ``power-grid``
   * - R10
     - The views extracted nominal RC in every corner session, so the slow
       and fast Liberty and SPEF carried the same wires, while sign-off times
       max RC at slow and min RC at fast. The models came from the func
       constraints only.
     - moderate
     - Each corner's SPEF and Liberty come from an extraction that matches
       sign-off's for that corner. The models' port arcs are compared with
       flat timing on sign-off's extraction. The top's models are written
       from the inputs' edges in place of their driving cells, which
       ``write_timing_model`` otherwise counts into every arc that the
       user's driver counts again, and their clock tree paths count the
       partitions' own trees. Open: the top's inputs still differ by up to
       183 ps (lumped pin load), and one arc of the partition by 10.8 ps.
     - the views comparison in the record "Views of release 1.1"
       (``make tds_band-view-arcs``, ``make urbania_tds-view-arcs``), the
       top's sign-off ``slack`` on the new views
   * - R11
     - Both abstracts were written without ANTENNAGATEAREA or
       ANTENNADIFFAREA, so a router above cannot protect the nets it brings
       to the pins, and the kit's stricter antenna deck had not been run on
       either GDS.
     - moderate
     - The views stage adds antenna data to every pin of both abstracts. The
       stricter deck runs on both levels' GDS, and nets over a ratio of 220
       are listed with their repair.
     - LEF read back by OpenROAD; ``runs/antenna_strict_tds_band.txt`` and
       ``runs/antenna_strict_urbania_tds.txt``
   * - R12
     - Mutants survived that a memory fault would expose, among them the log
       collar's March elements doing one operation per word (``second`` stuck
       at 1) and log B's BIST write enable stuck high.
     - moderate
     - The bench's memory models can hold a fault that only the lost
       operation finds, and the ``mbist`` run checks BIST_FAIL for each.
       Every other survivor has its reason in the record "Mutants".
     - ``mbist``, sign-off ``mutants``
   * - R13
     - The utilization check's failing case truncated the database, so it
       showed only that a crash fails.
     - minor
     - ``utilization-fails`` gives the check a partition floorplan whose
       starting utilization is off 52%, which the check itself must judge.
     - ``utilization-fails``
