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

![Routed top urbania_tds](runs/urbania_tds_routed.png)

The routed top of run top-route-14 (flow commit `50cc247`; the release run
from `52d46c9` rebuilt the same layout): the four
partitions 2x2 around the 340 µm spine, both position logs at its west end,
the port buffers' pocket in the north-west corner. The routed partition is in
`runs/tds_band_routed.png` (run band-route-5, the same flow).

**Release 1.1 is in progress, not released.** It fixes the position-reset
crossing as an ECO on release 1.0's routed top and strengthens the top's
supply grid within the same ECO (record "Release 1.1 position-reset ECO",
runs base-1, band-eco-1, top-eco-1 to top-eco-3). The ECO adds 103 cells and
moves or removes none (sign-off `frozen`), and TopMetal1 and TopMetal2 near
the die's north and south edges, which took the top's own static drop at the
peak window's power from 0.847% to 0.69% on VSS and to 0.60% on VDD. At
commit `8da771f` the release run on a clean clone rebuilt the base, whose
ECO databases equal base-1's, and made the ECO with the same checksums as
top-eco-3; its partition sign-off with `--record` gives SIGNOFF PASS (29
checks), and the top's sign-off with `--record` on the same ECO (run in the working checkout) had passed 28 checks, `ir`, `lvs`, `equiv`, `frozen` and `slack` among them, and every deck of the kit's DRC that had finished (back, front, wells, extra1 to extra5) found no marker; the longest deck, levels, goals and the verdict had not reported when work stopped. The release run had not finished when work stopped, so
release 1.1 is not declared. The top's timing views disagree with its flat
timing at the inputs (`signoff/pending`). `make base` rebuilds release 1.0's
routed top from its own commit into `build/base`; release 1.0 itself is
built by checking out `52d46c9` and running `make signoff`.

**Status: release 1.0 is signed off, at commit `52d46c9`.** Its release
run, `make signoff` on a clean clone into an empty build folder (record
"Release 1.0"), rebuilt both levels from their sources and repeated the runs
of record, band-route-5 and top-route-14, product for product. The whole
sign-off of each level with `--record` gives SIGNOFF PASS: the partition
`tds_band` with 28 checks, the top `urbania_tds` with 29, among them the
kit's DRC with 0 markers in every deck, LVS clean, setup +0.018 ns and hold
+0.035 ns, no antenna net and no pin over a limit in its electrical check
(the lock check could not compare from the clone; `signoff lock` at the same
commit passes). The project's own checks pass on the release run's databases
(scan shift of all 20 chains, BIST of all 18 memories on both final
netlists, four-state, flat timing, clock insertion, utilization and the
merged supply grid), and each fails on its deliberate defect. With
`signoff/pending` empty, the release bars (`signoff run --release`) then
pass on both levels: the partition with 29 checks, the top with 30. What stays open is listed under
"Open items".

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | PASS: 28 checks with `--record` (lock not applicable in the clone), 29 with `--release`; the die-area goal among them | release run from `52d46c9` (band-release-1, equal to band-route-5); before it, band-route-5 from `37a7cf1` |
| Top sign-off, every check | SIGNOFF PASS | PASS: 29 checks with `--record` (lock not applicable in the clone), 30 with `--release`: kit DRC 0 in every deck, LVS clean, no antenna net, no pin over a Liberty limit | release run from `52d46c9` (top-release-1, equal to top-route-14 from its route stage on); before it, top-route-14 from `37a7cf1` (30 checks) |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | sign-off `bench` (run `workload`), same runs |
| Bench, every run, both levels | pass | pass | sign-off `bench`, same runs |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 98.8% / 98.3% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 90% / 80% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +0.906 ns; top +0.018 ns in func and bist, +7.422 ns in shift | band-route-5; top-route-14 (sign-off) |
| Hold, every mode, fast corner | 0 ns or better | partition +0.057 ns; top +0.035 ns (fast; +0.210 ns slow) in every mode | band-route-5; top-route-14 (sign-off) |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.470 ns (the ECO's extraction); top 1.350 ns at `place13103/A`, 505 switching pins over 1.0 ns | band-route-5; `scripts/worst_slew.tcl` on top-route-14's sign-off run |
| Flat timing over both levels, every mode | 0 ns or better | setup +0.018 ns (func and bist, slow), +7.422 ns (shift); hold +0.035 ns (fast) | `make flat-timing` on top-route-14 and band-route-5 |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.260 ns latest, 2.831 ns mean, 1.591 ns earliest (routed and extracted, both levels) | `make clock-insertion`, same runs |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.834 ns (clock-tree stage estimate) | top-route-14 |
| Inside a partition, slow | at most 3.0 ns | 2.20 ns (sign-off's latency) | band-route-3 |
| Memory clock lead | about 1.3 ns | partition 1.20 ns, logs 1.27 ns (clock-tree stage estimates) | band-route-2, top-cts-5 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.050% (pin-fed); top VDD 0.60% (7.15 mV), VSS 0.63% (7.53 mV); release 1.1 at the peak window's power: top VDD 0.60%, VSS 0.69% | band-route-3; top-route-14 (sign-off `ir`); top-eco-3 from `8da771f` (sign-off `ir` with `--record`) |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 9.73 mV, VSS 10.31 mV (routed top, both levels' sign-off power); release 1.1 at the peak window's power (249.9 mW): VDD 10.47 mV, VSS 11.73 mV | `make power-grid` on top-route-14 and band-route-5; on top-eco-3 and band-eco-1 |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.46 of the 70% limit (Metal1, VSS) | `make power-grid`, same runs |
| Tap currents at 1.25 x peak (own criterion) | each at least half of its rail's mean | 0.77 of the mean or more (VDD 26.4 to 44.5 mA, VSS 30.4 to 37.2 mA) | `make power-grid`, same runs |
| Peak-workload power | about 0.2 W for the block | 164.7 mW: partition 29.07 mW each, top 48.46 mW of its own | sign-off `power`, band-route-5 and top-route-14 |
| Scan shift through every chain | every chain flushes | partition 4 chains (467 and 468 flops); top 20 chains: 19 on clk of 730 to 736 flops, 595 on pos_clk | `make scan-shift`, `make scan-shift-top` on band-route-5 and top-route-14 |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists | `make bist-netlist` on top-route-14 and band-route-5 |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state` at `6d32280` |
| Partition utilization at start | 52% | 52.0% | band-route-5 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-route-5; top-route-14 |
| Top utilization, routed | no target for the top | 43.4% of the core less macros (884,549 µm² of standard cells, 2,306 diodes among them) | `make utilization`, top-route-14 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-route-5 |
| Router markers and kit DRC, top | none | router 0 after the route stage and the ECO; no short in sign-off's routing check; kit DRC 0 in every deck (back, front, wells, extra0 to extra5; density not checked by sign-off) | top-route-14 |
| Antenna nets, top | none | 0 (sign-off `antenna`) | top-route-14 |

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
project's own checks with their `-fails` targets, and, with nothing pending,
the release bars (`signoff run --release`). A level's layout repeats exactly
only at a fixed thread count, so the Makefile pins the partition to 8 threads
and the top to 12 (`THREADS_tds_band`, `THREADS_urbania_tds`); `THREADS` (12)
sets the sign-off command's jobs. The release run took 3 hours and 4 minutes on 15 cores. `make handoff` collects the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin
order per edge, and a manifest) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels, `make check-grid` the supply
grid geometry of both floorplans, and `make early-LEVEL` runs the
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

- Release 1.1: the release run (`make signoff` on a clean checkout) has not
  finished; the top's Liberty views differ from its flat timing at the
  inputs by up to 481 ps with optimistic hold, and lack the `pos_rst_n`
  setup arc (record "Views of release 1.1"); the stricter antenna deck finds
  5 nets over a ratio of 220 in the partition, whose layout this release
  keeps, and none on the top's own logic
  (`runs/antenna_strict_tds_band.txt`, `runs/antenna_strict_urbania_tds.txt`).
  Peak power in the workload's steady state is 249.9 mW for the block,
  against the plan's estimate of about 0.2 W.

- The flow's own timing counts an antenna diode as a load against the cells'
  fanout limit of 8, and the top's ECO leaves `fanout20765/X` driving eight
  gates and two diodes (its report: 1 pin over a limit). Sign-off counts a
  diode as capacitance and not as fanout, and its electrical check passes.
- Sign-off's kit DRC does not check density (its own note). The kit's
  density deck on the release 1.0 GDS finds the minimums unmet, as neither
  level carries metal or Activ fill: the top with its partitions reads Activ
  31.75% and Metal1 to Metal5 18.4% to 24.5% against 35%, and 203 windows
  of 800 µm under 25% (`runs/density_release_1_0.txt`). The fill is left to
  the chip (integration notes, "Keep-outs and routing over the block").
- Mutants that survive at the top and in the partition are listed with
  their reasons in the record "Mutants"; none changes a port in any run that
  could be constructed, and none has a test that catches it.
- Flat timing reads the flow platform's stdcell Liberty (revision 0.1.3), as
  the flow, the views and sign-off do. On the kit's later revision 0.1.4,
  with separate rise and fall pin capacitances, log B's write data misses
  setup by about 0.3 ns; that risk is not closed.
- The top holds a transition target of 1.5 ns after its clock tree, against
  the plan's 1.0 ns, since 1.0 ns throughout overflowed the spine's west end
  (run top-route-10); its worst data transition on sign-off's extraction is
  1.350 ns, with 505 switching pins over 1.0 ns (top-route-14).
- The top's worst setup slack is thin: +0.018 ns on the position log's 32
  bit increment.
- The top's clock-tree stage did not repeat exactly in the release run: its
  last mirroring pass turned one cell more than in top-route-14. Every
  product from the route stage on was equal all the same; the cause was not
  looked into (record "Release 1.0").
- The route stage's own report reads the global route's estimate; the ECO
  stage reports timing on its extraction, which on top-route-14 gave the
  same setup and hold as sign-off to the picosecond.
- The partition's memory clock lead is 1.20 ns against about 1.3 ns in the
  plan, capped by its register tree's insertion budget; hold at the memories is
  met at every corner.
- The partition's lanes are placed east of the memories rather than in the read
  channel between them, which the plan asks for.
- The top's own logic is about twice its planned area, and the spine carries
  every horizontal route past the logs, so the spine grew from 200 to 340 µm.
