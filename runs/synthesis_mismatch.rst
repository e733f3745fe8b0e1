Synthesis mismatches found by the first mutant run
==================================================

The first ``signoff run signoff/urbania_tds.toml --only mutants`` (commit
``30057ad``) stopped before drawing a mutant, because with no mutant on the
bench failed on the RTL as Yosys reads it::

   ERROR mutants      0 of 1 items passed, 45 s
        error run: with no mutant on, run test=workload of urbania_tds_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL last epoch incomplete:
        0 of 30 lines, 0 words (cycle 7221)

The same RTL passed all twelve runs in Verilator, so the synthesis front end
and the simulator read something differently. We wrote the design out of
``read_slang --keep-hierarchy`` with ``proc; bwmuxmap``, ran the bench on it and
swapped Yosys's modules for the RTL one at a time.

Cause and fix
-------------

1. ``stitch_out`` kept a pacing flop that only changes at two lanes. At four
   lanes its next state was its own value, Yosys replaced the flop by a
   constant of unknown value, and that constant read as 0, so no word was ever
   started. The flop is now generated only when a word takes two cycles.
2. With that fixed, pixels still differed by one in a few words. Substituting
   the RTL ``line_param`` alone made the bench pass. Tracing its outputs showed
   ``line_keep`` wrong from the first line (0 to 5 instead of the window
   bottoms), which set the write hold and the clamp window wrongly. The port
   was written as a variable slice ``line_keep[6*s2_band +: 6]`` in a clocked
   block; the bottoms now sit in an array that is packed onto the port.
3. Limits compared with signed values were written as size casts of a
   parameter; they are now signed constants, since not every tool keeps a size
   cast signed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - RTL as Yosys reads it
     - workload
     - registers
     - mbist
   * - commit ``30057ad``
     - no output
     - no output
     - no output
   * - pacing flop fixed
     - word 87 of line 5 wrong
     - word 0 of line 14 wrong
     - word 71 of line 4 wrong
   * - commit ``9ca61f3`` (both fixed)
     - pass
     - pass
     - pass

The last row comes from the second mutant run on commit ``9ca61f3``, which
passed every bench run on the RTL as Yosys reads it before it drew mutants.

Both faults would have reached the gate-level netlist, and the second one only
shows in a few pixels, so gate-level simulation of every bench run stays a
sign-off requirement.
