Top third pass
==============

The second pass left the top on a routable floorplan (no rows in the margins
beside the partitions, run top-route-4) with a clock tree that missed setup by
1.33 ns and hold by 0.45 ns (estimated parasitics). This pass finds the cause
in the tree, rebuilds it, and routes the top to GDS.

Clock tree: the east end clocked 1.0 ns late
--------------------------------------------

On top-route-4's clock-tree database, the registers of clk arrived between
3.01 and 4.36 ns at the slow corner. The 103 registers later than 3.6 ns were
all output-word registers of the stitcher and the seam blender at the east
end of the spine, on 13 leaf buffers. Tracing them back, each leaf buffer hung
1.1 to 1.9 mm from its branch buffer: the tree builder's H-tree over the
4.5 mm by 0.3 mm spine, with sink clustering (clusters of 8 within 60 µm),
put the last-level branch points of the east end at x = 2.67 to 2.72 mm and
wired the east-end clusters back to them. 95 buffer-to-buffer wires of the
register tree were longer than 400 µm. The same output registers captured
data launched by the early gated entry registers of the output FIFO, so hold
repair put some 20 buffers into each of those paths, and the input out_ready
then missed setup through the same gates.

The trial below rebuilt only the tree on the scan database at four threads
and read the clock arrivals at the slow corner with placement-estimated
parasitics. Free registers are those on the register tree's own leaves, gated
ones those behind the clock gates.

.. list-table:: Register clock arrival at the slow corner, ns
   :header-rows: 1

   * - Tree builder options
     - Free registers
     - Gated registers
     - Wires over 400 µm
   * - clusters of 8, 60 µm (top-route-4)
     - 3.01 to 4.36
     - 3.12 to 3.38
     - 95
   * - clusters of 8, 100 µm
     - 3.08 to 4.34
     - 3.11 to 3.43
     - 100
   * - clusters of 8, 200 µm
     - 3.12 to 3.82
     - 3.15 to 3.47
     - 97
   * - clusters of 8, 60 µm, no obstruction awareness
     - 2.92 to 4.59
     - 3.02 to 3.33
     - 109
   * - clusters of 8, 60 µm, one clustering level
     - 3.06 to 3.46
     - 3.15 to 3.46
     - 40
   * - no sink clustering
     - 3.08 to 3.32
     - 3.05 to 3.37
     - 6
   * - no sink clustering, nets over 8 loads split
     - 3.08 to 3.32
     - 3.09 to 3.45
     - 6

The option to balance levels changed nothing. The six long wires left without
clustering are the trunk from the clock pin at the south edge up the channel
to the spine, common to every register. Without clustering, twelve branch
nets had 16 or 32 loads, over Liberty's fanout limit of 8: the four pos_clk
nets above the leaves, the branch nets of both log rows and the roots of the
two line-parameter gates. Each is a whole level of its tree, so the clock-tree
stage now splits every clock net over eight loads with one buffer per eight
loads and keeps the branches balanced; the split costs the gated registers
about 0.08 ns.

With that tree (commit ``5861661``), the clock-tree stage's repair ended at a
worst setup slack of -0.18 ns (TNS -0.82 ns; the register port's address
input reg_addr[8], whose pin at the north-west corner lies 2.3 mm from its
decoder on the spine) and a worst hold slack of
+0.03 ns, where it had been -1.33 and -0.45 ns. The registers of clk arrived
by 3.43 ns, the partition clock pins at 0.834 ns, and the logs' clock led the
mean register by 1.27 ns.

Detailed routing
----------------

Run top-route-5 routed that clock-tree database with the route stage of
commit ``5861661`` (no round limit) at eight threads. Global routing at the
routing stage overflowed on 90 edges (88 on top-route-4); 66 of its
congestion regions lay between the logs at x = 600 to 900 µm and 4 in the
north-west corner.

.. list-table:: Router markers after each round (rounds count from 0)
   :header-rows: 1

   * - Rounds
     - top-route-4
     - top-route-5
   * - 0 to 3
     - 30,892; 11,555; 10,501; 1,445
     - 32,233; 11,110; 10,072; 1,343
   * - 4 to 7
     - 583; 474; 421; 370
     - 627; 465; 336; 317
   * - 8 to 11
     - 363, then stopped
     - 284; 262; 194; 180
   * - 12 to 15
     -
     - 173; 166; 163; 138

After round 10 the count fell by 3 to 25 a round, and rounds 13 to 15
took 6 to 12 minutes each; top-route-5 was stopped during round 16.

Of the 173 markers after round 12 (the router's report of top-route-6,
below), 90 lie in a 26 by 14 µm spot at x = 51 to 77 µm, y = 2,619 to
2,634 µm: the pocket of rows under the north pins, where the buffers of the
pos_* and reg_* ports stand. The north pins share the first 100 µm of the
top edge, about 140 of them, and their shorts there are with each other and
with the rails (VSS 25, VDD 8). The other 83 lie along the spine, 19 of them
between the logs. By kind: Metal3 shorts 90, Metal2 shorts 47, Metal2
spacing 23, Metal3 spacing 7, Metal4 5, one Via2 cut short.

Run top-route-6 ran the same stage in a scratch copy, with detailed routing
ending after round 12. Its markers matched top-route-5's round for round. The
antenna check then found 218 nets over the ratio; antenna repair put in
diodes, but its incremental global route marked the still overflowing
spine's guides as congested, and the detailed router refused them
(DRT-0352), which ended the stage without a database. The route stage of the
top now ends detailed routing with round 12 and runs no antenna round after
it (commit ``83496ef``); the markers and antenna nets left are for sign-off
to count.

The routed top (run top-route-7)
--------------------------------

``make urbania_tds-route`` at eight threads (commit ``83496ef``; the route
product was made from the first form of that commit's routing settings,
which differed from it in comments only) ended detailed routing after round
12 with the same 173 markers as top-route-6, wrote the database, the stream
(``make urbania_tds-gds``) and the layout picture
``runs/urbania_tds_routed.png``. The route stage took 80 minutes. The
antenna report lists 218 nets over the ratio, since no antenna round ran
after detailed routing. Standard cells without fill cover 830,244 µm².

The route report's timing frees the test-mode inputs, which the route stage
repairs as ordinary nets, and is no guide. One extraction of the routed
database (OpenROAD's extract_parasitics with the platform's rules, read back
as SPEF into OpenSTA with the functional constraints, slow and fast corners
together; not a sign-off run) read:

- setup at the slow corner -0.199 ns, seven endpoints short, TNS -0.59 ns:
  three bits of the line-parameter origin register (u_line_param.origin_b_q
  bits 28, 30 and 31), three of the register port's read select
  (u_reg_port.read_select bits 0, 3 and 17) and the enable of one
  register-setting clock gate;
- hold at the fast corner -0.008 ns at u_line_param.band_d[55] (scan data
  input) and -0.001 ns at a west sensor input register, all else met;
- report_clock_latency: 0.70 ns at the earliest log clock pin and 3.26 ns
  at the latest register.

Whole sign-off of the top has not run; the layout checks that did are below.

Sign-off checks on the routed top
---------------------------------

Three partial runs of ``signoff run signoff/urbania_tds.toml --only ...`` read
the routed top of top-route-7; none is a whole run, and none was recorded
with ``--record``.

- Layout (lock, placement, routing, antenna, grid, macros): placement, grid
  and macros pass. Routing fails with the router's markers: 128 shorts
  (Metal3 89, Metal2 43, Metal4 4 and a Via2 cut short), mostly the rails
  against port nets in the north-west pocket and VDD against spine nets, and
  31 spacing errors. Antenna fails on 218 nets, worst ratio 494.33 against
  200.
- Timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions): corners, parasitics, sdc, constrained and exceptions pass.
  Slack fails on setup in func and bist at the slow corner, -0.854 ns, 49 of
  14,804 endpoints, 14.24 ns in all, worst from u_reg_port.addr_q[10] into a
  register-setting clock gate's enable; shift meets setup by 7.34 ns and hold
  is met everywhere, by 0.0005 ns at the fast corner. Electrical fails on 45
  pins over their capacitance limit at the slow corner (worst the port input
  buffer input15176, 390.6 fF against 300) and on log B's A_WEN slew,
  0.6036 ns against 0.5952. Clocks fails on two register clock pins at
  153.02 ps against 150 ps at the typical corner. Sign-off reads a mean clock
  arrival of 2.876 ns at the slow corner, a register skew of 0.458 ns and a
  port skew of 0.126 ns.
- Function (design, bench, coverage, mutants) at commit ``5861661``: pass,
  coverage 98.8% of lines and 98.3% of branches, mutants 27 of 30 and 16 of
  20 caught, as at the freeze.

A fourth partial run, of the decks (drc, lvs) on the stream, ran 47 minutes:

- LVS fails, 10 of 11 items passed, on two shorts, both from the router's
  markers left: VDD with _04195_ and u_line_param.band_slope[3] on the spine,
  and VSS with net15403 and reg_rdata[22] in the north-west pocket. The
  partitions and logs are black boxes there (the partition passed its own).
- The kit's DRC had not finished when the run was stopped, so it has no
  verdict on the top.

Own checks on the routed top
----------------------------

``make flat-timing`` and ``make clock-insertion`` ran with ``OWN_TOP`` set
to the partial timing run's folder (its netlist and extracted parasitics of
the routed top) and the partition's signed-off run.

- Flat timing fails: setup -1.003 ns in func and bist at the slow corner
  (59 endpoints, TNS -19.021 ns), +7.321 ns in shift; hold -0.060 ns at the
  fast corner (56 endpoints) and -0.041 ns at the slow corner (1 endpoint).
  The hold misses are input ports (reg_addr, sen0_data) into their first
  registers: over both levels the port budgets count from the mean arrival
  of all registers (1.233 ns at the fast corner), where the top alone counts
  from its own registers' mean (1.257 ns).
- Clock insertion passes in every mode: 3.395 ns at the latest register
  (u_line_param.delay_q), 1.638 ns at the earliest, 2.968 ns mean, over
  13,880 registers and 68 memory clock pins, against 5.1 ns.

``make scan-shift-top`` and ``make bist-netlist`` ran with ``TOP_NETLIST``
set to the same run's netlist of the routed top:

- Scan shift passes: all 20 chains of the top and the partition's 4 chains in
  each of the four copies shift a marker through (chain 19, on pos_clk, 595
  flops), 106 s.
- BIST passes on all 18 memories (16 line memories in the four partitions
  and both logs), 189 s.

``make utilization`` on both final databases passes: the routed top's
standard cells (fill left out, 725 diodes in) cover 830,244 µm², 40.8% of
the core less macros; cells and macros cover 90.2% of the core.

The merged IR analysis reads the whole run's power figures and was not run
on the routed top.
