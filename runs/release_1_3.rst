Release 1.3: sensor input, write hold and stall recovery mended
===============================================================

Release 1.2's RTL was simulated at its ports at 4 and 2 lanes against the
specification and the interface. Three of its mends had faults of their own:
the sensor input dropped a real word taken in place of a withdrawn late
word, the write hold held a band for good after its window had moved above
the store, and after a stall longer than the log a line 64 lines above the
line in flight could overwrite one of its window lines. Two of the mends lie
in ``tds_band``, so both levels were laid out again from the mended RTL,
together with release 1.2's own open hold miss at the top.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - A word taken in place of a withdrawn late word was dropped, with the
       rest of its line
     - ``sensor_pipe`` marked every word taken without room in the skid
       buffer as late
     - The word waits in the input register, with ``senK_ready`` low, until
       the skid buffer has room, and is dropped only if its own line falls
       48 lines behind meanwhile
   * - After an ORIGIN raise that put a window above the store, a band held
       its writes for good
     - ``band_write`` read keep_line - window_oldest as a signed 6-bit
       value, so a keep_line 32 or more lines above the window's oldest line
       gave way to that oldest line
     - Both lines are measured down from the window's newest line at
       ``line_go``; a keep_line above it stays hold_line
   * - After a stall longer than the log, the line in flight read a line
       written over since
     - The hold measured distances modulo 64, and lines after a long stall
       can share a memory place with a window line at any distance
     - Every write waits while the line in flight still reads a line in its
       memory place (``shift_gen`` counts the line's 128 reads), and in a
       cycle where a tap request reads that place

The specification (write hold, limits of the 6-bit distances, lags longer
than the log, flow control) and the interface (sensor input, partition
ports) state the new rules. The interface's partition ports also state the
line count after a cut line, hold_line and ``keep_valid`` as the design
has them. The model holds writes by the same rules, and its vectors came out
byte for byte as committed.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Phase
     - Run
     - What it checks
   * - withdrawn sensor words
     - ``hold``
     - While ``senK_ready`` is low the sensors show late sol words and
       withdraw them when ready rises; 36 output lines after the stall match
       the stored lines, PAIR and FRAME stay clear
   * - window ahead of the store
     - ``hold``
     - ORIGIN raised by 41 lines during a stall; lines m to m+8 match the
       stored lines and leave within a derived 38 line periods
   * - window line sent again
     - ``hold``
     - Band 0's lowest window line sent again after its output line has
       left; the write goes on and 6 lines follow within 12 periods
   * - stall with skipped sensor lines
     - ``stalls``
     - A 112-period stall in mid-line, sensors that pause and skip to a line
       64 above the window's lowest; the line in flight lies at its ground
       position, later lines too

.. list-table::
   :header-rows: 1

   * - RTL
     - 4 lanes
     - 2 lanes
   * - Release 1.2 (``966470f``), this bench
     - 10 of 12 runs pass; ``hold`` and ``stalls`` fail
     - 10 of 12; the same two fail
   * - Release 1.3
     - 12 of 12
     - 12 of 12

On release 1.2 the failures read: "output line m=3 band 0 column 416 is 59,
the stored lines give 34" (withdrawn words), "5 output lines 38 line periods
after the stall, expected 11" (window ahead) and "line m=15, in flight
through a stall of 112 line periods, differs from the scene at its ground
position by 111 levels" (stall). The stall sequence in which the fault was
first seen (75 to 77 line periods) did not fail with this bench's sensors, which send their
backlog at full rate, so that the bands stay held at keep_line + 31 through
the stall; the phase reaches the same overwrite with sensors that skip lines.
The stored-line check had judged band 0 on only 16 of its 128 words; it now
judges all of them.

The partition's mutant draw left three survivors in the new read count, two
of which the "window line sent again" phase now kills (27 of 30, control 20
of 20). The third, ``words_requested`` without a reset, is equivalent: the
counter is loaded at every ``line_go`` before it is read, and a core reset
clears the flag that it ends.

Layout runs
-----------

* band-route-8: the partition from the mended RTL, sized as before from its
  synthesis (247,415 µm² of cells, 1% more), grew by a row and four sites to
  2,542,231 µm² of die, over the 2,540,000 µm² limit, and the top's
  floorplan then found 44 of band 2's and 3's supply columns without a
  spine strap (``floorplan.tcl, 52``). Not kept.
* band-route-9: the core held at the outline of RTL freeze (52.1% starting
  utilization). Route and ECO at 8 threads, 16.6 minutes in all; ECO report
  setup +0.980 ns (slow), hold +0.055 ns (fast).
* top-route-25: the top from the mended RTL on band-route-9's views, 41
  minutes to GDS and views at 12 threads (route 1,830 s). The route stage
  left 7 router markers (Metal5 spacing between sensor nets over log A). On
  the ECO's extraction before repair: setup -0.064 ns, hold -0.016 ns. The
  ECO timed the inputs' hold with a minimum input delay of -0.1 ns, since
  its two-corner reference register had arrived 0.083 ns after sign-off's
  one-corner pick on release 1.2's layout, and inserted 217 hold buffers.
  After it: setup +0.284 ns, hold +0.068 ns (the constraints as they are);
  2 router markers, between ``sen0_data[35]`` and ``sen2_data[52]`` on
  Metal5, which two rounds of routing those nets again with their old
  guides did not remove.
* top-eco-probe-2 (release 1.2's routed top, the same ECO settings): 497
  hold buffers, and the detailed route stopped on congested guides
  (DRT-0352), as top-release-4 had with 1,134. On the new layout the same
  settings needed 217.
* top-route-25's ECO was run again with the cleanup round rerouting those
  two nets globally as well (a reconnected pin makes the incremental global
  route take them anew), in a copy of the build: the markers came back, and
  that version was not kept; the flow's round reroutes with the old guides.
  The same global reroute on the ECO's database, in a session of its own,
  had cleared them.

The layout picture of the top is ``runs/urbania_tds_release_1_3_routed.png``,
of the partition ``runs/tds_band_release_1_3_routed.png``.

Sign-off
--------

Sign-off ran from the working checkout at ``2d44f89`` on the products that
``make`` built there, each level with ``--record`` and then ``--release``.
The last commit only rewrote a comparison in ``band_write`` as a cast for
Icarus; the partition's synthesis gives the same netlist byte for byte, so
the layouts stand.

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Setup (slow)
     - Hold (fast)
     - Power
   * - tds_band (band-route-9)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +0.600 ns
     - +0.056 ns
     - 48.09 mW
   * - urbania_tds (top-route-25)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +0.284 ns
     - +0.068 ns
     - 252.25 mW with the partitions

The top's kit DRC found no marker in any deck (2,963 s), so the router's two
Metal5 markers are not errors of the kit's rules. The top's ``ir`` check
reads 0.54% (VDD) and 0.69% (VSS), the partition's 0.062% and 0.063%. The
partition's worst setup path now runs from ``shift_gen``'s window snapshot
into ``band_write``'s write enable, through the new hold logic. An earlier
run of the top with ``--record`` failed ``levels`` alone: it had read a
partition report of a preview run that failed its ``record`` check.

The own checks, from the same build: flat timing setup +0.284 ns (func and
bist), +7.559 ns (shift), hold +0.064 ns (fast) and +0.146 ns (slow); clock
insertion 3.233 ns latest, 2.877 ns mean, 1.624 ns earliest; merged IR at
1.25 times peak VDD 10.00 mV and VSS 11.06 mV; scan shift through the
partition's 4 chains and the top's 20; BIST of all 18 memories on both final
netlists (20,540 cycles); four-state, utilization, peak window and reset
domains. Each ``-fails`` target failed on its defect. The four-state check
first stopped on Icarus's elaboration of the loop in ``band_write``, which
led to the last commit.

What was not done
-----------------

* No release run on a clean clone: ``make signoff`` into an empty build
  folder takes about three hours and did not fit.
* The stricter antenna deck ran on the partition (9 nets over a ratio of
  220, the largest 257.6, ``runs/antenna_strict_tds_band_release_1_3.txt``)
  and on the top's GDS (24 minutes). The top's report holds 178 markers in
  the ``tds_band`` cell, as the partition's own run, and 8 at one gate of
  the top at (82.6, 2,455) µm, in the north-west pocket, on Metal4 and
  above. ``scripts/antenna_strict.py`` stopped on the partition's markers,
  which the report gives in the partition cell's coordinates (exit 2), so
  that gate's net and ratio were not listed.
* The top's mutant draw has a new survivor, 109 (``band_write``'s comparison
  with the tap requests stuck at 0). That guard matters only in the cycle
  after a line start, for a write into a place that the previous line's last
  tap request reads; no bench phase reaches it.
