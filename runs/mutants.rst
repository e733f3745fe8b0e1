Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, from the RTL as Yosys reads it. The bars
are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Sources
     - Level
     - All
     - Control
     - Verdict
   * - ``9ca61f3``
     - urbania_tds
     - 25 of 30
     - 12 of 20
     - fail
   * - ``9ca61f3``
     - tds_band
     - 25 of 30
     - 14 of 20 or more (passed)
     - fail
   * - ``86b3b26``
     - urbania_tds
     - 26 of 30
     - 15 of 20
     - pass
   * - ``86b3b26``
     - tds_band
     - 28 of 30
     - 18 of 20
     - pass
   * - release 1.1, bench as released
     - urbania_tds
     - 27 of 30
     - 15 of 20
     - pass
   * - release 1.1, bench as released
     - tds_band
     - 28 of 30
     - 18 of 20
     - pass
   * - release 1.1 with ``eco/bench_mbist.patch``
     - urbania_tds
     - 29 of 30
     - 17 of 20
     - pass
   * - release 1.1 with ``eco/bench_mbist.patch``
     - tds_band
     - 28 of 30
     - 18 of 20
     - pass

The first draw left survivors that the bench could reach: a read of OFFSET_B
that loaded the write data, BIST started twice, the SLOPE flag, a clamp above
a held band, the stale and yaw capture of a bracket's low entry, a short line
and the credit handshake in scan capture mode. The bench now reads back every
written register with random write data on reads, reads flags and log bits in
the middle of runs, runs BIST twice and checks its length, and the seams run
saturates the slope with the band delays pulling the windows together, so that
every pixel stays defined and SLOPE is checked.

Release 1.1
-----------

The release 1.1 sources are release 1.0's with ``eco/rtl.patch`` applied, as
``make eco-src`` builds them. Their draw left eight survivors at the top and
four in the partition. Four of the top's are now caught: three needed
memories that can fail, and one a reading timed against a core reset. The
bench patch ``eco/bench_mbist.patch`` adds these tests to the ``mbist`` run:

* The memory models in ``tb/memory_faults.sv`` replace the kit's models of
  both memories in every simulation of the bench, through the ``model`` lists
  of their ``[[macro]]`` entries in both sign-off configurations. Each
  instantiates the kit's own functional core unchanged, so with no fault
  planted it behaves exactly as the kit's model. The bench plants faults through
  ``memory_fault_pkg::faulty``, which numbers the memories as BIST_FAIL does.
  A log then holds one bit cell at 0 (word 0x2B, bit 41). A read that writes
  through returns the written bits, so only a plain read finds the cell. A
  line memory gets a coupling fault: a write that takes bit 5 of word 0x2AA
  from 1 to 0 clears bit 5 of word 0x155, which only a descending element
  finds.
* BIST runs three times. The first run has no fault. Before the second, log B
  and line memory k of band k are made faulty, and BIST_FAIL must read
  0x28421. Before the third, log A and line memory 3 - k of band k, and
  BIST_FAIL must read 0x11248. STATUS.BIST_FAIL must follow.
* After the BIST, two core resets with ``pos_rst_n`` high check when the
  position side takes readings again. The position side leaves reset at the
  second ``pos_clk`` edge after the core and ``pos_run`` rises at the fourth,
  so a single reading sampled at the fourth edge must be dropped and one at
  the fifth logged. A row A start logs line 21, and the entry and its stale
  bit are read back. The sensor lines that wait for the end of bist mode are
  held back during these resets.

Each run is ``signoff run signoff/NAME.toml --only mutants -j 3`` in a copy of
the working tree after ``make eco-src``. At the top, the run with the bench as
released printed among its survivors

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 699 s
           note: survivor 23 (all): ../build/eco/src/rtl/tds_log_ram.sv:18: u_pos_log.g_row[0].u_log.bist_wen stuck at 1 at pin A_BIST_WEN of u_pos_log.g_row[1].u_log.u_memory
           note: survivor 27 (all): ../build/eco/src/rtl/band_mbist.sv:78: u_band3.u_mbist.element[0] stuck at 1 in 'element == 3'd4', in the logic of u_band3.u_mbist.descending (Yosys's $eq, pin A, bit 0 of 3)
           note: survivor 100 (control): ../build/eco/src/rtl/tds_sync.sv:15: u_pos_run_sync.sync_stage1 is never reset
           note: survivor 104 (control): ../build/eco/src/rtl/mbist_ctrl.sv:93: u_mbist_ctrl.second stuck at 1

and with ``eco/bench_mbist.patch`` the four are caught in the mbist run:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Run by hand on the mutated netlist, the mbist run stops on mutants 23 and 104
with ``BENCH FAIL BIST_FAIL 00008421 after BIST run 2, expected 00028421``, on
27 with ``BIST_FAIL 00020421`` and on 100 with ``BENCH FAIL log entry 13570004
after a reading at pos_clk edge 4 after a core reset, expected 00000000``. The
partition's draw and survivors are the same with either bench, and the top's
figures and survivors stay the same with ``eco/bench.patch`` applied first.
The mbist run takes about a second longer, and the twelve runs took 3.6 s
together against 2.6 s before. The partition's gate simulation (``--only
gatesim``, on the netlists of release 1.0's partition, whose RTL the ECO
leaves alone) passes every run with the new models, the mbist run included.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Test or reason
   * - urbania_tds
     - 23, ``tds_log_ram.sv:18``: log B's BIST_WEN stuck at 1
     - Caught by the stuck cell in log B. Every read of the collar writes the
       expected pattern through, so it never reads the cell.
   * - urbania_tds
     - 104, ``mbist_ctrl.sv:93``: ``second`` stuck at 1
     - Caught by the stuck cells. The log collar makes one access per word
       and element, so elements 1 to 4 only write and just the final r0 reads.
       Bit 41 is 1 only in the 0xAAAA pattern, which nothing reads then.
   * - urbania_tds
     - 27, ``band_mbist.sv:78``: element 4 of band 3 runs ascending
     - Caught by the coupling fault, which the descending r1,w0 element finds
       and the ascending one passes.
   * - urbania_tds
     - 100, ``tds_sync.sv:15``: first stage of ``u_pos_run_sync`` never reset
     - Caught by the reading at the fourth ``pos_clk`` edge. The stage holds
       ``pos_rst_n`` through the core reset, so ``pos_run`` rises one edge
       early.
   * - urbania_tds
     - 26, ``cubic_lane.sv:111``: bit 5 of ``scaled`` stuck at 1 in
       ``scaled < 0``
     - No port can differ. ``scaled`` is signed, so the compare with 0 reads
       only bit 9. The proof did not finish within its minute.
   * - urbania_tds
     - 96, ``pos_log.sv:118``: ``param_stage1`` never reset
     - No port can differ in functional mode. ``core_rst_n`` stays low for at
       least two ``clk`` edges after any ``rst_n`` pulse, and at the first
       one the flop loads 0 because ``param_rd_req`` of ``line_param`` is in
       reset too. Only with ``test_mode`` high, where ``rst_n`` reaches the
       flops directly, could a pulse between two edges leave it set. In scan
       mode only the sensor handshake has a defined function, which this flop
       does not reach, and no test was written for that case.
   * - urbania_tds
     - 103, ``line_param.sv:430``: SLOPE flag loaded in every cycle of the
       slope multiply
     - No port can differ. The flag is sampled only when a line is taken in
       READY. The slope multiply always completes and is followed by the
       FRAC_B load before that, and from its completion to that load the
       product registers hold, so the last value loaded equals the one the
       design loads at ``mul_done``.
   * - urbania_tds
     - 105, ``tds_reset_sync.sv:22``: band 2 leaves reset two cycles early
     - No port can differ. In the two cycles that band 2 gains, its inputs
       carry their reset values, except sensor data, which it stores only
       with a valid flag that is still low, ``band_index``, whose register
       needs no reset (mutant 12, proved), and ``bist_mode``, which acts only
       on a start that cannot come yet. A trace of the top's ports in all
       twelve runs showed no difference from the design in any cycle.
   * - tds_band
     - 8, ``band_out.sv:29``: ``stage_valid`` never reset
     - No port can differ in functional mode. The partition's reset lasts at
       least two edges, which shift in 0 from ``feed_valid``, a function of
       flops that are reset. The ``test_mode`` case of mutant 96 applies.
   * - tds_band
     - 109, ``tds_band.sv:74``: ``line_go_reg`` never reset
     - No port can differ in functional mode. It loads ``line_go``, which the
       top holds at 0 in reset and for many cycles after, at every edge of
       the partition's reset. The ``test_mode`` case of mutant 96 applies.
   * - tds_band
     - 20, ``band_mbist.sv:92``: BIST hold never set
     - No port of the top can differ. The top starts a BIST only with
       BIST_READY, so the datapath is at rest, and in bist mode it sends no
       ``word_go`` and the writer drops every word, so no functional access
       is left for the hold to block.
   * - tds_band
     - 110, ``band_write.sv:141``: line open set one write later
     - No port can differ. ``line_open`` then differs only while the two
       halves of a line's start word are written, and ``discard`` ignores it
       for a start word.

Release 1.3
-----------

The draws on release 1.3's RTL (``signoff run --only mutants``, with the
bench of ``b88c84c``): top 29 of 30 and 17 of 20, partition 27 of 30 and 20
of 20. Before the bench's "window line sent again" phase the partition read
26 of 30 and 19 of 20, with three survivors in ``shift_gen``'s new count of
the reads of the line in flight:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level
     - Mutant
     - Outcome
   * - tds_band
     - 11, ``shift_gen.sv``: the last read never ends the count
     - Killed: a window line sent again after its output line has left then
       waits for a line start that needs it, and output stops
   * - tds_band
     - 101, ``shift_gen.sv``: the reads of the line in flight never end
     - Killed by the same phase
   * - tds_band
     - 21, ``shift_gen.sv``: ``words_requested`` without reset
     - Equivalent. The counter is loaded with 1 at every ``line_go``, in the
       cycle that starts the flag it ends, and the compare can only clear a
       flag that is already clear otherwise; a core reset clears the flag.
       Applied by hand, it passes every run at 4 and 2 lanes.

The top's survivors are those of release 1.2 (26, 97, 105, 108 in this
draw's numbering), and the partition's 8 and 24 lie at the lines of release 1.1's 8 and
20. None of the others has been analysed again.

Release 1.4
-----------

The draws in release 1.4's release run (sign-off with ``--record`` at
``79e8b6d``): top 28 of 30 (3 proved equivalent) and 17 of 20, partition 27
of 30 and 20 of 20 with the survivors of release 1.3 (8, 21 and 24). The
top's draw changed with its RTL. Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Reason
   * - urbania_tds
     - 21, ``tds_line_ram.sv:36``: BIST read enable of band 2's memory 0
       stuck at 1 on port A
     - No port can differ, by reading the memory model and the collar. In
       function mode ``A_BIST_EN`` is low and the pin is not used. In bist
       mode a write with the read enable high only loads the written word
       into the port's output register at the edge that the collar already
       uses to capture the previous read, so no compared value changes.
   * - urbania_tds
     - 26, ``cubic_lane.sv:111``: bit 5 of ``scaled`` stuck at 1 in
       ``scaled < 0``
     - As mutant 26 of release 1.2: the signed compare reads only bit 9.
   * - urbania_tds
     - 98, ``pos_log.sv:124``: ``param_stage1`` never reset
     - As mutant 96 of release 1.2 (only the ``test_mode`` case could
       differ).
   * - urbania_tds
     - 106, ``line_param.sv:447``: SLOPE flag loaded in every cycle of the
       slope multiply
     - As mutant 103 of release 1.2: the last value loaded equals the one
       loaded at ``mul_done``.
   * - urbania_tds
     - 109, ``tds_reset_sync.sv:22``: band 2 leaves reset two cycles early
     - As mutant 105 of release 1.2.

None of these was proved equivalent by the sign-off command, and mutant 21's
reason was not checked by a trace. The control draw hit the new exit from
``line_param``'s decision state once (96, the lag test stuck at 1), and the
``seams`` run caught it.

Release 1.5
-----------

The draws in release 1.5's release run (sign-off with ``--record`` at
``2bc1770``): top 28 of 30 (3 proved equivalent, 1 set aside by rule and
redrawn) and 18 of 20, partition 27 of 30 and 20 of 20 (1 proved
equivalent). Both draws changed with the RTL. Survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Reason
   * - urbania_tds
     - 26, ``cubic_lane.sv:111``: bit 5 of ``scaled`` stuck at 1 in
       ``scaled < 0``
     - As mutant 26 of release 1.4: the signed compare reads only bit 9.
   * - urbania_tds
     - 32, ``line_param.sv:701``: one band pair's term of ``span_wide``
       stuck at 0
     - Not equivalent: a span decided by that pair alone leaves SPAN clear.
       The bench tested the span rule only where one pair decides it. The
       windows run has since gained a phase in which each ordered pair alone
       spans 30 and 31 lines (commit ``2708539``, after the release run).
       ``signoff run signoff/urbania_tds.toml --only mutants`` on main
       after that commit draws the same mutants and catches 32 in the
       ``windows`` run (29 of 30, 18 of 20).
   * - urbania_tds
     - 100 (control), ``pos_log.sv:124``: ``param_stage1`` never reset
     - As mutant 98 of release 1.4.
   * - urbania_tds
     - 108 (control), ``line_param.sv:456``: SLOPE flag loaded in every
       cycle of the slope multiply
     - As mutant 106 of release 1.4.
   * - tds_band
     - 8, ``band_out.sv:29``: ``stage_valid`` never reset
     - As mutant 8 of release 1.4.
   * - tds_band
     - 23, ``shift_gen.sv:184``: ``words_requested`` never reset
     - As mutant 21 of release 1.4 (equivalent: loaded at every line start
       before it is read).
   * - tds_band
     - 26, ``band_mbist.sv:92``: a state bit stuck at 1
     - As mutant 24 of release 1.4.

The reasons other than mutant 32's are by reading the RTL; none is proved.

Release 1.5.1
-------------

The draws in release 1.5.1's release run (sign-off with ``--record`` at
``b0456a3``, whose RTL has the same logic as release 1.5's): top 29 of 30
(21 set aside by rule, without proof, and redrawn) and 18 of 20, partition
27 of 30 and 20 of 20. The survivors are release 1.5's, less the top's 32,
which the windows run's span phases now catch: the top's 26, 100 (control)
and 108 (control), and the partition's 8, 23 and 26, for the reasons given
above.

Coverage
--------

``signoff run signoff/urbania_tds.toml --only coverage`` on commit ``53707fc``
passes: 98.8% of lines (1,425 of 1,442) and 98.3% of branches (563 of 573)
over the twelve bench runs. Coverage joins CI at RTL freeze.
