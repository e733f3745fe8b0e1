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

![Routed top urbania_tds, release 1.1](runs/urbania_tds_release_1_1_routed.png)

The routed top of release 1.1 (run top-release-2, commit `77769a2`): release
1.0's layout (run top-route-14, `runs/urbania_tds_routed.png`) with the
position-reset ECO and the grid's additions. The four partitions stand 2x2
around the 340 µm spine, both position logs at its west end, the port
buffers' pocket in the north-west corner. The routed partition is in
`runs/tds_band_routed.png` (run band-route-5, the same layout in both
releases).

**Status of main: release 1.2 is in progress and not signed off.** Main
mends six functional faults of release 1.1 (BIST_READY with words waiting at
the east port, no output after a core reset before the first reading, the
datapath's rest while BIST runs and out of reset, the write hold against a
clamped lowest tap, and lags longer than the log after a long east stall),
times `test_mbist_mode` in func and bist, and lays both levels out anew from
the mended RTL with their pins held to the committed pin order lists (record
"Release 1.2"). Each fault has a test in the bench that fails on release
1.1's RTL and passes on main's at 4 and 2 lanes (`make bench-lanes`), and
sign-off's bench, coverage and mutants pass on both levels. The new layouts
have not been through sign-off yet, so every layout figure below is release
1.1's.

**Release 1.1 is signed off, at commit `77769a2`** (record
"Release 1.1"). It fixes the position-reset crossing as an ECO on release
1.0's routed top, strengthens the top's supply grid within the same ECO, and
corrects the timing views; the partition's layout is release 1.0's. Its
release run on a clean clone into an empty build folder rebuilt release 1.0
from its own commit (run base-3, every checksum of the earlier rebuild), the
partition and the ECO (the checksums of top-eco-3), these first by their own
`make` targets, and `make signoff` then gave
SIGNOFF PASS at both levels: with `--record` the partition with 29 checks and
the top with 31 (`frozen` against the base, `equiv` against the 1.1
synthesis, kit DRC 0 in every deck, LVS clean, `ir` VDD 0.60% and VSS 0.69%),
and with `--release` 30 and 32. Every own check passes, the reset-domain
check among them, and each fails on its deliberate defect. The ECO adds 103
cells and moves or removes none, and adds TopMetal1 and TopMetal2 near the
die's north and south edges. Open in 1.1: the top's Liberty views still
differ from its flat timing at its inputs by up to 183 ps (lumped pin load),
and the partition has 5 nets over the stricter antenna deck's ratio of 220
("Open items"). Its ECO scripts, patches and make rules stay in `eco/`,
outside the build and CI; they run at `77769a2`, whose `make base` rebuilt
release 1.0's routed top as their start. Release 1.0 itself is built by
checking out `52d46c9` and running `make signoff`.

Release 1.0 was signed off at commit `52d46c9`. Its release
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
| Partition sign-off, every check | SIGNOFF PASS | PASS: 29 checks with `--record`, 30 with `--release`; the die-area goal among them | release run of 1.1 from `77769a2` (band-release-2, equal to band-route-5) |
| Top sign-off, every check | SIGNOFF PASS | PASS: 31 checks with `--record`, 32 with `--release`: frozen against release 1.0's layout, kit DRC 0 in every deck, LVS clean, no antenna net, no pin over a Liberty limit | release run of 1.1 from `77769a2` (top-release-2, the ECO on base-3) |
| Sustained rate, line_cycles x LANES | at most 512 | 128 x 4 = 512 | sign-off `bench` (run `workload`), same runs |
| Bench, every run, both levels | pass | pass | sign-off `bench`, same runs |
| Line and branch coverage | 90% | partition 100% / 99.3%, top 99.0% / 98.4% | sign-off `coverage`, same runs |
| Mutants caught, all / control | 85% / 70% | partition 93% / 90%, top 97% / 85% | sign-off `mutants`, same runs |
| Setup, every mode, slow corner | 0 ns or better | partition +0.906 ns; top +0.008 ns in func and bist, +7.161 ns in shift | band-release-2; top-release-2 (sign-off and flat timing) |
| Hold, every mode, fast corner | 0 ns or better | partition +0.057 ns; top +0.035 ns (fast; +0.198 ns slow in flat timing) in every mode | band-release-2; top-release-2 (sign-off) |
| Worst data transition, slow (the flow's target) | 1.0 ns; the top 1.5 ns after its clock tree | partition 0.470 ns (the ECO's extraction); top 1.350 ns at `place13103/A`, 505 switching pins over 1.0 ns | band-route-5; `scripts/worst_slew.tcl` on top-route-14's sign-off run |
| Flat timing over both levels, every mode | 0 ns or better | setup +0.008 ns (func and bist, slow), +7.161 ns (shift); hold +0.035 ns (fast) | `make flat-timing` in the release run of 1.1 |
| Clock insertion over both levels, every mode | at most 5.1 ns | 3.260 ns latest, 2.831 ns mean, 1.591 ns earliest (routed and extracted, both levels) | `make clock-insertion` in the release run of 1.1 |
| Top to the partition clock pins, slow | at most 1.5 ns | 0.834 ns (clock-tree stage estimate) | top-route-14 |
| Inside a partition, slow | at most 3.0 ns | 2.20 ns (sign-off's latency) | band-route-3 |
| Memory clock lead | about 1.3 ns | partition 1.20 ns, logs 1.27 ns (clock-tree stage estimates) | band-route-2, top-cts-5 |
| Static IR drop at workload power, each level | at most 0.8% | partition 0.050% (pin-fed); top VDD 0.60% (7.15 mV), VSS 0.63% (7.53 mV); release 1.1 at the peak window's power: top VDD 0.60%, VSS 0.69% | band-route-3; top-route-14 (sign-off `ir`); release 1.1: top-release-2 (sign-off `ir`) |
| Merged IR drop of both grids at 1.25 x peak | at most 2% (24 mV) | VDD 9.73 mV, VSS 10.31 mV (routed top, both levels' sign-off power); release 1.1 at the peak window's power (249.9 mW): VDD 10.47 mV, VSS 11.73 mV | `make power-grid` on top-route-14 and band-route-5; release 1.1: in its release run |
| Supply current density at 1.25 x peak | under 70% of the DC limit | worst 0.46 of the 70% limit (Metal1, VSS) | `make power-grid`, same runs |
| Tap currents at 1.25 x peak (own criterion) | each at least half of its rail's mean | 0.77 of the mean or more (VDD 26.4 to 44.5 mA, VSS 30.4 to 37.2 mA) on release 1.0; release 1.1 in the power analysis | `make power-grid`, same runs |
| Peak-workload power | about 0.2 W for the block | 249.93 mW in the workload's steady state (peak window): partition 48.09 mW each, top 57.58 mW of its own; 164.7 mW as release 1.0's whole-run average | sign-off `power`, band-release-2 and top-release-2; 1.0: band-route-5 and top-route-14 |
| Scan shift through every chain | every chain flushes | partition 4 chains (467 and 468 flops); top 20 chains: 19 on clk of 730 to 736 flops, 595 on pos_clk | `make scan-shift`, `make scan-shift-top` in the release run of 1.1 |
| Memory BIST, all 18 memories, both netlists | passes | passes on both final netlists | `make bist-netlist` in the release run of 1.1 |
| Control outputs known after reset, four-state | none unknown | none unknown | `make four-state` at `6d32280` |
| Partition utilization at start | 52% | 52.0% | band-route-5 |
| Die area (outline at RTL freeze) | partition at most 2,540,000 µm², top at most 12,300,000 µm² | partition 2,531,516 µm², top 12,263,183 µm² (sign-off `die_area_um2`) | band-route-5; top-route-14 |
| Top utilization, routed | no target for the top | 43.5% of the core less macros (886,420 µm² of standard cells with the ECO's) | `make utilization` in the release run of 1.1 |
| Router and kit DRC markers, partition | none | 0 and 0 | band-route-5 |
| Router markers and kit DRC, top | none | router 0 after the route stage and the ECOs; no short in sign-off's routing check; kit DRC 0 in every deck (back, front, wells, extra0 to extra5; density not checked by sign-off) | top-release-2 |
| Antenna nets, top | none | 0 (sign-off `antenna`); the stricter deck finds none on the top's own nets | top-release-2; `runs/antenna_strict_urbania_tds.txt` |

The run table and the records of every run that decided something are in
`runs/`, the sign-off figures of the whole runs in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the bench, coverage and mutants of both levels, the bench at 4 and 2
lanes (`make bench-lanes`), places the partition,
synthesizes the top, runs the early sign-off of both levels and the floorplan
check. It takes about 15 minutes on 15 cores.

The whole sign-off is `make signoff`: it builds both levels from their sources
to GDS and views, runs the sign-off command on each with `--record`, then the
project's own checks with their `-fails` targets, and, with nothing pending,
the release bars (`signoff run --release`). A level's layout repeats exactly
only at a fixed thread count, so the Makefile pins the partition to 8 threads
and the top to 12 (`THREADS_tds_band`, `THREADS_urbania_tds`); `THREADS` (12)
sets the sign-off command's jobs. Release 1.0's release run took 3 hours and 4 minutes on 15 cores; release 1.1's rebuilt the base and the partition first and then ran `make signoff` in 1 hour and 35 minutes (record "Release 1.1"). `make handoff` collects the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, stand-alone SDC per mode and corner, pin
order per edge, and a manifest) in `build/handoff/`.

Other targets: `make LEVEL-STAGE` builds a level up to a stage (`synth`,
`floorplan`, `global_place`, `place`, `scan`, `cts`, `route`, `gds`, `views`,
`final-image`, `eco`), `make tds_band-signoff` runs the partition's whole sign-off,
`make check-floorplan` checks both placed levels, `make check-grid` the supply
grid geometry of both floorplans, and `make early-LEVEL` runs the
early sign-off on a placed level. The own checks are `four-state`,
`scan-shift`, `scan-shift-top`, `flat-timing`, `clock-insertion`,
`utilization`, `power-grid`, `bist-netlist`, `peak-window` and `reset-domains`; each has a `-fails` target that
shows it failing on a deliberate defect. `python3 -B model/gen_cases.py`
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

- Release 1.2's top has not been through sign-off. The partition's new
  layout with its pins held (band-route-7) gives SIGNOFF PASS with
  `--record` (29 checks, setup +1.332 ns, hold +0.051 ns, 48.04 mW). The
  top's layouts stopped at legalization, in routing, and with its pins held
  (top-route-20) in the clock-tree stage, where hold read -1.224 ns on 1,095
  endpoints at the east output and hold repair ran out of buffers; the cause
  is not traced (record "Release 1.2"). No release run of 1.2 has been made.
- The top's new bench survivors lie in the position search's read of its
  lower entry, and coverage does not reach the search's restart past an
  invalid entry or its loss in the middle of a walk (record "Release 1.2").

- The top's Liberty views differ from its flat timing at 358 of its inputs'
  setup and hold arcs, by up to 183 ps at the slow corner and 65 ps at the
  fast corner, setup pessimistic and hold optimistic: a model holds an
  input's long wire as one lumped pin capacitance. Time the top's inputs from
  its netlist and SPEF where hold matters (integration notes, record "Views
  of release 1.1"). The partition's views differ from flat timing at one arc,
  `test_scan_enable` hold, by 10.8 ps (1.6%).
- The stricter antenna deck finds 5 nets over a ratio of 220 in the
  partition, whose layout release 1.1 keeps, and none on the top's own logic
  (`runs/antenna_strict_tds_band.txt`, `runs/antenna_strict_urbania_tds.txt`).
- Peak power in the workload's steady state is 249.9 mW for the block,
  against the plan's estimate of about 0.2 W.
- The top's worst setup slack is thin: +0.008 ns after the position-reset
  ECO.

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
