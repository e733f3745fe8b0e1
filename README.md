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

![Routed top urbania_tds, release 1.5.2](runs/urbania_tds_release_1_5_2_routed.png)

The routed top of release 1.5.2 (run top-release-10, commit `9100cdf`): the
four partitions stand 2x2 around the 340 µm spine, both position logs at its
west end, and the north pins' pocket in the north-west corner. The
partition's picture is `runs/tds_band_release_1_5_1_routed.png` (run
band-release-6); release 1.5.2's partition, run band-release-7, is the same
layout.

**Status of main: release 1.5.2 is signed off at both levels.** With
`--record`, `make signoff` at commit `9100cdf` gave SIGNOFF PASS for the
partition (29 checks) and for the top (30 checks), kit DRC 0 and LVS clean at
both levels, in a build folder that began empty in the same session (the
levels were built there before the release commit from the same inputs, and
`make signoff` found every stage up to date). The own checks passed and
each failed on its defect. The release bars passed for both levels
(`--release`: partition 30 checks, top 31), each run by hand at the same
commit with its own `--out` beside `make signoff`, which was then stopped at
its own release-bar step.
Release 1.5.1 (commit `b0456a3`) is the previous signed-off release.

Release 1.5.2 has release 1.5.1's logic and partition and mends the top's
supply grid. Every TopMetal2 strap of the top is wider than 5 µm and runs the
die's width, and the kit's rule TM2.bR asks 5.0 µm beside such a line over a
run of more than 50.0 µm; the top left 2 µm beside the taps and between the
margin straps and 4 µm within each pair of straps, 54 places in all. Every
TopMetal2 gap of the top is now at least 5 µm. Sign-off's kit DRC runs the
kit's TM2.bR, but as the kit's deck codes it, a wide line's copy shields its
neighbour, so two wide lines are never compared and the deck passes those 54
places; the own check `topmetal2-spacing` stands in for it (record
"Release 1.5.2").

**Release 1.5.1** (commit `b0456a3`, record "Release 1.5.1") has release 1.5's logic and mends the flow, and was signed off at both levels by its release run. `make signoff` on a
clean checkout of commit `44ec9b2` stopped in the top's ECO, where antenna
repair's global route marked the routing guides as congested and the detailed
router refused them (DRT-0352); no level was signed off. The ECO's antenna
repair now allows congestion as its global routes do, the ECO repairs in up to
two rounds, and `make signoff` signs off each level that builds, the
partition first. The pocket's position-clock leaves, on whose nets release
1.5's top failed `antenna` and `clocks`, now each clock at most eight
registers within 100 µm. The spine rows beside the logs now start under the
first TopMetal1 pair east of them; before, their rails' west ends were fed
from one side and read 0.890% of static VSS drop against 0.8% (run
top-release-7, record "Release 1.5.1").

**Release 1.5** (commit `2bc1770`, record "Release 1.5"), whose logic
release 1.5.1 carries, mended four faults of release 1.4 in its line-start
tests and write hold, each from legal input: after the sensors left out 33 or more lines
the output stopped for good, after a stall longer than the log a line could
read lines 64 lines older, after 27 or 28 left-out lines output and sensors
waited about 40 line periods and lines were skipped, and after a left-out line
the next line could overwrite the oldest readable line while a later output
line read it. Line numbers are now 9 bits wide inside the block, counted on
from each row's log, so every distance between a window, keep_line or
hold_line and a band's newest line is read right. A band reports when the
first write of its next line is held, a line that does not follow the newest
one first gives up the readable line whose place it takes, and a store whose
newest line has fallen 128 lines behind its row is treated as empty. The
partition gained ports, so both levels were laid out anew. The `stalls` run
has new phases for each fault, which fail on release 1.4's RTL and pass on
release 1.5's at 4 and 2 lanes. Release 1.5's own release run signed off the
partition, but its top failed `antenna` and `clocks`, and it is not signed
off.

**Release 1.4** (commit `79e8b6d`, record "Release 1.4") mended a stop of the
output after the sensors skipped lines, by giving up a found line whose
search had fallen 63 lines behind, and was signed off at both levels by its
release run.

**Release 1.3** (commit `2d44f89`, record "Release 1.3") mended three faults
in release 1.2's mends: a real sensor word taken in place of a withdrawn late
word was dropped, a band held its writes for good after its window had moved
above the store, and after a stall longer than the log a line 64 lines above
the line in flight could overwrite one of its window lines. It also closed
release 1.2's hold miss at the top's sensor inputs. It was signed off at both
levels from the working checkout and had no release run of its own; release
1.4 carries all of its mends and its partition layout.

**Release 1.2** (commit `966470f`, record "Release 1.2") mended six faults of
release 1.1 but was not signed off: its top missed hold at two sensor inputs
by 8 ps. **Release 1.1 is signed off at commit `77769a2`** (record "Release
1.1"). It fixed the position-reset crossing as an ECO on release 1.0's
routed top and strengthened the top's supply grid within the same ECO. Its
ECO scripts, patches and make rules stay in `eco/`, outside the build and
CI; they run at `77769a2`, whose `make base` rebuilt release 1.0's routed top
as their start. Release 1.0 is signed off at commit `52d46c9` (record
"Release 1.0"), and is built by checking out that commit and running `make
signoff`.

## Targets and results

Release 1.5.2's figures, from its sign-off run (record "Release 1.5.2"):
`make signoff` at commit `9100cdf` in a build folder that began empty in the
same session. The partition is run band-release-7 and the top run
top-release-10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS: 29 checks with `--record`, 30 with `--release` | band-release-7 |
| Top sign-off, every check | SIGNOFF PASS | PASS: 30 checks with `--record`, 31 with `--release` (kit DRC 0 in every deck, LVS clean) | top-release-10 |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | sign-off `bench` (run `workload`) |
| Bench, every run, both levels | pass | pass; 24 of 24 runs at 4 and 2 lanes (`make bench-lanes`, CI) | sign-off `bench`, same runs |
| Line and branch coverage | 90% | partition 100% / 99.4%, top 98.9% / 98.2% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 90% / 100%, top 97% / 90% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +0.977 ns; top +0.283 ns (sign-off); +0.330 ns on the ECO's extraction | band-release-7; top-release-10 (sign-off) |
| Hold, every mode, fast corner | 0 ns or better | partition +0.054 ns; top +0.080 ns (sign-off); +0.080 ns on the ECO's extraction | band-release-7; top-release-10 (sign-off) |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.990 ns; top **1.660 ns** at `wire15704/A`, a repeater of the `reg_wdata[3]` input (ECO reports, on their extraction; sign-off's `electrical` check of the Liberty limits passes) | band-release-7; top-release-10 |
| Clock slew, every corner (sign-off `clocks`) | at most 150 ps at typical | pass at both levels | band-release-7; top-release-10 |
| Flat timing over both levels, every mode | 0 ns or better | setup +0.370 ns (func and bist, slow), +7.354 ns (shift); hold +0.069 ns (fast), +0.180 ns (slow) | `make flat-timing`, top-release-10 |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.384 ns latest, 2.867 ns mean, 1.604 ns earliest (routed and extracted, both levels) | `make clock-insertion`, top-release-10 |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.835 ns (clock-tree stage estimate) | top-release-9 |
| Inside a partition, slow | at most 3.0 ns | 2.103 ns (sign-off's clock arrival) | band-release-6 |
| Memory clock lead | about 1.3 ns | partition 1.201 ns, logs 1.289 ns (clock-tree stage estimates) | band-release-6, top-release-9 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.055% (0.66 mV); top 0.69% (8.27 mV, VSS; VDD 0.68%) | sign-off `ir`, band-release-7 and top-release-10 |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 11.74 mV, VSS 12.34 mV | `make power-grid`, top-release-10 |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.593 of the 70% limit (TopMetal2, VDD) | `make power-grid`, same run |
| Tap currents at 1.25 x peak (own criterion) | each at least half of its rail's mean | 0.65 of the mean or more (VDD 35.8 to 79.5 mA, VSS 41.9 to 62.7 mA) | `make power-grid`, same run |
| Peak-workload power | about 0.2 W for the block | 265.56 mW in the workload's peak window: partition 48.43 mW each, top 71.85 mW of its own | sign-off `power`, band-release-7 and top-release-10 |
| Scan shift through every chain | every chain flushes | partition 4 chains (484 to 485 flops); top 20 chains: 19 on clk of 764 to 773 flops, 597 on pos_clk | `make scan-shift`, `make scan-shift-top`, top-release-9 (both pass on top-release-10) |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists (20,540 cycles) | `make bist-netlist`, top-release-10 |
| Control outputs known after reset, four-state | none unknown | none unknown (10 outputs in all 612 cycles) | `make four-state`, same run |
| Partition utilization at start | 52% | 52.4% (the outline of RTL freeze; floorplan report) | band-release-7 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-release-7; top-release-10 |
| Top utilization, routed | no target for the top | 47.4% of the core less macros | `make utilization`, top-release-10 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-release-7 |
| Router markers and kit DRC, top | none | router 0; kit DRC 0 in every deck (density not checked by sign-off) | top-release-10 |
| Antenna nets, top | none | 0 (sign-off `antenna`) | top-release-10 |
| TopMetal2 space beside wide lines (kit rule TM2.bR) | none under 5.0 µm | 0 places (release 1.5.1: 54) | `make topmetal2-spacing`, top-release-10 |

The run table and the records of every run that decided something are in
`runs/`, the sign-off figures of the whole runs in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench, coverage and mutants of both levels, the bench at 4 and 2
lanes (`make bench-lanes`), places the partition,
synthesizes the top, runs the early sign-off of both levels and the floorplan
check. It takes about 15 minutes on 15 cores.

The whole sign-off is `make signoff`: it builds each level from its sources
to GDS and views and runs the sign-off command on it with `--record`, the
partition first, so that a level whose layout stops still leaves the other's
sign-off; then, with both levels built, it collects the hand-off and runs
the project's own checks with their `-fails` targets, and, for each level
that built with nothing pending, the release bars (`signoff run --release`).
It fails if any step failed or could not run. The top's ECO stage repairs in
up to two rounds: a round whose extracted timing is short of the pass mark,
with every other check met, hands its result to the next. A level's layout repeats exactly
only at a fixed thread count, so the Makefile pins the partition to 8 threads
and the top to 12 (`THREADS_tds_band`, `THREADS_urbania_tds`); `THREADS` (12)
sets the sign-off command's jobs. Release 1.0's release run took 3 hours and 4 minutes on 15 cores; release 1.1's rebuilt the base and the partition first and then ran `make signoff` in 1 hour and 35 minutes (record "Release 1.1"); release 1.2's built the partition first and then ran `make signoff` in about 3 hours (record "Release 1.2"); release 1.4's ran `make signoff` alone in 2 hours and 59 minutes (record "Release 1.4"); release 1.5.1's ran it in 1 hour and 54 minutes with the partition's stages kept from an earlier run in the same build folder (record "Release 1.5.1"). Release 1.5.2's `make signoff`, with both levels already built, ran from 12:14 to 15:16 to the end of the own checks, beside other runs (record "Release 1.5.2"). `make handoff` collects the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin
order per edge, and a manifest) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels, `make check-grid` the supply
grid geometry of both floorplans, and `make early-LEVEL` runs the
early sign-off on a placed level. The own checks are `four-state`,
`scan-shift`, `scan-shift-top`, `flat-timing`, `clock-insertion`,
`utilization`, `power-grid`, `bist-netlist`, `peak-window`, `reset-domains` and
`topmetal2-spacing` (the kit's rule TM2.bR, 5.0 µm beside a TopMetal2 line
wider than 5.0 µm over a run of more than 50.0 µm, on the top's stream); each
has a `-fails` target that shows it failing on a deliberate defect. `python3 -B model/gen_cases.py`
regenerates the bench vectors. Stages rerun when the content of their inputs
changes. `make LEVEL-view-arcs` compares a level's timing views with its
flat timing on sign-off's extraction.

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
| `tests/cases/` | generated bench vectors, one folder per run, and the 2-lane vectors under `lanes2/` |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and the per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, integration notes, power analysis |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- The top's worst data transition at the slow corner is 1.660 ns, at
  `wire15704/A`, a repeater on the `reg_wdata[3]` input, against the flow's
  target of 1.5 ns after the clock tree (ECO report of top-release-9, 6 pins
  over the flow's limits). Sign-off's `electrical` check, which judges the
  Liberty and SDC limits, passes. Release 1.5's ECO report read 0.530 ns;
  why the route stage of release 1.5.1 left these input repeaters slower
  (1.830 ns at its input) was not traced.
- The ECO's antenna rounds can leave a net over the ratio although diodes
  stand on it: on the route of `44ec9b2` (run top-route-26), `net14989`, a
  buffer's input 300 µm from its driver in the west margin, kept a Metal2
  ratio of 284.10 against 200 with four diodes on the net after three
  rounds. The ECO passes such a result, since it asks only for no more
  antenna nets than its input had (7 there), and sign-off's `antenna` check
  would then fail; on release 1.5.1's layout no net was left.
- The ECO stage repairs in at most two rounds. A second round short of the
  pass mark fails the stage; release 1.5.1's top needed both rounds.
- Release 1.5.2's sign-off ran in a build folder that began empty in the
  same session, but its levels were built there before the release commit
  (from inputs equal to it), and `make signoff` at `9100cdf` found them up to
  date. A run of `make signoff` on a clean checkout of the release commit into
  an empty folder was not made.
  The release bars of release 1.5.2 were run by hand, not by `make
  signoff`, whose exit status was therefore not obtained.
- The top's static VSS drop is 0.69% (8.27 mV) against 0.8%, VDD 0.68%
  (release 1.5.1: 0.69% and 0.65%). Release 1.5.2's TopMetal2 gaps of 5 µm
  left the route stage's grid additions 10.4% of the die in TopMetal2
  against 11.6%. The worst cells (8.27 mV) are, as in release 1.5.1, clock
  and hold buffers in the spine's bottom row at about (3,205 to 3,236,
  1,156) µm (sign-off's VSS voltage map).
- Sign-off's kit DRC runs the kit's rule TM2.bR, but as the kit's deck codes
  it (a separation against a shielding copy of the wide lines) it never
  compares two wide lines, and it passed release 1.5.1's 54 places under the
  rule. The own check `topmetal2-spacing` stands in for it on the top's
  stream. Other rules of the kit's deck coded the same way were not looked
  for.
- When a search loses its place while it walks, the model reads the
  settings again for the line, while the design keeps the line's snapshot.
  The two differ only if ORIGIN, OUT_PITCH or ENABLE is written during a
  stall that loses the search's place. The model's own end check does not
  catch output that stops for good before the last line period, and no
  committed vector reaches a lost search.
- The stall fault's own sequence (stalls of 75 to 77 line periods) did not
  fail on release 1.2's RTL with this bench's sensors; its test reaches the
  same overwrite with sensors that skip lines.
- The bench reaches the sequence of release 1.4's fault "a line 64 lines
  older after a stall longer than the log" only with sensor words 3 idle
  cycles apart at 320 cycles a line, and then only in the stalls of 70 (4
  lanes) and 66 (2 lanes) line periods. Nothing checks that a later change of
  latency still reaches it. The newest-place phases print which of their
  cases (offer withdrawn, taken on count 0, started before the drop) each
  variant reached, but do not require each case.
- After 38 or 43 left-out lines the first line sent again is held for 3.5 and
  7.5 line periods, since the clamped windows keep hold_line at that line,
  and the sensors' backlog grows by as much.
- The east-stall resume phases leave unjudged the lines whose windows reach
  below the first line sent again, and their bound of 250 line periods is
  loose (35 to 61 seen).
- When the first line after 511 left-out lines has the stale newest line's
  own 9-bit number, the spine sees no change, so the band stays flagged stale
  until its next line: output waits a line period longer and that line
  restarts the count. A line buffered before a long stall and written after
  it restarts the count in the same way. No pixel is affected.
- The jump's 5-cycle wait covers the path from a band's count to the
  withdrawal of an offer with no cycle to spare: a line taken in the last
  cycle before the withdrawal reaches the band's line_go 4 cycles after the
  drop. A register added on that path must lengthen the wait.
- SPAN is judged on each band's newest line as `line_param` sampled it, one
  band per cycle. When the bands store a line in the same cycles as the
  sampling, the span can be judged on a band's previous newest line, and a
  span of 31 lines then leaves SPAN clear (3 of the 12 band pairs in a bench
  trial with all bands storing together). The windows run's span phases
  store the highest band's line 32 cycles after the others.
- No committed vector reaches the rules of release 1.5 (jumps that lower the
  count, the stale flag, a withdrawal); only the stalls run's phases do.
- Coverage of the position search does not reach its restart past an
  invalid entry, its loss in the middle of a walk, or the saturation of its
  distance counter (record "Release 1.2").
- The top's Liberty views (top-release-5) differ from its flat timing at
  371 of its inputs' setup and hold arcs at the slow corner and 396 at the
  fast corner, by up to 132.7 ps and 52.2 ps, setup pessimistic and hold
  optimistic: a model holds an input's long wire as one lumped pin
  capacitance. Time the top's inputs from its netlist and SPEF where hold
  matters (integration notes). The partition's views (band-route-9) differ
  from flat timing at `test_scan_enable` hold, by 7.0 and 9.9 ps at the slow
  corner and 5.2 ps at the typical. Both stand in `signoff/pending`; the
  sign-off command's own `corners` check of the views passes, also on
  the layouts of releases 1.5 and 1.5.1, whose arcs have not been compared.
- The stricter antenna deck finds 9 nets over a ratio of 220 in the
  partition's layout of releases 1.3 and 1.4, all on memory address, enable
  and data pins, the largest 257.6
  (`runs/antenna_strict_tds_band_release_1_3.txt`); release 1.2's layout had
  7 and release 1.0's 5. On the top's release 1.4 GDS it marks four gates of
  the top, with cumulative ratios of 203.3 to 215.0, within the allowance of
  220; their nets have not been named (record "Release 1.4"). The deck has
  not been run on the layouts of releases 1.5 and 1.5.1.
- Peak power in the workload's steady state is 265.6 mW for the block in
  release 1.5.1 (263.5 mW in release 1.5, 248.5 mW in release 1.4), against
  the plan's estimate of about 0.2 W. The top's own logic went from 56.15 mW
  in release 1.4 to 71.85 mW; how much of that each of release 1.5's
  additions takes was not broken down.
- Sign-off's kit DRC does not check density (its own note). The kit's
  density deck on the release 1.0 GDS finds the minimums unmet, as neither
  level carries metal or Activ fill: the top with its partitions reads Activ
  31.75% and Metal1 to Metal5 18.4% to 24.5% against 35%, and 203 windows
  of 800 µm under 25% (`runs/density_release_1_0.txt`). The fill is left to
  the chip (integration notes, "Keep-outs and routing over the block").
- Mutants that survive on release 1.5.1's draw: the top's 26 (`cubic_lane`,
  `scaled < 0`), 100 (`pos_log`, a stage register without reset) and 108
  (`line_param`, `mul_done` stuck at 1), and the partition's 8 (`band_out`,
  `stage_valid` without reset), 23 (`shift_gen`, `words_requested` without
  reset, which is equivalent: the counter is loaded at every line start
  before it is read) and 26 (`band_mbist`, a state bit stuck at 1). The
  reasons in the record "Mutants" are by reading the RTL; none is proved.
- Flat timing reads the flow platform's stdcell Liberty (revision 0.1.3), as
  the flow, the views and sign-off do. On the kit's later revision 0.1.4,
  with separate rise and fall pin capacitances, log B's write data missed
  setup by about 0.3 ns on release 1.0's layout; that risk is not closed.
- The top holds a transition target of 1.5 ns after its clock tree, against
  the plan's 1.0 ns, since 1.0 ns throughout overflowed the spine's west end
  (run top-route-10).
- The route stage's own report reads the global route's estimate; the ECO
  stage reports timing on its extraction.
- The partition's memory clock lead is 1.201 ns against about 1.3 ns in the
  plan (band-release-6's clock-tree stage), within its register tree's
  insertion budget; hold at the memories is met at every corner.
- The top's synthesis leaves out Yosys's generic ABC pass and the
  partition's keeps it, so the two levels' netlists are mapped differently
  (specification, "Floorplan").
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
- The top's own logic is about twice its planned area, and the spine carries
  every horizontal route past the logs, so the spine grew from 200 to 340 µm.
