Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, from the RTL as Yosys reads it. The bars
are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Commit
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

The first draw left survivors that the bench could reach: a read of OFFSET_B
that loaded the write data, BIST started twice, the SLOPE flag, a clamp above
a held band, the stale and yaw capture of a bracket's low entry, a short line
and the credit handshake in scan capture mode. The bench now reads back every
written register with random write data on reads, reads flags and log bits in
the middle of runs, runs BIST twice and checks its length, and the seams run
saturates the slope with the band delays pulling the windows together, so that
every pixel stays defined and SLOPE is checked.

Survivors left at the top, none of which changes a port in any run we could
construct: a Gray-pointer synchronizer stage that is never reset (the running
position clock reloads it from its reset first stage), log B's BIST write
enable stuck high (the collar writes the expected pattern back during its
reads), a bit of a signed compare that only reads the sign, the address order
of one March element on a fault-free memory, a log read register never reset
(its requester is reset too), a position register loaded every cycle, the SLOPE
flag updated during the multiply (sampled only after it), the log collar's
second pass skipped, and one partition leaving reset two cycles early. In the
partition: two valid registers never reset (cleared by clock edges during
reset), the BIST hold never set (the datapath is at rest in BIST mode anyway)
and a line-open flag set one write later.

Coverage
--------

``signoff run signoff/urbania_tds.toml --only coverage`` on commit ``53707fc``
passes: 98.8% of lines (1,425 of 1,442) and 98.3% of branches (563 of 573)
over the twelve bench runs. Coverage joins CI at RTL freeze.
