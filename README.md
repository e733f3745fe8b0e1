# Urbania-TDS

Urbania-TDS is the TDI stage synchronizer and stitcher of a wafer-inspection
image computer, in IHP SG13G2 at 100 MHz. It takes four adjacent 512-column
sensor bands from two staggered sensor rows, resamples each band along track
with a 4-tap cubic interpolator so that all four land on the same ground
position, blends the three 32-column seams and sends 128-bit stitched words
east. Each band has its own hardened partition, `tds_band`, with four two-port
line memories holding the last 32 lines. The top level, `urbania_tds`, logs the
interferometer position at every line start in two position logs, brackets
each output line between logged lines, divides by the measured line pitch with
a radix-4 digit-recurrence reciprocal, and holds the register port and the
memory BIST controller.

![Placed top urbania_tds](runs/urbania_tds_place.png)

The top of the first pass, placed against the routed partitions (run
top-cts-1, commit `ecebb92`): the four partitions 2x2 around the spine, both
position logs at its west end. The spine was 260 µm tall there and is 340 µm
now (run top-route-3, commit `cecfa02`). The routed partition is in `runs/tds_band_routed.png`
(run band-route-2, commit `3eb35cf`), the routed top in `runs/urbania_tds_routed.png`
(run top-route-7, commit `83496ef`).

**Status: the partition is signed off; the top is not.** The partition
`tds_band` passes its whole sign-off run (SIGNOFF PASS, run band-route-2, RTL
frozen at `53707fc`). The top is routed and streamed for the first time (run
top-route-7, commit `83496ef`), with 173 router markers and 218 antenna nets
left, and has no whole sign-off run yet (see the open items and the run
record "Top third pass").

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS, 28 checks | band-route-2, `3eb35cf` |
| Top sign-off, every check | SIGNOFF PASS | no whole run yet; partial runs on the routed top: placement, grid, macros, corners, parasitics, sdc, constrained, exceptions pass; routing, antenna, slack, electrical, clocks, lvs fail (see `signoff/pending`); drc stopped unfinished; design, bench, coverage, mutants pass | top-route-7, `83496ef`; function checks at `5861661` |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | bench `workload`, `3eb35cf` |
| Bench, every run, both levels | pass | pass | sign-off `bench`, `3eb35cf` (partition), `5861661` (top) |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 98.8% / 98.3% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 90% / 80% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +1.482 ns (routed, extracted); routed top -0.854 ns in func and bist (49 endpoints), +7.34 ns in shift (sign-off's timing check) | band-route-2; top-route-7, `83496ef` |
| Hold, every mode, fast corner | 0 ns or better | partition +0.048 ns; routed top +0.0005 ns (sign-off's timing check) | band-route-2; top-route-7, `83496ef` |
| Flat timing over both levels, every mode | 0 ns or better | routed top with the signed-off partition: setup -1.003 ns (func and bist, slow, 59 endpoints), +7.321 ns in shift; hold -0.060 ns (fast, 56 endpoints, input ports into their first registers), -0.041 ns (slow, 1 endpoint) | `make flat-timing` on sign-off's partial timing run of top-route-7, `83496ef` |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.395 ns latest, 2.968 ns mean, 13,880 registers and 68 memory pins in each mode (routed and extracted, both levels) | `make clock-insertion` on the same run, `83496ef` |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.834 ns (clock-tree stage estimate) | top-cts-5, `5861661` |
| Inside a partition, slow | at most 3.0 ns | 2.18 ns (sign-off's latency) | band-route-2 |
| Memory clock lead | about 1.3 ns | partition 1.20 ns, logs 1.27 ns (clock-tree stage estimates) | band-route-2, top-cts-5 |
| Static IR drop, partition at workload power | at most 0.8% | 0.047% (0.56 mV, pin-fed) | band-route-2 |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 22.5 mV, VSS 20.8 mV (placed top, its power estimated) | `make power-grid`, `ecebb92` |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.61 of the 70% limit (TopMetal1) | `make power-grid`, same run |
| Peak-workload power | about 0.2 W for the block | partition 29.0 mW each; top not measured yet | band-route-2 |
| Scan shift through every chain | every chain flushes | partition 4 chains (final netlist); top 20 chains (routed netlist) | `make scan-shift`, `ecebb92`; `make scan-shift-top` on the routed top, `83496ef` |
| Memory BIST, all 18 memories, both netlists | passes | passes on the routed top's netlist with the partition's final netlist | `make bist-netlist` on the routed top, `83496ef` |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state` |
| Partition utilization at start | 52% | 52.0% | band-route-2 |
| Top utilization, routed | no target for the top | 40.8% of the core less macros (830,244 µm² of standard cells, 725 diodes among them) | `make utilization`, top-route-7, `83496ef` |
| Router and kit DRC markers, partition | none | 0 and 0 | band-route-2 |
| Router markers, top | none | 173 after round 12 (90 in the north-west pocket of port buffers); kit DRC stopped unfinished | top-route-7, `83496ef` |
| Antenna nets, top | none | 218 over the ratio (no antenna round after detailed routing) | top-route-7, `83496ef` |

The run table and the records of every run that decided something are in
`runs/`, the sign-off figures of the whole runs in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench, coverage and mutants of both levels, places the partition,
synthesizes the top, runs the early sign-off of both levels and the floorplan
check. It takes about 15 minutes on 15 cores.

The whole sign-off is `make signoff`: it builds both levels from their sources
to GDS and views, runs the sign-off command on each with `--record`, then the
project's own checks. `make handoff` collects the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels and `make early-LEVEL` runs the
early sign-off on a placed level. The own checks are `four-state`,
`scan-shift`, `scan-shift-top`, `flat-timing`, `clock-insertion`,
`utilization`, `power-grid` and `bist-netlist`; each has a `-fails` target that
shows it failing on a deliberate defect. `python3 -B model/gen_cases.py`
regenerates the bench vectors. Stages rerun when the content of their inputs
changes.

## Tools the project needs

- `signoff`, the installed sign-off command, configured in `signoff/` for each
  level. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus
  Verilog (four-state check), Python 3.11 with NumPy.
- The IHP SG13G2 kit (standard cells and SRAM macros) under `PDK_ROOT` and the
  OpenROAD flow platform for it under `FLOW_HOME`, both used in place.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top's self-checking testbench |
| `model/` | the reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and the per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, integration notes, power analysis |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- Top routing: the top is routed with 173 router markers left after round 12
  (run top-route-7, commit `83496ef`), where its route stage now ends
  detailed routing. 90 of them lie in the north-west pocket of rows under the
  north pins, where the buffers of about 140 pos_* and reg_* ports stand below
  the first 100 µm of the top edge; the rest lie along the spine, 19 between
  the logs. An unlimited run (top-route-5) had 138 after round 15 at 6 to 12
  minutes a round. The north pins and their buffers need more room; a trial
  with the pins over 300 µm and rows under them diverged in global placement
  and was stopped unjudged. The earlier passes' causes and fixes are in the
  run records "Top second pass" and "Top third pass".
- Top antennas: antenna repair after detailed routing stopped the stage
  (DRT-0352: its incremental global route marked the overflowing spine's
  guides congested and the detailed router refused them), so the top runs no
  antenna round after detailed routing and 218 nets stay over the ratio.
  Diodes stand beside every partition input pin and every gate driven by a
  partition (725), since the partition's abstract has no antenna values.
- Top: the whole sign-off run, power and IR figures, and the merged IR check
  on the routed top are still to come; flat timing, clock insertion, scan
  shift and BIST ran on the netlist and parasitics of sign-off's partial
  timing run of the routed top (passed with `OWN_TOP` and `TOP_NETLIST`), and
  its views (abstract, Liberty per corner, netlist, SPEF) are built from the
  routed database. Sign-off's timing check on the routed top misses setup by
  0.854 ns (func and bist, slow, 49 endpoints), and its electrical and clock
  checks find 45 over-loaded pins (port input buffers, with no repair on the
  global routes), a log write-enable slew and two clock pins at 153 ps against
  150 ps; the timing ECO stage has not run on the top, and its result is not
  yet what the stream and sign-off read. The merged IR figures above rest on
  the first pass's clock-tree database and an estimated top power. The top's
  route report times the test-mode inputs, which the route stage frees for
  repair, and is no guide to its timing.
- The partition's timing views were timed with ideal wires until commit
  `432da0f` (a clock tree path of 1.59 ns instead of 2.32 ns at the slow
  corner); the top's tree has been balanced to the views with wires since.
  The partition's own sign-off does not read them.
- Flat timing over both levels on the routed top misses setup by 1.003 ns
  (func and bist, slow) and hold by 0.060 ns (fast, input ports into their
  first registers, whose port budgets count from the mean arrival over both
  levels). It stands in `signoff/pending`.
- The top skips repair and antenna repair on its global routes.
- The timing ECO stage (`make LEVEL-eco`) has run on the partition only.
- The partition's memory clock lead is 1.20 ns against about 1.3 ns in the
  plan, capped by its register tree's insertion budget; hold at the memories is
  met at every corner.
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
- The top's own logic is about twice its planned area, and the spine carries
  every horizontal route past the logs, so the spine grew from 200 to 340 µm.
